# ============================================================================
# Makefile   Synthesis, flow, checks and sign-off of Bobolink-SPF
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := check

TOP   := bobolink_spf
SLICE := spf_slice

include tools/tools.mk

SIGNOFF ?= signoff

# ============================================================================
# Sources
# ============================================================================

DEFS       := rtl/spf_defs.vh
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
SLICE_RTL  := $(sort $(wildcard rtl/slice/*.v))
TOP_RTL    := $(sort $(wildcard rtl/top/*.v))

# Directory slots per slice; empty takes the value in the definitions header
SLOTS ?=

# ============================================================================
# Synthesis
# ============================================================================

SLICE_SYNTH_DIR := build/$(SLICE)/synth
TOP_SYNTH_DIR   := build/$(TOP)/synth
SLICE_SYNTH     := $(SLICE_SYNTH_DIR)/$(SLICE).v
TOP_SYNTH       := $(TOP_SYNTH_DIR)/$(TOP).v

# The top takes the slice as a black box until the slice's slow view is
# newer than its netlist.
SLICE_SLOW_VIEW := build/$(SLICE)/views/$(SLICE)_ss.lib
TOP_SLICE_VIEW   = $(shell test -f $(SLICE_SYNTH) && test $(SLICE_SLOW_VIEW) -nt $(SLICE_SYNTH) && echo $(SLICE_SLOW_VIEW))

.PHONY: synth synth-slice synth-top synth-trial

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)
synth-top:   $(TOP_SYNTH)

$(SLICE_SYNTH): $(DEFS) $(COMMON_RTL) $(SLICE_RTL) constraints/$(SLICE)_func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,$(SLICE),$(@D),$(SLOTS),)

$(TOP_SYNTH): $(DEFS) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) constraints/$(TOP)_func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,$(TOP),$(@D),$(SLOTS),$(TOP_SLICE_VIEW))

# Sizing trials of the slice, e.g. make synth-trial SLOTS=64
synth-trial:
	$(call synthesize,$(SLICE),build/synth/$(SLICE)_slots$(or $(SLOTS),header),$(SLOTS),)
	cat build/synth/$(SLICE)_slots$(or $(SLOTS),header)/counts.txt

# ============================================================================
# Lint and simulation
# ============================================================================

.PHONY: lint sim

# The clock gate's model holds the one latch of the design, which is waived.
lint:
	$(call lint_rtl,$(SLICE),$(COMMON_RTL) $(SLICE_RTL))
	$(call lint_rtl,$(TOP),$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL))
	mkdir -p build/lint
	printf '`verilator_config\nlint_off -rule LATCH -file "*tb/models/*"\n' > build/lint/models.vlt
	verilator --lint-only --timing -Irtl --top-module $(TOP) build/lint/models.vlt \
		tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
		$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)

ifneq ($(wildcard tools/scan.mk),)
include tools/scan.mk
else
scan scan-slice scan-top scan-broken:
	@echo "$@: tools/scan.mk, which holds the simulator's command lines for the scan runs, is missing"; exit 1
endif

ifneq ($(wildcard tools/sim.mk),)
include tools/sim.mk
else
sim:
	@echo "sim: tools/sim.mk, which holds the simulator's command lines, is missing"
	@exit 1
endif

# ============================================================================
# Reference model
# ============================================================================

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model: model/model.mk, which runs the protocol models, is missing"
	@exit 1
endif

# ============================================================================
# Physical flow
# ============================================================================

# Each fragment defines its stages; the last one of each level is named
# here, and a fragment may name a later one.
SLICE_FLOW_LAST ?= slice-final slice-views
TOP_FLOW_LAST   ?= top-gds

-include flow/slice.mk
-include flow/top.mk
-include flow/checks.mk

.PHONY: flow flow-slice flow-top equiv

flow: flow-slice flow-top

flow-slice:
	$(if $(wildcard flow/slice.mk),$(MAKE) $(SLICE_FLOW_LAST),@echo "flow-slice: flow/slice.mk is missing"; exit 1)

flow-top:
	$(if $(wildcard flow/top.mk),$(MAKE) $(TOP_FLOW_LAST),@echo "flow-top: flow/top.mk is missing"; exit 1)

# Last netlist of each level against its RTL
SLICE_EQUIV_NETLIST ?= build/$(SLICE)/pnr/6_final.v
TOP_EQUIV_NETLIST   ?= build/$(TOP)/pnr/6_final.v

equiv: $(SLICE_EQUIV_NETLIST) $(TOP_EQUIV_NETLIST)
	$(call equivalence,$(SLICE),$(SLICE_EQUIV_NETLIST),clk,rst_n)
	$(call equivalence,$(TOP),$(TOP_EQUIV_NETLIST),clk hclk,rst_n hresetn)

# ============================================================================
# Checks and sign-off
# ============================================================================

.PHONY: test coverage mutants early routed routed-slice routed-top slice-ports handoff check signoff

SIGNOFF_DIR := build/signoff

# The README's test command
test:
	status=0; \
	for level in $(SLICE) $(TOP); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_DIR)/$$level.test || status=1; \
	done; \
	exit $$status

# Line and branch coverage of each level's RTL by the bench
coverage:
	status=0; \
	for level in $(SLICE) $(TOP); do \
		$(SIGNOFF) run signoff/$$level.toml --only coverage --out $(SIGNOFF_DIR)/$$level.coverage || status=1; \
	done; \
	exit $$status

# Mutants of each level against the bench
mutants:
	status=0; \
	for level in $(SLICE) $(TOP); do \
		$(SIGNOFF) run signoff/$$level.toml --only mutants --out $(SIGNOFF_DIR)/$$level.mutants || status=1; \
	done; \
	exit $$status

# Constraints of each level on its placed layout where that is newer than
# the netlist, else on the netlist
newer_or = $(shell test -f $(2) && test $(1) -nt $(2) && echo $(1) || echo $(2))
SLICE_EARLY_INPUT = $(call newer_or,build/$(SLICE)/pnr/placed.def,$(SLICE_SYNTH))
TOP_EARLY_INPUT   = $(call newer_or,build/$(TOP)/pnr/3_place.def,$(TOP_SYNTH))

early: $(SLICE_SYNTH) $(TOP_SYNTH)
	status=0; \
	$(SIGNOFF) run signoff/$(SLICE).toml --early $(SLICE_EARLY_INPUT) --out $(SIGNOFF_DIR)/$(SLICE).early || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT) --out $(SIGNOFF_DIR)/$(TOP).early || status=1; \
	exit $$status

# Sign-off's placement and timing items on each level's routed layout, as
# CI runs them; the final stages fail on their own on router DRC markers,
# antennas and wiring faults. What fails here must stand in signoff/pending.
ROUTED_CHECKS ?= placement,constrained,sdc,slack,electrical

# The top's constrained and sdc items took over 40 minutes on the routed
# top, so CI leaves them to early sign-off of the placed top and to the
# whole sign-off run.
ROUTED_CHECKS_TOP ?= placement,slack,electrical

routed: routed-slice routed-top

routed-slice:
	$(SIGNOFF) run signoff/$(SLICE).toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_DIR)/$(SLICE).routed

routed-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(ROUTED_CHECKS_TOP) --out $(SIGNOFF_DIR)/$(TOP).routed

# Top-side slack at every slice placement's pins against the one slice budget
PORTS_REPORT_DIR ?= build/handoff/reports

slice-ports:
	mkdir -p $(PORTS_REPORT_DIR)
	status=0; \
	for corner in slow fast; do \
		tag=$$(echo $$corner | sed 's/slow/ss/; s/fast/ff/'); \
		env FLOW_HOME=$(FLOW_HOME) PORTS_ODB=build/$(TOP)/pnr/6_final.odb PORTS_SPEF=build/$(TOP)/pnr/6_final.spef \
			PORTS_SDC=constraints/$(TOP)_func.sdc PORTS_SLICE_LIB=build/$(SLICE)/views/$(SLICE)_$$tag.lib \
			PORTS_CORNER=$$corner PORTS_REPORT=$(PORTS_REPORT_DIR)/slice_ports_$$tag.rpt \
			$(PNR) scripts/report_slice_ports.tcl > $(PORTS_REPORT_DIR)/slice_ports_$$tag.log 2>&1 || status=1; \
		tail -1 $(PORTS_REPORT_DIR)/slice_ports_$$tag.log; \
	done; \
	exit $$status

# Hand-off views of both levels, collected from the flows' final stages
HANDOFF_DIR ?= build/handoff

handoff: flow
	mkdir -p $(HANDOFF_DIR)/$(SLICE) $(HANDOFF_DIR)/$(TOP)
	cp build/$(SLICE)/pnr/6_final.gds build/$(SLICE)/pnr/6_final.v build/$(SLICE)/pnr/6_final.spef \
		build/$(SLICE)/views/$(SLICE).lef build/$(SLICE)/views/$(SLICE)_*.lib \
		constraints/$(SLICE)_*.sdc $(HANDOFF_DIR)/$(SLICE)/
	cp build/$(TOP)/pnr/6_final.gds build/$(TOP)/pnr/6_final.v build/$(TOP)/pnr/6_final.spef \
		constraints/$(TOP)_*.sdc $(HANDOFF_DIR)/$(TOP)/
	ls -l $(HANDOFF_DIR)/$(SLICE) $(HANDOFF_DIR)/$(TOP)

# What CI runs, in its order
check:
	bash .ci/run

# Whole sign-off from the sources, slice first, then the project's own
# scripts on the sign-off outputs; every step runs, and any failure fails
signoff: synth
	$(MAKE) flow
	status=0; \
	$(SIGNOFF) run signoff/$(SLICE).toml --out $(SIGNOFF_DIR)/$(SLICE) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	for target in check-power-sources check-physical check-drc-markers scan xcheck slice-ports; do \
		$(MAKE) $$target || status=1; \
	done; \
	exit $$status
