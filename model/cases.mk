# Reference model vectors and model tests, run from the repository root

PYTHON ?= python3
CASE_NAMES := workload stalls resets k_sweep tiles fp_special random release abort invalid_config tag_reuse
EXTRA_CASE_NAMES := sustained_k16 sustained_k16_shared sustained_k2 sustained_k2_own sustained_k16_long \
    sustained_k2_long sustained_k2_own_long abort_resend ring_turnover_k1 ring_turnover_k2 ring_turnover_k16 \
    ring_turnover_k2_reuse sustained_k2_random sustained_k14_random sustained_k2_random_full sustained_k2_even \
    sustained_k2_odd

.PHONY: cases extra-cases model-test

cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py $(CASE_NAMES)

# Cases of the extra benches, in tests/extra_cases
extra-cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py $(EXTRA_CASE_NAMES)

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
