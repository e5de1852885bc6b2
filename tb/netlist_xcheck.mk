# Four-state runs of a gate netlist from an all-unknown start: control outputs known after reset, and no
# unknown result bit on a valid beat

.PHONY: netlist-xcheck netlist-xcheck-strict netlist-xcheck-selftest

# NETLIST already names the synthesized netlist, which the layout scripts read, so the checked one has a name
# of its own.
XCHECK_NETLIST ?= $(PNR_DIR)/6_final.v

# The netlist is a prerequisite, so that make signoff lays it out first. A run on a netlist that is already
# there, as in a planted fault's copy of the project, sets XCHECK_PREREQUISITE empty so that make leaves its
# stages alone.
XCHECK_PREREQUISITE ?= $(XCHECK_NETLIST)
NETLIST_XCHECK_DIR := $(BUILD)/netlist_xcheck
NETLIST_XCHECK_THREADS := 4

# The reset check's own stimulus with a data monitor bound in, then two cases from power-up
NETLIST_XCHECK_RUNS ?= reset tests/cases/workload tests/cases/tiles
NETLIST_XCHECK_SOURCES := tb/xcheck_tb.sv tb/frag_data_xcheck.sv tb/netlist_xcheck_tb.sv
NETLIST_XCHECK_MODELS := scripts/scan_shift_icg.v $(wildcard tb/models/fakeram_*.v)

# Cell models as in the scan shift run: Yosys writes them from the slow libraries, without the clock gates
$(NETLIST_XCHECK_DIR)/cells.v: $(ALL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(ALL_LIBS)),\
	    read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"

# A flop whose clock edge is unknown takes its data all the same in those models. Every clock gate's enable is
# unknown over the first three core edges of the reset, so netlist-xcheck-strict runs again with flops that go
# unknown on such an edge unless their data equals what they hold. It takes about ten times as long.
$(NETLIST_XCHECK_DIR)/cells_strict.v: $(NETLIST_XCHECK_DIR)/cells.v
	perl -0pe 's/(always \@\(posedge CLK\)\n\s+)(\w+) <= (\w+);/$${1}$$2 <= (CLK === 1\x27b1 || $$3 === $$2) ? $$3 : 1\x27bx;/g' \
	    $< > $@
	@test $$(grep -c "=== 1'b1 ||" $@) -eq $$(grep -c "always @(posedge CLK)$$" $<) || \
	    { echo "not every clocked flop of $< was rewritten"; rm $@; exit 1; }

# One run and its verdict: cell models, netlist, run name, log. A run passes when it exits cleanly, prints no
# XCHECK FAIL and ends its XCHECK lines with XCHECK PASS.
netlist_xcheck_run = run_xcheck() { \
    case $$3 in \
        reset) top=xcheck_tb; sources="tb/xcheck_tb.sv tb/frag_data_xcheck.sv"; args= ;; \
        *) top=netlist_xcheck_tb; sources=tb/netlist_xcheck_tb.sv; args=+case=$$3 ;; \
    esac; \
    start=$$(date +%s%N); \
    $(FOURSTATE_SIM) --top $$top --timescale 1ns/1ps --threads $(NETLIST_XCHECK_THREADS) \
        --build-threads $(NETLIST_XCHECK_THREADS) $$1 $(NETLIST_XCHECK_MODELS) $$2 $$sources $$args > $$4 2>&1; \
    status=$$?; \
    time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    verdict=$$(grep '^XCHECK ' $$4 | tail -1); \
    if [ $$status -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ] && ! grep -q 'XCHECK FAIL' $$4; then \
        printf '%-22s pass  %6d ms  %s\n' $$3 $$time "$$(grep -m 1 'beats seen' $$4 | cut -d, -f1-2)"; \
        return 0; \
    fi; \
    printf '%-22s FAIL  %6d ms  exit %d, see %s\n' $$3 $$time $$status $$4; \
    grep -m 5 'XCHECK FAIL' $$4 | cut -c 1-160 | sed 's/^/    /'; \
    return 1; \
}

# Every run on one netlist: cell models, log folder
define netlist_xcheck_all
	@mkdir -p $(2)
	@$(netlist_xcheck_run); \
	echo "netlist $(XCHECK_NETLIST), cells $(1)"; \
	failed=0; \
	for run in $(NETLIST_XCHECK_RUNS); do \
	    run_xcheck $(1) $(XCHECK_NETLIST) $$run $(2)/$$(basename $$run).log || failed=$$(( failed + 1 )); \
	done; \
	if [ $$failed -ne 0 ]; then echo "netlist check: $$failed runs failed"; exit 1; fi; \
	echo "netlist check: pass"
