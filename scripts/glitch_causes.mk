# Causes of the glitch and clock power

BUILD ?= build
CAUSES_MK := $(lastword $(MAKEFILE_LIST))

# Timed power runs, layout views and the zero-delay virus trace
CAUSES_TIMED_DIR ?= $(BUILD)/timed_power
CAUSES_HANDOFF ?= $(BUILD)/handoff_direct_off
CAUSES_NETLIST ?= $(CAUSES_HANDOFF)/abakan_fme.v
CAUSES_SPEF ?= $(CAUSES_HANDOFF)/abakan_fme_typ.spef
CAUSES_SDC ?= $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/direct_off/6_final.sdc
CAUSES_ZERO_VIRUS_VCD ?= $(CAUSES_HANDOFF)/abakan_fme_virus.vcd
CAUSES_VIRUS_NOTE ?= $(CAUSES_HANDOFF)/abakan_fme_virus.txt
CAUSES_ZERO_VIRUS_POWER ?= $(BUILD)/virus_trace/power/instances.tsv
CAUSES_ZERO_VIRUS_ACTIVITY ?= $(BUILD)/virus_trace/activity.tsv
CAUSES_OUT ?= $(BUILD)/glitch_causes

# Corner, libraries and clock
CAUSES_CORNER = typ_1p20V_25C
CAUSES_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CAUSES_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CAUSES_LIBERTY = $(CAUSES_PLATFORM)/lib/sg13g2_stdcell_$(CAUSES_CORNER).lib \
  $(foreach sram,$(CAUSES_SRAMS),$(CAUSES_PLATFORM)/lib/$(sram)_$(CAUSES_CORNER).lib)
CAUSES_SCOPE = abakan_fme_tb.dut

# Threads: four trace jobs side by side, and two for timing
CAUSES_JOBS = 4
CAUSES_STA_THREADS = 2

CAUSES_SUSTAINED = $(CAUSES_TIMED_DIR)/sustained
CAUSES_VIRUS = $(CAUSES_TIMED_DIR)/virus
CAUSES_INPUTS = $(CAUSES_NETLIST) $(CAUSES_SPEF) $(CAUSES_SDC) $(CAUSES_LIBERTY) \
  $(CAUSES_SUSTAINED)/timed.vcd $(CAUSES_SUSTAINED)/zero.vcd $(CAUSES_SUSTAINED)/timed.log \
  $(CAUSES_SUSTAINED)/timed_activity.tsv $(CAUSES_SUSTAINED)/zero_activity.tsv \
  $(CAUSES_SUSTAINED)/timed_power/instances.tsv $(CAUSES_SUSTAINED)/zero_power/instances.tsv \
  $(CAUSES_VIRUS)/timed.vcd $(CAUSES_VIRUS)/timed_activity.tsv $(CAUSES_VIRUS)/timed_power/instances.tsv \
  $(CAUSES_ZERO_VIRUS_VCD) $(CAUSES_VIRUS_NOTE) $(CAUSES_ZERO_VIRUS_POWER) $(CAUSES_ZERO_VIRUS_ACTIVITY)
CAUSES_NETLIST_ARGS = --netlist $(CAUSES_NETLIST) $(addprefix --liberty ,$(CAUSES_LIBERTY))
CAUSES_SCRIPTS = scripts/glitch_netlist.py scripts/unit_power.py scripts/vcd_activity.py

.PHONY: glitch-causes glitch-causes-case

# Run the steps in a make of this file alone
# The top Makefile's rules also make some of the inputs (the timed runs), so the steps run where no
# other rule can rebuild an input behind them.
CAUSES_SUBMAKE = $(MAKE) --no-print-directory -f $(CAUSES_MK) BUILD=$(BUILD)

glitch-causes:
	@echo "glitch-causes: timed runs in $(CAUSES_TIMED_DIR), netlist $(CAUSES_NETLIST), results in $(CAUSES_OUT)"
	@start=$$(date +%s); $(CAUSES_SUBMAKE) -j $(CAUSES_JOBS) causes-report || exit 1; \
	  echo "glitch-causes: done in $$(( $$(date +%s) - start )) s, report $(CAUSES_OUT)/glitch_causes.txt"

glitch-causes-case:
	@$(CAUSES_SUBMAKE) causes-case

ifeq ($(abspath $(CAUSES_MK)),$(abspath $(firstword $(MAKEFILE_LIST))))

.PHONY: causes-report causes-case
CAUSES_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run a step, log it and keep its run time
# Words: the step's name, the log, the command.
define causes_step
	@mkdir -p $(dir $(2))
	@echo "glitch-causes: $(1), log $(2)"
	@start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); echo "$(1)	$$seconds" > $(2:.log=.seconds); \
	  if [ $$status -ne 0 ]; then tail -n 15 $(2); echo "glitch-causes: $(1) FAILED after $$seconds s"; exit 1; fi; \
	  echo "glitch-causes: $(1) done in $$seconds s"
endef

# The timed power runs and the layout are read, never made here, so a missing input ends in this rule
$(CAUSES_INPUTS):
	@echo "glitch-causes: FAIL input $@ is missing"
	@exit 1

