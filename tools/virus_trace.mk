# Virus trace power and static IR

# Layout, its sign-off run and the trace
VIRUS_LAYOUT ?= $(FLOW_FINAL)
VIRUS_RUN ?= $(BUILD)/signoff/abakan_fme
VIRUS_DIR ?= $(BUILD)/virus_trace
VIRUS_TRACE_BUILD = $(VIRUS_DIR)/trace
VIRUS_TRACE_MADE = $(VIRUS_TRACE_BUILD)/handoff/abakan_fme_virus.vcd
VIRUS_TRACE ?= $(VIRUS_TRACE_MADE)
VIRUS_TRACE_NOTE = $(VIRUS_TRACE:.vcd=.txt)

# Tools and settings
VIRUS_THREADS = 4
VIRUS_OPENROAD = openroad -no_splash -no_init -threads $(VIRUS_THREADS) -exit
VIRUS_SETTINGS = VIRUS_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  VIRUS_MACROS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist" \
  VIRUS_DEF=$(abspath $(VIRUS_LAYOUT))/6_final.def
VIRUS_CORNER = typ_1p20V_25C
VIRUS_SUPPLY_V = 1.2
VIRUS_POWER_SETTINGS = $(VIRUS_SETTINGS) VIRUS_CORNER=$(VIRUS_CORNER) \
  VIRUS_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  VIRUS_SDC=constraints/abakan_fme_func.sdc VIRUS_MIN_ANNOTATED=95
VIRUS_IR_SETTINGS = $(VIRUS_SETTINGS) VIRUS_SUPPLY_V=$(VIRUS_SUPPLY_V) VIRUS_NETS="VDD VSS" \
  VIRUS_TAPS=5 VIRUS_TAP_LAYER=TopMetal2

.PHONY: virus-trace-ir virus-trace-ir-cases virus-trace virus-trace-report virus-trace-cases

# Run an OpenROAD script with its log
# Words: the step's name, the output folder, the settings, the script.
define virus_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@echo "virus-trace: $(1), log $(2)/$(1).log"
	@start=$$(date +%s); $(3) VIRUS_OUTPUT=$(abspath $(2)) $(VIRUS_OPENROAD) $(4) > $(2)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(power|ir):|^Error' $(2)/$(1).log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "virus-trace: $(1) failed after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	  echo "virus-trace: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Build the trace on the layout's netlist, unless a trace is given
# A trace of another layout is removed first, since the hand-off rule follows file times only.
# A given trace must have the hand-off's note of its scope and window beside it.
virus-trace:
	@test -f $(VIRUS_LAYOUT)/6_final.odb -a -f $(VIRUS_LAYOUT)/6_final.def \
	  || { echo "virus-trace: no 6_final.odb and 6_final.def in $(VIRUS_LAYOUT)"; exit 1; }
ifeq ($(VIRUS_TRACE),$(VIRUS_TRACE_MADE))
	@mkdir -p $(VIRUS_DIR)
	@if [ "$$(cat $(VIRUS_DIR)/layout.txt 2>/dev/null)" != "$(abspath $(VIRUS_LAYOUT))" ]; then \
	  rm -rf $(VIRUS_TRACE_BUILD); echo "$(abspath $(VIRUS_LAYOUT))" > $(VIRUS_DIR)/layout.txt; fi
	@echo "virus-trace: trace of the virus window on $(VIRUS_LAYOUT)"
	@$(MAKE) --no-print-directory BUILD=$(VIRUS_TRACE_BUILD) HANDOFF_RESULTS=$(abspath $(VIRUS_LAYOUT)) $(VIRUS_TRACE)
else
	@test -f $(VIRUS_TRACE) -a -f $(VIRUS_TRACE_NOTE) \
	  || { echo "virus-trace: no $(VIRUS_TRACE) with its note $(VIRUS_TRACE_NOTE)"; exit 1; }
	@echo "virus-trace: given trace $(VIRUS_TRACE)"
endif

# Count the activity of each net in the window
$(VIRUS_DIR)/activity.tsv: $(VIRUS_TRACE) scripts/vcd_activity.py
	@window=$$(sed -n 's/^scope \([^,]*\), window \([-0-9.]*\) to \([-0-9.]*\) ns.*/\1 \2 \3/p' \
	  $(VIRUS_TRACE_NOTE)); \
	  set -- $$window; test $$# -eq 3 || { echo "virus-trace: no scope and window in $(VIRUS_TRACE_NOTE)"; exit 1; }; \
	  python3 scripts/vcd_activity.py --vcd $(VIRUS_TRACE) --scope $$1 --start-ns $$2 --end-ns $$3 --output $@

# Compute the trace's power
$(VIRUS_DIR)/power/instances.tsv: $(VIRUS_DIR)/activity.tsv scripts/virus_trace_power.tcl
	$(call virus_run,power,$(VIRUS_DIR)/power,$(VIRUS_POWER_SETTINGS) VIRUS_ACTIVITY=$(abspath $<),scripts/virus_trace_power.tcl)

# Solve the drop at the trace's power and at sign-off's
$(VIRUS_DIR)/ir_trace/drop.tsv: $(VIRUS_DIR)/power/instances.tsv scripts/virus_trace_ir.tcl
	$(call virus_run,ir_trace,$(VIRUS_DIR)/ir_trace,$(VIRUS_IR_SETTINGS) VIRUS_POWER=$(abspath $<),scripts/virus_trace_ir.tcl)

