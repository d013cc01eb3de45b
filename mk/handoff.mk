HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK ?= $(CHECK_BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift
HANDOFF_QUAD_CORNERS := ss ff

# flow outputs
# An existing flow output is named by its real path, for which the flow has no rule, so make compares its date
# but never starts a flow stage for it. A missing one keeps the flow's own name, so that the flow builds it. The
# flow is brought up to date by its own targets (make views), not by the hand-off.
handoff_input = $(foreach file,$(1),$(or $(realpath $(file)),$(file)))

HANDOFF_NAMES :=

.PHONY: handoff flat-reports flat-reports-func flat-reports-shift flat-reports-case

handoff: $(HANDOFF_BUILD)/MANIFEST

# copies
# $(1) name in the hand-off folder, $(2) source, $(3) the make target that writes the source when it is a flow
# output, empty for the hand-off's own work files
define handoff_copy
HANDOFF_NAMES += $(1)
HANDOFF_RULE_$(1) := cp
HANDOFF_SOURCE_$(1) := $(2)$(if $(3), (make $(3)))
$(HANDOFF_BUILD)/$(1): $(if $(3),$(call handoff_input,$(2)),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,mte_quad/mte_quad.gds,$(FLOW_BUILD)/mte_quad/6_final.gds,mte_quad-gds))
$(eval $(call handoff_copy,mte_quad/mte_quad.v,$(FLOW_BUILD)/mte_quad/6_final.v,mte_quad-final))
$(foreach corner,$(FLOW_SPEF_CORNERS),$(eval $(call handoff_copy,mte_quad/mte_quad_$(corner).spef,$(FLOW_BUILD)/mte_quad/6_final_$(corner).spef,mte_quad-final)))

$(eval $(call handoff_copy,mte_engine/mte_engine.gds,$(FLOW_BUILD)/mte_engine/6_final.gds,mte_engine-gds))
$(eval $(call handoff_copy,mte_engine/mte_engine.v,$(FLOW_BUILD)/mte_engine/6_final.v,mte_engine-final))
$(foreach corner,$(FLOW_SPEF_CORNERS),$(eval $(call handoff_copy,mte_engine/mte_engine_$(corner).spef,$(FLOW_BUILD)/mte_engine/6_final_$(corner).spef,mte_engine-final)))
$(eval $(call handoff_copy,mte_engine/mte_engine.lef,$(FLOW_ENGINE_VIEWS)/mte_engine.lef,mte_engine-abstract))
$(foreach corner,ss tt ff,$(eval $(call handoff_copy,mte_engine/mte_engine_$(corner).lib,$(FLOW_ENGINE_VIEWS)/mte_engine_$(corner).lib,mte_engine-abstract)))

# quad abstract and timing views
# flow/abstract.tcl reads its inputs from FLOW_RESULTS and writes its view there, so it runs in a work folder that
# links to the quad's routed database and parasitics, and nothing is written under the flow's folder.
HANDOFF_QUAD_WORK := $(HANDOFF_WORK)/mte_quad
handoff_quad_env = $(mte_quad_ENV) FLOW_RESULTS=$(HANDOFF_QUAD_WORK) FLOW_THREADS=$(HANDOFF_THREADS)
HANDOFF_QUAD_VIEW_SOURCES := $(call handoff_input,$(FLOW_BUILD)/mte_quad/6_final.odb $(mte_quad_VIEWS)) \
  flow/abstract.tcl flow/load.tcl constraints/mte_quad.sdc

HANDOFF_NAMES += mte_quad/mte_quad.lef
HANDOFF_RULE_mte_quad/mte_quad.lef := flow/abstract.tcl FLOW_VIEW=lef
HANDOFF_SOURCE_mte_quad/mte_quad.lef := $(FLOW_BUILD)/mte_quad/6_final.odb
$(HANDOFF_BUILD)/mte_quad/mte_quad.lef: $(HANDOFF_QUAD_VIEW_SOURCES)
	@mkdir -p $(HANDOFF_QUAD_WORK) $(@D)
	ln -sf $(abspath $(FLOW_BUILD)/mte_quad/6_final.odb) $(HANDOFF_QUAD_WORK)/6_final.odb
	rm -f $(HANDOFF_QUAD_WORK)/mte_quad.lef
	$(handoff_quad_env) FLOW_VIEW=lef $(OPENROAD) -no_init -no_splash -log $(HANDOFF_QUAD_WORK)/abstract_lef.log \
	  -exit flow/abstract.tcl
	cp $(HANDOFF_QUAD_WORK)/mte_quad.lef $@

