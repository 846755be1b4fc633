#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import sys
import time
from pathlib import Path

import netlist
import simulation

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from digests import print_digests

LEVELS = {
    "rtf_partition": {"chains": 16, "bench": "rtf_partition_scan_tb"},
    "rtf_top": {"chains": 148, "bench": "rtf_top_scan_tb"},
}
PARTITION_CHAINS = 16
RESULT_LINE = re.compile(r"^SCAN chain (\d+) length (\d+|none) ?(inverting|non-inverting)? unknown (\d+) wrong (\d+)")


def arguments():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True, help="routed or placed netlist of the level")
    parser.add_argument("--partition-netlist", help="partition netlist linked into a top netlist")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {plusargs}")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bank-model", required=True)
    parser.add_argument("--benches", required=True, help="folder of the check benches")
    parser.add_argument("--out", required=True, help="work folder of this run")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds the simulation may take")
    return parser.parse_args()


def fail(level, reasons):
    if len(reasons) > 6:
        reasons = reasons[:5] + [f"{len(reasons) - 5} more"]
    print(f"SCAN SHIFT FAIL: {level}: " + "; ".join(reasons))
    sys.exit(1)


def used_note(used):
    if not used:
        return ""
    return f"{len(used)} used off the chains ({', '.join(used[:4])}{', ...' if len(used) > 4 else ''}), "


def trace(options, reasons, links):
    """Trace the chains of the level, through the partition's own chains at the top."""
    level = options.level
    count = LEVELS[level]["chains"]
    print(f"scan shift: reading {options.netlist}", flush=True)
    modules = netlist.read_netlist(options.netlist)
    if level not in modules:
        raise netlist.NetlistError(f"{options.netlist} holds no module {level}")
    library = {}
    block_chains = {}
    if level == "rtf_top":
        print(f"scan shift: reading {options.partition_netlist}", flush=True)
        library = netlist.read_netlist(options.partition_netlist)
        partition = library["rtf_partition"]
        inner, inner_wiring = netlist.trace_chains(partition, PARTITION_CHAINS)
        block_chains["rtf_partition"] = {chain.index: chain for chain in inner}
        for chain in inner:
            if chain.problem:
                reasons.append(f"partition chain {chain.index} {chain.problem}")
        inner_links, inner_spares, inner_used = netlist.spare_links(partition, inner_wiring, inner)
        links.extend(f"partition {link}" for link in inner_links)
        print(f"scan shift: {inner_spares} spare flops in rtf_partition, {used_note(inner_used)}"
              f"{len(inner_links)} linked into a chain", flush=True)
    module = modules[level]
    chains, wiring = netlist.trace_chains(module, count, library=library, block_chains=block_chains)

    # Find the spare flops linked into a chain
    level_links, spares, used = netlist.spare_links(module, wiring, chains, block_chains)
    links.extend(level_links)
    print(f"scan shift: {spares} spare flops in {level}, {used_note(used)}{len(level_links)} linked into a chain",
          flush=True)

    # Every scan flop of the level must sit on one chain
    on_chains = {name for chain in chains for name in chain.flops if not netlist.is_spare(name)}
    flops = netlist.scan_flops(module)
    off_chains = [name for name in flops if name not in on_chains]
    if off_chains:
        reasons.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    plain = netlist.storage_without_scan(module)
    if plain:
        reasons.append(f"{len(plain)} flops without scan, first {plain[0]}")
    for chain in chains:
        if chain.problem:
            reasons.append(f"chain {chain.index} {chain.problem}")
    print(f"scan shift: traced {count} chains holding {len(flops) - len(off_chains)} of the {len(flops)} scan flops "
          f"of {level}", flush=True)
    return chains


