#!/usr/bin/env python3
"""Flow against sign-off slack on the worst endpoints."""

import argparse
import sys


def signoff_slacks(path, check):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max" if check == "setup" else "min", check]:
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"correlation: no {check} slack in {path}")
    return slacks


def flow_slacks(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in slacks:
                sys.exit(f"correlation: {path}:{number} is not an endpoint line")
            slacks[fields[0]][fields[2]] = float(fields[3])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="sign-off sta.tsv of the slow corner")
    parser.add_argument("--hold", required=True, help="sign-off sta.tsv of the fast corner")
    parser.add_argument("--flow", action="append", required=True, metavar="LABEL=TSV")
    parser.add_argument("--setup-count", type=int, default=20)
    parser.add_argument("--hold-count", type=int, default=10)
    arguments = parser.parse_args()

    # read both sides
    flows = []
    for entry in arguments.flow:
        label, _, path = entry.partition("=")
        flows.append((label, flow_slacks(path)))
    print(f"correlation: {len(flows)} flow reports against {arguments.setup} and {arguments.hold}")

    # list the worst endpoints of sign-off with the flow's slack beside them
    worst = 0.0
    for check, path, count in (("setup", arguments.setup, arguments.setup_count),
                               ("hold", arguments.hold, arguments.hold_count)):
        signoff = signoff_slacks(path, check)
        print(f"\n{check}: {count} worst endpoints of sign-off, slack in ns, flow minus sign-off in brackets")
        print("endpoint".ljust(56) + "sign-off".rjust(10) + "".join(label.rjust(20) for label, _ in flows))
        for endpoint in sorted(signoff, key=signoff.get)[:count]:
            row = endpoint.ljust(56) + f"{signoff[endpoint]:10.3f}"
            for label, slacks in flows:
                if endpoint in slacks[check]:
                    difference = slacks[check][endpoint] - signoff[endpoint]
                    worst = max(worst, abs(difference))
                    row += f"{slacks[check][endpoint]:11.3f} ({difference:+.3f})"
                else:
                    row += "not reported".rjust(20)
            print(row)
    print(f"\ncorrelation: largest difference {worst:.3f} ns")


if __name__ == "__main__":
    main()
