#!/usr/bin/env bash
# Sign-off of the routed block

set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/mayenne_crf.toml
OUT=build/signoff
BASE=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/mayenne_crf/base}
RECORD=${SIGNOFF_RECORD:+--record}
# Cores for each sign-off run. A whole run of the filled layout took over
# 14 GB in its own process, and its tool sessions add 2 to 4 GB each.
JOBS=${SIGNOFF_JOBS:-4}
passed=0
failed=0
failures=()
mkdir -p "$OUT"

# Note the commit that this run is made at, for the hand-off's index
git rev-parse --short HEAD > "$OUT/commit.txt"

step() {
  local name=$1
  shift
  echo "signoff: ${name}: $*"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: ${name}: FAILED after $((SECONDS - start)) s"
  fi
  tail -n 3 "$OUT/$name.log" | sed "s/^/signoff: ${name}: /"
}

# Mend the last timing violations by ECO on the routed database
# The ECO reads sign-off's extraction of the routed layout. It writes a
# layout of its own only when an endpoint misses, and sign-off then judges
# that one.
step extraction signoff run "$CONFIG" -D flow="$BASE" -j "$JOBS" --only parasitics --out "$OUT/eco_input"
step eco make -s eco SIGNOFF_SPEF_DIR="$PWD/$OUT/eco_input/parasitics"

# Fill the layout that the ECO left, and judge the filled one
# The fill stage takes the ECO's layout when there is one. Without a filled
# layout nothing is judged in its place.
FILL=$(dirname "$BASE")/fill
rm -rf "$FILL"
step fill make -s fill
step fill_density make -s fill-density
RESULTS=$FILL
echo "signoff: judging the layout in $RESULTS"

# Run the sign-off command to its verdict
# The command exits 0 on OPEN too, with every miss on the pending list. This
# step passes on PASS, and on OPEN only while every pending row of the
# command (a key with a colon) is one where it cannot serve the block
# ('tool:'), each of which has a check of the project's own in this script.
# Rows of the project's own scripts fail their own steps below.
whole_run() {
  signoff run "$CONFIG" -D flow="$RESULTS" -j "$JOBS" --out "$OUT/mayenne_crf" $RECORD
  python3 - "$OUT/mayenne_crf/report.json" signoff/pending <<'CHECK'
import json, sys
verdict = json.load(open(sys.argv[1]))["verdict"]
rows = [line.split(None, 1) for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
rows = [row for row in rows if ":" in row[0]]
others = [row[0] for row in rows if len(row) < 2 or not row[1].startswith("tool:")]
print(f"signoff: verdict {verdict}, {len(rows)} pending rows of the command, {len(others)} of them not 'tool:' rows")
sys.exit(not (verdict == "PASS" or (verdict == "OPEN" and not others)))
CHECK
}
step command whole_run

# Power on the idle and partial-load workloads, for the ratios
power_runs() {
  local run status=0
  local ids=()
  for run in idle partial; do
    signoff run "$CONFIG" -D flow="$RESULTS" -j "$JOBS" --only power -D workload=test=$run --out "$OUT/power_$run" \
      > "$OUT/power_$run.log" 2>&1 &
    ids+=($!)
  done
  for run in "${ids[@]}"; do
    wait "$run" || status=1
  done
  tail -n 1 "$OUT/power_idle.log" "$OUT/power_partial.log"
  return $status
}
step power_runs power_runs

# Price the SRAM accesses of each power run with their enables taken together
# Sign-off takes each enable's duty as independent of the others, which
# undercounts a port whose MEN moves with its REN or WEN, so the budgets
# are judged on both figures.
sram_access() {
  local run status=0
  for run in mayenne_crf power_idle power_partial; do
    python3 scripts/sram_access_power.py "$OUT/$run/activity/activity.tcl" "$OUT/$run/layout/final.v" \
      "$OUT"/$run/power/macro*.lib > "$OUT/sram_access_$run.txt" || status=1
    tail -n 1 "$OUT/sram_access_$run.txt"
  done
  return $status
}
step sram_access sram_access

# Shift every scan chain of the routed netlist
step scan_shift make -s scan-shift NETLIST="$RESULTS/6_final.v"

# Look for asynchronous resets behind the weight macros' inputs
# Sign-off's crossing check does not judge reset-domain paths, so this
# check of the routed netlist stands in for them.
step weight_reset make -s weight-reset-check NETLIST="$RESULTS/6_final.v"

# Run a bench test on the routed netlist in four states
# The bench fails a run where a control output is unknown after reset.
step four_state make -s sim TEST=regs SIM_NETLIST="$RESULTS/6_final.v"

# Inject macro faults and expect the memory BIST to flag them
# The bench forces read data inside the design, which the sign-off bench may
# not do, so it runs here, on the RTL and on the routed netlist.
step mbist_fault_rtl make -s mbist-fault
step mbist_fault_netlist make -s mbist-fault NETLIST="$RESULTS/6_final.v"

# Check the accumulator's skipped SRAM accesses against a reference model
# The unit bench drives the accumulator alone, with few labels, so that
# forwarding, write skips and label reuse meet far more often than in the
# top-level bench. Each planted fault must make it fail.
step accum_forwarding make -s accum-forwarding

# Time the long buses with the fill's wires, and measure the clock tree
# Both read the extraction of the whole run above.
step fill_sensitivity make -s fill-sensitivity FLOW_RESULTS="$RESULTS"
step clock_skew make -s clock-skew FLOW_RESULTS="$RESULTS"

# Time and power with the fill counted
# Sign-off's extraction leaves the fill out, so the project's own extraction
# of the filled and the unfilled layout stands in for it.
step fill_extraction make -s fill-extraction
step fill_timing make -s fill-timing
step fill_power make -s fill-power

# Judge the power budgets and release 1.3's bounds, without and with the
# fill, and with the SRAM accesses priced jointly
step power_ratios python3 scripts/power_ratios.py "$OUT/mayenne_crf/report.json" \
  "$OUT/power_idle/report.json" "$OUT/power_partial/report.json" \
  --sram-access "$OUT/sram_access_mayenne_crf.txt" "$OUT/sram_access_power_idle.txt" \
  "$OUT/sram_access_power_partial.txt" \
  --fill build/fill_analysis/timing build/fill_analysis/power_idle build/fill_analysis/power_partial

# Write the hand-off views from the routed design and the extraction
step handoff make -s handoff FLOW_RESULTS="$RESULTS"

# Hold the routed design to the floorplan and the frozen utilization
step floorplan python3 scripts/check_floorplan.py "$RESULTS/6_final.def" flow/config.mk --freeze

echo "signoff: $(grep -h '^SIGNOFF ' "$OUT/command.log" | tail -n 1)"
echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: ${passed} passed, ${failed} failed"
test "$failed" -eq 0
