# ============================================================================
# checks.mk   Planted faults that each physical check must catch
# ============================================================================

CHECK_TEST_DIR ?= build/checks/tests

CHECK_PLANT = $(PYTHON) tests/plant_fault.py --top $(CHECK_TOP_DIR) --slice $(CHECK_SLICE_DIR) \
              --platform $(CHECK_PLATFORM) --slice-lef $(CHECK_SLICE_LEF)
CHECK_EXPECT = $(PYTHON) tests/expect_failure.py

# $(call planted_args,NAME) points the cell checks at the doctored copies
planted_args = --platform $(CHECK_PLATFORM) --slice-lef $(CHECK_SLICE_LEF) \
               --top $(CHECK_TEST_DIR)/$(1)/bobolink_spf/layout/final.def \
               --slice $(CHECK_TEST_DIR)/$(1)/spf_slice/layout/final.def

# $(call planted_env,NAME) does the same for the flat sessions, at SS alone
planted_env = env FLOW_HOME=$(FLOW_HOME) CHECK_CORNER=SS CHECK_MODE=func \
              CHECK_TOP_DIR=$(CHECK_TEST_DIR)/$(1)/bobolink_spf \
              CHECK_SLICE_DIR=$(CHECK_TEST_DIR)/$(1)/spf_slice \
              CHECK_REPORTS=$(CHECK_TEST_DIR)/$(1)/reports \
              CHECK_INSERTION_MAX=$(CHECK_INSERTION_MAX) CHECK_SKEW_MAX=$(CHECK_SKEW_MAX)

.PHONY: test-checks test-check-flat-timing test-check-flat-clock test-check-utilization \
        test-check-slvt test-check-hold-buffers test-check-drc-markers

test-checks: test-check-flat-timing test-check-flat-clock test-check-utilization \
             test-check-slvt test-check-hold-buffers test-check-drc-markers

# ----------------------------------------------------------------------------
# Flat timing and clock
# ----------------------------------------------------------------------------

# One slice net, a register output, gets 2000 times its capacitance in
# every placement, so the worst setup path must start at that register.
# A slice folder without files must fail too.
test-check-flat-timing:
	$(CHECK_PLANT) data-net --out $(CHECK_TEST_DIR)/flat_timing
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/flat_timing/check.log \
		--fail-line '^FAIL  flat SS +func +setup' --mentions $(CHECK_TEST_DIR)/flat_timing/mentions.txt -- \
		$(call planted_env,flat_timing) $(CHECK_PIN) $(PNR) scripts/flat_timing.tcl
	mkdir -p $(CHECK_TEST_DIR)/empty
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/flat_timing/missing.log --fail-line '^FAIL  missing input' -- \
		$(call planted_env,flat_timing) CHECK_SLICE_DIR=$(CHECK_TEST_DIR)/empty $(CHECK_PIN) $(PNR) scripts/flat_timing.tcl

# A leaf clock net inside the slice gets 2000 times its capacitance, so the
# latest sink must be one of its flops.
test-check-flat-clock:
	$(CHECK_PLANT) clock-net --out $(CHECK_TEST_DIR)/flat_clock
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/flat_clock/check.log \
		--fail-line '^FAIL  flat SS +insertion' --mentions $(CHECK_TEST_DIR)/flat_clock/mentions.txt -- \
		$(call planted_env,flat_clock) $(CHECK_PIN) $(PNR) scripts/flat_clock.tcl

# ----------------------------------------------------------------------------
# Cells of the layouts
# ----------------------------------------------------------------------------

# Buffers as large as the whole slice core are added to the slice.
test-check-utilization:
	$(CHECK_PLANT) utilization --out $(CHECK_TEST_DIR)/utilization
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/utilization/check.log \
		--fail-line '^FAIL  utilization spf_slice' --mentions $(CHECK_TEST_DIR)/utilization/mentions.txt -- \
		$(PYTHON) scripts/check_utilization.py $(call planted_args,utilization) \
		--top-setup $(CHECK_TOP_SETUP) --slice-setup $(CHECK_SLICE_SETUP) --limit $(CHECK_SLICE_UTIL)

