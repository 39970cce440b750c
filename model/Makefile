# Protocol models

THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model
RUN = BUILD=$(BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) ./run_model.sh

# The frame runs keep one descriptor read of one entry per class in
# flight. The descriptor read runs give class 0 three entries and class 1
# one, with frames of one page, and one of them gives class 1 two entries.
# Each size keeps its run within the limit.
ONE_READ := READS=1 LINE=1
READ_SIZE := ENTRIES=3 ENTRIES1=1 MAX_PAGES=1 READ_PAGES=1 LONGEST1=1

.PHONY: all rumur messages reads pipeline broken

all: messages reads pipeline

# Install the checker from the distribution when it is missing
rumur:
	@mkdir -p $(BUILD)
	@if ! command -v rumur > /dev/null; then \
	  echo "model: installing rumur"; \
	  apt-cache policy rumur | grep -q 'Candidate: [0-9]' || { echo "model: FAIL, no rumur package in the archive"; exit 1; }; \
	  apt-get install -y rumur > $(BUILD)/rumur_install.log 2>&1 || { echo "model: FAIL, rumur did not install, see $(BUILD)/rumur_install.log"; exit 1; }; \
	fi
	@rumur --version

# Messages, with core resets and then with classes held paused for good
messages: rumur
	$(RUN) messages_resets txbuf_messages.m pass $(ONE_READ)
	$(RUN) messages_deadlock txbuf_messages.m pass $(ONE_READ) CORE_RESETS=false

# Descriptor reads, two of a class in flight, out of order and failing
reads: rumur
	$(RUN) reads_resets txbuf_messages.m pass $(READ_SIZE)
	$(RUN) reads_deadlock txbuf_messages.m pass $(READ_SIZE) CORE_RESETS=false
	$(RUN) reads_both_classes txbuf_messages.m pass $(READ_SIZE) ENTRIES1=2

# Pipeline, once for a pausing deficit round robin class and once for a
# pausing strict class
pipeline: rumur
	$(RUN) pipeline_pause_drr txbuf_pipeline.m pass PAUSE_CLASS=1
	$(RUN) pipeline_pause_strict txbuf_pipeline.m pass PAUSE_CLASS=0

# Copies with one rule broken, each of which must fail
broken: rumur
	$(RUN) broken_reset_spacing txbuf_messages.m fail $(ONE_READ) RESET_SPACING=false
	$(RUN) broken_cut_frame txbuf_messages.m fail $(ONE_READ) MAC_DROPS_CUT_FRAME=false
	$(RUN) broken_quota_sum txbuf_messages.m fail $(ONE_READ) CORE_RESETS=false QUOTA1=2 LONGEST1=3
	$(RUN) broken_park txbuf_messages.m fail $(ONE_READ) CORE_RESETS=false PARK_ENDS_AT_QUOTA=false
	$(RUN) broken_dropped_number txbuf_messages.m fail $(READ_SIZE) DROPPED_NUMBER_WAITS=false
	$(RUN) broken_write_order txbuf_messages.m fail $(READ_SIZE) WRITE_IN_ORDER=false
	$(RUN) broken_mask txbuf_pipeline.m fail MASK_CYCLES=1
	$(RUN) broken_strict_mask txbuf_pipeline.m fail DRR_WAITS_FOR_STRICT=false
	$(RUN) broken_refill txbuf_pipeline.m fail REFILL_FROM_FLAGS=true
	$(RUN) broken_list txbuf_pipeline.m fail QUOTA=3
	$(RUN) broken_pause_latency txbuf_pipeline.m fail GRANT_AFTER_PAUSE=1
	$(RUN) broken_withdrawal txbuf_pipeline.m fail OFFER_WITHDRAWAL=true GRANT_AFTER_PAUSE=0 STRICT_WINDOW=1
