# release 1.1
# The slew ECO starts from the engine's released final database, which the flow above rebuilds unchanged, and
# writes its stages under ECO1_FLOW, laid out as the flow's own folder: the ECO's databases, with links to the
# released stages that it leaves as they are. The quad's own database is the released one, and only its GDS is
# streamed again with the engine of the ECO. The own checks and the hand-off then run on ECO1_FLOW as they run
# on the flow's folder.
ECO1_BUILD ?= build/eco1
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_ENGINE := $(ECO1_FLOW)/mte_engine
ECO1_QUAD := $(ECO1_FLOW)/mte_quad
ECO1_SIGNOFF := $(ECO1_BUILD)/signoff
ECO1_RELEASED_ENGINE := $(FLOW_BUILD)/mte_engine
ECO1_RELEASED_QUAD := $(FLOW_BUILD)/mte_quad

# The first round aims below the sign-off bound of constraints/mte_engine_eco1.sdc (eco/slew_round.tcl).
ECO1_TARGET_SLEW := 220
ECO1_SPLIT_FANOUT := 24
ECO1_GROUP_LOADS := 16
# A driver is sized up only while its net keeps 10 ps of hold slack, or what it had if that was less, since a
# faster edge shortens the paths through it.
ECO1_HOLD_FLOOR := 10

eco1_engine_env = $(mte_engine_ENV) FLOW_RESULTS=$(ECO1_ENGINE) ECO_SDC=constraints/mte_engine_eco1.sdc \
  ECO_TARGET_SLEW=$(ECO1_TARGET_SLEW) ECO_SPLIT_FANOUT=$(ECO1_SPLIT_FANOUT) ECO_GROUP_LOADS=$(ECO1_GROUP_LOADS) \
  ECO_HOLD_FLOOR=$(ECO1_HOLD_FLOOR)
eco1_quad_env = $(mte_quad_ENV) FLOW_RESULTS=$(ECO1_QUAD) FLOW_ENGINE_VIEWS=$(ECO1_ENGINE)

# The own checks and the hand-off run in a make of their own with FLOW_BUILD set to the ECO's folder, where the
# flow's rules already name these files, so the ECO's rules are left out there.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO1_FLOW)))

# released stages, linked
ECO1_ENGINE_LINKS := 1_synth.v 6_place.odb 7_repair.odb 8_cts.odb 9_grt.odb 10_route.odb 10_eco.odb 10_eco2.odb \
  scan_chains.txt
ECO1_QUAD_LINKS := 1_synth.v 6_place.odb 7_repair.odb 8_cts.odb 9_grt.odb 10_route.odb 10_eco.odb 10_eco2.odb \
  scan_chains.txt bumps.tsv 6_final.def 6_final.v 6_final.sdc $(foreach corner,$(FLOW_SPEF_CORNERS),6_final_$(corner).spef)

$(ECO1_ENGINE)/released.odb: $(ECO1_RELEASED_ENGINE)/6_final.odb $(foreach corner,$(FLOW_SPEF_CORNERS),$(ECO1_RELEASED_ENGINE)/6_final_$(corner).spef)
	@mkdir -p $(@D)
	$(foreach file,$(ECO1_ENGINE_LINKS),ln -sfn $(abspath $(ECO1_RELEASED_ENGINE)/$(file)) $(@D)/$(file) &&) true
	$(foreach corner,$(FLOW_SPEF_CORNERS),ln -sfn $(abspath $(ECO1_RELEASED_ENGINE)/6_final_$(corner).spef) $(@D)/released_$(corner).spef &&) true
	ln -sfn $(abspath $<) $@

# two rounds, the second from the first one's extracted parasitics
# A round with nothing left to repair passes its input on (flow/eco_route.sh).
$(ECO1_ENGINE)/11_eco1_grt.odb: $(ECO1_ENGINE)/released.odb $(call content,eco/slew_round.tcl eco/slew_report.tcl constraints/mte_engine_eco1.sdc)
	$(eco1_engine_env) ECO_FROM=released ECO_TO=11_eco1 $(OPENROAD) -no_init -no_splash -log $(@D)/11_eco1.log -exit eco/slew_round.tcl