# Clock gate use of the zero-delay traces, with the clock tree power of both runs
$(CAUSES_OUT)/sustained/clock_gate_use.json: $(CAUSES_SUSTAINED)/zero.vcd $(CAUSES_SUSTAINED)/timed.log \
  $(CAUSES_SUSTAINED)/zero_power/instances.tsv $(CAUSES_SUSTAINED)/timed_power/instances.tsv \
  $(CAUSES_NETLIST) scripts/clock_gate_use.py $(CAUSES_SCRIPTS)
	$(call causes_step,sustained clock gates,$(CAUSES_OUT)/logs/sustained_gates.log,python3 scripts/clock_gate_use.py \
	  $(CAUSES_NETLIST_ARGS) --vcd $< --scope $(CAUSES_SCOPE) --window-log $(CAUSES_SUSTAINED)/timed.log \
	  --power zero=$(CAUSES_SUSTAINED)/zero_power/instances.tsv --power timed=$(CAUSES_SUSTAINED)/timed_power/instances.tsv \
	  --output $(dir $@))

$(CAUSES_OUT)/virus/clock_gate_use.json: $(CAUSES_ZERO_VIRUS_VCD) $(CAUSES_VIRUS_NOTE) $(CAUSES_ZERO_VIRUS_POWER) \
  $(CAUSES_VIRUS)/timed_power/instances.tsv $(CAUSES_NETLIST) scripts/clock_gate_use.py $(CAUSES_SCRIPTS)
	$(call causes_step,virus clock gates,$(CAUSES_OUT)/logs/virus_gates.log,python3 scripts/clock_gate_use.py \
	  $(CAUSES_NETLIST_ARGS) --vcd $< --scope $(CAUSES_SCOPE) --window-note $(CAUSES_VIRUS_NOTE) \
	  --power zero=$(CAUSES_ZERO_VIRUS_POWER) --power timed=$(CAUSES_VIRUS)/timed_power/instances.tsv --output $(dir $@))

# Toggles of every net, checked against the activity tables that the power runs read
# Words: the run, the trace (timed or zero), the window option, the activity table.
causes_toggles = $(call causes_step,$(1) $(2) toggles,$(CAUSES_OUT)/logs/$(1)_$(2).log,\
  python3 scripts/glitch_toggles.py $(CAUSES_NETLIST_ARGS) --vcd $< --scope $(CAUSES_SCOPE) $(3) \
  --gate-use $(CAUSES_OUT)/$(1)/clock_gate_use.json --period-ns $(CAUSES_PERIOD) --activity $(4) --output $@)

$(CAUSES_OUT)/sustained/timed_toggles.tsv: $(CAUSES_SUSTAINED)/timed.vcd $(CAUSES_SUSTAINED)/timed_activity.tsv \
  $(CAUSES_OUT)/sustained/clock_gate_use.json scripts/glitch_toggles.py $(CAUSES_SCRIPTS)
	$(call causes_toggles,sustained,timed,--window-log $(CAUSES_SUSTAINED)/timed.log,$(CAUSES_SUSTAINED)/timed_activity.tsv)

$(CAUSES_OUT)/sustained/zero_toggles.tsv: $(CAUSES_SUSTAINED)/zero.vcd $(CAUSES_SUSTAINED)/zero_activity.tsv \
  $(CAUSES_OUT)/sustained/clock_gate_use.json scripts/glitch_toggles.py $(CAUSES_SCRIPTS)
	$(call causes_toggles,sustained,zero,--window-log $(CAUSES_SUSTAINED)/timed.log,$(CAUSES_SUSTAINED)/zero_activity.tsv)

$(CAUSES_OUT)/virus/timed_toggles.tsv: $(CAUSES_VIRUS)/timed.vcd $(CAUSES_VIRUS)/timed_activity.tsv \
  $(CAUSES_OUT)/virus/clock_gate_use.json scripts/glitch_toggles.py $(CAUSES_SCRIPTS)
	$(call causes_toggles,virus,timed,--window-note $(CAUSES_VIRUS_NOTE),$(CAUSES_VIRUS)/timed_activity.tsv)

$(CAUSES_OUT)/virus/zero_toggles.tsv: $(CAUSES_ZERO_VIRUS_VCD) $(CAUSES_ZERO_VIRUS_ACTIVITY) \
  $(CAUSES_OUT)/virus/clock_gate_use.json scripts/glitch_toggles.py $(CAUSES_SCRIPTS)
	$(call causes_toggles,virus,zero,--window-note $(CAUSES_VIRUS_NOTE),$(CAUSES_ZERO_VIRUS_ACTIVITY))

