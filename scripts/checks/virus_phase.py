#!/usr/bin/env python3
# Virus phase of the workload run

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

import simulation

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from digests import print_digests

PARTITIONS = 8
GRADES = {"1250": "1.25 GHz", "1125": "1.125 GHz"}
WATCH_LINE = re.compile(r"^VIRUS WATCH (\S+) (-?[\d.]+) (\S+)$")
WATCH_PATH = re.compile(r"\.(g_partition\[(\d+)\])\.u_partition\.u_virus_watch$")
PERIOD_LINE = re.compile(r"^bench: clk_core period ([\d.]+) ns$")
WINDOW_LINE = re.compile(r"^FIGURE (virus_start_ns|virus_end_ns) (-?[\d.]+)$")
PHASE_LINE = re.compile(r"^workload: virus phase of (\d+) beats in (\d+) cycles")
# Half the 1 ps resolution of the watch's and the bench's times
EDGE_NS = 0.0005
LIST_LIMIT = 3


class Refused(Exception):
    pass


def workload(design, root, rtl):
    """Sources, plusargs and clk_core period of the design file's workload run, the RTL taken from rtl if given."""
    try:
        entry = json.loads(Path(design).read_text())
        files = [root / name for name in entry["files"]]
        bench = [root / name for name in entry["bench"]["files"]]
        runs = [run.split() for run in entry["bench"]["plusargs"] if run.split()[:1] == ["+test=workload"]]
        period = next(clock["period_ns"] for clock in entry["clocks"] if clock["port"] == "clk_core")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        raise Refused(f"{design} gives no files, bench, workload run or clk_core period: {error!r}")
    if len(runs) != 1:
        raise Refused(f"{design} lists {len(runs)} workload runs, not one")
    if rtl:
        files = [Path(rtl) / path.name if path.parent == root / "rtl" else path for path in files]
    plusargs = runs[0]
    if not any(word.startswith("+period_ns=") for word in plusargs):
        plusargs.append(f"+period_ns={period}")
    return files, bench, plusargs, float(period)


def judge(log, period, title):
    """The report lines and the reasons to fail, from the simulation log."""
    bench_period = None
    window = {}
    phase = None
    passed = False
    edges = {}
    for line in log:
        if match := WATCH_LINE.match(line):
            where = WATCH_PATH.search(match.group(1))
            if where is None:
                raise Refused(f"watch line of an unknown scope: {line}")
            edges.setdefault((int(where.group(2)), where.group(1)), []).append((float(match.group(2)), match.group(3)))
        elif match := PERIOD_LINE.match(line):
            bench_period = float(match.group(1))
        elif match := WINDOW_LINE.match(line):
            window[match.group(1)] = float(match.group(2))
        elif match := PHASE_LINE.match(line):
            phase = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        raise Refused("the workload run did not end in BENCH PASS")
    if bench_period is None or abs(bench_period - period) > 1e-4:
        raise Refused(f"the bench ran clk_core at {bench_period} ns, not at the design file's {period} ns")
    if len(window) != 2 or phase is None:
        raise Refused("the bench gave no virus phase, virus_start_ns or virus_end_ns")
    if len(edges) != PARTITIONS:
        raise Refused(f"{len(edges)} partitions watched, not {PARTITIONS}")

    # Count the clk_core edges inside the window at each partition
    start, end = window["virus_start_ns"], window["virus_end_ns"]
    wanted = round((end - start) / period) + 1
    lines = [f"period_ns {period:g}",
             f"window_ns {start:.3f} {end:.3f}",
             f"cycles {wanted}",
             f"bench: virus phase of {phase[0]} beats in {phase[1]} cycles"]
    reasons = []
    idle_partitions = []
    for (_, name), samples in sorted(edges.items()):
        inside = [(moment, value) for moment, value in samples if start - EDGE_NS <= moment <= end + EDGE_NS]
        idle = [moment for moment, value in inside if value != "1"]
        lines.append(f"{name:16} {len(inside) - len(idle):5d} of {len(inside):5d} cycles with a probe"
                     + (f", idle first at {idle[0]:.3f} ns" if idle else ""))
        if len(inside) != wanted:
            reasons.append(f"{name} watched at {len(inside)} edges of the window's {wanted}")
        elif idle:
            idle_partitions.append(f"{name} idle in {len(idle)} of {len(inside)} cycles (first at {idle[0]:.3f} ns)")
    if idle_partitions:
        reasons += idle_partitions[:LIST_LIMIT]
        if len(idle_partitions) > LIST_LIMIT:
            reasons.append(f"{len(idle_partitions) - LIST_LIMIT} more partitions idle")
    return lines, reasons, (start, end, wanted)


