MODEL_BUILD := $(BUILD)/model
MODEL_RUN := python3 murphi/run_model.py --build $(MODEL_BUILD)

# the pipeline model runs in four configurations, each within the time limit
.PHONY: model model-tools
model:
	@status=0; \
	$(MODEL_RUN) murphi/axi_messages.m || status=1; \
	$(MODEL_RUN) --set READS=false --set LATE_WDONE=false --set UNALLOCATED=false \
	  --uncovered "late W-done" --uncovered "unallocated" murphi/engine_pipeline.m || status=1; \
	$(MODEL_RUN) --set READS=false --set LATE_WDONE=false --set IDS=1 \
	  --uncovered "late W-done" murphi/engine_pipeline.m || status=1; \
	$(MODEL_RUN) --set READS=false --set ENTRIES=1 \
	  --uncovered "entry allocated behind" murphi/engine_pipeline.m || status=1; \
	$(MODEL_RUN) --set WRITES=false \
	  --uncovered "W-done" --uncovered "late W-done" --uncovered "unallocated" murphi/engine_pipeline.m || status=1; \
	exit $$status

model-tools:
	apt-get install -y rumur
