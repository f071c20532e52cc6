#!/usr/bin/env bash
# Landing checks

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
LOG=$BUILD/ci
mkdir -p "$LOG"
passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name: $*"
  if "$@" > "$LOG/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "$LOG/$name.log"
    echo "ci: $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# Read the sign-off verdict
verdict() {
  local folder=$1
  shift
  rm -rf "$folder"
  signoff run signoff/abakan_fme.toml --out "$folder" "$@"
}

PLACED=$BUILD/flow/results/ihp-sg13g2/abakan_fme/base/3_3_place_gp.def

# Function on the RTL
step function verdict "$LOG/function" --only ${CI_FUNCTION:-lock,design,bench,coverage,mutants}

# Unit testbenches, and the bad inputs of the power, grid and path checks
step unit-benches make unit-benches
step unit-bench-case make unit-bench-case
step unit-bench-window-case make unit-bench-window-case
step bench-probes make bench-probes
step bench-probes-case make bench-probes-case
step power-target-case make power-target-case
step trace-match-case make trace-match-case
step grid-em-cases make grid-em-cases
step worst-paths-case make worst-paths-case
step topmetal2-space-case make topmetal2-space-case

# Function of the metal-only change DIRECT_OFF, and its mutants
step eco-function make eco-function
step eco-mutants make eco-mutants

# Synthesis and the flow through global placement
step synth make synth
step instance-classes-case make instance-classes-case
step place make ci-place
step floorplan-cases make flow-check-cases

# Equivalence of the placed netlist
step equiv make equiv EQUIV_NETLIST=${PLACED%.def}.odb
step xcheck make xcheck
step xcheck-case make xcheck-case

# Scan chains of the placed design
step scan-shift make scan-shift
step scan-shift-case make scan-shift-case

# Constraints and taps on the placed design
step early verdict "$LOG/early" --early "$PLACED"

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
