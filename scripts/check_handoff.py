#!/usr/bin/env python3
# Reading of the hand-off views of both levels, each in fresh router sessions

import argparse
import re
from pathlib import Path

import sim_common as common

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "TT", "FF")
SLICES = 6
MESSAGE = re.compile(r"\[(WARNING|ERROR) \w+-\d+\]|^Error|^Warning")
FIGURES = ("worst slack max", "worst slack min", "tns max", "tns min")

# Warnings that the kit's own views and the design's known features give,
# each told by the objects that it names and the steps where it may stand.
# The macros have one typical Liberty, read once for each corner; the kit's FF
# Liberty gives each two-input XOR and XNOR cell six timing groups against the
# linked cell's four, and the timer names such an arc where it first times it;
# fill, decap and tap cells have no Liberty. The engine's 64 byte enables are
# constant, since every host write is a whole line, so its Liberty has no arc
# to them.
KNOWN = (
    (("kit",), r"/(fakeram7|fakeregfile)_\w+\.lib\b"),
    (("kit", "link", "spef", "sdc", "timing"), r"asap7sc7p5t_SIMPLE_RVT_FF_nldm_\w+/X(N)?OR2(x1|x2|xp5)_ASAP7_75t_R\b"),
    (("link",), r"\b(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)\b"),
    (("liberty",), r"\bhost_wr_be\[\d+\]"),
)

# At the top, a mode that holds scan_en or rst_n constant holds pins of the
# slice's timing model, which was written in the flow's own mode, so what
# those pins switch inside the slice is not seen there (flat timing sees it).
# A warning that names slice pins is known only when all are such pins.
HELD_SLICE_PINS = ("scan_en", "rst_n")


def known(step, line):
    if any(step in steps and re.search(pattern, line) for steps, pattern in KNOWN):
        return True
    held = re.findall(r"\bu_slice\d/(\w+)", line)
    return step in ("sdc", "timing") and bool(held) and all(pin in HELD_SLICE_PINS for pin in held)


def handoff_files(folder, level):
    names = [f"{level}.{suffix}" for suffix in ("odb", "def", "gds", "lef", "v", "spef")]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [common.need_file(folder / level / name, f"hand-off view {name}") for name in names]


def session(folder, level, kind, log, mode=""):
    """One router session of check_handoff.tcl: its lines and its messages outside KNOWN, by step."""
    # The hand-off's own slice abstract, not the build's
    tech_lef, *kit_lefs = (common.need_file(lef, "kit LEF") for lef in common.kit_lefs(block=False))
    env = {
        "HANDOFF_LEVEL": level,
        "HANDOFF_DIR": str(folder / level),
        "HANDOFF_SLICE_DIR": str(folder / "scatter_slice"),
        "HANDOFF_SESSION": kind,
        "HANDOFF_MODE": mode,
        "HANDOFF_TECH_LEF": str(tech_lef),
        "HANDOFF_KIT_LEFS": " ".join(str(lef) for lef in kit_lefs),
    }
    for corner in CORNERS:
        env[f"HANDOFF_KIT_LIBS_{corner}"] = " ".join(str(lib) for lib in common.corner_libs(corner))
    script = common.ROOT / "scripts" / "check_handoff.tcl"
    code, text = common.run(common.tool_command("PNR") + [str(script)], log, env=env)
    steps = {}
    messages = {}
    step = "start"
    for line in text.splitlines():
        found = re.match(r"handoff: step (\w+)", line)
        if found:
            step = found.group(1)
            continue
        steps.setdefault(step, []).append(line)
        message = MESSAGE.search(line)
        if message and not known(step, line):
            messages.setdefault(step, []).append(line.strip())
    if code != 0 or step != "done":
        raise common.CheckError(f"{level} {kind} {mode}: the session ended with code {code} in step {step}, see {log}")
    return steps, messages


def judged(line, ok, messages, steps, faults=()):
    """Prints a result line, the first faults and the session's messages from the given steps, which it takes
    off; returns whether all is in order."""
    found = [message for step in steps for message in messages.pop(step, [])]
    ok = ok and not found
    print(f"{line} messages {len(found)} {'ok' if ok else 'FAIL'}")
    for fault in list(faults)[:10] + found[:10]:
        print(f"  {fault}")
    return ok


def words(steps, step, tag):
    return [line.split()[1:] for line in steps.get(step, []) if line.startswith(tag + " ")]


def figures(text):
    found = {}
    for name in FIGURES:
        match = re.search(rf"^{name} (\S+)$", text, re.M)
        if match:
            found[name] = float(match.group(1))
    return found