def main():
    options = arguments()
    level = options.level
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    reasons = []

    # Print the digests of every input, then check them
    benches = Path(options.benches)
    bench = LEVELS[level]["bench"]
    inputs = [options.netlist, options.bank_model]
    if level == "rtf_top" and options.partition_netlist:
        inputs.append(options.partition_netlist)
    sources = [benches / "rtf_scan_shift_checker.sv", benches / f"{bench}.sv"]
    print_digests(inputs + sources + netlist.cell_model_sources(options.cells))
    if level == "rtf_top" and not options.partition_netlist:
        fail(level, ["cannot run: the top needs --partition-netlist"])
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        fail(level, [f"cannot run: {name} is missing" for name in missing])

    # Trace the chains in the netlist
    links = []
    try:
        chains = trace(options, reasons, links)
    except (netlist.NetlistError, KeyError, ValueError) as error:
        fail(level, [f"cannot trace the netlist: {error}"])

    # Stop before the simulation when a spare flop is linked, because the bench would shift through it as a member
    if links:
        fail(level, links + reasons)
    traced = [chain for chain in chains if not chain.problem]
    longest = max((chain.length for chain in traced), default=0)
    if longest == 0:
        fail(level, reasons or ["no chain could be traced"])

    # Write the expected chains, the cell models and the file list
    expected = out / "expected_chains.txt"
    expected.write_text("".join(f"{chain.index} {chain.length} {int(chain.inverting)}\n" for chain in traced))
    files = sources + [options.bank_model, options.netlist]
    if level == "rtf_top":
        files.append(options.partition_netlist)
    file_list = out / "files.f"
    try:
        models = netlist.write_cell_models(options.cells, out / "cells", 0.01)
        simulation.write_file_list(file_list, files + models)
    except (FileNotFoundError, netlist.NetlistError) as error:
        fail(level, [f"cannot run: {error}"])

    # Shift twice the longest chain and a little more
    cycles = 2 * longest + 64
    print(f"scan shift: simulating {cycles} shift cycles at 100 MHz, log in {out / 'simulation.log'}", flush=True)
    start = time.monotonic()
    try:
        status = simulation.run(options.simulator, file_list, bench,
                                [f"+expect={expected.resolve()}", f"+cycles={cycles}"],
                                out / "simulation.log", options.timeout, ("scan shift:", "ERROR", "FATAL"))
    except OSError as error:
        fail(level, [f"cannot run the simulator: {error}"])
    seconds = time.monotonic() - start
    if status is None:
        fail(level, reasons + [f"simulation stopped at the {options.timeout:g} s limit"])
    print(f"scan shift: simulation ended with exit code {status} after {seconds:.1f} s", flush=True)

    # Read each chain's measured length
    measured = {}
    for line in (out / "simulation.log").read_text(errors="replace").splitlines():
        match = RESULT_LINE.match(line)
        if match:
            measured[int(match.group(1))] = match
    if status != 0:
        reasons.append(f"simulation exit code {status}")

    # Compare the simulation with the trace
    print(f"{'chain':>5}  {'traced':>8}  {'simulated':>9}  {'polarity':<13}  {'unknown':>7}  {'wrong':>5}  verdict")
    for chain in chains:
        match = measured.get(chain.index)
        problems = []
        if chain.problem:
            problems.append("untraced")
        if match is None:
            print(f"{chain.index:>5}  {chain.length:>8}  {'-':>9}  {'-':<13}  {'-':>7}  {'-':>5}  FAIL no result")
            reasons.append(f"chain {chain.index} gave no result")
            continue
        length, polarity, unknown, wrong = match.group(2), match.group(3) or "-", int(match.group(4)), int(match.group(5))
        if length == "none":
            problems.append("no stream")
            reasons.append(f"chain {chain.index} delivers no stream")
        elif not chain.problem and (int(length) != chain.length or (polarity == "inverting") != chain.inverting):
            problems.append("differs from trace")
            traced_polarity = "inverting" if chain.inverting else "non-inverting"
            reasons.append(f"chain {chain.index} simulates {length} {polarity}, traced {chain.length} {traced_polarity}")
        if unknown:
            problems.append("unknown after flush")
            reasons.append(f"chain {chain.index} unknown {unknown} times after the flush")
        if wrong:
            problems.append("wrong bits")
            if length != "none":
                reasons.append(f"chain {chain.index} {wrong} wrong bits")
        verdict = "pass" if not problems else "FAIL " + ", ".join(problems)
        print(f"{chain.index:>5}  {chain.length:>8}  {length:>9}  {polarity:<13}  {unknown:>7}  {wrong:>5}  {verdict}")

    if reasons:
        fail(level, reasons)
    lengths = sorted({chain.length for chain in chains})
    inverting = sum(chain.inverting for chain in chains)
    print(f"SCAN SHIFT PASS: {level}: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{inverting} inverting, simulated in {seconds:.1f} s")


if __name__ == "__main__":
    main()
