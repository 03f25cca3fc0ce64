#!/usr/bin/env python3
# SRAM access power with correlated enables

import argparse
import itertools
import re
import sys

PORT_PINS = ("MEN", "WEN", "REN")


def fail(message):
    sys.exit(f"sram_access_power: FAIL ({message})")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    code = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith('set "::so::activity('):
                    code += 1
                    continue
                match = pattern.match(line.strip())
                if not match:
                    fail(f"{path} line {number}: cannot parse '{line.strip()[:80]}'")
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not activity:
        fail(f"{path} sets no activity")
    print(f"sram_access_power: {len(activity)} pin activities, {code} lines of code that apply them",
          file=sys.stderr, flush=True)
    return activity


def read_clock_energies(path):
    # Rise energy of each port's clock pin under each enable state
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        fail(f"{path} names no cell")
    energies = {}
    for port in ("A", "B"):
        start = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)", text)
        if not start:
            continue
        end = re.search(r"\n\s*pin\s*\(", text[start.end():])
        body = text[start.end():start.end() + end.start()] if end else text[start.end():]
        table = {}
        for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values\s*\(([\d.eE+-]+)\)', body):
            state = []
            for pin in PORT_PINS:
                name = f"{port}_{pin}"
                if re.search(rf"!\s*{name}\b", when):
                    state.append(0)
                elif re.search(rf"\b{name}\b", when):
                    state.append(1)
                else:
                    state = None
                    break
            if state is not None:
                table[tuple(state)] = float(value)
        if len(table) != 8:
            fail(f"{path}: {port}_CLK has {len(table)} of the 8 enable states")
        energies[port] = table
    if not energies:
        fail(f"{path}: no port clock pin found")
    return cell.group(1), energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="sign-off's activity.tcl of one power run")
    parser.add_argument("netlist", help="the netlist of that run, for the macro instances")
    parser.add_argument("libraries", nargs="+", help="sign-off's macro Liberty files of that run")
    arguments = parser.parse_args()

    print(f"sram_access_power: reading {arguments.activity}", file=sys.stderr, flush=True)
    activity = read_activity(arguments.activity)
    cells = dict(read_clock_energies(path) for path in arguments.libraries)
    try:
        netlist = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")
    instances = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", netlist, re.MULTILINE)
    if not instances:
        fail(f"{arguments.netlist} holds no SRAM macro")

    # Price each port both ways: enables taken as independent, as the power
    # check does, and as exclusive read and write events behind MEN
    total_independent = 0.0
    total_joint = 0.0
    print(f"{'instance':44s} {'port':4s} {'MEN':>6s} {'WEN':>6s} {'REN':>6s} {'independent':>12s} {'joint':>8s}")
    for cell, instance in sorted(instances, key=lambda item: item[1]):
        if cell not in cells:
            fail(f"no library for {cell}")
        for port, table in sorted(cells[cell].items()):
            names = [f"{instance}.{port}_{pin}" for pin in PORT_PINS]
            clock_name = f"{instance}.{port}_CLK"
            for name in names + [clock_name]:
                if name not in activity:
                    fail(f"no activity for {name}")
            men, wen, ren = (activity[name][1] for name in names)
            rises = activity[clock_name][0] / 2.0
            independent = 0.0
            for state in itertools.product((0, 1), repeat=3):
                probability = 1.0
                for bit, duty in zip(state, (men, wen, ren)):
                    probability *= duty if bit else 1.0 - duty
                independent += table[state] * probability
            if wen + ren > 0.0:
                read = min(ren, men * ren / (wen + ren))
                write = min(wen, men * wen / (wen + ren))
            else:
                read = write = 0.0
            idle = max(0.0, 1.0 - men - (ren - read) - (wen - write))
            joint = (table[(1, 0, 1)] * read + table[(1, 1, 0)] * write + table[(0, 0, 1)] * (ren - read)
                     + table[(0, 1, 0)] * (wen - write) + table[(0, 0, 0)] * idle)
            # Liberty energies are in pJ, so pJ per second gives uW
            independent_mw = independent * rises * 1e-9
            joint_mw = joint * rises * 1e-9
            total_independent += independent_mw
            total_joint += joint_mw
            print(f"{instance:44s} {port:4s} {men:6.3f} {wen:6.3f} {ren:6.3f} {independent_mw:12.3f} {joint_mw:8.3f}")
    print(f"sram_access_power: clock-pin access power {total_independent:.3f} mW with independent enables, "
          f"{total_joint:.3f} mW with exclusive accesses, difference {total_joint - total_independent:+.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