# Ranked nets, cells, stages and glitch origins
CAUSES_TOGGLES = $(foreach run,sustained virus,$(foreach trace,timed zero,$(CAUSES_OUT)/$(run)/$(trace)_toggles.tsv))
$(CAUSES_OUT)/analysis.json: $(CAUSES_TOGGLES) scripts/glitch_causes.py $(CAUSES_SCRIPTS)
	$(call causes_step,analysis,$(CAUSES_OUT)/logs/analysis.log,python3 scripts/glitch_causes.py analyse $(CAUSES_NETLIST_ARGS) \
	  --run sustained:$(CAUSES_OUT)/sustained/timed_toggles.tsv:$(CAUSES_OUT)/sustained/zero_toggles.tsv:$(CAUSES_SUSTAINED)/timed_power/instances.tsv:$(CAUSES_SUSTAINED)/zero_power/instances.tsv \
	  --run virus:$(CAUSES_OUT)/virus/timed_toggles.tsv:$(CAUSES_OUT)/virus/zero_toggles.tsv:$(CAUSES_VIRUS)/timed_power/instances.tsv:$(CAUSES_ZERO_VIRUS_POWER) \
	  --output $(CAUSES_OUT))
	@grep -E '^glitch_causes: (sustained|virus|[0-9])' $(CAUSES_OUT)/logs/analysis.log

# Arrival windows at the origins' inputs
$(CAUSES_OUT)/arrivals.tsv: $(CAUSES_OUT)/analysis.json scripts/glitch_arrivals.tcl $(CAUSES_SPEF) $(CAUSES_SDC)
	$(call causes_step,arrival windows,$(CAUSES_OUT)/logs/arrivals.log,env CAUSES_ARRIVALS=$(abspath $@) \
	  CAUSES_CORNER=$(CAUSES_CORNER) CAUSES_PLATFORM=$(CAUSES_PLATFORM) CAUSES_MACROS="$(CAUSES_SRAMS)" \
	  CAUSES_NETLIST=$(CAUSES_NETLIST) CAUSES_SPEF=$(CAUSES_SPEF) CAUSES_SDC=$(CAUSES_SDC) \
	  CAUSES_PINS=$(CAUSES_OUT)/origin_pins.txt sta -no_init -no_splash -threads $(CAUSES_STA_THREADS) -exit scripts/glitch_arrivals.tcl)
	@grep '^arrivals: wrote' $(CAUSES_OUT)/logs/arrivals.log

# Report
$(CAUSES_OUT)/glitch_causes.txt: $(CAUSES_OUT)/analysis.json $(CAUSES_OUT)/arrivals.tsv \
  $(CAUSES_OUT)/sustained/clock_gate_use.json $(CAUSES_OUT)/virus/clock_gate_use.json scripts/glitch_causes.py
	$(call causes_step,report,$(CAUSES_OUT)/logs/report.log,python3 scripts/glitch_causes.py report \
	  --analysis $(CAUSES_OUT)/analysis.json --arrivals $(CAUSES_OUT)/arrivals.tsv \
	  --gate-use sustained=$(CAUSES_OUT)/sustained/clock_gate_use.json --gate-use virus=$(CAUSES_OUT)/virus/clock_gate_use.json \
	  --output $(CAUSES_OUT))

causes-report: $(CAUSES_OUT)/glitch_causes.txt

# A zero-delay trace cut inside the window must stop the clock gate count
CAUSES_CASE = $(CAUSES_OUT)/case
CAUSES_CASE_STOP_NS = 45700
causes-case: $(CAUSES_SUSTAINED)/zero.vcd $(CAUSES_SUSTAINED)/timed.log $(CAUSES_SUSTAINED)/zero_power/instances.tsv \
  $(CAUSES_NETLIST) $(CAUSES_LIBERTY)
	@rm -rf $(CAUSES_CASE)
	@mkdir -p $(CAUSES_CASE)
	@awk -v stop_ps=$(CAUSES_CASE_STOP_NS)000 -f tests/cases/glitch_causes_truncated_trace.awk $< > $(CAUSES_CASE)/truncated.vcd
	@echo "glitch-causes-case: $(CAUSES_CASE)/truncated.vcd holds $$(wc -l < $(CAUSES_CASE)/truncated.vcd) of $$(wc -l < $<) lines," \
	  "cut inside the time line after $(CAUSES_CASE_STOP_NS) ns"
	@if python3 scripts/clock_gate_use.py $(CAUSES_NETLIST_ARGS) --vcd $(CAUSES_CASE)/truncated.vcd --scope $(CAUSES_SCOPE) \
	  --window-log $(CAUSES_SUSTAINED)/timed.log --power zero=$(CAUSES_SUSTAINED)/zero_power/instances.tsv \
	  --output $(CAUSES_CASE)/gates > $(CAUSES_CASE)/gates.log 2>&1; then \
	  echo "glitch-causes-case: the clock gate count passed on the truncated trace, but must fail"; exit 1; fi
	@grep -E 'FAIL.*(cut short|does not cover)' $(CAUSES_CASE)/gates.log || { tail -n 3 $(CAUSES_CASE)/gates.log; \
	  echo "glitch-causes-case: the count failed for another reason"; exit 1; }
	@test ! -e $(CAUSES_CASE)/gates/clock_gate_use.json || { echo "glitch-causes-case: a result was written"; exit 1; }
	@echo "glitch-causes-case: the truncated trace failed, as it must"

endif
