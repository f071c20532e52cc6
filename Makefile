# Abakan-FME build

BUILD ?= build
export BUILD

.PHONY: all bench synth place route signoff ci clean power-ratio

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
