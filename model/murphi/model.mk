# ---------------------------------------------------------------
# model.mk: Murphi model checks of line lifecycle and bank pipeline
# ---------------------------------------------------------------

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
MODEL_RUN   := MODEL_BUILD=$(MODEL_BUILD) sh $(MODEL_DIR)/run_model.sh

LIFECYCLE   := $(MODEL_DIR)/pbc_lifecycle.m
BANK_PIPE   := $(MODEL_DIR)/pbc_bank_pipe.m
STRAY       := STRAY_RELEASES=true READ_LIMIT=1 BASE_WRITES=false

.PHONY: model model-check model-mutants

model: model-check model-mutants

# ---------------------------------------------------------------
# Models as designed
# ---------------------------------------------------------------

model-check:
	$(MODEL_RUN) lifecycle             $(LIFECYCLE) pass 4
	$(MODEL_RUN) lifecycle_three_ids   $(LIFECYCLE) pass 4 ID_COUNT=3 WAY_COUNT=3 RELEASE_DEPTH=3 WRITE_DEPTH=6 BASE_WRITES=false
	$(MODEL_RUN) lifecycle_stray       $(LIFECYCLE) pass 4 $(STRAY)
	$(MODEL_RUN) lifecycle_stray_core1 $(LIFECYCLE) pass 4 $(STRAY) CORE_CAPACITY=1
	$(MODEL_RUN) bank_pipe             $(BANK_PIPE) pass 4
	$(MODEL_RUN) bank_pipe_queue1      $(BANK_PIPE) pass 4 RSP_QUEUE_DEPTH=1

# ---------------------------------------------------------------
# Rules removed, each run must end on its counterexample
# ---------------------------------------------------------------

# release_wait_core1 restores the earlier rule: stray releases that wait for a
# descriptor fill the release queue while the core, at its capacity, takes no
# descriptor until one of its own releases is accepted.
model-mutants:
	$(MODEL_RUN) no_equal_latency      $(LIFECYCLE) "stash write into a way that holds a line" 1 EQUAL_LATENCY=false
	$(MODEL_RUN) no_desc_after_write   $(LIFECYCLE) "owner read did not return its own line" 1 DESC_AFTER_WRITE=false
	$(MODEL_RUN) no_release_after_rsp  $(LIFECYCLE) "owner read did not return its own line" 1 RELEASE_AFTER_RESPONSES=false
	$(MODEL_RUN) no_free_after_inv     $(LIFECYCLE) "live line present" 1 FREE_AFTER_INVALIDATE=false
	$(MODEL_RUN) no_base_wait          $(LIFECYCLE) "stash write into a way that holds a line" 1 BASE_WAITS_FOR_IDLE=false
	$(MODEL_RUN) release_at_once       $(LIFECYCLE) "release acted on for a packet that no core holds" 1 $(STRAY) NOT_TAKEN_RELEASE=AT_ONCE
	$(MODEL_RUN) no_free_release_drop  $(LIFECYCLE) "free of an ID that is already free" 1 $(STRAY) FREE_RELEASE_DROPPED=false
	$(MODEL_RUN) release_wait_core1    $(LIFECYCLE) "liveness property" 1 $(STRAY) CORE_CAPACITY=1 NOT_TAKEN_RELEASE=WAIT
	$(MODEL_RUN) no_kill_in_t1         $(BANK_PIPE) "hit returned a line written after its tag compare" 1 KILL_IN_T1=false
	$(MODEL_RUN) no_kill_in_hold       $(BANK_PIPE) "hit returned a line written after its tag compare" 1 KILL_IN_H=false
	$(MODEL_RUN) no_tag_read_stall     $(BANK_PIPE) "tag macros read and written in one cycle" 1 TAG_READ_STALL=false
	$(MODEL_RUN) no_data_read_stall    $(BANK_PIPE) "data macros read and written in one cycle" 1 DATA_READ_STALL=false
	$(MODEL_RUN) no_credit_stall       $(BANK_PIPE) "response queue overflow" 1 RSP_QUEUE_DEPTH=1 CREDIT_STALL=false