$(VIRUS_DIR)/ir_signoff/drop.tsv: $(VIRUS_RUN)/power/instances.tsv scripts/virus_trace_ir.tcl
	$(call virus_run,ir_signoff,$(VIRUS_DIR)/ir_signoff,$(VIRUS_IR_SETTINGS) VIRUS_POWER=$(abspath $<),scripts/virus_trace_ir.tcl)

$(VIRUS_RUN)/power/instances.tsv:
	@echo "virus-trace: $@ is missing; run sign-off's power and IR on the layout first"
	@exit 1

# Compare with sign-off
# The drop at the sign-off run's own instance power must come out as sign-off's, or the trace's
# drop is not comparable. The trace is brought up to date first, so that the steps after it
# follow its file time.
virus-trace-ir: virus-trace
	@$(MAKE) --no-print-directory virus-trace-report

virus-trace-report: $(VIRUS_DIR)/ir_signoff/drop.tsv $(VIRUS_DIR)/ir_trace/drop.tsv
	@python3 scripts/virus_trace_report.py --run $(VIRUS_RUN) --power $(VIRUS_DIR)/power/power.json \
	  --corner $(VIRUS_CORNER) --signoff-drop $(VIRUS_DIR)/ir_signoff/drop.tsv --trace-drop $(VIRUS_DIR)/ir_trace/drop.tsv \
	  --limits signoff/abakan_fme.limits.toml --supply-v $(VIRUS_SUPPLY_V) --output $(VIRUS_DIR)/virus_trace_ir.rst

# Each bad input must stop its step with an error
# Words: the case's name, the command.
define virus_case
	@echo "== $(1)"
	@if $(2) > $(VIRUS_DIR)/cases/$(1).log 2>&1; then echo "$(1): passed, but must fail"; exit 1; fi
	@grep -E 'FAIL|Error' $(VIRUS_DIR)/cases/$(1).log | head -n 2
endef
VIRUS_WINDOW = $(shell sed -n 's/^scope [^,]*, window \([-0-9.]*\) to \([-0-9.]*\) ns.*/--start-ns \1 --end-ns \2/p' \
  $(VIRUS_TRACE_NOTE) 2>/dev/null)
VIRUS_WINDOW_EMPTY = $(shell sed -n 's/^scope [^,]*, window [-0-9.]* to \([-0-9.]*\) ns.*/--start-ns \1 --end-ns \1/p' \
  $(VIRUS_TRACE_NOTE) 2>/dev/null)

virus-trace-ir-cases: virus-trace
	@$(MAKE) --no-print-directory virus-trace-cases

virus-trace-cases: $(VIRUS_DIR)/activity.tsv $(VIRUS_RUN)/power/instances.tsv
	@rm -rf $(VIRUS_DIR)/cases
	@mkdir -p $(VIRUS_DIR)/cases
	$(call virus_case,scope_bench,python3 scripts/vcd_activity.py --vcd $(VIRUS_TRACE) --scope abakan_fme_tb \
	  $(VIRUS_WINDOW) --output $(VIRUS_DIR)/cases/scope_bench.tsv)
	$(call virus_case,window_empty,python3 scripts/vcd_activity.py --vcd $(VIRUS_TRACE) --scope abakan_fme_tb.dut \
	  $(VIRUS_WINDOW_EMPTY) --output $(VIRUS_DIR)/cases/window_empty.tsv)
	@awk '/^#/ && ++steps == 40 {exit} {print}' $(VIRUS_TRACE) > $(VIRUS_DIR)/cases/short.vcd
	$(call virus_case,trace_short,python3 scripts/vcd_activity.py --vcd $(VIRUS_DIR)/cases/short.vcd \
	  --scope abakan_fme_tb.dut $(VIRUS_WINDOW) --output $(VIRUS_DIR)/cases/trace_short.tsv)
	@awk '/^#/ && ++steps == 40 {print "?" $$0; next} {print}' $(VIRUS_TRACE) > $(VIRUS_DIR)/cases/garbled.vcd
	$(call virus_case,trace_garbled,python3 scripts/vcd_activity.py --vcd $(VIRUS_DIR)/cases/garbled.vcd \
	  --scope abakan_fme_tb.dut $(VIRUS_WINDOW) --output $(VIRUS_DIR)/cases/trace_garbled.tsv)
	@cell=$$(awk '$$1 == "$$scope" {depth++; if (depth == 3) {print $$3; exit}} $$1 == "$$upscope" {depth--}' $(VIRUS_TRACE)); \
	  python3 scripts/vcd_activity.py --vcd $(VIRUS_TRACE) --scope abakan_fme_tb.dut.$$cell $(VIRUS_WINDOW) \
	    --output $(VIRUS_DIR)/cases/scope_cell.tsv > $(VIRUS_DIR)/cases/scope_cell_activity.log
	$(call virus_case,scope_cell,env $(VIRUS_POWER_SETTINGS) VIRUS_OUTPUT=$(abspath $(VIRUS_DIR)/cases) \
	  VIRUS_ACTIVITY=$(abspath $(VIRUS_DIR)/cases/scope_cell.tsv) $(VIRUS_OPENROAD) scripts/virus_trace_power.tcl)
	@sed '2s/^[^\t]*/no_such_instance/' $(VIRUS_RUN)/power/instances.tsv > $(VIRUS_DIR)/cases/unknown_instance.tsv
	$(call virus_case,power_unknown_instance,env $(VIRUS_IR_SETTINGS) VIRUS_OUTPUT=$(abspath $(VIRUS_DIR)/cases) \
	  VIRUS_POWER=$(abspath $(VIRUS_DIR)/cases/unknown_instance.tsv) $(VIRUS_OPENROAD) scripts/virus_trace_ir.tcl)
	@echo "virus-trace-ir-cases: every bad case failed"
