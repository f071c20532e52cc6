# Metal fill bound on timing and power

# Inputs
FILL_BOUND_GDS ?= $(BUILD)/fill/abakan_fme_filled.gds
FILL_BOUND_LAYOUT ?= $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/direct_off
FILL_BOUND_SIGNOFF ?= $(BUILD)/signoff/abakan_fme_eco
FILL_BOUND_ACTIVITY ?= $(BUILD)/virus_trace/activity.tsv
FILL_BOUND_DIR ?= $(BUILD)/fill_bound
FILL_BOUND_DEF = $(FILL_BOUND_LAYOUT)/6_final.def

# Tools and settings
FILL_BOUND_JOBS = 4
FILL_BOUND_OPENROAD = openroad -no_splash -no_init -exit
FILL_BOUND_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FILL_BOUND_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FILL_BOUND_NET = metal_fill
FILL_BOUND_SETTINGS = FILL_PLATFORM=$(FILL_BOUND_PLATFORM) FILL_MACROS="$(FILL_BOUND_MACROS)" \
  FILL_NET=$(FILL_BOUND_NET) FILL_ROOT=$(CURDIR)

# Extraction as sign-off runs it
# Sign-off extracts once and writes its slow and fast SPEFs by scaling the capacitance unit of
# that one file, so the bound does the same.
FILL_BOUND_RULES = $(FILL_BOUND_PLATFORM)/rcx_patterns.rules
FILL_BOUND_CUTS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
FILL_BOUND_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FILL_BOUND_SCALE_slow_1p08V_125C = 1.12
FILL_BOUND_SCALE_typ_1p20V_25C = 1
FILL_BOUND_SCALE_fast_1p32V_m40C = 0.88
FILL_BOUND_SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
FILL_BOUND_SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
FILL_BOUND_MIN_INCREASE_PCT = 0.1

# Timing cases: the name, then the early and late parasitics
FILL_BOUND_MODES = func shift
FILL_BOUND_CASES = bare:bare:bare bound:bare:filled filled:filled:filled

# Power and drop of the virus window
FILL_BOUND_POWER_SETTINGS = VIRUS_PLATFORM=$(FILL_BOUND_PLATFORM) VIRUS_MACROS="$(FILL_BOUND_MACROS)" \
  VIRUS_CORNER=typ_1p20V_25C VIRUS_RULES=$(FILL_BOUND_RULES) VIRUS_SDC=constraints/abakan_fme_func.sdc \
  VIRUS_MIN_ANNOTATED=95 VIRUS_ACTIVITY=$(abspath $(FILL_BOUND_ACTIVITY))
FILL_BOUND_IR_SETTINGS = VIRUS_PLATFORM=$(FILL_BOUND_PLATFORM) VIRUS_MACROS="$(FILL_BOUND_MACROS)" \
  VIRUS_DEF=$(abspath $(FILL_BOUND_DEF)) VIRUS_SUPPLY_V=1.2 VIRUS_NETS="VDD VSS" VIRUS_TAPS=5 \
  VIRUS_TAP_LAYER=TopMetal2

.PHONY: fill-bound fill-bound-cases fill-bound-timing fill-bound-inputs

# Stamp the inputs with their digests
# Other rules build the inputs and would run again whenever their own sources change. The bound
# takes the inputs as they stand, so its rules name these stamps, which change with the contents.
FILL_BOUND_INPUTS = gds:$(FILL_BOUND_GDS) def:$(FILL_BOUND_DEF) activity:$(FILL_BOUND_ACTIVITY)
FILL_BOUND_STAMP = $(FILL_BOUND_DIR)/inputs