# Every slice cell that has an SLVT twin is given it.
test-check-slvt:
	$(CHECK_PLANT) slvt --out $(CHECK_TEST_DIR)/slvt
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/slvt/check.log \
		--fail-line '^FAIL  SLVT spf_slice' --mentions $(CHECK_TEST_DIR)/slvt/mentions.txt -- \
		$(PYTHON) scripts/check_slvt.py $(call planted_args,slvt) --limit $(CHECK_SLVT_MAX)

# Buffers named as the hold repair names them, 10% of the slice's cell area,
# are added to the slice. A second copy takes the slice just over the limit
# with the final stage's three kinds of pad and delay cells of another name,
# in about equal areas, so that it fails only with every kind counted. A
# slice without any hold cell must fail too.
test-check-hold-buffers:
	$(CHECK_PLANT) hold --out $(CHECK_TEST_DIR)/hold_buffers
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/hold_buffers/check.log \
		--fail-line '^FAIL  hold spf_slice' --mentions $(CHECK_TEST_DIR)/hold_buffers/mentions.txt -- \
		$(PYTHON) scripts/check_hold_buffers.py $(call planted_args,hold_buffers) --limit $(CHECK_HOLD_MAX)
	$(CHECK_PLANT) hold-pads --limit $(CHECK_HOLD_MAX) --out $(CHECK_TEST_DIR)/hold_pads
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/hold_pads/check.log \
		--fail-line '^FAIL  hold spf_slice' --mentions $(CHECK_TEST_DIR)/hold_pads/mentions.txt -- \
		$(PYTHON) scripts/check_hold_buffers.py $(call planted_args,hold_pads) --limit $(CHECK_HOLD_MAX)
	$(CHECK_PLANT) no-hold --out $(CHECK_TEST_DIR)/no_hold
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/no_hold/check.log \
		--fail-line '^FAIL  no hold cell in ' --mentions $(CHECK_TEST_DIR)/no_hold/mentions.txt -- \
		$(PYTHON) scripts/check_hold_buffers.py $(call planted_args,no_hold) --limit $(CHECK_HOLD_MAX)

# ----------------------------------------------------------------------------
# DRC markers
# ----------------------------------------------------------------------------

# A small layout holds one M2 square under the minimum area, listed as a
# marker beside one on empty ground; the first must be found again.
test-check-drc-markers:
	$(PYTHON) tests/plant_drc_marker.py --out $(CHECK_TEST_DIR)/drc_markers
	$(CHECK_EXPECT) --log $(CHECK_TEST_DIR)/drc_markers/check.log \
		--fail-line '^FAIL  drc marker M2.A.1: 1 of 2' -- \
		$(CHECK_PIN) $(PYTHON) scripts/check_drc_markers.py --signoff-dir $(CHECK_TEST_DIR)/drc_markers \
		--gds $(CHECK_TEST_DIR)/drc_markers/planted.gds --deck $(CHECK_DRC_DECK) --top planted \
		--out $(CHECK_TEST_DIR)/drc_markers/clips --jobs 2

# ----------------------------------------------------------------------------
# Before sign-off
# ----------------------------------------------------------------------------

# The same tests on the placement estimates, for a tree that has not been
# signed off yet.
.PHONY: test-checks-estimate

test-checks-estimate: check-estimate
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k test-checks CHECK_SLICE_DIR=$(CHECK_ESTIMATE_DIR)/spf_slice \
		CHECK_TOP_DIR=$(CHECK_ESTIMATE_DIR)/bobolink_spf

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# On a finished hand-off, a copy of the slice's constraints at SS gives
# fl_data[0] 5 ps more input delay, so the paths from that port must be
# found 5 ps off sign-off. A missing SPEF must fail too.
.PHONY: test-check-handoff-sdc

HANDOFF_TEST_DIR ?= build/handoff/tests

