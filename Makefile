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
# newer than its netlist. The view is then a prerequisite of the top's
# netlist, so that a netlist made against the black box is made again once
# the view is written, whatever order the targets ran in.
SLICE_SLOW_VIEW := build/$(SLICE)/views/$(SLICE)_ss.lib
TOP_SLICE_VIEW   = $(shell test -f $(SLICE_SYNTH) && test $(SLICE_SLOW_VIEW) -nt $(SLICE_SYNTH) && echo $(SLICE_SLOW_VIEW))

.PHONY: synth synth-slice synth-top synth-trial

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)
synth-top:   $(TOP_SYNTH)

$(SLICE_SYNTH): $(DEFS) $(COMMON_RTL) $(SLICE_RTL) constraints/$(SLICE)_func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,$(SLICE),$(@D),$(SLOTS),)

$(TOP_SYNTH): $(DEFS) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) constraints/$(TOP)_func.sdc $(SYNTH_SCRIPT) $(TOP_SLICE_VIEW)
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

# ============================================================================
# Hand-off views
# ============================================================================

# Views of both levels for chip integration, from each level's flow and its
# whole sign-off run. The inputs are checked for rather than made, so that a
# hand-off never starts a flow or a sign-off run of its own.
HANDOFF_DIR     ?= build/handoff
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_CPUS    ?= 14
STA             ?= sta

HANDOFF_SIGNOFF_$(SLICE) ?= $(SIGNOFF_DIR)/$(SLICE)
HANDOFF_SIGNOFF_$(TOP)   ?= $(SIGNOFF_DIR)/$(TOP)

corner_tag  = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
corner_name = $(subst ss,slow,$(subst tt,typical,$(subst ff,fast,$(1))))
signoff_of  = $(HANDOFF_SIGNOFF_$(1))
first_view  = $(and $(filter $(firstword $(HANDOFF_MODES)),$(1)),$(filter $(firstword $(HANDOFF_CORNERS)),$(2)))

# Each input as FILE=TARGET, the target that writes it
HANDOFF_INPUTS = \
	$(foreach level,$(SLICE) $(TOP),$(foreach suffix,odb def gds,build/$(level)/pnr/6_final.$(suffix)=flow)) \
	build/$(SLICE)/views/$(SLICE).lef=slice-views \
	$(foreach corner,$(HANDOFF_CORNERS),build/$(SLICE)/views/$(SLICE)_$(corner).lib=slice-views) \
	$(foreach level,$(SLICE) $(TOP),$(call signoff_of,$(level))/layout/final.def=signoff \
		$(foreach corner,$(HANDOFF_CORNERS),$(call signoff_of,$(level))/parasitics/$(call corner_tag,$(corner)).spef=signoff \
			$(foreach mode,$(HANDOFF_MODES),$(foreach file,effective.sdc sta.tsv,\
				$(call signoff_of,$(level))/timing/$(mode)/$(call corner_tag,$(corner))/$(file)=signoff))))

# $(call handoff_write,LEVEL,MODE,CORNER): constraints of one mode and
# corner, with the netlist in the first session and the slice's clock notes
# in each functional one
define handoff_write
log=$(HANDOFF_DIR)/reports/write_$(1)_$(2)_$(3).log; \
env HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(call corner_name,$(3)) \
	HANDOFF_ODB=build/$(1)/pnr/6_final.odb \
	HANDOFF_SPEF=$(call signoff_of,$(1))/parasitics/$(call corner_tag,$(3)).spef \
	HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	HANDOFF_REFERENCE_SDC=$(call signoff_of,$(1))/timing/$(2)/$(call corner_tag,$(3))/effective.sdc \
	HANDOFF_SLICE_LIB=$(if $(filter $(TOP),$(1)),build/$(SLICE)/views/$(SLICE)_$(3).lib) \
	HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	HANDOFF_NETLIST=$(if $(call first_view,$(2),$(3)),$(HANDOFF_DIR)/$(1)/$(1).v) \
	HANDOFF_CLOCK_REPORT=$(if $(and $(filter $(SLICE),$(1)),$(filter func,$(2))),$(HANDOFF_DIR)/$(1)/$(1)_clock_$(3).rpt) \
	taskset -c $(HANDOFF_CPUS) $(PNR) scripts/write_handoff.tcl > $$log 2>&1 \
	|| { tail -20 $$log; exit 1; }; \
grep '^handoff:' $$log;
endef

# $(call handoff_check_env,LEVEL,MODE,CORNER): the written views alone,
# against the sign-off run's slack at every port path
handoff_check_env = CHECK_DESIGN=$(1) CHECK_CORNER=$(call corner_name,$(3)) \
	CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	CHECK_SLICE_LIB=$(if $(filter $(TOP),$(1)),$(HANDOFF_DIR)/$(SLICE)/$(SLICE)_$(3).lib) \
	CHECK_SIGNOFF_SLACK=$(call signoff_of,$(1))/timing/$(2)/$(call corner_tag,$(3))/sta.tsv \
	CHECK_REPORT=$(HANDOFF_DIR)/reports/sdc_check_$(1)_$(2)_$(3).rpt CHECK_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR)

define handoff_check
log=$(HANDOFF_DIR)/reports/sdc_check_$(1)_$(2)_$(3).log; \
env $(call handoff_check_env,$(1),$(2),$(3)) \
	taskset -c $(HANDOFF_CPUS) $(STA) -no_splash -exit scripts/check_handoff_sdc.tcl > $$log 2>&1 || status=1; \