fill-bound-inputs:
	@mkdir -p $(FILL_BOUND_STAMP)
	@for pair in $(FILL_BOUND_INPUTS); do \
	  name=$${pair%%:*}; file=$${pair#*:}; \
	  test -f $$file || { echo "fill-bound: FAIL no $$name input $$file"; exit 1; }; \
	  md5sum $$file > $(FILL_BOUND_STAMP)/$$name.new; \
	  if cmp -s $(FILL_BOUND_STAMP)/$$name.new $(FILL_BOUND_STAMP)/$$name.md5; then rm $(FILL_BOUND_STAMP)/$$name.new; \
	  else mv $(FILL_BOUND_STAMP)/$$name.new $(FILL_BOUND_STAMP)/$$name.md5; echo "fill-bound: new $$name input $$file"; fi; \
	done

$(FILL_BOUND_STAMP)/%.md5:
	@echo "fill-bound: FAIL no stamp $@, which make fill-bound-inputs writes"
	@exit 1

# Run one step with its log
# Words: the step's name, the log, the command. A failed step removes its target.
define fill_bound_run
	@mkdir -p $(dir $(2)) $(FILL_BOUND_DIR)
	@echo "fill-bound: $(1), log $(2)"
	@start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^(fill|extract|sta|power|ir|fill_shapes|fill_capacitance):|^Error|FAIL' $(2) | tail -n 20; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "fill-bound: $(1) failed after $$seconds s"; exit 1; fi; \
	  printf '%s\t%s\n' "$(1)" $$seconds >> $(FILL_BOUND_DIR)/times.tsv; echo "fill-bound: $(1) done in $$seconds s"
endef

# List the fill shapes of the GDS
$(FILL_BOUND_DIR)/shapes.tsv: $(FILL_BOUND_STAMP)/gds.md5 scripts/fill_shapes.py
	$(call fill_bound_run,shapes,$(FILL_BOUND_DIR)/shapes.log,\
	  python3 scripts/fill_shapes.py --gds $(FILL_BOUND_GDS) --output $@)

# Add them to the routed DEF as a grounded special net
$(FILL_BOUND_DIR)/filled.def: $(FILL_BOUND_DIR)/shapes.tsv $(FILL_BOUND_STAMP)/def.md5 scripts/fill_def.tcl
	$(call fill_bound_run,filled_def,$(FILL_BOUND_DIR)/filled.log,\
	  env $(FILL_BOUND_SETTINGS) FILL_DEF_INPUT=$(abspath $(FILL_BOUND_DEF)) FILL_SHAPES=$(abspath $<) \
	  FILL_DEF_OUTPUT=$(abspath $@) $(FILL_BOUND_OPENROAD) -threads 1 scripts/fill_def.tcl)

# Extract both layouts
# The fill net must hold exactly the listed shapes, and the bare layout none.
$(FILL_BOUND_DIR)/spef/bare.spef: $(FILL_BOUND_STAMP)/def.md5 scripts/fill_extract.tcl
	$(call fill_bound_run,extract_bare,$(FILL_BOUND_DIR)/spef/bare.log,\
	  env $(FILL_BOUND_SETTINGS) FILL_DEF=$(abspath $(FILL_BOUND_DEF)) FILL_SHAPES= FILL_SPEF=$(abspath $@) \
	  FILL_RULES=$(FILL_BOUND_RULES) FILL_CUTS="$(FILL_BOUND_CUTS)" $(FILL_BOUND_OPENROAD) -threads 1 scripts/fill_extract.tcl)

$(FILL_BOUND_DIR)/spef/filled.spef: $(FILL_BOUND_DIR)/filled.def $(FILL_BOUND_DIR)/shapes.tsv scripts/fill_extract.tcl
	$(call fill_bound_run,extract_filled,$(FILL_BOUND_DIR)/spef/filled.log,\
	  env $(FILL_BOUND_SETTINGS) FILL_DEF=$(abspath $<) FILL_SHAPES=$(abspath $(FILL_BOUND_DIR))/shapes.tsv \
	  FILL_SPEF=$(abspath $@) FILL_RULES=$(FILL_BOUND_RULES) FILL_CUTS="$(FILL_BOUND_CUTS)" \
	  $(FILL_BOUND_OPENROAD) -threads 1 scripts/fill_extract.tcl)

# Scale each extraction to the corners
define fill_bound_corner
$(FILL_BOUND_DIR)/spef/%.$(1).spef: $(FILL_BOUND_DIR)/spef/%.spef
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(FILL_BOUND_SCALE_$(1)) PF/' $$< > $$@.tmp
	grep -q '^\*C_UNIT $(FILL_BOUND_SCALE_$(1)) PF$$$$' $$@.tmp || { rm -f $$@.tmp; echo "fill-bound: no *C_UNIT 1 PF in $$<"; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach corner,$(FILL_BOUND_CORNERS) typ_1p20V_25C,$(eval $(call fill_bound_corner,$(corner))))

# Hold the bare extraction to sign-off's
# Apart from the date, each corner's file must be sign-off's own, which shows that the rules,
# the cut resistances and the scaling are the same.
$(FILL_BOUND_DIR)/spef/bare.checked: $(foreach corner,$(FILL_BOUND_CORNERS) typ_1p20V_25C,$(FILL_BOUND_DIR)/spef/bare.$(corner).spef)
	@for corner in $(FILL_BOUND_CORNERS) typ_1p20V_25C; do \
	  signoff_spef=$(FILL_BOUND_SIGNOFF)/parasitics/$$corner.spef; \
	  test -f $$signoff_spef || { echo "fill-bound: FAIL no $$signoff_spef"; exit 1; }; \
	  grep -v '^\*DATE' $$signoff_spef > $(FILL_BOUND_DIR)/spef/signoff.tmp; \
	  if grep -v '^\*DATE' $(FILL_BOUND_DIR)/spef/bare.$$corner.spef | cmp -s - $(FILL_BOUND_DIR)/spef/signoff.tmp; then \
	    echo "fill-bound: bare extraction at $$corner is sign-off's"; \
	  else echo "fill-bound: FAIL bare extraction at $$corner differs from $$signoff_spef"; exit 1; fi; \
	done
	@rm -f $(FILL_BOUND_DIR)/spef/signoff.tmp
	@touch $@

# Compare net capacitance with and without fill
$(FILL_BOUND_DIR)/capacitance.tsv: $(FILL_BOUND_DIR)/spef/bare.spef $(FILL_BOUND_DIR)/spef/filled.spef scripts/fill_capacitance.py
	$(call fill_bound_run,capacitance,$(FILL_BOUND_DIR)/capacitance.log,\
	  python3 scripts/fill_capacitance.py --bare $< --filled $(word 2,$^) --def $(FILL_BOUND_DEF) \
	  --min-increase-pct $(FILL_BOUND_MIN_INCREASE_PCT) --output $@)

# Copy the SRAM views with their load limit in picofarads
# The kit writes A_DOUT's max_capacitance in farads (6.4e-14), which the timer reads as pF.
$(FILL_BOUND_DIR)/lib/%.lib: $(FILL_BOUND_PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# Time each case, mode and corner
# Words: the case, its early and late parasitics, the mode, the corner.
define fill_bound_sta
$(FILL_BOUND_DIR)/sta/$(1)-$(4)-$(5)/sta.tsv: $(FILL_BOUND_DIR)/spef/$(2).$(5).spef $(FILL_BOUND_DIR)/spef/$(3).$(5).spef \
  $(foreach macro,$(FILL_BOUND_MACROS),$(FILL_BOUND_DIR)/lib/$(macro)_$(FILL_BOUND_SRAM_CORNER_$(5)).lib) \
  $(FILL_BOUND_DIR)/spef/bare.checked scripts/fill_sta.tcl constraints/abakan_fme_$(4).sdc
	$$(call fill_bound_run,sta_$(1)_$(4)_$(5),$(FILL_BOUND_DIR)/sta/$(1)-$(4)-$(5)/sta.log,\
	  env $(FILL_BOUND_SETTINGS) FILL_DEF=$(abspath $(FILL_BOUND_DEF)) FILL_MODE=$(4) FILL_CORNER=$(5) \
	  FILL_SDC=constraints/abakan_fme_$(4).sdc FILL_OUTPUT=$(abspath $(FILL_BOUND_DIR)/sta/$(1)-$(4)-$(5)) \
	  FILL_LIBS="$(FILL_BOUND_PLATFORM)/lib/sg13g2_stdcell_$(5).lib $(foreach macro,$(FILL_BOUND_MACROS),$(abspath $(FILL_BOUND_DIR))/lib/$(macro)_$(FILL_BOUND_SRAM_CORNER_$(5)).lib)" \
	  FILL_SPEF_EARLY=$(abspath $(FILL_BOUND_DIR))/spef/$(2).$(5).spef FILL_SPEF_LATE=$(abspath $(FILL_BOUND_DIR))/spef/$(3).$(5).spef \
	  $(FILL_BOUND_OPENROAD) -threads 1 scripts/fill_sta.tcl)
FILL_BOUND_STA += $(FILL_BOUND_DIR)/sta/$(1)-$(4)-$(5)/sta.tsv
endef
$(foreach case,$(FILL_BOUND_CASES),$(foreach mode,$(FILL_BOUND_MODES),$(foreach corner,$(FILL_BOUND_CORNERS),\
  $(eval $(call fill_bound_sta,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))),$(mode),$(corner))))))

