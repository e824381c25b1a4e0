# reference model and test cases

PYTHON  ?= python3
FF_TAPS ?= 4

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --ff-taps $(FF_TAPS) --out tests/cases

model-test:
	FF_TAPS=$(FF_TAPS) $(PYTHON) model/test_model.py
