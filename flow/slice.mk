# ============================================================================
# slice.mk   Physical flow of the slice, one target a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

# The place-and-route command comes from the tools include, which the root
# Makefile reads first.
ifndef PNR
include tools/tools.mk
endif
OPENROAD          ?= openroad
SIGNOFF           ?= signoff
PYTHON_EXE        ?= python3
FLOW_HOME         ?= /opt/orfs/flow
ASAP7_DIR         := $(FLOW_HOME)/platforms/asap7

SLICE_FLOW_DIR    := flow/spf_slice
SLICE_LIB_DIR     := flow/lib
SLICE_PNR_DIR     ?= build/spf_slice/pnr
SLICE_VIEWS_DIR   ?= build/spf_slice/views
SLICE_NETLIST     ?= build/spf_slice/synth/spf_slice.v
SLICE_SDC         ?= constraints/spf_slice_func.sdc
SLICE_EARLY_DIR   ?= build/spf_slice/signoff_early

# stage whose abstract and timing views are written
SLICE_VIEW_STAGE  ?= 6_final

# design that the floorplan check reads; empty takes the placed DEF
SLICE_CHECK_DEF   ?=

SLICE_ENV = PLATFORM_DIR=$(ASAP7_DIR) FLOW_HOME=$(FLOW_HOME) \
            SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
            SLICE_PNR_DIR=$(SLICE_PNR_DIR) SLICE_VIEWS_DIR=$(SLICE_VIEWS_DIR) \
            SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SLICE_CHECK_DEF=$(SLICE_CHECK_DEF) SLOTS=$(SLOTS)

SLICE_RUN = mkdir -p $(SLICE_PNR_DIR)/logs && env $(SLICE_ENV)