fill-bound-timing: $(FILL_BOUND_STA)

# Compute the virus power of each layout
# The power script extracts the DEF it is given, so the filled DEF carries the grounded fill
# into the typical parasitics.
$(FILL_BOUND_DIR)/power/bare/instances.tsv: $(FILL_BOUND_STAMP)/def.md5 $(FILL_BOUND_STAMP)/activity.md5 \
  scripts/virus_trace_power.tcl
	@rm -rf $(dir $@)
	$(call fill_bound_run,power_bare,$(dir $@)power.log,\
	  env $(FILL_BOUND_POWER_SETTINGS) VIRUS_DEF=$(abspath $(FILL_BOUND_DEF)) VIRUS_OUTPUT=$(abspath $(dir $@)) \
	  $(FILL_BOUND_OPENROAD) -threads 2 scripts/virus_trace_power.tcl)

$(FILL_BOUND_DIR)/power/filled/instances.tsv: $(FILL_BOUND_DIR)/filled.def $(FILL_BOUND_STAMP)/activity.md5 \
  scripts/virus_trace_power.tcl
	@rm -rf $(dir $@)
	$(call fill_bound_run,power_filled,$(dir $@)power.log,\
	  env $(FILL_BOUND_POWER_SETTINGS) VIRUS_DEF=$(abspath $<) VIRUS_OUTPUT=$(abspath $(dir $@)) \
	  $(FILL_BOUND_OPENROAD) -threads 2 scripts/virus_trace_power.tcl)

