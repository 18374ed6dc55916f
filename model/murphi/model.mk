# Protocol models (Murphi, checked by rumur), run outside CI

MODEL_DIR := model/murphi
MODEL_OUT := build/model
MODEL_RUN := sh $(MODEL_DIR)/run_model.sh

# Both models must pass, and each counterexample variant must still report
# the error it was kept for, which shows that the checks can fail.
.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 2; }
	$(MODEL_RUN) $(MODEL_DIR)/cra_messages.m $(MODEL_OUT) cra_messages pass
	$(MODEL_RUN) $(MODEL_DIR)/cra_pipeline.m $(MODEL_OUT) cra_pipeline pass
	$(MODEL_RUN) $(MODEL_DIR)/cra_messages.m $(MODEL_OUT) cra_messages_window_lag "deadlock" LAG=2
	$(MODEL_RUN) $(MODEL_DIR)/cra_messages.m $(MODEL_OUT) cra_messages_early_reuse "old command's chunk accepted" SOURCE_WAITS=false
	$(MODEL_RUN) $(MODEL_DIR)/cra_pipeline.m $(MODEL_OUT) cra_pipeline_no_done_bypass "ready flop matches" DONE_BYPASS=false
	$(MODEL_RUN) $(MODEL_DIR)/cra_pipeline.m $(MODEL_OUT) cra_pipeline_no_exclusion "read of undefined value in context" ADVANCE_EXCLUDES=false
