# Timed power with poppy

# Layout, its hand-off views and the zero-delay runs of the same layout
TIMED_LAYOUT ?= $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/direct_off
TIMED_HANDOFF ?= $(BUILD)/handoff_direct_off
TIMED_SIGNOFF ?= $(BUILD)/signoff/abakan_fme_eco
TIMED_ZERO_VIRUS ?= $(BUILD)/virus_trace
TIMED_DIR ?= $(BUILD)/timed_power
TIMED_NETLIST = $(TIMED_HANDOFF)/abakan_fme.v
TIMED_SPEF = $(TIMED_HANDOFF)/abakan_fme_typ.spef
TIMED_VIRUS_NOTE = $(TIMED_HANDOFF)/abakan_fme_virus.txt

# Corner, libraries and models
TIMED_CORNER = typ_1p20V_25C
TIMED_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TIMED_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TIMED_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TIMED_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TIMED_SRAM_FILES = $(foreach sram,$(TIMED_SRAMS),$(TIMED_SRAM_MODELS)/$(sram).v)
TIMED_MODELS = $(TIMED_CELL_MODELS)/sg13g2_stdcell.v $(TIMED_SRAM_FILES)
TIMED_SCOPE = abakan_fme_tb.dut

# Sustained window: one MB from the result that opens sign-off's sustained window
# Sign-off's window starts after ten results, which is at the eleventh result that the trace
# module counts.
TIMED_SUSTAINED_RESULT = 11
TIMED_MB_CYCLES = 455
TIMED_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TIMED_SUSTAINED_FROM := $(shell sed -n 's/^from_ns *= *\([0-9.]*\)/\1/p' signoff/abakan_fme_sustained.toml)
TIMED_SUSTAINED_TO := $(shell python3 -c 'print(round($(or $(TIMED_SUSTAINED_FROM),0) + $(TIMED_MB_CYCLES) * $(TIMED_PERIOD)))')

# Threads: two simulations side by side at two each, and two for the power steps
TIMED_SIM_THREADS = 2
TIMED_STA_THREADS = 2
TIMED_OPENROAD = openroad -no_splash -no_init -threads $(TIMED_STA_THREADS) -exit

# Simulator and its options
# The kit's cell models are read without FUNCTIONAL, so that their specify blocks and the SRAM
# models' timed branch stay in. Delays come from the typical field of the SDF triples, and the
# wire delays to the block's own ports act too.
TIMED_SIM = poppy sim -f $(abspath $(TIMED_DIR))/files.f --top abakan_fme_tb --timescale 1ns/1ps \
  --threads $(TIMED_SIM_THREADS) -sdf_port_wires
timed_sdf_option = -sdf typ:$(TIMED_SCOPE)=$(1)

# Settings of the power and drop scripts
TIMED_VIRUS_SETTINGS = VIRUS_PLATFORM=$(TIMED_PLATFORM) VIRUS_MACROS="$(TIMED_SRAMS)" \
  VIRUS_DEF=$(abspath $(TIMED_LAYOUT))/6_final.def
TIMED_POWER_SETTINGS = $(TIMED_VIRUS_SETTINGS) VIRUS_CORNER=$(TIMED_CORNER) \
  VIRUS_RULES=$(TIMED_PLATFORM)/rcx_patterns.rules VIRUS_SDC=constraints/abakan_fme_func.sdc VIRUS_MIN_ANNOTATED=95
TIMED_IR_SETTINGS = $(TIMED_VIRUS_SETTINGS) VIRUS_SUPPLY_V=1.2 VIRUS_NETS="VDD VSS" VIRUS_TAPS=5 VIRUS_TAP_LAYER=TopMetal2
TIMED_MARGIN = 1.25


.PHONY: timed-power timed-power-cases timed-sdf timed-virus timed-sustained timed-report

# Run a step, log it and keep its run time
# Words: the step's name, the log, the command.
define timed_step
	@mkdir -p $(dir $(2))
	@echo "timed-power: $(1), log $(2)"
	@start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); echo "$(1)	$$seconds" > $(2:.log=.seconds); \
	  if [ $$status -ne 0 ]; then tail -n 15 $(2); echo "timed-power: $(1) failed after $$seconds s"; exit 1; fi; \
	  echo "timed-power: $(1) done in $$seconds s"
endef

# The layout's files and the zero-delay runs are read, never made here, so they are checked in the
# recipes rather than listed as prerequisites, which would let the layout's own rules rebuild them.
# The hand-off files get a rule of their own only where the hand-off rules don't make them, since
# this rule would otherwise replace the hand-off's own when the views are built into that folder.
ifneq ($(abspath $(TIMED_HANDOFF)),$(abspath $(HANDOFF_DIR)))
$(TIMED_NETLIST) $(TIMED_SPEF) $(TIMED_VIRUS_NOTE):
	@echo "timed-power: $@ is missing; build the changed layout's hand-off views first"
	@exit 1
