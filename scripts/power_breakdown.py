#!/usr/bin/env python3
# Power breakdown of the routed design

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"sg13g2_slgcp")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|bist_clk|sram_clock)")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|hold|load_slew|max_cap|remap|split|clone)\d+$")
PORT_BUFFER_NAME = re.compile(r"(input|output|port_buffer)\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}:;,.=])|(\S))")
LABELER_STRUCTURES = [
    ("link table", re.compile(r"(link_|g_link\[|u_link_valid_gate\.)")),
    ("label maps", re.compile(r"(touched_map|open_map|free_map|g_pending\[|u_touched_gate\.|u_open_gate\.|u_free_gate\.)")),
    ("row-buffer valid bits", re.compile(r"g_entry_valid\[")),
    ("row-buffer and parent-table macros and wrappers", re.compile(r"u_(rb|pt)\d")),
]
CLASSIFIER_PARTS = [
    ("lanes", re.compile(r"g_lane\[")),
    ("result order", re.compile(r"u_order\.")),
    ("weight macros and wrappers", re.compile(r"u_wt\d")),
]


def fail(message):
    sys.exit(f"power_breakdown: FAIL ({message})")


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def tokens_of(text, path, number):
    found = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, mark, other = match.groups()
        if other is not None:
            fail(f"{path} line {number}: cannot parse '{other}' in '{text.strip()[:80]}'")
        if escaped is not None:
            found.append(("name", escaped[1:]))
        elif word is not None:
            found.append(("name", word))
        elif constant is not None:
            found.append(("constant", constant))
        elif mark is not None:
            found.append(("mark", mark))
    return found


def net_bits(tokens, position, path, number):
    kind, value = tokens[position]
    if kind == "mark" and value == "{":
        bits = []
        position += 1
        while True:
            part, position = net_bits(tokens, position, path, number)
            bits.extend(part)
            kind, value = tokens[position]
            position += 1
            if value == "}":
                return bits, position
            if value != ",":
                fail(f"{path} line {number}: expected ',' or '}}' in a concatenation, found '{value}'")
    if kind == "constant":
        return [None], position + 1
    if kind != "name":
        fail(f"{path} line {number}: expected a net, found '{value}'")
    name = value
    position += 1
    if position + 2 < len(tokens) and tokens[position] == ("mark", "["):
        if tokens[position + 1][0] != "constant" or tokens[position + 2] != ("mark", "]"):
            fail(f"{path} line {number}: cannot parse the bit select of {name}")
        name = f"{name}[{tokens[position + 1][1]}]"
        position += 3
    return [name], position


def read_netlist(path):
    progress(f"reading netlist {path}")
    cells = {}
    pins = {}
    inputs = set()
    outputs = set()
    aliases = {}
    statement = []
    start = 0
    for number, line in enumerate(read_lines(path), 1):
        if not statement:
            start = number
        for token in tokens_of(line, path, number):
            if token == ("mark", ";"):
                try:
                    parse_statement(statement, path, start, cells, pins, inputs, outputs, aliases)
                except IndexError:
                    fail(f"{path} line {start}: statement ends too early")
                statement = []
                start = number
            elif token == ("name", "endmodule") and not statement:
                continue
            else:
                statement.append(token)
    if statement:
        fail(f"{path} line {start}: statement without its closing ';'")
    if not cells:
        fail(f"{path} holds no cell instance")
    progress(f"{len(cells)} instances, {len(inputs)} input and {len(outputs)} output port bits")
    return cells, pins, inputs, outputs, aliases


