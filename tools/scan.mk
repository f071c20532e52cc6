# Scan shift simulation with poppy

SCAN_DIR := $(BUILD)/scan
SCAN_BENCH := tb/fme_scan_tb.sv
SCAN_TRACE := scripts/scan_chains.tcl
SCAN_CASE := tests/cases/scan_swapped_inputs.sed
SCAN_SEED ?= 1
SCAN_FLOW_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/base
SCAN_FLOW_STAGES := ../eco/6_final 6_final 5_route 4_cts 3_place 3_3_place_gp
SCAN_DB ?= $(firstword $(wildcard $(foreach stage,$(SCAN_FLOW_STAGES),$(SCAN_FLOW_RESULTS)/$(stage).odb)))

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := \
	$(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: scan-shift scan-shift-case

# Shift through every chain of one netlist
# Words: the run's folder, a sed script applied to the netlist (may be empty).
# The expected lengths are traced in the database and passed to the bench as plusargs.
define scan_run
	@test -n "$(SCAN_DB)" -a -f "$(SCAN_DB)" || { echo "scan: no layout database in $(SCAN_FLOW_RESULTS)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "scan: $(SCAN_DB)$(if $(2), with $(2))"

	@# Write the netlist and trace the chains
	@printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $(1)/netlist.v \
	  | laypnr -no_init -exit /dev/stdin > $(1)/netlist.log 2>&1 && test -s $(1)/netlist.v \
	  || { tail -n 20 $(1)/netlist.log; echo "scan: no netlist from $(SCAN_DB)"; exit 1; }
	@printf 'read_db %s\nsource %s\n' $(SCAN_DB) $(SCAN_TRACE) \
	  | laypnr -no_init -exit /dev/stdin > $(1)/chains.log 2>&1; \
	  status=$$?; grep '^scan:' $(1)/chains.log; \
	  if [ $$status -ne 0 ] || grep -q 'FLW-0930' $(1)/chains.log; then echo "scan: the chains do not trace"; exit 1; fi
	@sed -n 's/^scan: chain \([0-9]*\) length \([0-9]*\) .*/+chain_length_\1=\2/p' $(1)/chains.log > $(1)/lengths.f
	@test $$(wc -l < $(1)/lengths.f) -eq 8 || { echo "scan: $$(wc -l < $(1)/lengths.f) chain lengths traced, not 8"; exit 1; }

	@# Apply the case to the netlist
	$(if $(2),@cp $(1)/netlist.v $(1)/netlist.orig.v && sed -i -f $(2) $(1)/netlist.v \
	  && ! cmp -s $(1)/netlist.v $(1)/netlist.orig.v || { echo "scan: $(2) changes nothing"; exit 1; })

	@# Simulate, with the kit's cells and SRAMs from their functional models and specify blocks off
	@printf '%s\n' -nospecify +define+FUNCTIONAL $(SCAN_MODELS) $(1)/netlist.v $(SCAN_BENCH) > $(1)/files.f
	@start=$$(date +%s); \
	  poppy sim -f $(1)/files.f -f $(1)/lengths.f --top fme_scan_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) \
	    --threads 4 --build-threads 4 > $(1)/sim.log 2>&1; \
	  status=$$?; grep -E '^(scan:|SCAN|ERROR|FATAL)' $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	  echo "scan: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log
endef

# Shift the last layout
scan-shift:
	$(call scan_run,$(SCAN_DIR)/shift,)

# Show that swapped chains fail
# The case exchanges scan_in[0] and scan_in[1] in a copy of the netlist, so both chains shift the
# other's pattern while their lengths still match.
scan-shift-case:
	@echo "scan: netlist with $(SCAN_CASE), which must fail"
	@rm -rf $(SCAN_DIR)/case
	@if $(MAKE) --no-print-directory scan-shift-run-case; then echo "scan: the bad case passed"; exit 1; fi
	@grep -q '^scan: FAIL chain [01]: bit' $(SCAN_DIR)/case/sim.log || { echo "scan: the bad case failed without a wrong bit"; exit 1; }
	@echo "scan: the bad case failed as it must"

.PHONY: scan-shift-run-case
scan-shift-run-case:
	$(call scan_run,$(SCAN_DIR)/case,$(SCAN_CASE))
