#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import sys

from sim_common import INVERTERS, REPEATERS

def package_count(expression, package):
    """A count of the settings, as an expression of the RTL package's parameters."""
    with open(package) as text:
        values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text.read()))
    names = "|".join(sorted(values, key=len, reverse=True))
    plain = re.sub(rf"\b({names})\b", lambda m: values[m.group(1)], expression) if names else expression
    if not re.fullmatch(r"[\d\s+*()-]+", plain):
        raise SystemExit(f"cannot read the count {expression}")
    return int(eval(plain))


ORIENT_MIRRORED = {"N": False, "FN": True, "S": True, "FS": False}
TOLERANCE = 1e-3


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found and not line.lstrip().startswith("#"):
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of one section, each joined up to its semicolon."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.routed_layers = set()
        sections = {}
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                    section = words[0]
                    sections[section] = []
                    continue
                if section and words[:2] == ["END", section]:
                    section = None
                    continue
                if section:
                    sections[section].append(line)
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [n / self.units for n in numbers[:4]]

        place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        for item in statements(sections.get("COMPONENTS", [])):
            words = item.split()
            found = place.search(item)
            location = None
            if found:
                location = (float(found.group(2)) / self.units, float(found.group(3)) / self.units,
                            found.group(4), found.group(1))
            self.components[words[1]] = (words[2], location)

        for item in statements(sections.get("PINS", [])):
            words = item.split()
            name = words[1]
            layer = re.search(r"\+\s+LAYER\s+(\w+)", item)
            found = place.search(item)
            location = None
            if found:
                location = (float(found.group(2)) / self.units, float(found.group(3)) / self.units)
            self.pins[name] = (layer.group(1) if layer else None, location, "SPECIAL" in words)

        for item in statements(sections.get("NETS", [])):
            words = item.split()
            name = words[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
                self.routed_layers.add(layer)

        for item in statements(sections.get("SPECIALNETS", [])):
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
                self.special_layers.add(layer)


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = []
        self.passed = []

    def expect(self, group, condition, message):
        if condition:
            self.passed.append(f"{group}: {message}")
        else:
            self.failures.append(f"{group}: {message}")


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer or "")
    return int(found.group(1)) if found else 99


