# BIT-EXACT MODEL

MODEL_BUILD := $(BUILD)/model

.PHONY: model-test model-cases model-figures
test: model-test

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

model-cases:
	$(PYTHON) -m model.cases --output tests/cases

model-figures:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -m model.figures --output $(MODEL_BUILD)/figures.txt