def run(args):
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    title = f"rtf_top at {GRADES[args.grade]}"
    report = [f"virus phase of {title}"]

    def finish(verdict):
        print(verdict)
        (out / "report.txt").write_text("".join(f"{line}\n" for line in report + [verdict]))
        return 0 if verdict.startswith("VIRUS PHASE PASS") else 1

    try:
        root = Path(args.root).resolve()
        files, bench, plusargs, period = workload(args.design, root, args.rtl)

        # Print the digests of every input, the kit's clock gate model last for its timescale
        sources = files + [Path(args.bank_model)] + bench + [Path(args.watch), Path(args.cells)]
        print_digests([args.design] + sources)
        report.append(f"design {args.design}, plusargs {' '.join(plusargs)}")
        file_list = out / "files.f"
        simulation.write_file_list(file_list, sources)
    except (Refused, FileNotFoundError) as error:
        return finish(f"VIRUS PHASE FAIL: {title}: cannot run: {error}")

    # Run the workload with the watch bound into every partition
    print(f"virus phase: simulating the workload run of {args.design} at {period:g} ns, log in "
          f"{out / 'simulation.log'}", flush=True)
    begun = time.monotonic()
    try:
        status = simulation.run(args.simulator, file_list, "rtf_tb", plusargs, out / "simulation.log", args.timeout,
                                ("bench:", "workload:", "FIGURE", "BENCH"))
    except OSError as error:
        return finish(f"VIRUS PHASE FAIL: {title}: cannot run the simulator: {error}")
    seconds = time.monotonic() - begun
    if status is None:
        return finish(f"VIRUS PHASE FAIL: {title}: simulation stopped at the {args.timeout:g} s limit")
    print(f"virus phase: simulation ended with exit code {status} after {seconds:.1f} s", flush=True)

    # Judge every partition over the window
    try:
        if status != 0:
            raise Refused(f"simulation exit code {status}")
        lines, reasons, (start, end, cycles) = judge(
            (out / "simulation.log").read_text(errors="replace").splitlines(), period, title)
    except (Refused, OSError) as error:
        return finish(f"VIRUS PHASE FAIL: {title}: {error}")
    report.extend(lines)
    for line in lines[3:]:
        print(f"  {line}")
    if reasons:
        return finish(f"VIRUS PHASE FAIL: {title}: " + "; ".join(reasons))
    return finish(f"VIRUS PHASE PASS: {title}: each of the {PARTITIONS} partitions took a probe in every one of the "
                  f"{cycles} cycles from {start:.3f} to {end:.3f} ns")


def late_loop(args):
    """Copy the RTL with one register stage on the probe pins into each partition and one on its credit return."""
    source = Path(args.rtl)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    top = out / "rtf_top.sv"
    text = top.read_text()
    anchor = "  // Place the partitions\n"
    pins = {name: f"      .{name:<22}({name}[i])," for name in ("probe_valid", "probe_key", "probe_lane", "probe_credit")}
    missing = [pin for pin in pins.values() if text.count(pin) != 1] + ([anchor] if text.count(anchor) != 1 else [])
    if missing:
        print(f"virus phase: FAIL cannot add the cycles, {top} lacks: {'; '.join(line.strip() for line in missing)}")
        return 1
    for name, pin in pins.items():
        text = text.replace(pin, pin.replace(f"({name}[i])", f"({name}_late[i])"))
    stages = """  // Two more cycles in the credit loop
  logic [PARTITIONS-1:0]        probe_valid_late;
  logic [PARTITIONS-1:0][63:0]  probe_key_late;
  logic [PARTITIONS-1:0][2:0]   probe_lane_late;
  logic [PARTITIONS-1:0]        probe_credit_late;
  always_ff @(posedge clk_core) begin
    probe_valid_late <= core_reset_n ? probe_valid : '0;
    probe_key_late <= probe_key;
    probe_lane_late <= probe_lane;
    probe_credit <= core_reset_n ? probe_credit_late : '0;
  end

"""
    top.write_text(text.replace(anchor, stages + anchor))
    print(f"virus phase: wrote {out} with two more cycles in the credit loop of {top.name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Watch every partition's probe input over the workload's virus phase")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("run", help="run the workload and judge its virus phase")
    check.add_argument("--grade", choices=sorted(GRADES), required=True)
    check.add_argument("--design", required=True, help="sign-off design file of the top at the grade")
    check.add_argument("--root", required=True, help="checkout that the design file's paths start from")
    check.add_argument("--rtl", help="folder whose files replace the design file's rtl/ files")
    check.add_argument("--simulator", required=True, help="command template with {files}, {top} and {plusargs}")
    check.add_argument("--watch", required=True, help="the watch module with its bind into the partition")
    check.add_argument("--bank-model", required=True)
    check.add_argument("--cells", required=True, help="the kit's sequential cell models, for the clock gate")
    check.add_argument("--out", required=True)
    check.add_argument("--timeout", type=float, default=600.0, help="seconds the simulation may take")
    check.set_defaults(handler=run)

    fault = commands.add_parser("late-loop", help="copy the RTL with two more cycles in the credit loop")
    fault.add_argument("--rtl", required=True)
    fault.add_argument("--out", required=True)
    fault.set_defaults(handler=late_loop)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