# Hold each power run's own extraction to the bound's typical one
$(FILL_BOUND_DIR)/power/%/spef.checked: $(FILL_BOUND_DIR)/power/%/instances.tsv $(FILL_BOUND_DIR)/spef/%.spef
	@grep -v '^\*DATE' $(FILL_BOUND_DIR)/spef/$*.spef > $(FILL_BOUND_DIR)/power/$*/bound.tmp
	@if grep -v '^\*DATE' $(FILL_BOUND_DIR)/power/$*/typ_1p20V_25C.spef | cmp -s - $(FILL_BOUND_DIR)/power/$*/bound.tmp; then \
	  echo "fill-bound: $* power read the $* extraction"; rm $(FILL_BOUND_DIR)/power/$*/bound.tmp; touch $@; \
	else echo "fill-bound: FAIL $* power extracted other parasitics than spef/$*.spef"; exit 1; fi

# Solve the drop at each power
# The fill is not connected to the grid, so both solve the routed DEF without fill.
$(FILL_BOUND_DIR)/ir/%/drop.tsv: $(FILL_BOUND_DIR)/power/%/instances.tsv $(FILL_BOUND_STAMP)/def.md5 scripts/virus_trace_ir.tcl
	@rm -rf $(dir $@)
	$(call fill_bound_run,ir_$*,$(dir $@)ir.log,\
	  env $(FILL_BOUND_IR_SETTINGS) VIRUS_POWER=$(abspath $<) VIRUS_OUTPUT=$(abspath $(dir $@)) \
	  $(FILL_BOUND_OPENROAD) -threads 2 scripts/virus_trace_ir.tcl)

# Write the report
$(FILL_BOUND_DIR)/fill_bound.rst: $(FILL_BOUND_DIR)/capacitance.tsv $(FILL_BOUND_STA) \
  $(FILL_BOUND_DIR)/power/bare/spef.checked $(FILL_BOUND_DIR)/power/filled/spef.checked \
  $(FILL_BOUND_DIR)/ir/bare/drop.tsv $(FILL_BOUND_DIR)/ir/filled/drop.tsv scripts/fill_report.py
	python3 scripts/fill_report.py --directory $(FILL_BOUND_DIR) --signoff $(FILL_BOUND_SIGNOFF) \
	  --gds $(FILL_BOUND_GDS) --gds-digest $$(cut -d' ' -f1 $(FILL_BOUND_STAMP)/gds.md5) --modes "$(FILL_BOUND_MODES)" --corners "$(FILL_BOUND_CORNERS)" \
	  --limits signoff/abakan_fme.limits.toml --output $@

