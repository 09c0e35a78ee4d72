# Protocol models

MODEL_BUILD := build/formal
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
export MODEL_BUILD MODEL_THREADS MODEL_TIMEOUT

.PHONY: model model-rumur model-link model-update-buffer

model: model-link model-update-buffer

model-rumur:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed; install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Link protocol, then each rule removed in turn
model-link: model-rumur
	@formal/run_model.sh link stuck
	@formal/run_model.sh link stuck CREDIT_WAIT 1 "initial .* credit lost"
	@formal/run_model.sh link stuck TILE_CREDIT_WAIT 0 "initial tile credit lost"
	@formal/run_model.sh link stuck ZERO_CREDIT_START false "is in reset|without a credit"
	@formal/run_model.sh link stuck DRAIN_BEFORE_CREDIT false "from before the reset"
	@formal/run_model.sh link stuck PHASE_ENDS_AT_SEND false "after completion dropped"
	@formal/run_model.sh link stuck SPINE_KEEPS_OWN_TAGS false "spine-tag response given to a tile"
	@formal/run_model.sh link stuck DONE_AFTER_ACK false "before every WRITE was acknowledged"
	@formal/run_model.sh link stuck NEW_DONE_ADDR false "completion word from before the reset"

# Update-buffer pipeline, then each stage rule removed in turn
model-update-buffer: model-rumur
	@formal/run_model.sh update_buffer stuttering
	@formal/run_model.sh update_buffer stuttering PRE_REDUCE false "written value is not the reduce|update lost"
	@formal/run_model.sh update_buffer stuttering FORWARD_BOTH_LANES false "written value is not the reduce|update lost"
	@formal/run_model.sh update_buffer stuttering COUNT_AT_ACCUMULATE false "update lost|without an entry"
	@formal/run_model.sh update_buffer stuttering WAIT_FOR_OLD false "own old value|another vertex's entry"
	@formal/run_model.sh update_buffer stuttering SATURATE false "written value is not the reduce"
