# Worst timing paths of the delivered layout

BUILD ?= build
WORST_PATHS_MK := $(lastword $(MAKEFILE_LIST))

# Layout, parasitics and results
# CORNER in the parasitics' name stands for the corner of each case. A netlist given in
# WORST_PATHS_NETLIST is read in place of the DEF.
WORST_PATHS_DEF ?= $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/direct_off/6_final.def
WORST_PATHS_NETLIST ?=
WORST_PATHS_SPEF ?= $(BUILD)/signoff/abakan_fme_eco/parasitics/CORNER.spef
WORST_PATHS_OUT ?= $(BUILD)/worst_paths

# Cases: mode, check, corner and number of paths
WORST_PATHS_CASES = func_setup_slow func_hold_fast shift_hold_fast
WORST_PATHS_CASE_func_setup_slow = func setup slow_1p08V_125C 5
WORST_PATHS_CASE_func_hold_fast = func hold fast_1p32V_m40C 3
WORST_PATHS_CASE_shift_hold_fast = shift hold fast_1p32V_m40C 3

# Two timing runs side by side, two threads each
WORST_PATHS_JOBS = 2
WORST_PATHS_STA = openroad -no_init -no_splash -threads 2 -exit

.PHONY: worst-paths worst-paths-case

# Run the steps in a make of this file alone
# The top Makefile has rules for the layout and the sign-off run, which must never be rebuilt
# here, so the steps run where no rule can remake an input behind them.
WORST_PATHS_SUBMAKE = $(MAKE) --no-print-directory -f $(WORST_PATHS_MK) BUILD=$(BUILD)

worst-paths:
	@echo "worst-paths: layout $(or $(WORST_PATHS_NETLIST),$(WORST_PATHS_DEF)), parasitics $(WORST_PATHS_SPEF), results in $(WORST_PATHS_OUT)"
	@$(WORST_PATHS_SUBMAKE) -j $(WORST_PATHS_JOBS) paths-tables

worst-paths-case:
	@$(WORST_PATHS_SUBMAKE) paths-case

ifeq ($(abspath $(WORST_PATHS_MK)),$(abspath $(firstword $(MAKEFILE_LIST))))

.PHONY: paths-tables paths-case
.DELETE_ON_ERROR:

paths_field = $(word $(2),$(WORST_PATHS_CASE_$(1)))
paths_spef = $(subst CORNER,$(call paths_field,$(1),3),$(WORST_PATHS_SPEF))
WORST_PATHS_LAYOUT = $(or $(WORST_PATHS_NETLIST),$(WORST_PATHS_DEF))
WORST_PATHS_INPUTS = $(WORST_PATHS_LAYOUT) $(sort $(foreach case,$(WORST_PATHS_CASES),$(call paths_spef,$(case))))

# The layout and parasitics are read, never made here
$(WORST_PATHS_INPUTS):
	@echo "worst-paths: FAIL input $@ is missing"
	@exit 1

# Report the worst paths of each case
$(foreach case,$(WORST_PATHS_CASES),$(eval $(WORST_PATHS_OUT)/$(case).rpt: $(call paths_spef,$(case)) \
  constraints/abakan_fme_$(call paths_field,$(case),1).sdc))

$(WORST_PATHS_OUT)/%.rpt: $(WORST_PATHS_LAYOUT) scripts/worst_paths.tcl
	@mkdir -p $(WORST_PATHS_OUT)/logs
	@echo "worst-paths: $*: $(call paths_field,$*,2) at $(call paths_field,$*,3) in $(call paths_field,$*,1), log $(WORST_PATHS_OUT)/logs/$*.log"
	@start=$$(date +%s); \
	  env PATHS_DEF=$(WORST_PATHS_DEF) PATHS_NETLIST=$(WORST_PATHS_NETLIST) PATHS_SPEF=$(call paths_spef,$*) \
	  PATHS_SDC=constraints/abakan_fme_$(call paths_field,$*,1).sdc PATHS_CORNER=$(call paths_field,$*,3) \
	  PATHS_CHECK=$(call paths_field,$*,2) PATHS_COUNT=$(call paths_field,$*,4) PATHS_REPORT=$@.part \
	  $(WORST_PATHS_STA) scripts/worst_paths.tcl > $(WORST_PATHS_OUT)/logs/$*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^paths: (worst|wrote|FAIL)|^Error' $(WORST_PATHS_OUT)/logs/$*.log | sed 's/^/worst-paths: $*: /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^paths: wrote' $(WORST_PATHS_OUT)/logs/$*.log; then \
	    echo "worst-paths: $* FAILED after $$seconds s"; rm -f $@.part; exit 1; fi; \
	  mv $@.part $@; echo "worst-paths: $* done in $$seconds s"

# Split each path into its parts
$(WORST_PATHS_OUT)/%.tsv: $(WORST_PATHS_OUT)/%.rpt scripts/worst_paths.py
	@python3 scripts/worst_paths.py --report $< --count $(call paths_field,$*,4) --tsv $@ --rst $(@:.tsv=.rst) \
	  --title "Worst $(call paths_field,$*,2) paths, $(call paths_field,$*,1), $(call paths_field,$*,3) (ns)" \
	  || { rm -f $@ $(@:.tsv=.rst); exit 1; }

paths-tables: $(foreach case,$(WORST_PATHS_CASES),$(WORST_PATHS_OUT)/$(case).tsv)
	@echo "worst-paths: tables in $(WORST_PATHS_OUT): $(foreach case,$(WORST_PATHS_CASES),$(case).tsv $(case).rst)"

# A report with one path line damaged must stop the split
WORST_PATHS_CASE_DIR = $(WORST_PATHS_OUT)/case
paths-case: tests/cases/worst_paths_damaged_line.rpt scripts/worst_paths.py
	@rm -rf $(WORST_PATHS_CASE_DIR)
	@mkdir -p $(WORST_PATHS_CASE_DIR)
	@echo "worst-paths-case: splitting $<, whose path has one line damaged"
	@if python3 scripts/worst_paths.py --report $< --count 1 --tsv $(WORST_PATHS_CASE_DIR)/case.tsv \
	  --rst $(WORST_PATHS_CASE_DIR)/case.rst > $(WORST_PATHS_CASE_DIR)/case.log 2>&1; then \
	  echo "worst-paths-case: the split passed on the damaged report, but must fail"; exit 1; fi
	@grep 'FAIL.*cannot parse the path line' $(WORST_PATHS_CASE_DIR)/case.log || { tail -n 3 $(WORST_PATHS_CASE_DIR)/case.log; \
	  echo "worst-paths-case: the split failed for another reason"; exit 1; }
	@test ! -e $(WORST_PATHS_CASE_DIR)/case.tsv || { echo "worst-paths-case: a table was written"; exit 1; }
	@echo "worst-paths-case: the damaged report failed, as it must"

endif
