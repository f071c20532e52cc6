# Abakan-FME build

BUILD ?= build
export BUILD

.PHONY: all bench synth place route signoff ci clean

all: place

include $(wildcard tools/*.mk)

clean:
	rm -rf $(BUILD)/*

# Landing checks, as CI runs them
ci:
	scripts/ci.sh
