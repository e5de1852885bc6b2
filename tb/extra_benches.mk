# Benches beside the main testbench's twelve runs, as the sign-off configuration lists them under extra_bench:
# returning tile tags (the main testbench on the tag_reuse case), reset edges, configuration packets against a
# fabric reset, a fabric reset against a full tile table, sustained streams of four-quad triangles (the main
# testbench on the cases in tests/extra_cases), a block aborted while its quads are in flight and sent again with
# other values, and large blocks that fill a vertex buffer (the main testbench again). The sustained sweep
# runs the main testbench at every even K on random-corner cases that it generates in the build folder, and is not
# in sign-off's list.

.PHONY: extra-benches tag-reuse reset-edges config-race table-wait table-wait-selftest sustained sustained-selftest \
    abort-resend abort-resend-selftest ring-turnover sustained-sweep

BUILD ?= build
EXTRA_DIR := $(BUILD)/extra_benches
EXTRA_THREADS := $(or $(THREADS),4)
EXTRA_PERIOD_NS := 0.909
EXTRA_SEED ?= 1
EXTRA_DESIGN := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v))

# One entry a run; a comma stands for the space between two plusargs
TAG_REUSE_RUNS := \
    +test=tiles,+case=tag_reuse \
    +test=core_reset,+case=tag_reuse \
    +test=fabric_reset,+case=tag_reuse \
    +test=both_resets,+case=tag_reuse \
    +test=fp_special,+case=tag_reuse,+fabric_resets=5
RESET_EDGES_RUNS := +test=core +test=fabric +test=both
CONFIG_RACE_RUNS := +test=race +test=race_invalid +test=dropped +test=dropped_sweep
TABLE_WAIT_RUNS := +test=cut_header +test=cut_pages +test=cut_rush +test=no_header
SUSTAINED_RUNS := \
    +test=sustained,+case=sustained_k16 \
    +test=sustained,+case=sustained_k16_shared \
    +test=sustained,+case=sustained_k2 \
    +test=sustained,+case=sustained_k2_own \
    +test=sustained,+case=sustained_k16_long,+fabric_reset_quad=16 \
    +test=sustained,+case=sustained_k2_long,+fabric_reset_quad=50 \
    +test=sustained,+case=sustained_k2_long,+fabric_reset_quad=80 \
    +test=sustained,+case=sustained_k2_own_long,+fabric_reset_quad=50 \
    +test=sustained,+case=sustained_k2_own_long,+fabric_reset_quad=80 \
    +test=sustained,+case=sustained_k2_random \
    +test=sustained,+case=sustained_k14_random \
    +test=sustained,+case=sustained_k2_random_full \
    +test=sustained,+case=sustained_k2_even \
    +test=sustained,+case=sustained_k2_odd
ABORT_RESEND_RUNS := \
    +test=late,+components=14 \
    +test=straight,+components=14 \
    +test=during,+components=14 \
    +test=late,+components=2 \
    $(foreach components,9 10 11 12 13 15 16,+test=straight,+components=$(components)) \
    +test=sweep,+components=2,+trials=41 \
    +test=sweep,+components=14,+trials=41
RING_TURNOVER_RUNS := $(foreach case,k1 k2 k2_reuse k16,+test=ring_turnover,+case=ring_turnover_$(case))

# Verilator build of one bench top from tb/TOP.sv
$(EXTRA_DIR)/%/bench: $(EXTRA_DESIGN) tb/%.sv
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $* --x-assign unique \
	    --x-initial unique -j $(EXTRA_THREADS) -Mdir $(@D)/obj -o ../bench $(EXTRA_DESIGN) tb/$*.sv \
	    > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; echo "see $(@D)/build.log"; exit 1; }

# Every run of one bench: its name, its binary, its runs, and plusargs common to all its runs. A run passes when it
# exits cleanly, prints no BENCH FAIL, and its last BENCH line is BENCH PASS.
define extra_bench_runs
	@passed=0; failed=0; \
	for run in $(3); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(dir $(2))$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	    start=$$(date +%s%N); \
	    $(2) +verilator+rand+reset+2 +verilator+seed+$(EXTRA_SEED) $$args $(4) +period_ns=$(EXTRA_PERIOD_NS) \
	        > $$log 2>&1; \
	    status=$$?; \
	    time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$(( passed + 1 )); \
	        echo "$(1) $$args: pass in $$time ms"; \
	    else \
	        failed=$$(( failed + 1 )); \
	        echo "$(1) $$args: FAIL in $$time ms, exit $$status, see $$log"; \
	        grep -m 3 -E 'BENCH FAIL|%Error' $$log | cut -c 1-200 | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

