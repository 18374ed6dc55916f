# Protocol models (Murphi, checked by rumur), run outside CI

MODEL_DIR := model/murphi
MODEL_OUT := build/model
MODEL_RUN := sh $(MODEL_DIR)/run_model.sh
MESSAGES := $(MODEL_DIR)/cra_messages.m
PIPELINE := $(MODEL_DIR)/cra_pipeline.m

# The message model follows the reserved pair, acceptance span and admission
# reserve. Its default constants are the fault-free run. At three slots and a
# span of three the reserve keeps the pool from running empty under a waiting
# span chunk, so the reserve_span runs widen the span to four to reach that
# case, and no_reserve shows the rule without the reserve. The runs with
# faults are split so that each stays within the five-minute limit, and the
# larger ones check safety only (REACH_IDLE false) while smaller ones check
# liveness too.
MESSAGES_FAULTS := TIMEOUTS=true LOSSES=1 RESETS=1

# The pipeline model still follows the core as built, with a window of four
# credits and the i-3 pool rule, and has not been moved to the new admission.
# Its runs stay so that the core as built keeps its checks until the RTL
# changes. The model is too large for one run, so each run below covers one
# part of its inputs. Each stays within the five-minute limit on four threads.
# Every pipeline run checks that a completion is offered only after the
# command's host lines, with the scanner as built, which counts a command busy
# while its lines are between the packer's issue and the host queue.
PIPELINE_BUILT := CHECK_LINES_BEFORE_COMPLETION=true SCAN_SEES_LINES=true
PIPELINE_STALLS := MODES=2 HOST_STALLS=true COMPLETION_STALLS=true
PIPELINE_TIMEOUT := MODES=2 TIMEOUTS=1 LATE_REPEATS=1
PIPELINE_TIMEOUT_STALLS := MODES=1 TIMEOUTS=1 LATE_REPEATS=1 HOST_STALLS=true
PIPELINE_LIVE := MODES=2 REACH_END=true
PIPELINE_TIMEOUT_LIVE := MODES=1 TIMEOUTS=1 COMMANDS=2 REACH_END=true

# Both models must pass, and each counterexample variant must still report
# the error it was kept for, which shows that the checks can fail. Each
# pipeline variant differs from the core as built in one choice. The
# timeout_lines run has the scanner overlook the lines in flight, as the RTL
# once did, so a timeout completion is offered before the command's last
# lines leave.
.PHONY: model model-messages
model: model-messages
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline pass $(PIPELINE_BUILT)
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_stalls pass $(PIPELINE_BUILT) $(PIPELINE_STALLS)
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_timeout pass $(PIPELINE_BUILT) $(PIPELINE_TIMEOUT)
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_timeout_stalls pass $(PIPELINE_BUILT) $(PIPELINE_TIMEOUT_STALLS)
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_live pass $(PIPELINE_BUILT) $(PIPELINE_LIVE)
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_timeout_live pass $(PIPELINE_BUILT) $(PIPELINE_TIMEOUT_LIVE)
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_no_exclusion "payload without exactly one slot" $(PIPELINE_BUILT) ADVANCE_EXCLUDES=false
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_no_merge "window masks match the slot flops" $(PIPELINE_BUILT) DONE_MERGES=false
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_direct_credits "packer issues beyond its host credits" $(PIPELINE_BUILT) DIRECT_CREDITS=1
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_no_orphan "orphan slot has its chunk in flight" $(PIPELINE_BUILT) ORPHAN_AT_EXPIRE=false TIMEOUTS=1
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_no_hold "credit conservation" $(PIPELINE_BUILT) HOLD_AT_EXPIRE=false TIMEOUTS=1
	$(MODEL_RUN) $(PIPELINE) $(MODEL_OUT) cra_pipeline_timeout_lines "completion offered after the command's host lines" CHECK_LINES_BEFORE_COMPLETION=true SCAN_SEES_LINES=false $(PIPELINE_TIMEOUT_STALLS)

# any_order lets the pool start a command's chunks in any order, pair_one
# reserves one chunk instead of two, no_count keeps the closing mask without
# its count, and reserve_large asks for a reserve that no multi-chunk command
# fits beside.
model-messages:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 2; }
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages pass
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_no_reserve pass ADMIT_RESERVE=0
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reserve_span pass SPAN=4 MAX_CHUNKS=5
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reserve_span_timeout pass SPAN=4 TIMEOUTS=true REACH_IDLE=false
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reserve_span_timeout_live pass SPAN=4 TIMEOUTS=true COMMANDS=2
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_singles pass $(MESSAGES_FAULTS) MAX_CHUNKS=1 TAGS=3 COMMANDS=4
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_faults_live pass $(MESSAGES_FAULTS) COMMANDS=2 MAX_CHUNKS=3
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_timeout pass TIMEOUTS=true REACH_IDLE=false
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_loss pass TIMEOUTS=true LOSSES=1 COMMANDS=2 REACH_IDLE=false
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reset pass TIMEOUTS=true RESETS=1 COMMANDS=2 REACH_IDLE=false
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reset_live pass $(MESSAGES_FAULTS) TAGS=1 COMMANDS=4
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_any_order_live pass IN_ORDER=false TIMEOUTS=true COMMANDS=2 MAX_CHUNKS=3
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_any_order "deadlock" IN_ORDER=false
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_pair_one "deadlock" PAIR=1
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reserve_large "deadlock" ADMIT_RESERVE=2
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_no_count "closing state ends when every owed chunk has arrived" CLOSING_COUNTS=false TIMEOUTS=true
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_early_reuse "old command's chunk accepted" SOURCE_WAITS=false TIMEOUTS=true LOSSES=1
	$(MODEL_RUN) $(MESSAGES) $(MODEL_OUT) cra_messages_reset_reuse "old command's chunk accepted" RESET_WAITS=false $(MESSAGES_FAULTS)
