# Four-state simulation with poppy

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tb/fme_xcheck_tb.sv
XCHECK_RTL_DIR ?= rtl
XCHECK_SOURCES ?= $(sort $(wildcard $(XCHECK_RTL_DIR)/*.v))
XCHECK_FINAL := $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/eco/6_final.odb
XCHECK_NETLIST ?= $(or $(wildcard $(XCHECK_FINAL)),$(BUILD)/synth/abakan_fme.v)
XCHECK_CASE := tests/cases/xcheck_apb_error_reset.patch
XCHECK_SEED ?= 1

XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := \
	$(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: xcheck xcheck-netlist xcheck-case

# Run the bench on one design
# Words: the run's folder, the include folder, the design's files.
# The kit's cells and SRAMs run from their functional models with specify blocks off.
define xcheck_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' -nospecify +define+FUNCTIONAL $(if $(2),+incdir+$(2)) $(XCHECK_MODELS) $(3) $(XCHECK_BENCH) > $(1)/files.f
	@poppy sim -f $(1)/files.f --top fme_xcheck_tb --seed $(XCHECK_SEED) > $(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(xcheck:|XCHECK|ERROR|FATAL)' $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	  echo "xcheck: exit $$status"; exit $$status
endef

# Check the RTL
xcheck:
	@echo "xcheck: RTL, $(words $(XCHECK_SOURCES)) sources"
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_RTL_DIR),$(XCHECK_SOURCES))

# Check a netlist
# A layout database is written out as Verilog by laypnr first.
xcheck-netlist: $(filter %.v,$(XCHECK_NETLIST))
	@echo "xcheck: netlist $(XCHECK_NETLIST)"
	@rm -rf $(XCHECK_DIR)/layout
	@mkdir -p $(XCHECK_DIR)/layout
	@case "$(XCHECK_NETLIST)" in \
	  *.odb) printf 'read_db %s\nwrite_verilog %s\n' $(XCHECK_NETLIST) $(XCHECK_DIR)/layout/netlist.v \
	           | laypnr -no_init -exit /dev/stdin > $(XCHECK_DIR)/layout/netlist.log 2>&1 \
	           || { tail -n 20 $(XCHECK_DIR)/layout/netlist.log; echo "xcheck: no netlist from $(XCHECK_NETLIST)"; exit 1; } ;; \
	  *) cp $(XCHECK_NETLIST) $(XCHECK_DIR)/layout/netlist.v ;; \
	esac
	$(call xcheck_run,$(XCHECK_DIR)/netlist,,$(XCHECK_DIR)/layout/netlist.v)

# Show that a lost reset fails
# The case removes the reset of the APB error flag, which then drives apb_pslverr unknown until the first access ends.
xcheck-case:
	@rm -rf $(XCHECK_DIR)/case_rtl
	@mkdir -p $(XCHECK_DIR)/case_rtl
	@cp $(XCHECK_SOURCES) $(wildcard $(XCHECK_RTL_DIR)/*.vh) $(XCHECK_DIR)/case_rtl/
	@patch --quiet -d $(XCHECK_DIR)/case_rtl -p1 < $(XCHECK_CASE) || { echo "xcheck: $(XCHECK_CASE) does not apply"; exit 1; }
	@echo "xcheck: RTL with $(XCHECK_CASE), which must fail"
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_DIR)/case XCHECK_RTL_DIR=$(XCHECK_DIR)/case_rtl \
	  XCHECK_SOURCES="$(addprefix $(XCHECK_DIR)/case_rtl/,$(notdir $(XCHECK_SOURCES)))"; then \
	  echo "xcheck: the bad case passed"; exit 1; fi
	@grep -q 'is unknown' $(XCHECK_DIR)/case/rtl/sim.log || { echo "xcheck: the bad case failed without an unknown output"; exit 1; }
	@echo "xcheck: the bad case failed as it must"

# Unit testbenches with poppy
# Each bench runs on the whole RTL at both filter widths where it has the parameter, with the
# kit's cell and SRAM models for the wrappers.
UNIT_DIR := $(BUILD)/unit
UNIT_BENCHES := $(sort $(wildcard tb/unit/*_tb.sv))
UNIT_WIDTHS := 8 16
UNIT_RTL := $(sort $(wildcard rtl/*.v))
UNIT_CASE := tests/cases/unit_hadamard_odd_row.patch

.PHONY: unit-benches unit-bench-case

# Run one bench
# Words: the run's folder, the bench, the width or nothing, the RTL folder.
define unit_run
	@mkdir -p $(1)
	@printf '%s\n' -nospecify +define+FUNCTIONAL +incdir+$(4) $(XCHECK_MODELS) $(sort $(wildcard $(4)/*.v)) $(2) > $(1)/files.f
	@echo "unit: $(notdir $(2))$(if $(3), at width $(3))"
	@poppy sim -f $(1)/files.f --top $(basename $(notdir $(2))) $(if $(3),-G FILTER_WIDTH=$(3)) --timescale 1ns/1ps \
	  > $(1)/sim.log 2>&1; status=$$?; tail -n 1 $(1)/sim.log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(1)/sim.log | grep -q ' passed, 0 failed$$'; then \
	    grep -m 5 FAIL $(1)/sim.log; echo "unit: $(notdir $(2)) failed"; exit 1; fi
endef

# One target per bench and width
unit_name = $(basename $(notdir $(1)))
unit_widths = $(if $(shell grep -l 'parameter FILTER_WIDTH' $(1)),$(UNIT_WIDTHS),any)
UNIT_TARGETS := $(foreach bench,$(UNIT_BENCHES),$(foreach width,$(call unit_widths,$(bench)),unit-$(call unit_name,$(bench))-$(width)))

define unit_target
.PHONY: unit-$(call unit_name,$(1))-$(2)
unit-$(call unit_name,$(1))-$(2):
	$$(call unit_run,$(UNIT_DIR)/rtl/$(call unit_name,$(1))_$(2),$(1),$(filter-out any,$(2)),rtl)
endef
$(foreach bench,$(UNIT_BENCHES),$(foreach width,$(call unit_widths,$(bench)),$(eval $(call unit_target,$(bench),$(width)))))

unit-benches: $(UNIT_TARGETS)
	@echo "unit: $(words $(UNIT_TARGETS)) bench runs passed"

# Show that a bad cost array fails its bench
# The case feeds the column stage from the even-row register, so that it pairs each kept row with itself.
unit-bench-case:
	@rm -rf $(UNIT_DIR)/case
	@mkdir -p $(UNIT_DIR)/case/rtl
	@cp $(UNIT_RTL) $(wildcard rtl/*.vh) $(UNIT_DIR)/case/rtl/
	@patch --quiet -d $(UNIT_DIR)/case -p1 < $(UNIT_CASE) || { echo "unit: $(UNIT_CASE) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory unit-case-run UNIT_CASE_DIR=$(UNIT_DIR)/case; then \
	  echo "unit: the bad case passed"; exit 1; fi
	@echo "unit: the bad case failed as it must"

unit-case-run:
	$(call unit_run,$(UNIT_CASE_DIR)/run,tb/unit/fme_hadamard_tb.sv,8,$(UNIT_CASE_DIR)/rtl)

# Show that a stuck window valid fails its bench
# The case holds the window's second valid register at 1, so out_valid stays high two cycles after reset.
UNIT_WINDOW_CASE := tests/cases/unit_window_valid_stuck.patch

.PHONY: unit-bench-window-case unit-window-case-run

unit-bench-window-case:
	@rm -rf $(UNIT_DIR)/window_case
	@mkdir -p $(UNIT_DIR)/window_case/rtl
	@cp $(UNIT_RTL) $(wildcard rtl/*.vh) $(UNIT_DIR)/window_case/rtl/
	@patch --quiet -d $(UNIT_DIR)/window_case -p1 < $(UNIT_WINDOW_CASE) || { echo "unit: $(UNIT_WINDOW_CASE) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory unit-window-case-run UNIT_CASE_DIR=$(UNIT_DIR)/window_case; then \
	  echo "unit: the bad window case passed"; exit 1; fi
	@grep -q 'FAIL cycle .*: out_valid' $(UNIT_DIR)/window_case/run/sim.log || { echo "unit: the bad window case failed without an out_valid mismatch"; exit 1; }
	@echo "unit: the bad window case failed as it must"

unit-window-case-run:
	$(call unit_run,$(UNIT_CASE_DIR)/run,tb/unit/fme_window_tb.sv,,$(UNIT_CASE_DIR)/rtl)

# Top-level bench with the unit probes
# The probes read both windows' row flags through the hierarchy, which only the RTL has, so the
# sign-off bench, netlist and mutant builds leave them out. Every run of the bench that
# design.json lists runs here with +window_rows.
PROBES_DIR := $(BUILD)/bench_probes
PROBES_CASE := tests/cases/bench_probes_backward_valid.patch
PROBES_SECONDS := 600
PROBES_ERROR := cycle [0-9]+: (u_ref_fwd has out_valid|window out_)

design_json = $(shell python3 -c "import json; design = json.load(open('design.json')); print($(1))")
PROBES_RTL = $(call design_json,' '.join(design['files']))
PROBES_BENCH = $(call design_json,' '.join(design['bench']['files']))
PROBES_INC = $(call design_json,' '.join(design['bench']['inc']))
PROBES_TOP = $(call design_json,design['bench']['top'])
PROBES_TIMESCALE = $(call design_json,design['bench']['timescale'])

.PHONY: bench-probes bench-probes-case

# Build the bench with the probes
# Words: the build folder, the folder that holds rtl/ and tb/.
define probes_build
	@mkdir -p $(1)/runs
	@printf '%s\n' -nospecify +define+FUNCTIONAL +define+FME_UNIT_PROBES $(addprefix +incdir+$(2)/,$(PROBES_INC)) \
	  $(XCHECK_MODELS) $(addprefix $(2)/,$(PROBES_RTL) $(PROBES_BENCH)) > $(1)/files.f
	@python3 -c "import json; print(*json.load(open('design.json'))['bench']['plusargs'], sep='\n')" > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "bench-probes: design.json lists no bench runs"; exit 1; }
	@echo "bench-probes: building the bench with FME_UNIT_PROBES from $(2), $$(wc -l < $(1)/runs.txt) runs"
	@poppy elab -f $(1)/files.f --top $(PROBES_TOP) --timescale $(PROBES_TIMESCALE) --build-threads 4 > $(1)/build.log 2>&1 \
	  || { grep -m 10 error $(1)/build.log; echo "bench-probes: the bench does not build"; exit 1; }
endef

# Run one bench run into the file that log names
# The first run compiles the bench into the build's cache and the later runs reuse it.
probes_sim = timeout $(PROBES_SECONDS) poppy sim -f $(1)/files.f --top $(PROBES_TOP) --timescale $(PROBES_TIMESCALE) \
	  --threads 1 --build-threads 4 --seed 1 --cache $(1)/cache $$args +window_rows > $$log 2>&1

# Check the RTL
bench-probes:
	@rm -rf $(PROBES_DIR)/rtl
	$(call probes_build,$(PROBES_DIR)/rtl,.)
	@status=0; count=0; while read -r args; do \
	  log=$(PROBES_DIR)/rtl/runs/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	  $(call probes_sim,$(PROBES_DIR)/rtl); code=$$?; \
	  slots=$$(sed -n 's/^Window rows: \([0-9][0-9]*\) slots.*/\1/p' $$log | head -n 1); \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ "$${slots:-0}" -gt 0 ]; then \
	    count=$$((count + 1)); echo "bench-probes: $$args: BENCH PASS, $$slots window slots"; \
	  else \
	    grep -m 5 -E '^(ERROR|Window rows|BENCH)' $$log || tail -n 5 $$log; \
	    echo "bench-probes: $$args: FAIL (exit $$code, $$log)"; status=1; \
	  fi; \
	done < $(PROBES_DIR)/rtl/runs.txt; \
	if [ $$status -ne 0 ]; then echo "bench-probes: FAIL"; exit 1; fi; \
	echo "bench-probes: $$count runs passed with the window rows checked"

# Show that a stuck backward window fails the probes
# The case holds valid_2 of u_ref_bwd alone at 1. That changes no port, because the backward valid
# meets the forward path only in the averager's pair valid, so only the window check can fail it.
# Every run must fail, and on the window flags alone.
bench-probes-case:
	@rm -rf $(PROBES_DIR)/case
	@mkdir -p $(PROBES_DIR)/case/src
	@cp -r rtl tb $(PROBES_DIR)/case/src/
	@patch --quiet --no-backup-if-mismatch -d $(PROBES_DIR)/case/src -p1 < $(PROBES_CASE) \
	  || { echo "bench-probes: $(PROBES_CASE) does not apply"; exit 1; }
	$(call probes_build,$(PROBES_DIR)/case,$(PROBES_DIR)/case/src)
	@status=0; count=0; while read -r args; do \
	  log=$(PROBES_DIR)/case/runs/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	  $(call probes_sim,$(PROBES_DIR)/case); code=$$?; \
	  first=$$(grep -m 1 -E '^ERROR at .*: $(PROBES_ERROR)' $$log); \
	  other=$$(grep -E '^ERROR at ' $$log | grep -v -E '$(PROBES_ERROR)' | head -n 1); \
	  if [ $$code -ne 0 ] && grep -q -x 'BENCH FAIL' $$log && [ -n "$$first" ] && [ -z "$$other" ]; then \
	    count=$$((count + 1)); echo "bench-probes: $$args: fails as it must: $$first"; \
	  else \
	    grep -m 5 -E '^(ERROR|Window rows|BENCH)' $$log || tail -n 5 $$log; \
	    echo "bench-probes: $$args: the bad case did not fail on the window flags alone (exit $$code, $$log)"; status=1; \
	  fi; \
	done < $(PROBES_DIR)/case/runs.txt; \
	if [ $$status -ne 0 ]; then echo "bench-probes: the bad case passed or failed for another reason"; exit 1; fi; \
	echo "bench-probes: the bad case failed on the window flags in all $$count runs, as it must"
