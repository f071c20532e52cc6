# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL_DIR ?= rtl
SYNTH_SOURCES ?= $(sort $(wildcard $(SYNTH_RTL_DIR)/*.v))
SYNTH_SDC ?= constraints/abakan_fme_flow.sdc
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SOURCES) $(wildcard $(SYNTH_RTL_DIR)/*.vh) $(wildcard constraints/*.sdc)
SYNTH_WIDTHS := 8 16

.PHONY: synth synth-widths

synth: $(SYNTH_DIR)/abakan_fme.v $(SYNTH_DIR)/abakan_fme.sdc

# Synthesize the RTL as written
$(SYNTH_DIR)/abakan_fme.v: $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(SYNTH_SOURCES)) sources, constraints $(SYNTH_SDC)"
	@gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -E '^(ERROR|Note: \[FLOW-04[0-2]\]|Warning: \[(OUT|SDC|MAP)-)' $(SYNTH_DIR)/synth.log || true
	@grep -E '\[FLOW-04[02]\]' $(SYNTH_DIR)/synth.log | sed 's/^/# /' >> $(SYNTH_DIR)/abakan_fme.counts
	@cat $(SYNTH_DIR)/abakan_fme.counts

$(SYNTH_DIR)/abakan_fme.sdc: $(SYNTH_SDC) $(SYNTH_DIR)/abakan_fme.v
	cp $(SYNTH_SDC) $@

# Synthesize each allowed filter width from a copy of the RTL
# Only the copy's configuration header changes, so rtl/ stays as committed.
synth-widths: $(foreach width,$(SYNTH_WIDTHS),$(SYNTH_DIR)/width_$(width)/abakan_fme.v)
	@for width in $(SYNTH_WIDTHS); do echo "== FILTER_WIDTH $$width"; cat $(SYNTH_DIR)/width_$$width/abakan_fme.counts; done

$(SYNTH_DIR)/width_%/abakan_fme.v: $(SYNTH_INPUTS)
	@rm -rf $(SYNTH_DIR)/width_$*
	@mkdir -p $(SYNTH_DIR)/width_$*/rtl
	@cp $(SYNTH_SOURCES) $(wildcard $(SYNTH_RTL_DIR)/*.vh) $(SYNTH_DIR)/width_$*/rtl/
	@sed -i 's/^`define FME_FILTER_WIDTH .*/`define FME_FILTER_WIDTH $*/' $(SYNTH_DIR)/width_$*/rtl/fme_config.vh
	@grep -q '^`define FME_FILTER_WIDTH $*$$' $(SYNTH_DIR)/width_$*/rtl/fme_config.vh \
	  || { echo "synth: no FME_FILTER_WIDTH define to set"; exit 1; }
	@echo "synth: FILTER_WIDTH $*"
	@gatesyn tools/synth.tcl $(SYNTH_DIR)/width_$* $(SYNTH_SDC) $(SYNTH_DIR)/width_$*/rtl \
	  $(addprefix $(SYNTH_DIR)/width_$*/rtl/,$(notdir $(SYNTH_SOURCES))) > $(SYNTH_DIR)/width_$*/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/width_$*/synth.log; echo "synth: failed, see $(SYNTH_DIR)/width_$*/synth.log"; exit 1; }
	@grep -E '\[FLOW-04[02]\]' $(SYNTH_DIR)/width_$*/synth.log | sed 's/^/# /' >> $(SYNTH_DIR)/width_$*/abakan_fme.counts

# Synthesize the RTL of the metal-only change, patched into a copy by make eco-src
# Its netlist is what equivalence proves the changed layout against; nothing is laid out from it.
ECO_SYNTH_DIR := $(BUILD)/eco/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/abakan_fme.v

$(ECO_SYNTH_DIR)/abakan_fme.v: $(BUILD)/eco/src/applied.txt tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synth: the changed RTL in $(BUILD)/eco/src/rtl"
	@gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(BUILD)/eco/src/rtl $$(ls $(BUILD)/eco/src/rtl/*.v | sort) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; echo "synth: failed, see $(ECO_SYNTH_DIR)/synth.log"; exit 1; }
	@grep -E '\[FLOW-04[02]\]' $(ECO_SYNTH_DIR)/synth.log | sed 's/^/# /' >> $(ECO_SYNTH_DIR)/abakan_fme.counts
	@cat $(ECO_SYNTH_DIR)/abakan_fme.counts
