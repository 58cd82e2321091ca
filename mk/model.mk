# REFERENCE MODEL
MODEL_CASES ?= tests/cases

.PHONY: model-vectors model-test
model-vectors:
	$(PYTHON) -m model.vectors $(MODEL_CASES)

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
