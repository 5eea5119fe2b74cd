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
FLOW_HOME         ?= /opt/orfs/flow

SLICE_FLOW_DIR    := flow/spf_slice
SLICE_LIB_DIR     := flow/lib
SLICE_PNR_DIR     ?= build/spf_slice/pnr
SLICE_VIEWS_DIR   ?= build/spf_slice/views
SLICE_NETLIST     ?= build/spf_slice/synth/spf_slice.v
SLICE_SDC         ?= constraints/spf_slice_func.sdc
SLICE_EARLY_DIR   ?= build/spf_slice/signoff_early

# stage whose abstract and timing views are written
SLICE_VIEW_STAGE  ?= 4_clock

# design that the floorplan check reads; empty takes the placed DEF
SLICE_CHECK_DEF   ?=

SLICE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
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

.PHONY: slice-floorplan slice-pdn slice-place slice-clock slice-groute slice-abstract slice-views \
        slice-image slice-ir slice-check slice-early slice-eco slice-clean

slice-floorplan: $(SLICE_PNR_DIR)/1_floorplan.odb
slice-pdn:       $(SLICE_PNR_DIR)/2_pdn.odb
slice-place:     $(SLICE_PNR_DIR)/3_place.odb
slice-clock:     $(SLICE_PNR_DIR)/4_clock.odb
slice-groute:    $(SLICE_PNR_DIR)/5_groute.odb

$(SLICE_PNR_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SCRIPTS_COMMON) $(SLICE_FLOW_DIR)/floorplan.tcl
	$(call slice_stage,1_floorplan,floorplan.tcl)

$(SLICE_PNR_DIR)/2_pdn.odb: $(SLICE_PNR_DIR)/1_floorplan.odb $(SLICE_FLOW_DIR)/pdn.tcl
	$(call slice_stage,2_pdn,pdn.tcl)

$(SLICE_PNR_DIR)/3_place.odb: $(SLICE_PNR_DIR)/2_pdn.odb $(SLICE_SDC) $(SLICE_FLOW_DIR)/place.tcl
	$(call slice_stage,3_place,place.tcl)

$(SLICE_PNR_DIR)/placed.def: $(SLICE_PNR_DIR)/3_place.odb

$(SLICE_PNR_DIR)/4_clock.odb: $(SLICE_PNR_DIR)/3_place.odb $(SLICE_FLOW_DIR)/clock.tcl
	$(call slice_stage,4_clock,clock.tcl)

$(SLICE_PNR_DIR)/5_groute.odb: $(SLICE_PNR_DIR)/4_clock.odb $(SLICE_FLOW_DIR)/groute.tcl
	$(call slice_stage,5_groute,groute.tcl)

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
