# Top-level testbench: every run in Verilator (bench) and in the four-state simulator (bench-fourstate), and the
# four-state reset check (xcheck)

.DEFAULT_GOAL := bench

BENCH_TOP := attr_interp_tb
BENCH_DIR := build/bench
BENCH_RTL ?= $(sort $(wildcard rtl/*.v))
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/attr_interp_tb.sv
BENCH_PERIOD_NS := 0.909
BENCH_SEED ?= 1
BENCH_THREADS := $(or $(THREADS),4)

# One entry a run, as in the sign-off configuration; a comma stands for the space between two plusargs
BENCH_RUNS := \
    +test=workload \
    +test=frag_stalls \
    +test=core_reset \
    +test=fabric_reset \
    +test=both_resets \
    +test=k_sweep \
    +test=tiles \
    +test=fp_special \
    +test=random_mix,+seed=11 \
    +test=invalid_config \
    +test=early_release \
    +test=setup_abort

# Verilator starts every register and memory at random, as the gate-level runs do
BENCH_VERILATOR := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_VERILATOR_RUN := $(BENCH_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

# Four-state runs start from unknown and are built once into the cache
# FOURSTATE_SIM comes from the tools include, which is read here when make did not start from the top Makefile.
ifeq ($(FOURSTATE_SIM),)
include tools/tools.mk
endif
BENCH_FOURSTATE_RUN = $(FOURSTATE_SIM) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(BENCH_THREADS) \
    --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/fourstate/cache $(BENCH_SOURCES)

# A run passes when it exits cleanly, prints no BENCH FAIL, and its last BENCH line is BENCH PASS.
# $(1) is the log folder and $(2) the command that takes a run's plusargs.
define bench_loop
	@mkdir -p $(1)
	@passed=0; failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(1)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$(( total + time )); \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$(( passed + 1 )); \
	        printf '%-32s pass  %6d ms  %s\n' "$$args" $$time "$$(grep '^bench: [0-9]* cycles' $$log | cut -d, -f1)"; \
	    else \
	        failed=$$(( failed + 1 )); \
	        printf '%-32s FAIL  %6d ms  exit %d, see %s\n' "$$args" $$time $$status $$log; \
	        grep -m 5 -E 'BENCH FAIL|%Error|[Ee]rror:' $$log | sed 's/^/    /'; \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	echo "runs took $$total ms together"; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-fourstate bench-skew xcheck

$(BENCH_VERILATOR): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	    --x-assign unique --x-initial unique -j $(BENCH_THREADS) -Mdir $(@D) -o $(@F) $(BENCH_SOURCES) \
	    > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; echo "see $(@D)/build.log"; exit 1; }

bench: $(BENCH_VERILATOR)
	$(call bench_loop,$(BENCH_DIR)/verilator,$(BENCH_VERILATOR_RUN))

bench-fourstate: $(BENCH_SOURCES)
	$(call bench_loop,$(BENCH_DIR)/fourstate,$(BENCH_FOURSTATE_RUN))

# The reset runs again with a synchronizer model in which every bit that changes may resolve one cycle late, on
# its own. An RTL run with equal synchronizer delays cannot show a Gray pointer that overtakes the flush request.
SKEW_RTL := $(filter-out rtl/sync_2ff.v,$(BENCH_RTL)) tests/unit/front_sync_2ff_skew.v
SKEW_RUNS := +test=fabric_reset +test=core_reset +test=both_resets +test=early_release
SKEW_SEEDS ?= 1 2 3 4 5 6

bench-skew:
	@failed=0; \
	for seed in $(SKEW_SEEDS); do \
	    echo "synchronizer skew, seed $$seed"; \
	    $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(BENCH_DIR)/skew BENCH_SEED=$$seed \
	        BENCH_RTL="$(SKEW_RTL)" BENCH_RUNS="$(SKEW_RUNS)" THREADS=$(BENCH_THREADS) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Control outputs known from the end of each reset, from an all-unknown start. XCHECK_DEFINES=-DXCHECK_INJECT
# leaves the admission enable unknown once, which the check must report.
XCHECK_DIR := $(BENCH_DIR)/xcheck
XCHECK_DEFINES ?=
XCHECK_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/xcheck_tb.sv
XCHECK_RUN = $(FOURSTATE_SIM) --top xcheck_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
    --build-threads $(BENCH_THREADS) --cache $(XCHECK_DIR)/cache $(XCHECK_DEFINES) $(XCHECK_SOURCES)

xcheck: $(XCHECK_SOURCES)
	@XCHECK_LOG=$(XCHECK_DIR)/xcheck.log scripts/reset_xcheck.sh $(XCHECK_RUN)

# Ports of the workload run as a VCD (BENCH_DIR/vcd/ports.vcd), for the layout's power trials. The traced build
# binds tb/port_dump.sv into the testbench; the run must pass as in the bench.
.PHONY: workload-vcd
VCD_DIR := $(BENCH_DIR)/vcd
VCD_NETLIST ?= build/synth/attr_interp.v

workload-vcd: $(BENCH_SOURCES) tb/port_dump.sv scripts/port_vcd.py
	@mkdir -p $(VCD_DIR)
	@verilator --binary --timing --trace -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	    --x-assign unique --x-initial unique -j $(BENCH_THREADS) -Mdir $(VCD_DIR)/obj -o V$(BENCH_TOP) \
	    $(BENCH_SOURCES) tb/port_dump.sv > $(VCD_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(VCD_DIR)/build.log; exit 1; }
	cd $(VCD_DIR) && ./obj/V$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=workload \
	    +period_ns=$(BENCH_PERIOD_NS) +cases=$(CURDIR)/tests/cases > run.log 2>&1
	@grep -q '^BENCH PASS' $(VCD_DIR)/run.log || { tail -5 $(VCD_DIR)/run.log; exit 1; }
	python3 scripts/port_vcd.py $(VCD_DIR)/workload.vcd $(VCD_DIR)/ports.vcd --scope attr_interp_tb.dut \
	    --netlist $(VCD_NETLIST)
	@rm $(VCD_DIR)/workload.vcd
