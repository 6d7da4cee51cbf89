# ============================================================================
# model.mk  Murphi model runs of the slot protocol
# ============================================================================

MODEL_RUN = sh model/run_model.sh

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# each run prints its own verdict, so every run goes ahead before make fails
model: model-tools
	@status=0; \
	$(MODEL_RUN) message_ring8 model/are_message.m pass || status=1; \
	$(MODEL_RUN) message_ring8_old_xbar model/are_message.m deadlock OLD_XBAR_RULE=1 || status=1; \
	$(MODEL_RUN) message_ring8_stop1 model/are_message.m pass STOP_STEP=1 SLOTS=3 || status=1; \
	$(MODEL_RUN) message_ring8_stop1_reserved model/are_message.m deadlock STOP_STEP=1 SLOTS=3 OLD_XBAR_GRANT=1 || status=1; \
	$(MODEL_RUN) message_ring8_stop0 model/are_message.m pass STOP_STEP=0 || status=1; \
	$(MODEL_RUN) message_ring8_stop0_reserved model/are_message.m deadlock STOP_STEP=0 OLD_XBAR_GRANT=1 || status=1; \
	$(MODEL_RUN) message_ring4 model/are_message.m pass RING=4 PAIR=1 CHECK_LIVENESS=0 || status=1; \
	$(MODEL_RUN) message_ring4_old_grant model/are_message.m deadlock RING=4 PAIR=1 OLD_GRANT_RULE=1 OLD_XBAR_GRANT=1 || status=1; \
	$(MODEL_RUN) pipeline model/are_pipeline.m pass || status=1; \
	$(MODEL_RUN) pipeline_stale_write model/are_pipeline.m "not of its slot's two operands" KEEP_STALE_WRITE=1 || status=1; \
	exit $$status
