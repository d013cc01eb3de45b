CELLS_BUILD ?= $(CHECK_BUILD)/cells
cells_rounds_10_eco2 :=
cells_rounds_10_eco3 := 10_eco3
cells_rounds_10_eco4 := 10_eco3 10_eco4
cells_rounds_10_eco5 := 10_eco3 10_eco4 10_eco5
cells_rounds_10_eco6 := 10_eco3 10_eco4 10_eco5 10_eco6
cells_stages = 1_synth 6_place 7_repair 8_cts 9_grt 10_route 10_eco 10_eco2 \
  $(if $(filter-out undefined,$(origin cells_rounds_$($(1)_ECO_FINAL))),$(cells_rounds_$($(1)_ECO_FINAL)),$(error cell-kinds: no stage list for $(1)'s last ECO round $($(1)_ECO_FINAL))) 6_final
cells_input = $(FLOW_BUILD)/$(1)/$(2)$(if $(filter 1_synth,$(2)),.v,.odb)
cells_lefs = $(if $(filter mte_quad,$(1)),$(FLOW_ENGINE_VIEWS)/mte_engine.lef)

.PHONY: cell-kinds cell-kinds-mte_engine cell-kinds-mte_quad cell-kinds-case

# instances by kind at every stage, against the synthesized netlist
# Each stage's column comes from a run of its own, and the columns are joined only when every run has passed and
# all of them list the same kinds in the same order.
cell-kinds: cell-kinds-mte_engine cell-kinds-mte_quad

cell-kinds-mte_engine cell-kinds-mte_quad: cell-kinds-%:
	@rm -rf $(CELLS_BUILD)/$* $(CELLS_BUILD)/$*.tsv $(CELLS_BUILD)/$*.txt
	@mkdir -p $(CELLS_BUILD)/$*
	@status=0; \
	$(foreach stage,$(call cells_stages,$*),scripts/run_check.sh cells-$*-$(stage) 1200 $(CELLS_BUILD)/$*/$(stage).log \
	  env CHECK_NAME=cells-$*-$(stage) CHECK_DATABASE=$(call cells_input,$*,$(stage)) CHECK_TOP=$* \
	  CHECK_LEFS="$(call cells_lefs,$*)" CHECK_NETLIST=$(FLOW_BUILD)/$*/1_synth.v CHECK_TABLE=$(CELLS_BUILD)/$*/$(stage).tsv \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/cell_kinds.tcl || status=1;) \
	exit $$status
	@paste $(foreach stage,$(call cells_stages,$*),$(CELLS_BUILD)/$*/$(stage).tsv) | awk -F'\t' -v OFS='\t' ' \
	  { for (i = 3; i < NF; i += 2) if ($$i != $$1) { print "cell-kinds: line " NR " of the stages differs: " $$1 ", " $$i > "/dev/stderr"; exit 1 } \
	    row = $$1; for (i = 2; i <= NF; i += 2) row = row OFS $$i; print row }' > $(CELLS_BUILD)/$*.tsv \
	  || { rm -f $(CELLS_BUILD)/$*.tsv; exit 1; }
	@awk -F'\t' '{ printf "%-50s", $$1; for (i = 2; i <= NF; i++) printf " %9s", $$i; printf "\n" }' \
	  $(CELLS_BUILD)/$*.tsv > $(CELLS_BUILD)/$*.txt
	@echo "$*, instances by kind ($(CELLS_BUILD)/$*.tsv)"
	@cat $(CELLS_BUILD)/$*.txt

# a cell that no kind claims, which must stop the count
cell-kinds-case:
	@mkdir -p $(CELLS_BUILD)/cases
	@scripts/run_check.sh cells-case 300 $(CELLS_BUILD)/cases/cells.log \
	  env CHECK_NAME=cells-case CHECK_DATABASE=tests/cases/cell_kinds/stray.def CHECK_TABLE=$(CELLS_BUILD)/cases/stray.tsv \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/cell_kinds.tcl > $(CELLS_BUILD)/cases/cells.result; \
	status=$$?; cat $(CELLS_BUILD)/cases/cells.result; \
	[ $$status -ne 0 ] && grep -q '^CHECK cells-case FAIL .* of no kind: ' $(CELLS_BUILD)/cases/cells.result
