# Murphi models of the tag protocol, run outside CI: make model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) bash $(MODEL_DIR)/run_model.sh

.PHONY: model model-messages model-pipeline model-broken

# one verifier thread each, and the runs go one at a time
.NOTPARALLEL: model

model: model-messages model-pipeline model-broken

model-messages:
	$(MODEL_RUN) $(MODEL_DIR)/ptm_messages.m messages pass

# The age SRAM is written by lookups alone, so its copy has no retires and
# two ways, and the walker's cases cannot occur in it.
PIPELINE_AGES := AGES=true RETIRES=false NUM_WAYS=2 NUM_ATAGS=2
WALKER_COVERS := \
  "unreached:walk op forwarded a fill made after its read" \
  "unreached:re-issue finds its way taken" \
  "unreached:two re-issues back to back" \
  "unreached:retire completes with a re-issue's writes" \
  "unreached:retire completes with the second of two back-to-back re-issues" \
  "unreached:set op issues while a re-issue is in flight" \
  "unreached:retire joins during a burst of re-issues" \
  "unreached:retire joins as a set op issues"

model-pipeline:
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline pass
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_ages pass \
	  $(PIPELINE_AGES) $(WALKER_COVERS)

# each changed rule must be caught
model-broken:
	$(MODEL_RUN) $(MODEL_DIR)/ptm_messages.m messages_mask_accepted fail \
	  "a lookup accepted after a retire allocated a line for the retiring tag" \
	  REFUSE_MASK_WHILE_RETIRING=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_messages.m messages_start_pointer fail \
	  "retire completes while lines of the tag remain" \
	  START_AT_FIRST_SET_OP=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_no_forward fail \
	  'invariant "line count equals lines of the tag" failed' \
	  FORWARD_ONE_AHEAD=false CHECK_VIEW=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_short_history fail \
	  'invariant "no age update lost" failed' \
	  $(PIPELINE_AGES) AGE_HISTORY_DEPTH=1 CHECK_VIEW=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_walk_copy fail \
	  'invariant "no fill erased, no tag write lost, no line in two ways" failed' \
	  WALK_READ_MODIFY_WRITE=false CHECK_VIEW=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_tags_at_issue fail \
	  "retire completes while lines of the tag remain" \
	  WALK_TAGS_AT_EDGE_6=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_reissue_lowest fail \
	  "retire completes while lines of the tag remain" \
	  REISSUE_NAMED_WAY=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_pointer_at_decision fail \
	  "retire completes while lines of the tag remain" \
	  POINTER_AT_LAST_REISSUE=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_pointer_at_set_op fail \
	  "retire completes while lines of the tag remain" \
	  POINTER_AT_LAST_REISSUE=false POINTER_AT_SET_OP_ISSUE=true
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_clear_at_move fail \
	  "retire completes while lines of the tag remain" \
	  CLEAR_AT_COMPLETION=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_done_unstarted fail \
	  "retire completes while lines of the tag remain" \
	  DONE_NEEDS_STARTED=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_start_pointer fail \
	  "retire completes while lines of the tag remain" \
	  START_AT_FIRST_SET_OP=false
	$(MODEL_RUN) $(MODEL_DIR)/ptm_pipeline.m pipeline_complete_early fail \
	  "retire completes before its last writeback" \
	  COMPLETE_WITH_LAST_WRITE=false