endif
timed_need = @for file in $(1); do test -f $$file || { echo "timed-power: $$file is missing"; exit 1; }; done

# Delays at the power corner
# The timing tool writes each SRAM check once per bus bit, and the simulator applies none of those
# to the SRAM models' checks on whole buses, which then keep their 1 ns defaults. It also applies
# no entry whose conditions differ from the model's, as the Liberty's A_RW_ACCESS on A_BM and its
# condition on the data pin of A_REN and A_WEN do. The checks are therefore rewritten per bus,
# with the worst bit's value and the model's own condition.
$(TIMED_DIR)/sdf/abakan_fme.sdf: $(TIMED_NETLIST) $(TIMED_SPEF) scripts/timed_sdf.tcl tools/timed_sdf_checks.py
	$(call timed_need,$(TIMED_LAYOUT)/6_final.sdc)
	$(call timed_step,sdf,$(TIMED_DIR)/sdf/sdf.log,TIMED_OUTPUT=$(abspath $(TIMED_DIR))/sdf TIMED_CORNER=$(TIMED_CORNER) \
	  TIMED_PLATFORM=$(TIMED_PLATFORM) TIMED_MACROS="$(TIMED_SRAMS)" TIMED_NETLIST=$(TIMED_NETLIST) TIMED_TOP=abakan_fme \
	  TIMED_SPEF=$(TIMED_SPEF) TIMED_SDC=$(TIMED_LAYOUT)/6_final.sdc \
	  sta -no_init -no_splash -threads $(TIMED_STA_THREADS) -exit scripts/timed_sdf.tcl)
	@grep -E '^sdf:|unannotated' $(TIMED_DIR)/sdf/sdf.log
	$(call timed_step,SRAM checks per bus,$(TIMED_DIR)/sdf/sram_checks.log,python3 tools/timed_sdf_checks.py \
	  --sdf $(TIMED_DIR)/sdf/abakan_fme_bits.sdf --models $(TIMED_SRAM_FILES) --output $@ --table $(TIMED_DIR)/sdf/sram_checks.tsv)
	@grep -v ': reading' $(TIMED_DIR)/sdf/sram_checks.log

timed-sdf: $(TIMED_DIR)/sdf/abakan_fme.sdf

