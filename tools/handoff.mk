# Hand-off views with laypnr

# The views are made from the layout as built, by default the flow's final variant. Its files
# are named by absolute path, so that make handoff never starts the layout flow again: run
# make gds first, or give HANDOFF_RESULTS another results folder.
HANDOFF_RESULTS ?= $(abspath $(or $(FLOW_FINAL),$(BUILD)/flow/results/ihp-sg13g2/abakan_fme/base))
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff-work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_THREADS = 2
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-check-cases

$(HANDOFF_RESULTS)/%:
	@echo "handoff: $@ is missing; build the layout first (make gds)"
	@exit 1

# Run a laypnr or sta script with its log
# Words: the log's name, the command.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef
HANDOFF_PNR = laypnr -threads $(HANDOFF_THREADS) -exit

# Database and GDS
$(HANDOFF_DIR)/abakan_fme.odb: $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/abakan_fme.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/abakan_fme.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl
	$(call handoff_run,lef,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ $(HANDOFF_PNR) flow/handoff_lef.tcl)

# Netlists with and without the physical-only cells
$(HANDOFF_DIR)/abakan_fme.v $(HANDOFF_DIR)/abakan_fme_physical.v &: $(HANDOFF_ODB) flow/handoff_netlist.tcl
	$(call handoff_run,netlist,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VERILOG=$(HANDOFF_DIR)/abakan_fme.v \
	  HANDOFF_PHYSICAL_VERILOG=$(HANDOFF_DIR)/abakan_fme_physical.v $(HANDOFF_PNR) flow/handoff_netlist.tcl)
	@grep -h '^handoff: physical-only' $(HANDOFF_LOGS)/netlist.log

# Extraction rules of each RC corner
# Sign-off scales the kit's nominal capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one.
HANDOFF_RC_SCALE_slow = 1.12
HANDOFF_RC_SCALE_typ = 1.00
HANDOFF_RC_SCALE_fast = 0.88
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rcx_$(corner).rules)
$(HANDOFF_WORK)/rcx_%.rules: $(HANDOFF_PLATFORM)/rcx_patterns.rules scripts/rcx_corner.py
	@mkdir -p $(dir $@)
	python3 scripts/rcx_corner.py --rules $< --scale $(HANDOFF_RC_SCALE_$*) --output $@

# Parasitics of each corner
$(HANDOFF_DIR)/abakan_fme_%.spef: $(HANDOFF_WORK)/rcx_%.rules $(HANDOFF_ODB) flow/handoff_spef.tcl
	$(call handoff_run,spef_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$< HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_PNR) flow/handoff_spef.tcl)

