#!/usr/bin/env python3
# Clock insertion delay and skew of one level, at SS and FF

import argparse
import re
from pathlib import Path

import sim_common as common

CORNERS = ("SS", "FF")

# Our own targets, in ps at every corner, without derates (the specification gives none yet).
# The top's insertion includes the slices' trees, as their timing views give them.
INSERTION_PS = {"scatter_slice": 400.0, "scatter_engine": 550.0}
SKEW_PS = 50.0


def clock_path_slew_limits():
    """Constraint lines that limit the slew on clock paths, which this script does not measure."""
    lines = []
    for sdc in sorted((common.ROOT / "constraints").glob("*.sdc")):
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if "set_max_transition" in line and "-clock_path" in line and not line.lstrip().startswith("#"):
                lines.append(f"{sdc.name}:{number}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew of one level")
    parser.add_argument("level", choices=common.LEVELS)
    parser.add_argument("--layout",
                        help="a DEF or database with its clock tree, timed with estimated parasitics, in place of sign-off's outputs")
    parser.add_argument("--spef", help="parasitics of that layout, in place of estimated ones")
    parser.add_argument("--slice-lef", help="the slice's abstract, to read the top's DEF")
    parser.add_argument("--slice-views", help="folder of the slice's timing views (default: build/scatter_slice/views)")
    args = parser.parse_args()

    def body():
        # The clock-path slew limit of the requirements would need its own measurement at every clock pin.
        limits = clock_path_slew_limits()
        if limits:
            raise common.CheckError(f"the constraints limit clock-path slew ({', '.join(limits)}), which nothing measures yet")
        print("clock_path_slew: no set_max_transition -clock_path in the constraints, not measured")

        work = common.work_dir("clock_tree", args.level)
        out = common.ROOT / "build" / "signoff" / args.level
        views = Path(args.slice_views or common.ROOT / "build" / "scatter_slice" / "views")
        passed = True
        for corner in CORNERS:
            libs = common.corner_libs(corner)
            if args.level == "scatter_engine":
                libs.append(common.need_file(views / f"scatter_slice_{corner}.lib", "slice timing view"))
            env = {
                "CLOCK_LIBS": " ".join(str(lib) for lib in libs),
                "CLOCK_LEVEL": args.level,
                "CLOCK_SDC": str(common.need_file(common.ROOT / "constraints" / f"{args.level}_func.sdc", "constraints")),
                "CLOCK_LAYOUT": "",
            }
            if args.layout:
                env["CLOCK_LAYOUT"] = str(common.need_file(args.layout, "layout").resolve())
                env["CLOCK_LEFS"] = " ".join(str(lef) for lef in common.kit_lefs(args.slice_lef))
                env["CLOCK_RC"] = str(common.platform_dir() / "setRC.tcl")
                env["CLOCK_SPEF"] = str(common.need_file(args.spef, "parasitics").resolve()) if args.spef else ""
            else:
                env["CLOCK_NETLIST"] = str(common.need_file(out / "layout" / "final.v", "final netlist"))
                env["CLOCK_SPEF"] = str(common.need_file(out / "parasitics" / f"{corner}.spef", f"{corner} parasitics"))
            log_file = work / f"{corner}.log"
            script = common.ROOT / "scripts" / "check_clock_tree.tcl"
            code, log = common.run(common.tool_command("PNR") + [str(script)], log_file, env=env)

            rise = re.search(r"rise -> rise.*?(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s+(-?[\d.]+)\s+skew", log, re.S)
            sinks = re.search(r"clock: sinks (\d+)", log)
            if code != 0 or not (rise and sinks) or int(sinks.group(1)) == 0:
                print(f"clock_tree {args.level} {corner}: no result, see {log_file}")
                passed = False
                continue
            # Skew here is the spread of the arrivals over every clock pin of the level, not only
            # over pairs that a path joins, and without the clock uncertainty.
            latency_min, latency_max, skew = (float(v) for v in rise.groups())
            limit = INSERTION_PS[args.level]
            good = latency_max <= limit and skew <= SKEW_PS
            print(f"clock_tree {args.level} {corner}: sinks {sinks.group(1)} insertion_ps {latency_min:.1f} to "
                  f"{latency_max:.1f} (at most {limit:g}) skew_ps {skew:.1f} (at most {SKEW_PS:g}) "
                  f"{'ok' if good else 'FAIL'}")
            passed &= good
        return passed

    common.main_guard(f"check_clock_tree {args.level}", body)


if __name__ == "__main__":
    main()