# Source list of the timed bench
TIMED_BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
TIMED_BENCH_INC := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["inc"])')
$(TIMED_DIR)/files.f: design.json $(TIMED_NETLIST)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(addprefix +incdir+,$(abspath $(TIMED_BENCH_INC))) $(abspath $(TIMED_BENCH_FILES) scripts/timed_trace.sv) \
	  $(abspath $(TIMED_NETLIST)) $(TIMED_MODELS) $(TIMED_CELL_MODELS)/sg13g2_udp.v \
	  $(TIMED_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $@

# Timed run with its trace
# Words: the run's folder, the bench arguments, window start, window end, the SDF.
define timed_run
	$(call timed_step,$(notdir $(1)) timed run,$(1)/timed.log,$(TIMED_SIM) $(call timed_sdf_option,$(abspath $(5))) \
	  -tchk_report $(abspath $(1))/violations.tsv $(2) +period_ns=$(TIMED_PERIOD) \
	  +trace_from_ns=$(3) +trace_to_ns=$(4) +trace_file=$(abspath $(1))/timed.vcd)
	@grep -E '^(trace:|BENCH|Summary|\[tchk\])' $(1)/timed.log
endef

# Violation classes, with the scan crossings read from the netlist
TIMED_VIOLATIONS_CLASSES = python3 tools/timed_violations.py --liberty $(TIMED_PLATFORM)/lib/sg13g2_stdcell_$(TIMED_CORNER).lib \
  $(foreach sram,$(TIMED_SRAMS),--liberty $(TIMED_PLATFORM)/lib/$(sram)_$(TIMED_CORNER).lib)
TIMED_VIOLATIONS = $(TIMED_VIOLATIONS_CLASSES) --netlist $(TIMED_NETLIST)

# Annotation, outcome and violation checks of a timed run
# The trace is used only through the record of these checks, so a failed check stops every step
# after it, and is repeated without a new run.
# Words: the run's folder, window start, window end, the SDF, the run check's options.
define timed_checks
	@rm -f $@
	@python3 tools/timed_check.py annotation --log $(1)/timed.log --sdf $(4) --netlist $(TIMED_NETLIST) \
	  --models $(TIMED_MODELS) --scope $(TIMED_SCOPE) > $@.part || { cat $@.part; exit 1; }
	@python3 tools/timed_check.py run --log $(1)/timed.log --start-ns $(2) --end-ns $(3) --period-ns $(TIMED_PERIOD) \
	  $(5) >> $@.part || { cat $@.part; exit 1; }
	@$(TIMED_VIOLATIONS) --violations $(1)/violations.tsv --log $(1)/timed.log --scope $(TIMED_SCOPE) \
	  >> $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@
endef

TIMED_CHECK_TOOLS = tools/timed_check.py tools/timed_sdf_checks.py tools/timed_violations.py scripts/unit_power.py

# Virus window of the zero-delay trace, which sign-off's power reads
TIMED_VIRUS_WINDOW = $(shell sed -n 's/^scope [^,]*, window \([-0-9.]*\) to \([-0-9.]*\) ns.*/\1 \2/p' $(TIMED_VIRUS_NOTE) 2>/dev/null)
TIMED_VIRUS_FROM = $(word 1,$(TIMED_VIRUS_WINDOW))
TIMED_VIRUS_TO = $(word 2,$(TIMED_VIRUS_WINDOW))

$(TIMED_DIR)/virus/timed.vcd: $(TIMED_DIR)/sdf/abakan_fme.sdf $(TIMED_DIR)/files.f $(TIMED_VIRUS_NOTE) scripts/timed_trace.sv
	@test -n "$(TIMED_VIRUS_TO)" || { echo "timed-power: no window in $(TIMED_VIRUS_NOTE)"; exit 1; }
	@rm -f $@
	$(call timed_run,$(TIMED_DIR)/virus,+test=virus,$(TIMED_VIRUS_FROM),$(TIMED_VIRUS_TO),$<)

$(TIMED_DIR)/virus/timed.checked: $(TIMED_DIR)/virus/timed.vcd $(TIMED_CHECK_TOOLS)
	$(call timed_checks,$(TIMED_DIR)/virus,$(TIMED_VIRUS_FROM),$(TIMED_VIRUS_TO),$(TIMED_DIR)/sdf/abakan_fme.sdf,--phase virus_half)

$(TIMED_DIR)/sustained/timed.vcd: $(TIMED_DIR)/sdf/abakan_fme.sdf $(TIMED_DIR)/files.f scripts/timed_trace.sv
	@test -n "$(TIMED_SUSTAINED_FROM)" || { echo "timed-power: no from_ns in signoff/abakan_fme_sustained.toml"; exit 1; }
	@rm -f $@
	$(call timed_run,$(TIMED_DIR)/sustained,+test=workload,$(TIMED_SUSTAINED_FROM),$(TIMED_SUSTAINED_TO),$<)

$(TIMED_DIR)/sustained/timed.checked: $(TIMED_DIR)/sustained/timed.vcd $(TIMED_CHECK_TOOLS)
	$(call timed_checks,$(TIMED_DIR)/sustained,$(TIMED_SUSTAINED_FROM),$(TIMED_SUSTAINED_TO),$(TIMED_DIR)/sdf/abakan_fme.sdf,\
	  --result $(TIMED_SUSTAINED_RESULT))

# Zero-delay traces of the sustained window and of idle cycles
# The zero-delay run uses the same simulator, bench and seed as the timed run, with every specify
# block off, so that both traces carry the same data. The idle window lies in the 200 cycles that
# the bench waits after the row's last result, with no beat and no slot, from 20 to 180 cycles
# after that result.
TIMED_ZERO_SIM = $(TIMED_SIM) -nospecify +define+FUNCTIONAL
TIMED_LAST_RESULT = 120
TIMED_IDLE_FROM_CYCLES = 20
TIMED_IDLE_TO_CYCLES = 180

$(TIMED_DIR)/sustained/zero.vcd: $(TIMED_DIR)/files.f scripts/timed_trace.sv
	@rm -f $@
	$(call timed_step,sustained zero-delay run,$(TIMED_DIR)/sustained/zero.log,$(TIMED_ZERO_SIM) +test=workload \
	  +period_ns=$(TIMED_PERIOD) +trace_from_ns=$(TIMED_SUSTAINED_FROM) +trace_to_ns=$(TIMED_SUSTAINED_TO) +trace_file=$(abspath $@))
	@grep -E '^(trace:|BENCH)' $(TIMED_DIR)/sustained/zero.log
	@grep -q '^BENCH PASS' $(TIMED_DIR)/sustained/zero.log && grep -q '^trace: window ends' $(TIMED_DIR)/sustained/zero.log \
	  || { rm -f $@; echo "timed-power: the zero-delay run did not pass or ended before the window's end"; exit 1; }

$(TIMED_DIR)/idle/window.txt: $(TIMED_DIR)/sustained/zero.vcd
	@mkdir -p $(dir $@)
	@last=$$(sed -n 's/^FIGURE result_ns $(TIMED_LAST_RESULT) \([0-9.]*\)$$/\1/p' $(TIMED_DIR)/sustained/zero.log); \
	  test -n "$$last" || { echo "timed-power: no result $(TIMED_LAST_RESULT) in $(TIMED_DIR)/sustained/zero.log"; exit 1; }; \
	  python3 -c "print(round($$last + $(TIMED_IDLE_FROM_CYCLES) * $(TIMED_PERIOD), 3), round($$last + $(TIMED_IDLE_TO_CYCLES) * $(TIMED_PERIOD), 3))" > $@
	@echo "timed-power: idle window $$(cat $@) ns, after result $(TIMED_LAST_RESULT)"

TIMED_IDLE_FROM = $(word 1,$(shell cat $(TIMED_DIR)/idle/window.txt 2>/dev/null))
TIMED_IDLE_TO = $(word 2,$(shell cat $(TIMED_DIR)/idle/window.txt 2>/dev/null))

$(TIMED_DIR)/idle/zero.vcd: $(TIMED_DIR)/idle/window.txt
	@rm -f $@
	$(call timed_step,idle zero-delay run,$(TIMED_DIR)/idle/zero.log,$(TIMED_ZERO_SIM) +test=workload \
	  +period_ns=$(TIMED_PERIOD) +trace_from_ns=$(TIMED_IDLE_FROM) +trace_to_ns=$(TIMED_IDLE_TO) +trace_file=$(abspath $@))
	@grep -E '^(trace:|BENCH)' $(TIMED_DIR)/idle/zero.log
	@grep -q '^BENCH PASS' $(TIMED_DIR)/idle/zero.log && grep -q '^trace: window ends' $(TIMED_DIR)/idle/zero.log \
	  || { rm -f $@; echo "timed-power: the idle run did not pass or ended before the window's end"; exit 1; }

# Both sustained traces must carry the same data
$(TIMED_DIR)/sustained/match.txt: $(TIMED_DIR)/sustained/timed_activity.tsv $(TIMED_DIR)/sustained/zero_activity.tsv scripts/trace_match.py
	python3 scripts/trace_match.py --timed $(word 1,$^) --zero $(word 2,$^) --window-ns $(TIMED_SUSTAINED_FROM) $(TIMED_SUSTAINED_TO) > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# Activity, power and drop of each trace
# Words: the run's folder, the trace's name (timed or zero), window start, window end.
define timed_activity
	$(call timed_step,$(notdir $(1)) $(2) activity,$(1)/$(2)_activity.log,python3 scripts/vcd_activity.py \
	  --vcd $(1)/$(2).vcd --scope $(TIMED_SCOPE) --start-ns $(3) --end-ns $(4) --output $(1)/$(2)_activity.tsv)
	@grep '^activity: [0-9]' $(1)/$(2)_activity.log
endef

define timed_power
	@rm -rf $(1)/$(2)_power
	@mkdir -p $(1)/$(2)_power
	$(call timed_step,$(notdir $(1)) $(2) power,$(1)/$(2)_power/power.log,env $(TIMED_POWER_SETTINGS) \
	  VIRUS_ACTIVITY=$(abspath $(1))/$(2)_activity.tsv VIRUS_OUTPUT=$(abspath $(1))/$(2)_power $(TIMED_OPENROAD) \
	  scripts/virus_trace_power.tcl)
	@grep -E '^power: (activity|wrote)' $(1)/$(2)_power/power.log
endef

$(TIMED_DIR)/virus/timed_activity.tsv: $(TIMED_DIR)/virus/timed.checked scripts/vcd_activity.py
	$(call timed_activity,$(TIMED_DIR)/virus,timed,$(TIMED_VIRUS_FROM),$(TIMED_VIRUS_TO))

$(TIMED_DIR)/sustained/timed_activity.tsv: $(TIMED_DIR)/sustained/timed.checked scripts/vcd_activity.py
	$(call timed_activity,$(TIMED_DIR)/sustained,timed,$(TIMED_SUSTAINED_FROM),$(TIMED_SUSTAINED_TO))

$(TIMED_DIR)/sustained/zero_activity.tsv: $(TIMED_DIR)/sustained/zero.vcd scripts/vcd_activity.py
	$(call timed_activity,$(TIMED_DIR)/sustained,zero,$(TIMED_SUSTAINED_FROM),$(TIMED_SUSTAINED_TO))

$(TIMED_DIR)/idle/zero_activity.tsv: $(TIMED_DIR)/idle/zero.vcd scripts/vcd_activity.py
	$(call timed_activity,$(TIMED_DIR)/idle,zero,$(TIMED_IDLE_FROM),$(TIMED_IDLE_TO))

$(TIMED_DIR)/idle/zero_power/instances.tsv: $(TIMED_DIR)/idle/zero_activity.tsv scripts/virus_trace_power.tcl
	$(call timed_need,$(TIMED_LAYOUT)/6_final.def)
	$(call timed_power,$(TIMED_DIR)/idle,zero)

$(TIMED_DIR)/virus/timed_power/instances.tsv: $(TIMED_DIR)/virus/timed_activity.tsv scripts/virus_trace_power.tcl
	$(call timed_need,$(TIMED_LAYOUT)/6_final.def)
	$(call timed_power,$(TIMED_DIR)/virus,timed)

$(TIMED_DIR)/sustained/%_power/instances.tsv: $(TIMED_DIR)/sustained/%_activity.tsv scripts/virus_trace_power.tcl
	$(call timed_need,$(TIMED_LAYOUT)/6_final.def)
	$(call timed_power,$(TIMED_DIR)/sustained,$*)

# Static drop at the timed virus power and at the margin above it
$(TIMED_DIR)/ir/margin.tsv: $(TIMED_DIR)/virus/timed_power/instances.tsv
	@mkdir -p $(dir $@)
	awk -F '\t' -v OFS='\t' 'NR > 1 {$$6 = $$6 * $(TIMED_MARGIN)} {print}' $< > $@

$(TIMED_DIR)/ir/%/drop.tsv: $(TIMED_DIR)/ir/%.tsv scripts/virus_trace_ir.tcl
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	$(call timed_step,drop at $* power,$(dir $@)ir.log,env $(TIMED_IR_SETTINGS) VIRUS_POWER=$(abspath $<) \
	  VIRUS_OUTPUT=$(abspath $(dir $@)) $(TIMED_OPENROAD) scripts/virus_trace_ir.tcl)
	@grep -E '^ir: .* worst drop' $(dir $@)ir.log

$(TIMED_DIR)/ir/virus.tsv: $(TIMED_DIR)/virus/timed_power/instances.tsv
	@mkdir -p $(dir $@)
	cp $< $@

# Power per unit: timed runs, zero-delay traces and sign-off's virus power
# Sign-off's sustained figure is of 100 MBs, not of the one MB here, so only its virus column is used.
TIMED_UNIT_POWER = python3 scripts/unit_power.py --netlist $(TIMED_NETLIST) \
  --liberty $(TIMED_PLATFORM)/lib/sg13g2_stdcell_$(TIMED_CORNER).lib \
  $(foreach sram,$(TIMED_SRAMS),--liberty $(TIMED_PLATFORM)/lib/$(sram)_$(TIMED_CORNER).lib)
$(TIMED_DIR)/units/timed.json: $(TIMED_DIR)/virus/timed_power/instances.tsv $(TIMED_DIR)/sustained/timed_power/instances.tsv \
  scripts/unit_power.py
	$(call timed_step,units with glitches,$(TIMED_DIR)/units/timed.log,$(TIMED_UNIT_POWER) --virus $(word 1,$^) \
	  --sustained $(word 2,$^) --json $@)

$(TIMED_DIR)/units/idle.json: $(TIMED_DIR)/idle/zero_power/instances.tsv scripts/unit_power.py
	$(call timed_step,units of the idle cycles,$(TIMED_DIR)/units/idle.log,$(TIMED_UNIT_POWER) \
	  --virus $< --sustained $< --json $@)

$(TIMED_DIR)/units/zero.json: $(TIMED_DIR)/sustained/zero_power/instances.tsv scripts/unit_power.py
	$(call timed_need,$(TIMED_ZERO_VIRUS)/power/instances.tsv $(TIMED_ZERO_VIRUS)/power/power.json $(TIMED_ZERO_VIRUS)/activity.tsv)
	$(call timed_step,units of the zero-delay traces,$(TIMED_DIR)/units/zero.log,$(TIMED_UNIT_POWER) \
	  --virus $(TIMED_ZERO_VIRUS)/power/instances.tsv --sustained $< --json $@)

$(TIMED_DIR)/units/signoff.json: $(TIMED_DIR)/sustained/zero_power/instances.tsv scripts/unit_power.py
	$(call timed_need,$(TIMED_SIGNOFF)/power/instances.tsv $(TIMED_SIGNOFF)/power/power.tcl \
	  $(TIMED_SIGNOFF)/ir/VDD.voltage.csv $(TIMED_SIGNOFF)/ir/VSS.voltage.csv)
	$(call timed_step,units of sign-off's virus power,$(TIMED_DIR)/units/signoff.log,$(TIMED_UNIT_POWER) \
	  --virus $(TIMED_SIGNOFF)/power/instances.tsv --sustained $< --json $@)

# Report
TIMED_REPORT_INPUTS = $(addprefix $(TIMED_DIR)/units/,timed.json zero.json signoff.json) \
  $(TIMED_DIR)/ir/virus/drop.tsv $(TIMED_DIR)/ir/margin/drop.tsv tools/timed_report.py
$(TIMED_DIR)/timed_power.rst: $(TIMED_REPORT_INPUTS)
	@python3 tools/timed_report.py --folder $(TIMED_DIR) --signoff $(TIMED_SIGNOFF) \
	  --zero-virus $(TIMED_ZERO_VIRUS)/power/power.json --zero-virus-activity $(TIMED_ZERO_VIRUS)/activity.tsv --limits signoff/abakan_fme.limits.toml \
	  --margin $(TIMED_MARGIN) --supply-v 1.2 --virus-window "$(TIMED_VIRUS_FROM) $(TIMED_VIRUS_TO)" \
	  --sustained-window "$(TIMED_SUSTAINED_FROM) $(TIMED_SUSTAINED_TO)" --sustained-result $(TIMED_SUSTAINED_RESULT) --output $@

timed-virus: $(TIMED_DIR)/virus/timed_power/instances.tsv
timed-sustained: $(TIMED_DIR)/sustained/timed_power/instances.tsv $(TIMED_DIR)/sustained/zero_power/instances.tsv
timed-report: $(TIMED_DIR)/timed_power.rst

timed-power:
	@echo "timed-power: layout $(TIMED_LAYOUT), virus window $(TIMED_VIRUS_FROM) to $(TIMED_VIRUS_TO) ns,\
	  sustained window $(TIMED_SUSTAINED_FROM) to $(TIMED_SUSTAINED_TO) ns"
	@$(MAKE) --no-print-directory timed-sdf
	@$(MAKE) --no-print-directory -j 3 $(TIMED_DIR)/virus/timed.checked $(TIMED_DIR)/sustained/timed.checked $(TIMED_DIR)/sustained/zero.vcd
	@$(MAKE) --no-print-directory $(TIMED_DIR)/idle/zero.vcd
	@$(MAKE) --no-print-directory timed-virus timed-sustained $(TIMED_DIR)/units/idle.json
	@$(MAKE) --no-print-directory $(TIMED_DIR)/sustained/match.txt
	@$(MAKE) --no-print-directory timed-report

# Each bad input must stop the timed run or its checks
# Words: the case's name, the command.
define timed_case
	@echo "== $(1)"
	@if $(2) > $(TIMED_DIR)/cases/$(1).log 2>&1; then echo "$(1): passed, but must fail"; exit 1; fi
	@grep -E 'FAIL|error' $(TIMED_DIR)/cases/$(1).log | head -n 2
endef
TIMED_CASE_STOP_NS = 25000

timed-power-cases: $(TIMED_DIR)/sdf/abakan_fme.sdf $(TIMED_DIR)/files.f
	@rm -rf $(TIMED_DIR)/cases
	@mkdir -p $(TIMED_DIR)/cases
	@echo "timed-power-cases: a missing SDF, a run without one, an SDF without some cells, SRAM checks per bit, an SRAM"\
	  "check on a pin without one, one SRAM check left out, and a run stopped inside the window"
	$(call timed_case,sdf_missing,$(TIMED_SIM) $(call timed_sdf_option,$(abspath $(TIMED_DIR))/cases/missing.sdf) \
	  -timeout 1000000 +test=virus)
	@$(TIMED_SIM) -timeout 1000000 +test=virus > $(TIMED_DIR)/cases/sdf_not_given_run.log 2>&1 || true
	$(call timed_case,sdf_not_given,python3 tools/timed_check.py annotation --log $(TIMED_DIR)/cases/sdf_not_given_run.log \
	  --sdf $< --netlist $(TIMED_NETLIST) --models $(TIMED_MODELS) --scope $(TIMED_SCOPE))
	@awk '/^ \(CELL/ {skip = (++cells % 500 == 0)} /^\)$$/ {skip = 0} !skip {print}' \
	  $< > $(TIMED_DIR)/cases/partial.sdf
	@echo "timed-power-cases: partial.sdf holds $$(grep -c '^ (CELL' $(TIMED_DIR)/cases/partial.sdf) of $$(grep -c '^ (CELL' $<) cells"
	@$(TIMED_SIM) $(call timed_sdf_option,$(abspath $(TIMED_DIR))/cases/partial.sdf) -timeout 1000000 +test=virus \
	  > $(TIMED_DIR)/cases/sdf_partial_run.log 2>&1 || true
	$(call timed_case,sdf_partial,python3 tools/timed_check.py annotation --log $(TIMED_DIR)/cases/sdf_partial_run.log \
	  --sdf $(TIMED_DIR)/cases/partial.sdf --netlist $(TIMED_NETLIST) --models $(TIMED_MODELS) --scope $(TIMED_SCOPE))
	@$(TIMED_SIM) $(call timed_sdf_option,$(abspath $(TIMED_DIR))/sdf/abakan_fme_bits.sdf) -timeout 1000000 +test=virus \
	  > $(TIMED_DIR)/cases/sram_per_bit_run.log 2>&1 || true
	$(call timed_case,sram_per_bit,python3 tools/timed_check.py annotation --log $(TIMED_DIR)/cases/sram_per_bit_run.log \
	  --sdf $(TIMED_DIR)/sdf/abakan_fme_bits.sdf --netlist $(TIMED_NETLIST) --models $(TIMED_MODELS) --scope $(TIMED_SCOPE))
	@awk '!done && sub(/\(posedge A_DIN\[0\]\)\)/, "(posedge A_DOUT[0]))") {done = 1} {print}' \
	  $(TIMED_DIR)/sdf/abakan_fme_bits.sdf > $(TIMED_DIR)/cases/sram_unmatched_bits.sdf
	$(call timed_case,sram_bus_unmatched,python3 tools/timed_sdf_checks.py --sdf $(TIMED_DIR)/cases/sram_unmatched_bits.sdf \
	  --models $(TIMED_SRAM_FILES) --output $(TIMED_DIR)/cases/sram_unmatched.sdf --table $(TIMED_DIR)/cases/sram_unmatched.tsv)
	@awk '!done && /\(HOLD \(posedge A_DIN\)/ {done = 1; next} {print}' $< > $(TIMED_DIR)/cases/sram_missing.sdf
	@$(TIMED_SIM) $(call timed_sdf_option,$(abspath $(TIMED_DIR))/cases/sram_missing.sdf) -timeout 1000000 +test=virus \
	  > $(TIMED_DIR)/cases/sram_missing_run.log 2>&1 || true
	$(call timed_case,sram_check_missing,python3 tools/timed_check.py annotation --log $(TIMED_DIR)/cases/sram_missing_run.log \
	  --sdf $(TIMED_DIR)/cases/sram_missing.sdf --netlist $(TIMED_NETLIST) --models $(TIMED_MODELS) --scope $(TIMED_SCOPE))
	@$(TIMED_SIM) $(call timed_sdf_option,$(abspath $<)) -timeout $(TIMED_CASE_STOP_NS)000 +test=virus \
	  +period_ns=$(TIMED_PERIOD) +trace_from_ns=$(TIMED_VIRUS_FROM) +trace_to_ns=$(TIMED_VIRUS_TO) \
	  +trace_file=$(abspath $(TIMED_DIR))/cases/stopped.vcd > $(TIMED_DIR)/cases/stopped_run.log 2>&1 || true
	$(call timed_case,run_stopped,python3 tools/timed_check.py run --log $(TIMED_DIR)/cases/stopped_run.log \
	  --start-ns $(TIMED_VIRUS_FROM) --end-ns $(TIMED_VIRUS_TO) --phase virus_half)
	$(call timed_case,trace_stopped,python3 scripts/vcd_activity.py --vcd $(TIMED_DIR)/cases/stopped.vcd \
	  --scope $(TIMED_SCOPE) --start-ns $(TIMED_VIRUS_FROM) --end-ns $(TIMED_VIRUS_TO) --output $(TIMED_DIR)/cases/stopped.tsv)
	@$(MAKE) --no-print-directory timed-violations-case
	@echo "timed-power-cases: every bad case failed"

# Violation report with one row of no explained cause, and netlists that break the scan walk
# The case's last row is that row, so the report without it must pass. Its u_apb.write_hold row is
# explained only where that flop takes scan data from the other clock, as in release 1.5's netlist.
# The edited netlists give u_apb.write_hold a CLK from a port that is no clock, and an SCD that no
# cell drives, and each must stop the check.
TIMED_VIOLATIONS_CASE = tests/cases/timed_violations_unexplained.tsv
TIMED_VIOLATIONS_UNCLOCKED = tests/cases/timed_violations_unclocked.sed
TIMED_VIOLATIONS_UNDRIVEN = tests/cases/timed_violations_scan_undriven.sed
TIMED_VIOLATIONS_EXPLAINED = $(TIMED_DIR)/cases/violations_explained.tsv
.PHONY: timed-violations-case
timed-violations-case:
	@mkdir -p $(TIMED_DIR)/cases
	@sed '$$d' $(TIMED_VIOLATIONS_CASE) > $(TIMED_VIOLATIONS_EXPLAINED)
	@$(TIMED_VIOLATIONS) --violations $(TIMED_VIOLATIONS_EXPLAINED) --unit 1ps \
	  > $(TIMED_DIR)/cases/violations_explained.log 2>&1 || { cat $(TIMED_DIR)/cases/violations_explained.log; \
	  echo "timed-violations-case: FAIL, the report without its unexplained row did not pass"; exit 1; }
	@tail -n 1 $(TIMED_DIR)/cases/violations_explained.log
	$(call timed_case,violations_unexplained,$(TIMED_VIOLATIONS) --violations $(TIMED_VIOLATIONS_CASE) --unit 1ps)
	@echo "timed-violations-case: the report with one unexplained row failed"
	@sed -f $(TIMED_VIOLATIONS_UNCLOCKED) $(TIMED_NETLIST) > $(TIMED_DIR)/cases/unclocked.v
	@! cmp -s $(TIMED_NETLIST) $(TIMED_DIR)/cases/unclocked.v || { echo "timed-violations-case: FAIL, $(TIMED_VIOLATIONS_UNCLOCKED) changed nothing"; exit 1; }
	$(call timed_case,violations_unclocked,$(TIMED_VIOLATIONS_CLASSES) --netlist $(TIMED_DIR)/cases/unclocked.v \
	  --violations $(TIMED_VIOLATIONS_EXPLAINED) --unit 1ps)
	@sed -f $(TIMED_VIOLATIONS_UNDRIVEN) $(TIMED_NETLIST) > $(TIMED_DIR)/cases/scan_undriven.v
	@! cmp -s $(TIMED_NETLIST) $(TIMED_DIR)/cases/scan_undriven.v || { echo "timed-violations-case: FAIL, $(TIMED_VIOLATIONS_UNDRIVEN) changed nothing"; exit 1; }
	$(call timed_case,violations_scan_undriven,$(TIMED_VIOLATIONS_CLASSES) --netlist $(TIMED_DIR)/cases/scan_undriven.v \
	  --violations $(TIMED_VIOLATIONS_EXPLAINED) --unit 1ps)
	@echo "timed-violations-case: the netlists with an unclocked flop and an undriven SCD failed"
	@rm -f $(TIMED_DIR)/cases/unclocked.v $(TIMED_DIR)/cases/scan_undriven.v

# Pulse handling on one buffer annotated with a 50 ps path delay
# Pulses of 20 and 40 ps must die in the cell and pulses of 60 and 100 ps pass, as inertial delay
# gives; the same bench without its SDF must fail, since every pulse then passes.
TIMED_PULSE_SIM = poppy sim tests/cases/pulse_buffer_tb.v $(TIMED_CELL_MODELS)/sg13g2_stdcell.v \
  $(TIMED_CELL_MODELS)/sg13g2_udp.v --top pulse_tb --timescale 1ns/1ps
.PHONY: timed-pulse-case
timed-pulse-case:
	@mkdir -p $(TIMED_DIR)/pulse
	@$(TIMED_PULSE_SIM) -sdf typ:pulse_tb=tests/cases/pulse_buffer.sdf > $(TIMED_DIR)/pulse/annotated.log 2>&1; \
	  status=$$?; grep '^pulse:' $(TIMED_DIR)/pulse/annotated.log; \
	  test $$status -eq 0 || { echo "timed-pulse-case: FAIL, the annotated buffer passed a pulse it must filter"; exit 1; }
	@if $(TIMED_PULSE_SIM) > $(TIMED_DIR)/pulse/unannotated.log 2>&1; then \
	  echo "timed-pulse-case: FAIL, the buffer without delays filtered the pulses"; exit 1; fi
	@grep -m 1 'gave' $(TIMED_DIR)/pulse/unannotated.log
	@echo "timed-pulse-case: pulses under the path delay die in the cell, and the bad case failed"

# Supply grid currents
# The router's grid analysis writes the current of every wire piece and via of each rail, at the
# timed virus power with margin (the largest that the block draws) and at one MB per 560 cycles,
# and scripts/grid_em.py holds each piece to the technology LEF's average current density.
TIMED_ROUTER = laypnr -no_init -threads $(TIMED_STA_THREADS) -exit
TIMED_EM_LEF = $(TIMED_PLATFORM)/lef/sg13g2_tech.lef
.PHONY: grid-em
.PRECIOUS: $(TIMED_DIR)/em/%/drop.tsv

$(TIMED_DIR)/em/margin.tsv: $(TIMED_DIR)/ir/margin.tsv
	@mkdir -p $(dir $@)
	cp $< $@

$(TIMED_DIR)/em/rate.tsv: $(TIMED_DIR)/sustained/timed_power/instances.tsv $(TIMED_DIR)/idle/zero_power/instances.tsv \
  scripts/rate_power.py
	@mkdir -p $(dir $@)
	python3 scripts/rate_power.py --busy $(word 1,$^) --idle $(word 2,$^) --busy-cycles $(TIMED_MB_CYCLES) \
	  --cycles $(POWER_MB_CYCLES) --output $@

$(TIMED_DIR)/em/%/drop.tsv: $(TIMED_DIR)/em/%.tsv scripts/virus_trace_ir.tcl
	$(call timed_need,$(TIMED_LAYOUT)/6_final.def)
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	$(call timed_step,grid currents at $* power,$(dir $@)ir.log,env $(TIMED_IR_SETTINGS) VIRUS_EM=1 \
	  VIRUS_POWER=$(abspath $<) VIRUS_OUTPUT=$(abspath $(dir $@)) $(TIMED_ROUTER) scripts/virus_trace_ir.tcl)
	@grep -E '^ir: .* worst drop' $(dir $@)ir.log

$(TIMED_DIR)/em/%.rst: $(TIMED_DIR)/em/%/drop.tsv scripts/grid_em.py
	python3 scripts/grid_em.py --lef $(TIMED_EM_LEF) --run $(dir $<) --power $(TIMED_DIR)/em/$*.tsv --supply-v 1.2 \
	  --label "$(if $(filter margin,$*),$(TIMED_MARGIN) times the timed virus power,one MB per $(POWER_MB_CYCLES) cycles)" \
	  --tsv $(TIMED_DIR)/em/$*_worst.tsv --rst $@.new > $(TIMED_DIR)/em/$*.txt; \
	  status=$$?; cat $(TIMED_DIR)/em/$*.txt; test $$status -eq 0 && mv $@.new $@

grid-em: $(TIMED_DIR)/em/margin.rst $(TIMED_DIR)/em/rate.rst
