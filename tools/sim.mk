# ============================================================================
# sim.mk   Simulator command lines for the testbench runs
# ============================================================================

SIM_BUILD     ?= build/tb
SIM_PERIOD_NS ?= 0.851
SIM_JOBS      ?= 4

RTL_FILES   := $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)
MODEL_FILES := $(wildcard tb/models/*.v)
BENCH_FILES := model/ref/spf_ref_pkg.sv tb/spf_tb_pkg.sv tests/cases/spf_cases_pkg.sv \
               tb/spf_backend.sv tb/bobolink_spf_tb.sv

# one entry per bench run, as the sign-off configuration lists them, with
# commas between the plusargs
BENCH_RUNS := test=workload \
              test=random,seed=1 \
              test=slow_fill \
              test=queued_reads \
              test=fill_timeout \
              test=streams33 \
              test=edges \
              test=collisions \
              test=reset_core \
              test=reset_fabric \
              test=reset_both,verilator+rand+reset+2,verilator+seed+5 \
              test=reset_sweep

# Poppy's Verilator-compatible build; the sign-off command builds the same
# bench with Verilator itself
VERILATE        ?= poppy verilate
VERILATOR_FLAGS := --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY -Irtl

.PHONY: sim sim-build sim-slots xcheck xcheck-noreset

# ----------------------------------------------------------------------------
# Bench runs in Verilator, from the project root, period appended last
# ----------------------------------------------------------------------------

sim-build: $(SIM_BUILD)/verilator/Vbobolink_spf_tb

$(SIM_BUILD)/verilator/Vbobolink_spf_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	$(VERILATE) $(VERILATOR_FLAGS) --top-module bobolink_spf_tb -Mdir $(SIM_BUILD)/verilator \
	    $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

# $(call bench_runs,BUILD_DIR,RUNS): each run's verdict, time and figures
define bench_runs
@mkdir -p $(1)/logs
@status=0; total=0; \
for run in $(2); do \
    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
    log=$(1)/logs/$$(echo $$run | tr '/' '_').log; \
    start=$$(date +%s.%N); \
    $(1)/verilator/Vbobolink_spf_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
    end=$$(date +%s.%N); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
    seconds=$$(echo "$$end - $$start" | bc); \
    total=$$(echo "$$total + $$seconds" | bc); \
    printf '%-24s %s %6.2f s\n' "$$(echo $$run | cut -d, -f1)" "$$verdict" $$seconds; \
    grep '^FIGURE' $$log || true; \
done; \
printf 'bench runs %6.2f s\n' $$total; \
exit $$status
endef

sim: sim-build
	$(call bench_runs,$(SIM_BUILD),$(BENCH_RUNS))

# ----------------------------------------------------------------------------
# Bench at another SLOTS, e.g. make sim-slots SLOTS=8
# ----------------------------------------------------------------------------

# The sizing run measures the three throughput figures and the read-ahead
# reach; SLOTS_RUNS may add others, and SLOTS_RUNS=all takes the twelve runs
# of the sign-off configuration and the sizing run.
SLOTS_RUNS  ?= test=sizing
SLOTS_LIST   = $(if $(filter all,$(SLOTS_RUNS)),$(BENCH_RUNS) test=sizing,$(SLOTS_RUNS))
SLOTS_BUILD  = $(SIM_BUILD)/slots$(SLOTS)

sim-slots:
	@case "$(SLOTS)" in 8|16|24|32|40|48|56|64) ;; \
	    *) echo "sim-slots: SLOTS must be 8 to 64 in steps of 8, not '$(SLOTS)'"; exit 1;; esac
	@mkdir -p $(SLOTS_BUILD)
	$(VERILATE) $(VERILATOR_FLAGS) -DSPF_SLOTS=$(SLOTS) --top-module bobolink_spf_tb -Mdir $(SLOTS_BUILD)/verilator \
	    $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(SLOTS_BUILD).build.log 2>&1 || { tail -20 $(SLOTS_BUILD).build.log; exit 1; }
	@echo "SLOTS = $(SLOTS)"
	$(call bench_runs,$(SLOTS_BUILD),$(SLOTS_LIST))

# ----------------------------------------------------------------------------
# Four-state reset check in Poppy
# ----------------------------------------------------------------------------

XCHECK_FILES := $(RTL_FILES) $(MODEL_FILES) tb/spf_xcheck_tb.sv

xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	poppy sim -Irtl --timescale 1ns/1ps --top spf_xcheck_tb $(XCHECK_FILES) > $(SIM_BUILD)/xcheck/xcheck.log 2>&1; \
	    status=$$?; tail -3 $(SIM_BUILD)/xcheck/xcheck.log; exit $$status

# The same check with the reset never applied must fail.
xcheck-noreset:
	@mkdir -p $(SIM_BUILD)/xcheck
	@if poppy sim -Irtl --timescale 1ns/1ps --top spf_xcheck_tb $(XCHECK_FILES) +reset_ns=0 \
	        > $(SIM_BUILD)/xcheck/noreset.log 2>&1; then \
	    echo "xcheck without reset passed, so the check sees nothing"; exit 1; \
	else \
	    grep -m 3 'unknown' $(SIM_BUILD)/xcheck/noreset.log; echo "xcheck without reset failed as it must"; \
	fi
