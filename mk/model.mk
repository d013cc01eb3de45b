MODEL_BUILD ?= build/model
MODELS := mte_messages mte_completion

.PHONY: model
model:
	for name in $(MODELS); do MODEL_BUILD=$(MODEL_BUILD) model/check.sh $$name || exit 1; done
