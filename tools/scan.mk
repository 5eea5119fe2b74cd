# ============================================================================
# scan.mk   Simulator command lines for the scan shift runs
# ============================================================================

SCAN_SIM            ?= poppy sim
SCAN_BUILD          ?= build/scan
SCAN_SLICE_NETLIST  ?= build/spf_slice/pnr/6_final.v
SCAN_TOP_NETLIST    ?= build/bobolink_spf/pnr/6_final.v
SCAN_TOP_SLICE      ?= $(SCAN_SLICE_NETLIST)
SCAN_MAX_LENGTH     ?= 1200

SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS    := $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_MODELS   := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
SCAN_BENCH    := tb/scan/scan_shift.sv
SCAN_TRACE    := tclsh tb/scan/trace_chains.tcl -max-length $(SCAN_MAX_LENGTH)
SCAN_BREAK    := tclsh tests/scan/break_netlist.tcl

# The kit's cell models are RVT only. The copy for the simulator takes every
# LVT and SLVT cell to its RVT twin, which has the same function.
SCAN_RVT := sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g'

# The project's clock-gate model stands ahead of the kit's, which is only a
# library here, and -nospecify leaves every cell without delay.
# $(call scan_sim,BENCH_TOP,DIR,TABLE,NETLISTS)
define scan_sim
$(SCAN_SIM) --timescale 1ns/1ps -nospecify --top $(1) \
	$(SCAN_BENCH) tb/scan/$(1).sv $(SCAN_MODELS) $(4) \
	$(foreach cell,$(SCAN_CELLS),-v $(cell)) +chains=$(3) > $(2)/shift.log 2>&1; \
	sim_status=$$?; grep -E '^scan: .*(FAIL|due|unknown output)' $(2)/shift.log | head -12; \
	echo "$$(grep -c '^scan: .* PASS$$' $(2)/shift.log) chains passed the shift"; tail -1 $(2)/shift.log; \
	[ $$sim_status -eq 0 ] && [ "$$(tail -1 $(2)/shift.log)" = "SCAN PASS" ]
endef

.PHONY: scan scan-slice scan-top scan-broken

scan: scan-slice scan-top

# ----------------------------------------------------------------------------
# Slice netlist alone
# ----------------------------------------------------------------------------

scan-slice: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_BUILD)/spf_slice
	@start=$$(date +%s); \
	$(SCAN_TRACE) -top spf_slice -out $(SCAN_BUILD)/spf_slice/chains.txt \
		-order $(SCAN_BUILD)/spf_slice/order.txt $(SCAN_SLICE_NETLIST) \
		| tee $(SCAN_BUILD)/spf_slice/trace.log | grep -E '^(FAIL|[a-z_]+: )' && \
	$(SCAN_RVT) $(SCAN_SLICE_NETLIST) > $(SCAN_BUILD)/spf_slice/netlist.v && \
	$(call scan_sim,spf_slice_scan_tb,$(SCAN_BUILD)/spf_slice,$(SCAN_BUILD)/spf_slice/chains.txt,$(SCAN_BUILD)/spf_slice/netlist.v); \
	status=$$?; echo "scan-slice: $(SCAN_SLICE_NETLIST), $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Top netlist with the slice netlist in its eight instances
# ----------------------------------------------------------------------------

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE)
	@mkdir -p $(SCAN_BUILD)/bobolink_spf
	@start=$$(date +%s); \
	$(SCAN_TRACE) -top bobolink_spf -out $(SCAN_BUILD)/bobolink_spf/chains.txt \
		$(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE) \
		| tee $(SCAN_BUILD)/bobolink_spf/trace.log | grep -E '^(FAIL|[a-z_]+: )' && \
	$(SCAN_RVT) $(SCAN_TOP_NETLIST) > $(SCAN_BUILD)/bobolink_spf/netlist.v && \
	$(SCAN_RVT) $(SCAN_TOP_SLICE) > $(SCAN_BUILD)/bobolink_spf/slice_netlist.v && \
	$(call scan_sim,bobolink_spf_scan_tb,$(SCAN_BUILD)/bobolink_spf,$(SCAN_BUILD)/bobolink_spf/chains.txt,$(SCAN_BUILD)/bobolink_spf/netlist.v $(SCAN_BUILD)/bobolink_spf/slice_netlist.v); \
	status=$$?; echo "scan-top: $(SCAN_TOP_NETLIST) with $(SCAN_TOP_SLICE), $$(( $$(date +%s) - start )) s"; exit $$status

# ----------------------------------------------------------------------------
# Broken chains, which must fail
# ----------------------------------------------------------------------------

# Two copies of the slice netlist are run against the intact netlist's
# table: one with the scan inputs of two chains swapped, one with a scan
# input left open. The open one must also fail the tracer.
scan-broken: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_BUILD)/broken/swap $(SCAN_BUILD)/broken/cut
	@$(SCAN_TRACE) -top spf_slice -out $(SCAN_BUILD)/broken/chains.txt \
		-order $(SCAN_BUILD)/broken/order.txt $(SCAN_SLICE_NETLIST) > $(SCAN_BUILD)/broken/trace.log \
		|| { echo "scan-broken: the intact netlist does not trace"; tail -3 $(SCAN_BUILD)/broken/trace.log; exit 1; }
	@status=0; \
	for mode in swap cut; do \
		$(SCAN_BREAK) $$mode $(SCAN_SLICE_NETLIST) $(SCAN_BUILD)/broken/order.txt $(SCAN_BUILD)/broken/$$mode/broken.v || exit 1; \
		$(SCAN_RVT) $(SCAN_BUILD)/broken/$$mode/broken.v > $(SCAN_BUILD)/broken/$$mode/netlist.v; \
		if $(call scan_sim,spf_slice_scan_tb,$(SCAN_BUILD)/broken/$$mode,$(SCAN_BUILD)/broken/chains.txt,$(SCAN_BUILD)/broken/$$mode/netlist.v); then \
			echo "scan-broken: $$mode passed the shift, so the bench sees nothing"; status=1; \
		else \
			echo "scan-broken: $$mode failed the shift as it must"; \
		fi; \
	done; \
	if $(SCAN_TRACE) -top spf_slice -out $(SCAN_BUILD)/broken/cut/chains.txt $(SCAN_BUILD)/broken/cut/broken.v \
			> $(SCAN_BUILD)/broken/cut/trace.log; then \
		echo "scan-broken: the open chain traced"; status=1; \
	else \
		grep -m 2 '^FAIL' $(SCAN_BUILD)/broken/cut/trace.log; echo "scan-broken: the open chain failed the tracer as it must"; \
	fi; \
	exit $$status
