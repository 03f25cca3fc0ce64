#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import Counter

# Planned SRAM sides: the edge that each macro's pins face
MACRO_PLAN = {
    "RB0": ("u_labeler.*rb0", "south"),
    "RB1": ("u_labeler.*rb1", "south"),
    "PT0": ("u_labeler.*pt0", "north"),
    "PT1": ("u_labeler.*pt1", "north"),
    "AC0": ("u_accum.*ac0", "north"),
    "AC1": ("u_accum.*ac1", "north"),
    "AC2": ("u_accum.*ac2", "south"),
    "AC3": ("u_accum.*ac3", "south"),
    "CQ0": ("u_queue.*cq0", "north"),
    "CQ1": ("u_queue.*cq1", "north"),
    "WT0": ("u_classifier.*wt0", "south"),
    "WT1": ("u_classifier.*wt1", "north"),
}

# Planned port edges and layers
PORT_PLAN = [
    (r"hit_", "west", "Metal3"),
    (r"roi_", "west", "Metal3"),
    (r"m_axis_", "east", "Metal3"),
    (r"ahb_|scan_|test_mode$|clk$|rst_n$|hclk$|hresetn$", "south", "Metal2"),
]

# Cells that pass a signal straight through
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")

FREEZE_TOLERANCE = 1.0
EARLY_RANGE = (40.0, 60.0)
SPARE_UNITS = ("hit_in", "labeler", "accum", "queue", "roi", "feature", "classifier", "out", "regs", "mbist")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "pin_bottoms": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[0] == "RECT":
                    if masters[name]["pins"][pin]["use"] == "SIGNAL":
                        masters[name]["pin_bottoms"].append(float(words[2]))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": []}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        entry = {"master": words[2], "placed": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = True
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    elif section == "PINS":
        ports = []
        layer = None
        box = None
        use = "SIGNAL"
        direction = "INPUT"
        for index, word in enumerate(words):
            if word == "USE":
                use = words[index + 1]
            elif word == "DIRECTION":
                direction = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                box = [int(words[index + 3]), int(words[index + 4]),
                       int(words[index + 7]), int(words[index + 8])]
            elif word in ("PLACED", "FIXED", "FIRM") and layer:
                x = int(words[index + 2])
                y = int(words[index + 3])
                ports.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
        design["pins"][name] = {"use": use, "direction": direction, "ports": ports}
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][name] = connections


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
        self.domain_of_net = {}

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design["pins"][pin]["direction"]
        master = self.masters[self.design["components"][instance]["master"]]
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN" and self.direction(instance, pin) == "INPUT":
                return (instance, pin)
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_domain(self, net):
        """Trace a clock net back through buffers and gates to its port."""
        seen = []
        port = None
        while net is not None and net not in self.domain_of_net:
            seen.append(net)
            source = self.driver(net)
            if source is None:
                net = None
            elif source[0] == "PIN":
                port = source[1]
                net = None
            else:
                master = self.design["components"][source[0]]["master"]
                clock_input = "CLK" if "lgcp" in master else "A"
                net = self.net_of.get((source[0], clock_input))
        if net is not None:
            port = self.domain_of_net[net]
        for traced in seen:
            self.domain_of_net[traced] = port
        return port

    def scan_loads(self, net):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = self.design["components"][instance]["master"]
                if pin == "SCD":
                    found.append((instance, pin))
                elif PASS_CELLS.match(master) and self.direction(instance, pin) == "INPUT":
                    output = "X" if (instance, "X") in self.net_of else "Y"
                    if (instance, output) in self.net_of:
                        pending.append(self.net_of[(instance, output)])
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("config", help="flow settings (flow/config.mk)")
    parser.add_argument("--signoff", default="signoff/mayenne_crf.toml",
                        help="sign-off configuration, whose power sources must be the taps")
    parser.add_argument("--freeze", action="store_true",
                        help="hold utilization to the target, as at RTL freeze")
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
            print(f"FAIL {message}")
        return condition

    # Read the settings, the libraries and the layout
    settings = read_settings(arguments.config)
    width = float(settings["BLOCK_WIDTH"])
    height = float(settings["BLOCK_HEIGHT"])
    notch_width = float(settings["NOTCH_WIDTH"])
    notch_height = float(settings["NOTCH_HEIGHT"])
    margin = float(settings["BLOCK_MARGIN"])
    target = float(settings["TARGET_UTILIZATION"])
    chain_count = int(settings["SCAN_CHAINS"])
    fabric_chain = int(settings["SCAN_FABRIC_CHAIN"])
    fabric_clock = settings["SCAN_FABRIC_CLOCK"]
    spare_clusters = int(settings["SPARE_CLUSTERS"])

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lefs = glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref",
                                       "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))
    masters = read_lef([os.path.join(platform, "sg13g2_stdcell.lef")] + sram_lefs)
    print(f"Reading {arguments.layout}")
    design = read_def(arguments.layout)
    units = design["units"]
    components = design["components"]
    print(f"Components {len(components)}, ports {len(design['pins'])}, nets {len(design['nets'])}")

    # Outline
    notch_left = width - notch_width
    notch_bottom = height - notch_height
    outline = [(x / units, y / units) for x, y in design["die"]]
    expected_outline = {(0, 0), (width, 0), (width, notch_bottom), (notch_left, notch_bottom),
                        (notch_left, height), (0, height)}
    check(set(outline) == expected_outline,
          f"outline {outline} is not the planned L of {width:g} x {height:g} um")

    # Utilization over the L-shaped core
    core_area = (width - 2 * margin) * (height - 2 * margin) - notch_width * notch_height
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    spare_units = Counter()
    spare_cells = 0
    for name, component in components.items():
        size = masters[component["master"]]["size"]
        if component["master"].startswith("RM_IHPSG13_"):
            macro_area += size[0] * size[1]
        elif not re.match(r"^sg13g2_(fill|decap)", component["master"]):
            cell_area += size[0] * size[1]
            match = re.match(r"^spare_([a-z_]+?)_\d+_", name)
            if match:
                spare_area += size[0] * size[1]
                spare_cells += 1
                spare_units[match.group(1)] += 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    without_spares = 100.0 * (cell_area - spare_area + macro_area) / core_area
    print(f"Utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros "
          f"{macro_area / 1e6:.3f} mm2, L-shaped core {core_area / 1e6:.3f} mm2, target {target:g}%)")
    print(f"Utilization without spare cells {without_spares:.2f}%, spare cells {spare_cells} "
          f"({spare_area:.0f} um2) in {len(spare_units)} units")

    # Spare clusters of 19 cells, in every unit
    check(spare_cells == 19 * spare_clusters,
          f"{spare_cells} spare cells, not {spare_clusters} clusters of 19")
    missing = sorted(set(SPARE_UNITS) - set(spare_units))
    check(not missing, f"no spare cluster in {', '.join(missing)}")
    if arguments.freeze:
        check(abs(utilization - target) <= FREEZE_TOLERANCE,
              f"utilization {utilization:.1f}% is not {target:g}% +- {FREEZE_TOLERANCE:g}")
    else:
        check(EARLY_RANGE[0] <= utilization <= EARLY_RANGE[1],
              f"utilization {utilization:.1f}% is outside {EARLY_RANGE[0]:g} to {EARLY_RANGE[1]:g}%")

    # Nothing in the notch
    in_notch = []
    for name, component in components.items():
        if not component["placed"]:
            continue
        size = masters[component["master"]]["size"]
        right = component["x"] / units + size[0]
        top = component["y"] / units + size[1]
        if right > notch_left and top > notch_bottom:
            in_notch.append(name)
    check(not in_notch, f"{len(in_notch)} instances in the notch, such as {in_notch[:3]}")
    check(all(component["placed"] for component in components.values()),
          "some instances are not placed")

    # SRAM orientation and pin side
    macros = {name: component for name, component in components.items()
              if component["master"].startswith("RM_IHPSG13_")}
    placed_macros = {}
    for role, (pattern, side) in MACRO_PLAN.items():
        found = [name for name in macros if re.match(pattern, name)]
        if not check(len(found) == 1, f"{role}: {len(found)} macros match {pattern}"):
            continue
        name = found[0]
        macro = macros[name]
        placed_macros[role] = macro
        master = masters[macro["master"]]
        pins_at_bottom = min(master["pin_bottoms"]) == 0.0
        check(macro["orient"] in ("N", "FS"), f"{role} {name} is in {macro['orient']}, not R0 or MX")
        facing = "south" if (macro["orient"] == "N") == pins_at_bottom else "north"
        check(facing == side, f"{role} {name} faces its pins {facing}, planned {side}")
        check(macro["x"] % 5 == 0 and macro["y"] % 5 == 0, f"{role} is off the manufacturing grid")
        print(f"Macro {role} {macro['orient']:2} pins {facing:5} at "
              f"{macro['x'] / units:.2f} {macro['y'] / units:.2f}")
    check(len(macros) == len(MACRO_PLAN), f"{len(macros)} macros, {len(MACRO_PLAN)} planned")

    # Port edges
    south_left = south_right = None
    if "AC1" in placed_macros and "WT1" in placed_macros:
        ac1 = placed_macros["AC1"]
        south_left = ac1["x"] / units + masters[ac1["master"]]["size"][0]
        south_right = placed_macros["WT1"]["x"] / units
    edge_counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plan = [(edge, layer) for pattern, edge, layer in PORT_PLAN if re.match(pattern, name)]
        if not check(len(plan) == 1 and pin["ports"], f"port {name} has no planned edge or shape"):
            continue
        edge, layer = plan[0]
        shape_layer, left, bottom, right, top = [pin["ports"][0][0]] + \
            [value / units for value in pin["ports"][0][1:]]
        if edge == "west":
            on_edge = left == 0
        elif edge == "east":
            on_edge = right == width and top <= notch_bottom
        else:
            on_edge = bottom == 0 and (south_left is None or south_left <= left <= south_right)
        if name.startswith("hit_"):
            on_edge = on_edge and bottom >= notch_bottom
        if name.startswith("roi_"):
            on_edge = on_edge and top <= notch_bottom
        check(on_edge, f"port {name} at {left:.2f} {bottom:.2f} is off its {edge} edge window")
        check(shape_layer == layer, f"port {name} is on {shape_layer}, planned {layer}")
        edge_counts[edge] = edge_counts.get(edge, 0) + 1
    print("Ports " + ", ".join(f"{edge} {count}" for edge, count in sorted(edge_counts.items())))

    # Routing layers
    check(settings.get("MAX_ROUTING_LAYER") == "TopMetal1",
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not TopMetal1")
    check(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"),
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")

    # Supply taps
    with open(arguments.signoff, "rb") as handle:
        power_sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net_name in ("VDD", "VSS"):
        pin = design["pins"].get(net_name)
        if not check(pin is not None, f"no {net_name} pin"):
            continue
        south = north = 0
        for layer, left, bottom, right, top in pin["ports"]:
            check(layer == "TopMetal1", f"{net_name} tap on {layer}, not TopMetal1")
            if bottom == 0:
                south += 1
            elif top == height * units and right <= notch_left * units:
                north += 1
            else:
                check(False, f"{net_name} tap at {left / units:.1f} {bottom / units:.1f} is off the planned edges")
        print(f"Supply {net_name}: {south} taps south, {north} taps north-west")
        check(south == 3 and north == 2, f"{net_name} has {south} south and {north} north taps, planned 3 and 2")

        # The sign-off sources must be these taps
        centres = sorted((round((left + right) / 2 / units, 2), round((bottom + top) / 2 / units, 2))
                         for layer, left, bottom, right, top in pin["ports"])
        sources = sorted((round(x, 2), round(y, 2)) for layer, x, y in power_sources.get(net_name, []))
        check(centres == sources, f"{net_name} sign-off sources {sources} are not the taps {centres}")

    # Scan chains
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("sg13g2_sdf")}
    plain_flops = [name for name, component in components.items()
                   if re.match(r"^sg13g2_(df|dl[hl])", component["master"])]
    check(not plain_flops, f"{len(plain_flops)} registers without scan, such as {plain_flops[:3]}")
    stitched = set()
    for chain in range(chain_count):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        if not check(net is not None, f"scan_in[{chain}] drives nothing"):
            continue
        order = []
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                check(False, f"chain {chain} forks or stops after {len(order)} flops: {loads[:3]}")
                break
            instance, pin = loads[0]
            if instance == "PIN":
                check(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                break
            if instance in stitched or instance in order:
                check(False, f"chain {chain} runs into {instance} twice")
                break
            order.append(instance)
            net = netlist.net_of.get((instance, "Q"))
            if net is None:
                check(False, f"chain {chain}: {instance} drives nothing from Q")
                break
        stitched.update(order)
        domains = {netlist.clock_domain(netlist.net_of.get((name, "CLK"))) for name in order}
        expected = fabric_clock if chain == fabric_chain else "clk"
        check(domains == {expected}, f"chain {chain} clocks {sorted(map(str, domains))}, planned {expected}")
        for position, name in enumerate(order):
            leaf = re.sub(r"\[[^]]*\]", "", name).split(".")[-1]
            if re.match(r"^meta\b", leaf):
                follower = order[position + 1] if position + 1 < len(order) else None
                check(follower is not None and
                      netlist.net_of.get((follower, "D")) == netlist.net_of.get((name, "Q")),
                      f"chain {chain}: synchronizer stage {name} is not followed by its second stage")
        print(f"Scan chain {chain}: {len(order)} flops, clock {','.join(sorted(map(str, domains)))}")
    # Leave out the spare flops, whose clock pin is on a tie cell
    spare_flops = set()
    for name in scan_flops:
        source = netlist.driver(netlist.net_of.get((name, "CLK")))
        if source is not None and source[0] != "PIN" and \
                components[source[0]]["master"].startswith("sg13g2_tie"):
            spare_flops.add(name)
    if spare_flops:
        print(f"Spare flops with a tied clock, on no chain: {len(spare_flops)}")
    missing = scan_flops - stitched - spare_flops
    check(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
