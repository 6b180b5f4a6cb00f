# protocol models, run outside CI
MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 3

.PHONY: model model-cache model-transfer model-seeded

model:
	python3 model/murphi/check.py --out $(MODEL_OUT) --threads $(MODEL_THREADS)

model-cache:
	python3 model/murphi/check.py --out $(MODEL_OUT) --threads $(MODEL_THREADS) cache_messages cache_pipeline walk_pipeline

model-transfer:
	python3 model/murphi/check.py --out $(MODEL_OUT) --threads $(MODEL_THREADS) config_transfer

# each seeded fault must make its model fail
model-seeded:
	python3 model/murphi/check.py --out $(MODEL_OUT)/seeded --threads $(MODEL_THREADS) --seeded