# Each corner's Liberty comes from a run of its own with only that corner loaded, since a run with several
# corners gives every view the slow corner's delays.
define handoff_quad_lib
HANDOFF_NAMES += mte_quad/mte_quad_$(1).lib
HANDOFF_RULE_mte_quad/mte_quad_$(1).lib := flow/abstract.tcl FLOW_VIEW=$(1) FLOW_CORNERS=$(1)
HANDOFF_SOURCE_mte_quad/mte_quad_$(1).lib := $(FLOW_BUILD)/mte_quad/6_final.odb $(FLOW_BUILD)/mte_quad/6_final_$(1).spef \
  $(FLOW_ENGINE_VIEWS)/mte_engine_$(1).lib
$(HANDOFF_BUILD)/mte_quad/mte_quad_$(1).lib: $(HANDOFF_QUAD_VIEW_SOURCES) $(call handoff_input,$(FLOW_BUILD)/mte_quad/6_final_$(1).spef)
	@mkdir -p $(HANDOFF_QUAD_WORK) $$(@D)
	ln -sf $(abspath $(FLOW_BUILD)/mte_quad/6_final.odb) $(HANDOFF_QUAD_WORK)/6_final.odb
	ln -sf $(abspath $(FLOW_BUILD)/mte_quad/6_final_$(1).spef) $(HANDOFF_QUAD_WORK)/6_final_$(1).spef
	rm -f $(HANDOFF_QUAD_WORK)/mte_quad_$(1).lib
	$$(handoff_quad_env) FLOW_VIEW=$(1) FLOW_CORNERS=$(1) $(OPENROAD) -no_init -no_splash \
	  -log $(HANDOFF_QUAD_WORK)/abstract_$(1).log -exit flow/abstract.tcl
	cp $(HANDOFF_QUAD_WORK)/mte_quad_$(1).lib $$@
endef

$(foreach corner,$(HANDOFF_QUAD_CORNERS),$(eval $(call handoff_quad_lib,$(corner))))

# constraints by mode
# Each mode's SDC is written by a session that read the level's constraints with SIGNOFF_MODE set to that mode
# and the clock tree built, as the timing views read them: case analysis of the mode, propagated clocks and the
# port budgets against the mean clock arrival, without the input driving cell.
# $(1) level, $(2) mode
define handoff_sdc
HANDOFF_NAMES += $(1)/$(1)_$(2).sdc
HANDOFF_RULE_$(1)/$(1)_$(2).sdc := write_sdc SIGNOFF_MODE=$(2)
HANDOFF_SOURCE_$(1)/$(1)_$(2).sdc := constraints/$(1).sdc $(FLOW_BUILD)/$(1)/6_final.odb
$(HANDOFF_BUILD)/$(1)/$(1)_$(2).sdc: $(call handoff_input,$(FLOW_BUILD)/$(1)/6_final.odb $($(1)_VIEWS)) flow/load.tcl \
  constraints/$(1).sdc
	@mkdir -p $(HANDOFF_WORK)/$(1) $$(@D)
	rm -f $$@
	$$($(1)_ENV) FLOW_THREADS=$(HANDOFF_THREADS) SIGNOFF_MODE=$(2) $(OPENROAD) -no_init -no_splash \
	  -log $(HANDOFF_WORK)/$(1)/sdc_$(2).log -exit <(printf '%s\n' 'set input 6_final.odb' 'set ::clock_tree_built 1' \
	  'set ::timing_views 1' 'source flow/load.tcl' 'write_sdc -no_timestamp $$@')
	test -s $$@
endef

