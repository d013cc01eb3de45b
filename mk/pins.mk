PINS_BUILD ?= $(CHECK_BUILD)/pins
PINS_ENGINE ?= $(FLOW_BUILD)/mte_engine/6_final.odb
PINS_QUAD ?= $(FLOW_BUILD)/mte_quad/6_final.odb
PINS_CASE := tests/cases/pins_swapped/mte_engine.lef

pin_order = CHECK_DATABASE=$(1) CHECK_WORK=$(2) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/pin_order.tcl
pin_check = $(PYTHON) scripts/check_pins.py --name $(1) --partition $(2)/mte_engine_pins.tsv --pins $(2)/mte_quad_pins.tsv \
  --copies $(2)/mte_quad_copies.tsv

.PHONY: pin-order check-pins check-pins-case

# pin order of the engine in its N frame, of its four copies and of the quad
pin-order:
	@mkdir -p $(PINS_BUILD)
	@rm -f $(PINS_BUILD)/*.tsv
	$(call pin_order,$(PINS_ENGINE),$(PINS_BUILD))
	$(call pin_order,$(PINS_QUAD),$(PINS_BUILD))

# the four copies' pins at the mirrored positions and on their spine nets, and the quad's pins on their sides
check-pins:
	@mkdir -p $(PINS_BUILD)
	@rm -f $(PINS_BUILD)/*.tsv
	@scripts/run_check.sh pins 600 $(PINS_BUILD)/pins.log sh -c \
	  "$(call pin_order,$(PINS_ENGINE),$(PINS_BUILD)) && $(call pin_order,$(PINS_QUAD),$(PINS_BUILD)) && \
	  $(call pin_check,pins,$(PINS_BUILD))"

# The case must fail on its pins, so a failure for want of an input does not count.
check-pins-case:
	@mkdir -p $(PINS_BUILD)/case
	@rm -f $(PINS_BUILD)/case/*.tsv
	@! scripts/run_check.sh pins-case 600 $(PINS_BUILD)/case/pins.log sh -c \
	  "$(call pin_order,$(PINS_CASE),$(PINS_BUILD)/case) && $(call pin_order,$(PINS_QUAD),$(PINS_BUILD)/case) && \
	  $(call pin_check,pins-case,$(PINS_BUILD)/case)"
	@grep -q '^CHECK pins-case FAIL [0-9]* misses' $(PINS_BUILD)/case/pins.log || \
	  { echo "pins-case failed without a pin miss (log $(PINS_BUILD)/case/pins.log)"; false; }
