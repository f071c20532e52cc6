# Abakan-FME build

BUILD ?= build
export BUILD

.PHONY: all bench synth place route signoff ci clean power-ratio unit-power ir-maps virus-activity congestion-map

all: place

include $(wildcard tools/*.mk)

clean:
	rm -rf $(BUILD)/*

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

# Virus against sustained standard-cell power, from the two sign-off power runs
power-ratio:
	signoff run signoff/abakan_fme.toml --only power --out $(BUILD)/power/virus
	signoff run signoff/abakan_fme_sustained.toml --only power --out $(BUILD)/power/sustained
	python3 scripts/power_ratio.py $(BUILD)/power/virus/report.json $(BUILD)/power/sustained/report.json

# Full sign-off from a clean checkout: layout to GDS, the sign-off command, then the project's own checks
signoff:
	scripts/signoff.sh

# Standard-cell power of each unit, from the two power runs
unit-power: power-ratio
	python3 scripts/unit_power.py --virus $(BUILD)/power/virus/power/instances.tsv \
	  --sustained $(BUILD)/power/sustained/power/instances.tsv \
	  --netlist $(BUILD)/power/virus/layout/final.v --rst $(BUILD)/power/unit_power.rst

# Drop maps of both rails on one scale (0 to 19.2 mV, the drop allowed at virus power) and the
# hot spots, from a sign-off run's IR files
IR_RUN ?= $(BUILD)/signoff/abakan_fme
IR_OUT ?= $(BUILD)/ir
ir-maps:
	@mkdir -p $(IR_OUT)
	python3 scripts/ir_map.py --vdd $(IR_RUN)/ir/VDD.voltage.csv --vss $(IR_RUN)/ir/VSS.voltage.csv \
	  --def $(IR_RUN)/layout/final.def --scale 0 19.2 --output $(IR_OUT)/drop_map.png
	python3 scripts/ir_hotspots.py --vdd $(IR_RUN)/ir/VDD.voltage.csv --vss $(IR_RUN)/ir/VSS.voltage.csv \
	  --vdd-current $(IR_RUN)/ir/VDD.current.csv --vss-current $(IR_RUN)/ir/VSS.current.csv \
	  --power $(IR_RUN)/power/instances.tsv --def $(IR_RUN)/layout/final.def --tsv $(IR_OUT)/hotspots.tsv \
	  | tee $(IR_OUT)/hotspots.txt

# Unit activity in the power virus's window, from a bench build with the unit probes
virus-activity:
	scripts/virus_activity.sh $(BUILD)/virus_activity

# Global-route overflow map of the layout
congestion-map: $(BUILD)/flow/results/ihp-sg13g2/abakan_fme/base/3_place.def
	@mkdir -p $(BUILD)/congestion
	python3 scripts/congestion_map.py --report $(BUILD)/flow/reports/ihp-sg13g2/abakan_fme/base/congestion.rpt \
	  --def $< --max-overflow 0 --output $(BUILD)/congestion/overflow.png
