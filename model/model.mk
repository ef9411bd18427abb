# Protocol models

MODEL_BUILD ?= build/model

.PHONY: model

# Run both Murphi models and their fault runs, four threads, five minutes each
model:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	python3 model/run_models.py --build $(MODEL_BUILD) --threads 4 --timeout 300
