PYTHON ?= python3
SIGNOFF_CONFIG = signoff/attn_tile.toml
SIGNOFF_THREADS ?= 4

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk
include scripts/restitch_guard.mk
include scripts/handshake.mk
include scripts/view_checks.mk
include scripts/context.mk
include scripts/repeat.mk
include scripts/power_up.mk
include scripts/spares.mk
include scripts/doc_figures.mk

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

# full sign-off: the layout from the RTL, the own checks with the bad inputs that each must fail on, then the
# sign-off command. Every check runs whatever the others gave; the target fails if any of them failed.
# The run records its figures in runs/signoff.csv, which is committed with the run.
SIGNOFF_RECORD ?= --record
OWN_CHECKS = check-targets check-targets-negative scan-shift scan-shift-negative scan-record-negative \
	scan-restitch-guard-negative four-state four-state-negative \
	check-lef check-lef-negative check-liberty check-liberty-negative check-context check-context-negative \
	sync-random sync-random-negative size-hold size-hold-negative bench-cases-negative check-spares check-spares-negative \
	power-up power-up-negative power-up-assert-negative

.PHONY: signoff
signoff: layout
	mkdir -p build/checks
	status=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) $$check > build/checks/$$check.log 2>&1; then echo "PASS $$check"; \
		else echo "FAIL $$check (log build/checks/$$check.log)"; status=1; fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_RECORD) > build/checks/signoff.log 2>&1 || status=1; \
	tail -3 build/checks/signoff.log; \
	exit $$status
