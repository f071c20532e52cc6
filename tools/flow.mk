# Layout with laypnr through OpenROAD-flow-scripts

FLOW_WORK = $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/abakan_fme.v
FLOW_CONFIG = flow/config.mk
FLOW_SDC_FILE = constraints/abakan_fme_flow.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/abakan_fme/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/abakan_fme/base
FLOW_PNR = $(shell command -v laypnr)
FLOW_CHECK = scripts/check_floorplan.tcl
FLOW_PICTURE = doc/images/abakan_fme_placed.png

# The netlist and constraints are copied in by hand and held old with -o, because the stock
# rules would otherwise redo synthesis on every call.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(FLOW_PNR) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

FLOW_SOURCES = $(FLOW_CONFIG) $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc)

.PHONY: floorplan place ci-place flow-check-cases flow-clean

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC_FILE) $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SOURCES)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(FLOW_ORFS) $(abspath $@)

floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) $(abspath $@)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) $(abspath $@)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) $(abspath $@)

# DEF copies for the open tools
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/write_def.tcl
	FLOW_ODB=$< FLOW_DEF=$@ $(FLOW_PNR) -exit flow/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/$*_def.log; exit 1; }

FLOW_CHECK_RUN = CHECK_CONFIG=$(FLOW_CONFIG) CHECK_SDC=$(FLOW_SDC_FILE) openroad -no_init -no_splash -exit $(FLOW_CHECK)

# CI: through global placement, then the floorplan, scan and sanity checks
ci-place: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_3_place_gp.def
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_RESULTS)/2_floorplan.def $(FLOW_CHECK_RUN)
	CHECK_STAGE=global CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_CHECK_RUN)

place: ci-place $(FLOW_RESULTS)/3_place.def
	CHECK_STAGE=detailed CHECK_DEF=$(FLOW_RESULTS)/3_place.def $(FLOW_CHECK_RUN)
	FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_IMAGES=$(FLOW_WORK)/images \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@mkdir -p $(dir $(FLOW_PICTURE))
	klayout -b -r flow/shrink_picture.py -rd source=$(FLOW_WORK)/images/placed.png -rd target=$(FLOW_PICTURE) -rd width=640

# Each bad case must fail the check
FLOW_CASE_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
flow-check-cases: $(FLOW_CASE_DEF)
	@set -e; for case in tests/cases/floorplan_*; do \
	  echo "== $$case"; \
	  def=$(FLOW_CASE_DEF); config=$(FLOW_CONFIG); sdc=$(FLOW_SDC_FILE); \
	  case $$case in \
	    *.def.sed) def=$(FLOW_WORK)/case.def; sed -f $$case $(FLOW_CASE_DEF) > $$def ;; \
	    *.config.sed) config=$(FLOW_WORK)/case.mk; sed -f $$case $(FLOW_CONFIG) > $$config ;; \
	    *.sdc) sdc=$$case ;; \
	  esac; \
	  if CHECK_STAGE=global CHECK_DEF=$$def CHECK_CONFIG=$$config CHECK_SDC=$$sdc \
	     openroad -no_init -no_splash -exit $(FLOW_CHECK) > $(FLOW_WORK)/case.log 2>&1; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  grep -E '^check: (FAIL|cannot)' $(FLOW_WORK)/case.log; \
	done; echo "flow-check-cases: every bad case failed"

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
