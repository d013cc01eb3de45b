SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_BUILD ?= build/signoff
# SIGNOFF_RECORD=--record makes the whole runs of make signoff write their figures into runs/signoff.csv.
SIGNOFF_RECORD ?=

include mk/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/pins.mk
include mk/power.mk
include mk/cells.mk
include mk/handoff.mk
include mk/formal.mk

.PHONY: all test function early signoff

all: mte_engine-repair mte_quad-repair

# continuous integration
test: function flow-ci early check-mutants check-mutants-case check-epoch check-epoch-case

function:
	$(SIGNOFF) run signoff/mte_quad.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/ci/mte_quad
	$(SIGNOFF) run signoff/mte_engine.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/ci/mte_engine

early: $(FLOW_BUILD)/mte_engine/6_place.odb $(FLOW_BUILD)/mte_quad/1_synth.v
	$(SIGNOFF) run signoff/mte_engine.toml --early $(FLOW_BUILD)/mte_engine/6_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/early/mte_engine
	$(SIGNOFF) run signoff/mte_quad.toml --early $(FLOW_BUILD)/mte_quad/1_synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/early/mte_quad

# whole sign-off of both levels
# Each level's run is redone when the content of what it reads changes: the layout, the views, or any
# committed source of the design, bench, constraints and settings. A run that ends without its report
# fails the build, and the verdicts are read after both runs, so that one build shows the misses of both
# levels. The own checks are started through SIGNOFF_CHECKS, since a recipe line that names $(MAKE) runs
# even under make -n, and with -k, so that a failing check leaves the others to run.
SIGNOFF_CHECKS = $(MAKE) --no-print-directory -k checks
# A change to the pending list alone leaves a run as it is, since the list changes only the verdict.
# Release 1.1's ECO files are kept out, since they build only at the commit of that release.
SIGNOFF_SOURCES := $(filter-out signoff/pending %_eco1.toml %_eco1.sdc,$(wildcard rtl/* tb/* models/* constraints/* designs/* signoff/*)) \
  doc/plan.rst mk/flow.mk

$(SIGNOFF_BUILD)/run/mte_engine/report.json: $(call content,$(SIGNOFF_SOURCES)) $(FLOW_BUILD)/mte_engine/1_synth.v \
  $(FLOW_BUILD)/mte_engine/6_final.odb $(FLOW_BUILD)/mte_engine/6_final.gds
	rm -f $@
	-$(SIGNOFF) run signoff/mte_engine.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(@D)
	test -f $@

$(SIGNOFF_BUILD)/run/mte_quad/report.json: $(call content,$(SIGNOFF_SOURCES)) $(FLOW_BUILD)/mte_quad/1_synth.v \
  $(FLOW_BUILD)/mte_quad/6_final.odb $(FLOW_BUILD)/mte_quad/6_final.gds $(mte_quad_VIEWS) \
  $(SIGNOFF_BUILD)/run/mte_engine/report.json
	rm -f $@
	-$(SIGNOFF) run signoff/mte_quad.toml -D engine_run=$(SIGNOFF_BUILD)/run/mte_engine $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(@D)
	test -f $@

signoff: mte_engine-gds mte_engine-views mte_quad-gds mte_quad-views \
  $(SIGNOFF_BUILD)/run/mte_engine/report.json $(SIGNOFF_BUILD)/run/mte_quad/report.json
	@status=0; \
	for level in mte_engine mte_quad; do \
	  verdict=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    $(SIGNOFF_BUILD)/run/$$level/report.json) || verdict=unreadable; \
	  echo "signoff $$level: $$verdict"; \
	  case $$verdict in PASS|OPEN) ;; *) status=1 ;; esac; \
	done; \
	$(SIGNOFF_CHECKS) || status=1; \
	exit $$status
