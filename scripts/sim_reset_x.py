#!/usr/bin/env python3
# Four-state run from an unknown start: the engine's control outputs must be known after reset

import argparse
import re

import sim_common as common


def main():
    parser = argparse.ArgumentParser(description="control outputs known after reset, from X")
    parser.add_argument("--stage", nargs="+", choices=("rtl", "synth", "final"), default=["rtl", "final"])
    parser.add_argument("--netlist", help="the engine's netlist in place of the stage's")
    parser.add_argument("--slice-netlist", help="the slice's netlist (or RTL) in place of the stage's")
    args = parser.parse_args()

    def body():
        passed = True
        for stage in args.stage:
            work = common.work_dir("reset_x", stage)
            try:
                files = common.engine_files(stage, args.netlist, args.slice_netlist)
            except common.CheckError as error:
                print(f"reset_x {stage}: cannot run ({error})")
                passed = False
                continue
            files += common.macro_models() + [common.ROOT / "tb" / "netlist" / "engine_reset_tb.sv"]
            code, log = common.simulate("engine_reset_tb", files, [], work, "reset_x")
            signals = re.findall(r"reset_x: (\w+) first_unknown (-?\d+)", log)
            summary = re.search(r"reset_x: flush_done (\d) stray (\w)", log)
            if len(signals) != 7 or not summary:
                print(f"reset_x {stage}: no report, see {work}/reset_x.log")
                passed = False
                continue
            for name, first in signals:
                known = int(first) < 0
                print(f"reset_x {stage} {name}: {'known' if known else 'unknown at cycle ' + first}")
            print(f"reset_x {stage} flush_done {summary.group(1)} host_rsp_stray {summary.group(2)}")
            stage_passed = code == 0 and "reset_x: passed" in log
            if not stage_passed:
                print(f"reset_x {stage}: failed, see {work}/reset_x.log")
            passed &= stage_passed
        return passed

    common.main_guard("sim_reset_x", body)


if __name__ == "__main__":
    main()
