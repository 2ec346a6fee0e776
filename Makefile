# Aarhus-EQ

THREADS ?= 8
PYTHON ?= python3

.PHONY: ci unit cases place flow-ci signoff-function signoff docs

# Continuous integration: sign-off of RTL and bench, unit tests, flow through placement
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Unit tests of the partition, the estimator, the control units and the top
unit:
	$(PYTHON) tests/unit/partition/run_partition_test.py --threads 2
	$(PYTHON) tests/unit/estimator/run.py
	bash tests/unit/control/run.sh
	bash tests/unit/view/run.sh
	$(PYTHON) tests/unit/top/run.py --threads 2

# Testbench vectors from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# Physical flow through placement, both levels
place:
	$(MAKE) -f flow/flow.mk place THREADS=$(THREADS)

flow-ci:
	$(MAKE) -f flow/flow.mk flow-ci THREADS=$(THREADS)

# Both levels to GDS, sign-off of each and the own checks; hours, outside CI
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# Sign-off of RTL and bench at both levels
signoff-function:
	signoff run signoff/subcarrier_eq.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_function/subcarrier_eq
	signoff run signoff/aarhus_eq.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_function/aarhus_eq

# Documents parse
docs:
	$(PYTHON) scripts/check_docs.py doc/*.rst README.rst