tag-reuse: $(EXTRA_DIR)/attr_interp_tb/bench
	$(call extra_bench_runs,tag-reuse,$<,$(TAG_REUSE_RUNS))

reset-edges: $(EXTRA_DIR)/reset_edges_tb/bench
	$(call extra_bench_runs,reset-edges,$<,$(RESET_EDGES_RUNS))

config-race: $(EXTRA_DIR)/config_race_tb/bench
	$(call extra_bench_runs,config-race,$<,$(CONFIG_RACE_RUNS))

table-wait: $(EXTRA_DIR)/table_wait_tb/bench
	$(call extra_bench_runs,table-wait,$<,$(TABLE_WAIT_RUNS))

# Each shifted expectation must fail the run with its own message
TABLE_WAIT_SELFTESTS := \
    latency:first.beat.after.9.cycles,.not.10 \
    resend_depth:the.resend.stopped.after.8.beats,.not.9 \
    rise_limit:param_ready.still.low.5.core.cycles

table-wait-selftest: $(EXTRA_DIR)/table_wait_tb/bench
	@failed=0; \
	for entry in $(TABLE_WAIT_SELFTESTS); do \
	    name=$${entry%%:*}; \
	    message=$$(echo $${entry#*:} | tr '.' ' '); \
	    log=$(dir $<)selftest_$$name.log; \
	    $< +verilator+rand+reset+2 +verilator+seed+$(EXTRA_SEED) +test=cut_header +selftest=$$name \
	        +period_ns=$(EXTRA_PERIOD_NS) > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log; then \
	        echo "table-wait +selftest=$$name: passed, but must fail"; failed=1; \
	    elif grep -q "^BENCH FAIL .*$$message" $$log; then \
	        echo "table-wait +selftest=$$name: fails as it must"; grep -m 1 "^BENCH FAIL" $$log | cut -c 1-160 | sed 's/^/    /'; \
	    else \
	        echo "table-wait +selftest=$$name: failed without '$$message', see $$log"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

sustained: $(EXTRA_DIR)/attr_interp_tb/bench
	$(call extra_bench_runs,sustained,$<,$(SUSTAINED_RUNS))

abort-resend: $(EXTRA_DIR)/abort_resend_tb/bench
	$(call extra_bench_runs,abort-resend,$<,$(ABORT_RESEND_RUNS))

ring-turnover: $(EXTRA_DIR)/attr_interp_tb/bench
	$(call extra_bench_runs,ring-turnover,$<,$(RING_TURNOVER_RUNS))

# Sustained sweep over every even K, each case with the largest V that keeps V (K + 2) <= 1024 and the largest T
# that keeps T ceil(K/2) <= 128. At each K one case draws corners from the whole block, one from a class of the
# vertex index modulo 2 and one from a class modulo 4. The class moves with K (K/2 modulo 2 and modulo 4), so the
# sweep covers both classes modulo 2 and all four modulo 4. The generator names each case after its shape and
# class and seeds it from them.
SWEEP_DIR := $(EXTRA_DIR)/sweep_cases
SWEEP_CASES := $(shell for k in 2 4 6 8 10 12 14 16; do \
    shape=sustained_k$${k}_t$$((128 / ((k + 1) / 2)))_v$$((1024 / (k + 2))); \
    echo $$shape $${shape}_m2_r$$((k / 2 % 2)) $${shape}_m4_r$$((k / 2 % 4)); done)
SWEEP_RUNS := $(foreach case,$(SWEEP_CASES),+test=sustained,+case=$(case))

$(SWEEP_DIR)/sustained_%/expect.hex: model/make_cases.py model/attr_interp_model.py
	@mkdir -p $(SWEEP_DIR)
	@PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py --sustained $$(echo $* | tr -d 'ktvmr' | tr '_' ',') \
	    --out $(SWEEP_DIR)

sustained-sweep: $(EXTRA_DIR)/attr_interp_tb/bench $(SWEEP_CASES:%=$(SWEEP_DIR)/%/expect.hex)
	$(call extra_bench_runs,sustained-sweep,$<,$(SWEEP_RUNS),+cases=$(SWEEP_DIR))

# Runs whose expectation is shifted, each of which must fail with its own message. An entry is the run's plusargs
# and the message, split at the first colon; a comma stands for a space in the plusargs and a dot for one in the
# message.
define selftest_runs
	@set -f; failed=0; \
	for entry in $(3); do \
	    args=$$(echo $${entry%%:*} | tr ',' ' '); \
	    message=$$(echo $${entry#*:} | tr '.' ' '); \
	    log=$(dir $(2))selftest_$$(echo $${entry%%:*} | tr -d '+' | tr ',=' '__').log; \
	    $(2) +verilator+rand+reset+2 +verilator+seed+$(EXTRA_SEED) $$args +period_ns=$(EXTRA_PERIOD_NS) > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log; then \
	        echo "$(1) $$args: passed, but must fail"; failed=1; \
	    elif grep -q "^BENCH FAIL .*$$message" $$log; then \
	        echo "$(1) $$args: fails as it must"; grep -m 1 "^BENCH FAIL .*$$message" $$log | cut -c 1-160 | sed 's/^/    /'; \
	    else \
	        echo "$(1) $$args: failed without '$$message', see $$log"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]
endef

# The window checks on the sustained case that shares its corners and after a fabric reset, the window after a
# fabric reset started at the aborted tile, and the workload's check that setup starts the window without a lead
SUSTAINED_SELFTESTS := \
    +test=sustained,+case=sustained_k16_shared,+selftest=window_end:lane_throughput:.1.cycles.of.the.window \
    +test=sustained,+case=sustained_k16_shared,+selftest=setup_bound:over.the.31.of.two.cycles.a.plane \
    +test=sustained,+case=sustained_k16_shared,+cov_gaps=10:quads.offered.after.the.cycle \
    +test=sustained,+case=sustained_k2_long,+fabric_reset_quad=50,+selftest=window_end:lane_throughput:.1.cycles.of.the.window \
    +test=sustained,+case=sustained_k16_long,+fabric_reset_quad=16,+selftest=setup_bound:over.the.31.of.two.cycles.a.plane \
    +test=sustained,+case=sustained_k2_own_long,+fabric_reset_quad=80,+cov_gaps=10:quads.offered.after.the.cycle \
    +test=sustained,+case=sustained_k2_own_long,+fabric_reset_quad=80,+selftest=resend_window:cycles.of.the.window.without.a.beat \
    +test=workload,+selftest=lead:setup.had.a.lead

sustained-selftest: $(EXTRA_DIR)/attr_interp_tb/bench
	$(call selftest_runs,sustained,$<,$(SUSTAINED_SELFTESTS))

ABORT_RESEND_SELFTESTS := \
    +test=late,+components=14,+selftest=first_beat:quad.0.of.triangle.2 \
    +test=late,+components=14,+selftest=resent_beat:quad.4.of.triangle.0 \
    +test=late,+components=14,+selftest=latency:first.beat.after.9.cycles,.not.10 \
    +test=during,+components=14,+selftest=admission:not.after.cycle \
    +test=sweep,+components=2,+trials=41,+selftest=copy_beat:quad.2.of.triangle.2 \
    +test=sweep,+components=14,+trials=41,+selftest=coverage:phases.of.acceptances

abort-resend-selftest: $(EXTRA_DIR)/abort_resend_tb/bench
	$(call selftest_runs,abort-resend,$<,$(ABORT_RESEND_SELFTESTS))

# Every bench is run even when an earlier one fails
extra-benches:
	@failed=0; \
	for bench in tag-reuse reset-edges config-race table-wait sustained abort-resend ring-turnover; do \
	    $(MAKE) --no-print-directory -f tb/extra_benches.mk $$bench BUILD=$(BUILD) THREADS=$(EXTRA_THREADS) || failed=1; \
	done; \
	[ $$failed -eq 0 ]
