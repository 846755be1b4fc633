#!/usr/bin/env python3
# Drop breakdown of the top's partition feeds

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOLVER_SCRIPT = ROOT / "flow" / "scripts" / "drop_breakdown.tcl"
NETS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]

# Levels made nearly lossless, cumulatively from the bumps down
STEPS = [
    ("as signed off", []),
    ("M9", ["Pad", "V9", "M9"]),
    ("M8 and V8", ["M8", "V8"]),
    ("V7", ["V7"]),
    ("M7", ["M7"]),
    ("V6", ["V6"]),
    ("M6 leg", ["M6"]),
]
PARTITION = "rtf_partition"


class Unreadable(Exception):
    pass


def read_copies(def_path, lef_path):
    """Each partition copy's number and box in um, from the top's DEF and the partition abstract."""
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_path.read_text())
    if not size:
        raise Unreadable(f"{lef_path} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    text = def_path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{def_path} gives no units")
    dbu = float(units.group(1))
    copies = {}
    pattern = rf"- g_partition\\\[(\d+)\\\]\.u_partition {PARTITION} \+ \w+ \( (\d+) (\d+) \) (\w+)"
    for match in re.finditer(pattern, text):
        x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
        copies[int(match.group(1))] = (x, y, x + width, y + height)
    if not copies:
        raise Unreadable(f"{def_path} places no {PARTITION}")
    return copies


