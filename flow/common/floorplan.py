#!/usr/bin/env python3
"""Size the die of a level from its netlist and write the floorplan as Tcl."""

import argparse
import json
import math
import os
import re
import sys

def package_count(expression, package):
    """A count of the settings, as an expression of the RTL package's parameters."""
    with open(package) as text:
        values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text.read()))
    names = "|".join(sorted(values, key=len, reverse=True))
    plain = re.sub(rf"\b({names})\b", lambda m: values[m.group(1)], expression) if names else expression
    if not re.fullmatch(r"[\d\s+*()-]+", plain):
        raise SystemExit(f"cannot read the count {expression}")
    return int(eval(plain))


ROW = 0.27
SITE = 0.054

# Grid that a slice corner keeps at the top: sites and M5 pins across, rows
# and M4 pins up, so that the slice's own pins stay on the top's tracks.
BLOCK_STEP_X = 0.432
BLOCK_STEP_Y = 2.16

# A macro's M4 pins sit on the track grid when its corner is on this step.
MACRO_STEP_Y = 0.048

SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}

SLICE_MACROS = ["u_stage_lo", "u_stage_hi", "u_table", "u_data_lo", "u_data_hi", "u_tags", "u_masks"]


def env_float(name):
    return float(os.environ[name])


def env_list(name):
    return os.environ.get(name, "").split()


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def snap(value, step):
    return round(round(value / step) * step, 4)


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
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def cell_budget(instances, sizes):
    cells = 0.0
    scan = 0.0
    flops = 0
    macros = {}
    missing = set()
    for master, name in instances:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if height > ROW + 1e-6:
            macros[name] = master
            continue
        cells += width * height
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            flops += 1
            twin = sizes[f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"]
            scan += (twin[0] - width) * height
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(sorted(missing))}")
    return cells, scan, flops, macros


def named_by(name, prefix):
    """Whether a fence prefix names an instance; PREFIX[LOW:HIGH] takes those bits of an array."""
    ranged = re.fullmatch(r"(.*\[)(\d+):(\d+)\]", prefix)
    if not ranged:
        return name.startswith(prefix)
    base, low, high = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
    bit = re.match(r"(\d+)\]", name[len(base):]) if name.startswith(base) else None
    return bool(bit) and low <= int(bit.group(1)) <= high