endef

netlist-xcheck: $(XCHECK_PREREQUISITE) $(NETLIST_XCHECK_DIR)/cells.v $(NETLIST_XCHECK_MODELS) $(NETLIST_XCHECK_SOURCES)
	$(call netlist_xcheck_all,$(NETLIST_XCHECK_DIR)/cells.v,$(NETLIST_XCHECK_DIR)/logs)

netlist-xcheck-strict: $(XCHECK_PREREQUISITE) $(NETLIST_XCHECK_DIR)/cells_strict.v $(NETLIST_XCHECK_MODELS) \
    $(NETLIST_XCHECK_SOURCES)
	$(call netlist_xcheck_all,$(NETLIST_XCHECK_DIR)/cells_strict.v,$(NETLIST_XCHECK_DIR)/logs_strict)

# Self-test
# A copy of the netlist with one broadcast copy that never loads, and one with a copy that loads a cycle late,
# must each leave frag_data unknown on a valid beat. A case whose first expected beat has one bit changed must
# fail on frag_data with the netlist as it stands.
NETLIST_XCHECK_SELFTEST := $(NETLIST_XCHECK_DIR)/selftest
NETLIST_XCHECK_FAULTS := stuck late

netlist-xcheck-selftest: $(XCHECK_PREREQUISITE) $(NETLIST_XCHECK_DIR)/cells.v $(NETLIST_XCHECK_MODELS) \
    $(NETLIST_XCHECK_SOURCES) scripts/plant_copy_fault.py
	@mkdir -p $(NETLIST_XCHECK_SELFTEST)
	@$(netlist_xcheck_run); \
	cells=$(NETLIST_XCHECK_DIR)/cells.v; \
	failed=0; \
	for fault in $(NETLIST_XCHECK_FAULTS); do \
	    netlist=$(NETLIST_XCHECK_SELFTEST)/$$fault.v; \
	    python3 scripts/plant_copy_fault.py $$fault < $(XCHECK_NETLIST) > $$netlist || exit 1; \
	    caught=0; \
	    for run in $(NETLIST_XCHECK_RUNS); do \
	        log=$(NETLIST_XCHECK_SELFTEST)/$${fault}_$$(basename $$run).log; \
	        if ! run_xcheck $$cells $$netlist $$run $$log && grep -q '^XCHECK FAIL frag_data .* unknown' $$log; then \
	            caught=$$(( caught + 1 )); \
	        fi; \
	    done; \
	    if [ $$caught -eq 0 ]; then echo "the netlist check passed the $$fault copy"; failed=1; \
	    else echo "the $$fault copy leaves frag_data unknown in $$caught of $(words $(NETLIST_XCHECK_RUNS)) runs, as it must"; fi; \
	done; \
	wrong=$(NETLIST_XCHECK_SELFTEST)/tiles_wrong; \
	mkdir -p $$wrong; \
	cp tests/cases/tiles/counts.hex tests/cases/tiles/stream.hex tests/cases/tiles/quads.hex $$wrong; \
	awk '!/^\/\// && !done { $$0 = substr($$0, 1, 63) (substr($$0, 64, 1) == "0" ? "1" : "0"); done = 1 } { print }' \
	    tests/cases/tiles/expect.hex > $$wrong/expect.hex; \
	if run_xcheck $$cells $(XCHECK_NETLIST) $$wrong $(NETLIST_XCHECK_SELFTEST)/tiles_wrong.log; then \
	    echo "the netlist check passed a wrong expected beat"; failed=1; \
	elif grep -q '^XCHECK FAIL frag_data .* expected' $(NETLIST_XCHECK_SELFTEST)/tiles_wrong.log; then \
	    echo "a wrong expected beat fails on frag_data, as it must"; \
	else echo "a wrong expected beat failed, but not on frag_data"; failed=1; fi; \
	[ $$failed -eq 0 ]

