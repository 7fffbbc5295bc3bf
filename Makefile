SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/cozad_ntt.toml

.PHONY: all model-test map-proof cases unit bench mutants coverage early ci signoff clean

all: ci

# reference model and bank map
model-test:
	$(PYTHON) -m pytest -q tests/model

map-proof:
	$(PYTHON) scripts/prove_bank_map.py

cases:
	$(PYTHON) tests/gen_cases.py --check

# sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

-include flow/flow.mk
