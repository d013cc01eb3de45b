FLOW_HOME ?= /opt/orfs/flow
# One thread count for every run, since the placer and router repeat exactly only at a fixed count.
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
FLOW_ENGINE_VIEWS ?= $(FLOW_BUILD)/mte_engine
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
export FLOW_HOME FLOW_THREADS

FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mte_quad.json"))["files"]))')
# Each level is synthesized from its own design's files, so that a change to the spine leaves the engine as it is.
mte_engine_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mte_engine.json"))["files"]))')
mte_quad_RTL := $(FLOW_RTL)
FLOW_STAGES := synth floorplan tapcell pdn scan place repair cts grt route eco final
FLOW_SPEF_CORNERS := ss tt ff
FLOW_IMAGE_ORDER := 6_final.odb 10_eco6.odb 10_eco5.odb 10_eco4.odb 10_eco3.odb 10_eco2.odb 10_eco.odb 10_route.odb 9_grt.odb 8_cts.odb 7_repair.odb 6_place.odb

# content stamps
# A stage is redone when the content of a source changes, not its date, so that a fresh checkout reuses a
# kept build folder. The stamp is rewritten only when the checksum differs. A stamp of a built file, such as
# the engine's views under the quad's floorplan, waits for that file's own rule.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
content = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha,$(1)))
$(FLOW_STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@
.PHONY: FORCE
FORCE:

# level settings
mte_engine_FLOORPLAN := flow/floorplan_engine.tcl
mte_engine_PDN := flow/pdn_engine.tcl
mte_engine_UTILIZATION := 0.53
mte_engine_CEILING := 0.70
mte_engine_TOP_LAYER := M6
mte_engine_TOP_SUPPLY_LAYER := M6
mte_engine_CHAINS := clk 0 10
mte_engine_ASYNC_INPUTS :=
# the plan's chains of about 700 flops, held to 5% over
mte_engine_SCAN_MAX := 735
mte_engine_DENSITY := 0.60
mte_engine_BLACKBOXES :=
mte_engine_VIEWS :=
mte_engine_PLACE_HELD :=
mte_engine_CLOCK_TREE := flow/clock_engine.tcl
mte_engine_CLOCK_BUFFERS := BUFx12_ASAP7_75t_SL
mte_engine_CLOCK_ROOT := BUFx16f_ASAP7_75t_SL
mte_engine_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2
mte_engine_HOLD_MARGIN := 10
mte_engine_ECO_HOLD_MARGIN := 5
# The engine's worst slews came after extraction, on placement buffers with up to 120 loads and on upright
# nets of about 100 um up the store lanes that read under the bound on the placement estimate, so the bound
# of 250 ps is held in the ECO rounds, as on the quad (runs, Engine slew trial).
mte_engine_ECO_MAX_SLEW := 250
# The first ECO round moves a register that the tree builder left on an inner tree net to the nearest leaf net
# within 10 um (flow/eco.tcl, registers on inner tree nets).
mte_engine_ECO_LEAF_DISTANCE := 10
# A third round takes the nets that the second round's routing left over the bound of
# constraints/signal_bounds.sdc: after the second round of release 1.2's layout, one upright net of 84 um on a
# BUFx3 read 264 ps, which the rounds' repair_design, timed without the new wire (EST-0027), left as it was. The
# third round is the slew round of release 1.1 (eco/slew_round.tcl), which sizes the driver up or buffers the net
# on the extracted parasitics, with hold held to 10 ps (runs, Release 1.2).
# A fourth round of the same kind takes the two pins that the third round's rerouting left 0.2 ps over the bound.
mte_engine_ECO_FINAL := 10_eco4
FLOW_SLEW_ROUND_ENV := ECO_SDC=constraints/signal_bounds.sdc ECO_TARGET_SLEW=250 ECO_SPLIT_FANOUT=24 ECO_GROUP_LOADS=16 \
  ECO_HOLD_FLOOR=10

mte_quad_FLOORPLAN := flow/floorplan_quad.tcl
mte_quad_PDN := flow/pdn_quad.tcl
mte_quad_UTILIZATION := 0.40
mte_quad_CEILING := 0.70
mte_quad_TOP_LAYER := M7
mte_quad_TOP_SUPPLY_LAYER := M9
mte_quad_CHAINS := clk 44 55 reg_clk 56 56
mte_quad_ASYNC_INPUTS := rst_n reg_rst_n
mte_quad_SCAN_MAX := 735
mte_quad_DENSITY := 0.55
mte_quad_BLACKBOXES := mte_engine
mte_quad_VIEWS := $(FLOW_ENGINE_VIEWS)/mte_engine.lef $(foreach corner,ss tt ff,$(FLOW_ENGINE_VIEWS)/mte_engine_$(corner).lib)
mte_quad_PLACE_HELD := flow/allocation_quad.tcl
mte_quad_CLOCK_TREE := flow/clock_quad.tcl
mte_quad_CLOCK_BUFFERS := BUFx12_ASAP7_75t_SL
mte_quad_CLOCK_ROOT := BUFx16f_ASAP7_75t_SL
# The spine column carries the engines' links and the switch's wiring upright, and with the engine's share held
# back on M3, M5 and M7 it overflowed by 28 at its centre, so the quad holds back less there.
mte_quad_LAYER_ADJUSTMENTS := M2 0.5 M3 0.15 M4 0.25 M5 0.1 M6 0.2 M7 0.1
# The long configuration and scan nets from the spine's south end to the north engines (190 um on a BUFx3 from the
# placer) and the scan enable's nets in the spine (up to 88 loads) reached 292 ps after extraction in the fourth
# pass, and 517 ps in the global route's estimate. Nets with 50 ps of setup slack are held to 150 ps, the last index
# but one of the kit's tables, at the repair stage (flow/repair.tcl, repeaters on nets with room): 1,725 buffers on
# 1,069 nets, and 276 ps at global route with setup still met (runs, Quad fifth pass).
mte_quad_REPAIR_MAX_SLEW := 150
mte_quad_REPAIR_SLEW_ROOM := 50
mte_quad_GDS := $(FLOW_ENGINE_VIEWS)/6_final.gds
# Flat timing read the hold of the quad's inputs into the engines up to 14 ps worse than the quad's own
# analysis, whose port budgets follow the mean arrival of the spine's flops alone, so the quad keeps more.
mte_quad_HOLD_MARGIN := 15
mte_quad_ECO_HOLD_MARGIN := 15
# The ECO rounds hold the quad's slews to 250 ps. With the repair stage's repeaters, only nets that placement kept at
# the kit's bound for lack of setup room still pass 250 ps, a few dozen of them at global route, so the ECO's
# buffers stay few. A bound of 150 ps in the ECO, with no repeaters at placement, put 1,501 buffers on 830 nets in
# the third pass and did not route in 90 minutes (runs, Quad third pass).
mte_quad_ECO_MAX_SLEW := 250
# The engine's timing views carry no on-chip variation and a lumped input load, so the ECO rounds take the hold
# of the engines' inputs from flat timing of the round's database (flow/flat_inputs.tcl) and hold each input to
# 5 ps of flat slack where its flat setup slack allows (flow/eco.tcl, hold at the partitions' inputs).
mte_quad_ECO_FLAT_HOLD := 5
# Sign-off's port timing follows a register that its own extraction picks, 4.4 ps off the flow's on the fourth pass.
mte_quad_ECO_SETUP_MARGIN := 10
# The second round of release 1.2's fourth pass left -23.7 ps on the outputs' flit select paths, and a third round
# with the margin of the first two, whose rerouting of its 30 nets lengthened them, -49.8 ps. The third round is a
# timing round on the second's extracted parasitics with a margin of 40 ps, so that sizing reaches further up the
# paths than the rerouting takes back (-5.8 ps). A fourth timing round read -23.3 ps (runs, Release 1.2).
mte_quad_ECO_THIRD := timing
mte_quad_ECO_LATE_MARGIN := 40
# The timing rounds time new wires from the global route (EST-0027), and the fourth pass left 10 pins up to
# 271.8 ps after the third round, so the fourth round is the slew round, which repairs on extracted parasitics.
mte_quad_ECO_FOURTH := slew
# The fourth round's layout had 17 register clock pins over sign-off's 60 ps at TT, on six leaf nets of the spine's
# buffer clock gates that reach registers up to 80 um from their buffer. The fifth round gives each group of such
# far registers, split where neighbours lie over 20 um apart, a clock buffer of its own (flow/clock_leaves.tcl),
# aiming at 55 ps so that the new wires have room. One buffer on the far registers of a leaf, placed between two
# such groups 40 um apart, left three pins at 84.9 ps (runs, Release 1.2).
mte_quad_ECO_CLOCK_PIN_SLEW := 55
mte_quad_ECO_CLOCK_LEAF_GAP := 20
# The fifth round's buffers clock their registers up to 30 ps later, which cost hold at FF on their inputs (-29.3 ps),
# so a sixth round, the slew round again, repairs hold on the fifth round's extracted parasitics.
mte_quad_ECO_FINAL := 10_eco6

# flat timing of the engines' inputs
# Before each of the quad's ECO rounds, the round's database is joined with the routed engine in every copy and
# timed flat, as the flat check does, and the engine inputs within FLOW_FLAT_BOUND of hold slack are listed.
flat_table = $(if $($(1)_ECO_FLAT_HOLD),$(FLOW_BUILD)/$(1)/$(2)_flat.tsv)
FLOW_FLAT_BOUND := 30
FLOW_FLAT_SOURCES := flow/flat_inputs.tcl scripts/flat_load.tcl scripts/merge_spef.py scripts/write_netlist.tcl constraints/mte_quad.sdc
$(FLOW_BUILD)/mte_quad/%_flat.tsv: $(FLOW_BUILD)/mte_quad/%_ss.spef $(FLOW_BUILD)/mte_engine/6_final.v $(FLOW_BUILD)/mte_engine/6_final_ss.spef \
  $(call content,$(FLOW_FLAT_SOURCES))
	@mkdir -p $(@D)/$*_flat
	CHECK_DATABASE=$(@D)/$*.odb CHECK_NETLIST=$(@D)/$*_flat/mte_quad.v $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(@D)/$*_flat/netlist.log -exit scripts/write_netlist.tcl > /dev/null
	env CHECK_NAME=flat-inputs-$* SIGNOFF_MODE=func CHECK_WORK=$(@D)/$*_flat FLOW_FLAT_BOUND=$(FLOW_FLAT_BOUND) FLOW_FLAT_TABLE=$@ \
	  CHECK_QUAD_NETLIST=$(@D)/$*_flat/mte_quad.v CHECK_ENGINE_NETLIST=$(FLOW_BUILD)/mte_engine/6_final.v \
	  CHECK_QUAD_SPEF_SS=$(@D)/$*_ss.spef CHECK_ENGINE_SPEF_SS=$(FLOW_BUILD)/mte_engine/6_final_ss.spef \
	  CHECK_QUAD_SPEF_FF=$(@D)/$*_ff.spef CHECK_ENGINE_SPEF_FF=$(FLOW_BUILD)/mte_engine/6_final_ff.spef \
	  sta -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/flat_inputs.tcl > $(@D)/$*_flat/flat.log 2>&1 \
	  || (tail -5 $(@D)/$*_flat/flat.log; false)

# One stage is one OpenROAD run that reads the previous stage's database and writes its own, so that any
# stage can be run again alone (redo-LEVEL-STAGE) from the database before it.
define flow_level
$(1)_ENV := FLOW_DESIGN=$(1) FLOW_RESULTS=$(FLOW_BUILD)/$(1) FLOW_SDC=constraints/$(1).sdc \
  FLOW_PERIOD_PS=889 FLOW_RTL="$$($(1)_RTL)" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" \
  FLOW_UTILIZATION=$$($(1)_UTILIZATION) FLOW_UTILIZATION_CEILING=$$($(1)_CEILING) \
  FLOW_TOP_LAYER=$$($(1)_TOP_LAYER) FLOW_TOP_SUPPLY_LAYER=$$($(1)_TOP_SUPPLY_LAYER) \
  FLOW_SCAN_CHAINS="$$($(1)_CHAINS)" FLOW_SCAN_MAX=$$($(1)_SCAN_MAX) FLOW_ASYNC_INPUTS="$$($(1)_ASYNC_INPUTS)" FLOW_PLACE_DENSITY=$$($(1)_DENSITY) FLOW_PLACE_HELD=$$($(1)_PLACE_HELD) \
  FLOW_CLOCK_TREE=$$($(1)_CLOCK_TREE) FLOW_CLOCK_BUFFERS="$$($(1)_CLOCK_BUFFERS)" FLOW_CLOCK_ROOT=$$($(1)_CLOCK_ROOT) \
  FLOW_LAYER_ADJUSTMENTS="$$($(1)_LAYER_ADJUSTMENTS)" FLOW_SPEF_CORNERS="$(FLOW_SPEF_CORNERS)" \
  FLOW_REPAIR_MAX_SLEW=$$($(1)_REPAIR_MAX_SLEW) FLOW_REPAIR_SLEW_ROOM=$$($(1)_REPAIR_SLEW_ROOM) FLOW_HOLD_MARGIN=$$($(1)_HOLD_MARGIN) FLOW_ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) FLOW_ECO_MAX_SLEW=$$($(1)_ECO_MAX_SLEW) FLOW_ECO_LEAF_DISTANCE=$$($(1)_ECO_LEAF_DISTANCE) \
  FLOW_ECO_FLAT_HOLD=$$($(1)_ECO_FLAT_HOLD) FLOW_ECO_FINAL=$$($(1)_ECO_FINAL) FLOW_ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) \
  FLOW_ENGINE_VIEWS=$(FLOW_ENGINE_VIEWS) TMPDIR=/tmp

$(FLOW_BUILD)/$(1)/1_synth.v: $$(call content,$$($(1)_RTL) flow/synth.tcl)
	@mkdir -p $$(@D)
	$$($(1)_ENV) $(YOSYS) -q -l $$(@D)/1_synth.log -c flow/synth.tcl
$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/1_synth.v $$(call content,$$($(1)_FLOORPLAN) flow/load.tcl constraints/$(1).sdc $$($(1)_VIEWS))
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/2_floorplan.log -exit $$($(1)_FLOORPLAN)
$(FLOW_BUILD)/$(1)/3_tapcell.odb: $(FLOW_BUILD)/$(1)/2_floorplan.odb $$(call content,flow/tapcell.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/3_tapcell.log -exit flow/tapcell.tcl
$(FLOW_BUILD)/$(1)/4_pdn.odb: $(FLOW_BUILD)/$(1)/3_tapcell.odb $$(call content,$$($(1)_PDN) flow/check_supplies.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/4_pdn.log -exit $$($(1)_PDN)
$(FLOW_BUILD)/$(1)/5_scan.odb: $(FLOW_BUILD)/$(1)/4_pdn.odb $$(call content,flow/scan.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/5_scan.log -exit flow/scan.tcl
$(FLOW_BUILD)/$(1)/6_place.odb: $(FLOW_BUILD)/$(1)/5_scan.odb $$(call content,flow/place.tcl flow/report.tcl $$($(1)_PLACE_HELD))
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/6_place.log -exit flow/place.tcl
$(FLOW_BUILD)/$(1)/7_repair.odb: $(FLOW_BUILD)/$(1)/6_place.odb $$(call content,flow/repair.tcl flow/report.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/7_repair.log -exit flow/repair.tcl
$(FLOW_BUILD)/$(1)/8_cts.odb: $(FLOW_BUILD)/$(1)/7_repair.odb $$(call content,flow/cts.tcl $$($(1)_CLOCK_TREE) flow/clock_gates.tcl flow/clock_report.tcl flow/report.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/8_cts.log -exit flow/cts.tcl
$(FLOW_BUILD)/$(1)/9_grt.odb: $(FLOW_BUILD)/$(1)/8_cts.odb $$(call content,flow/global_route.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/9_grt.log -exit flow/global_route.tcl
$(FLOW_BUILD)/$(1)/10_route.odb: $(FLOW_BUILD)/$(1)/9_grt.odb $$(call content,flow/route.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/10_route.log -exit flow/route.tcl
# two ECO rounds, the second from the first one's extracted parasitics
$(FLOW_BUILD)/$(1)/10_eco_grt.odb: $(FLOW_BUILD)/$(1)/10_route_ss.spef $$(call content,flow/eco.tcl) $$(call flat_table,$(1),10_route)
	$$($(1)_ENV) FLOW_ECO_FROM=10_route FLOW_ECO_TO=10_eco FLOW_ECO_FLAT_INPUTS=$$(call flat_table,$(1),10_route) $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco.log -exit flow/eco.tcl
$(FLOW_BUILD)/$(1)/10_eco.odb: $(FLOW_BUILD)/$(1)/10_eco_grt.odb $$(call content,flow/eco_route.tcl flow/eco_route.sh)
	$$($(1)_ENV) FLOW_ECO_TO=10_eco OPENROAD=$(OPENROAD) flow/eco_route.sh
$(FLOW_BUILD)/$(1)/10_eco2_grt.odb: $(FLOW_BUILD)/$(1)/10_eco_ss.spef $$(call content,flow/eco.tcl) $$(call flat_table,$(1),10_eco)
	$$($(1)_ENV) FLOW_ECO_FROM=10_eco FLOW_ECO_TO=10_eco2 FLOW_ECO_FLAT_INPUTS=$$(call flat_table,$(1),10_eco) $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco2.log -exit flow/eco.tcl
$(FLOW_BUILD)/$(1)/10_eco2.odb: $(FLOW_BUILD)/$(1)/10_eco2_grt.odb $$(call content,flow/eco_route.tcl flow/eco_route.sh)
	$$($(1)_ENV) FLOW_ECO_TO=10_eco2 OPENROAD=$(OPENROAD) flow/eco_route.sh
# a third and a fourth round where the level asks for them (ECO_FINAL): on slews alone, or timing rounds like the
# first two (ECO_THIRD, ECO_FOURTH)
ifeq ($$($(1)_ECO_THIRD),timing)
$(FLOW_BUILD)/$(1)/10_eco3_grt.odb: $(FLOW_BUILD)/$(1)/10_eco2_ss.spef $$(call content,flow/eco.tcl) $$(call flat_table,$(1),10_eco2)
	$$($(1)_ENV) FLOW_ECO_SETUP_MARGIN=$$($(1)_ECO_LATE_MARGIN) FLOW_ECO_FROM=10_eco2 FLOW_ECO_TO=10_eco3 FLOW_ECO_FLAT_INPUTS=$$(call flat_table,$(1),10_eco2) $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco3.log -exit flow/eco.tcl
else
$(FLOW_BUILD)/$(1)/10_eco3_grt.odb: $(FLOW_BUILD)/$(1)/10_eco2_ss.spef $$(call content,eco/slew_round.tcl eco/slew_report.tcl constraints/signal_bounds.sdc)
	$$($(1)_ENV) $(FLOW_SLEW_ROUND_ENV) ECO_FROM=10_eco2 ECO_TO=10_eco3 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco3.log -exit eco/slew_round.tcl
endif
$(FLOW_BUILD)/$(1)/10_eco3.odb: $(FLOW_BUILD)/$(1)/10_eco3_grt.odb $$(call content,flow/eco_route.tcl flow/eco_route.sh)
	$$($(1)_ENV) FLOW_ECO_TO=10_eco3 OPENROAD=$(OPENROAD) flow/eco_route.sh
ifeq ($$($(1)_ECO_FOURTH),timing)
$(FLOW_BUILD)/$(1)/10_eco4_grt.odb: $(FLOW_BUILD)/$(1)/10_eco3_ss.spef $$(call content,flow/eco.tcl) $$(call flat_table,$(1),10_eco3)
	$$($(1)_ENV) FLOW_ECO_SETUP_MARGIN=$$($(1)_ECO_LATE_MARGIN) FLOW_ECO_FROM=10_eco3 FLOW_ECO_TO=10_eco4 FLOW_ECO_FLAT_INPUTS=$$(call flat_table,$(1),10_eco3) $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco4.log -exit flow/eco.tcl
else
$(FLOW_BUILD)/$(1)/10_eco4_grt.odb: $(FLOW_BUILD)/$(1)/10_eco3_ss.spef $$(call content,eco/slew_round.tcl eco/slew_report.tcl constraints/signal_bounds.sdc)
	$$($(1)_ENV) $(FLOW_SLEW_ROUND_ENV) ECO_FROM=10_eco3 ECO_TO=10_eco4 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco4.log -exit eco/slew_round.tcl
endif
$(FLOW_BUILD)/$(1)/10_eco4.odb: $(FLOW_BUILD)/$(1)/10_eco4_grt.odb $$(call content,flow/eco_route.tcl flow/eco_route.sh)
	$$($(1)_ENV) FLOW_ECO_TO=10_eco4 OPENROAD=$(OPENROAD) flow/eco_route.sh
# a fifth round on clock pin slews alone, where the level asks for one (ECO_FINAL)
$(FLOW_BUILD)/$(1)/10_eco5_grt.odb: $(FLOW_BUILD)/$(1)/10_eco4_ss.spef $$(call content,flow/clock_leaves.tcl)
	$$($(1)_ENV) FLOW_CORNERS=tt FLOW_CLOCK_PIN_SLEW=$$($(1)_ECO_CLOCK_PIN_SLEW) FLOW_CLOCK_LEAF_GAP=$$($(1)_ECO_CLOCK_LEAF_GAP) FLOW_ECO_FROM=10_eco4 FLOW_ECO_TO=10_eco5 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco5.log -exit flow/clock_leaves.tcl
$(FLOW_BUILD)/$(1)/10_eco5.odb: $(FLOW_BUILD)/$(1)/10_eco5_grt.odb $$(call content,flow/eco_route.tcl flow/eco_route.sh)
	$$($(1)_ENV) FLOW_ECO_TO=10_eco5 OPENROAD=$(OPENROAD) flow/eco_route.sh
# a sixth round, the slew round, for the hold that the fifth round's clock buffers take from their registers' inputs
$(FLOW_BUILD)/$(1)/10_eco6_grt.odb: $(FLOW_BUILD)/$(1)/10_eco5_ss.spef $$(call content,eco/slew_round.tcl eco/slew_report.tcl constraints/signal_bounds.sdc)
	$$($(1)_ENV) $(FLOW_SLEW_ROUND_ENV) ECO_FROM=10_eco5 ECO_TO=10_eco6 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco6.log -exit eco/slew_round.tcl
$(FLOW_BUILD)/$(1)/10_eco6.odb: $(FLOW_BUILD)/$(1)/10_eco6_grt.odb $$(call content,flow/eco_route.tcl flow/eco_route.sh)
	$$($(1)_ENV) FLOW_ECO_TO=10_eco6 OPENROAD=$(OPENROAD) flow/eco_route.sh
$(addprefix $(FLOW_BUILD)/$(1)/6_final.,odb def v sdc) &: $(FLOW_BUILD)/$(1)/$$($(1)_ECO_FINAL).odb $$(call content,flow/final.tcl)
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $$(@D)/11_final.log -exit flow/final.tcl

# extracted parasitics
# One run writes every corner's file and the stage's timing report from them.
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/10_route_$(corner).spef) &: $(FLOW_BUILD)/$(1)/10_route.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=10_route FLOW_REPORT=10_route $(OPENROAD) -no_init -no_splash -log $$(@D)/10_route_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/10_eco_$(corner).spef) &: $(FLOW_BUILD)/$(1)/10_eco.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=10_eco FLOW_REPORT=10_eco $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/10_eco2_$(corner).spef) &: $(FLOW_BUILD)/$(1)/10_eco2.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=10_eco2 FLOW_REPORT=10_eco2 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco2_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/10_eco3_$(corner).spef) &: $(FLOW_BUILD)/$(1)/10_eco3.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=10_eco3 FLOW_REPORT=10_eco3 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco3_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/10_eco4_$(corner).spef) &: $(FLOW_BUILD)/$(1)/10_eco4.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=10_eco4 FLOW_REPORT=10_eco4 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco4_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/10_eco5_$(corner).spef) &: $(FLOW_BUILD)/$(1)/10_eco5.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=10_eco5 FLOW_REPORT=10_eco5 $(OPENROAD) -no_init -no_splash -log $$(@D)/10_eco5_extract.log -exit flow/extract.tcl
$(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/$(1)/6_final_$(corner).spef) &: $(FLOW_BUILD)/$(1)/6_final.odb $$(call content,flow/extract.tcl)
	$$($(1)_ENV) FLOW_EXTRACT=6_final FLOW_REPORT=11_final $(OPENROAD) -no_init -no_splash -log $$(@D)/11_final_extract.log -exit flow/extract.tcl

$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb $$($(1)_GDS) $$(call content,flow/gds.py)
	$$($(1)_ENV) $(KLAYOUT) -zz -rd design=$(1) -rd engine_views=$(FLOW_ENGINE_VIEWS) \
	  -rd def_file=$$(@D)/6_final.def -rd gds_file=$$@ -r flow/gds.py > $$(@D)/11_gds.log 2>&1 || (cat $$(@D)/11_gds.log; false)

.PHONY: $(foreach stage,$(FLOW_STAGES) gds,$(1)-$(stage) redo-$(1)-$(stage)) $(1)-image $(1)-check clean-$(1)
$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-tapcell: $(FLOW_BUILD)/$(1)/3_tapcell.odb
$(1)-pdn: $(FLOW_BUILD)/$(1)/4_pdn.odb
$(1)-scan: $(FLOW_BUILD)/$(1)/5_scan.odb
$(1)-place: $(FLOW_BUILD)/$(1)/6_place.odb
$(1)-repair: $(FLOW_BUILD)/$(1)/7_repair.odb
$(1)-cts: $(FLOW_BUILD)/$(1)/8_cts.odb
$(1)-grt: $(FLOW_BUILD)/$(1)/9_grt.odb
$(1)-route: $(FLOW_BUILD)/$(1)/10_route.odb $(FLOW_BUILD)/$(1)/10_route_ss.spef
$(1)-eco: $(FLOW_BUILD)/$(1)/$$($(1)_ECO_FINAL).odb
$(1)-final: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final_ss.spef
$(1)-gds: $(FLOW_BUILD)/$(1)/6_final.gds
redo-$(1)-synth:
	@mkdir -p $(FLOW_BUILD)/$(1)
	$$($(1)_ENV) $(YOSYS) -q -l $(FLOW_BUILD)/$(1)/1_synth.log -c flow/synth.tcl
redo-$(1)-floorplan:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/2_floorplan.log -exit $$($(1)_FLOORPLAN)
redo-$(1)-tapcell:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/3_tapcell.log -exit flow/tapcell.tcl
redo-$(1)-pdn:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/4_pdn.log -exit $$($(1)_PDN)
redo-$(1)-scan:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/5_scan.log -exit flow/scan.tcl
redo-$(1)-place:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/6_place.log -exit flow/place.tcl
redo-$(1)-repair:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/7_repair.log -exit flow/repair.tcl
redo-$(1)-cts:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/8_cts.log -exit flow/cts.tcl
redo-$(1)-grt:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/9_grt.log -exit flow/global_route.tcl
redo-$(1)-route:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/10_route.log -exit flow/route.tcl
	$$($(1)_ENV) FLOW_EXTRACT=10_route FLOW_REPORT=10_route $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/10_route_extract.log -exit flow/extract.tcl
redo-$(1)-eco:
	$$($(1)_ENV) FLOW_ECO_FROM=10_route FLOW_ECO_TO=10_eco FLOW_ECO_FLAT_INPUTS=$$(call flat_table,$(1),10_route) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/10_eco.log -exit flow/eco.tcl
	$$($(1)_ENV) FLOW_ECO_TO=10_eco OPENROAD=$(OPENROAD) flow/eco_route.sh
	$$($(1)_ENV) FLOW_EXTRACT=10_eco FLOW_REPORT=10_eco $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/10_eco_extract.log -exit flow/extract.tcl
	$$($(1)_ENV) FLOW_ECO_FROM=10_eco FLOW_ECO_TO=10_eco2 FLOW_ECO_FLAT_INPUTS=$$(call flat_table,$(1),10_eco) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/10_eco2.log -exit flow/eco.tcl
	$$($(1)_ENV) FLOW_ECO_TO=10_eco2 OPENROAD=$(OPENROAD) flow/eco_route.sh
redo-$(1)-gds:
	$$($(1)_ENV) $(KLAYOUT) -zz -rd design=$(1) -rd engine_views=$(FLOW_ENGINE_VIEWS) \
	  -rd def_file=$(FLOW_BUILD)/$(1)/6_final.def -rd gds_file=$(FLOW_BUILD)/$(1)/6_final.gds -r flow/gds.py \
	  > $(FLOW_BUILD)/$(1)/11_gds.log 2>&1 || (cat $(FLOW_BUILD)/$(1)/11_gds.log; false)
redo-$(1)-final:
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/11_final.log -exit flow/final.tcl
	$$($(1)_ENV) FLOW_EXTRACT=6_final FLOW_REPORT=11_final $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/11_final_extract.log -exit flow/extract.tcl

# layout picture of the latest database
$(1)-image: $(FLOW_BUILD)/$(1)/6_place.odb
	$$($(1)_ENV) FLOW_IMAGE_INPUT=$$(notdir $$(firstword $$(wildcard $$(addprefix $(FLOW_BUILD)/$(1)/,$(FLOW_IMAGE_ORDER))))) \
	  $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/$(1)/image.log -exit flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rd design=$(1) -rd engine_views=$(FLOW_ENGINE_VIEWS) \
	  -rd def_file=$(FLOW_BUILD)/$(1)/image.def -rd png_file=$(FLOW_BUILD)/$(1)/$(1).png -r flow/image.py

# floorplan and scan targets held on the placed database
$(1)-check: $(FLOW_BUILD)/$(1)/6_place.odb
	$$($(1)_ENV) FLOW_CHECK_INPUT=6_place.odb $(OPENROAD) -no_init -no_splash \
	  -log $(FLOW_BUILD)/$(1)/check_floorplan.log -exit scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(eval $(call flow_level,mte_engine))
$(eval $(call flow_level,mte_quad))

# engine views for the quad, from the routed engine
# Each timing view is written by an OpenROAD run of its own with one corner loaded, since several corners in
# one run give every view the slow corner's clock-to-output.
$(FLOW_BUILD)/mte_engine/mte_engine.lef: $(FLOW_BUILD)/mte_engine/6_final.odb $(call content,flow/abstract.tcl)
	$(mte_engine_ENV) FLOW_VIEW=lef $(OPENROAD) -no_init -no_splash -log $(@D)/abstract_lef.log -exit flow/abstract.tcl
$(FLOW_BUILD)/mte_engine/mte_engine_%.lib: $(FLOW_BUILD)/mte_engine/6_final_ss.spef $(call content,flow/abstract.tcl)
	$(mte_engine_ENV) FLOW_VIEW=$* FLOW_CORNERS=$* $(OPENROAD) -no_init -no_splash -log $(@D)/abstract_$*.log -exit flow/abstract.tcl

# hand-off
FLOW_HANDOFF_ENGINE := $(mte_quad_VIEWS) $(FLOW_BUILD)/mte_engine/6_final.gds $(FLOW_BUILD)/mte_engine/6_final.v \
  $(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/mte_engine/6_final_$(corner).spef)
FLOW_HANDOFF_QUAD := $(FLOW_BUILD)/mte_quad/6_final.gds $(FLOW_BUILD)/mte_quad/6_final.v $(FLOW_BUILD)/mte_quad/6_final.sdc \
  $(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/mte_quad/6_final_$(corner).spef)

redo-mte_engine-views:
	$(mte_engine_ENV) FLOW_VIEW=lef $(OPENROAD) -no_init -no_splash -log $(FLOW_BUILD)/mte_engine/abstract_lef.log -exit flow/abstract.tcl
	$(foreach corner,ss tt ff,$(mte_engine_ENV) FLOW_VIEW=$(corner) FLOW_CORNERS=$(corner) $(OPENROAD) -no_init -no_splash \
	  -log $(FLOW_BUILD)/mte_engine/abstract_$(corner).log -exit flow/abstract.tcl &&) true

.PHONY: mte_engine-abstract mte_engine-views redo-mte_engine-views mte_quad-views views gds flow-check flow-ci
mte_engine-abstract: $(mte_quad_VIEWS)
mte_engine-views: $(FLOW_HANDOFF_ENGINE)
mte_quad-views: $(FLOW_HANDOFF_QUAD)
views: mte_engine-views mte_quad-views
gds: mte_engine-gds mte_quad-gds

# CI takes the engine through global placement and holds it to the floorplan
flow-check: mte_engine-check
flow-ci: flow-check
