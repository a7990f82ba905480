# Reference model, directed cases and Murphi models

MODEL_BUILD ?= build/model
MURPHI_THREADS ?= 2
MURPHI_MODELS := messages pipeline

.PHONY: model model-test model-cases model-cases-check model-murphi

model: model-test model-cases-check model-murphi

model-test:
	python3 model/test_model.py

model-cases:
	python3 model/make_cases.py

model-cases-check:
	python3 model/make_cases.py --check

model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/murphi/%.result)

# Generate the verifier, compile it and keep the log; the verifier exits nonzero on any error.
$(MODEL_BUILD)/murphi/%.result: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)/murphi
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/murphi/$*.c $<
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/murphi/$* $(MODEL_BUILD)/murphi/$*.c -lpthread
	$(MODEL_BUILD)/murphi/$* > $(MODEL_BUILD)/murphi/$*.log 2>&1 || (tail -40 $(MODEL_BUILD)/murphi/$*.log; exit 1)
	grep -A6 "^Status" $(MODEL_BUILD)/murphi/$*.log | tee $@