$(ECO1_ENGINE)/11_eco2_grt.odb: $(ECO1_ENGINE)/11_eco1_ss.spef $(call content,eco/slew_round.tcl eco/slew_report.tcl constraints/mte_engine_eco1.sdc)
	$(eco1_engine_env) ECO_FROM=11_eco1 ECO_TO=11_eco2 $(OPENROAD) -no_init -no_splash -log $(@D)/11_eco2.log -exit eco/slew_round.tcl
$(ECO1_ENGINE)/11_eco1.odb: $(ECO1_ENGINE)/11_eco1_grt.odb $(call content,flow/eco_route.tcl flow/eco_route.sh)
	$(eco1_engine_env) FLOW_ECO_TO=11_eco1 OPENROAD=$(OPENROAD) flow/eco_route.sh
$(ECO1_ENGINE)/11_eco2.odb: $(ECO1_ENGINE)/11_eco2_grt.odb $(call content,flow/eco_route.tcl flow/eco_route.sh)
	$(eco1_engine_env) FLOW_ECO_TO=11_eco2 OPENROAD=$(OPENROAD) flow/eco_route.sh
$(foreach corner,$(FLOW_SPEF_CORNERS),$(ECO1_ENGINE)/11_eco1_$(corner).spef) &: $(ECO1_ENGINE)/11_eco1.odb $(call content,flow/extract.tcl)
	$(eco1_engine_env) FLOW_EXTRACT=11_eco1 FLOW_REPORT=11_eco1_extracted $(OPENROAD) -no_init -no_splash -log $(@D)/11_eco1_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(ECO1_ENGINE)/11_eco2_$(corner).spef) &: $(ECO1_ENGINE)/11_eco2.odb $(call content,flow/extract.tcl)
	$(eco1_engine_env) FLOW_EXTRACT=11_eco2 FLOW_REPORT=11_eco2_extracted $(OPENROAD) -no_init -no_splash -log $(@D)/11_eco2_extract.log -exit flow/extract.tcl

# fill, hand-off files, parasitics, GDS and views, each written as the flow writes the released ones
# flow/final.tcl reads 10_eco2.odb from its results folder, so it runs in a folder of its own that links to the
# second round.
$(addprefix $(ECO1_ENGINE)/6_final.,odb def v sdc) &: $(ECO1_ENGINE)/11_eco2.odb $(call content,flow/final.tcl)
	@mkdir -p $(ECO1_ENGINE)/final
	ln -sfn ../11_eco2.odb $(ECO1_ENGINE)/final/10_eco2.odb
	$(eco1_engine_env) FLOW_RESULTS=$(ECO1_ENGINE)/final $(OPENROAD) -no_init -no_splash -log $(ECO1_ENGINE)/12_final.log -exit flow/final.tcl
	$(foreach ext,odb def v sdc,mv $(ECO1_ENGINE)/final/6_final.$(ext) $(ECO1_ENGINE)/6_final.$(ext) &&) true
$(foreach corner,$(FLOW_SPEF_CORNERS),$(ECO1_ENGINE)/6_final_$(corner).spef) &: $(ECO1_ENGINE)/6_final.odb $(call content,flow/extract.tcl)
	$(eco1_engine_env) FLOW_EXTRACT=6_final FLOW_REPORT=12_final $(OPENROAD) -no_init -no_splash -log $(@D)/12_final_extract.log -exit flow/extract.tcl
$(ECO1_ENGINE)/6_final.gds: $(ECO1_ENGINE)/6_final.odb $(call content,flow/gds.py)
	$(eco1_engine_env) $(KLAYOUT) -zz -rd design=mte_engine -rd engine_views=$(ECO1_ENGINE) \
	  -rd def_file=$(@D)/6_final.def -rd gds_file=$@ -r flow/gds.py > $(@D)/12_gds.log 2>&1 || (cat $(@D)/12_gds.log; false)
$(ECO1_ENGINE)/mte_engine.lef: $(ECO1_ENGINE)/6_final.odb $(call content,flow/abstract.tcl)
	$(eco1_engine_env) FLOW_VIEW=lef $(OPENROAD) -no_init -no_splash -log $(@D)/abstract_lef.log -exit flow/abstract.tcl
$(ECO1_ENGINE)/mte_engine_%.lib: $(ECO1_ENGINE)/6_final_ss.spef $(call content,flow/abstract.tcl)
	$(eco1_engine_env) FLOW_VIEW=$* FLOW_CORNERS=$* $(OPENROAD) -no_init -no_splash -log $(@D)/abstract_$*.log -exit flow/abstract.tcl

