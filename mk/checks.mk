CHECK_BUILD ?= build/checks
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 2
STA ?= sta
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
CHECK_QUAD_CONFIG ?= signoff/mte_quad.toml

# The checks judge what the flow has built and never start a flow stage, so no flow output is a prerequisite.
# Each takes the latest database there is, and fails when there is none.
CHECK_ROUTED_STAGES := 6_final 10_eco2 10_eco 10_route 9_grt 8_cts
CHECK_PLACED_STAGES := $(CHECK_ROUTED_STAGES) 7_repair 6_place
CHECK_SCAN_STAGES := $(CHECK_PLACED_STAGES) 5_scan
check_latest = $(or $(firstword $(wildcard $(foreach stage,$(2),$(FLOW_BUILD)/$(1)/$(stage).odb))),$(FLOW_BUILD)/$(1)/$(lastword $(2)).odb)

CHECK_MACRO_MODELS := $(foreach model,$(wildcard models/*.sv),--models $(model))
CHECK_SPINE_RTL = $(filter rtl/mte_pkg.sv rtl/mte_clock_gate.sv rtl/mte_spine%,$(FLOW_RTL)) tests/icg_model.sv
check_netlist = CHECK_DATABASE=$(1) CHECK_NETLIST=$(2) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl

.PHONY: checks check-scan check-scan-mte_engine check-scan-mte_quad check-xprop check-latency check-figures \
  check-figures-mte_engine check-figures-mte_quad check-clock check-flat check-flat-func check-flat-shift \
  check-placed-netlists check-clock-placed check-flat-placed check-cases check-scan-case check-xprop-case check-latency-case \
  check-figures-case check-flat-case check-flat-annotation-case check-power-sources check-power-sources-case

checks: check-scan check-xprop check-latency check-figures check-flat check-power-sources check-pins check-level-drop cell-kinds check-mutants check-epoch

# the quad's sign-off feed points against the power stage's bumps
check-power-sources:
	@scripts/run_check.sh power-sources 60 $(CHECK_BUILD)/power_sources.log \
	  $(PYTHON) scripts/power_sources.py --bumps $(FLOW_BUILD)/mte_quad/bumps.tsv --config $(CHECK_QUAD_CONFIG)

# scan shift through every chain
check-scan: check-scan-mte_engine check-scan-mte_quad

check-scan-mte_engine:
	@scripts/run_check.sh scan-mte_engine $(CHECK_TIMEOUT) $(CHECK_BUILD)/mte_engine/scan.log \
	  $(PYTHON) scripts/check_scan.py --name scan-mte_engine --top mte_engine --work $(CHECK_BUILD)/mte_engine/scan \
	  --database $(call check_latest,mte_engine,$(CHECK_SCAN_STAGES)) $(CHECK_MACRO_MODELS) \
	  --chains $(FLOW_BUILD)/mte_engine/scan_chains.txt --clock clk --hold rst_n=1 --hold scan_en=1

# the quad with each engine copy's netlist, so that the engine chains are shifted through the quad's ports
check-scan-mte_quad:
	@scripts/run_check.sh scan-mte_quad $(CHECK_TIMEOUT) $(CHECK_BUILD)/mte_quad/scan.log \
	  $(PYTHON) scripts/check_scan.py --name scan-mte_quad --top mte_quad --work $(CHECK_BUILD)/mte_quad/scan \
	  --database $(call check_latest,mte_quad,$(CHECK_SCAN_STAGES)) \
	  --database $(call check_latest,mte_engine,$(CHECK_SCAN_STAGES)) $(CHECK_MACRO_MODELS) \
	  --chains $(FLOW_BUILD)/mte_quad/scan_chains.txt --chains '$(FLOW_BUILD)/mte_engine/scan_chains.txt*4' \
	  --clock clk --clock reg_clk --hold rst_n=1 --hold reg_rst_n=1 --hold scan_en=1

# four-state reset of the quad
check-xprop:
	@scripts/run_check.sh xprop $(CHECK_TIMEOUT) $(CHECK_BUILD)/xprop/xprop.log \
	  scripts/check_xprop.sh $(CHECK_BUILD)/xprop $(FLOW_RTL) $(wildcard models/*.sv)

# spine latency between engine registers
check-latency:
	@mkdir -p $(CHECK_BUILD)/latency
	@scripts/run_check.sh latency 600 $(CHECK_BUILD)/latency/latency.log sh -c \
	  "$(IVERILOG) -g2012 -o $(CHECK_BUILD)/latency/spine_latency_tb.vvp -s spine_latency_tb $(CHECK_SPINE_RTL) tests/spine_latency_tb.sv && \
	  $(VVP) -n $(CHECK_BUILD)/latency/spine_latency_tb.vvp"

# placement figures of each level, and clock insertion and skew flat across both
check-figures: check-figures-mte_engine check-figures-mte_quad check-clock

check-figures-mte_engine check-figures-mte_quad: check-figures-%:
	@scripts/run_check.sh figures-$* 1800 $(CHECK_BUILD)/$*/figures.log \
	  env CHECK_NAME=figures-$* CHECK_DATABASE=$(call check_latest,$*,$(CHECK_PLACED_STAGES)) \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_figures.tcl

# flat analysis of the final netlists with each level's parasitics, the engine's read once for every copy
CHECK_FLAT_ENV = CHECK_QUAD_NETLIST=$(FLOW_BUILD)/mte_quad/6_final.v CHECK_ENGINE_NETLIST=$(FLOW_BUILD)/mte_engine/6_final.v \
  CHECK_QUAD_SPEF_SS=$(FLOW_BUILD)/mte_quad/6_final_ss.spef CHECK_ENGINE_SPEF_SS=$(FLOW_BUILD)/mte_engine/6_final_ss.spef \
  CHECK_QUAD_SPEF_FF=$(FLOW_BUILD)/mte_quad/6_final_ff.spef CHECK_ENGINE_SPEF_FF=$(FLOW_BUILD)/mte_engine/6_final_ff.spef

check-clock:
	@mkdir -p $(CHECK_BUILD)/flat/clock
	@scripts/run_check.sh clock $(CHECK_TIMEOUT) $(CHECK_BUILD)/flat/clock.log \
	  env CHECK_NAME=clock CHECK_CORNERS=ss CHECK_WORK=$(CHECK_BUILD)/flat/clock $(CHECK_FLAT_ENV) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock.tcl

check-flat: check-flat-func check-flat-shift

check-flat-func check-flat-shift: check-flat-%:
	@mkdir -p $(CHECK_BUILD)/flat/$*
	@scripts/run_check.sh flat-$* $(CHECK_TIMEOUT) $(CHECK_BUILD)/flat/flat_$*.log \
	  env CHECK_NAME=flat-$* SIGNOFF_MODE=$* CHECK_WORK=$(CHECK_BUILD)/flat/$* $(CHECK_FLAT_ENV) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_flat.tcl

# trial of the flat scripts on the repaired placement, without a clock tree or parasitics
CHECK_PLACED_ENV = CHECK_PLACED=1 CHECK_QUAD_NETLIST=$(CHECK_BUILD)/placed/mte_quad.v CHECK_ENGINE_NETLIST=$(CHECK_BUILD)/placed/mte_engine.v

check-placed-netlists:
	@mkdir -p $(CHECK_BUILD)/placed
	@rm -f $(CHECK_BUILD)/placed/mte_quad.v $(CHECK_BUILD)/placed/mte_engine.v
	@for level in mte_engine mte_quad; do \
	  $(call check_netlist,$(FLOW_BUILD)/$$level/7_repair.odb,$(CHECK_BUILD)/placed/$$level.v) > $(CHECK_BUILD)/placed/$$level.log 2>&1; \
	done

check-clock-placed: check-placed-netlists
	@scripts/run_check.sh clock-placed $(CHECK_TIMEOUT) $(CHECK_BUILD)/placed/clock.log \
	  env CHECK_NAME=clock-placed CHECK_CORNERS=ss $(CHECK_PLACED_ENV) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock.tcl

check-flat-placed: check-placed-netlists
	@status=0; for mode in func shift; do \
	  scripts/run_check.sh flat-placed-$$mode $(CHECK_TIMEOUT) $(CHECK_BUILD)/placed/flat_$$mode.log \
	    env CHECK_NAME=flat-placed-$$mode SIGNOFF_MODE=$$mode $(CHECK_PLACED_ENV) $(STA) -no_init -no_splash \
	    -threads $(CHECK_THREADS) -exit scripts/check_flat.tcl || status=1; \
	done; exit $$status

# bad inputs under tests/cases, each of which its check must fail
check-cases: check-scan-case check-xprop-case check-latency-case check-figures-case check-flat-case check-flat-annotation-case \
  check-power-sources-case check-pins-case check-level-drop-case cell-kinds-case flat-reports-case check-mutants-case check-epoch-case

check-power-sources-case:
	@! scripts/run_check.sh power-sources-case 60 $(CHECK_BUILD)/cases/power_sources.log \
	  $(PYTHON) scripts/power_sources.py --name power-sources-case --bumps tests/cases/power_sources/bumps.tsv --config signoff/mte_quad.toml

check-scan-case:
	@! scripts/run_check.sh scan-case 600 $(CHECK_BUILD)/cases/scan.log \
	  $(PYTHON) scripts/check_scan.py --name scan-case --top scan_case --work $(CHECK_BUILD)/cases/scan \
	  --netlist tests/cases/scan_reset/netlist.v --chains tests/cases/scan_reset/scan_chains.txt \
	  --clock clk --hold rst_n=1 --hold scan_en=1

check-xprop-case:
	@! scripts/run_check.sh xprop 1800 $(CHECK_BUILD)/cases/xprop.log \
	  scripts/check_xprop.sh $(CHECK_BUILD)/cases/xprop \
	  $(patsubst rtl/mte_reset_sync.sv,tests/cases/mte_reset_sync_unreset.sv,$(FLOW_RTL)) $(wildcard models/*.sv)

check-latency-case:
	@mkdir -p $(CHECK_BUILD)/cases
	@! scripts/run_check.sh latency 600 $(CHECK_BUILD)/cases/latency.log sh -c \
	  "$(IVERILOG) -g2012 -DSPINE=mte_spine_late -o $(CHECK_BUILD)/cases/spine_latency_tb.vvp -s spine_latency_tb \
	  $(CHECK_SPINE_RTL) tests/cases/mte_spine_late.sv tests/spine_latency_tb.sv && $(VVP) -n $(CHECK_BUILD)/cases/spine_latency_tb.vvp"

check-figures-case:
	@! scripts/run_check.sh figures-case 600 $(CHECK_BUILD)/cases/figures.log \
	  env CHECK_NAME=figures-case CHECK_DATABASE=tests/cases/figures_wide/quad.def CHECK_LEFS=tests/cases/figures_wide/partition.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_figures.tcl

check-flat-case:
	@! scripts/run_check.sh flat-case 600 $(CHECK_BUILD)/cases/flat.log \
	  env CHECK_NAME=flat-case CHECK_PLACED=1 CHECK_QUAD_NETLIST=tests/cases/flat_slow/mte_quad.v \
	  CHECK_ENGINE_NETLIST=tests/cases/flat_slow/mte_engine.v $(STA) -no_init -no_splash -threads $(CHECK_THREADS) \
	  -exit scripts/check_flat.tcl

# parasitics that reach only one net of each level
check-flat-annotation-case:
	@mkdir -p $(CHECK_BUILD)/cases/annotation
	@! scripts/run_check.sh flat-annotation-case 600 $(CHECK_BUILD)/cases/flat_annotation.log \
	  env CHECK_NAME=flat-annotation-case CHECK_CORNERS=ss CHECK_WORK=$(CHECK_BUILD)/cases/annotation \
	  CHECK_QUAD_NETLIST=tests/cases/flat_slow/mte_quad.v CHECK_ENGINE_NETLIST=tests/cases/flat_slow/mte_engine.v \
	  CHECK_QUAD_SPEF_SS=tests/cases/flat_unannotated/mte_quad.spef CHECK_ENGINE_SPEF_SS=tests/cases/flat_unannotated/mte_engine.spef \
	  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_flat.tcl
