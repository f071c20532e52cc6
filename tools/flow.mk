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
FLOW_ROUTED_PICTURE = doc/images/abakan_fme_routed.png
FLOW_TAPS_PICTURE = doc/images/abakan_fme_north_taps.png

# The netlist and constraints are copied in by hand and held old with -o, because the stock
# rules would otherwise redo synthesis on every call.
# laypnr's own settings: the flow's clock_tree_synthesis call keeps the tree that the hook
# built, the hook's tree is held to a skew of 0.3 ns (laypnr spends skew on timing without a
# bound), and the repairs leave out the cures against crosstalk, which no limit asks for and
# which flood the die with buffers. Every port keeps a buffer of its own, which laypnr leaves
# out on outputs without a slew limit. After detailed routing laypnr repairs on extracted wires.
FLOW_PNR_SETTINGS = CTS_ARGS=-keep_tree CLOCK_TREE_ARGS='-max_skew 0.3' PNR_AIM_PARTS='-noise_cures 0' \
  PNR_KEEP_PORT_BUFFERS=1 POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl)
FLOW_ORFS_CALL = $(FLOW_PNR_SETTINGS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(FLOW_PNR) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  RCX_MAX_RULES=$(abspath $(FLOW_MAX_RULES))
FLOW_ORFS = $(FLOW_ORFS_CALL) -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

FLOW_PLACE_HOOKS = $(addprefix flow/,floorplan.tcl pins.tcl keepouts.tcl pdn.tcl pdn_hotspots.tcl pdn_hotspots_read.tcl supply_taps.tcl \
  global_place_hooks.tcl interp_north.tcl unit_cells.tcl spare_cells.tcl \
  scan_replace.tcl scan_stitch.tcl reset_tree.tcl make_tracks.tcl fastroute.tcl capture_registers.tcl)
FLOW_SOURCES = $(FLOW_CONFIG) $(FLOW_PLACE_HOOKS) $(wildcard constraints/*.sdc) $(wildcard flow/hotspots*.tsv)
FLOW_CTS_HOOKS = flow/clock_tree.tcl flow/cts_repair.tcl flow/clock_spread.tcl flow/port_buffers.tcl
FLOW_ROUTE_HOOKS = flow/global_route.tcl flow/antennas.tcl

.PHONY: floorplan place ci-place cts route gds flow-check-cases clock-check clock-check-cases flow-clean

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC_FILE) $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@)
	cp $< $@

# Run-time SRAM views
# They give A_DOUT a max_capacitance of 6.4e-14 pF, which is the last load of its own tables
# (0.064 pF) written in farads. Left as it is, repair finds every read net over the limit and
# cannot buffer it, so the copies take 0.064 pF.
FLOW_LIB = $(FLOW_WORK)/lib
FLOW_SRAM_VIEWS = $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(FLOW_LIB)/$(sram)_$(corner).lib))

$(FLOW_LIB)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# Extraction rules of sign-off's slow corner: maximum RC, 1.12 times the nominal capacitance
FLOW_MAX_RULES = $(FLOW_LIB)/rcx_max.rules
$(FLOW_MAX_RULES): scripts/rcx_corner.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
	@mkdir -p $(dir $@)
	python3 scripts/rcx_corner.py --rules $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules --scale 1.12 --output $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SOURCES) $(FLOW_SRAM_VIEWS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(FLOW_ORFS) $(abspath $@)

floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) $(abspath $@)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) $(abspath $@)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) $(abspath $@)

# Clock tree, routing and GDS, each stage redone when its hooks change
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS_HOOKS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) $(abspath $@)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE_HOOKS)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) $(abspath $@)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb tools/routed_repair.tcl $(FLOW_MAX_RULES)
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) $(abspath $@) $(abspath $(FLOW_RESULTS))/5_route.sdc

# Routed-layout ECO, as a flow variant of its own that takes the routed database and finishes it
# The ECO reads the wires at sign-off's slow corner and mends what is still over a slew or load
# limit. Its database is held old with -o, so that the stock rules do not route it again.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/abakan_fme/eco
FLOW_ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/abakan_fme/eco
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' $(FLOW_CONFIG))
$(FLOW_ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl $(FLOW_MAX_RULES) $(FLOW_SRAM_VIEWS)
	@mkdir -p $(FLOW_ECO_RESULTS) $(FLOW_ECO_LOGS) $(FLOW_WORK)/reports/ihp-sg13g2/abakan_fme/eco
	rm -f $(FLOW_ECO_RESULTS)/*
	PLATFORM_DIR=$(FLOW_PLATFORM) RCX_MAX_RULES=$(abspath $(FLOW_MAX_RULES)) \
	ECO_SLOW_LIBS="$(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(FLOW_SRAM_VIEWS))" \
	ECO_FAST_LIBS="$(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(FLOW_SRAM_VIEWS))" \
	ECO_INPUT_ODB=$(FLOW_RESULTS)/5_route.odb ECO_INPUT_SDC=$(FLOW_RESULTS)/5_route.sdc \
	ECO_OUTPUT_ODB=$(FLOW_ECO_RESULTS)/5_route.tmp.odb ECO_REPORTS=$(FLOW_WORK)/reports/ihp-sg13g2/abakan_fme/eco \
	ECO_BUFFER=sg13g2_buf_4 FILL_CELLS="$(FLOW_FILL_CELLS)" \
	  $(FLOW_PNR) -threads $(or $(NUM_CORES),8) -exit flow/eco.tcl > $(FLOW_ECO_LOGS)/5_4_eco.log 2>&1 \
	  || { grep -E '^eco:|ERROR' $(FLOW_ECO_LOGS)/5_4_eco.log | tail -n 30; exit 1; }
	grep -E '^eco:' $(FLOW_ECO_LOGS)/5_4_eco.log | tail -n 12
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	mv $(FLOW_ECO_RESULTS)/5_route.tmp.odb $@

FLOW_ECO = $(FLOW_ORFS_CALL) FLOW_VARIANT=eco \
  -o $(abspath $(FLOW_ECO_RESULTS))/5_route.odb -o $(abspath $(FLOW_ECO_RESULTS))/5_route.sdc

$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_ECO_RESULTS)/5_route.odb
	rm -f $(FLOW_ECO_RESULTS)/6_*
	$(FLOW_ECO) $(abspath $@)

# The final layout is the ECO's; its DEF comes with the GDS
FLOW_FINAL = $(FLOW_ECO_RESULTS)
$(FLOW_FINAL)/6_final.def: $(FLOW_FINAL)/6_final.gds
	@test -f $@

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

cts: $(FLOW_RESULTS)/4_cts.def

route: $(FLOW_RESULTS)/5_route.def

gds: $(FLOW_FINAL)/6_final.gds $(FLOW_FINAL)/6_final.def
	FLOW_DEF=$(FLOW_FINAL)/6_final.def FLOW_IMAGES=$(FLOW_WORK)/images \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture_final.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture_final.log; exit 1; }
	klayout -b -r flow/shrink_picture.py -rd source=$(FLOW_WORK)/images/routed.png -rd target=$(FLOW_ROUTED_PICTURE) -rd width=640
	klayout -b -r flow/shrink_picture.py -rd source=$(FLOW_WORK)/images/taps.png -rd target=$(FLOW_TAPS_PICTURE) -rd width=800

# Each bad case must fail the check
FLOW_CASE_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
flow-check-cases: $(FLOW_CASE_DEF)
	@set -e; for case in tests/cases/floorplan_*; do \
	  echo "== $$case"; \
	  def=$(FLOW_CASE_DEF); config=$(FLOW_CONFIG); sdc=$(FLOW_SDC_FILE); order=flow/pin_order.csv; \
	  case $$case in \
	    *.def.sed) def=$(FLOW_WORK)/case.def; sed -f $$case $(FLOW_CASE_DEF) > $$def ;; \
	    *.config.sed) config=$(FLOW_WORK)/case.mk; sed -f $$case $(FLOW_CONFIG) > $$config ;; \
	    *.sdc) sdc=$$case ;; \
	    *.csv) order=$$case ;; \
	  esac; \
	  if CHECK_STAGE=global CHECK_DEF=$$def CHECK_CONFIG=$$config CHECK_SDC=$$sdc CHECK_PIN_ORDER=$$order \
	     openroad -no_init -no_splash -exit $(FLOW_CHECK) > $(FLOW_WORK)/case.log 2>&1; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  grep -E '^check: (FAIL|cannot)' $(FLOW_WORK)/case.log; \
	done; echo "flow-check-cases: every bad case failed"

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Clock tree: skew, insertion delay and port registers over every sink of clk, in each mode
# and at each corner, on the final layout with extracted wires. CLOCK_CHECK_SPEF may name the
# sign-off parasitics, with % for the corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C).
CLOCK_CHECK_DEF ?= $(FLOW_FINAL)/6_final.def
CLOCK_CHECK_SPEF ?=
CLOCK_CHECK_LOGS = $(FLOW_WORK)/clock_check
CLOCK_CHECK_RUN = openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl
CLOCK_CHECK_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

clock-check: $(CLOCK_CHECK_DEF)
	@mkdir -p $(CLOCK_CHECK_LOGS)
	@for mode in func shift; do for pair in $(CLOCK_CHECK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$$(echo '$(CLOCK_CHECK_SPEF)' | sed "s/%/$${pair#*:}/"); \
	  CHECK_DEF=$(CLOCK_CHECK_DEF) CHECK_SDC=constraints/abakan_fme_$$mode.sdc CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    $(CLOCK_CHECK_RUN) > $(CLOCK_CHECK_LOGS)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; status=0; \
	for mode in func shift; do for pair in $(CLOCK_CHECK_CORNERS); do \
	  corner=$${pair%%:*}; echo "== $$mode $$corner"; \
	  grep -E '^check: (ok|FAIL|cannot)' $(CLOCK_CHECK_LOGS)/$${mode}_$$corner.log || status=1; \
	  tail -n 1 $(CLOCK_CHECK_LOGS)/$${mode}_$$corner.log | grep -q '^[0-9]* passed, 0 failed$$' || status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "clock-check: FAIL"; exit 1; fi; echo "clock-check: every mode and corner passed"

# Each bad case must fail the clock check
clock-check-cases: $(CLOCK_CHECK_DEF)
	@mkdir -p $(CLOCK_CHECK_LOGS)
	@set -e; for case in tests/cases/clock_tree_*; do \
	  echo "== $$case"; \
	  sed -f $$case $(CLOCK_CHECK_DEF) > $(CLOCK_CHECK_LOGS)/case.def; \
	  if CHECK_DEF=$(CLOCK_CHECK_LOGS)/case.def CHECK_SDC=constraints/abakan_fme_func.sdc CHECK_CORNER=slow \
	     $(CLOCK_CHECK_RUN) > $(CLOCK_CHECK_LOGS)/case.log 2>&1; then \
	    echo "$$case: passed the check, but must fail"; exit 1; \
	  fi; \
	  grep -E '^check: (FAIL|cannot)' $(CLOCK_CHECK_LOGS)/case.log; \
	done; echo "clock-check-cases: every bad case failed"

# Metal-only change DIRECT_OFF, as a flow variant of its own on the base's final database:
# the change stage writes 6_1_fill.odb, and the stock finish makes the reports, the DEF and
# the GDS from it
FLOW_CHANGE = direct_off
FLOW_CHANGE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/abakan_fme/$(FLOW_CHANGE)
FLOW_CHANGE_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/abakan_fme/$(FLOW_CHANGE)
FLOW_CHANGE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/abakan_fme/$(FLOW_CHANGE)
FLOW_CHANGE_SCRIPT = eco/$(FLOW_CHANGE).tcl

$(FLOW_CHANGE_RESULTS)/6_1_fill.odb: $(FLOW_ECO_RESULTS)/6_final.gds flow/metal_eco.tcl $(FLOW_CHANGE_SCRIPT) flow/global_route.tcl
	@mkdir -p $(FLOW_CHANGE_RESULTS) $(FLOW_CHANGE_LOGS) $(FLOW_CHANGE_REPORTS)
	rm -f $(FLOW_CHANGE_RESULTS)/*
	ECO_INPUT_ODB=$(FLOW_ECO_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$(FLOW_CHANGE_RESULTS)/6_1_fill.tmp.odb \
	ECO_CHANGE=$(FLOW_CHANGE_SCRIPT) ECO_ROUTE_SETTINGS=flow/global_route.tcl ECO_REPORTS=$(FLOW_CHANGE_REPORTS) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 ECO_ROUTE_ARGS=-bridge_antennas \
	  $(FLOW_PNR) -threads $(or $(NUM_CORES),8) -exit flow/metal_eco.tcl > $(FLOW_CHANGE_LOGS)/6_0_change.log 2>&1 \
	  || { grep -E '^eco:|ERROR' $(FLOW_CHANGE_LOGS)/6_0_change.log | tail -n 30; exit 1; }
	grep -E '^eco:' $(FLOW_CHANGE_LOGS)/6_0_change.log | tail -n 60
	cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_CHANGE_RESULTS)/5_route.sdc
	cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_CHANGE_RESULTS)/6_1_fill.sdc
	mv $(FLOW_CHANGE_RESULTS)/6_1_fill.tmp.odb $@

$(FLOW_CHANGE_RESULTS)/6_final.gds: $(FLOW_CHANGE_RESULTS)/6_1_fill.odb
	rm -f $(FLOW_CHANGE_RESULTS)/6_final.*
	$(FLOW_ORFS_CALL) FLOW_VARIANT=$(FLOW_CHANGE) -o $(abspath $(FLOW_CHANGE_RESULTS))/6_1_fill.odb \
	  -o $(abspath $(FLOW_CHANGE_RESULTS))/6_1_fill.sdc -o $(abspath $(FLOW_CHANGE_RESULTS))/5_route.sdc \
	  do-6_final.sdc do-6_report do-gds

$(FLOW_CHANGE_RESULTS)/6_final.def: $(FLOW_CHANGE_RESULTS)/6_final.gds
	@test -f $@

.PHONY: change-gds
change-gds: $(FLOW_CHANGE_RESULTS)/6_final.gds $(FLOW_CHANGE_RESULTS)/6_final.def