def footprint(layout, sizes, name):
    master, location = layout.components[name]
    width, height = sizes[master]
    x, y, orient = location[0], location[1], location[2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_utilization(check, layout, sizes, plan, settings):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocks = 0.0
    for name, (master, location) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if height > 0.27 + TOLERANCE:
            blocks += width * height
        else:
            cells += width * height
    if check.level == "scatter_slice":
        target = float(settings["CORE_UTILIZATION"])
        planned = plan["budget"]["planned_utilization_pct"]
        placed = 100 * (cells + blocks) / core_area
        check.expect("utilization", abs(planned - target) <= 1.5,
                     f"core sized for {planned:.1f}% against {target:g}%")
        check.expect("utilization", placed <= target + 3,
                     f"placed {placed:.1f}% of the core (cells, taps and macros), at most {target + 3:g}%")
    else:
        free = core_area - blocks
        density = 100 * cells / free
        limit = float(settings["CHANNEL_UTILIZATION"]) + 15
        check.expect("utilization", density <= limit,
                     f"channels {density:.1f}% full, at most {limit:g}%")
    return cells, blocks


def check_keepouts(check, layout, sizes, plan, settings):
    halo_x, halo_y = (float(v) for v in settings["MACRO_HALO"].split())
    boxes = []
    for macro in plan["macros"]:
        name = find_macro(layout, macro)
        if name:
            x0, y0, x1, y1 = footprint(layout, sizes, name)
            boxes.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = []
    for name, (master, location) in layout.components.items():
        width, height = sizes[master]
        if height > 0.27 + TOLERANCE or location is None:
            continue
        x0, y0 = location[0], location[1]
        x1, y1 = x0 + width, y0 + height
        for macro, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - TOLERANCE and x1 > bx0 + TOLERANCE and y0 < by1 - TOLERANCE and y1 > by0 + TOLERANCE:
                intruders.append(f"{name} in the keep-out of {macro}")
    check.expect("keep-outs", not intruders,
                 f"no cell within {halo_x:g} x {halo_y:g} um of a macro"
                 + (f" ({len(intruders)} do, such as {intruders[0]})" if intruders else ""))


def find_macro(layout, macro):
    role = macro["role"]
    pattern = re.compile("^" + re.escape(role) + r"(\\?[./].*u_macro)?$")
    found = [name for name, (master, _) in layout.components.items()
             if master == macro["master"] and pattern.match(name)]
    return found[0] if len(found) == 1 else None


def check_macros(check, layout, sizes, plan):
    core = plan["core"]
    placed = {}
    for macro in plan["macros"]:
        name = find_macro(layout, macro)
        check.expect("macros", name is not None, f"one {macro['master']} under {macro['role']}")
        if not name:
            continue
        master, location = layout.components[name]
        check.expect("macros", location and location[3] in ("FIXED", "FIRM"),
                     f"{macro['role']} is fixed")
        orient = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[macro["orient"]]
        check.expect("macros", location[2] == orient,
                     f"{macro['role']} faces {location[2]}, planned {orient}")
        x0, y0, x1, y1 = footprint(layout, sizes, name)
        check.expect("macros", x0 >= core[0] - TOLERANCE and x1 <= core[2] + TOLERANCE
                     and y0 >= core[1] - TOLERANCE and y1 <= core[3] + TOLERANCE,
                     f"{macro['role']} inside the core")
        placed[macro["role"]] = (x0, y0, x1, y1, ORIENT_MIRRORED.get(location[2], False))

    if "u_stage_lo" in placed:
        # Pins sit on the unmirrored west edge: the pins of an mirrored macro face east.
        facing = {role: ("east" if box[4] else "west") for role, box in placed.items()}
        rules = [
            ("u_stage_lo", "west"), ("u_stage_hi", "east"),
            ("u_data_lo", "east"), ("u_tags", "east"),
            ("u_data_hi", "west"), ("u_masks", "west"),
        ]
        for role, side in rules:
            check.expect("macros", facing.get(role) == side, f"{role} pins face {side}")
        lo, hi = placed["u_stage_lo"], placed["u_stage_hi"]
        check.expect("macros", abs(lo[2] - hi[0]) < TOLERANCE and abs(lo[1] - core[1]) < 0.1,
                     "staging pair back to back on the south edge")
        centre = (core[0] + core[2]) / 2
        check.expect("macros", abs(lo[2] - centre) < 0.1, "staging pair on the centre line")
        for role in ("u_data_lo", "u_tags"):
            check.expect("macros", abs(placed[role][0] - core[0]) < 0.1, f"{role} on the west edge")
        for role in ("u_data_hi", "u_masks"):
            check.expect("macros", abs(placed[role][2] - core[2]) < 0.1, f"{role} on the east edge")
        table = placed["u_table"]
        check.expect("macros", table[0] > core[0] + 20 and table[2] < core[2] - 20,
                     "descriptor table inboard")
    else:
        orients = {layout.components[find_macro(layout, m)][1][2] for m in plan["macros"] if find_macro(layout, m)}
        check.expect("macros", len(orients) == 1, f"all slices in one orientation ({', '.join(sorted(orients))})")
        for region in plan["regions"]:
            # The bands lie along the die's edges, not between slices, and are
            # sized from their track counts and cells.
            if region["name"] in ("north_band", "south_band"):
                continue
            width = min(region["x1"] - region["x0"], region["y1"] - region["y0"])
            check.expect("macros", width <= 12 + TOLERANCE, f"{region['name']} {width:.2f} um wide, at most 12")
        rows = sorted({round(box[1], 3) for box in placed.values()})
        columns = sorted({round(box[0], 3) for box in placed.values()})
        check.expect("macros", len(rows) == 2 and len(columns) == 3, "slices in three columns and two rows")
        order = [placed[f"u_slice{i}"][:2] for i in range(6) if f"u_slice{i}" in placed]
        check.expect("macros", order == sorted(order, key=lambda p: (p[1], p[0])),
                     "u_slice0 to u_slice2 south row west to east, u_slice3 to u_slice5 north row")


def pin_side(layout, location):
    die = layout.die
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, layout, settings):
    sides = {side: settings.get(f"PINS_{side.upper()}", "").split() for side in ("south", "north", "west", "east")}
    wrong = []
    unplaced = []
    max_layer = layer_number(settings["MAX_ROUTING_LAYER"])
    high = []
    for name, (layer, location, special) in layout.pins.items():
        if special:
            continue
        port = name.replace("\\", "")
        expected = [side for side, patterns in sides.items()
                    if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if location is None:
            unplaced.append(port)
            continue
        if len(expected) != 1 or pin_side(layout, location) != expected[0]:
            wrong.append(f"{port} on the {pin_side(layout, location)} edge")
        if layer_number(layer) > max_layer:
            high.append(f"{port} on {layer}")
    check.expect("pins", not unplaced, f"every pin placed ({len(unplaced)} not)")
    check.expect("pins", not wrong, "every pin on its edge"
                 + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    check.expect("pins", not high, f"signal pins at most {settings['MAX_ROUTING_LAYER']}"
                 + (f" ({high[0]})" if high else ""))


def check_layers(check, layout, settings):
    max_signal = layer_number(settings["MAX_ROUTING_LAYER"])
    too_high = sorted(l for l in layout.routed_layers if layer_number(l) > max_signal)
    check.expect("layers", not too_high, f"signal wires at most {settings['MAX_ROUTING_LAYER']}"
                 + (f" (found {', '.join(too_high)})" if too_high else ""))
    if "SUPPLY_PIN_LAYER" in settings:
        supply = settings["SUPPLY_PIN_LAYER"]
        over = sorted(l for l in layout.special_layers if layer_number(l) > layer_number(supply))
        check.expect("layers", not over, f"supply grid at most {supply}"
                     + (f" (found {', '.join(over)})" if over else ""))
        for net in ("VDD", "VSS"):
            layer = layout.pins.get(net, (None,))[0]
            check.expect("layers", layer == supply, f"{net} pins on {supply} (found {layer})")
    else:
        for layer in ("M8", "M9"):
            check.expect("layers", layer in layout.special_layers, f"supply mesh on {layer}")


def check_chains(check, layout, settings, description):
    package = settings["SCAN_PACKAGE"]
    chains = package_count(settings["SCAN_CHAINS"], package)
    first_bit = package_count(settings["SCAN_FIRST_BIT"], package)
    limit = int(settings["SCAN_MAX_LENGTH"])
    first_stage = settings["SCAN_SYNC_FIRST"]
    input_stages = settings.get("SCAN_INPUT_STAGE", "").split()

    net_of = {}
    loads = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))

    def master(component):
        return layout.components[component][0]

    def next_hop(net):
        """The one scan input or latch that a net reaches, through the buffers that repair put in."""
        ends = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in loads.get(net, []):
                if component == "PIN":
                    continue
                kind = master(component)
                # A plain flop counts only as the RTL's input stage ahead of a
                # chain. Others, such as a synchronizer's first stage that a
                # chain flop also drives, are functional loads.
                input_stage = kind.startswith("DFFHQN") and any(
                    fnmatch.fnmatchcase(component.replace("\\", ""), pattern) for pattern in input_stages)
                if (pin == "SI" and kind.startswith("SDFH")) or (pin == "D" and (kind.startswith("DLL") or input_stage)):
                    ends.append((component, pin))
                elif pin == "A" and kind.startswith(REPEATERS):
                    todo.append(net_of.get((component, "Y")))
        return ends[0] if len(ends) == 1 else None

    lengths = []
    scan_flops = {name for name, (m, _) in layout.components.items() if m.startswith("SDFH")}
    stitched = set()
    stages = set()
    problems = []
    for index in range(chains):
        bit = first_bit + index
        net = net_of.get(("PIN", f"scan_in[{bit}]"))
        length = 0
        last = None
        latch = None
        while net is not None:
            hop = next_hop(net)
            if hop is None:
                break
            component, pin = hop
            if pin == "D" and master(component).startswith("DFFHQN"):
                # The RTL's input stage ahead of the chain, a plain register
                if length or component in stages:
                    problems.append(f"chain {bit} meets the plain register {component} inside the chain")
                    break
                stages.add(component)
                net = net_of.get((component, "QN"))
                continue
            if pin == "D":
                latch = component
                break
            if component in stitched:
                problems.append(f"chain {bit} loops at {component}")
                break
            stitched.add(component)
            last = component
            length += 1
            net = net_of.get((component, "QN"))
        out_net = net_of.get((latch, "Q")) if latch else None
        reaches = out_net is not None and next_port(loads, net_of, out_net, f"scan_out[{bit}]", master)
        if not (latch and reaches):
            problems.append(f"chain {bit} does not end in a lockup latch at scan_out[{bit}]")
        if last and first_stage in last.replace("\\", ""):
            problems.append(f"chain {bit} ends on the synchronizer stage {last}")
        lengths.append(length)

    check.expect("chains", not problems, "every chain from scan_in to a lockup latch at scan_out"
                 + (f" ({problems[0]}, and {len(problems) - 1} more)" if problems else ""))
    left = scan_flops - stitched
    check.expect("chains", not left, f"every scan flop on a chain ({len(left)} not)")
    if lengths and min(lengths) > 0:
        check.expect("chains", max(lengths) <= limit, f"longest chain {max(lengths)}, at most {limit}")
        check.expect("chains", max(lengths) <= 1.05 * min(lengths),
                     f"chains of {min(lengths)} to {max(lengths)} flops, within 5%")
    else:
        check.expect("chains", False, f"{chains} chains found")
    # At the top, each slice's chains run to top ports of their own
    blocks = sorted(name for name in layout.components if re.match(r"u_slice\d$", name))
    per_block = package_count(settings.get("BLOCK_SCAN_CHAINS", "0"), package)
    if blocks and per_block:
        missing = []
        for block in blocks:
            index = int(block[-1])
            for chain in range(per_block):
                bit = index * per_block + chain
                into = net_of.get(("PIN", f"scan_in[{bit}]"))
                if not reaches_pin(loads, net_of, into, (block, f"scan_in[{chain}]"), master):
                    missing.append(f"scan_in[{bit}] to {block}")
                out = net_of.get((block, f"scan_out[{chain}]"))
                if not next_port(loads, net_of, out, f"scan_out[{bit}]", master):
                    missing.append(f"{block} to scan_out[{bit}]")
        check.expect("chains", not missing, f"every slice chain on top ports of its own"
                     + (f" ({missing[0]}, and {len(missing) - 1} more)" if missing else ""))

    if os.path.exists(description):
        with open(description) as text:
            written = [c["length"] for c in json.load(text)["chains"]]
        check.expect("chains", written == lengths, "chain description matches the layout")
    else:
        check.expect("chains", False, f"chain description {description} exists")


