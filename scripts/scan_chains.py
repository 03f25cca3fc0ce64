#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class TraceError(Exception):
    pass


def liberty_cells(paths):
    """Pin directions, functions and scan roles of every cell."""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    in_test = "test_cell" in stack
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "test": {}, "clocked_on": None})
                    elif kind == "pin" and cell is not None:
                        pin = (cell["test"] if in_test else cell["pins"]).setdefault(name, {})
                    elif kind in ("ff", "latch") and cell is not None and not in_test:
                        cell["sequential"] = kind
                    line = line[match.end():]
                else:
                    match = attribute.match(line)
                    if match and stack:
                        key, value = match.group(1), match.group(2).strip()
                        if stack[-1] == "pin" and pin is not None:
                            pin[key] = value
                        elif stack[-1] == "ff" and key == "clocked_on" and "test_cell" not in stack:
                            cell["clocked_on"] = value
                        elif stack[-1] == "cell" and cell is not None:
                            cell[key] = value
                for character in re.findall(r"[{}]", line):
                    if character == "{":
                        stack.append("")
                    elif stack:
                        kind = stack.pop()
                        if kind == "pin":
                            pin = None
                        elif kind == "cell" and len(stack) == 1:
                            cell = None
    return cells


def cell_role(cell):
    """Classify a cell as a scan flop, clock gate, buffer, inverter or other."""
    pins = cell["pins"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    test_pins = {pin.get("signal_type"): name for name, pin in cell["test"].items() if "signal_type" in pin}
    if "test_scan_in" in test_pins and ("test_scan_out" in test_pins or "test_scan_out_inverted" in test_pins):
        scan_out = test_pins.get("test_scan_out", test_pins.get("test_scan_out_inverted"))
        return {"kind": "scan_flop", "scan_in": test_pins["test_scan_in"], "scan_out": scan_out,
                "inverted": "test_scan_out" not in test_pins, "enable": test_pins.get("test_scan_enable"),
                "clock": cell["clocked_on"]}
    if "clock_gating_integrated_cell" in cell:
        clock = [name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true"]
        test = [name for name, pin in pins.items() if pin.get("clock_gate_test_pin") == "true"]
        out = [name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true"]
        return {"kind": "clock_gate", "clock": clock[0], "test": test[0] if test else None, "out": out[0]}
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function", "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0], "inverted": False}
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0], "inverted": True}
    if "sequential" in cell:
        return {"kind": "register"}
    return {"kind": "other", "outputs": set(outputs)}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            raise TraceError(f"netlist: unexpected character {match.group()!r}")
        yield match.group()


def read_netlist(path, top):
    """Instances, assigns and ports of the top module of a flat netlist."""
    with open(path) as netlist:
        words = list(tokens(netlist.read()))
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take(expected=None):
        nonlocal position
        word = words[position]
        if expected is not None and word != expected:
            raise TraceError(f"netlist: expected {expected!r} at {' '.join(words[position:position + 8])}")
        position += 1
        return word

    def signal():
        if peek() == "{":
            take("{")
            parts = []
            while peek() != "}":
                parts.extend(signal())
                if peek() == ",":
                    take(",")
            take("}")
            return parts
        word = take()
        if peek() == "[":
            select = ""
            while peek() == "[":
                select += take("[") + take()
                if peek() == ":":
                    select += take(":") + take()
                select += take("]")
            word = word + select
        return [word]

    ports = {}
    instances = []
    assigns = []
    found = False
    while position < len(words):
        word = take()
        if word != "module":
            continue
        name = take()
        if name != top:
            while take() != "endmodule":
                pass
            continue
        found = True
        while peek() != ";":
            take()
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                if word != "wire":
                    for port in names:
                        ports[port] = (word, width)
            elif word == "assign":
                target = signal()
                take("=")
                source = signal()
                take(";")
                if len(target) != len(source):
                    raise TraceError(f"netlist: assign of unequal widths to {target[0]}")
                assigns.extend(zip(target, source))
            else:
                cell = word
                if peek() == "#":
                    raise TraceError(f"netlist: parameters on instance of {cell}")
                name = take()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = signal() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                instances.append((cell, name, connections))
        take("endmodule")
    if not found:
        raise TraceError(f"netlist: no module {top}")
    return ports, instances, assigns


def bits(ports, name, direction):
    direction_found, width = ports.get(name, (None, None))
    if direction_found != direction or width is None:
        raise TraceError(f"netlist: no {direction} bus {name}")
    msb, lsb = width
    return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]


