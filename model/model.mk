# Reference model: unit tests and testbench cases

PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py
