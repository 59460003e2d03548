# ==============================================================================
# model.mk   Reference model vectors and unit tests
# ==============================================================================

PYTHON      ?= python3
MODEL_BUILD := build/model
MODEL_RUN   := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model-vectors model-test

model-vectors:
	$(MODEL_RUN) -m model generate tests/cases

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUN) -m unittest discover -s model -t . -p 'test_*.py' -v > $(MODEL_BUILD)/test.log 2>&1 \
		|| { tail -n 40 $(MODEL_BUILD)/test.log; exit 1; }
	tail -n 3 $(MODEL_BUILD)/test.log
