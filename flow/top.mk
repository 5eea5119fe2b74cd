# ============================================================================
# top.mk   Physical flow of the top level, one target a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

# PNR, the place-and-route command, comes from tools/tools.mk.
OPENROAD          ?= openroad
SIGNOFF           ?= signoff
FLOW_HOME         ?= /opt/orfs/flow

TOP_FLOW_DIR      := flow/bobolink_spf
TOP_LIB_DIR       := flow/lib
TOP_PNR_DIR       ?= build/bobolink_spf/pnr
TOP_NETLIST       ?= build/bobolink_spf/synth/bobolink_spf.v
TOP_SDC           ?= constraints/bobolink_spf_func.sdc
SLICE_LEF         ?= build/spf_slice/views/spf_slice.lef
SLICE_LIB         ?= build/spf_slice/views/spf_slice_ss.lib
SLICE_GDS         ?= build/spf_slice/pnr/6_final.gds
TOP_EARLY_DIR     ?= build/bobolink_spf/signoff_early
TOP_ECO_STAGE     ?= 4_clock
TOP_ECO_EDITS     ?=
TOP_HOLD_ECO      ?= $(TOP_FLOW_DIR)/hold_eco.tsv
TOP_SETUP_ECO     ?= $(TOP_FLOW_DIR)/setup_eco.tsv