$(foreach level,mte_quad mte_engine,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# flat timing across both levels
# One run a mode writes the reports and the joined parasitics of each corner. A failed run leaves none of them,
# so that make runs it again.
HANDOFF_FLAT_REPORTS := worst diagonal core_ports copies
HANDOFF_FLAT_OUTPUTS = $(foreach report,$(HANDOFF_FLAT_REPORTS),$(HANDOFF_WORK)/flat/$(1)/$(report).rpt) \
  $(HANDOFF_WORK)/flat/$(1)/flat_ss.spef $(HANDOFF_WORK)/flat/$(1)/flat_ff.spef
HANDOFF_FLAT_SOURCES := $(call handoff_input,$(FLOW_BUILD)/mte_quad/6_final.v $(FLOW_BUILD)/mte_engine/6_final.v \
  $(foreach corner,ss ff,$(FLOW_BUILD)/mte_quad/6_final_$(corner).spef $(FLOW_BUILD)/mte_engine/6_final_$(corner).spef)) \
  scripts/flat_reports.tcl scripts/flat_load.tcl scripts/merge_spef.py constraints/mte_quad.sdc

$(call HANDOFF_FLAT_OUTPUTS,%): $(HANDOFF_FLAT_SOURCES)
	@mkdir -p $(HANDOFF_WORK)/flat/$*
	@rm -f $(call HANDOFF_FLAT_OUTPUTS,$*)
	@scripts/run_check.sh flat-reports-$* $(CHECK_TIMEOUT) $(HANDOFF_WORK)/flat/flat_reports_$*.log \
	  env CHECK_NAME=flat-reports-$* SIGNOFF_MODE=$* CHECK_CORNERS="ss ff" CHECK_WORK=$(HANDOFF_WORK)/flat/$* \
	  $(CHECK_FLAT_ENV) $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/flat_reports.tcl \
	  || { rm -f $(call HANDOFF_FLAT_OUTPUTS,$*); exit 1; }

flat-reports: flat-reports-func flat-reports-shift
flat-reports-func flat-reports-shift: flat-reports-%: $(HANDOFF_WORK)/flat/%/copies.rpt

# The joined parasitics are the same in both modes, so the functional run's are handed off.
$(foreach corner,ss ff,$(eval $(call handoff_copy,flat/mte_quad_flat_$(corner).spef,$(HANDOFF_WORK)/flat/func/flat_$(corner).spef,)))
$(foreach mode,$(HANDOFF_MODES),$(foreach report,$(HANDOFF_FLAT_REPORTS), \
  $(eval $(call handoff_copy,flat/$(mode)/$(report).rpt,$(HANDOFF_WORK)/flat/$(mode)/$(report).rpt,))))

# bad input: netlists whose engine has no ports but its clock, so that every diagonal, core port and port group
# report comes out without a path
flat-reports-case:
	@mkdir -p $(HANDOFF_WORK)/cases
	@line=$$(scripts/run_check.sh flat-reports-case 600 $(HANDOFF_WORK)/cases/flat_reports.log \
	  env CHECK_NAME=flat-reports-case CHECK_PLACED=1 CHECK_WORK=$(HANDOFF_WORK)/cases/flat_reports \
	  CHECK_QUAD_NETLIST=tests/cases/flat_slow/mte_quad.v CHECK_ENGINE_NETLIST=tests/cases/flat_slow/mte_engine.v \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/flat_reports.tcl); status=$$?; \
	echo "$$line"; [ $$status -ne 0 ] && [[ $$line == "CHECK flat-reports-case FAIL "*"match no path"* ]]

# pin order
# The pin order is written by make pin-order once its rules are in the tree. HANDOFF_PIN_ORDER lists its files,
# and a tree with those rules but no pin order fails the hand-off rather than leaving the pins out.
ifneq ($(wildcard mk/pins.mk),)
HANDOFF_PINS_BUILD := $(or $(PINS_BUILD),$(CHECK_BUILD)/pins)
HANDOFF_PIN_ORDER ?= $(wildcard $(HANDOFF_PINS_BUILD)/*.tsv)
ifeq ($(strip $(HANDOFF_PIN_ORDER)),)
ifneq ($(filter handoff $(HANDOFF_BUILD)/MANIFEST,$(MAKECMDGOALS)),)
$(error handoff: mk/pins.mk is in the tree but $(HANDOFF_PINS_BUILD) holds no pin order; run make pin-order first)
endif
endif
endif
$(foreach file,$(HANDOFF_PIN_ORDER),$(eval $(call handoff_copy,pins/$(notdir $(file)),$(file),pin-order)))

# constraints that sign-off reads beside each level's own, handed off as they are
HANDOFF_EXTRA_SDC ?= constraints/signal_bounds.sdc
$(foreach file,$(HANDOFF_EXTRA_SDC),$(eval $(call handoff_copy,constraints/$(notdir $(file)),$(file),)))

# manifest
$(HANDOFF_BUILD)/MANIFEST: $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_NAMES)) mk/handoff.mk
	@printf '%s\t%s\t%s\n' file rule from > $@.tmp
	@$(foreach name,$(HANDOFF_NAMES),printf '%s\t%s\t%s\n' '$(name)' '$(HANDOFF_RULE_$(name))' '$(strip $(HANDOFF_SOURCE_$(name)))' >> $@.tmp;)
	@mv $@.tmp $@
	@echo "handoff: $(words $(HANDOFF_NAMES)) files in $(HANDOFF_BUILD), listed in $@"