def parse_statement(tokens, path, number, cells, pins, inputs, outputs, aliases):
    keyword = tokens[0][1]
    if keyword == "module" or keyword == "wire":
        return
    if keyword in ("input", "output", "inout"):
        names = [value for kind, value in tokens[1:] if kind == "name"]
        numbers = [int(value) for kind, value in tokens[1:] if kind == "constant"]
        if len(names) != 1 or len(numbers) not in (0, 2):
            fail(f"{path} line {number}: cannot parse the port declaration")
        if numbers:
            low, high = sorted(numbers)
            bits = [f"{names[0]}[{index}]" for index in range(low, high + 1)]
        else:
            bits = names
        (outputs if keyword == "output" else inputs).update(bits)
        return
    if keyword == "assign":
        left, position = net_bits(tokens, 1, path, number)
        if tokens[position] != ("mark", "="):
            fail(f"{path} line {number}: cannot parse the assignment")
        right, position = net_bits(tokens, position + 1, path, number)
        aliases[left[0]] = right[0]
        return
    if len(tokens) < 4 or tokens[1][0] != "name" or tokens[2] != ("mark", "(") or tokens[-1] != ("mark", ")"):
        fail(f"{path} line {number}: cannot parse the statement starting '{keyword}'")
    name = tokens[1][1]
    if name in cells:
        fail(f"{path} line {number}: instance {name} appears twice")
    cells[name] = keyword
    connections = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ("mark", ","):
            position += 1
            continue
        if tokens[position] != ("mark", ".") or tokens[position + 1][0] != "name" or tokens[position + 2] != ("mark", "("):
            fail(f"{path} line {number}: cannot parse the connections of {name}")
        pin = tokens[position + 1][1]
        position += 3
        if tokens[position] == ("mark", ")"):
            connections[pin] = []
        else:
            connections[pin], position = net_bits(tokens, position, path, number)
        if tokens[position] != ("mark", ")"):
            fail(f"{path} line {number}: expected ')' after pin {pin} of {name}")
        position += 1
    pins[name] = connections


def read_power(path):
    progress(f"reading power table {path}")
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path} line 1: expected the header '{header}'")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: expected 6 tab-separated fields, found {len(fields)}")
        try:
            internal, switching, leakage = (float(field) for field in fields[2:5])
        except ValueError:
            fail(f"{path} line {number}: cannot parse the power figures of {fields[0]}")
        power[fields[0]] = (fields[1], internal, switching, leakage)
    progress(f"{len(power)} instances with power")
    return power


def kind_of(name, cell):
    if cell.startswith("RM_"):
        return "macro"
    if CLOCK_GATE_CELL.match(cell):
        return "gate"
    if REGISTER_CELL.match(cell):
        return "register"
    if CLOCK_TREE_NAME.match(name):
        return "clock tree"
    return "logic"


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if "." in name or "$" in name:
        return "top level"
    if CLOCK_TREE_NAME.match(name):
        return "(clock tree cells)"
    if REPAIR_NAME.match(name):
        return "(repair cells)"
    if PORT_BUFFER_NAME.match(name):
        return "(port buffers)"
    if SYNTHESIS_NAME.match(name):
        return "(synthesis cells)"
    if name.startswith("ANTENNA_"):
        return "(antenna diodes)"
    return "(other unnamed cells)"


def part_of(name):
    if name.startswith("u_labeler."):
        local = name[len("u_labeler."):]
        for structure, pattern in LABELER_STRUCTURES:
            if pattern.match(local):
                return structure
        return "pipeline and other registers"
    if name.startswith("u_classifier."):
        local = name[len("u_classifier."):]
        for part, pattern in CLASSIFIER_PARTS:
            if pattern.match(local):
                return part
        return "control and staging"
    return ""


def stem_of(name):
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "", name))


def milliwatts(watts):
    return f"{watts * 1e3:8.3f}"


