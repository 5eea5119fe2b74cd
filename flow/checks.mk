# ============================================================================
# checks.mk   Flat timing, flat clock and cell checks of both levels
# ============================================================================

ifndef PNR
include tools/tools.mk
endif
PYTHON ?= python3

# ----------------------------------------------------------------------------
# Inputs and limits
# ----------------------------------------------------------------------------

# Sign-off folders of each level, holding layout/final.v, layout/final.def
# and parasitics/CORNER.spef
CHECK_SLICE_DIR ?= build/signoff/spf_slice
CHECK_TOP_DIR   ?= build/signoff/bobolink_spf
CHECK_OUT       ?= build/checks/reports
CHECK_CPUS      ?= 8-9
CHECK_CORNERS   ?= SS FF
CHECK_MODES     ?= func shift

CHECK_INSERTION_MAX ?= 650
CHECK_SKEW_MAX      ?= 120
CHECK_SLICE_UTIL    ?= 62
CHECK_SLVT_MAX      ?= 28
CHECK_HOLD_MAX      ?= 7

CHECK_PLATFORM  := $(FLOW_HOME)/platforms/asap7
CHECK_SLICE_LEF ?= build/spf_slice/views/spf_slice.lef
CHECK_TOP_SETUP   := flow/bobolink_spf/setup.tcl
CHECK_SLICE_SETUP := flow/spf_slice/setup.tcl

CHECK_RUN = mkdir -p $(CHECK_OUT) && env FLOW_HOME=$(FLOW_HOME) \
            CHECK_TOP_DIR=$(CHECK_TOP_DIR) CHECK_SLICE_DIR=$(CHECK_SLICE_DIR) \
            CHECK_REPORTS=$(CHECK_OUT)
CHECK_PIN = taskset -c $(CHECK_CPUS)

CHECK_CELL_ARGS = --platform $(CHECK_PLATFORM) --slice-lef $(CHECK_SLICE_LEF) \
                  --top $(CHECK_TOP_DIR)/layout/final.def --slice $(CHECK_SLICE_DIR)/layout/final.def

.PHONY: check-physical check-flat-timing check-flat-clock check-utilization check-slvt \
        check-hold-buffers check-ready-stage check-estimate check-physical-estimate check-drc-markers

check-physical: check-flat-timing check-flat-clock check-utilization check-slvt check-hold-buffers \
                check-ready-stage

# ----------------------------------------------------------------------------
# Flat timing and clock
# ----------------------------------------------------------------------------

# Every corner and mode runs in a session of its own, and all of them run
# before the verdict, so that one failure does not hide the others. The
# SDC's warnings are shown, because a constraint on a slice pin can match
# nothing once the design is flat.
check-flat-timing:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		for mode in $(CHECK_MODES); do \
			log=$(CHECK_OUT)/flat_timing_$${corner}_$$mode.log; \
			$(CHECK_RUN) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
				$(CHECK_PIN) $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
			grep -E '^(FAIL|ok|note|  |parasitics|reference)' $$log || { echo "FAIL  flat timing $$corner $$mode: no figures, see $$log"; status=1; }; \
			grep -E '^\[WARNING [A-Z]+-[0-9]+\] .*\.sdc line' $$log | sed 's/^\[WARNING [A-Z0-9-]*\] /note: constraint warning, /' || true; \
		done; \
	done; \
	exit $$status

check-flat-clock:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
		log=$(CHECK_OUT)/flat_clock_$$corner.log; \
		$(CHECK_RUN) CHECK_CORNER=$$corner CHECK_INSERTION_MAX=$(CHECK_INSERTION_MAX) CHECK_SKEW_MAX=$(CHECK_SKEW_MAX) \
			$(CHECK_PIN) $(PNR) scripts/flat_clock.tcl > $$log 2>&1 || status=1; \
		grep -E '^(FAIL|ok|note|sinks|parasitics|clock arrivals|instance|top |u_slice)' $$log \
			|| { echo "FAIL  flat clock $$corner: no figures, see $$log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Cells of the layouts
# ----------------------------------------------------------------------------

check-utilization:
	$(PYTHON) scripts/check_utilization.py $(CHECK_CELL_ARGS) --top-setup $(CHECK_TOP_SETUP) \
		--slice-setup $(CHECK_SLICE_SETUP) --limit $(CHECK_SLICE_UTIL)

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CHECK_CELL_ARGS) --limit $(CHECK_SLVT_MAX)