def read_voltages(path):
    """Drop at each instance terminal in mV, by instance name, for one rail."""
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_COLUMNS:
            raise Unreadable(f"{path} does not start with the solver's voltage header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(VOLTAGE_COLUMNS):
                raise Unreadable(f"{path}, line {number}: not understood")
            drops[fields[0].replace("\\", "")] = float(fields[5])
    if not drops:
        raise Unreadable(f"{path} has no rows")
    return drops


def drop_mv(net, volts, supply):
    return 1e3 * (supply - volts if net == "VDD" else volts)


def read_strap_currents(path, box):
    """Current through the V6 and V7 cuts inside one copy, in mA, by the x of the M7 strap."""
    v6 = {}
    v7 = {}
    leg = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_COLUMNS:
            raise Unreadable(f"{path} does not start with the solver's current header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(CURRENT_COLUMNS):
                raise Unreadable(f"{path}, line {number}: not understood")
            layers = (fields[0], fields[3])
            x0, y0, x1, y1 = (float(value) for value in (fields[1], fields[2], fields[4], fields[5]))
            if not (box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]):
                continue
            amps = float(fields[6])
            if layers == ("M6", "M7"):
                v6[round(x0, 3)] = v6.get(round(x0, 3), 0.0) + 1e3 * amps
            elif layers == ("M7", "M8"):
                v7[round(x0, 3)] = v7.get(round(x0, 3), 0.0) + 1e3 * amps
            elif layers == ("M6", "M6") and y0 == y1:
                leg.append((x0, x1, y0, 1e3 * amps))
    return v6, v7, leg


def solve(args, step, net, lossless):
    stem = Path(args.out) / f"step{step}_{net}"
    env = dict(os.environ, BREAKDOWN_INPUTS=str(Path(args.inputs).resolve()), BREAKDOWN_NET=net,
               BREAKDOWN_ODB=str(Path(args.odb).resolve()), BREAKDOWN_LOSSLESS=" ".join(lossless),
               BREAKDOWN_LOSSLESS_SCALE=str(args.scale), BREAKDOWN_OUT=str(stem.resolve()))
    with open(f"{stem}.log", "w") as log:
        status = subprocess.run([args.solver, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SOLVER_SCRIPT)],
                                env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    text = Path(f"{stem}.log").read_text()
    if status != 0 or "breakdown: wrote" not in text:
        raise Unreadable(f"the solver ended with status {status} at step {step} on {net}, see {stem}.log")
    print(f"breakdown: step {step} ({STEPS[step][0]}) on {net} solved", flush=True)
    return stem


def bump_column(bumps, net, box):
    """The rail's bumps over a copy, and those in the bump column nearest the copy's middle."""
    middle = (box[0] + box[2]) / 2
    over = [b for b in bumps if b["net"] == net and box[0] <= b["x"] <= box[2] and box[1] <= b["y"] <= box[3]]
    columns = sorted({b["x"] for b in bumps}, key=lambda x: abs(x - middle))
    nearest = [b for b in over if b["x"] == columns[0]]
    return len(over), len(nearest), columns[0]


def main():
    parser = argparse.ArgumentParser(description="Split the top's drop at each partition copy by level")
    parser.add_argument("--inputs", required=True, help="sign-off run's ir folder, with NET.tcl for each rail")
    parser.add_argument("--odb", required=True, help="the layout that run judged")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF, for the copies' places")
    parser.add_argument("--lef", required=True, help="the partition abstract")
    parser.add_argument("--bumps", required=True, help="bump plan CSV")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1e-3, help="resistance factor of a lossless level")
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--solver", default="openroad")
    parser.add_argument("--copy", type=int, action="append", default=[],
                        help="copy whose strap currents to list (one per rail, in VDD and VSS order)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        copies = read_copies(Path(args.def_path), Path(args.lef))
        with open(args.bumps, newline="") as handle:
            bumps = [{"net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"])}
                     for row in csv.DictReader(line for line in handle if not line.startswith("#"))]

        # Solve each rail at each step
        jobs = []
        lossless = []
        for step, (_, layers) in enumerate(STEPS):
            lossless = lossless + layers
            for net in NETS:
                jobs.append((step, net, list(lossless)))
        print(f"breakdown: {len(jobs)} solver runs, {args.jobs} at a time", flush=True)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            stems = dict(((step, net), stem) for (step, net, _), stem in
                         zip(jobs, pool.map(lambda job: solve(args, *job), jobs)))

        # Read the drop at each copy and at the top's own cells
        names = {number: f"g_partition[{number}].u_partition" for number in copies}
        table = {}
        for (step, net), stem in stems.items():
            drops = read_voltages(Path(f"{stem}.voltage.csv"))
            missing = [name for name in names.values() if name not in drops]
            if missing:
                raise Unreadable(f"{stem}.voltage.csv has no terminal of {', '.join(missing)}")
            for number, name in names.items():
                table[(step, net, number)] = drop_mv(net, drops[name], args.supply)
            own = [drop_mv(net, volts, args.supply) for name, volts in drops.items() if not name.endswith(".u_partition")]
            table[(step, net, "top")] = max(own)
    except Unreadable as error:
        print(f"breakdown: FAIL {error}")
        return 1

    # Write the shares of each copy and rail
    lines = ["Drop at each partition copy's terminal at the virus power, mV, split by level made nearly lossless "
             f"cumulatively from the bumps (resistance times {args.scale})",
             f"layout {args.odb}, inputs {args.inputs}", ""]
    header = ["copy", "rail", "total"] + [name for name, _ in STEPS[1:]] + ["rest", "bumps over", "in middle column"]
    rows = []
    for net in NETS:
        for number in sorted(copies):
            values = [table[(step, net, number)] for step in range(len(STEPS))]
            shares = [values[step - 1] - values[step] for step in range(1, len(STEPS))]
            over, middle, column = bump_column(bumps, net, copies[number])
            rows.append([str(number), net, f"{values[0]:.3f}"] + [f"{share:.3f}" for share in shares]
                        + [f"{values[-1]:.3f}", str(over), f"{middle} at x {column:.1f}"])
        values = [table[(step, net, "top")] for step in range(len(STEPS))]
        rows.append(["top cells", net, f"{values[0]:.3f}"] + [f"{values[step - 1] - values[step]:.3f}"
                                                             for step in range(1, len(STEPS))]
                    + [f"{values[-1]:.3f}", "", ""])
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    lines.append("  ".join(text.rjust(width) for text, width in zip(header, widths)))
    for row in rows:
        lines.append("  ".join(text.rjust(width) for text, width in zip(row, widths)))
    lines.append("")
    lines.append("The top cells' row is the worst of the top's own cells at each step, which may move between steps.")

    # List one copy's current by M7 strap
    for net, number in zip(NETS, args.copy):
        v6, v7, leg = read_strap_currents(Path(f"{stems[(0, net)]}.current.csv"), copies[number])
        lines += ["", f"Copy {number}, {net}: current through the V6 cuts (M6 to M7) and V7 cuts (M7 to M8) "
                  "under each M7 strap, mA, x in the top"]
        lines.append(f"{'strap x':>10}  {'V6':>8}  {'V7':>8}")
        for x in sorted(set(v6) | set(v7)):
            lines.append(f"{x:10.3f}  {v6.get(x, 0.0):8.3f}  {v7.get(x, 0.0):8.3f}")
        lines.append(f"{'sum':>10}  {sum(v6.values()):8.3f}  {sum(v7.values()):8.3f}")
        middle = (copies[number][0] + copies[number][2]) / 2
        legs = [item for item in leg if abs(item[0] - middle) < 1e-3 or abs(item[1] - middle) < 1e-3]
        lines.append(f"M6 segments that touch the copy's terminal column at x {middle:.3f}: {len(legs)}, "
                     f"{sum(item[3] for item in legs):.3f} mA in all")
    (out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"breakdown: wrote {out / 'breakdown.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
