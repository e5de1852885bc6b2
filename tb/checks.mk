# Checks of the configuration check (doc/spec.rst, "Parameter stream"): stream checker self-tests and mutants,
# on the sources as they stand. Both came in with release 1.1.

.PHONY: checker-selftest config-mutants

CHECKS_DIR := $(CURDIR)/$(BUILD)/checks
CHECKS_BENCH_DIR := $(CHECKS_DIR)/bench
CHECKS_BENCH_BINARY := $(CHECKS_BENCH_DIR)/verilator/Vattr_interp_tb
CHECKS_SELFTEST_DIR := $(CHECKS_DIR)/bench-selftest
CHECKS_MUTANT_DIR := $(CHECKS_DIR)/mutants
CONFIG_MUTANTS := $(sort $(wildcard tb/mutants/*.patch))
CHECKS_TREE := rtl tb model tests tools constraints scripts design.json
CHECKS_BENCH_PERIOD_NS := 0.909

# Stream checker self-tests
# Each fault goes into the fabric's side of the invalid_config run, which must then end in BENCH FAIL with the
# checker's own message. The same run without a fault must pass, as it does in the bench.
$(CHECKS_BENCH_BINARY): FORCE
	$(MAKE) --no-print-directory -f tb/bench.mk $@ BENCH_DIR=$(CHECKS_BENCH_DIR)

checker-selftest: $(CHECKS_BENCH_BINARY)
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	@failed=0; \
	for fault in none config_bit11 config_in_block no_config; do \
	    case $$fault in \
	        none) inject=""; message="" ;; \
	        config_bit11) inject=+inject=$$fault; message="configuration packet [0-9a-f]* sets unnamed bits" ;; \
	        config_in_block) inject=+inject=$$fault; message="configuration packet inside tag" ;; \
	        no_config) inject=+inject=$$fault; message="before a valid configuration packet after a fabric reset" ;; \
	    esac; \
	    log=$(CHECKS_SELFTEST_DIR)/$$fault.log; \
	    $(CHECKS_BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+1 +test=invalid_config $$inject \
	        +period_ns=$(CHECKS_BENCH_PERIOD_NS) > $$log 2>&1; \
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
# Each patch makes one deliberate change to a copy of the RTL. Every bench run is played on it, and at least one
# must fail. The runs that fail are the ones that kill the mutant.
config-mutants: $(CONFIG_MUTANTS)
	@mkdir -p $(CHECKS_MUTANT_DIR)
	@survivors=0; \
	for mutant in $(CONFIG_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    copy=$(CHECKS_MUTANT_DIR)/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy/src; \
	    tar -cf - $(CHECKS_TREE) | tar -C $$copy/src -xf -; \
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
	echo "$$survivors of $(words $(CONFIG_MUTANTS)) mutants survived"; \
	[ $$survivors -eq 0 ]
