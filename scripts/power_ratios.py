#!/usr/bin/env python3
# Idle and partial-load power against full load

import argparse
import json
import re
import sys

IDLE_BUDGET = 0.15
PARTIAL_BUDGET = 0.40

# Release 1.3's figures bound every later release: full load at most 3%
# above its 66.17 mW, each ratio at most 0.5 points above its own
FULL_LIMIT_MW = 68.15
IDLE_RELEASE = 0.0321 + 0.005
PARTIAL_RELEASE = 0.3790 + 0.005


def figures(path, run):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power ratios: cannot read the {run} report {path}: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        sys.exit(f"power ratios: the {run} report has no passed power check (status {power.get('status')})")
    values = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        figure = power.get("figures", {}).get(name)
        if figure is None or not isinstance(figure.get("value"), (int, float)):
            sys.exit(f"power ratios: the {run} report has no figure {name}")
        values[name] = float(figure["value"])
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    if f"on the run test={run}," not in total:
        sys.exit(f"power ratios: the {run} report was not made on the {run} run ('{total}')")
    if values["power_mw"] <= 0.0:
        sys.exit(f"power ratios: the {run} report gives no power")
    return values


def access_difference(path, run):
    # Last line of scripts/sram_access_power.py on that run
    try:
        lines = open(path).read().strip().splitlines()
    except OSError as error:
        sys.exit(f"power ratios: cannot read the {run} SRAM access pricing {path}: {error.strerror}")
    match = re.search(r"difference ([+-][\d.]+) mW$", lines[-1]) if lines else None
    if not match:
        sys.exit(f"power ratios: the {run} SRAM access pricing {path} ends without its difference")
    return float(match.group(1))


def fill_added(folder, run):
    # Filled minus unfilled power of the project's own extraction, in mW
    totals = {}
    for label in ("unfilled", "filled"):
        path = f"{folder}/func.typ_1p20V_25C.{label}.tsv"
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(path)]
        except OSError as error:
            sys.exit(f"power ratios: cannot read the {run} fill power session {path}: {error.strerror}")
        found = [row for row in rows if len(row) == 6 and row[0] == "power" and row[1] == label]
        if len(found) != 1:
            sys.exit(f"power ratios: the {run} fill power session {path} holds {len(found)} power rows, not 1")
        totals[label] = float(found[0][5]) * 1e3
    return totals["filled"] - totals["unfilled"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="report.json of the run on the full-rate workload")
    parser.add_argument("idle", help="report.json of the run on the idle workload")
    parser.add_argument("partial", help="report.json of the run on the partial-load workload")
    parser.add_argument("--sram-access", nargs=3, metavar=("FULL", "IDLE", "PARTIAL"), required=True,
                        help="output of scripts/sram_access_power.py on each of the three runs")
    parser.add_argument("--fill", nargs=3, metavar=("FULL", "IDLE", "PARTIAL"), required=True,
                        help="folders of the fill's power sessions (make fill-timing, make fill-power)")
    arguments = parser.parse_args()

    # Read the three power runs
    full = figures(arguments.full, "workload")
    idle = figures(arguments.idle, "idle")
    partial = figures(arguments.partial, "partial")
    for run, values in (("full load", full), ("idle", idle), ("partial load", partial)):
        print(f"power ratios: {run:12} {values['power_mw']:8.2f} mW, SRAMs {values['macro_power_mw']:7.2f} mW, "
              f"over {values['workload_ns'] / 1000:.1f} us")

    # Idle counts the standard cells alone, the SRAMs being deselected
    idle_cells = idle["power_mw"] - idle["macro_power_mw"]
    idle_ratio = idle_cells / full["power_mw"]
    partial_ratio = partial["power_mw"] / full["power_mw"]
    passed = True
    for name, ratio, budget in (("idle cells", idle_ratio, IDLE_BUDGET), ("partial load", partial_ratio, PARTIAL_BUDGET)):
        verdict = "pass" if ratio <= budget else "FAIL"
        passed = passed and ratio <= budget
        print(f"power ratios: {name:12} {100 * ratio:6.2f}% of full load (at most {100 * budget:g}%) {verdict}")

    # Add the fill's power as the project's own extraction gives it
    added = [fill_added(folder, run) for folder, run in zip(arguments.fill, ("full load", "idle", "partial load"))]
    full_filled = full["power_mw"] + added[0]
    idle_filled = (idle_cells + added[1]) / full_filled
    partial_filled = (partial["power_mw"] + added[2]) / full_filled
    print(f"power ratios: with the fill, full load {full_filled:.2f} mW ({added[0]:+.3f}), "
          f"idle cells {idle_cells + added[1]:.2f} mW ({added[1]:+.3f}), "
          f"partial load {partial['power_mw'] + added[2]:.2f} mW ({added[2]:+.3f})")
    for name, ratio, budget in (("idle cells", idle_filled, IDLE_BUDGET), ("partial load", partial_filled, PARTIAL_BUDGET)):
        verdict = "pass" if ratio <= budget else "FAIL"
        passed = passed and ratio <= budget
        print(f"power ratios: {name:12} {100 * ratio:6.2f}% of full load with the fill (at most {100 * budget:g}%) {verdict}")

    # Hold the release to release 1.3's power, without and with the fill
    for fill, values in (("", (full["power_mw"], idle_ratio, partial_ratio)),
                         (" with the fill", (full_filled, idle_filled, partial_filled))):
        for name, value, limit, unit in (("full load", values[0], FULL_LIMIT_MW, "mW"),
                                         ("idle cells", 100 * values[1], 100 * IDLE_RELEASE, "%"),
                                         ("partial load", 100 * values[2], 100 * PARTIAL_RELEASE, "%")):
            verdict = "pass" if round(value, 2) <= round(limit, 2) else "FAIL"
            passed = passed and verdict == "pass"
            print(f"power ratios: {name:12} {value:6.2f} {unit}{fill} against release 1.3 "
                  f"(at most {limit:.2f} {unit}) {verdict}")
    print(f"power ratios: idle SRAM power {idle['macro_power_mw']:.3f} mW with every macro deselected")

    # Price the SRAM accesses with their enables taken together
    # Sign-off prices each macro clock edge from each enable's duty as if
    # the enables were independent, which undercounts a port whose MEN and
    # REN or WEN move together. The budgets must hold with that counted.
    differences = [access_difference(path, run) for path, run in
                   zip(arguments.sram_access, ("full load", "idle", "partial load"))]
    full_joint = full["power_mw"] + differences[0]
    idle_joint = idle_cells + differences[1]
    partial_joint = partial["power_mw"] + differences[2]
    print(f"power ratios: with joint SRAM enables, full load {full_joint:.2f} mW ({differences[0]:+.2f}), "
          f"idle cells {idle_joint:.2f} mW ({differences[1]:+.2f}), partial load {partial_joint:.2f} mW "
          f"({differences[2]:+.2f})")
    for name, ratio, budget in (("idle cells", idle_joint / full_joint, IDLE_BUDGET),
                                ("partial load", partial_joint / full_joint, PARTIAL_BUDGET)):
        verdict = "pass" if ratio <= budget else "FAIL"
        passed = passed and ratio <= budget
        print(f"power ratios: {name:12} {100 * ratio:6.2f}% of full load with joint SRAM enables "
              f"(at most {100 * budget:g}%) {verdict}")
    print("POWER RATIOS PASS" if passed else "POWER RATIOS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