def read_views(folder, level, logs):
    """The abstract's pins against each corner's Liberty; returns the abstract's signal pins."""
    steps, messages = session(folder, level, "views", logs / "read_views.log")
    rows = words(steps, "abstract", "lef_pin")
    pins = {name: direction for name, direction, use in rows if use not in ("power", "ground")}
    supplies = [name for name, direction, use in rows if use in ("power", "ground")]
    good = judged(f"handoff {level} lef: signal_pins {len(pins)} supply_pins {len(supplies)}", bool(pins),
                  messages, ("tech", "abstract"))
    for corner in CORNERS:
        liberty = {name: direction for found, name, direction in words(steps, "liberty", "lib_pin") if found == corner}
        missing = sorted(set(pins) - set(liberty))
        extra = sorted(set(liberty) - set(pins))
        turned = sorted(name for name in set(pins) & set(liberty) if pins[name] != liberty[name])
        good &= judged(f"handoff {level} {corner}: liberty_pins {len(liberty)} missing {len(missing)} "
                       f"extra {len(extra)} direction {len(turned)}",
                       bool(liberty) and not missing and not extra and not turned,
                       messages, ("liberty",) if corner == CORNERS[-1] else (),
                       [f"{name}: lef {pins.get(name, '-')} liberty {liberty.get(name, '-')}"
                        for name in missing + extra + turned])
    good &= judged(f"handoff {level} views other:", True, messages, list(messages))
    return pins, good


def read_slices(level, steps, messages):
    """Each slice copy: every signal pin on a net, inputs driven once, outputs the only driver."""
    rows = words(steps, "slices", "slice_pin")
    copies = sorted({row[0] for row in rows})
    good = judged(f"handoff {level} slices: copies {len(copies)} ({' '.join(copies)})", len(copies) == SLICES,
                  messages, ("slices",))
    for copy in copies:
        pins = [row for row in rows if row[0] == copy]
        open_pins = [row[1] for row in pins if row[3] == "-"]
        undriven = [row[1] for row in pins if row[2] == "input" and row[3] != "-" and int(row[4]) != 1]
        shared = [row[1] for row in pins if row[2] == "output" and row[3] != "-" and int(row[4]) != 1]
        good &= judged(f"handoff {level} {copy}: pins {len(pins)} open {len(open_pins)} "
                       f"inputs_not_driven_once {len(undriven)} outputs_with_other_drivers {len(shared)}",
                       not open_pins and not undriven and not shared, messages, (),
                       [f"{copy}/{name}" for name in open_pins + undriven + shared])
    return good


def read_mode(folder, level, mode, pins, logs):
    """Netlist against the abstract, the slice copies at the top, the SPEF and one mode's constraints."""
    steps, messages = session(folder, level, "mode", logs / f"read_{mode}.log", mode)

    ports = {name: direction for name, direction in words(steps, "link", "port")}
    missing = sorted(set(pins) - set(ports))
    extra = sorted(set(ports) - set(pins))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    good = judged(f"handoff {level} {mode} netlist: ports {len(ports)} missing {len(missing)} extra {len(extra)} "
                  f"direction {len(turned)}", bool(ports) and not missing and not extra and not turned,
                  messages, ("tech", "kit", "link"),
                  [f"{name}: lef {pins.get(name, '-')} netlist {ports.get(name, '-')}" for name in missing + extra + turned])

    # The same netlist in every mode, so its slice copies are judged once
    if level == "scatter_engine" and mode == MODES[0]:
        good &= read_slices(level, steps, messages)

    annotation = "\n".join(steps.get("spef", []))
    bare = re.search(r"Found (\d+) unannotated drivers", annotation)
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
    listed = words(steps, "spef", "unannotated")
    loaded = [name for name, loads in listed if int(loads) > 0]
    good &= judged(f"handoff {level} {mode} spef: unannotated_drivers {bare.group(1) if bare else '?'} "
                   f"with_load {len(loaded)} partial {partial.group(1) if partial else '?'}",
                   bool(bare and partial) and len(listed) == int(bare.group(1)) and not loaded
                   and int(partial.group(1)) == 0, messages, ("spef",), loaded)

    # The written constraints on the netlist must time as the mode's own
    # constraints did on the database when they were written.
    read = figures("\n".join(steps.get("timing", [])))
    writer_log = logs / f"{mode}.log"
    written = figures(writer_log.read_text(errors="replace")) if writer_log.is_file() else {}
    shown = " ".join(f"{name.replace(' ', '_')} {read.get(name, float('nan')):.4f}/{written.get(name, float('nan')):.4f}"
                     for name in FIGURES)
    good &= judged(f"handoff {level} {mode} sdc: read/written {shown}",
                   len(read) == len(FIGURES) and len(written) == len(FIGURES)
                   and all(abs(read[name] - written[name]) < 0.01 for name in FIGURES),
                   messages, ("sdc", "timing"))
    good &= judged(f"handoff {level} {mode} other:", True, messages, list(messages))
    return good


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views of both levels")
    parser.add_argument("--dir", default=str(common.ROOT / "build" / "handoff"), help="hand-off folder")
    parser.add_argument("--levels", nargs="+", choices=common.LEVELS, default=list(common.LEVELS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    args = parser.parse_args()

    def body():
        folder = Path(args.dir).resolve()
        passed = True
        for level in args.levels:
            handoff_files(folder, level)
            if level == "scatter_engine":
                handoff_files(folder, "scatter_slice")
            logs = folder / "logs" / level
            logs.mkdir(parents=True, exist_ok=True)
            pins, good = read_views(folder, level, logs)
            passed &= good
            for mode in args.modes:
                passed &= read_mode(folder, level, mode, pins, logs)
        return passed

    common.main_guard("check_handoff", body)


if __name__ == "__main__":
    main()
