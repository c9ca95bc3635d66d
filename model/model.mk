# Reference models

MODEL_OUT = build/model

.PHONY: model
model:
	mkdir -p $(MODEL_OUT)
	python3 -B model/lpm_model.py > $(MODEL_OUT)/functional.txt 2>&1; status=$$?; \
	cat $(MODEL_OUT)/functional.txt; exit $$status
	python3 -B model/lpm_cycle.py > $(MODEL_OUT)/cycle.txt 2>&1; status=$$?; \
	cat $(MODEL_OUT)/cycle.txt; exit $$status
