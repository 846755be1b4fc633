#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import sys
import time
from pathlib import Path

import netlist
import simulation

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from digests import print_digests

BENCHES = {"rtf_partition": "rtf_partition_reset_tb", "rtf_top": "rtf_top_reset_tb"}
UNKNOWN_LINE = re.compile(r"^FOUR STATE unknown (\S+) = (\S+) at cycle (\d+)")
KNOWN_LINE = re.compile(r"^FOUR STATE known from cycle (-?\d+)")
PARTITION_LINE = re.compile(r"^FOUR STATE partition \S+ known from cycle (\d+)")
PARTITIONS = {"rtf_partition": 1, "rtf_top": 8}


def arguments():
    parser = argparse.ArgumentParser(description="Run a netlist from unknown through reset and judge its outputs.")
    parser.add_argument("--level", choices=sorted(BENCHES), required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", help="top netlist; without it the top RTL holds the partition netlist")
    parser.add_argument("--rtl", help="RTL folder, for the top around the partition netlist")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {plusargs}")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bank-model", required=True)
    parser.add_argument("--benches", required=True, help="folder of the check benches")
    parser.add_argument("--out", required=True, help="work folder of this run")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds the simulation may take")
    return parser.parse_args()


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Name the design under test
    if options.level == "rtf_partition":
        design = [options.partition_netlist]
        title = f"rtf_partition netlist {options.partition_netlist}"
    elif options.top_netlist:
        design = [options.top_netlist, options.partition_netlist]
        title = f"rtf_top netlist {options.top_netlist} with {options.partition_netlist}"
    elif options.rtl:
        rtl = sorted(path for path in Path(options.rtl).glob("*.sv") if path.name != "rtf_partition.sv")
        design = rtl + [options.partition_netlist]
        title = f"rtf_top RTL in {options.rtl} with {options.partition_netlist}"
    else:
        print("FOUR STATE FAIL: rtf_top: cannot run without --top-netlist or --rtl")
        sys.exit(1)

    # Print the digests of every input
    bench = BENCHES[options.level]
    benches = Path(options.benches)
    sources = [benches / f"{bench}.sv", benches / "rtf_partition_reset_watch.sv", options.bank_model] + design
    print_digests(sources + netlist.cell_model_sources(options.cells))
    print(f"four state: {title}", flush=True)

    def fail(reasons):
        print(f"FOUR STATE FAIL: {title}: " + "; ".join(reasons))
        sys.exit(1)

    # Check the inputs and write the file list
    if options.level == "rtf_top" and not options.top_netlist and len(design) == 1:
        fail([f"cannot run: no RTL in {options.rtl}"])
    try:
        models = netlist.write_cell_models(options.cells, out / "cells", 0.01)
        file_list = out / "files.f"
        simulation.write_file_list(file_list, sources + models)
    except (FileNotFoundError, netlist.NetlistError) as error:
        fail([f"cannot run: {error}"])

    # Run from unknown through reset
    print(f"four state: simulating {bench}, log in {out / 'simulation.log'}", flush=True)
    start = time.monotonic()
    try:
        status = simulation.run(options.simulator, file_list, bench, [], out / "simulation.log", options.timeout,
                                ("four state:", "FOUR STATE", "ERROR", "FATAL"))
    except OSError as error:
        fail([f"cannot run the simulator: {error}"])
    seconds = time.monotonic() - start
    if status is None:
        fail([f"simulation stopped at the {options.timeout:g} s limit"])
    print(f"four state: simulation ended with exit code {status} after {seconds:.1f} s", flush=True)

    # Judge the log
    log = (out / "simulation.log").read_text(errors="replace").splitlines()
    unknown = {}
    for line in log:
        match = UNKNOWN_LINE.match(line)
        if match:
            unknown.setdefault(match.group(1), int(match.group(3)))
    watched = sum(line.startswith("four state: watching") for line in log)
    settled = [int(match.group(1)) for match in map(PARTITION_LINE.match, log) if match]
    top_known = [int(match.group(1)) for match in map(KNOWN_LINE.match, log) if match]
    reasons = [f"{name} unknown at cycle {cycle}" for name, cycle in list(unknown.items())[:3]]
    if len(unknown) > 3:
        reasons.append(f"{len(unknown) - 3} more outputs unknown")
    if status != 0:
        reasons.append(f"simulation exit code {status}")
    if not any(line.startswith("four state: run ended") for line in log):
        reasons.append("the run did not reach its end")
    if watched != PARTITIONS[options.level]:
        reasons.append(f"partitions watched: {watched}, not {PARTITIONS[options.level]}")
    if len(settled) != watched:
        reasons.append(f"partitions with unknown outputs: {watched - len(settled)}")
    if options.level == "rtf_top" and (not top_known or top_known[0] < 0):
        reasons.append("top control outputs unknown at the end")
    if reasons:
        fail(reasons)
    summary = f"partition outputs known from cycle {max(settled)} of the partition reset"
    if top_known:
        summary = f"top control outputs known from cycle {top_known[0]}, " + summary
    print(f"FOUR STATE PASS: {title}: {summary}, simulated in {seconds:.1f} s")


if __name__ == "__main__":
    main()
