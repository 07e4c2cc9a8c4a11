PYTHON ?= python3
SIGNOFF_CONFIG = signoff/attn_tile.toml
SIGNOFF_THREADS ?= 4

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

.PHONY: all ci model-check cases cases-check unit function-ci early-ci

all: ci

ci:
	bash scripts/ci.sh

# reference model and cases
model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# unit benches
unit:
	$(MAKE) -f tests/unit/unit.mk unit
	$(MAKE) -f tests/unit/normalizer.mk unit-normalizer

# sign-off groups that CI runs
function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

early-ci: $(FLOW_BUILD)/10_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_THREADS) --out build/signoff/early

# full sign-off: the layout from the RTL, the own checks, then the sign-off command
.PHONY: signoff
signoff: layout
	$(MAKE) check-targets scan-shift four-state
	signoff run $(SIGNOFF_CONFIG) -j 8
