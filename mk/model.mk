MODEL_BUILD := $(BUILD)/model
MODELS := murphi/axi_messages.m murphi/engine_pipeline.m

.PHONY: model model-tools
model:
	python3 murphi/run_model.py --build $(MODEL_BUILD) $(MODELS)

model-tools:
	apt-get install -y rumur
