#!/usr/bin/env python3
"""Copy a Liberty view with power added to its cell's leakage, for a drop trial."""

import argparse
import re

UNITS = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0, "W": 1e3}


def total_mw(log):
    """Total power of a report_power table in a log, in mW."""
    with open(log) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["Total"] and len(words) >= 5:
                return float(words[4]) * 1e3
    raise SystemExit(f"ir_libs: no report_power total in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-mw", type=float)
    parser.add_argument("--add-from-log")
    args = parser.parse_args()
    added = args.add_mw if args.add_mw is not None else total_mw(args.add_from_log)

    with open(args.lib) as text:
        lib = text.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1\s*(\w+)"?', lib).group(1)
    amount = added / UNITS[unit]

    leakage = re.compile(r"(\n\s*cell_leakage_power\s*:\s*)([0-9.eE+-]+)")
    if leakage.search(lib):
        lib = leakage.sub(lambda m: f"{m.group(1)}{float(m.group(2)) + amount:.6g}", lib, count=1)
    else:
        area = re.compile(r"(\n\s*cell\s*\(\s*\"?\w+\"?\s*\)\s*\{[^{}]*?\n(\s*)area\s*:[^;]*;)")
        lib = area.sub(lambda m: f"{m.group(1)}\n{m.group(2)}cell_leakage_power : {amount:.6g};", lib, count=1)
    with open(args.out, "w") as out:
        out.write(lib)
    print(f"ir_libs: {args.out} with {added:.2f} mW more")


if __name__ == "__main__":
    main()
