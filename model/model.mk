# Murphi models of flow control and the merge pipeline (not part of CI)

MODEL_OUT := $(BUILD)/model
MODEL_RUN := sh model/run.sh $(MODEL_OUT)
FLOW_MODEL := model/flow_control.m
MERGE_MODEL := model/merge_pipeline.m

.PHONY: model model-bad

model:
	rm -f $(MODEL_OUT)/summary.txt
	$(MODEL_RUN) flow_ingress $(FLOW_MODEL) pass
	$(MODEL_RUN) flow_abort $(FLOW_MODEL) pass IN_CHANNELS=2 BAD_SOP=true IN_SIZE=3
	$(MODEL_RUN) flow_egress $(FLOW_MODEL) pass INGRESS=false EGRESS=true
	$(MODEL_RUN) flow_release $(FLOW_MODEL) pass INGRESS=false EGRESS=true EG_SIZE=4 EG_XOFF=1 EG_XON=1
	$(MODEL_RUN) merge_depth1 $(MERGE_MODEL) pass

# each run breaks one rule and must be caught
model-bad:
	rm -f $(MODEL_OUT)/summary.txt
	$(MODEL_RUN) bad_headroom $(FLOW_MODEL) "loss on a lossless ingress channel" IN_SIZE=4 IN_HEADROOM=3
	$(MODEL_RUN) bad_refresh $(FLOW_MODEL) "loss on a lossless ingress channel" REFRESH_ON=false
	$(MODEL_RUN) bad_pause_margin $(FLOW_MODEL) "loss on a lossless ingress channel" PAUSE_TIME=4
	$(MODEL_RUN) bad_release $(FLOW_MODEL) '"egress regions drain" violated' INGRESS=false EGRESS=true MAC_PFC=false EG_SIZE=3 EG_XON=1 RELEASE_ON=false
	$(MODEL_RUN) bad_eg_headroom $(FLOW_MODEL) "loss on an egress channel that keeps the calendar" INGRESS=false EGRESS=true EG_SIZE=3 EG_XOFF=1 EG_XON=1 EG_HEADROOM=0
	$(MODEL_RUN) bad_count_rule $(FLOW_MODEL) "loss on an egress channel that keeps the calendar" INGRESS=false EGRESS=true EG_SIZE=3 EG_XOFF=1 EG_XON=1 EG_COUNT_WORDS=0
	$(MODEL_RUN) bad_count_delay $(FLOW_MODEL) "loss on an egress channel that keeps the calendar" INGRESS=false EGRESS=true EG_SIZE=4 EG_XOFF=1 EG_XON=1 EG_COUNT_DELAY=2
	$(MODEL_RUN) bad_grant $(MERGE_MODEL) "two ports return a word in one cycle" GRANT_AFTER_ENDING=false
	$(MODEL_RUN) bad_pointer_wait $(MERGE_MODEL) "grant of a queue with no word" WAIT_POINTER_UPDATE=false
	$(MODEL_RUN) bad_yield $(MERGE_MODEL) "write staging overflow" YIELD_ON=false
	$(MODEL_RUN) bad_end_word $(MERGE_MODEL) "write staging overflow" END_WORD_REGISTER=false
