# Instance counts by class

BUILD ?= build

# Inputs
CLASSES_NETLIST ?= $(BUILD)/synth/abakan_fme.v
CLASSES_SYNTH_COUNTS ?= $(BUILD)/synth/abakan_fme.counts
CLASSES_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/abakan_fme
CLASSES_LOGS ?= $(BUILD)/flow/logs/ihp-sg13g2/abakan_fme
CLASSES_PLACED ?= $(CLASSES_RESULTS)/base/3_place.def
CLASSES_BASE ?= $(CLASSES_RESULTS)/eco/6_final.def
CLASSES_CHANGED ?= $(CLASSES_RESULTS)/direct_off/6_final.def
CLASSES_BASE_NETLIST ?= $(CLASSES_RESULTS)/eco/6_final.v
CLASSES_OUT ?= $(BUILD)/instance_classes

# Cell classes and sizes
CLASSES_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CLASSES_LEFS = $(CLASSES_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(CLASSES_PLATFORM)/lef/$(sram).lef)

# Standard-cell counts of the flow's own reports, which each layout's classes must match
CLASSES_EXPECT ?= placed=$(CLASSES_LOGS)/base/3_5_place_dp.json:detailedplace__design__instance__count__stdcell \
  final_base=$(CLASSES_LOGS)/eco/6_report.json:finish__design__instance__count__stdcell \
  final_changed=$(CLASSES_LOGS)/direct_off/6_report.json:finish__design__instance__count__stdcell

CLASSES_RUN = python3 scripts/instance_classes.py --netlist $(CLASSES_NETLIST) $(addprefix --lef ,$(CLASSES_LEFS))
CLASSES_CASES = $(sort $(wildcard tests/cases/instance_classes_*.def))

.PHONY: instance-classes instance-classes-case

# The inputs are read, never made here: a missing one fails in the script
instance-classes:
	@mkdir -p $(CLASSES_OUT)
	@echo "instance-classes: netlist $(CLASSES_NETLIST), layouts in $(CLASSES_RESULTS), results in $(CLASSES_OUT)"
	@rm -f $(addprefix $(CLASSES_OUT)/,classes.tsv masters.tsv loads.tsv classes.rst status)
	@{ $(CLASSES_RUN) --synth-counts $(CLASSES_SYNTH_COUNTS) \
	  --stage placed=$(CLASSES_PLACED) --stage final_base=$(CLASSES_BASE) --stage final_changed=$(CLASSES_CHANGED) \
	  $(addprefix --expect ,$(CLASSES_EXPECT)) --loads final_base=$(CLASSES_BASE_NETLIST) --loads-tsv $(CLASSES_OUT)/loads.tsv \
	  --tsv $(CLASSES_OUT)/classes.tsv \
	  --masters $(CLASSES_OUT)/masters.tsv --rst $(CLASSES_OUT)/classes.rst 2>&1; echo $$? > $(CLASSES_OUT)/status; } \
	  | tee $(CLASSES_OUT)/classes.log
	@status=$$(cat $(CLASSES_OUT)/status); rm -f $(CLASSES_OUT)/status; exit $$status

# Each bad layout must fail, with the message that its first line names
instance-classes-case:
	@mkdir -p $(CLASSES_OUT)/cases
	@test -n "$(CLASSES_CASES)" || { echo "instance-classes-case: FAIL no bad inputs in tests/cases"; exit 1; }
	@for case in $(CLASSES_CASES); do \
	  name=$$(basename $$case .def); log=$(CLASSES_OUT)/cases/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "instance-classes-case: FAIL $$case names no expected message"; exit 1; }; \
	  echo "instance-classes-case: $$case must fail with '$$expect'"; \
	  if $(CLASSES_RUN) --stage case=$$case --tsv $(CLASSES_OUT)/cases/$$name.tsv \
	    --masters $(CLASSES_OUT)/cases/$$name.masters.tsv --rst $(CLASSES_OUT)/cases/$$name.rst > $$log 2>&1; then \
	    echo "instance-classes-case: FAIL $$case passed, but must fail"; exit 1; fi; \
	  grep -F -- "$$expect" $$log || { tail -n 3 $$log; echo "instance-classes-case: FAIL $$case failed for another reason"; exit 1; }; \
	done; echo "instance-classes-case: every bad input failed, as it must"
