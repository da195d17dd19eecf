#!/usr/bin/env python3
"""Equivalence of a level's last layout netlist with its RTL, by eqcheck."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LEF_DIR = os.path.join(PLATFORM, "lef")
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_64x256"]

LEVELS = {
    "scatter_slice": {
        "sources": ["slice/*.sv"],
        "boxes": MACROS,
        "block_lefs": [],
        "clocks": ["clk"],
    },
    "scatter_engine": {
        "sources": ["top/*.sv", "slice/scatter_slice.sv"],
        "boxes": ["scatter_slice"],
        "block_lefs": ["build/scatter_slice/views/scatter_slice.lef"],
        "clocks": ["clk", "tck"],
    },
}

# Scan inputs held in functional mode. test_mode would also hand the flops'
# resets straight to rst_n, past the synchronizers.
CONSTANTS = {"scan_en": 0, "test_mode": 0}

# Ports that the RTL ties low and the layout drives from the chains
SCAN_OUTPUTS = "scan_out"

# Lockup latches where the top's input stages enter the slices' chains
ENTRY_LOCKUPS = "scan_lockup_entry_*"

# A netlist without the scan outputs. It loses every cell that served only
# those outputs (lockup latches, the buffers behind them, the tie cells of the
# synthesized netlist), and the cells without outputs (taps, fill), which hold
# no logic.
NETLIST_TCL = r"""
if {[info exists ::env(EQUIV_DB)]} {
  read_db $::env(EQUIV_DB)
  write_verilog $::env(EQUIV_FULL)
} else {
  foreach lef $::env(EQUIV_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(EQUIV_VERILOG)
  link_design $::env(EQUIV_TOP)
}
set block [ord::get_db_block]

# The flow marks its port buffers dont_touch; this scratch copy is only written
# out as a netlist, so the marks are lifted before cells are removed.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

proc unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc drop_cone {net} {
  if {![unread $net]} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && ![unread $other]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "equiv: removed [$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_cone $input
  }
}

# Scan outputs
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match "$::env(EQUIV_REMOVE)\\\[*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  incr ports
  if {$net ne "NULL"} {
    drop_cone $net
  }
}
if {$ports == 0} {
  error "equiv: no port $::env(EQUIV_REMOVE)"
}
puts "equiv: removed $ports bits of $::env(EQUIV_REMOVE)"

# Lockup latches into the blocks' chains
# Each feeds only a block's scan input, which scan_en, held low here,
# deselects, so the latch is taken out and its input joined to its loads. The
# netlist scan simulation shifts through it.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match $::env(EQUIV_ENTRY_LOCKUPS) [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbNet_destroy $output
  incr bypassed
}
puts "equiv: bypassed $bypassed lockup latches into the blocks' chains"

# Physical cells
set physical 0
foreach inst [$block getInsts] {
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set drives 1
    }
  }
  if {!$drives} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "equiv: removed $physical cells without outputs"

