#!/usr/bin/env python3
# Timing models against flat timing

import argparse
import csv
import os
import sys


def read_rows(path):
    paths = {}
    references = {}
    try:
        with open(path) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if row and row[0] == "path" and len(row) == 8:
                    port, direction, side, clock, slack, start, end = row[1:]
                    paths[(port, side)] = {"direction": direction, "clock": clock, "slack": float(slack),
                                           "start": start, "end": end}
                elif row and row[0] == "reference" and len(row) == 5:
                    references[row[1]] = {"pin": row[2], "early": float(row[3]), "late": float(row[4])}
                else:
                    sys.exit(f"model table: unread line in {path}: {row}")
    except (OSError, ValueError) as error:
        sys.exit(f"model table: cannot read {path}: {error}")
    if not paths:
        sys.exit(f"model table: {path} holds no path")
    return paths, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the sessions' model_CORNER.tsv and flat_CORNER.tsv")
    parser.add_argument("output", help="table to write")
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    # Pair each model path with the flat one
    # A budget counts from the reference register's clock pin in flat timing
    # and from the block's clock pin with the model. The model therefore
    # gains the reference's late arrival on an input's setup and its early
    # arrival on an output's hold, and loses them on the other two.
    lines = []
    rows = []
    for corner in arguments.corners:
        model, _ = read_rows(os.path.join(arguments.folder, f"model_{corner}.tsv"))
        flat, references = read_rows(os.path.join(arguments.folder, f"flat_{corner}.tsv"))
        if set(model) != set(flat):
            sys.exit(f"model table: the model and flat sessions at {corner} timed different paths")
        for key in flat:
            port, side = key
            path = flat[key]
            if path["clock"] not in references:
                sys.exit(f"model table: no reference arrival for {path['clock']} at {corner}")
            reference = references[path["clock"]]
            arrival = reference["late"] if side == "max" else reference["early"]
            gain = arrival if (path["direction"] == "input") == (side == "max") else -arrival
            difference = model[key]["slack"] - path["slack"]
            check = "setup" if side == "max" else "hold"
            route = f"{path['start']} to {path['end']}"
            rows.append((corner, port, check, route, model[key]["slack"], path["slack"], difference, gain,
                         difference - gain))

    # Write the table
    width = max(len(row[3]) for row in rows)
    header = f"{'corner':17} {'port':14} {'check':5} {'path':{width}} {'model':>8} {'flat':>8} {'diff':>8} {'budget':>8} {'rest':>8}"
    lines.append("Timing models against the flat routed block with sign-off's extraction, slack in ns")
    lines.append("model: the corner's model, with the hand-off SDC's budgets counted from the block's clock pins")
    lines.append("flat: the routed netlist, with the hand-off SDC's budgets counted from their reference registers")
    lines.append("budget: what the reference register's clock arrival adds to the model's slack; rest = diff - budget")
    lines.append("")
    lines.append(header)
    lines.append("-" * len(header))
    for corner, port, check, route, model_slack, flat_slack, difference, gain, rest in rows:
        lines.append(f"{corner:17} {port:14} {check:5} {route:{width}} {model_slack:8.3f} {flat_slack:8.3f} "
                     f"{difference:+8.3f} {gain:+8.3f} {rest:+8.3f}")
    worst = max(rows, key=lambda row: abs(row[8]))
    lines.append("")
    lines.append(f"largest rest {1000 * worst[8]:+.0f} ps ({worst[1]} {worst[2]} at {worst[0]}), "
                 f"worst model slack {min(row[4] for row in rows):.3f} ns, worst flat slack {min(row[5] for row in rows):.3f} ns")
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[5:]:
        print(f"model table: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