# the slew report of the final database, against the bound of the ECO's constraints
$(ECO1_ENGINE)/12_final_slew.rpt: $(ECO1_ENGINE)/6_final_ss.spef $(call content,eco/slew_report.tcl constraints/mte_engine_eco1.sdc)
	$(eco1_engine_env) ECO_FROM=6_final ECO_REPORT=$@ $(OPENROAD) -no_init -no_splash -log $(@D)/12_final_slew.log -exit eco/slew_report.tcl
$(ECO1_ENGINE)/released_slew.rpt: $(ECO1_ENGINE)/released.odb $(call content,eco/slew_report.tcl constraints/mte_engine_eco1.sdc)
	$(eco1_engine_env) ECO_FROM=released ECO_REPORT=$@ $(OPENROAD) -no_init -no_splash -log $(@D)/released_slew.log -exit eco/slew_report.tcl

ECO1_ENGINE_OUTPUTS := $(addprefix $(ECO1_ENGINE)/,6_final.gds mte_engine.lef mte_engine_ss.lib mte_engine_tt.lib mte_engine_ff.lib \
  $(foreach corner,$(FLOW_SPEF_CORNERS),6_final_$(corner).spef) released_slew.rpt 12_final_slew.rpt)

# The engine's LEF must come out as released, since the quad's database and pins are kept.
$(ECO1_ENGINE)/lef.same: $(ECO1_ENGINE)/mte_engine.lef $(ECO1_RELEASED_ENGINE)/mte_engine.lef
	cmp $^
	touch $@

# the quad
# The stages' side files (bumps.tsv, scan_chains.txt) have no rule of their own, so the links wait for the final
# database and its parasitics, which come after them. The database is copied, since sign-off refuses a frozen
# start that is the final layout itself.
$(ECO1_QUAD)/6_final.def: $(addprefix $(ECO1_RELEASED_QUAD)/,6_final.def $(foreach corner,$(FLOW_SPEF_CORNERS),6_final_$(corner).spef))
	@mkdir -p $(@D)
	$(foreach file,$(ECO1_QUAD_LINKS),ln -sfn $(abspath $(ECO1_RELEASED_QUAD)/$(file)) $(@D)/$(file) &&) true
	cp $(ECO1_RELEASED_QUAD)/6_final.odb $(@D)/6_final.odb
$(ECO1_QUAD)/6_final.gds: $(ECO1_QUAD)/6_final.def $(ECO1_ENGINE)/6_final.gds $(ECO1_ENGINE)/lef.same $(call content,flow/gds.py)
	$(eco1_quad_env) $(KLAYOUT) -zz -rd design=mte_quad -rd engine_views=$(ECO1_ENGINE) \
	  -rd def_file=$(@D)/6_final.def -rd gds_file=$@ -r flow/gds.py > $(@D)/12_gds.log 2>&1 || (cat $(@D)/12_gds.log; false)

# picture of the engine with the ECO's buffers
$(ECO1_ENGINE)/mte_engine_eco1.png: $(ECO1_ENGINE)/6_final.odb $(call content,eco/image.tcl eco/image.py)
	$(eco1_engine_env) $(OPENROAD) -no_init -no_splash -log $(@D)/image.log -exit eco/image.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rd def_file=$(@D)/image.def -rd cells_file=$(@D)/image_cells.tsv \
	  -rd png_file=$@ -r eco/image.py

endif

# the quad's database against the released one
# Sign-off's frozen check refuses a start that equals the final layout, so this check stands in for it on the
# quad, whose database the ECO leaves as released. The case compares the engine's database with the quad's.
ECO1_QUAD_START ?= $(ECO1_RELEASED_QUAD)/6_final.odb
ECO1_QUAD_DATABASE_LOG ?= $(ECO1_BUILD)/checks/quad_database.log
check-eco1-quad-database:
	@scripts/run_check.sh eco1-quad-database 600 $(ECO1_QUAD_DATABASE_LOG) sh -c \
	  'if cmp $(ECO1_QUAD_START) $(ECO1_QUAD)/6_final.odb; then echo "CHECK eco1-quad-database PASS $(ECO1_QUAD)/6_final.odb equals $(ECO1_QUAD_START)"; \
	  else echo "CHECK eco1-quad-database FAIL $(ECO1_QUAD)/6_final.odb differs from $(ECO1_QUAD_START)"; false; fi'