def reaches_pin(loads, net_of, net, target, master):
    for _ in range(200):
        if net is None:
            return False
        if target in loads.get(net, []):
            return True
        # Through buffers, inverters, the input stage register and its lockup latch
        hops = [(c, "Y") for c, p in loads.get(net, []) if c != "PIN" and p == "A" and master(c).startswith(REPEATERS)]
        hops += [(c, "QN") for c, p in loads.get(net, []) if c != "PIN" and p == "D" and master(c).startswith("DFFHQN")]
        hops += [(c, "Q") for c, p in loads.get(net, []) if c != "PIN" and p == "D" and master(c).startswith("DLL")]
        if len(hops) != 1:
            return False
        net = net_of.get(hops[0])
    return False


def next_port(loads, net_of, net, port, master):
    """Whether the net reaches the port through buffers, or inverters in pairs."""
    inversions = 0
    for _ in range(200):
        if ("PIN", port) in loads.get(net, []):
            return inversions % 2 == 0
        buffers = [c for c, p in loads.get(net, []) if c != "PIN" and p == "A" and master(c).startswith(REPEATERS)]
        if len(buffers) != 1:
            return False
        inversions += master(buffers[0]).startswith(INVERTERS)
        net = net_of.get((buffers[0], "Y"))
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["scatter_slice", "scatter_engine"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", help="the level's build folder, build/LEVEL by default")
    args = parser.parse_args()

    out = args.out or os.path.join("build", args.level)
    def_file = args.def_file or os.path.join(out, "place", "placed.def")
    plan_file = os.path.join(out, "floorplan", "plan.json")
    for path in (def_file, plan_file):
        if not os.path.exists(path):
            print(f"check_floorplan: {path} is missing")
            return 1
    settings = read_config(os.path.join("flow", args.level, "config.mk"))
    with open(plan_file) as text:
        plan = json.load(text)

    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEFS"].split()
    if args.level == "scatter_engine":
        lefs.append(os.environ.get("BLOCK_LEF", settings["BLOCK_LEF"]))
    sizes = read_lef_sizes(lefs)
    layout = Layout(def_file)

    check = Check(args.level)
    check_utilization(check, layout, sizes, plan, settings)
    check_keepouts(check, layout, sizes, plan, settings)
    check_macros(check, layout, sizes, plan)
    check_pins(check, layout, settings)
    check_layers(check, layout, settings)
    # A level that stitches its chains after the clock tree is checked on its
    # first DEF from then on, the routed one.
    stitch = settings.get("SCAN_STITCH_STAGE", "place")
    if args.def_file or stitch == "place":
        check_chains(check, layout, settings, os.path.join(os.path.dirname(def_file), "scan_chains.json"))
    elif os.path.exists(os.path.join(out, "route", "routed.def")):
        check_chains(check, Layout(os.path.join(out, "route", "routed.def")), settings,
                     os.path.join(out, stitch, "scan_chains.json"))
    else:
        check.expect("chains", False, f"chains stitched at {stitch}, but {out}/route/routed.def is missing")

    for line in check.passed:
        print(f"check_floorplan: {args.level}: pass {line}")
    for line in check.failures:
        print(f"check_floorplan: {args.level}: FAIL {line}")
    print(f"check_floorplan: {args.level}: {len(check.passed)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