# Libraries of each corner, with the flow's run-time SRAM views
HANDOFF_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
handoff_libraries = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(HANDOFF_SRAMS),$(FLOW_LIB)/$(sram)_$(2).lib)
HANDOFF_LIBS_slow = $(call handoff_libraries,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ = $(call handoff_libraries,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast = $(call handoff_libraries,fast_1p32V_m40C,fast_1p32V_m55C)

# Constraints of each mode, written at the slow corner and read back alone
# The functional mode also gives a copy without driving cells for the timing models.
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/abakan_fme_func_model.sdc
HANDOFF_SDC_INPUTS = $(wildcard constraints/*.sdc) $(HANDOFF_ODB) $(HANDOFF_DIR)/abakan_fme_slow.spef \
  $(HANDOFF_LIBS_slow) $(HANDOFF_DIR)/abakan_fme.v flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl
define handoff_sdc
	$(call handoff_run,sdc_$(1),HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/abakan_fme_slow.spef HANDOFF_SDC_IN=constraints/abakan_fme_$(1).sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_DIR)/abakan_fme_$(1).sdc $(if $(filter func,$(1)),HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC)) \
	  $(HANDOFF_PNR) flow/handoff_sdc.tcl)
	@grep -h '^handoff: wrote' $(HANDOFF_LOGS)/sdc_$(1).log
	@HANDOFF_SDC=$(HANDOFF_DIR)/abakan_fme_$(1).sdc HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_VERILOG=$(HANDOFF_DIR)/abakan_fme.v \
	  sta -no_init -no_splash -exit flow/handoff_sdc_check.tcl > $(HANDOFF_LOGS)/sdc_$(1)_check.log 2>&1; \
	  status=$$?; grep '^check:' $(HANDOFF_LOGS)/sdc_$(1)_check.log; \
	  if [ $$status -ne 0 ]; then rm -f $(HANDOFF_DIR)/abakan_fme_$(1).sdc; echo "handoff: abakan_fme_$(1).sdc failed its check"; exit 1; fi
endef

$(HANDOFF_DIR)/abakan_fme_func.sdc $(HANDOFF_MODEL_SDC) &: $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,func)

$(HANDOFF_DIR)/abakan_fme_shift.sdc: $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,shift)

# Timing model of each corner, each in a session with that corner alone, and its read-back
# With several corners loaded, the fast model takes the slow corner's clock-to-output.
HANDOFF_LIBRARY_CHECK = openroad -no_init -no_splash -exit scripts/check_liberty.tcl
# Ports that a metal-only change makes timed, taken off the model check's untimed list
HANDOFF_TIMED_PORTS ?=
$(HANDOFF_DIR)/abakan_fme_%.lib: $(HANDOFF_DIR)/abakan_fme_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_ODB) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner))) $(HANDOFF_DIR)/abakan_fme.lef \
  flow/handoff_liberty.tcl scripts/check_liberty.tcl
	$(call handoff_run,liberty_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/abakan_fme_$*.spef HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	  HANDOFF_LIBRARY=abakan_fme_$* HANDOFF_LIBERTY=$@ $(HANDOFF_PNR) flow/handoff_liberty.tcl)
	@CHECK_LIBERTY=$@ CHECK_LEF=$(HANDOFF_DIR)/abakan_fme.lef CHECK_TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
	  CHECK_TIMED_PORTS="$(HANDOFF_TIMED_PORTS)" $(HANDOFF_LIBRARY_CHECK) > $(HANDOFF_LOGS)/liberty_$*_check.log 2>&1; \
	  status=$$?; grep -E '^check:|passed,' $(HANDOFF_LOGS)/liberty_$*_check.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "handoff: $@ failed its check"; exit 1; fi

# Virus activity on the final netlist
# The bench runs in Verilator as sign-off runs it, with the kit's cells from their Liberty
# functions and the SRAMs from their functional models. A first run gives the window of the
# half-sample phase, and a second one traces the block over that window alone. Verilator
# 5.046 stops with an internal error in its localize pass (AstVarRef not under function) when
# it traces this design, RTL or netlist, so its gate optimization is turned off (-fno-gate).
HANDOFF_ACTIVITY = $(HANDOFF_WORK)/activity
HANDOFF_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HANDOFF_BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
HANDOFF_BENCH_INC := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["inc"])')
HANDOFF_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
HANDOFF_VIRUS_ARGS = +test=virus +period_ns=$(HANDOFF_PERIOD) +verilator+rand+reset+2 +verilator+seed+1

$(HANDOFF_ACTIVITY)/models.sv: $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib flow/handoff_gate_models.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CELL_LIBERTY=$< HANDOFF_MODELS=$(abspath $@) yosys -q -c flow/handoff_gate_models.tcl

$(HANDOFF_ACTIVITY)/obj/bench: $(HANDOFF_DIR)/abakan_fme.v $(HANDOFF_ACTIVITY)/models.sv $(HANDOFF_BENCH_FILES) \
  $(wildcard $(addsuffix /*.vh,$(HANDOFF_BENCH_INC))) design.json
	@echo "handoff: building the bench on $<"
	@rm -rf $(HANDOFF_ACTIVITY)/obj
	@mkdir -p $(HANDOFF_LOGS)
	@verilator --binary --timing --trace --trace-underscore -fno-gate --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module abakan_fme_tb $(addprefix -I,$(HANDOFF_BENCH_INC)) \
	  --Mdir $(HANDOFF_ACTIVITY)/obj -o bench -j 4 --output-split 20000 --output-split-cfuncs 1000 \
	  $(HANDOFF_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_MODELS)/$(sram).v) \
	  $< $(HANDOFF_BENCH_FILES) $(HANDOFF_ACTIVITY)/models.sv > $(HANDOFF_LOGS)/bench_build.log 2>&1 \
	  || { grep -A3 '%Error' $(HANDOFF_LOGS)/bench_build.log | head -n 20; echo "handoff: the bench did not build"; exit 1; }

$(HANDOFF_DIR)/abakan_fme_virus.vcd: $(HANDOFF_ACTIVITY)/obj/bench
	@echo "handoff: virus run on the final netlist"
	@$< $(HANDOFF_VIRUS_ARGS) > $(HANDOFF_LOGS)/virus.log 2>&1; \
	  grep -E '^(FIGURE virus_half|BENCH)' $(HANDOFF_LOGS)/virus.log; \
	  grep -q '^BENCH PASS' $(HANDOFF_LOGS)/virus.log && ! grep -q '^BENCH FAIL' $(HANDOFF_LOGS)/virus.log \
	  || { tail -n 20 $(HANDOFF_LOGS)/virus.log; echo "handoff: the virus run failed"; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "virus_half_start_ns" {print $$3}' $(HANDOFF_LOGS)/virus.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "virus_half_end_ns" {print $$3}' $(HANDOFF_LOGS)/virus.log); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "handoff: the virus run gave no window"; exit 1; fi; \
	  echo "handoff: tracing abakan_fme_tb.dut from $$start to $$end ns"; \
	  $< $(HANDOFF_VIRUS_ARGS) +trace_from_ns=$$start +trace_to_ns=$$end +trace_file=$(abspath $@) \
	    > $(HANDOFF_LOGS)/virus_trace.log 2>&1; \
	  grep '^trace:' $(HANDOFF_LOGS)/virus_trace.log; \
	  grep -q '^trace: window ends' $(HANDOFF_LOGS)/virus_trace.log \
	    || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/virus_trace.log; echo "handoff: the traced run ended early"; exit 1; }; \
	  printf '%s\n' "activity of the final netlist (abakan_fme.v) in the bench run +test=virus" \
	    "scope abakan_fme_tb.dut, window $$start to $$end ns (virus_half_start_ns to virus_half_end_ns)" \
	    > $(HANDOFF_DIR)/abakan_fme_virus.txt

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/abakan_fme,.odb .gds .lef .v _physical.v _virus.vcd) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/abakan_fme_$(corner).spef $(HANDOFF_DIR)/abakan_fme_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/abakan_fme_$(mode).sdc)

# Views, IR maps and the manifest
# The drop maps are drawn by make ir-maps from a sign-off run (before and after the hot-spot
# fixes, each in a folder of its own), which make handoff does not start.
handoff: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_DIR)/ir
	@if ls $(BUILD)/ir/*/drop_map.png > /dev/null 2>&1; then \
	  mkdir -p $(HANDOFF_DIR)/ir; \
	  for map in $(BUILD)/ir/*/drop_map.png; do cp $$map $(HANDOFF_DIR)/ir/$$(basename $$(dirname $$map))_drop_map.png; done; \
	  echo "handoff: IR maps copied: $$(ls $(HANDOFF_DIR)/ir | tr "\n" " ")"; \
	else \
	  echo "handoff: no IR maps in $(BUILD)/ir, so none are handed off (make ir-maps draws them after a sign-off run)"; \
	fi
	@cd $(HANDOFF_DIR) && { echo "# file bytes sha256"; find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort \
	  | while read -r file; do echo "$$file $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d ' ' -f 1)"; done; } > MANIFEST.txt
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST.txt) files in $(HANDOFF_DIR), listed in MANIFEST.txt"

# Each bad case must fail its check
handoff-check-cases: $(HANDOFF_DIR)/abakan_fme_typ.lib $(HANDOFF_DIR)/abakan_fme_func.sdc $(HANDOFF_DIR)/abakan_fme.lef
	@mkdir -p $(HANDOFF_WORK)/cases
	@set -e; for case in tests/cases/liberty_*.sed; do \
	  echo "== $$case"; \
	  sed -f $$case $(HANDOFF_DIR)/abakan_fme_typ.lib > $(HANDOFF_WORK)/cases/case.lib; \
	  if CHECK_LIBERTY=$(HANDOFF_WORK)/cases/case.lib $(HANDOFF_LIBRARY_CHECK) > $(HANDOFF_WORK)/cases/case.log 2>&1; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  grep -E '^check: (FAIL|cannot)' $(HANDOFF_WORK)/cases/case.log; \
	done
	@set -e; for case in tests/cases/abstract_*.lef.sed; do \
	  echo "== $$case"; \
	  sed -f $$case $(HANDOFF_DIR)/abakan_fme.lef > $(HANDOFF_WORK)/cases/case.lef; \
	  if CHECK_LIBERTY=$(HANDOFF_DIR)/abakan_fme_typ.lib CHECK_LEF=$(HANDOFF_WORK)/cases/case.lef \
	    CHECK_TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_LIBRARY_CHECK) > $(HANDOFF_WORK)/cases/case.log 2>&1; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  grep -E '^check: (FAIL|cannot)' $(HANDOFF_WORK)/cases/case.log; \
	done
	@echo "== constraints/abakan_fme_func.sdc as written by hand"
	@if HANDOFF_SDC=constraints/abakan_fme_func.sdc HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_VERILOG=$(HANDOFF_DIR)/abakan_fme.v \
	  sta -no_init -no_splash -exit flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/cases/sdc.log 2>&1; then \
	  echo "constraints/abakan_fme_func.sdc: passed the check, but must fail"; exit 1; \
	fi; grep -E '^check: FAIL' $(HANDOFF_WORK)/cases/sdc.log
	@echo "== abakan_fme_func.sdc with a load on the VDD pin, which the netlist does not have"
	@{ cat $(HANDOFF_DIR)/abakan_fme_func.sdc; echo 'set_load -pin_load 0.0100 [get_ports {VDD}]'; } > $(HANDOFF_WORK)/cases/supply.sdc
	@if HANDOFF_SDC=$(HANDOFF_WORK)/cases/supply.sdc HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_VERILOG=$(HANDOFF_DIR)/abakan_fme.v \
	  sta -no_init -no_splash -exit flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/cases/supply.log 2>&1; then \
	  echo "$(HANDOFF_WORK)/cases/supply.sdc: passed the check, but must fail"; exit 1; \
	fi; grep -E '^check: FAIL' $(HANDOFF_WORK)/cases/supply.log
	@echo "handoff-check-cases: every bad case failed"
