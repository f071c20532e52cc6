#!/usr/bin/env bash
# Full sign-off

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
LOG=$BUILD/signoff-log
mkdir -p "$LOG"
passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff: $name: $*"
  if "$@" > "$LOG/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 40 "$LOG/$name.log"
    echo "signoff: $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# Run one step in the background, for wait_steps to count
background=()
background_step() {
  local name=$1
  shift
  echo "signoff: $name: started in the background: $*"
  (
    start=$(date +%s)
    if "$@" > "$LOG/$name.log" 2>&1; then result=pass; else result=FAIL; fi
    echo "$result $(( $(date +%s) - start ))" > "$LOG/$name.status"
  ) &
  background+=("$name:$!")
}

# Wait for every background step and count it
wait_steps() {
  local entry name result seconds
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    read -r result seconds < "$LOG/$name.status" || result=FAIL
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
      echo "signoff: $name: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -n 40 "$LOG/$name.log"
      echo "signoff: $name: FAIL (${seconds:-?} s)"
    fi
  done
  background=()
}

# Build the layout
step synth make synth
step layout make place gds

# Judge it
step verdict signoff run signoff/abakan_fme.toml --out "$BUILD/signoff/abakan_fme"
grep -E '^SIGNOFF' "$LOG/verdict.log"

# TopMetal2 spacing beside wide lines, a rule of the kit that the verdict's DRC does not run
step topmetal2-space make topmetal2-space
step topmetal2-space-case make topmetal2-space-case

# Own checks
step overflow make congestion-map
step power-ratio make power-ratio
step unit-power make unit-power
step clock-check make clock-check
step scan-shift make scan-shift
step xcheck make xcheck
step xcheck-netlist make xcheck-netlist
step equiv make equiv
step virus-activity make virus-activity
step unit-benches make unit-benches
step unit-bench-case make unit-bench-case
step unit-bench-window-case make unit-bench-window-case
step bench-probes make bench-probes
step bench-probes-case make bench-probes-case

# Hot-spot rounds: each round's layout rebuilt from the committed lists before it, its drop maps
# and list, every committed list found again, the final layout's maps and list, and each listed
# tile's drop before its round and on the final layout
rounds=$(ls flow/hotspots_round*.tsv 2>/dev/null | wc -l)
for ((round = 0; round < rounds; round++)); do
  step ir-round$round make ir-round$round
done
step hotspot-lists-check make hotspot-lists-check
step hotspot-lists-check-cases make hotspot-lists-check-cases
step ir-after make ir-maps IR_RUN="$BUILD/signoff/abakan_fme" IR_OUT="$BUILD/ir/after"
for ((round = 1; round <= rounds; round++)); do
  step ir-compare-$round make ir-compare-$round
done
step hotspot-reasons make hotspot-reasons
step channel-mouths make channel-mouths
step round-summary make round-summary

# Hand-off views and the bad cases of their checks
step handoff make handoff
step handoff-cases make handoff-check-cases

# The metal-only change DIRECT_OFF on the final layout above
# The base must be the release's base exactly, then the change is made on it and judged with its
# own configuration, and the project's own checks are run on the changed layout.
CHANGE=$BUILD/flow/results/ihp-sg13g2/abakan_fme/direct_off
step base-def make base-def-check
step eco-src make eco-src
step eco-synth make eco-synth
step change make change-gds

# Metal fill in the changed layout's GDS, whose base layers must stay the base's; the change's
# verdict reads the filled GDS with the kit's extra and density rules
step metal-fill make metal-fill
step base-layers make base-layers-check
step base-layers-case make base-layers-check-case
step change-topmetal2-space make topmetal2-space TOPMETAL2_GDS="$BUILD/fill/abakan_fme_filled.gds"
step change-verdict signoff run signoff/abakan_fme_eco.toml --out "$BUILD/signoff/abakan_fme_eco"
grep -E '^SIGNOFF' "$LOG/change-verdict.log"
step density-table make density-table

# Power of the gate-level virus trace on the changed layout, and the static drop at it
step change-virus-ir make virus-trace-ir VIRUS_LAYOUT="$CHANGE" VIRUS_RUN="$BUILD/signoff/abakan_fme_eco"
step change-virus-ir-cases make virus-trace-ir-cases VIRUS_LAYOUT="$CHANGE" VIRUS_RUN="$BUILD/signoff/abakan_fme_eco"

# Hand-off views of the changed layout, with the filled GDS
step change-handoff make handoff HANDOFF_RESULTS="$(realpath -m "$CHANGE")" HANDOFF_DIR="$BUILD/handoff_direct_off" \
  HANDOFF_WORK="$BUILD/handoff-work_direct_off" HANDOFF_TIMED_PORTS="apb_pwdata[16] apb_prdata[16]" \
  HANDOFF_GDS="$(realpath -m "$BUILD/fill/abakan_fme_filled.gds")"

# Timed power of the changed layout, glitches included, beside the checks that follow
background_step timed-power make timed-power

# Bound of the metal fill on timing, power and drop, from grounded-fill parasitics
step fill-bound make fill-bound
step fill-bound-cases make fill-bound-cases
step change-mutants make eco-mutants
step change-clock-check make clock-check CLOCK_CHECK_DEF="$CHANGE/6_final.def" CLOCK_CHECK_LOGS="$BUILD/eco/clock_check"
step change-scan-shift make scan-shift SCAN_DB="$CHANGE/6_final.odb" SCAN_DIR="$BUILD/eco/scan"
step change-xcheck-netlist make xcheck-netlist XCHECK_NETLIST="$CHANGE/6_final.odb" XCHECK_DIR="$BUILD/eco/xcheck"
step change-equiv make eco-equiv
step base-def-case make base-def-check-case
step change-picture make spare-picture
step fill-picture make fill-picture
wait_steps
step power-target make power-target
step power-target-case make power-target-case
step trace-match-case make trace-match-case
step timed-power-cases make timed-power-cases
step timed-pulse make timed-pulse-case
step timed-hotspots make timed-hotspots

# Supply grid currents against the kit's limits, instance classes and worst paths of the delivered layout
step grid-em make grid-em
step grid-em-cases make grid-em-cases
step instance-classes make instance-classes
step instance-classes-case make instance-classes-case
step worst-paths make worst-paths
step worst-paths-case make worst-paths-case

echo "signoff: failed:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
