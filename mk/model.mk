MODEL_DIR = model/murphi
MODEL_OUT = $(BUILD)/model
MODEL_CHECK = sh $(MODEL_DIR)/check.sh
MODEL_FAULTS = $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model model-faults
model:
	$(MODEL_CHECK) $(MODEL_DIR)/hlu_messages.m $(MODEL_OUT) pass
	$(MODEL_CHECK) $(MODEL_DIR)/hlu_pipeline.m $(MODEL_OUT) pass

# every variant must be caught; one that is not, or cannot run, fails
model-faults:
	@test -n "$(MODEL_FAULTS)" || { echo "FAIL model-faults: no variants under tests/cases"; exit 1; }
	@fail=0; for variant in $(MODEL_FAULTS); do \
	  case $$variant in \
	    *model_messages_*) model=$(MODEL_DIR)/hlu_messages.m ;; \
	    *model_pipeline_*) model=$(MODEL_DIR)/hlu_pipeline.m ;; \
	    *) echo "FAIL $$variant: no model for this name"; fail=1; continue ;; \
	  esac; \
	  $(MODEL_CHECK) $$model $(MODEL_OUT)/faults fail $$variant || fail=1; \
	done; exit $$fail
