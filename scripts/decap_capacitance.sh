#!/usr/bin/env bash
# Decap cell capacitance

# Measure each decap cell of the kit between its rails with an AC source at 1.2 V and 1 MHz,
# typical models, in ngspice.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
kit=$PDK_ROOT/ihp-sg13g2

# Load the kit's compact model
printf 'set ngbehavior=hsa\nset ng_nomodcheck\nosdi %s\n' "$kit/libs.tech/ngspice/osdi/psp103.osdi" > "$work/.spiceinit"

# Write the deck
cat > "$work/decap.sp" <<DECK
* Decap cell capacitance
.lib $kit/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
.include $kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
X4 rail4 0 sg13g2_decap_4
X8 rail8 0 sg13g2_decap_8
V4 rail4 0 dc 1.2 ac 1
V8 rail8 0 dc 1.2 ac 1
.control
ac lin 1 1meg 1meg
let c4 = imag(-i(V4)) / (2 * pi * 1e6)
let c8 = imag(-i(V8)) / (2 * pi * 1e6)
print c4 c8
.endc
.end
DECK

# Run it and report in fF
cd "$work"
ngspice -b decap.sp > decap.log 2>&1 || { cat decap.log; echo "decap_capacitance: ngspice failed"; exit 1; }
for cell in 4 8; do
  value=$(awk -v name="c$cell" '$1 == name && $2 == "=" {print $3}' decap.log)
  if [ -z "$value" ]; then
    cat decap.log
    echo "decap_capacitance: no figure for sg13g2_decap_$cell"
    exit 1
  fi
  awk -v cell="$cell" -v value="$value" 'BEGIN {printf "decap_capacitance: sg13g2_decap_%s %.1f fF\n", cell, value * 1e15}'
done
