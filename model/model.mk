# Reference model and test vectors

PYTHON ?= python3

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check