def print_table(title, headings, rows, note=None):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                    for index, (text, width) in enumerate(zip(headings, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                        for index, (text, width) in enumerate(zip(row, widths))))
    print(line)
    if note:
        print(note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="per-instance power table (instances.tsv)")
    parser.add_argument("netlist", help="routed netlist (final.v)")
    parser.add_argument("--clock-pins", help="per-register table written by power_clock_pins.tcl")
    parser.add_argument("--top", type=int, default=10, help="rows of the clock tree and clock-pin tables")
    arguments = parser.parse_args()

    # read both inputs
    cells, pins, inputs, outputs, aliases = read_netlist(arguments.netlist)
    power = read_power(arguments.power)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    for name, cell in cells.items():
        if power[name][0] != cell:
            fail(f"{name} is a {cell} in the netlist but a {power[name][0]} in the power table")
    physical = [name for name in power if name not in cells]
    physical_power = sum(abs(power[name][1]) + power[name][2] + power[name][3] for name in physical)
    progress(f"{len(physical)} physical-only instances (fill), {physical_power * 1e3:.6f} mW")
    total = sum(sum(figures[1:]) for figures in power.values())
    print(f"Power breakdown of {arguments.power}")
    print(f"Total {total * 1e3:.3f} mW over {len(cells)} netlist instances")

    # connect the nets
    progress("connecting nets")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        cell = cells[name]
        for pin, bits in connections.items():
            is_output = pin in OUTPUT_PINS or (cell.startswith("RM_") and pin.endswith("_DOUT"))
            for net in bits:
                if net is None:
                    continue
                if is_output:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for net, source in aliases.items():
        loads[source].extend(loads.pop(net, []))
        if net in outputs:
            outputs.add(source)

    # sum by group
    groups = collections.OrderedDict((group, [0, 0.0, 0.0]) for group in
                                     ("CTS buffers and inverters", "clock gates", "registers",
                                      "combinational", "SRAM macros"))
    group_of_kind = {"clock tree": "CTS buffers and inverters", "gate": "clock gates", "register": "registers",
                     "logic": "combinational", "macro": "SRAM macros"}
    kinds = {name: kind_of(name, cell) for name, cell in cells.items()}
    leakage = sum(figures[3] for figures in power.values())
    for name, kind in kinds.items():
        entry = groups[group_of_kind[kind]]
        entry[0] += 1
        entry[1] += power[name][1]
        entry[2] += power[name][2]
    rows = []
    for group, (count, internal, switching) in groups.items():
        rows.append([group, count, milliwatts(internal), milliwatts(switching),
                     milliwatts(internal + switching), f"{100 * (internal + switching) / total:5.1f}%"])
        if group == "clock gates":
            tree = sum(sum(groups[key][1:]) for key in ("CTS buffers and inverters", "clock gates"))
            rows.append(["clock tree (both above)", groups["CTS buffers and inverters"][0] + count, "", "",
                         milliwatts(tree), f"{100 * tree / total:5.1f}%"])
    rows.append(["leakage (every cell)", len(power), "", "", milliwatts(leakage), f"{100 * leakage / total:5.1f}%"])
    rows.append(["total", len(power), "", "", milliwatts(total), "100.0%"])
    print_table("(a) By group, mW (dynamic power; leakage in its own row)",
                ["group", "cells", "internal", "switching", "total", "share"], rows)

    # sum by unit
    units = collections.defaultdict(lambda: collections.Counter())
    for name, kind in kinds.items():
        entry = units[unit_of(name)]
        entry["cells"] += 1
        entry[kind] += sum(power[name][1:])
        entry["total"] += sum(power[name][1:])
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, entry["cells"], milliwatts(entry["register"]), milliwatts(entry["gate"]),
                     milliwatts(entry["macro"]), milliwatts(entry["logic"] + entry["clock tree"]),
                     milliwatts(entry["total"]), f"{100 * entry['total'] / total:5.1f}%"])
    print_table("(b) By unit, mW (leakage included)",
                ["unit", "cells", "registers", "gates", "macros", "other", "total", "share"], rows,
                "Cells whose names carry no unit (synthesis, repair, clock tree, port buffers) stay in rows of "
                "their own in brackets.\nTable (e) shares the logic among them out by the registers that it feeds.")

    # sum unnamed cells by name
    prefixes = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, cell in cells.items():
        if unit_of(name).startswith("("):
            entry = prefixes[re.sub(r"\d+", "N", name) if not SYNTHESIS_NAME.match(name) else "_N_"]
            entry[0] += 1
            entry[1] += sum(power[name][1:])
            entry[2][cell] += 1
    rows = []
    for prefix, (count, watts, cell_counts) in sorted(prefixes.items(), key=lambda item: -item[1][1])[:20]:
        common = ", ".join(f"{cell.replace('sg13g2_', '')} {number}" for cell, number in cell_counts.most_common(3))
        rows.append([prefix, count, milliwatts(watts), common])
    print_table("(b) Cells without a unit name, by name pattern, mW", ["name", "cells", "power", "most common cells"],
                rows)

    # Share each logic cell out among the units and parts whose register
    # inputs, gate enables or macro pins it feeds, through other logic cells.
    progress("sharing logic cells out by the registers they feed")

    def sink_label(name, pin):
        kind = kinds[name]
        if kind == "register":
            if pin == "D":
                return (unit_of(name), part_of(name))
            return {"SCD": ("(scan chain)", ""), "SCE": ("(scan enable)", ""),
                    "RESET_B": ("(reset tree)", "")}.get(pin, ("(clock pins)", ""))
        if kind == "gate":
            if pin == "GATE":
                return (unit_of(name), part_of(name))
            return ("(scan enable)", "") if pin == "SCE" else ("(clock pins)", "")
        if kind == "macro":
            return (unit_of(name), part_of(name))
        if kind == "clock tree":
            return ("(clock pins)", "")
        return None

    labels = {}
    opened = set()
    for start in cells:
        if kinds[start] != "logic" or start in labels:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name not in opened:
                opened.add(name)
                for pin, bits in pins[name].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for net in bits:
                        for load, load_pin in loads.get(net, []):
                            if kinds[load] == "logic" and load not in opened:
                                stack.append(load)
                continue
            stack.pop()
            if name in labels:
                continue
            found = set()
            for pin, bits in pins[name].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in bits:
                    if net in outputs:
                        found.add(("(output ports)", ""))
                    for load, load_pin in loads.get(net, []):
                        if kinds[load] == "logic":
                            found.update(labels.get(load, ()))
                        else:
                            label = sink_label(load, load_pin)
                            if label:
                                found.add(label)
            labels[name] = frozenset(found) if found else frozenset({("(no load)", "")})
    shares = collections.defaultdict(float)
    for name, found in labels.items():
        if unit_of(name).startswith("("):
            for label in found:
                shares[label] += sum(power[name][1:]) / len(found)

    # split the labeler by structure
    structures = collections.defaultdict(lambda: collections.Counter())
    stems = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        if not name.startswith("u_labeler."):
            continue
        part = part_of(name)
        entry = structures[part]
        watts = sum(power[name][1:])
        entry["cells"] += 1
        entry[kind] += watts
        entry["named"] += watts
        stems[part][stem_of(name)[len("u_labeler."):]] += watts
    rows = []
    for part, entry in sorted(structures.items(), key=lambda item: -item[1]["named"]):
        logic = shares.get(("u_labeler", part), 0.0)
        rows.append([part, entry["cells"], milliwatts(entry["register"]), milliwatts(entry["gate"]),
                     milliwatts(entry["macro"]), milliwatts(entry["named"]), milliwatts(logic),
                     milliwatts(entry["named"] + logic)])
    print_table("(c) Labeler (u_labeler) by structure, mW",
                ["structure", "cells", "registers", "gates", "macros", "named", "logic (e)", "total"], rows)
    rows = []
    for part, counter in stems.items():
        for stem, watts in counter.most_common(3):
            rows.append([f"{part}: {stem}", milliwatts(watts)])
    rows.sort(key=lambda row: -float(row[1]))
    print_table("(c) Largest named members of each labeler structure, mW", ["member", "power"], rows)

    # hang each clock tree cell below its nearest gate or port
    progress("tracing the clock tree")
    roots = {}

    def root_of(net):
        seen = []
        while net not in roots:
            if net in seen:
                fail(f"the clock net {net} drives itself through buffers")
            seen.append(net)
            source = drivers.get(net)
            if source is None:
                roots[net] = f"port {net}" if net in inputs else f"undriven {net}"
                break
            name, pin = source
            if kinds[name] == "gate":
                roots[net] = name
                break
            if not BUFFER_CELL.match(cells[name]):
                roots[net] = f"{cells[name]} {name}"
                break
            net = pins[name]["A"][0]
        for each in seen:
            roots[each] = roots[net]
        return roots[net]

    below = collections.defaultdict(lambda: collections.Counter())
    parents = {}
    for name, kind in kinds.items():
        if kind == "clock tree":
            root = root_of(pins[name]["A"][0])
            below[root]["buffers"] += 1
            below[root]["buffer_w"] += sum(power[name][1:])
            for net in pins[name].get("X", []) + pins[name].get("Y", []):
                for load, load_pin in loads.get(net, []):
                    if kinds[load] in ("register", "macro") and "CLK" in load_pin:
                        below[root]["sinks"] += 1
        elif kind == "gate":
            root = root_of(pins[name]["CLK"][0])
            parents[name] = root
            below[root]["gates"] += 1
            below[root]["gate_w"] += sum(power[name][1:])
            below[root]["sinks"] += 1
    for name in parents:
        for net in pins[name]["GCLK"]:
            for load, load_pin in loads.get(net, []):
                if kinds[load] in ("register", "macro") and "CLK" in load_pin:
                    below[name]["sinks"] += 1

    def subtree(root):
        watts = below[root]["buffer_w"] + below[root]["gate_w"]
        for gate, parent in parents.items():
            if parent == root:
                watts += subtree(gate)
        return watts

    rows = []
    ranked = sorted(below.items(), key=lambda item: -(item[1]["buffer_w"] + item[1]["gate_w"]))
    for root, entry in ranked[:arguments.top]:
        rows.append([root, parents.get(root, "-"), entry["buffers"], milliwatts(entry["buffer_w"]), entry["gates"],
                     milliwatts(entry["gate_w"]), entry["sinks"],
                     milliwatts(sum(power[root][1:]) if root in power else 0.0), milliwatts(subtree(root))])
    tree = sum(entry["buffer_w"] + entry["gate_w"] for entry in below.values())
    print_table(f"(d) Clock tree by the gate or port above each cell, top {arguments.top} of {len(below)}, mW",
                ["gate or port", "above it", "buffers", "power", "gates", "power", "sinks", "own", "subtree"], rows,
                f"buffers: CTS buffers and inverters whose nearest gate is this one; gates: clock gates right below "
                f"it; sinks: register, gate and macro clock pins on its level.\nsubtree: every CTS cell and gate "
                f"below it, at all levels. All rows together: {tree * 1e3:.3f} mW.")
    strays = [root for root in below if not root.startswith("port ") and root not in parents]
    if strays:
        progress(f"clock cells below something other than a gate or port: {', '.join(strays[:5])}")

    # print the shared logic
    unit_shares = collections.defaultdict(float)
    for (unit, part), watts in shares.items():
        unit_shares[unit] += watts
    shared = sum(unit_shares.values())
    rows = [[unit, milliwatts(watts), f"{100 * watts / total:5.1f}%"]
            for unit, watts in sorted(unit_shares.items(), key=lambda item: -item[1])]
    rows.append(["total", milliwatts(shared), f"{100 * shared / total:5.1f}%"])
    print_table("(e) Logic cells without a unit name, shared out by what they feed, mW (an attribution, "
                "not a measurement)", ["fed unit", "power", "share"], rows,
                "A cell that feeds several units is split equally among them. Clock tree cells are not shared out.")
    rows = [[f"{unit} {part}", milliwatts(watts)] for (unit, part), watts in
            sorted(shares.items(), key=lambda item: -item[1]) if part and unit == "u_classifier"]
    print_table("(e) Shared logic of u_classifier by part, mW", ["part", "power"], rows)

    # split register clock pins
    if arguments.clock_pins:
        progress(f"reading register clock-pin table {arguments.clock_pins}")
        lines = read_lines(arguments.clock_pins)
        header = "instance\tcell\tclock_density\tq_density\tannotated_w\tclock_pins_w\tdefault_table_w"
        if not lines or lines[0] != header:
            fail(f"{arguments.clock_pins} line 1: expected the header '{header}'")
        stems = collections.defaultdict(collections.Counter)
        for number, line in enumerate(lines[1:], 2):
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"{arguments.clock_pins} line {number}: expected 7 tab-separated fields, found {len(fields)}")
            try:
                clock, q, annotated, clock_pins, default = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{arguments.clock_pins} line {number}: cannot parse the figures of {fields[0]}")
            for key in (stem_of(fields[0]), "all registers"):
                entry = stems[key]
                entry["bits"] += 1
                entry["annotated"] += annotated
                entry["clock"] += clock_pins
                entry["default"] += default
                if q == 0.0 and clock > 0.0:
                    entry["quiet"] += 1
                    entry["quiet_clock"] += clock_pins
        every = stems.pop("all registers")
        ranked = sorted(stems.items(), key=lambda item: -item[1]["clock"])[:arguments.top]
        rows = [[stem, entry["bits"], milliwatts(entry["clock"]), milliwatts(entry["default"]), entry["quiet"],
                 milliwatts(entry["quiet_clock"])] for stem, entry in ranked + [("all registers", every)]]
        print_table("(f) Register clock-pin power by register, mW",
                    ["register", "bits", "clock pins", "default table", "unchanged bits", "their clock pins"], rows,
                    f"Register internal power {every['annotated'] * 1e3:.3f} mW as annotated, of which clock pins "
                    f"{every['clock'] * 1e3:.3f} mW. Unchanged bits: output never toggled in the window.\n"
                    f"default table: the clock pin's table without a condition alone.")
    progress("done")


if __name__ == "__main__":
    main()
