# Protocol models

THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model
RUN = BUILD=$(BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) ./run_model.sh

.PHONY: all messages pipeline broken

all: messages pipeline

# Messages, with core resets and then with classes held paused for good
messages:
	$(RUN) messages_resets txbuf_messages.m pass
	$(RUN) messages_deadlock txbuf_messages.m pass CORE_RESETS=false

# Pipeline, once for a pausing deficit round robin class and once for a
# pausing strict class
pipeline:
	$(RUN) pipeline_pause_drr txbuf_pipeline.m pass PAUSE_CLASS=1
	$(RUN) pipeline_pause_strict txbuf_pipeline.m pass PAUSE_CLASS=0

# Copies with one rule broken, each of which must fail
broken:
	$(RUN) broken_reset_spacing txbuf_messages.m fail RESET_SPACING=false
	$(RUN) broken_cut_frame txbuf_messages.m fail MAC_DROPS_CUT_FRAME=false
	$(RUN) broken_quota_sum txbuf_messages.m fail CORE_RESETS=false QUOTA1=2 LONGEST1=3
	$(RUN) broken_park txbuf_messages.m fail CORE_RESETS=false PARK_ENDS_AT_QUOTA=false
	$(RUN) broken_mask txbuf_pipeline.m fail MASK_CYCLES=1
	$(RUN) broken_strict_mask txbuf_pipeline.m fail DRR_WAITS_FOR_STRICT=false
	$(RUN) broken_refill txbuf_pipeline.m fail REFILL_FROM_FLAGS=true
	$(RUN) broken_list txbuf_pipeline.m fail QUOTA=3
	$(RUN) broken_pause_latency txbuf_pipeline.m fail GRANT_AFTER_PAUSE=1
	$(RUN) broken_withdrawal txbuf_pipeline.m fail OFFER_WITHDRAWAL=true GRANT_AFTER_PAUSE=0 STRICT_WINDOW=1