TOP_SCRIPTS_COMMON = $(TOP_FLOW_DIR)/setup.tcl $(TOP_FLOW_DIR)/procs.tcl $(wildcard $(TOP_LIB_DIR)/*.tcl)

# Mean clock arrival at the slice's registers behind its clock pin, from
# the slice's final stage; the top's registers are balanced against it.
SLICE_CLOCK_REPORT ?= build/spf_slice/pnr/reports/6_final_memories.rpt
SLICE_CLOCK_MEAN   ?= $(shell awk '/^register mean/ {print $$NF}' $(SLICE_CLOCK_REPORT) 2>/dev/null)

TOP_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
          TOP_PNR_DIR=$(TOP_PNR_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
          SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_CLOCK_MEAN=$(SLICE_CLOCK_MEAN) \
          TOP_ECO_STAGE=$(TOP_ECO_STAGE) TOP_ECO_EDITS=$(TOP_ECO_EDITS) TOP_HOLD_ECO=$(TOP_HOLD_ECO) \
          TOP_SETUP_ECO=$(TOP_SETUP_ECO)

# Four threads, pinned to four cores of the shared machine.
TOP_CPUS          ?= 4-7

TOP_RUN = mkdir -p $(TOP_PNR_DIR)/logs && env $(TOP_ENV) taskset -c $(TOP_CPUS)

# Runs one stage script, with its log kept and its tail shown on failure.
define top_stage
	rm -f $(TOP_PNR_DIR)/$(1).odb
	$(TOP_RUN) $(PNR) $(TOP_FLOW_DIR)/$(2) > $(TOP_PNR_DIR)/logs/$(1).log 2>&1 \
		|| (tail -30 $(TOP_PNR_DIR)/logs/$(1).log; exit 1)
	test -f $(TOP_PNR_DIR)/$(1).odb
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: top-floorplan top-pdn top-place top-clock top-groute top-route top-final top-gds top-report top-eco \
        top-image top-check top-early top-clean

top-floorplan: $(TOP_PNR_DIR)/1_floorplan.odb
top-pdn:       $(TOP_PNR_DIR)/2_pdn.odb
top-place:     $(TOP_PNR_DIR)/3_place.odb
top-clock:     $(TOP_PNR_DIR)/4_clock.odb
top-groute:    $(TOP_PNR_DIR)/5_groute.odb
top-route:     $(TOP_PNR_DIR)/5_route.odb
top-final:     $(TOP_PNR_DIR)/6_final.odb
top-gds:       $(TOP_PNR_DIR)/6_final.gds
top-eco:       $(TOP_PNR_DIR)/5_eco.odb

$(TOP_PNR_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(TOP_SCRIPTS_COMMON) \
		$(TOP_FLOW_DIR)/floorplan.tcl
	$(call top_stage,1_floorplan,floorplan.tcl)

$(TOP_PNR_DIR)/2_pdn.odb: $(TOP_PNR_DIR)/1_floorplan.odb $(TOP_FLOW_DIR)/pdn.tcl
	$(call top_stage,2_pdn,pdn.tcl)

$(TOP_PNR_DIR)/3_place.odb: $(TOP_PNR_DIR)/2_pdn.odb $(TOP_FLOW_DIR)/place.tcl
	$(call top_stage,3_place,place.tcl)

$(TOP_PNR_DIR)/4_clock.odb: $(TOP_PNR_DIR)/3_place.odb $(TOP_FLOW_DIR)/clock.tcl $(wildcard $(SLICE_CLOCK_REPORT))
	$(call top_stage,4_clock,clock.tcl)

$(TOP_PNR_DIR)/5_groute.odb: $(TOP_PNR_DIR)/4_clock.odb $(TOP_FLOW_DIR)/groute.tcl
	$(call top_stage,5_groute,groute.tcl)

$(TOP_PNR_DIR)/5_route.odb: $(TOP_PNR_DIR)/5_groute.odb $(TOP_FLOW_DIR)/route.tcl
	$(call top_stage,5_route,route.tcl)

$(TOP_PNR_DIR)/6_final.odb: $(TOP_PNR_DIR)/5_route.odb $(TOP_FLOW_DIR)/final.tcl $(wildcard $(TOP_HOLD_ECO)) \
                           $(wildcard $(TOP_SETUP_ECO))
	$(call top_stage,6_final,final.tcl)

# ----------------------------------------------------------------------------
# Report and GDS
# ----------------------------------------------------------------------------

top-report: $(TOP_PNR_DIR)/6_final.odb
	$(TOP_RUN) $(PNR) $(TOP_FLOW_DIR)/report.tcl > $(TOP_PNR_DIR)/logs/6_report.log 2>&1 \
		|| (tail -30 $(TOP_PNR_DIR)/logs/6_report.log; exit 1)
	cat $(TOP_PNR_DIR)/reports/6_final_clock_tree.rpt

PYTHON_EXE    ?= python3
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)
TOP_GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)

# The kit's SRAM has no layout, so the slice's GDS holds it as an empty cell.
# The slice's GDS comes from its own flow, which this rule does not start.
$(TOP_PNR_DIR)/6_final.gds: $(TOP_PNR_DIR)/6_final.odb $(TOP_LIB_DIR)/stream_gds.py
	test -f $(SLICE_GDS)
	rm -f $@
	$(TOP_RUN) $(PYTHON_EXE) $(TOP_LIB_DIR)/stream_gds.py --top bobolink_spf \
		--def $(TOP_PNR_DIR)/6_final.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) \
		--allow-empty 'fakeram_.*' --out $@ > $(TOP_PNR_DIR)/logs/6_final_gds.log 2>&1 \
		|| (grep -v '^Warning' $(TOP_PNR_DIR)/logs/6_final_gds.log | tail -20; exit 1)
	grep '^stream_gds' $(TOP_PNR_DIR)/logs/6_final_gds.log

# An ECO round on a saved stage; TOP_ECO_EDITS names its edit script.
$(TOP_PNR_DIR)/5_eco.odb: $(TOP_PNR_DIR)/$(TOP_ECO_STAGE).odb $(TOP_FLOW_DIR)/eco.tcl $(TOP_ECO_EDITS)
	$(call top_stage,5_eco,eco.tcl)

# ----------------------------------------------------------------------------
# Hold ECO list
# ----------------------------------------------------------------------------

# Sign-off's hold misses on a routed top become the final stage's pads: run
# sign-off's routed items (make routed-top) on the layout that the current
# list built, then this, and route the final stage again. The needs add up
# with the list's own. HOLD_ECO_SOURCE names the run in the list's header.
# HOLD_ECO_FLAT names the reports of make check-flat-timing on the same
# layout, whose hold misses at the top join the list.
HOLD_ECO_RUN    ?= build/signoff/bobolink_spf.routed
HOLD_ECO_MARGIN ?= 2.0
HOLD_ECO_FLAT   ?=

.PHONY: hold-eco-list

hold-eco-list:
	test -n "$(HOLD_ECO_SOURCE)" || { echo "hold-eco-list: set HOLD_ECO_SOURCE to the run's name"; exit 1; }
	$(PYTHON_EXE) scripts/hold_eco_list.py $(HOLD_ECO_RUN) --margin $(HOLD_ECO_MARGIN) \
		--source $(HOLD_ECO_SOURCE) $(if $(wildcard $(TOP_HOLD_ECO)),--add-to $(TOP_HOLD_ECO)) \
		$(if $(HOLD_ECO_FLAT),--flat $(HOLD_ECO_FLAT)) \
		--out $(TOP_HOLD_ECO).new
	mv $(TOP_HOLD_ECO).new $(TOP_HOLD_ECO)

# Sign-off's setup misses with hold to spare on a routed top, from the same
# routed items, become the final stage's trim of hold buffers. The list is
# written anew from each run; ends of the hold list are left to it.
SETUP_ECO_MARGIN ?= 5.0
SETUP_ECO_KEEP   ?= 10.0

.PHONY: setup-eco-list

setup-eco-list:
	test -n "$(HOLD_ECO_SOURCE)" || { echo "setup-eco-list: set HOLD_ECO_SOURCE to the run's name"; exit 1; }
	$(PYTHON_EXE) scripts/setup_eco_list.py $(HOLD_ECO_RUN) --margin $(SETUP_ECO_MARGIN) \
		--keep $(SETUP_ECO_KEEP) --source $(HOLD_ECO_SOURCE) \
		$(if $(wildcard $(TOP_HOLD_ECO)),--hold-list $(TOP_HOLD_ECO)) --out $(TOP_SETUP_ECO).new
	mv $(TOP_SETUP_ECO).new $(TOP_SETUP_ECO)

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------

# The grid stage writes the bumps' feed points, and sign-off reads the copy
# kept in signoff/. The check fails when the two differ.
TOP_POWER_SOURCES ?= signoff/bobolink_spf.power.toml

.PHONY: power-sources check-power-sources

power-sources: $(TOP_PNR_DIR)/2_pdn.odb
	cp $(TOP_PNR_DIR)/power_sources.toml $(TOP_POWER_SOURCES)

check-power-sources: $(TOP_PNR_DIR)/2_pdn.odb
	cmp $(TOP_PNR_DIR)/power_sources.toml $(TOP_POWER_SOURCES) \
		|| { echo "FAIL  $(TOP_POWER_SOURCES) differs from the grid's feed points: make power-sources"; exit 1; }

# ----------------------------------------------------------------------------
# Picture, floorplan check and early sign-off
# ----------------------------------------------------------------------------

# Picture of a stage whose DEF exists, the placement by default
TOP_IMAGE_STAGE      ?= 3_place
TOP_IMAGE_RESOLUTION ?= 0.5

top-image: $(TOP_PNR_DIR)/$(TOP_IMAGE_STAGE).odb
	$(TOP_RUN) env QT_QPA_PLATFORM=offscreen TOP_IMAGE_STAGE=$(TOP_IMAGE_STAGE) TOP_IMAGE_RESOLUTION=$(TOP_IMAGE_RESOLUTION) $(OPENROAD) -exit -no_splash $(TOP_FLOW_DIR)/image.tcl \
		> $(TOP_PNR_DIR)/logs/image.log 2>&1 || (tail -30 $(TOP_PNR_DIR)/logs/image.log; exit 1)

top-check: $(TOP_PNR_DIR)/3_place.odb
	$(TOP_RUN) $(OPENROAD) -exit -no_splash scripts/check_floorplan_top.tcl

top-early: $(TOP_PNR_DIR)/3_place.odb
	$(SIGNOFF) run signoff/bobolink_spf.toml --early $(TOP_PNR_DIR)/3_place.def --out $(TOP_EARLY_DIR)

top-clean:
	rm -rf $(TOP_PNR_DIR)
