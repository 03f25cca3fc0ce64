#!/usr/bin/env python3
# Idle and partial-load power against full load

import argparse
import json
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="report.json of the run on the full-rate workload")
    parser.add_argument("idle", help="report.json of the run on the idle workload")
    parser.add_argument("partial", help="report.json of the run on the partial-load workload")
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

    # Hold the release to release 1.3's power
    for name, value, limit, unit in (("full load", full["power_mw"], FULL_LIMIT_MW, "mW"),
                                     ("idle cells", 100 * idle_ratio, 100 * IDLE_RELEASE, "%"),
                                     ("partial load", 100 * partial_ratio, 100 * PARTIAL_RELEASE, "%")):
        verdict = "pass" if round(value, 2) <= round(limit, 2) else "FAIL"
        passed = passed and verdict == "pass"
        print(f"power ratios: {name:12} {value:6.2f} {unit} against release 1.3 (at most {limit:.2f} {unit}) {verdict}")
    print(f"power ratios: idle SRAM power {idle['macro_power_mw']:.3f} mW with every macro deselected")
    print("POWER RATIOS PASS" if passed else "POWER RATIOS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
