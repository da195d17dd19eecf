#!/usr/bin/env python3
# Scan shift simulation through every chain of a level's netlist

import argparse
import json
import re

import sim_common as common

MAX_LENGTH = 1500


def package_value(name):
    """A size from scatter_pkg, which sets the chain counts of both levels."""
    text = common.need_file(common.ROOT / "rtl" / "common" / "scatter_pkg.sv", "package").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise common.CheckError(f"scatter_pkg gives no number for {name}")
    return int(match.group(1))


def read_chains(path, first_bit, count):
    """Chains of one level by scan_in bit, as the test description gives them."""
    data = json.loads(common.need_file(path, "chain description (make test-descriptions)").read_text())
    chains = {}
    for chain in data["chains"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        if not match or chain["scan_out"] != f"scan_out[{match.group(1)}]":
            raise common.CheckError(f"{path}: chain {chain['scan_in']} ends on {chain['scan_out']}")
        bit = int(match.group(1))
        elements = chain["elements"]
        registers = [e for e in elements if e["kind"] != "lockup"]
        if chain["length"] != len(registers) or not registers:
            raise common.CheckError(f"{path}: chain {bit} lists {len(registers)} registers for length {chain['length']}")
        if [e["position"] for e in registers] != list(range(len(registers))):
            raise common.CheckError(f"{path}: chain {bit} numbers its registers out of order")
        # A chain ends on a lockup latch, and one that enters a slice from the
        # top's input stage has another right behind that stage.
        lockups = [e for e in elements if e["kind"] == "lockup"]
        entries = [e for e in lockups if e is not elements[-1]]
        if not lockups or elements[-1] is not lockups[-1]:
            raise common.CheckError(f"{path}: chain {bit} does not end on a lockup latch")
        if len(entries) > 1 or (entries and (len(elements) < 2 or elements[0]["kind"] != "input_stage"
                                             or elements[1] is not entries[0])):
            raise common.CheckError(f"{path}: chain {bit} has a lockup latch other than at its end and behind its input stage")
        stages = [e["instance"] for e in elements if e["kind"] == "input_stage"]
        chains[bit] = {
            "length": chain["length"],
            "inverted": chain["inverted"],
            "flops": [e["instance"] for e in elements if e["kind"] == "scan_flop"],
            "lockup": lockups[-1]["instance"],
            "lockup_inversion": lockups[-1]["inversion"],
            "entry_lockup": entries[0]["instance"] if entries else "",
            "stage": stages[0] if stages else "",
            "slice": chain.get("slice"),
            "slice_chain": chain.get("slice_chain"),
            "elements": [(e["kind"], e["instance"]) for e in elements],
        }
    expected = set(range(first_bit, first_bit + count))
    if set(chains) != expected:
        raise common.CheckError(f"{path}: chains {sorted(chains)} where bits {first_bit} to {first_bit + count - 1} were expected")
    return chains


def normal(name):
    return name.replace("\\", "")


def module_cells(netlist, module):
    """Instances of one module of a netlist: name to (master, pin to net)."""
    text = common.need_file(netlist, "netlist").read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise common.CheckError(f"{netlist} has no module {module}")
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", match.group(1), re.S | re.M):
        cells[normal(name)] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins)})
    return cells


def trace_chain(cells, drivers, chain):
    """Flops from the lockup latch back to scan_in, through buffers and inverters."""
    net = cells[chain["lockup"]][1].get("D", "")
    order = []
    stage = ""
    inversions = 0
    while net in drivers:
        name = drivers[net]
        master, pins = cells[name]
        if master.startswith("SDFH"):
            order.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif master.startswith(common.REPEATERS):
            inversions += master.startswith(common.INVERTERS)
            net = pins.get("A", "")
        elif master.startswith("DFFHQN") and "scan_in_q" in name and not stage:
            # The top's input stage register ahead of the chain
            stage = name
            inversions += 1
            net = pins.get("D", "")
        else:
            break
    order.reverse()
    return order, stage, inversions, net