SLICE_SCRIPTS_COMMON = $(SLICE_FLOW_DIR)/setup.tcl $(wildcard $(SLICE_LIB_DIR)/*.tcl)

# Runs one stage script into its log, and shows the tail on failure.
define slice_stage
	rm -f $(SLICE_PNR_DIR)/$(1).odb
	$(SLICE_RUN) $(PNR) $(SLICE_FLOW_DIR)/$(2) > $(SLICE_PNR_DIR)/logs/$(1).log 2>&1 \
		|| (tail -30 $(SLICE_PNR_DIR)/logs/$(1).log; exit 1)
	test -f $(SLICE_PNR_DIR)/$(1).odb
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: slice-floorplan slice-pdn slice-place slice-clock slice-groute slice-route slice-final \
        slice-abstract slice-views slice-image slice-ir slice-check slice-early slice-eco slice-clean

slice-floorplan: $(SLICE_PNR_DIR)/1_floorplan.odb
slice-pdn:       $(SLICE_PNR_DIR)/2_pdn.odb
slice-place:     $(SLICE_PNR_DIR)/3_place.odb
slice-clock:     $(SLICE_PNR_DIR)/4_clock.odb
slice-groute:    $(SLICE_PNR_DIR)/5_groute.odb
slice-route:     $(SLICE_PNR_DIR)/6_route.odb
slice-final:     $(SLICE_PNR_DIR)/6_final.gds

$(SLICE_PNR_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SCRIPTS_COMMON) $(SLICE_FLOW_DIR)/floorplan.tcl
	$(call slice_stage,1_floorplan,floorplan.tcl)

$(SLICE_PNR_DIR)/2_pdn.odb: $(SLICE_PNR_DIR)/1_floorplan.odb $(SLICE_FLOW_DIR)/pdn.tcl
	$(call slice_stage,2_pdn,pdn.tcl)

$(SLICE_PNR_DIR)/3_place.odb: $(SLICE_PNR_DIR)/2_pdn.odb $(SLICE_SDC) $(SLICE_FLOW_DIR)/place.tcl
	$(call slice_stage,3_place,place.tcl)

$(SLICE_PNR_DIR)/placed.def: $(SLICE_PNR_DIR)/3_place.odb

$(SLICE_PNR_DIR)/4_clock.odb: $(SLICE_PNR_DIR)/3_place.odb $(SLICE_FLOW_DIR)/clock.tcl
	$(call slice_stage,4_clock,clock.tcl)

$(SLICE_PNR_DIR)/5_groute.odb: $(SLICE_PNR_DIR)/4_clock.odb $(SLICE_FLOW_DIR)/groute.tcl $(wildcard tools/pnr_slice_groute.tcl)
	$(call slice_stage,5_groute,groute.tcl)

$(SLICE_PNR_DIR)/6_route.odb: $(SLICE_PNR_DIR)/5_groute.odb $(SLICE_FLOW_DIR)/route.tcl $(wildcard tools/pnr_slice_route.tcl)
	$(call slice_stage,6_route,route.tcl)

$(SLICE_PNR_DIR)/6_final.odb: $(SLICE_PNR_DIR)/6_route.odb $(SLICE_FLOW_DIR)/final.tcl $(wildcard tools/pnr_slice_final.tcl)
	$(call slice_stage,6_final,final.tcl)

$(SLICE_PNR_DIR)/6_final.def $(SLICE_PNR_DIR)/6_final.v: $(SLICE_PNR_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The memory ships no layout, so its cell stays empty, a black box for the
# layout checks.
SLICE_STREAM_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(ASAP7_DIR)/lef/fakeram_256x128.lef
SLICE_STREAM_GDS  = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_PNR_DIR)/6_final.gds: $(SLICE_PNR_DIR)/6_final.def $(SLICE_LIB_DIR)/stream_gds.py
	rm -f $@
	$(PYTHON_EXE) $(SLICE_LIB_DIR)/stream_gds.py --top spf_slice --def $< \
		--tech $(ASAP7_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(SLICE_STREAM_LEFS)) $(addprefix --gds ,$(SLICE_STREAM_GDS)) \
		--allow-empty 'fakeram_.*' --out $@ > $(SLICE_PNR_DIR)/logs/6_final_gds.log 2>&1 \
		|| (grep -v '^Warning' $(SLICE_PNR_DIR)/logs/6_final_gds.log | tail -20; exit 1)
	grep '^stream_gds' $(SLICE_PNR_DIR)/logs/6_final_gds.log

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each timing view is written in a session of its own, one corner loaded.
slice-abstract: $(SLICE_PNR_DIR)/$(SLICE_VIEW_STAGE).odb
	$(SLICE_RUN) SLICE_VIEW=lef $(PNR) $(SLICE_FLOW_DIR)/views.tcl > $(SLICE_PNR_DIR)/logs/views_lef.log 2>&1 \
		|| (tail -30 $(SLICE_PNR_DIR)/logs/views_lef.log; exit 1)

slice-views: slice-abstract
	for corner in slow fast typical; do \
		$(SLICE_RUN) SLICE_VIEW=$$corner $(PNR) $(SLICE_FLOW_DIR)/views.tcl \
			> $(SLICE_PNR_DIR)/logs/views_$$corner.log 2>&1 \
			|| { tail -30 $(SLICE_PNR_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Picture, floorplan check and early sign-off
# ----------------------------------------------------------------------------

slice-image: $(SLICE_PNR_DIR)/3_place.odb
	$(SLICE_RUN) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(SLICE_FLOW_DIR)/picture.tcl \
		> $(SLICE_PNR_DIR)/logs/picture.log 2>&1 || (tail -30 $(SLICE_PNR_DIR)/logs/picture.log; exit 1)

slice-ir: $(SLICE_PNR_DIR)/3_place.odb
	$(SLICE_RUN) $(PNR) $(SLICE_FLOW_DIR)/ir.tcl > $(SLICE_PNR_DIR)/logs/ir.log 2>&1 \
		|| (tail -30 $(SLICE_PNR_DIR)/logs/ir.log; exit 1)
	grep -E 'Net  |Worstcase IR|Percentage' $(SLICE_PNR_DIR)/logs/ir.log

slice-check: $(SLICE_PNR_DIR)/3_place.odb
	$(SLICE_RUN) $(OPENROAD) -exit -no_splash scripts/check_floorplan_slice.tcl

slice-early: $(SLICE_PNR_DIR)/3_place.odb
	$(SIGNOFF) run signoff/spf_slice.toml --early $(SLICE_PNR_DIR)/placed.def --out $(SLICE_EARLY_DIR)

slice-clean:
	rm -rf $(SLICE_PNR_DIR) $(SLICE_VIEWS_DIR)

# ----------------------------------------------------------------------------
# ECO on a saved stage
# ----------------------------------------------------------------------------

SLICE_ECO_FROM    ?= 4_clock
SLICE_ECO_EDITS   ?=

slice-eco: $(SLICE_PNR_DIR)/$(SLICE_ECO_FROM).odb $(SLICE_FLOW_DIR)/eco.tcl
	$(SLICE_RUN) SLICE_ECO_FROM=$(SLICE_ECO_FROM) SLICE_ECO_EDITS=$(SLICE_ECO_EDITS) \
		$(PNR) $(SLICE_FLOW_DIR)/eco.tcl > $(SLICE_PNR_DIR)/logs/eco.log 2>&1 \
		|| (tail -30 $(SLICE_PNR_DIR)/logs/eco.log; exit 1)
