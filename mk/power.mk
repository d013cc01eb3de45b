SIGNOFF_RUNS ?= build/signoff/run

.PHONY: check-level-drop check-level-drop-case

# the quad's drop on the engines' M6 pins with each engine's current where its cells draw it, plus the engine's own
LEVEL_DROP_INPUTS = --database $(FLOW_BUILD)/mte_quad/6_final.odb \
  --engine-database $(FLOW_BUILD)/mte_engine/6_final.odb --engine-power $(SIGNOFF_RUNS)/mte_engine/power/instances.tsv \
  --quad-power $(SIGNOFF_RUNS)/mte_quad/power/instances.tsv --bumps $(FLOW_BUILD)/mte_quad/bumps.tsv \
  --platform $(FLOW_HOME)/platforms/asap7 --openroad $(OPENROAD) --threads $(CHECK_THREADS)

check-level-drop:
	@scripts/run_check.sh level-drop 1800 $(CHECK_BUILD)/level_drop/level_drop.log \
	  $(PYTHON) scripts/level_drop.py --work $(CHECK_BUILD)/level_drop \
	  --engine-report $(SIGNOFF_RUNS)/mte_engine/report.json $(LEVEL_DROP_INPUTS)

# an engine report with twice the engine's power
check-level-drop-case:
	@! scripts/run_check.sh level-drop-case 1800 $(CHECK_BUILD)/cases/level_drop/level_drop.log \
	  $(PYTHON) scripts/level_drop.py --name level-drop-case --work $(CHECK_BUILD)/cases/level_drop \
	  --engine-report tests/cases/level_drop/report.json $(LEVEL_DROP_INPUTS)
