#!/usr/bin/env python3
# Memory BIST of the engine through the TAP, with and without a faulty macro

import argparse
import re

import sim_common as common

SLICES = 6
MACRO_NAMES = ("u_stage_lo", "u_stage_hi", "u_table", "u_data_lo", "u_data_hi", "u_tags", "u_masks")
FAULT = "u_slice3.u_tags.u_macro"


def macro_index(path):
    match = re.fullmatch(r"u_slice(\d)\.(\w+)\.u_macro", path)
    if not match or int(match.group(1)) >= SLICES or match.group(2) not in MACRO_NAMES:
        raise common.CheckError(f"{path} names no macro")
    return len(MACRO_NAMES) * int(match.group(1)) + MACRO_NAMES.index(match.group(2))


def macro_path(index):
    return f"u_slice{index // len(MACRO_NAMES)}.{MACRO_NAMES[index % len(MACRO_NAMES)]}"


def main():
    parser = argparse.ArgumentParser(description="netlist BIST simulation through the TAP")
    parser.add_argument("--stage", choices=("final", "synth", "rtl"), default="final")
    parser.add_argument("--netlist", help="the engine's netlist in place of the stage's")
    parser.add_argument("--slice-netlist", help="the slice's netlist (or RTL) in place of the stage's")
    parser.add_argument("--fault", default=FAULT, help=f"macro given the coupling fault in the second run (default {FAULT})")
    args = parser.parse_args()

    def body():
        work = common.work_dir("bist", args.stage)
        files = common.engine_files(args.stage, args.netlist, args.slice_netlist)
        files += common.macro_models() + [common.ROOT / "tb" / "netlist" / "engine_bist_tb.sv"]
        fault_bit = macro_index(args.fault)

        passed = True
        for name, fault in (("clean", None), ("fault", args.fault)):
            expected = {fault_bit} if fault else set()
            plusargs = [f"+expect_fail={sum(1 << bit for bit in expected):x}"]
            if fault:
                plusargs.append(f"+bist_fault={fault}")
            code, log = common.simulate("engine_bist_tb", files, plusargs, work, name)
            match = re.search(r"bist: status \w+ done (\w+) fail (\w+)", log)
            idcode = re.search(r"bist: idcode (\w+)", log)
            if not match:
                print(f"bist_run {name}: no status read, see {work}/{name}.log")
                passed = False
                continue
            done = int(match.group(1), 16) if "x" not in match.group(1).lower() else -1
            fail = match.group(2)
            failing = sorted(bit for bit in range(SLICES * len(MACRO_NAMES))
                             if "x" not in fail.lower() and int(fail, 16) >> bit & 1)
            good = code == 0 and "bist: passed" in log and failing == sorted(expected)
            listed = ", ".join(macro_path(bit) for bit in failing) if "x" not in fail.lower() else f"unknown ({fail})"
            print(f"bist_run {name}: idcode {idcode.group(1) if idcode else 'none'} done {match.group(1)} "
                  f"macros_passed {SLICES * len(MACRO_NAMES) - len(failing)} of {SLICES * len(MACRO_NAMES)} "
                  f"failing {listed or 'none'} {'ok' if good else 'FAIL'}")
            passed &= good and done == (1 << SLICES) - 1
        return passed

    common.main_guard(f"sim_bist {args.stage}", body)


if __name__ == "__main__":
    main()
