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

EQUIV        := eqcheck
EQUIV_BUDGET ?= 3600
EQUIV_RESET_CYCLES ?= 4

# The checker runs in the level's real build folder, with every input one
# folder below it, because it refuses paths through links and inputs in its
# own folder. The reference and hints come from the synthesis run.
# An x of the RTL, such as a read past the end of a vector, may take any
# value, and both designs start from their resets.
# $(call equivalence,LEVEL,NETLIST,CLOCKS,RESETS)
define equivalence
cd $(realpath build/$(1)) && { \
	echo "input_paths:"; \
	echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	echo "  - ['$(patsubst build/$(1)/%,%,$(2))', 'synth/reference.v.boxes']"; \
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
	echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	} > equiv.yaml && $(EQUIV) --config equiv.yaml > equiv.log 2>&1 \
	|| { tail -20 equiv.log; exit 1; }
tail -1 $(realpath build/$(1))/equiv.log
endef
