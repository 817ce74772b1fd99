# model checks of the replay rules, run outside CI
MODEL_THREADS ?= 3

.PHONY: model
model:
	MODEL_THREADS=$(MODEL_THREADS) bash murphi/run_model.sh $(BUILD)/replay/model