# The extra benches on the netlist
# Every run of tb/extra_benches.mk, in the four-state simulator from an all-unknown start. The reset-edge and
# table-wait benches leave scan_out unchecked there, since the chains are stitched.
.PHONY: netlist-benches
NETLIST_BENCH_DIR := $(NETLIST_XCHECK_DIR)/benches
NETLIST_BENCH_RUNS := \
    attr_interp_tb:+test=tiles,+case=tag_reuse \
    attr_interp_tb:+test=core_reset,+case=tag_reuse \
    attr_interp_tb:+test=fabric_reset,+case=tag_reuse \
    attr_interp_tb:+test=both_resets,+case=tag_reuse \
    attr_interp_tb:+test=fp_special,+case=tag_reuse,+fabric_resets=5 \
    reset_edges_tb:+test=core,+scan_stitched \
    reset_edges_tb:+test=fabric,+scan_stitched \
    reset_edges_tb:+test=both,+scan_stitched \
    config_race_tb:+test=race \
    config_race_tb:+test=race_invalid \
    config_race_tb:+test=dropped \
    config_race_tb:+test=dropped_sweep \
    table_wait_tb:+test=cut_header,+scan_stitched \
    table_wait_tb:+test=cut_pages,+scan_stitched \
    table_wait_tb:+test=cut_rush,+scan_stitched \
    table_wait_tb:+test=no_header,+scan_stitched \
    attr_interp_tb:+test=sustained,+case=sustained_k16 \
    attr_interp_tb:+test=sustained,+case=sustained_k16_shared \
    attr_interp_tb:+test=sustained,+case=sustained_k2 \
    attr_interp_tb:+test=sustained,+case=sustained_k2_own \
    attr_interp_tb:+test=sustained,+case=sustained_k16_long,+fabric_reset_quad=16 \
    attr_interp_tb:+test=sustained,+case=sustained_k2_long,+fabric_reset_quad=50 \
    attr_interp_tb:+test=sustained,+case=sustained_k2_long,+fabric_reset_quad=80 \
    attr_interp_tb:+test=sustained,+case=sustained_k2_own_long,+fabric_reset_quad=50 \
    attr_interp_tb:+test=sustained,+case=sustained_k2_own_long,+fabric_reset_quad=80 \
    attr_interp_tb:+test=sustained,+case=sustained_k2_random \
    attr_interp_tb:+test=sustained,+case=sustained_k14_random \
    attr_interp_tb:+test=sustained,+case=sustained_k2_random_full \
    attr_interp_tb:+test=sustained,+case=sustained_k2_even \
    attr_interp_tb:+test=sustained,+case=sustained_k2_odd \
    abort_resend_tb:+test=late,+components=14 \
    abort_resend_tb:+test=straight,+components=14 \
    abort_resend_tb:+test=during,+components=14 \
    abort_resend_tb:+test=late,+components=2 \
    $(foreach components,9 10 11 12 13 15 16,abort_resend_tb:+test=straight,+components=$(components)) \
    abort_resend_tb:+test=sweep,+components=2,+trials=41 \
    abort_resend_tb:+test=sweep,+components=14,+trials=41 \
    $(foreach case,k1 k2 k2_reuse k16,attr_interp_tb:+test=ring_turnover,+case=ring_turnover_$(case))

netlist-benches: $(XCHECK_PREREQUISITE) $(NETLIST_XCHECK_DIR)/cells.v $(NETLIST_XCHECK_MODELS) tb/attr_interp_tb.sv \
    tb/reset_edges_tb.sv tb/config_race_tb.sv tb/table_wait_tb.sv tb/abort_resend_tb.sv
	@mkdir -p $(NETLIST_BENCH_DIR)
	@echo "netlist $(XCHECK_NETLIST)"; \
	failed=0; \
	for entry in $(NETLIST_BENCH_RUNS); do \
	    top=$${entry%%:*}; \
	    args=$$(echo $${entry#*:} | tr ',' ' '); \
	    log=$(NETLIST_BENCH_DIR)/$${top}_$$(echo $${entry#*:} | tr -d '+' | tr ',=' '__').log; \
	    start=$$(date +%s%N); \
	    $(FOURSTATE_SIM) --top $$top --timescale 1ns/1ps --threads $(NETLIST_XCHECK_THREADS) \
	        --build-threads $(NETLIST_XCHECK_THREADS) --cache $(NETLIST_BENCH_DIR)/cache $(NETLIST_XCHECK_DIR)/cells.v \
	        $(NETLIST_XCHECK_MODELS) $(XCHECK_NETLIST) tb/$$top.sv $$args +period_ns=0.909 > $$log 2>&1; \
	    status=$$?; \
	    time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$top $$args: pass in $$time ms"; \
	    else \
	        echo "$$top $$args: FAIL in $$time ms, exit $$status, see $$log"; \
	        grep -m 3 'BENCH FAIL' $$log | cut -c 1-200 | sed 's/^/    /'; \
	        failed=$$(( failed + 1 )); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "netlist benches: $$failed runs failed"; exit 1; fi; \
	echo "netlist benches: pass"
