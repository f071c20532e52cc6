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
