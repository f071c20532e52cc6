# Equivalence with eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_CASE := tests/cases/equiv_skid_ready.patch
EQUIV_WALL ?= 1800
EQUIV_RTL_DIR ?= rtl
EQUIV_SOURCES ?= $(sort $(wildcard $(EQUIV_RTL_DIR)/*.v))
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_SYNTH_NETLIST := $(BUILD)/synth/abakan_fme.v
EQUIV_FLOW_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/base
EQUIV_FLOW_STAGES := ../eco/6_final 6_final 5_route 4_cts 3_place 3_3_place_gp
EQUIV_FLOW_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(EQUIV_FLOW_STAGES),$(EQUIV_FLOW_RESULTS)/$(stage).odb)))
EQUIV_NETLIST ?= $(or $(EQUIV_FLOW_NETLIST),$(EQUIV_SYNTH_NETLIST))

# Scan outputs exist only once the chains are stitched, which happens after synthesis.
EQUIV_STITCHED ?= $(if $(filter $(EQUIV_SYNTH_NETLIST),$(EQUIV_NETLIST)),,1)

EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export CELL_LIB := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export BANK_LIB := $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export SOURCE_LIB := $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export EQUIV_WALL

.PHONY: equiv equiv-case

# Prove the netlist
# Only the synthesized netlist is rebuilt here. A layout is proved as it stands, so that this rule never starts the flow.
equiv: $(if $(EQUIV_STITCHED),,$(EQUIV_NETLIST))
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: $(EQUIV_NETLIST) against $(words $(EQUIV_SOURCES)) RTL sources$(if $(EQUIV_STITCHED), with scan_out removed)"

	@# Write the RTL as the reference
	@gatesyn ref --top abakan_fme --lib $(CELL_LIB) --lib $(BANK_LIB) --lib $(SOURCE_LIB) -I $(EQUIV_RTL_DIR) \
	  $(if $(EQUIV_STITCHED),--remove-port scan_out) --findings $(EQUIV_DIR)/in/reference.found \
	  -o $(EQUIV_DIR)/in/reference.v $(EQUIV_SOURCES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/reference.log; echo "equiv: the reference could not be written"; exit 1; }

	@# Copy the netlist, without the scan outputs once they are stitched
	@# A layout database is written out as Verilog by laypnr first.
	@case "$(EQUIV_NETLIST)" in \
	  *.odb) printf 'read_db %s\nwrite_verilog %s\n' $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v \
	           | laypnr -no_init -exit /dev/stdin > $(EQUIV_DIR)/netlist.log 2>&1 \
	           || { tail -n 20 $(EQUIV_DIR)/netlist.log; echo "equiv: no netlist from $(EQUIV_NETLIST)"; exit 1; } ;; \
	  *) cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v ;; \
	esac
	@if [ -n "$(EQUIV_STITCHED)" ]; then \
	  perl -0pi -e 's/,\s*scan_out(?=\s*[,)])//; s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/' $(EQUIV_DIR)/in/netlist.v; \
	  if grep -qE 'output\s+\[7:0\]\s+scan_out' $(EQUIV_DIR)/in/netlist.v; then echo "equiv: scan_out is still a port of the netlist copy"; exit 1; fi; \
	fi
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages

	@# Prove, in the real folder because eqcheck refuses paths through links
	@envsubst < tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && cd "$$(pwd -P)" && start=$$(date +%s) \
	  && timeout $$(($(EQUIV_WALL) + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0

# Show that a changed reference fails
# The case lowers the skid buffer's ready in every cycle that takes a beat, so the netlist no longer matches it.
equiv-case: $(if $(EQUIV_STITCHED),,$(EQUIV_NETLIST))
	@rm -rf $(EQUIV_DIR)/case_rtl
	@mkdir -p $(EQUIV_DIR)/case_rtl
	@cp $(EQUIV_SOURCES) $(wildcard $(EQUIV_RTL_DIR)/*.vh) $(EQUIV_DIR)/case_rtl/
	@patch --quiet -d $(EQUIV_DIR)/case_rtl -p1 < $(EQUIV_CASE) || { echo "equiv: $(EQUIV_CASE) does not apply"; exit 1; }
	@echo "equiv: reference with $(EQUIV_CASE), which must fail"
	@if $(MAKE) --no-print-directory equiv EQUIV_DIR=$(EQUIV_DIR)/case EQUIV_RTL_DIR=$(EQUIV_DIR)/case_rtl \
	  EQUIV_SOURCES="$(addprefix $(EQUIV_DIR)/case_rtl/,$(notdir $(EQUIV_SOURCES)))"; then \
	  echo "equiv: the bad case passed"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/case/eqcheck.out || { echo "equiv: the bad case ended without a difference"; exit 1; }
	@echo "equiv: the bad case failed as it must"

# Prove the changed layout against the changed RTL
.PHONY: eco-equiv
eco-equiv: $(BUILD)/eco/synth/abakan_fme.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(BUILD)/eco/equiv EQUIV_RTL_DIR=$(BUILD)/eco/src/rtl \
	  EQUIV_SOURCES="$$(ls $(BUILD)/eco/src/rtl/*.v | sort | tr '\n' ' ')" EQUIV_STAGES=$(BUILD)/eco/synth/stages \
	  EQUIV_NETLIST=$(FLOW_CHANGE_RESULTS)/6_final.odb
