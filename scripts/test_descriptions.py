#!/usr/bin/env python3
# Scan chain order and BIST register map of both levels, from the final layouts

import argparse
import hashlib
import json
import os
import re
from pathlib import Path

import sim_common as common

BLOCK = "scatter_slice"
TOP = "scatter_engine"
SCAN_FLOP = "SDFH"
LOCKUP = "DLL"
INPUT_STAGE = "DFFHQN"
GENERATOR = "scripts/test_descriptions.py"


class Layout:
    """Cells, ports and net connections of one DEF, without its wiring."""

    def __init__(self, path):
        self.path = Path(path)
        self.units = 1000.0
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.port_net = {}
        section = None
        statement = []
        connections = None
        with open(common.need_file(path, "DEF"), errors="replace") as text:
            for line in text:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                        section = words[0]
                    elif words[:2] == ["UNITS", "DISTANCE"]:
                        self.units = float(words[3])
                    continue
                if stripped == f"END {section}":
                    section = None
                    continue

                # Nets: only the connections ahead of the first '+' are kept
                if section == "NETS":
                    if stripped.startswith("- "):
                        name = stripped.split()[1]
                        connections = self.nets.setdefault(unescape(name), [])
                        stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                    elif connections is None:
                        continue
                    head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        if instance == "PIN":
                            connections.append((None, pin))
                            self.port_net[pin] = unescape(name)
                        else:
                            connections.append((unescape(instance), pin))
                    if len(head) > 1:
                        connections = None
                    continue

                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                item = " ".join(statement)
                statement = []
                words = item.split()
                if section == "COMPONENTS":
                    found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
                    if not found:
                        raise common.CheckError(f"{path}: {words[1]} is not placed")
                    self.cells[unescape(words[1])] = (words[2], int(found.group(1)) / self.units,
                                                       int(found.group(2)) / self.units, found.group(3))
                elif section == "PINS":
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
                    self.ports[words[1]] = direction.group(1) if direction else ""
        if not self.cells or not self.nets or not self.ports:
            raise common.CheckError(f"{path}: no components, pins or nets read")

        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance is not None:
                    self.pin_net[(instance, pin)] = net

    def digest(self):
        hasher = hashlib.sha256()
        with open(self.path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                hasher.update(block)
        return hasher.hexdigest()


def unescape(name):
    return name.replace("\\", "")


def lef_directions(paths):
    """Pin directions of every cell and macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(common.need_file(path, "LEF")) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def kit_lefs():
    platform = common.platform_dir()
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    return lefs + [platform / "lef" / f"{name}.lef" for name in common.MACROS]


def config_value(level, name):
    text = common.need_file(common.ROOT / "flow" / level / "config.mk", "level settings").read_text()
    found = re.search(rf"^\s*export\s+{name}\s*=\s*(.*?)\s*$", text, re.M)
    if not found:
        raise common.CheckError(f"flow/{level}/config.mk sets no {name}")
    return found.group(1)


def package_values():
    """Integer and code constants of scatter_pkg."""
    text = common.need_file(common.ROOT / "rtl" / "common" / "scatter_pkg.sv", "package").read_text()
    values = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    for name, width, base, digits in re.findall(
            r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*(\d+)'([bhd])([0-9a-fA-F_]+)\s*;", text):
        values[name] = (int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base]), int(width))
    return values


class Tracer:
    """Scan paths of one level, followed back from a net to the port that feeds it."""

    def __init__(self, layout, directions, block_ports=None):
        self.layout = layout
        self.directions = directions
        self.block_ports = block_ports or {}

    def is_output(self, instance, pin):
        if instance is None:
            return False
        master = self.layout.cells[instance][0]
        if master == BLOCK:
            return self.block_ports.get(pin) == "OUTPUT"
        if master not in self.directions:
            raise common.CheckError(f"no LEF view of {master} ({instance})")
        return self.directions[master].get(pin) == "OUTPUT"

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                   if (instance is None and self.layout.ports.get(pin) == "INPUT") or self.is_output(instance, pin)]
        if len(drivers) != 1:
            raise common.CheckError(f"{self.layout.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def trace(self, port, stage_pattern=None):
        """Steps from the input port to an output port, in shift order.

        Each step is (kind, instance, master, inverts), where kind is scan_flop,
        input_stage, lockup, repeater or block; a block step names the slice pin
        scan_out[k] that the path leaves by.
        """
        if port not in self.layout.port_net:
            raise common.CheckError(f"{self.layout.path}: no net on port {port}")
        net = self.layout.port_net[port]
        steps = []
        seen = set()
        while True:
            instance, pin = self.driver(net)
            if instance is None:
                steps.reverse()
                return pin, steps
            if instance in seen:
                raise common.CheckError(f"the path to {port} loops at {instance}")
            seen.add(instance)
            master = self.layout.cells[instance][0]
            if master == BLOCK:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise common.CheckError(f"the path to {port} leaves {instance} by {pin}")
                steps.append(("block", instance, pin, 0))
                data_pin = f"scan_in[{match.group(1)}]"
            elif master.startswith(SCAN_FLOP) and pin == "QN":
                steps.append(("scan_flop", instance, master, 1))
                data_pin = "SI"
            elif master.startswith(LOCKUP) and pin == "Q":
                steps.append(("lockup", instance, master, 0))
                data_pin = "D"
            elif master.startswith(INPUT_STAGE) and pin == "QN" and stage_pattern and re.fullmatch(stage_pattern, instance):
                steps.append(("input_stage", instance, master, 1))
                data_pin = "D"
            elif master.startswith(common.REPEATERS) and pin == "Y":
                steps.append(("repeater", instance, master, int(master.startswith(common.INVERTERS))))
                data_pin = "A"
            else:
                raise common.CheckError(f"the path to {port} meets {instance} ({master}, pin {pin})")
            net = self.layout.pin_net.get((instance, data_pin))
            if net is None:
                raise common.CheckError(f"{instance} has no net on {data_pin}")


def chain_record(layout, start, end, steps, expand=None):
    """A chain as test engineering gets it: registers in shift order, each with
    its inversion from scan_in, and the lockup latches marked."""
    elements = []
    inversions = 0
    for kind, instance, master, inverts in steps:
        if kind == "block":
            inner = expand(instance, master)
            for element in inner["elements"]:
                element = dict(element)
                element["inversion"] = (element["inversion"] + inversions) % 2
                elements.append(element)
            inversions += inner["inverted"]
            continue
        if kind != "repeater":
            _, x, y, _ = layout.cells[instance]
            elements.append({"kind": kind, "instance": instance, "cell": master,
                             "inversion": inversions % 2, "x": round(x, 3), "y": round(y, 3)})
        inversions += inverts
    position = 0
    for element in elements:
        if element["kind"] != "lockup":
            element["position"] = position
            position += 1
    return {
        "scan_in": start,
        "scan_out": end,
        "length": position,
        "scan_flops": sum(element["kind"] == "scan_flop" for element in elements),
        "inverted": inversions % 2,
        "lockups": [element["instance"] for element in elements if element["kind"] == "lockup"],
        "elements": elements,
    }


def flow_description(level):
    """The chain description that the level's stitching stage wrote."""
    stage = config_value(level, "SCAN_STITCH_STAGE")
    return common.ROOT / "build" / level / stage / "scan_chains.json"


def compare_with_flow(chains, path):
    """Every chain's flops, lockup and input stage must be the flow's, in its order."""
    data = json.loads(common.need_file(path, "chain description").read_text())
    described = {entry["scan_in"]: entry for entry in data["chains"]}
    problems = []
    for chain in chains:
        entry = described.pop(chain["scan_in"], None)
        if entry is None:
            problems.append(f"{chain['scan_in']} is not in {path}")
            continue
        flops = [e["instance"] for e in chain["elements"] if e["kind"] == "scan_flop"]
        expected = [unescape(f["flop"]) for f in entry["flops"]]
        if flops != expected:
            first = next((i for i, pair in enumerate(zip(flops, expected)) if pair[0] != pair[1]),
                         min(len(flops), len(expected)))
            problems.append(f"{chain['scan_in']}: {len(flops)} flops in the layout and {len(expected)} described, "
                            f"apart from position {first}")
        if chain["lockups"] != [unescape(entry["lockup"])]:
            problems.append(f"{chain['scan_in']}: lockups {chain['lockups']} where {entry['lockup']} is described")
        stages = [e["instance"] for e in chain["elements"] if e["kind"] == "input_stage"]
        if stages != ([unescape(entry["input_stage"])] if "input_stage" in entry else []):
            problems.append(f"{chain['scan_in']}: input stage {stages} where {entry.get('input_stage')} is described")
        if entry["scan_out"] != chain["scan_out"]:
            problems.append(f"{chain['scan_in']} ends on {chain['scan_out']}, described as {entry['scan_out']}")
    for name in described:
        problems.append(f"{name} is described but not traced")
    return problems


def slice_chains(layout, directions, count):
    tracer = Tracer(layout, directions)
    chains = []
    for bit in range(count):
        start, steps = tracer.trace(f"scan_out[{bit}]")
        if start != f"scan_in[{bit}]":
            raise common.CheckError(f"slice scan_out[{bit}] is fed from {start}")
        chains.append(chain_record(layout, start, f"scan_out[{bit}]", steps))
    return chains


def engine_chains(layout, directions, block_ports, slice_table, values):
    tracer = Tracer(layout, directions, block_ports)
    stage_pattern = re.escape(config_value(TOP, "SCAN_INPUT_STAGE").rstrip("*")) + ".*"
    slice_count = values["SLICES"]
    per_slice = values["SLICE_SCAN_CHAINS"]
    total = slice_count * per_slice + values["TOP_SCAN_CHAINS"]
    used = set()

    def expand(instance, pin):
        index = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
        used.add((instance, index))
        inner = slice_table[index]
        elements = [dict(e, instance=f"{instance}/{e['instance']}") for e in inner["elements"]]
        origin = layout.cells[instance]
        if origin[3] != "N":
            raise common.CheckError(f"{instance} is placed {origin[3]}; only N is mapped into top coordinates")
        for element in elements:
            element["x"] = round(element["x"] + origin[1], 3)
            element["y"] = round(element["y"] + origin[2], 3)
        return {"elements": elements, "inverted": inner["inverted"]}

    chains = []
    problems = []
    for bit in range(total):
        start, steps = tracer.trace(f"scan_out[{bit}]", stage_pattern)
        if start != f"scan_in[{bit}]":
            problems.append(f"scan_out[{bit}] is fed from {start}")
        blocks = [(instance, pin) for kind, instance, pin, _ in steps if kind == "block"]
        chain = chain_record(layout, start, f"scan_out[{bit}]", steps, expand)
        if bit < slice_count * per_slice:
            expected = (f"u_slice{bit // per_slice}", f"scan_out[{bit % per_slice}]")
            if blocks != [expected]:
                problems.append(f"scan_out[{bit}] runs through {blocks}, not {expected}")
            else:
                chain["slice"] = expected[0]
                chain["slice_chain"] = bit % per_slice
        elif blocks:
            problems.append(f"the top's chain scan_out[{bit}] runs through {blocks}")
        stages = [e for e in chain["elements"] if e["kind"] == "input_stage"]
        if len(stages) != 1 or chain["elements"][0] is not stages[0]:
            problems.append(f"scan_out[{bit}] does not start at one input stage register")
        # A slice chain enters the slice through a lockup latch behind the input stage
        entry = chain["elements"][1] if len(chain["elements"]) > 1 else {}
        entered = entry.get("kind") == "lockup" and "/" not in entry.get("instance", "/")
        if bit < slice_count * per_slice and not entered:
            problems.append(f"scan_out[{bit}] enters its slice without a lockup latch behind the input stage")
        if bit >= slice_count * per_slice and entered:
            problems.append(f"the top's chain scan_out[{bit}] has a lockup latch behind its input stage")
        chains.append(chain)
    for instance in (f"u_slice{s}" for s in range(slice_count)):
        missing = [k for k in range(per_slice) if (instance, k) not in used]
        if missing:
            problems.append(f"{instance} chains {missing} reach no engine port")
    return chains, problems


def coverage_problems(layout, chains, level):
    """Every scan flop of the level in exactly one chain."""
    listed = [e["instance"] for chain in chains for e in chain["elements"]
              if e["kind"] == "scan_flop" and "/" not in e["instance"]]
    flops = {name for name, cell in layout.cells.items() if cell[0].startswith(SCAN_FLOP)}
    problems = []
    if len(listed) != len(set(listed)):
        problems.append(f"{level}: {len(listed) - len(set(listed))} flops stand in two chains")
    if set(listed) != flops:
        left = sorted(flops - set(listed))
        extra = sorted(set(listed) - flops)
        problems.append(f"{level}: {len(left)} scan flops in no chain, {len(extra)} listed that are not scan flops")
    return problems


def rtl_text(*parts):
    return common.need_file(common.ROOT.joinpath("rtl", *parts), "RTL").read_text()


def bist_map(slice_layout, engine_layout, values):
    """The TAP's instructions and MBIST_STATUS, with the macro behind every fail flag."""
    ir_bits = values["IR_W"]
    slices = values["SLICES"]
    macros = values["SLICE_MACROS"]

    # Macro order within a slice: the wrapper on bist_mismatch[m]
    wrappers = {}
    for _, instance, body in re.findall(r"^\s*(sram_\w+)\s+(u_\w+)\s*\((.*?)\);", rtl_text("slice", "scatter_slice.sv"), re.S | re.M):
        found = re.search(r"\.bist_mismatch\s*\(\s*bist_mismatch\[(\d+)\]\s*\)", body)
        if found:
            wrappers[int(found.group(1))] = instance
    if sorted(wrappers) != list(range(macros)):
        raise common.CheckError(f"scatter_slice drives bist_mismatch bits {sorted(wrappers)}, not 0 to {macros - 1}")

    # Slice order: the slice on each field of slice_bist_fail and slice_bist_done
    instances = re.findall(r"^\s*scatter_slice\s+(u_slice\d+)\s*\((.*?)\);", rtl_text("top", "scatter_engine.sv"), re.S | re.M)
    if len(instances) != slices:
        raise common.CheckError(f"scatter_engine holds {len(instances)} slices, not {slices}")
    for instance, body in instances:
        index = int(instance[len("u_slice"):])
        fail = re.search(r"\.bist_fail\s*\(\s*slice_bist_fail\[(\d+):(\d+)\]\s*\)", body)
        done = re.search(r"\.bist_done\s*\(\s*slice_bist_done\[(\d+)\]\s*\)", body)
        if not (fail and done) or (int(fail.group(1)), int(fail.group(2)), int(done.group(1))) != (
                macros * index + macros - 1, macros * index, index):
            raise common.CheckError(f"{instance} does not drive done bit {index} and fail bits "
                                    f"{macros * index + macros - 1}:{macros * index}")
    if not re.search(r"assign\s+mbist_status\s*=\s*\{\s*fail_q\s*,\s*done_q\s*\}\s*;", rtl_text("top", "mbist_top.sv")):
        raise common.CheckError("mbist_top no longer assigns mbist_status as {fail_q, done_q}")
    capture = re.search(r"localparam\s+logic\s*\[[^\]]*\]\s*IR_CAPTURE\s*=\s*\d+'b([01]+)\s*;", rtl_text("top", "jtag_tap.sv"))
    if not capture:
        raise common.CheckError("jtag_tap sets no IR_CAPTURE")

    # Macros of the slice layout and slices of the engine layout
    placed = {name: cell for name, cell in slice_layout.cells.items() if cell[0] in common.MACROS}
    if len(placed) != macros:
        raise common.CheckError(f"the slice layout holds {len(placed)} macros, not {macros}")
    blocks = {name: cell for name, cell in engine_layout.cells.items() if cell[0] == BLOCK}
    if sorted(blocks) != [f"u_slice{s}" for s in range(slices)]:
        raise common.CheckError(f"the engine layout holds the slices {sorted(blocks)}")

    fields = [{"bit": s, "flag": "done", "slice": f"u_slice{s}"} for s in range(slices)]
    for s in range(slices):
        block = blocks[f"u_slice{s}"]
        for m in range(macros):
            macro = f"{wrappers[m]}.u_macro"
            if macro not in placed:
                raise common.CheckError(f"the slice layout has no {macro}")
            cell, x, y, _ = placed[macro]
            words, width = (int(n) for n in re.search(r"(\d+)x(\d+)$", cell).groups())
            fields.append({"bit": slices + macros * s + m, "flag": "fail", "slice": f"u_slice{s}",
                           "macro_index": m, "wrapper": wrappers[m], "macro": f"u_slice{s}/{macro}",
                           "cell": cell, "words": words, "word_bits": width,
                           "x": round(block[1] + x, 3), "y": round(block[2] + y, 3)})

    idcode, idcode_bits = values["IDCODE_VALUE"]

    def code(name):
        value, width = values[name]
        if width != ir_bits:
            raise common.CheckError(f"{name} is {width} bits, the instruction register {ir_bits}")
        return format(value, f"0{ir_bits}b")

    status_bits = slices * (macros + 1)
    return {
        "instruction_bits": ir_bits,
        "instruction_capture": capture.group(1),
        "instruction_after_reset": "IDCODE",
        "instructions": [
            {"name": "IDCODE", "code": code("IR_IDCODE"), "register": "IDCODE", "bits": idcode_bits,
             "capture": f"{idcode:0{idcode_bits // 4}x}"},
            {"name": "MBIST_RUN", "code": code("IR_MBIST_RUN"), "register": "BYPASS", "bits": 1, "capture": "0"},
            {"name": "MBIST_STATUS", "code": code("IR_MBIST_STATUS"), "register": "MBIST_STATUS",
             "bits": status_bits, "capture": "status"},
            {"name": "BYPASS", "code": code("IR_BYPASS"), "register": "BYPASS", "bits": 1, "capture": "0"},
        ],
        "other_codes": "BYPASS",
        "idcode": {"value": f"{idcode:08x}", "version": idcode >> 28, "part_number": f"{idcode >> 12 & 0xffff:04x}",
                   "manufacturer": f"{idcode >> 1 & 0x7ff:03x}", "bit0": idcode & 1},
        "status": {"bits": status_bits, "first_out": "bit 0", "fields": fields},
    }


def flat(value):
    if isinstance(value, dict):
        return all(flat(item) and not isinstance(item, dict) for item in value.values())
    if isinstance(value, list):
        return all(not isinstance(item, (dict, list)) for item in value)
    return True


def dump(value, depth=0):
    """JSON with every flat record on one line, so that a chain lists one element a line."""
    if depth and flat(value):
        return json.dumps(value)
    pad = " " * (depth + 1)
    if isinstance(value, dict):
        items = [f"{pad}{json.dumps(key)}: {dump(item, depth + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + " " * depth + "}"
    if isinstance(value, list):
        return "[\n" + ",\n".join(pad + dump(item, depth + 1) for item in value) + "\n" + " " * depth + "]"
    return json.dumps(value)


def write_json(path, data):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(dump(data) + "\n")
    print(f"wrote {path}")


def shown(path):
    """A path as the repository names it, where it lies inside the checkout."""
    relative = os.path.relpath(os.path.abspath(path), common.ROOT)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="scan chain order and BIST register map from the final layouts")
    parser.add_argument("--slice-def", default=str(common.ROOT / "build" / BLOCK / "final" / "final.def"))
    parser.add_argument("--engine-def", default=str(common.ROOT / "build" / TOP / "final" / "final.def"))
    parser.add_argument("--slice-chains", help=f"the flow's chain description of the slice (default: its stitching stage's)")
    parser.add_argument("--engine-chains", help=f"the flow's chain description of the top (default: its stitching stage's)")
    parser.add_argument("--slice-only", action="store_true", help="the slice's chains alone, for a stage before the top's")
    parser.add_argument("--out", default=str(common.ROOT / "build" / "handoff" / "test"))
    args = parser.parse_args()

    def body():
        values = package_values()
        directions = lef_directions(kit_lefs())
        out = Path(args.out)
        problems = []

        # Slice
        slice_layout = Layout(args.slice_def)
        slice_description = Path(args.slice_chains or flow_description(BLOCK))
        chains = slice_chains(slice_layout, directions, values["SLICE_SCAN_CHAINS"])
        problems += compare_with_flow(chains, slice_description)
        problems += coverage_problems(slice_layout, chains, BLOCK)
        slice_file = {
            "design": BLOCK, "generated_by": GENERATOR, "layout": shown(args.slice_def),
            "layout_sha256": slice_layout.digest(), "checked_against": shown(slice_description),
            "units": "um", "chains": chains,
        }
        report(BLOCK, chains)
        if args.slice_only:
            for problem in problems:
                print(f"test_descriptions: {problem}")
            if not problems:
                write_json(out / f"{BLOCK}_chains.json", slice_file)
            return not problems

        # Engine, with each slice's chains inside its own
        engine_layout = Layout(args.engine_def)
        engine_description = Path(args.engine_chains or flow_description(TOP))
        block_ports = slice_layout.ports
        chains, found = engine_chains(engine_layout, directions, block_ports, slice_file["chains"], values)
        problems += found
        top_chains = [c for c in chains if "slice" not in c]
        problems += compare_with_flow(top_chains, engine_description)
        problems += coverage_problems(engine_layout, chains, TOP)
        engine_file = {
            "design": TOP, "generated_by": GENERATOR, "layout": shown(args.engine_def),
            "layout_sha256": engine_layout.digest(), "block_layout": shown(args.slice_def),
            "block_layout_sha256": slice_file["layout_sha256"], "checked_against": shown(engine_description),
            "hierarchy_separator": "/", "units": "um", "chains": chains,
        }
        report(TOP, chains)

        registers = bist_map(slice_layout, engine_layout, values)
        registers = {"design": TOP, "generated_by": GENERATOR, "layout": shown(args.engine_def),
                     "block_layout": shown(args.slice_def), **registers}
        print(f"bist_map instructions {len(registers['instructions'])} status_bits {registers['status']['bits']} "
              f"macros {sum(f['flag'] == 'fail' for f in registers['status']['fields'])}")

        for problem in problems:
            print(f"test_descriptions: {problem}")
        if problems:
            return False
        write_json(out / f"{BLOCK}_chains.json", slice_file)
        write_json(out / f"{TOP}_chains.json", engine_file)
        write_json(out / "bist_registers.json", registers)
        return True

    common.main_guard("test_descriptions", body)


def report(level, chains):
    lengths = [chain["length"] for chain in chains]
    flops = sum(chain["scan_flops"] for chain in chains)
    print(f"chains {level} {len(chains)} scan_flops {flops} length {min(lengths)} to {max(lengths)} "
          f"inverted {sum(chain['inverted'] for chain in chains)}")


if __name__ == "__main__":
    main()