write_verilog $::env(EQUIV_OUT)
"""


OUTCOMES = {0: "equal", 1: "not equal", 2: "no answer", 3: "netlist refused", 4: "job refused"}


def fail(level, message):
    print(f"equiv: {level}: FAIL {message}")
    sys.exit(1)


def run(level, command, log, cwd=None, env=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode
    if status != 0 and command[0] != "eqcheck":
        fail(level, f"{command[0]} exit {status}, see {log}")
    return status


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prove(level, work, name, lines):
    """Runs one eqcheck job in work, with its inputs in work/in."""
    lines = lines + [f"report_json: '{name}.json'", f"log_file: '{name}.log'"]
    with open(os.path.join(work, f"{name}.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")
    start = time.monotonic()
    status = run(level, ["eqcheck", "--config", f"{name}.yaml"], os.path.join(work, f"{name}.out"), cwd=work)
    elapsed = time.monotonic() - start
    report = {}
    try:
        with open(os.path.join(work, f"{name}.json")) as file:
            report = json.load(file)
    except (OSError, ValueError):
        pass
    memory = report.get("resources", {}).get("peak_rss_mb", 0) / 1024
    outcome = OUTCOMES.get(status, f"not run (exit {status})")
    summary = f"{name}: {outcome}, {elapsed:.0f} s, {memory:.1f} GB"
    print(f"equiv: {level}: {summary}")
    if status != 0:
        for line in open(os.path.join(work, f"{name}.out"), errors="replace"):
            if "Verdict" in line or "diagnosis" in line:
                print(line.rstrip()[:600])
    for assumption in report.get("assumes", []):
        print(f"equiv: {level}: {name}: assumed {assumption}")
    return status, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--db", help="layout database, by default the placed one")
    parser.add_argument("--synth", help="synthesis folder, by default that of the level's flow")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--work", help="output folder, by default build/LEVEL/equiv")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=300, help="wall budget of each proof in seconds")
    parser.add_argument("--memory", type=int, default=8, help="memory budget of each proof in GB")
    args = parser.parse_args()
    level = args.level
    setting = LEVELS[level]

    # eqcheck refuses paths through a link (build/ is one) and inputs in the
    # folder that it runs in, so it runs in the real folder with inputs below.
    work = os.path.realpath(args.work or os.path.join("build", level, "equiv"))
    inputs = os.path.join(work, "in")
    db = os.path.realpath(args.db or os.path.join("build", level, "place", "placed.odb"))
    synth = os.path.realpath(args.synth or os.path.join("build", level, "synth"))
    for path in [db, os.path.join(synth, "synth.v")] + setting["block_lefs"]:
        if not os.path.isfile(path):
            fail(level, f"{path} is missing")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Netlists without the scan outputs, from the layout and from synthesis
    script = os.path.join(work, "netlist.tcl")
    with open(script, "w") as out:
        out.write(NETLIST_TCL)
    pnr = ["laypnr", "-threads", "1", "-no_splash", "-exit", script]
    env = dict(os.environ, EQUIV_REMOVE=SCAN_OUTPUTS, EQUIV_ENTRY_LOCKUPS=ENTRY_LOCKUPS, EQUIV_DB=db,
               EQUIV_FULL=os.path.join(work, "layout_full.v"), EQUIV_OUT=os.path.join(inputs, "layout.v"))
    run(level, pnr, os.path.join(work, "netlist_layout.log"), env=env)
    lefs = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(LEF_DIR, f"{macro}.lef") for macro in MACROS]
    lefs += [os.path.realpath(lef) for lef in setting["block_lefs"]]
    env = dict(os.environ, EQUIV_REMOVE=SCAN_OUTPUTS, EQUIV_ENTRY_LOCKUPS=ENTRY_LOCKUPS, EQUIV_LEFS=" ".join(lefs), EQUIV_TOP=level,
               EQUIV_VERILOG=os.path.join(synth, "synth.v"), EQUIV_OUT=os.path.join(inputs, "synth.v"))
    run(level, pnr, os.path.join(work, "netlist_synth.log"), env=env)

    # Reference from the RTL
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            libraries += glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
    if len(libraries) != 15:
        fail(level, f"found {len(libraries)} of the 15 cell libraries in {LIB_DIR}")
    libraries += [os.path.join(LIB_DIR, f"{macro}.lib") for macro in MACROS]

    package = os.path.join(args.rtl, "common", "scatter_pkg.sv")
    sources = [package] + [f for f in sorted(glob.glob(os.path.join(args.rtl, "common", "*.sv"))) if f != package]
    for pattern in setting["sources"]:
        sources += sorted(glob.glob(os.path.join(args.rtl, pattern)))
    command = ["gatesyn", "ref", "--top", level, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--remove-port", SCAN_OUTPUTS]
    for library in libraries:
        command += ["--lib", library]
    for box in setting["boxes"]:
        command += ["--blackbox", box]
    run(level, command + sources, os.path.join(work, "ref.log"))

    # Settings of both proofs
    # The control rule is off at both levels. The top has two clocks, where it
    # cannot apply, and on the placed slice it saw a possible pulse at the data
    # pin of u_data_hi.check_ready that kept the search from any answer.
    # Glitches on clocks and resets and the clk to tck crossings are left to
    # timing and to sign-off's crossing check.
    common = [
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(libraries)}",
        "control_rule: off",
        f"clock: {quoted(setting['clocks'])}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items()) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
    ]

    # RTL against the synthesized netlist
    # The RTL leaves some values open (case items with no default, selects
    # that no item takes), which synthesis fills as it likes.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
    ] + common
    stages = os.path.join(synth, "stages")
    if os.path.isfile(os.path.join(stages, "hints.lec")):
        lines.append(f"hints: {quoted([stages])}")
    else:
        print(f"equiv: {level}: no synthesis stages in {stages}, the search goes without hints")
    synthesis_status, synthesis_summary = prove(level, work, "rtl_to_synth", lines)

    # Synthesized against layout netlist, register by register at the slice
    # A direct proof of the RTL against the placed top found no relation
    # between the registers in 13 minutes, where these two take seconds.
    # At the top, the scan input stage registers of its own chains drive only
    # scan_out in the synthesized netlist, which is taken off, and the chains'
    # first scan inputs in the layout, so they have no partner there; mode
    # settled leaves the registers unpaired and still proves every output.
    pairing = "mode: settled" if level == "scatter_engine" else "registers: paired"
    lines = [
        "input_paths:",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        "  - ['in/layout.v', 'in/ref.v.boxes']",
        pairing,
    ] + common
    layout_status, layout_summary = prove(level, work, "synth_to_layout", lines)

    if synthesis_status != 0 or layout_status != 0:
        fail(level, f"see {work}")
    result = f"equiv: {level}: PASS"
    print(result)
    with open(os.path.join(work, "result.txt"), "w") as out:
        out.write(f"{synthesis_summary}\n{layout_summary}\n{result}\n")


if __name__ == "__main__":
    main()
