#!/usr/bin/env python3
"""CI's check of the flow's last database of each level.

Fails on an illegal macro or cell, an unconnected supply pin or an unrouted
net, and on negative slack or a stage not reached that signoff/pending does
not list under this check's keys. Unconstrained endpoints and constraints
that match nothing are sign-off's early run, which CI runs on the same
database.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"

SESSION = r"""
source flow/common/load.tcl
read_db {database}
source flow/common/timing.tcl
puts "FLOW-CHECK begin"

# Placement legality, macros included
if {{[catch {{check_placement -verbose}} message]}} {{
  puts "FLOW-CHECK placement-error $message"
}}

# Supply pins left open
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {{
  foreach iterm [$inst getITerms] {{
    set type [[$iterm getMTerm] getSigType]
    if {{($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"}} {{
      incr open_supply
      if {{$open_supply <= 10}} {{
        puts "FLOW-CHECK open-supply [$inst getName]/[[$iterm getMTerm] getName]"
      }}
    }}
  }}
}}
puts "FLOW-CHECK open-supply-count $open_supply"

# Nets without wires, only once the stage has routed
set unrouted 0
if {{{routed}}} {{
  foreach net [[ord::get_db_block] getNets] {{
    if {{[$net isSpecial]}} {{
      continue
    }}
    if {{[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"}} {{
      incr unrouted
    }}
  }}
}}
puts "FLOW-CHECK unrouted-count $unrouted"

# Slack, only where the stage left no timing report of its own
if {{{timed}}} {{
  estimate_parasitics -placement
  puts "FLOW-CHECK setup [sta::format_time [sta::worst_slack_cmd max] 3]"
  puts "FLOW-CHECK hold [sta::format_time [sta::worst_slack_cmd min] 3]"
}}
puts "FLOW-CHECK end"
"""


def pending_keys():
    """Own keys of signoff/pending (those without a colon), with their reasons."""
    keys = {}
    if not PENDING.exists():
        return keys
    for line in PENDING.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            keys[key] = reason.strip()
    return keys


def last_stage(level):
    """The flow's last database of a level, and whether it is routed."""
    # A stage counts once make's target of it, the DEF, stands.
    for stage, name, routed in (("final", "final.odb", True), ("eco", "eco.odb", True), ("route", "routed.odb", True),
                                ("place", "placed.odb", False)):
        path = ROOT / "build" / level / stage / name
        if path.exists() and path.with_suffix(".def").exists():
            return stage, path, routed
    return None, None, False


# Stages whose own log holds their last timing report
SELF_TIMED = ("final", "place")

# The final stage's word for a layout that its extraction refused
NO_EXTRACTION = "final: no extraction"

# Where each routed stage's log gives its router violation count
VIOLATIONS = {"final": r"^final: (\d+) router violations", "eco": r"^eco: (\d+) router violations after",
              "route": r"Number of violations = (\d+)"}


def self_timed(database):
    """Whether the stage's own log holds its last timing report."""
    stage = database.parent.name
    if stage not in SELF_TIMED:
        return False
    return not (stage == "final" and NO_EXTRACTION in (database.parent / "final.log").read_text())


def run_session(level, database, routed, timed, log_path):
    env = level_env(level)
    command = env.get("PNR", "").strip()
    if not command:
        raise SystemExit("check_flow: tools/flow.mk gives no PNR command")
    script = log_path.with_suffix(".tcl")
    script.write_text(SESSION.format(database=database, routed=1 if routed else 0, timed=1 if timed else 0))
    env["CORNER"] = "SLOW"
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command) + [str(script)], cwd=ROOT, env=env,
                                stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, log_path.read_text()


def level_env(level):
    """The environment that the flow's stages run in, as make exports it."""
    rule = "flow-env: ; @env; echo PNR=$(PNR)"
    out = subprocess.run(["make", "--no-print-directory", "-f", "flow/common/stages.mk",
                          f"LEVEL={level}", "--eval", rule, "flow-env"],
                         cwd=ROOT, capture_output=True, text=True)
    if out.returncode != 0:
        raise SystemExit(f"check_flow: cannot read the flow settings of {level}:\n{out.stderr}")
    env = {}
    for line in out.stdout.splitlines():
        name, sep, value = line.partition("=")
        if sep and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            env[name] = value
    return env


def check_level(level, keys, work):
    misses = []
    stage, database, routed = last_stage(level)
    if database is None:
        return [f"{level}: no placed or routed database"]
    print(f"{level}: {stage} database {database.relative_to(ROOT)}")

    # A stage whose log holds its own timing is read; any other is timed here
    own_timing = self_timed(database)
    log_path = work / f"{level}.log"
    code, text = run_session(level, database, routed, not own_timing, log_path)
    if code != 0 or "FLOW-CHECK end" not in text:
        return [f"{level}: the timing session failed (exit {code}), see {log_path}"]
    body = text.split("FLOW-CHECK begin", 1)[-1]

    for line in body.splitlines():
        if line.startswith("FLOW-CHECK placement-error"):
            misses.append(f"{level}: illegal placement: {line.split(' ', 2)[2]}")

    open_supply = int(re.search(r"FLOW-CHECK open-supply-count (\d+)", body).group(1))
    if open_supply:
        misses.append(f"{level}: {open_supply} supply pins unconnected")

    unrouted = int(re.search(r"FLOW-CHECK unrouted-count (\d+)", body).group(1))
    if unrouted:
        misses.append(f"{level}: {unrouted} nets unrouted")

    # Listed misses: slack, router violations and a flow that stops short of routing.
    # The placement and final stages time themselves (estimated wires as the
    # flow sets them, or extracted wires at both corners), so their own last
    # report is read; a routed database without one, or a final stage whose
    # extraction kept no parasitics, is timed here on estimated wires.
    if own_timing:
        report = (database.parent / f"{stage}.log").read_text()
        patterns = [("setup", r"^wns max (\S+)"), ("hold", r"^worst slack min (\S+)")]
        found = {name: re.findall(pattern, report, re.M) for name, pattern in patterns}
        missing = [name for name, matches in found.items() if not matches]
        if missing:
            return misses + [f"{level}: the {stage} stage's report lacks {', '.join(missing)}"]
        setup = float(found["setup"][-1])
        hold = float(found["hold"][-1])
    else:
        setup = float(re.search(r"FLOW-CHECK setup (\S+)", body).group(1))
        hold = float(re.search(r"FLOW-CHECK hold (\S+)", body).group(1))
    violations = 0
    if stage in VIOLATIONS:
        counts = re.findall(VIOLATIONS[stage], (database.parent / f"{stage}.log").read_text(), re.M)
        if not counts:
            return misses + [f"{level}: the {stage} stage's log gives no violation count"]
        violations = int(counts[-1])
    extracted = stage != "final" or own_timing
    print(f"{level}: setup {setup:.1f} ps, hold {hold:.1f} ps, {violations} router violations, {stage}")
    listed = [
        (setup < 0, f"flow-setup-{level}", f"setup slack {setup:.1f} ps"),
        (hold < 0, f"flow-hold-{level}", f"hold slack {hold:.1f} ps"),
        (not routed, f"flow-route-{level}", "the flow stops before routing"),
        (violations > 0, f"flow-drc-{level}", f"{violations} router violations"),
        (not extracted, f"flow-extract-{level}", "extraction kept no parasitics"),
    ]
    for failed, key, what in listed:
        if not failed:
            continue
        if key in keys:
            print(f"{level}: {what}, listed as {key}: {keys[key]}")
        else:
            misses.append(f"{level}: {what}, not listed in signoff/pending as {key}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--work", default="build/check_flow")
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    keys = pending_keys()
    misses = []
    for level in args.levels:
        misses += check_level(level, keys, work)
    for miss in misses:
        print(f"FAIL {miss}")
    print("flow check: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