def trace(netlist_path, liberty_paths, top, scan_enable):
    cells = liberty_cells(liberty_paths)
    roles = {name: cell_role(cell) for name, cell in cells.items()}
    ports, instances, assigns = read_netlist(netlist_path, top)

    # Index drivers and loads of every net
    loads = defaultdict(list)
    driver = {}
    flops = {}
    opaque = Counter()
    for cell, name, connections in instances:
        role = roles.get(cell)
        if role is None:
            opaque[cell] += 1
            continue
        for pin, nets in connections.items():
            if not nets:
                continue
            if len(nets) != 1:
                raise TraceError(f"netlist: {name} pin {pin} has {len(nets)} bits")
            net = nets[0]
            direction = cells[cell]["pins"].get(pin, {}).get("direction")
            if direction == "output":
                if net in driver:
                    raise TraceError(f"netlist: net {net} has two drivers")
                driver[net] = (name, cell, pin)
            elif direction == "input":
                loads[net].append((name, cell, pin))
            else:
                raise TraceError(f"netlist: {cell} has no pin {pin} in the Liberty")
        if role["kind"] == "scan_flop":
            flops[name] = (cell, connections)
    for target, source in assigns:
        if re.fullmatch(r"\d*'[bB][01]|[01]", source):
            driver[target] = (source, "constant", None)
            continue
        loads[source].append((target, "assign", None))
        driver[target] = (target, "assign", source)
    scan_ins = bits(ports, "scan_in", "input")
    scan_outs = bits(ports, "scan_out", "output")
    if len(scan_ins) != len(scan_outs):
        raise TraceError("scan_in and scan_out differ in width")
    for name, (direction, width) in ports.items():
        if direction == "input":
            for bit in ([name] if width is None else bits(ports, name, "input")):
                driver[bit] = (bit, "port", None)

    # Follow a net back through buffers to its root
    instance_pins = {name: connections for _, name, connections in instances}

    def root(net, through_gates):
        inverted = False
        gates = []
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"combinational loop at net {net}")
            seen.add(net)
            source = driver.get(net)
            if source is None:
                raise TraceError(f"net {net} has no driver")
            name, cell, pin = source
            if cell == "port":
                return name, inverted, gates
            if cell == "assign":
                net = pin
                continue
            if cell == "constant":
                raise TraceError(f"net {net} is tied to {name}")
            role = roles[cell]
            connections = instance_pins[name]
            if role["kind"] == "buffer":
                inverted ^= role["inverted"]
                net = connections[role["input"]][0]
            elif role["kind"] == "clock_gate" and through_gates:
                gates.append(name)
                net = connections[role["clock"]][0]
            else:
                raise TraceError(f"net {net} comes from {name} ({cell})")

    root_cache = {}

    def net_root(net, through_gates=False):
        key = (net, through_gates)
        if key not in root_cache:
            root_cache[key] = root(net, through_gates)
        return root_cache[key]

    # Follow a net forward through buffers to the next scan input
    def successors(net):
        found = []
        pending = [(net, False, 0)]
        visited = set()
        while pending:
            current, inverted, buffers = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in scan_outs:
                found.append(("port", current, inverted, buffers))
            for name, cell, pin in loads.get(current, []):
                if cell == "assign":
                    pending.append((name, inverted, buffers))
                    continue
                role = roles[cell]
                if role["kind"] == "scan_flop" and pin == role["scan_in"]:
                    found.append(("flop", name, inverted, buffers))
                elif role["kind"] == "buffer":
                    output = instance_pins[name].get(role["output"])
                    if output:
                        pending.append((output[0], inverted ^ role["inverted"], buffers + 1))
        return found

    chains = []
    failures = []
    owner = {}
    for index, scan_in in enumerate(scan_ins):
        chain = {"index": index, "flops": [], "inverted": False, "buffers": 0,
                 "clocks": Counter(), "gates": set(), "end": None}
        chains.append(chain)
        net = scan_in
        try:
            while True:
                found = successors(net)
                if len(found) == 0:
                    last = chain["flops"][-1] if chain["flops"] else scan_in
                    raise TraceError(f"stops after {len(chain['flops'])} flops, at {last} (net {net})")
                if len(found) > 1:
                    names = ", ".join(item[1] for item in found)
                    raise TraceError(f"forks after {len(chain['flops'])} flops, at net {net} into {names}")
                kind, name, inverted, buffers = found[0]
                chain["inverted"] ^= inverted
                chain["buffers"] += buffers
                if kind == "port":
                    chain["end"] = name
                    if name != scan_outs[index]:
                        raise TraceError(f"ends on {name} after {len(chain['flops'])} flops")
                    break
                if name in owner:
                    other, position = owner[name]
                    where = "loops back" if other == index else f"joins chain {other}"
                    raise TraceError(f"{where} at {name} (position {position}) after {len(chain['flops'])} flops")
                owner[name] = (index, len(chain["flops"]))
                chain["flops"].append(name)
                cell, connections = flops[name]
                role = roles[cell]
                clock, clock_inverted, gates = net_root(connections[role["clock"]][0], through_gates=True)
                chain["clocks"][(clock, clock_inverted)] += 1
                chain["gates"].update(gates)
                enable, enable_inverted, _ = net_root(connections[role["enable"]][0])
                if enable != scan_enable or enable_inverted:
                    raise TraceError(f"{name}: scan enable comes from {'inverted ' * enable_inverted}{enable}")
                chain["inverted"] ^= role["inverted"]
                net = connections[role["scan_out"]][0]
            if len(chain["clocks"]) > 1:
                domains = ", ".join(f"{clock}{' inverted' * inverted} ({count})"
                                    for (clock, inverted), count in chain["clocks"].items())
                raise TraceError(f"crosses clock domains: {domains}")
        except TraceError as error:
            failures.append(f"chain {index}: {error}")
            chain["error"] = str(error)

    # Check the clock gates that open the chains
    gates = set()
    for chain in chains:
        gates.update(chain["gates"])
    for gate in sorted(gates):
        cell = next(cell for cell, name, _ in instances if name == gate)
        test_pin = roles[cell]["test"]
        if test_pin is None:
            failures.append(f"clock gate {gate} has no test pin")
            continue
        try:
            enable, inverted, _ = net_root(instance_pins[gate][test_pin][0])
            if enable != scan_enable or inverted:
                failures.append(f"clock gate {gate}: test pin comes from {'inverted ' * inverted}{enable}")
        except TraceError as error:
            failures.append(f"clock gate {gate}: test pin {error}")

    # Leave out spare flops, whose clock pin is tied
    def tied_clock(name):
        nets = flops[name][1].get("CLK") or [None]
        return driver.get(nets[0], (None, "", None))[1].startswith("sg13g2_tie")

    spares = sorted(name for name in set(flops) - set(owner) if tied_clock(name))
    unchained = sorted(set(flops) - set(owner) - set(spares))
    return chains, failures, unchained, flops, opaque, gates, spares


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeatable")
    parser.add_argument("--top", default="mayenne_crf")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=64, help="extra shift cycles beyond the longest chain")
    parser.add_argument("--include", help="SystemVerilog include to write with the chain lengths")
    arguments = parser.parse_args()

    print(f"scan chains: tracing {arguments.netlist}", flush=True)
    try:
        chains, failures, unchained, flops, opaque, gates, spares = trace(
            arguments.netlist, arguments.liberty, arguments.top, arguments.scan_enable)
    except (TraceError, OSError) as error:
        print(f"scan chains: {error}")
        print("SCAN CHAINS FAIL")
        return 1

    # Report each chain
    cell_counts = Counter(cell for cell, _ in flops.values())
    print(f"scan chains: {len(flops)} scan flops ("
          + ", ".join(f"{cell} {count}" for cell, count in sorted(cell_counts.items())) + ")")
    if opaque:
        print("scan chains: not traced through " + ", ".join(f"{count} {cell}" for cell, count in sorted(opaque.items())))
    print(f"scan chains: {len(gates)} clock gates on the chains' clocks, test pins from {arguments.scan_enable}")
    print(f"{'chain':>5} {'flops':>6} {'clock':<8} {'buffers':>7} {'inverted':<8} first / last")
    for chain in chains:
        clocks = "/".join(f"{clock}{'~' * inverted}" for clock, inverted in chain["clocks"]) or "-"
        ends = f"{chain['flops'][0]} / {chain['flops'][-1]}" if chain["flops"] else "-"
        status = f"  FAIL: {chain['error']}" if "error" in chain else ""
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {clocks:<8} {chain['buffers']:>7} "
              f"{'yes' if chain['inverted'] else 'no':<8} {ends}{status}")
    if spares:
        print(f"scan chains: {len(spares)} spare flops with a tied clock are on no chain")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    for failure in failures:
        print(f"scan chains: {failure}")

    # Write the lengths for the testbench
    if arguments.include:
        with open(arguments.include, "w") as include:
            include.write("// Generated by scripts/scan_chains.py from " + arguments.netlist + "\n")
            if failures:
                include.write("`error the netlist's scan chains failed to trace\n")
            else:
                lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
                inverted = ", ".join(f"1'b{int(chain['inverted'])}" for chain in chains)
                include.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
                include.write(f"localparam int SCAN_MARGIN = {arguments.margin};\n")
                include.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
                include.write(f"localparam bit CHAIN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")
                clocks = ", ".join(f'"{next(iter(chain["clocks"]))[0]}"' for chain in chains)
                include.write(f"localparam string CHAIN_CLOCK [SCAN_CHAINS] = '{{{clocks}}};\n")

    if failures:
        print("SCAN CHAINS FAIL")
        return 1
    print(f"SCAN CHAINS PASS ({len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
