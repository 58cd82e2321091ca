# REFERENCE MODEL
MODEL_CASES ?= tests/cases

.PHONY: model-vectors model-test
model-vectors:
	$(PYTHON) -m model.vectors $(MODEL_CASES)

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# REVISION 3 VECTORS
# Revision 2's files stay as they are. The revision-3 unit vectors start from
# the committed units_constants.mem, so that file is read from tests/cases.
.PHONY: eco2-vectors
eco2-vectors:
	$(PYTHON) -m model.zero_price_vectors $(MODEL_CASES) --cases tests/cases
