# ============================================================================
# tools.mk   Tool names and command lines
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

empty :=
space := $(empty) $(empty)
comma := ,

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                 $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
SRAM_LIB      := $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# ============================================================================
# Synthesis
# ============================================================================

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium

# $(call synthesize,LEVEL,OUT_DIR,SLOTS,SLICE_LIB)
define synthesize
mkdir -p $(2)
$(SYNTH) $(SYNTH_SCRIPT) level=$(1) out=$(2) slots=$(3) slice_lib=$(4) \
	threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log || true
endef

# ============================================================================
# Lint
# ============================================================================

# Kit cells are declared by their simulation models, which are not judged.
# $(call lint_rtl,TOP,FILES)
define lint_rtl
$(SYNTH) lint --rules chip --portable --top $(1) -I rtl \
	--ours tb/models/ICGx1_ASAP7_75t_R.v --ours tb/models/fakeram_256x128.v $(2)
endef

# ============================================================================
# Place and route
# ============================================================================

PNR := laypnr -exit

# ============================================================================
# Equivalence
# ============================================================================

EQUIV              := eqcheck
EQUIV_BUDGET       ?= 600
EQUIV_THREADS      ?= 2
EQUIV_RESET_CYCLES ?= 4

# RTL of each level for the reference. The top takes the slice as a box:
# its slow view where synthesis had one, else its RTL declared a black box.
EQUIV_RTL_spf_slice    = $(COMMON_RTL) $(SLICE_RTL)
EQUIV_RTL_bobolink_spf = $(COMMON_RTL) $(TOP_RTL)
equiv_box = $(if $(wildcard build/$(1)/synth/slice_view.lib),--lib build/$(1)/synth/slice_view.lib,$(if $(filter $(1),$(TOP)),--blackbox $(SLICE) $(SLICE_RTL)))

# The netlist may have stitched chains, whose outputs carry flop state even
# with scan_en at 0. The scan outputs are taken off the reference, which is
# written here from the RTL, and off a copy of the netlist, where they
# become a wire.
equiv_strip_scan = perl -0pe 's{^(module\s+[^\s(]+\s*\()([^;]*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
	$$ports = join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$ports)); "$$head$$ports$$tail"}sme \
	or die "no module header\n"; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m or die "no scan_out output\n"'

# The checker runs in the level's real build folder, with every input one
# folder below it, because it refuses paths through links and inputs in its
# own folder. The hints come from the synthesis run.
# An x of the RTL, such as a read past the end of a vector, may take any
# value, and both designs start from their resets.
# $(call equivalence,LEVEL,NETLIST,CLOCKS,RESETS)
define equivalence
mkdir -p build/$(1)/equiv
$(SYNTH) ref --top $(1) -I rtl $(if $(SLOTS),-D SPF_SLOTS=$(SLOTS)) \
	$(foreach lib,$(SLOW_LIBS) $(SRAM_LIB),--lib $(lib)) $(call equiv_box,$(1)) \
	--remove-port scan_out --findings build/$(1)/equiv/reference.found -o build/$(1)/equiv/reference.v \
	$(EQUIV_RTL_$(1)) > build/$(1)/equiv/reference.log 2>&1 || { tail -20 build/$(1)/equiv/reference.log; exit 1; }
grep -q 'scan_out is left out' build/$(1)/equiv/reference.found
$(equiv_strip_scan) $(2) > build/$(1)/equiv/netlist.v
cd $(realpath build/$(1)) && { \
	echo "input_paths:"; \
	echo "  - ['equiv/reference.v', 'equiv/reference.v.boxes']"; \
	echo "  - ['equiv/netlist.v', 'equiv/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(1)'"; \
	echo "verilog_design2_top: '$(1)'"; \
	echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBS) $(SRAM_LIB) $(patsubst build/$(1)/%,%,$(wildcard build/$(1)/synth/slice_view.lib)),'$(lib)'))]"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(subst $(space),$(comma),$(foreach clock,$(3),'$(clock)'))]"; \
	echo "reset: {$(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach reset,$(4),$(reset):0)))}"; \
	echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	$(if $(word 2,$(3)),echo "control_rule: off";) \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['synth/hints']"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	} > equiv.yaml && start=$$(date +%s) && $(EQUIV) --config equiv.yaml > equiv.log 2>&1; \
	status=$$?; echo "equivalence of $(1): $(2), exit $$status after $$(( $$(date +%s) - start )) s"; \
	tail -1 equiv.log | cut -c1-400; exit $$status
endef

# ============================================================================
# Equivalence of one unit against an earlier commit
# ============================================================================

# make equiv-unit UNIT=spf_return UNIT_RESET=reset UNIT_BASE=COMMIT proves
# the unit of the working tree equal to the same unit at the base commit:
# the base's RTL is the reference and the working tree's RTL is built to
# cells for the job.
UNIT       ?= spf_return
UNIT_RESET ?= reset
UNIT_BASE  ?= 4916dfb
UNIT_RTL   ?= rtl
UNIT_DIR   := build/equiv_unit/$(UNIT)

.PHONY: equiv-unit
equiv-unit:
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)/base $(UNIT_DIR)/in
	git archive $(UNIT_BASE) rtl | tar -x -C $(UNIT_DIR)/base
	$(SYNTH) ref --top $(UNIT) -I $(UNIT_DIR)/base/rtl $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--findings $(UNIT_DIR)/in/reference.found -o $(UNIT_DIR)/in/reference.v \
		$(UNIT_DIR)/base/rtl/common/*.v $(UNIT_DIR)/base/rtl/slice/*.v $(UNIT_DIR)/base/rtl/top/*.v \
		> $(UNIT_DIR)/reference.log 2>&1 || { tail -20 $(UNIT_DIR)/reference.log; exit 1; }
	$(SYNTH) tools/equiv_unit.tcl unit=$(UNIT) rtl=$(UNIT_RTL) out=$(UNIT_DIR)/in/unit reset=$(UNIT_RESET) \
		> $(UNIT_DIR)/unit.log 2>&1 || { tail -20 $(UNIT_DIR)/unit.log; exit 1; }
	cd $(realpath $(UNIT_DIR)) && { \
		echo "input_paths:"; \
		echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
		echo "  - ['in/unit/unit.v', 'in/reference.v.boxes']"; \
		echo "verilog_design1_top: '$(UNIT)'"; \
		echo "verilog_design2_top: '$(UNIT)'"; \
		echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
		echo "mode: replace"; \
		echo "golden_x: dont_care"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk']"; \
		echo "reset: {$(UNIT_RESET): 1}"; \
		echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/unit/hints']"; \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "budget_wall_s: $(EQUIV_BUDGET)"; \
		} > equiv.yaml && $(EQUIV) --config equiv.yaml > equiv.log 2>&1; \
		status=$$?; echo "equivalence of $(UNIT) against $(UNIT_BASE): exit $$status"; \
		tail -1 equiv.log | cut -c1-400; exit $$status