def unit_area(instances, sizes, prefix):
    """Cell area under one instance prefix, with the scan twins' growth."""
    area = 0.0
    for master, name in instances:
        if not named_by(name, prefix) or master not in sizes:
            continue
        width, height = sizes[master]
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            width = sizes[f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"][0]
        area += width * height
    return area


def tap_area(core_width, core_height, distance, sizes):
    # Endcaps at both row ends and a tap every other distance per row
    tap = sizes["TAPCELL_ASAP7_75t_R"]
    rows = core_height / ROW
    per_row = 2 + core_width / (2 * distance)
    return rows * per_row * tap[0] * tap[1]


def slice_plan(sizes, instances):
    cells, scan, flops, macros = cell_budget(instances, sizes)
    growth = cells * env_float("PLACE_GROWTH_PCT") / 100
    chains = package_count(os.environ["SCAN_CHAINS"], os.environ["SCAN_PACKAGE"])
    latches = chains * sizes["DLLx1_ASAP7_75t_R"][0] * ROW
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())
    utilization = env_float("CORE_UTILIZATION") / 100
    margin = env_float("CORE_MARGIN")
    aspect = env_float("CORE_ASPECT_RATIO")

    # The taps depend on the core, so settle the size in a few rounds.
    need = cells + scan + growth + latches + macro_area
    core_area = need / utilization
    for _ in range(4):
        height = math.sqrt(core_area * aspect)
        width = core_area / height
        taps = tap_area(width, height, env_float("TAP_DISTANCE"), sizes)
        core_area = (need + taps) / utilization

    die_height = snap(math.sqrt(core_area * aspect) + 2 * margin, BLOCK_STEP_Y)
    die_width = snap_up(core_area / (die_height - 2 * margin) + 2 * margin, BLOCK_STEP_X)
    core = [margin, margin, round(die_width - margin, 4), round(die_height - margin, 4)]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    taps = tap_area(core_width, core_height, env_float("TAP_DISTANCE"), sizes)

    placed = {}
    for inst, master in macros.items():
        for role in SLICE_MACROS:
            if inst.startswith(role + ".") or inst.startswith(role + "/"):
                placed[role] = master
    absent = [role for role in SLICE_MACROS if role not in placed]
    if absent:
        sys.exit(f"floorplan: no macro found under {', '.join(absent)}")

    def size(role):
        return sizes[placed[role]]

    centre = core[0] + core_width / 2
    strip = env_float("HOST_STRIP")
    table_channel = env_float("TABLE_CHANNEL")

    # Staging pair back to back on the centre line, pins facing out
    stage_width = size("u_stage_lo")[0]
    stage_x = snap(centre - stage_width, SITE)
    stage_y = snap_up(core[1], MACRO_STEP_Y)
    places = [
        ("u_stage_lo", stage_x, stage_y, "R0"),
        ("u_stage_hi", round(stage_x + stage_width, 4), stage_y, "MY"),
    ]

    # Descriptor table east of the pair, pins toward the sequencer
    table_x = snap(stage_x + 2 * stage_width + table_channel, SITE)
    places.append(("u_table", table_x, stage_y, "MY"))

    # Side edges: data macro under the host strip, tags or masks below it
    data_width, data_height = size("u_data_lo")
    tag_height = size("u_tags")[1]
    data_y = snap_down(core[3] - strip - data_height, MACRO_STEP_Y)
    tag_y = snap_down(data_y - tag_height - env_float("MACRO_STACK_GAP"), MACRO_STEP_Y)
    east_data_x = snap_down(core[2] - data_width, SITE)
    east_tag_x = snap_down(core[2] - size("u_masks")[0], SITE)
    places += [
        ("u_data_lo", core[0], data_y, "MY"),
        ("u_tags", core[0], tag_y, "MY"),
        ("u_data_hi", east_data_x, data_y, "R0"),
        ("u_masks", east_tag_x, tag_y, "R0"),
    ]

    # West pins below the west macros, south pins clear of the staging pair
    halo_y = float(env_list("MACRO_HALO")[1])
    west_top = tag_y - halo_y
    pins = [
        ("south", env_list("PINS_SOUTH"), core[0], core[2]),
        ("north", env_list("PINS_NORTH"), core[0], core[2]),
        ("west", env_list("PINS_WEST"), core[1], west_top),
    ]

    budget = {
        "std_cell_area_um2": round(cells, 1),
        "flops": flops,
        "scan_growth_um2": round(scan, 1),
        "tree_repair_growth_um2": round(growth, 1),
        "lockup_area_um2": round(latches, 1),
        "tap_area_um2": round(taps, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(core_width * core_height, 1),
        "planned_utilization_pct": round(100 * (cells + scan + growth + latches + taps + macro_area)
                                         / (core_width * core_height), 1),
        "netlist_utilization_pct": round(100 * (cells + taps + macro_area) / (core_width * core_height), 1),
    }
    macro_list = [(role, placed[role], x, y, orient) for role, x, y, orient in places]
    return [0, 0, die_width, die_height], core, macro_list, pins, budget, [], []


def band_tracks_per_um():
    """Horizontal tracks a um of band height that wires along a band may take."""
    track_share = {layer: float(share) for layer, share in
                   (item.split(":") for item in env_list("BAND_TRACK_SHARE"))}
    pitches = {"M2": ROW / 7, "M4": 0.048, "M6": 0.064}
    # M2 keeps six of its seven tracks a row, since one lies on the rail.
    free = {"M2": 6 / 7}
    return sum(track_share[layer] * free.get(layer, 1.0) / pitches[layer] for layer in track_share)


def engine_plan(sizes, instances):
    cells, scan, flops, macros = cell_budget(instances, sizes)
    block = os.environ["BLOCK"]
    block_width, block_height = sizes[block]
    margin = env_float("CORE_MARGIN")
    west = env_float("WEST_STRIP")
    channel = env_float("SLICE_CHANNEL")
    middle = env_float("MIDDLE_CHANNEL")
    strip = env_float("RELAY_STRIP")
    for name, width in (("WEST_STRIP", west), ("SLICE_CHANNEL", channel), ("MIDDLE_CHANNEL", middle)):
        if width > 12.0:
            sys.exit(f"floorplan: {name} of {width} um is wider than 12 um")

    # Slice columns, kept on the grid that keeps their pins on the top's tracks.
    # Each column's share of a band reaches to the middle of the channels.
    x0 = snap_up(west, BLOCK_STEP_X)
    pitch_x = snap_up(block_width + channel, BLOCK_STEP_X)
    die_width = snap_up(x0 + 2 * pitch_x + block_width + margin, BLOCK_STEP_X)
    core_width = die_width - 2 * margin
    spans = []
    for column in range(3):
        x = x0 + column * pitch_x
        x_low = margin if column == 0 else round(x - (pitch_x - block_width) / 2, 4)
        x_high = round(die_width - margin, 4) if column == 2 else round(x + block_width + (pitch_x - block_width) / 2, 4)
        spans.append((x_low, x_high))

    growth = 1 + env_float("PLACE_GROWTH_PCT") / 100
    utilization = env_float("CHANNEL_UTILIZATION") / 100
    per_um = band_tracks_per_um()

    def area(prefixes):
        return growth * sum(unit_area(instances, sizes, prefix) for prefix in prefixes)

    # South band: the ingress register and the six beat FIFOs, or the beat
    # and the FIFOs' controls along it, whichever needs more
    south_units = [f"{unit}." for unit in env_list("SOUTH_BAND_UNITS")]
    south_cells = area(south_units)
    south_utilization = env_float("SOUTH_BAND_UTILIZATION") / 100 if os.environ.get("SOUTH_BAND_UTILIZATION") else utilization
    south_for_cells = south_cells / south_utilization / core_width
    south_for_tracks = env_float("SOUTH_CROSSING_WIRES") / per_um
    south = max(south_for_cells, south_for_tracks)

    # North band, bottom up: the north row's relays, each column's request
    # queues and column stage, then the rest of the host merge. The half-line
    # wires along the band may use its whole height.
    # The response fan-out keeps one register a column, in one flattened array.
    half = package_count("HALF_W", os.environ["SCAN_PACKAGE"])

    def column_units(column):
        return [f"u_host_merge.gen_slice[{column}].", f"u_host_merge.gen_slice[{column + 3}].",
                f"u_host_merge.gen_column[{column}].",
                f"u_host_merge.column_rsp_data[{column * half}:{column * half + half - 1}]"]

    column_cells = [area(column_units(column)) for column in range(3)]
    column_strip = snap_up(max(column_cells[c] / utilization / (spans[c][1] - spans[c][0]) for c in range(3)), ROW)
    north_units = [f"{unit}." for unit in env_list("NORTH_BAND_UNITS")]
    merge_cells = area(north_units) - sum(column_cells)
    merge_strip = merge_cells / utilization / core_width
    north_for_tracks = env_float("NORTH_CROSSING_WIRES") / per_um
    north = strip + max(north_for_tracks, column_strip + merge_strip)

    y0 = snap_up(south + margin, BLOCK_STEP_Y)
    y1 = snap_up(y0 + block_height + middle, BLOCK_STEP_Y)
    top = y1 + block_height
    die_height = snap_up(top + north + margin, BLOCK_STEP_Y)
    core = [margin, margin, round(die_width - margin, 4), round(die_height - margin, 4)]

    places = []
    for row, y in enumerate([y0, y1]):
        for column in range(3):
            x = round(x0 + column * pitch_x, 4)
            places.append((f"u_slice{3 * row + column}", block, x, y, "R0"))

    regions = [
        ("west_strip", 0, y0, x0, top),
        ("south_band", 0, 0, die_width, y0),
        ("middle_channel", x0, y0 + block_height, die_width, y1),
        ("north_band", 0, top, die_width, die_height),
    ]
    for column in range(2):
        left = round(places[column][2] + block_width, 4)
        regions.append((f"column_channel{column}", left, y0, places[column + 1][2], top))

    # Fences along the data flow, each cell in the first that names it. Each
    # slice's host ports meet their relay registers right above the slice: in
    # the middle channel for the south row, and at the foot of the north band
    # for the north row. A column's request queues stand over the column, and
    # the rest of the host merge above them. The ingress register and all six
    # beat FIFOs stand in the south band, each column's pair under that column
    # and the register over the middle one.
    queue_top = round(top + strip + column_strip, 4)
    groups = []
    for column, (x_low, x_high) in enumerate(spans):
        relay = [f"gen_relay[{column}]."] + (env_list("MIDDLE_CHANNEL_CELLS") if column == 1 else [])
        groups.append((f"middle{column}", relay, x_low, y0 + block_height, x_high, y1))
        groups.append((f"relay{column + 3}", [f"gen_relay[{column + 3}]."], x_low, top, x_high, top + strip))
        groups.append((f"queues{column}", column_units(column), x_low, top + strip, x_high, queue_top))
    groups.append(("merge", north_units + env_list("NORTH_BAND_CELLS"), core[0], queue_top, core[2], core[3]))
    for column in (0, 2, 1):
        x_low, x_high = spans[column]
        fifos = [f"u_ingress_dispatch.gen_fifo[{column}].", f"u_ingress_dispatch.gen_fifo[{column + 3}]."]
        if column == 1:
            fifos += south_units + env_list("SOUTH_BAND_CELLS")
        groups.append((f"ingress{column}", fifos, x_low, margin, x_high, y0))
    groups.append(("test", [f"{unit}." for unit in env_list("WEST_STRIP_UNITS")] + env_list("WEST_STRIP_CELLS"),
                   core[0], y0, x0, top))

    # Pins by edge, and the west edge's single pins at the middle channel
    # where the clock trunk and reset start
    south_span = env_float("INGRESS_PIN_SPAN")
    centre = die_width / 2
    west_middle = env_list("PINS_WEST_MIDDLE")
    north_middle = env_list("PINS_NORTH_MIDDLE")
    north_span = env_float("HANDSHAKE_PIN_SPAN")
    pins = [
        ("south", env_list("PINS_SOUTH"), round(centre - south_span / 2, 4), round(centre + south_span / 2, 4)),
        ("north", north_middle, round(centre - north_span / 2, 4), round(centre + north_span / 2, 4)),
        ("north", [p for p in env_list("PINS_NORTH") if p not in north_middle], core[0], core[2]),
        ("west", west_middle, round(y0 + block_height, 4), round(y1, 4)),
        ("west", [p for p in env_list("PINS_WEST") if p not in west_middle], core[1], top),
    ]
    budget = {
        "std_cell_area_um2": round(cells, 1),
        "flops": flops,
        "scan_growth_um2": round(scan, 1),
        "tree_repair_growth_um2": round(cells * (growth - 1), 1),
        "block_size_um": [block_width, block_height],
        "band_tracks_per_um": round(per_um, 1),
        "south_band_cells_um2": round(south_cells, 1),
        "south_band_for_cells_um": round(south_for_cells, 2),
        "south_band_for_tracks_um": round(south_for_tracks, 2),
        "south_band_um": round(y0, 2),
        "north_column_cells_um2": [round(value, 1) for value in column_cells],
        "north_column_strip_um": column_strip,
        "north_merge_cells_um2": round(merge_cells, 1),
        "north_merge_strip_um": round(merge_strip, 2),
        "north_band_for_tracks_um": round(north_for_tracks + strip, 2),
        "north_band_um": round(die_height - top, 2),
        "channel_cells_planned_pct": round(100 * (cells + scan) * growth
                                           / (core_width * (die_height - 2 * margin) - 6 * block_width * block_height), 1),
        "aspect_ratio": round(die_width / die_height, 3),
    }
    return [0, 0, die_width, die_height], core, places, pins, budget, regions, groups


def write_tcl(path, die, core, places, pins, halo, groups, keepouts):
    with open(path, "w") as out:
        out.write("# Generated by flow/common/floorplan.py\n")
        out.write(f"set die_area {{{' '.join(f'{v:g}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:g}' for v in core)}}}\n")
        out.write(f"set macro_halo {{{halo}}}\n")
        out.write("set macro_places {\n")
        for role, master, x, y, orient in places:
            out.write(f"  {{{role} {master} {x:g} {y:g} {orient}}}\n")
        out.write("}\n")
        out.write("set pin_sides {\n")
        for side, patterns, begin, end in pins:
            out.write(f"  {{{side} {{{' '.join(patterns)}}} {begin:g} {end:g}}}\n")
        out.write("}\n")
        out.write("set fences {\n")
        for name, prefixes, x0, y0, x1, y1 in groups:
            out.write(f"  {{{name} {{{' '.join(prefixes)}}} {x0:g} {y0:g} {x1:g} {y1:g}}}\n")
        out.write("}\n")
        out.write("set repair_keepouts {\n")
        for name, x0, y0, x1, y1 in keepouts:
            out.write(f"  {{{name} {x0:g} {y0:g} {x1:g} {y1:g}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["scatter_slice", "scatter_engine"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    plan = slice_plan if args.level == "scatter_slice" else engine_plan
    die, core, places, pins, budget, regions, groups = plan(sizes, instances)

    halo = os.environ.get("MACRO_HALO", "0 0")
    keepouts = [region for region in regions if region[0] in env_list("REPAIR_KEEPOUTS")]
    write_tcl(args.tcl, die, core, places, pins, halo, groups, keepouts)
    with open(args.json, "w") as out:
        json.dump({
            "die": die,
            "core": core,
            "macros": [dict(zip(("role", "master", "x", "y", "orient"), p)) for p in places],
            "pins": [dict(zip(("side", "patterns", "begin", "end"), p)) for p in pins],
            "regions": [dict(zip(("name", "x0", "y0", "x1", "y1"), r)) for r in regions],
            "fences": [dict(zip(("name", "prefixes", "x0", "y0", "x1", "y1"), g)) for g in groups],
            "budget": budget,
        }, out, indent=1)
    for key, value in budget.items():
        print(f"floorplan: {key} {value}")
    print(f"floorplan: die {die[2]:g} x {die[3]:g} um, core {core[2] - core[0]:g} x {core[3] - core[1]:g} um")


if __name__ == "__main__":
    main()