check-eco1-quad-database-case:
	@! $(MAKE) --no-print-directory check-eco1-quad-database ECO1_QUAD_START=$(ECO1_RELEASED_ENGINE)/6_final.odb \
	  ECO1_QUAD_DATABASE_LOG=$(ECO1_BUILD)/checks/cases/quad_database.log

.PHONY: eco1 eco1-mte_engine eco1-mte_quad eco1-image signoff-eco1 eco1-checks eco1-handoff check-eco1-quad-database \
  check-eco1-quad-database-case
eco1-image: $(ECO1_ENGINE)/mte_engine_eco1.png
eco1-mte_engine: $(ECO1_ENGINE_OUTPUTS) $(ECO1_ENGINE)/lef.same
eco1-mte_quad: $(ECO1_QUAD)/6_final.gds
eco1: eco1-mte_engine eco1-mte_quad

# sign-off of release 1.1
ECO1_SIGNOFF_SOURCES := $(filter-out signoff/pending,$(wildcard rtl/* tb/* models/* constraints/* designs/* signoff/*)) \
  doc/plan.rst mk/flow.mk mk/eco.mk

$(ECO1_SIGNOFF)/mte_engine/report.json: $(call content,$(ECO1_SIGNOFF_SOURCES)) $(ECO1_ENGINE_OUTPUTS) $(ECO1_ENGINE)/6_final.odb
	rm -f $@
	-$(SIGNOFF) run signoff/mte_engine_eco1.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(@D)
	test -f $@

$(ECO1_SIGNOFF)/mte_quad/report.json: $(call content,$(ECO1_SIGNOFF_SOURCES)) $(ECO1_QUAD)/6_final.gds $(ECO1_ENGINE_OUTPUTS) \
  $(ECO1_SIGNOFF)/mte_engine/report.json
	rm -f $@
	-$(SIGNOFF) run signoff/mte_quad_eco1.toml -D engine_run=$(ECO1_SIGNOFF)/mte_engine $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(@D)
	test -f $@

# The own checks read the ECO's folder in place of the flow's, and the engine's cell kinds gain the two rounds.
ECO1_CHECKS = $(MAKE) --no-print-directory -k FLOW_BUILD=$(ECO1_FLOW) FLOW_ENGINE_VIEWS=$(ECO1_ENGINE) \
  CHECK_BUILD=$(ECO1_BUILD)/checks SIGNOFF_RUNS=$(ECO1_SIGNOFF) CHECK_QUAD_CONFIG=signoff/mte_quad_eco1.toml
ECO1_CHECK_TARGETS := check-scan check-xprop check-latency check-figures check-flat check-power-sources check-pins \
  check-level-drop cell-kinds-mte_quad check-eco1-quad-database
ECO1_CELL_STAGES := $(filter-out 6_final,$(CELLS_STAGES)) 11_eco1 11_eco2 6_final

eco1-checks:
	@status=0; \
	$(ECO1_CHECKS) $(ECO1_CHECK_TARGETS) || status=1; \
	$(ECO1_CHECKS) CELLS_STAGES="$(ECO1_CELL_STAGES)" cell-kinds-mte_engine || status=1; \
	exit $$status

signoff-eco1: eco1 $(ECO1_SIGNOFF)/mte_engine/report.json $(ECO1_SIGNOFF)/mte_quad/report.json
	@status=0; \
	for level in mte_engine mte_quad; do \
	  verdict=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    $(ECO1_SIGNOFF)/$$level/report.json) || verdict=unreadable; \
	  echo "signoff $${level}_eco1: $$verdict"; \
	  case $$verdict in PASS|OPEN) ;; *) status=1 ;; esac; \
	done; \
	$(ECO1_CHECKS) $(ECO1_CHECK_TARGETS) || status=1; \
	$(ECO1_CHECKS) CELLS_STAGES="$(ECO1_CELL_STAGES)" cell-kinds-mte_engine || status=1; \
	exit $$status

eco1-handoff:
	$(ECO1_CHECKS) HANDOFF_BUILD=$(ECO1_BUILD)/handoff HANDOFF_EXTRA_SDC="constraints/mte_engine_eco1.sdc constraints/mte_quad_eco1.sdc" handoff