grep -E '^(FAIL|Error|check_handoff_sdc)' $$log || { echo "FAIL  $(1) $(2) $(3): no verdict, see $$log"; status=1; };
endef

.PHONY: handoff-inputs handoff-views handoff-liberty handoff-check

handoff-inputs:
	@status=0; \
	for entry in $(HANDOFF_INPUTS); do \
		test -s $${entry%=*} || { echo "handoff: $${entry%=*} is missing, make $${entry##*=} writes it"; status=1; }; \
	done; \
	exit $$status
	@$(foreach level,$(SLICE) $(TOP),cmp -s build/$(level)/pnr/6_final.def $(call signoff_of,$(level))/layout/final.def \
		|| { echo "handoff: $(call signoff_of,$(level)) signed off another layout than build/$(level)/pnr/6_final.def"; exit 1; };)

handoff-views: handoff-inputs
	rm -rf $(HANDOFF_DIR)/$(SLICE) $(HANDOFF_DIR)/$(TOP)
	mkdir -p $(HANDOFF_DIR)/$(SLICE) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/reports
	cp build/$(SLICE)/views/$(SLICE).lef $(HANDOFF_DIR)/$(SLICE)/
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$(SLICE)/views/$(SLICE)_$(corner).lib $(HANDOFF_DIR)/$(SLICE)/;)
	$(foreach level,$(SLICE) $(TOP),cp build/$(level)/pnr/6_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds;)
	$(foreach level,$(SLICE) $(TOP),$(foreach corner,$(HANDOFF_CORNERS),\
		cp $(call signoff_of,$(level))/parasitics/$(call corner_tag,$(corner)).spef $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef;))
	@$(foreach level,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_write,$(level),$(mode),$(corner)))))

# The kit's clock gates pass the clock under a condition on their enables,
# which OpenSTA takes as false where scan_en holds them open, so the check
# reads copies of the sequential libraries without it, as sign-off does.
HANDOFF_LIBERTY_DIR ?= $(HANDOFF_DIR)/reports/liberty

handoff-liberty:
	mkdir -p $(HANDOFF_LIBERTY_DIR)
	for lib in $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib; do \
		awk '!(previous ~ /timing_type : combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) {print} {previous = $$0}' \
			$$lib > $(HANDOFF_LIBERTY_DIR)/$$(basename $$lib); \
	done

# Every mode and corner is checked before the verdict.
handoff-check: handoff-liberty
	@status=0; \
	$(foreach level,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_check,$(level),$(mode),$(corner))))) \
	exit $$status

handoff: handoff-views
	$(MAKE) handoff-check
	cd $(HANDOFF_DIR) && find $(SLICE) $(TOP) -type f | sort | xargs sha256sum > SHA256SUMS
	ls -l $(HANDOFF_DIR)/$(SLICE) $(HANDOFF_DIR)/$(TOP)

# Hand-off tables of one run, e.g.
#   make handoff-tables HANDOFF_RUN=name HANDOFF_COMMIT=hash
HANDOFF_RUN          ?=
HANDOFF_COMMIT       ?=
HANDOFF_TABLE_SLICE  ?= $(call signoff_of,$(SLICE))
HANDOFF_TABLE_DEF    ?= $(call signoff_of,$(TOP))/layout/final.def
HANDOFF_TABLE_PORTS  ?= build/handoff/reports
HANDOFF_TABLE_CHECKS ?= build/checks/reports
HANDOFF_TABLE_OUT    ?= doc/handoff_tables.rst

HANDOFF_TABLE_ARGS = --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' \
	--slice-signoff $(HANDOFF_TABLE_SLICE) --ports $(HANDOFF_TABLE_PORTS) \
	--checks $(HANDOFF_TABLE_CHECKS) --top-def $(HANDOFF_TABLE_DEF) \
	--platform $(FLOW_HOME)/platforms/asap7

.PHONY: handoff-tables

handoff-tables:
	$(PYTHON) scripts/handoff_tables.py $(HANDOFF_TABLE_ARGS) --out $(HANDOFF_TABLE_OUT)

# What CI runs, in its order
check:
	bash .ci/run

# Whole sign-off from the sources: the slice's flow and views first, so
# that the top is synthesized against the slice's timing view, then the
# slice's sign-off, then the top's, then the project's own scripts on the
# sign-off outputs; every step runs, and any failure fails. The top's
# power and levels items read the slice's own report, which exists only
# once the slice's run has ended: run side by side, the top read none,
# counted no power in the slices and failed levels (run release_rate5).
SIGNOFF_SLICE_CORES ?= 8
SIGNOFF_TOP_CORES   ?= 8
SIGNOFF_WHOLE_ARGS  ?=

signoff:
	$(MAKE) flow
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(SIGNOFF) run signoff/$(SLICE).toml -j $(SIGNOFF_SLICE_CORES) $(SIGNOFF_WHOLE_ARGS) --out $(SIGNOFF_DIR)/$(SLICE) \
		> $(SIGNOFF_DIR)/$(SLICE).log 2>&1 || status=1; \
	echo "==== sign-off of $(SLICE):"; cat $(SIGNOFF_DIR)/$(SLICE).log; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_WHOLE_ARGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	for target in check-power-sources check-physical check-drc-markers scan xcheck slice-ports; do \
		$(MAKE) -k $$target || status=1; \
	done; \
	exit $$status