def check_structure(netlist, module, chains):
    """Every scan flop is in one chain, and each chain is wired in the described order."""
    cells = module_cells(netlist, module)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name
    scan_flops = {name for name, (master, pins) in cells.items() if master.startswith("SDFH")}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    problems = []
    missing = [flop for flop in listed if flop not in scan_flops]
    if missing:
        problems.append(f"{len(missing)} chained flops are not scan flops of the netlist, first {missing[0]}")
    doubled = len(listed) - len(set(listed))
    if doubled:
        problems.append(f"{doubled} flops stand in two chains")
    left_out = scan_flops - set(listed)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are in no chain, first {sorted(left_out)[0]}")
    wired = 0
    for bit, chain in sorted(chains.items()):
        if not cells.get(chain["lockup"], ("",))[0].startswith("DLL"):
            problems.append(f"chain {bit} has no lockup latch {chain['lockup']}")
            continue
        order, stage, inversions, start = trace_chain(cells, drivers, chain)
        if (order != chain["flops"] or stage != chain["stage"] or start != f"scan_in[{bit}]"
                or inversions % 2 != chain["lockup_inversion"]):
            first = next((i for i, pair in enumerate(zip(order, chain["flops"])) if pair[0] != pair[1]), min(len(order), len(chain["flops"])))
            problems.append(f"chain {bit} is wired as {len(order)} flops from {start or 'nothing'}, "
                            f"apart from its description from position {first}")
        else:
            wired += 1
    print(f"scan_structure {module} scan_flops {len(scan_flops)} chained {len(set(listed))} "
          f"chains_as_described {wired} of {len(chains)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    parser.add_argument("level", choices=common.LEVELS)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="netlist of the level (default: its sign-off final.v)")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF of the level, in place of a netlist")
    parser.add_argument("--chains", help="chain description of the level (default: build/handoff/test/LEVEL_chains.json)")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top level")
    parser.add_argument("--slice-def", help="the slice's DEF, in place of its netlist")
    parser.add_argument("--slice-chains", help="the slice's chain description, for the top level")
    parser.add_argument("--slice-lef", help="the slice's abstract, to read the top's DEF")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def body():
        slices = package_value("SLICES")
        slice_chains_count = package_value("SLICE_SCAN_CHAINS")
        top_chains_count = package_value("TOP_SCAN_CHAINS")
        top_first_bit = slices * slice_chains_count
        work = common.work_dir("scan", args.level)
        netlist = level_netlist(args.level, args.netlist, args.def_file, work, args.slice_lef)
        chains_file = args.chains or chain_description(args.level)
        files = [common.ROOT / "rtl" / "common" / "scatter_pkg.sv"]
        files += common.cell_models() + common.macro_models()

        if args.level == "scatter_slice":
            chains = read_chains(chains_file, 0, slice_chains_count)
            problems = check_structure(netlist, "scatter_slice", chains)
            table = [chains[bit] for bit in range(slice_chains_count)]
            files += [netlist]
            bench = "slice_scan_tb"
        else:
            chains = read_chains(chains_file, 0, top_first_bit + top_chains_count)
            top_chains = {bit: chains[bit] for bit in range(top_first_bit, top_first_bit + top_chains_count)}
            slice_work = common.work_dir("scan", "scatter_slice")
            slice_netlist = level_netlist("scatter_slice", args.slice_netlist, args.slice_def, slice_work)
            slice_chains_file = args.slice_chains or chain_description("scatter_slice")
            slice_chains = read_chains(slice_chains_file, 0, slice_chains_count)
            problems = check_structure(netlist, "scatter_engine", top_chains)
            problems += check_structure(slice_netlist, "scatter_slice", slice_chains)
            problems += check_slice_parts(chains, slice_chains, top_first_bit, slice_chains_count)
            table = [chains[bit] for bit in range(top_first_bit + top_chains_count)]
            files += [slice_netlist, common.without_module(netlist, "scatter_slice", work)]
            bench = "engine_scan_tb"
        longest = max(chain["length"] for chain in table)
        if longest > MAX_LENGTH:
            problems.append(f"a chain of {longest} flops is over the specification's {MAX_LENGTH}")
        for problem in problems:
            print(f"scan_structure: {problem}")

        # Length and inversion of every chain, as the description gives them
        table_file = work / "chains.hex"
        table_file.write_text("".join(f"{chain['inverted'] << 16 | chain['length']:05x}\n" for chain in table))

        files += [common.ROOT / "tb" / "netlist" / "scan_checker.sv", common.ROOT / "tb" / "netlist" / f"{bench}.sv"]
        plusargs = [f"+chains={table_file}", f"+seed={args.seed}"]
        code, log = common.simulate(bench, files, plusargs, work, "scan")
        results = re.findall(r"scan: chain (\d+) length (\d+) inverted (\d) first_known (-?\d+) mismatches (\d+)", log)
        if len(results) != len(table):
            raise common.CheckError(f"the simulation reported {len(results)} of {len(table)} chains, see {work}/scan.log")
        failed = 0
        for bit, length, inverted, first_known, mismatches in results:
            good = int(first_known) == int(length) and int(mismatches) == 0
            failed += not good
            print(f"scan_chain {bit} length {length} inverted {inverted} first_out {first_known} "
                  f"mismatches {mismatches} {'ok' if good else 'FAIL'}")
        passed = code == 0 and failed == 0 and not problems and "chains passed" in log
        if code != 0 and failed == 0:
            print(f"scan: the simulation ended with code {code}, see {work}/scan.log")
        return passed

    common.main_guard(f"sim_scan {args.level}", body)


def chain_description(level):
    return common.ROOT / "build" / "handoff" / "test" / f"{level}_chains.json"


def check_slice_parts(chains, slice_chains, slice_bits, per_slice):
    """Each slice chain of the engine is the slice's own, behind the top's input
    stage and its lockup latch."""
    problems = []
    for bit in range(slice_bits):
        chain = chains[bit]
        index = bit % per_slice
        instance = f"u_slice{bit // per_slice}"
        inner = [(kind, f"{instance}/{name}") for kind, name in slice_chains[index]["elements"]]
        if chain["slice"] != instance or chain["slice_chain"] != index or chain["elements"][2:] != inner:
            problems.append(f"engine chain {bit} is not {instance}'s chain {index} behind its input stage and lockup latch")
        if not chain["entry_lockup"]:
            problems.append(f"engine chain {bit} enters {instance} without a lockup latch")
    return problems


def level_netlist(level, netlist, def_file, work, slice_lef=None):
    if def_file:
        return common.def_to_netlist(def_file, work / f"{level}.v", work, slice_lef)
    return common.need_file(netlist or common.signoff_netlist(level), f"{level} netlist")


if __name__ == "__main__":
    main()