check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py $(CHECK_CELL_ARGS) --limit $(CHECK_HOLD_MAX)

# hd_ready and mf_ready reach their output registers through one cell
# behind their buffer trees, and reach nothing else
check-ready-stage:
	$(PYTHON) scripts/check_ready_stage.py --netlist $(CHECK_TOP_DIR)/layout/final.v

# ----------------------------------------------------------------------------
# Placement estimates before routing
# ----------------------------------------------------------------------------

# The checks can run before sign-off on each level's latest placed database,
# with placement parasitics in place of extracted ones. The folders are
# marked, and every check says so in its output.
CHECK_ESTIMATE_DIR ?= build/checks/estimate
CHECK_SLICE_DB     ?= build/spf_slice/pnr/4_clock.odb
CHECK_TOP_DB       ?= build/bobolink_spf/pnr/4_clock.odb
CHECK_SLICE_LIB    ?= build/spf_slice/views/spf_slice_ss.lib

check-estimate:
	mkdir -p $(CHECK_ESTIMATE_DIR)
	env FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=spf_slice CHECK_DB=$(CHECK_SLICE_DB) \
		CHECK_OUT=$(CHECK_ESTIMATE_DIR)/spf_slice $(CHECK_PIN) \
		$(PNR) scripts/estimate_parasitics.tcl > $(CHECK_ESTIMATE_DIR)/spf_slice.log 2>&1 \
		|| { tail -20 $(CHECK_ESTIMATE_DIR)/spf_slice.log; exit 1; }
	env FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=bobolink_spf CHECK_DB=$(CHECK_TOP_DB) CHECK_SLICE_LIB=$(CHECK_SLICE_LIB) \
		CHECK_OUT=$(CHECK_ESTIMATE_DIR)/bobolink_spf $(CHECK_PIN) \
		$(PNR) scripts/estimate_parasitics.tcl > $(CHECK_ESTIMATE_DIR)/bobolink_spf.log 2>&1 \
		|| { tail -20 $(CHECK_ESTIMATE_DIR)/bobolink_spf.log; exit 1; }

check-physical-estimate: check-estimate
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k check-physical CHECK_SLICE_DIR=$(CHECK_ESTIMATE_DIR)/spf_slice \
		CHECK_TOP_DIR=$(CHECK_ESTIMATE_DIR)/bobolink_spf CHECK_OUT=$(CHECK_ESTIMATE_DIR)/reports

-include tests/checks.mk

# ----------------------------------------------------------------------------
# Sign-off's DRC markers on the full GDS
# ----------------------------------------------------------------------------

# The kit's deck runs again on clips of the full top GDS round a sample of
# the markers of each rule that sign-off's drc fails, and a marker found
# again fails. Markers on the slice's SRAM-pin vias are set aside: the
# SRAM has no layout, and the slice's own run, which passes drc on the same
# GDS, draws it with its LEF pins, where the top's run has nothing.
CHECK_DRC_SIGNOFF ?= build/signoff/bobolink_spf
CHECK_DRC_GDS     ?= build/bobolink_spf/pnr/6_final.gds
CHECK_DRC_DECK    := $(CHECK_PLATFORM)/drc/asap7.lydrc
CHECK_DRC_OUT     ?= build/checks/drc_markers
CHECK_DRC_CPUS    ?= 8-11
CHECK_DRC_JOBS    ?= 4
CHECK_DRC_ASIDE   ?= M4.W.3:spf_slice/VIA_VIA45_1_2_58_58:40/0

check-drc-markers:
	taskset -c $(CHECK_DRC_CPUS) $(PYTHON) scripts/check_drc_markers.py --signoff-dir $(CHECK_DRC_SIGNOFF) \
		--gds $(CHECK_DRC_GDS) --deck $(CHECK_DRC_DECK) --top bobolink_spf --out $(CHECK_DRC_OUT) \
		--jobs $(CHECK_DRC_JOBS) $(addprefix --set-aside ,$(CHECK_DRC_ASIDE))
