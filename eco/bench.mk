# Release 1.1 checks on the patched copy: model tests, stream checker self-tests and mutants of the configuration check

.PHONY: eco-model-test eco-checker-selftest eco-mutants

ECO_BENCH_DIR := $(CURDIR)/$(ECO_DIR)/bench
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/verilator/Vattr_interp_tb
ECO_SELFTEST_DIR := $(CURDIR)/$(ECO_DIR)/bench-selftest
ECO_MUTANT_DIR := $(CURDIR)/$(ECO_DIR)/mutants
ECO_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
ECO_BENCH_PERIOD_NS := 0.909

eco-model-test: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/cases.mk model-test

# Stream checker self-tests
# Each fault goes into the fabric's side of the invalid_config run, which must then end in BENCH FAIL with the
# checker's own message. The same run without a fault must pass, as it does in eco-bench.
$(ECO_BENCH_BINARY): $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk $@ BENCH_DIR=$(ECO_BENCH_DIR)

eco-checker-selftest: $(ECO_BENCH_BINARY)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@failed=0; \
	for fault in none config_bit11 config_in_block no_config; do \
	    case $$fault in \
	        none) inject=""; message="" ;; \
	        config_bit11) inject=+inject=$$fault; message="configuration packet [0-9a-f]* sets unnamed bits" ;; \
	        config_in_block) inject=+inject=$$fault; message="configuration packet inside tag" ;; \
	        no_config) inject=+inject=$$fault; message="before a valid configuration packet after a fabric reset" ;; \
	    esac; \
	    log=$(ECO_SELFTEST_DIR)/$$fault.log; \
	    (cd $(ECO_SRC) && $(ECO_BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+1 +test=invalid_config $$inject \
	        +period_ns=$(ECO_BENCH_PERIOD_NS)) > $$log 2>&1; \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    if [ $$fault = none ]; then \
	        if [ "$$verdict" = "BENCH PASS" ]; then echo "no fault: BENCH PASS"; \
	        else echo "no fault: the run fails, see $$log"; failed=1; fi; \
	    elif echo "$$verdict" | grep -q '^BENCH FAIL' && grep -q "^BENCH FAIL fabric contract: .*$$message" $$log; then \
	        echo "$$fault: $$(grep -m 1 "^BENCH FAIL fabric contract: .*$$message" $$log)"; \
	    else \
	        echo "$$fault: the stream checker did not report it, see $$log"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# Mutants of the configuration check
# Each patch makes one deliberate change to the patched copy's RTL. Every bench run is played on it, and at least one
# must fail. The runs that fail are the ones that kill the mutant.
eco-mutants: $(ECO_SRC)/.patched $(ECO_MUTANTS)
	@mkdir -p $(ECO_MUTANT_DIR)
	@survivors=0; \
	for mutant in $(ECO_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    copy=$(ECO_MUTANT_DIR)/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy/src; \
	    tar -C $(ECO_SRC) -cf - . | tar -C $$copy/src -xf -; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $$copy/src < $$mutant || exit 1; \
	    $(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench BENCH_DIR=$$copy/bench > $$copy/bench.log 2>&1; \
	    if ! grep -q '^bench: [0-9]* passed, [0-9]* failed' $$copy/bench.log; then \
	        tail -20 $$copy/bench.log; echo "$$name: the bench did not run, see $$copy/bench.log"; exit 1; \
	    fi; \
	    killers=$$(grep -E '^\+test=.* FAIL ' $$copy/bench.log | sed 's/ *FAIL .*//' | tr ' ' ',' | tr '\n' ' '); \
	    if [ -n "$$killers" ]; then \
	        echo "$$name: killed by $$killers"; \
	    else \
	        echo "$$name: SURVIVED, every run passed, see $$copy/bench.log"; survivors=$$(( survivors + 1 )); \
	    fi; \
	done; \
	echo "$$survivors of $(words $(ECO_MUTANTS)) mutants survived"; \
	[ $$survivors -eq 0 ]
