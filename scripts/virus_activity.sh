#!/usr/bin/env bash
# Virus activity count

set -e
cd "$(dirname "$0")/.."
OUT=${1:-build/virus_activity}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"

# Build the bench with the unit probes, which reach into the design
echo "virus_activity: building the bench with FME_UNIT_PROBES in $OUT"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DFME_UNIT_PROBES -j 4 \
  --Mdir "$OUT/obj" --top-module abakan_fme_tb -o bench -Irtl \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  $rtl tb/fme_model_pkg.sv tb/fme_bench_pkg.sv tb/abakan_fme_tb.sv > "$OUT/build.log" 2>&1 \
  || { grep -A5 '%Error' "$OUT/build.log" | head -30; echo "virus_activity: FAIL, the bench did not build"; exit 1; }

# Run the virus with the count, at the core clock's period
echo "virus_activity: running +test=virus +activity"
"$OUT/obj/bench" +test=virus +activity +period_ns=7.29 > "$OUT/run.log" 2>&1 || true
grep -E '^virus activity:' "$OUT/run.log" || { echo "virus_activity: FAIL, no count in $OUT/run.log"; exit 1; }
if grep -q 'BENCH PASS' "$OUT/run.log" && ! grep -q 'BENCH FAIL' "$OUT/run.log"; then
  echo "virus_activity: every unit took new data in every cycle of the window"
  exit 0
fi
grep -E 'BENCH FAIL|Error' "$OUT/run.log" | head -5
echo "virus_activity: FAIL"
exit 1