test-check-handoff-sdc: handoff-liberty
	mkdir -p $(HANDOFF_TEST_DIR)
	cp $(HANDOFF_DIR)/$(SLICE)/$(SLICE)_func_ss.sdc $(HANDOFF_TEST_DIR)/planted.sdc
	echo 'set_input_delay 530 -clock [get_clocks {clk_inputs}] -max [get_ports {fl_data[0]}]' \
		>> $(HANDOFF_TEST_DIR)/planted.sdc
	$(CHECK_EXPECT) --log $(HANDOFF_TEST_DIR)/planted.log --fail-line '^FAIL  fl_data\[0\] -> .* \(max\)' -- \
		env $(call handoff_check_env,$(SLICE),func,ss) CHECK_SDC=$(HANDOFF_TEST_DIR)/planted.sdc \
		CHECK_REPORT=$(HANDOFF_TEST_DIR)/planted.rpt taskset -c $(HANDOFF_CPUS) $(STA) -no_splash -exit scripts/check_handoff_sdc.tcl
	$(CHECK_EXPECT) --log $(HANDOFF_TEST_DIR)/missing.log --fail-line '^FAIL  missing input' -- \
		env $(call handoff_check_env,$(SLICE),func,ss) CHECK_SPEF=$(HANDOFF_TEST_DIR)/none.spef \
		CHECK_REPORT=$(HANDOFF_TEST_DIR)/missing.rpt taskset -c $(HANDOFF_CPUS) $(STA) -no_splash -exit scripts/check_handoff_sdc.tcl

# ----------------------------------------------------------------------------
# Hand-off tables
# ----------------------------------------------------------------------------

# The tables are written from the run's own reports first. A copy of the
# slice-ports report at SS cut inside its last line, the same report without
# its last line, and a checks folder without the flat clock report at FF
# must then stop the generator with the file named and no table written.
.PHONY: test-handoff-tables

HANDOFF_TABLE_TEST_DIR ?= build/handoff/table_tests
HANDOFF_TABLE_TEST = $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) handoff-tables HANDOFF_RUN=$(or $(HANDOFF_RUN),test) \
                     HANDOFF_COMMIT=$(or $(HANDOFF_COMMIT),test)

# $(call handoff_table_cut,NAME,COMMAND,FAIL_LINE)
define handoff_table_cut
mkdir -p $(HANDOFF_TABLE_TEST_DIR)/$(1)
cp $(HANDOFF_TABLE_PORTS)/slice_ports_ff.rpt $(HANDOFF_TABLE_TEST_DIR)/$(1)/
$(2) $(HANDOFF_TABLE_PORTS)/slice_ports_ss.rpt > $(HANDOFF_TABLE_TEST_DIR)/$(1)/slice_ports_ss.rpt
$(CHECK_EXPECT) --log $(HANDOFF_TABLE_TEST_DIR)/$(1).log \
	--fail-line '^FAIL  handoff tables: $(HANDOFF_TABLE_TEST_DIR)/$(1)/slice_ports_ss.rpt: $(3)' -- \
	$(HANDOFF_TABLE_TEST) HANDOFF_TABLE_PORTS=$(HANDOFF_TABLE_TEST_DIR)/$(1) HANDOFF_TABLE_OUT=$(HANDOFF_TABLE_TEST_DIR)/$(1).rst
endef

test-handoff-tables:
	rm -rf $(HANDOFF_TABLE_TEST_DIR)
	mkdir -p $(HANDOFF_TABLE_TEST_DIR)/checks
	$(HANDOFF_TABLE_TEST) HANDOFF_TABLE_OUT=$(HANDOFF_TABLE_TEST_DIR)/whole.rst
	$(call handoff_table_cut,cut_line,head -c -20,ends inside a line)
	$(call handoff_table_cut,last_line,head -n -1,pin groups of u_slice7 differ)
	for file in $(filter-out %/flat_clock_FF.rpt,$(wildcard $(HANDOFF_TABLE_CHECKS)/*)); do \
		ln -s $$(realpath $$file) $(HANDOFF_TABLE_TEST_DIR)/checks/; \
	done
	$(CHECK_EXPECT) --log $(HANDOFF_TABLE_TEST_DIR)/missing.log \
		--fail-line '^FAIL  handoff tables: $(HANDOFF_TABLE_TEST_DIR)/checks/flat_clock_FF.rpt: missing input' -- \
		$(HANDOFF_TABLE_TEST) HANDOFF_TABLE_CHECKS=$(HANDOFF_TABLE_TEST_DIR)/checks \
		HANDOFF_TABLE_OUT=$(HANDOFF_TABLE_TEST_DIR)/missing.rst
	for name in cut_line last_line missing; do \
		test ! -e $(HANDOFF_TABLE_TEST_DIR)/$$name.rst || { echo "FAIL  $$name.rst was written"; exit 1; }; \
	done
