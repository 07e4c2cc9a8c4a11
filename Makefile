PYTHON ?= python3

.PHONY: all model-check cases cases-check

all: model-check cases-check

model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check
