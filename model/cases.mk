# REFERENCE MODEL CASES
PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) -m unittest discover model
