#!/usr/bin/env bash
# Checks run on every landing

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name}: FAILED after $((SECONDS - start)) s"
  fi
}

# stop at once when a tool is missing
for tool in signoff verilator python3 make; do
  command -v "$tool" >/dev/null || { echo "ci: ${tool} is not installed"; exit 1; }
done
make -s tools-check || exit 1

# sources, bench, coverage and mutants
step bench signoff run signoff/mayenne_crf.toml --only lock,design,bench,coverage,mutants

# synthesis
step synthesis make synth

# no asynchronous reset behind the weight macros' inputs
step weight-reset make -s weight-reset-check

# global placement on the floorplan
step global-placement make place-global FLOW_CORES="$THREADS"
placed=build/flow/results/ihp-sg13g2/mayenne_crf/base/3_3_place_gp

# equivalence of the placed netlist with the RTL
step equivalence make equivalence-layout LAYOUT_NETLIST="$placed.v"

# constraints and taps of the placed design
step early signoff run signoff/mayenne_crf.toml --early "$placed.def" --out build/signoff/early

# legal placement after repair, held to the floorplan and scan targets
step placement make place FLOW_CORES="$THREADS"
step floorplan python3 scripts/check_floorplan.py build/flow/results/ihp-sg13g2/mayenne_crf/base/3_place.def flow/config.mk

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
test "$failed" -eq 0
