SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_BUILD ?= build/signoff

include mk/flow.mk
include mk/model.mk
include mk/checks.mk

.PHONY: all test function early signoff

all: mte_engine-repair mte_quad-repair

# continuous integration
test: function flow-ci early

function:
	$(SIGNOFF) run signoff/mte_quad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/ci/mte_quad
	$(SIGNOFF) run signoff/mte_engine.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/ci/mte_engine

early: $(FLOW_BUILD)/mte_engine/6_place.odb $(FLOW_BUILD)/mte_quad/1_synth.v
	$(SIGNOFF) run signoff/mte_engine.toml --early $(FLOW_BUILD)/mte_engine/6_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/early/mte_engine
	$(SIGNOFF) run signoff/mte_quad.toml --early $(FLOW_BUILD)/mte_quad/1_synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/early/mte_quad

# whole sign-off of both levels
# The quad is judged even when the engine fails, so that one build shows the misses of both levels. The own
# checks are started through SIGNOFF_CHECKS, since a recipe line that names $(MAKE) runs even under make -n.
SIGNOFF_CHECKS = $(MAKE) --no-print-directory checks

signoff: mte_engine-gds mte_engine-views mte_quad-gds mte_quad-views
	@status=0; \
	$(SIGNOFF) run signoff/mte_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/run/mte_engine || status=1; \
	$(SIGNOFF) run signoff/mte_quad.toml -D engine_run=$(SIGNOFF_BUILD)/run/mte_engine -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_BUILD)/run/mte_quad || status=1; \
	$(SIGNOFF_CHECKS) || status=1; \
	exit $$status