# Run the whole bound in order
fill-bound:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fill-bound-inputs
	@echo "fill-bound: 1 of 4, fill of $(FILL_BOUND_GDS) as a grounded net, and extraction"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(FILL_BOUND_DIR)/spef/bare.spef $(FILL_BOUND_DIR)/spef/filled.spef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FILL_BOUND_DIR)/capacitance.tsv
	@echo "fill-bound: 2 of 4, timing of $(words $(FILL_BOUND_STA)) cases, $(FILL_BOUND_JOBS) at a time"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FILL_BOUND_JOBS) fill-bound-timing
	@echo "fill-bound: 3 of 4, virus power and drop"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(FILL_BOUND_DIR)/power/bare/instances.tsv $(FILL_BOUND_DIR)/power/filled/instances.tsv
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FILL_BOUND_DIR)/power/bare/spef.checked \
	  $(FILL_BOUND_DIR)/power/filled/spef.checked
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(FILL_BOUND_DIR)/ir/bare/drop.tsv $(FILL_BOUND_DIR)/ir/filled/drop.tsv
	@echo "fill-bound: 4 of 4, report"
	@for name in gds def activity; do md5sum --check --status $(FILL_BOUND_STAMP)/$$name.md5 \
	  || { echo "fill-bound: FAIL the $$name input changed during the run, so the figures mix two versions"; exit 1; }; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FILL_BOUND_DIR)/fill_bound.rst

# Each bad input must stop its step with an error
# Words: the case's name, the command.
define fill_bound_case
	@echo "== $(1)"
	@if $(2) > $(FILL_BOUND_DIR)/cases/$(1).log 2>&1; then echo "$(1): passed, but must fail"; exit 1; fi
	@grep -E 'FAIL|Error' $(FILL_BOUND_DIR)/cases/$(1).log | head -n 2
endef

fill-bound-cases:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fill-bound-inputs
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(FILL_BOUND_DIR)/filled.def $(FILL_BOUND_DIR)/spef/bare.spef
	@rm -rf $(FILL_BOUND_DIR)/cases
	@mkdir -p $(FILL_BOUND_DIR)/cases
	$(call fill_bound_case,gds_unfilled,python3 scripts/fill_shapes.py --gds $(FILL_BOUND_LAYOUT)/6_final.gds \
	  --output $(FILL_BOUND_DIR)/cases/gds_unfilled.tsv)
	@awk '$$1 == "-" && $$2 == "$(FILL_BOUND_NET)" {print "    - $(FILL_BOUND_NET) + USE GROUND ;"; skip = 1; next} \
	  skip {skip = ($$NF != ";"); next} {print}' $(FILL_BOUND_DIR)/filled.def > $(FILL_BOUND_DIR)/cases/fill_dropped.def
	$(call fill_bound_case,def_fill_dropped,env $(FILL_BOUND_SETTINGS) FILL_DEF=$(abspath $(FILL_BOUND_DIR))/cases/fill_dropped.def \
	  FILL_SHAPES=$(abspath $(FILL_BOUND_DIR))/shapes.tsv FILL_SPEF=$(abspath $(FILL_BOUND_DIR))/cases/fill_dropped.spef \
	  FILL_RULES=$(FILL_BOUND_RULES) FILL_CUTS="$(FILL_BOUND_CUTS)" $(FILL_BOUND_OPENROAD) -threads 1 scripts/fill_extract.tcl)
	$(call fill_bound_case,spef_without_fill,python3 scripts/fill_capacitance.py --bare $(FILL_BOUND_DIR)/spef/bare.spef \
	  --filled $(FILL_BOUND_DIR)/spef/bare.spef --def $(FILL_BOUND_DEF) --min-increase-pct $(FILL_BOUND_MIN_INCREASE_PCT) \
	  --output $(FILL_BOUND_DIR)/cases/spef_without_fill.tsv)
	@echo "fill-bound-cases: every bad case failed"
