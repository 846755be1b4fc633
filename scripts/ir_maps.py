#!/usr/bin/env python3
# Drop maps from the sign-off runs

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

from digests import print_digests

LEVELS = ("rtf_partition", "rtf_top")
NETS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WORST_ROWS = 10
PARTITION = "rtf_partition"


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_voltages(path):
    """Rows of one rail's voltage file: (instance, x, y, volts)."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != COLUMNS:
            raise Unreadable(f"{path} does not start with the header {','.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                rows.append((unescape(fields[0]), float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise Unreadable(f"{path}, line {number}: not understood: {','.join(fields)}")
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def read_report(path, level):
    """The run's drop of each rail in percent, from its ir check."""
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} gives no ir check: {error}")
    if report.get("top") != level:
        raise Unreadable(f"{path} is the report of {report.get('top')}, not {level}")
    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
    for net in NETS:
        if net not in drops:
            raise Unreadable(f"{path} has no drop/{net} item")
    return drops


def read_partition_places(def_path):
    """Origin and orientation of each partition copy, from the top's DEF."""
    places = {}
    units = 1000.0
    pattern = re.compile(r"-\s+(\S+)\s+" + PARTITION + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.search(line)
            if match:
                places[unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units,
                                                    match.group(4))
            if line.startswith("END COMPONENTS"):
                break
    if not places:
        raise Unreadable(f"{def_path} places no {PARTITION}")
    return places


def read_die(def_path):
    """Width and height of a DEF's die in um."""
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                return (max(values[0::2]) - min(values[0::2])) / units, (max(values[1::2]) - min(values[1::2])) / units
    raise Unreadable(f"{def_path} has no DIEAREA")


def drops_of(rows, net, supply):
    rail = supply if net == "VDD" else 0.0
    return [(name, x, y, abs(volts - rail)) for name, x, y, volts in rows]


def worst_table(level, net, run, drops, scale, supply, grade):
    ranked = sorted(drops, key=lambda row: -row[3])[:WORST_ROWS]
    lines = [f"{level} {net}: worst {WORST_ROWS} points of sign-off run {run}, drop at {scale} times the virus power "
             f"at {grade}",
             f"  {'rank':>4}  {'instance':44} {'x um':>9} {'y um':>9} {'1x mV':>8} {f'{scale}x mV':>8} {f'{scale}x %':>8}"]
    for rank, (name, x, y, drop) in enumerate(ranked, start=1):
        lines.append(f"  {rank:>4}  {name:44} {x:9.3f} {y:9.3f} {1e3 * drop:8.3f} {1e3 * scale * drop:8.3f} "
                     f"{100 * scale * drop / supply:8.3f}")
    return lines, ranked[0]


def draw(level, run, maps, scale, supply, size, boxes, path, grade):
    """One panel a rail: the largest drop in each bin, at the scaled power, and each partition copy at its pins' drop."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np

    width, height = size
    step = 1.08 if level == PARTITION else 2.16
    columns, rows = math.ceil(width / step), math.ceil(height / step)
    wide = width > 1.5 * height
    figure, axes = plt.subplots(2 if wide else 1, 1 if wide else 2, figsize=(7.2, 6.6 if wide else 3.6))
    for axis, net in zip(axes, NETS):
        grid = np.full((rows, columns), np.nan)
        for _, x, y, drop in maps[net]:
            column = min(columns - 1, max(0, int(x / step)))
            row = min(rows - 1, max(0, int(y / step)))
            value = 1e3 * scale * drop
            if not value <= grid[row, column]:
                grid[row, column] = value
        image = axis.imshow(grid, origin="lower", extent=(0, columns * step, 0, rows * step), cmap="inferno_r",
                            interpolation="nearest", vmin=0)
        drops = {name: 1e3 * scale * drop for name, _, _, drop in maps[net]}
        for copy, (x0, y0, x1, y1) in boxes.items():
            value = drops.get(copy, float("nan"))
            axis.add_patch(plt.Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor=image.cmap(image.norm(value)),
                                         edgecolor="0.4", linewidth=0.6))
            axis.text((x0 + x1) / 2, (y0 + y1) / 2, f"{copy.split('.')[0]}\n{value:.2f} mV at its pins",
                      ha="center", va="center", fontsize=6, color="white")
        name, x, y, drop = max(maps[net], key=lambda item: item[3])
        axis.plot([x], [y], marker="x", color="tab:blue", markersize=7)
        axis.set_title(f"{net}: worst {1e3 * scale * drop:.2f} mV, {100 * scale * drop / supply:.3f}% at ({x:.1f}, {y:.1f})",
                       fontsize=8)
        axis.set_xlim(0, width)
        axis.set_ylim(0, height)
        axis.set_aspect("equal")
        axis.tick_params(labelsize=7)
        axis.set_xlabel("x (um)", fontsize=7)
        bar = figure.colorbar(image, ax=axis, shrink=0.8, pad=0.02)
        bar.set_label(f"drop at {scale} x virus power (mV)", fontsize=7)
        bar.ax.tick_params(labelsize=7)
    figure.suptitle(f"{level}, static drop at {scale} times the virus power at {grade} of sign-off run {run}, "
                    f"{supply} V supply", fontsize=9)
    figure.tight_layout()
    figure.savefig(path, dpi=90)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Draw the sign-off runs' drop maps at a multiple of the virus power")
    parser.add_argument("--signoff", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="folder of each level's whole sign-off run")
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=RUN", help="name of each level's run")
    parser.add_argument("--def", action="append", required=True, dest="defs", metavar="LEVEL=DEF",
                        help="each level's final DEF, for its outline and the partitions' places")
    parser.add_argument("--grade", required=True, help="the grade of the runs, as in 1.25 GHz")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="limit of the summed drop in percent at the scale")
    parser.add_argument("--share", action="append", default=[], metavar="LEVEL=PERCENT",
                        help="the level's share of the limit at the scale, reported for information")
    parser.add_argument("--out", required=True, help="folder for the tables and the report")
    parser.add_argument("--pictures", help="folder for the pictures; the output folder when not given")
    args = parser.parse_args()

    runs = dict(item.split("=", 1) for item in args.run)
    shares = {level: float(value) for level, value in (item.split("=", 1) for item in args.share)}
    folders = {level: Path(folder) for level, folder in (item.split("=", 1) for item in args.signoff)}
    defs = dict(item.split("=", 1) for item in args.defs)

    # Print the digests of every input
    print_digests([folders[level] / name for level in LEVELS if level in folders
                   for name in ("report.json", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv")]
                  + [defs[level] for level in LEVELS if level in defs])

    out = Path(args.out)
    pictures = Path(args.pictures or args.out)
    out.mkdir(parents=True, exist_ok=True)
    pictures.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    # Read both rails of both levels and hold them to the run's own figures
    maps = {}
    try:
        for level in LEVELS:
            if level not in runs or level not in folders:
                raise Unreadable(f"no run or sign-off folder named for {level}")
            run_dir = folders[level]
            figures = read_report(run_dir / "report.json", level)
            maps[level] = {}
            for net in NETS:
                rows = read_voltages(run_dir / "ir" / f"{net}.voltage.csv")
                maps[level][net] = drops_of(rows, net, args.supply)
                worst = 100 * max(row[3] for row in maps[level][net]) / args.supply
                if abs(worst - figures[net]) > 0.002:
                    raise Unreadable(f"{run_dir}/ir/{net}.voltage.csv gives {worst:.4f}%, and run {runs[level]} "
                                     f"reported {figures[net]}%")
            if len(maps[level]["VDD"]) != len(maps[level]["VSS"]):
                raise Unreadable(f"{level}: {len(maps[level]['VDD'])} VDD rows and {len(maps[level]['VSS'])} VSS rows")
        dies = {level: read_die(defs[level]) for level in LEVELS}
        places = read_partition_places(defs["rtf_top"])
    except (Unreadable, OSError, KeyError) as error:
        say(f"DROP MAPS FAIL: {error}")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        return 1

    # Tabulate and draw each level
    worst = {}
    partition_size = dies[PARTITION]
    for level in LEVELS:
        run = runs[level]
        for net in NETS:
            lines, worst[level, net] = worst_table(level, net, run, maps[level][net], args.scale, args.supply,
                                                   args.grade)
            for line in lines:
                say(line)
            percent = 100 * args.scale * worst[level, net][3] / args.supply
            if level in shares:
                say(f"  information: {percent:.3f}% at {args.scale} times against the {level} share of "
                    f"{shares[level]}%")
            say()
        boxes = {} if level == PARTITION else {copy: (x, y, x + partition_size[0], y + partition_size[1])
                                               for copy, (x, y, _) in places.items()}
        picture = pictures / f"ir_{level}.png"
        draw(level, run, maps[level], args.scale, args.supply, dies[level], boxes, picture, args.grade)
        say(f"drew {picture} ({picture.stat().st_size // 1024} kB)")
        say()

    # Add the partition's worst drop to the top's drop at each copy
    # The partition's worst point moves with the copy's DEF orientation (FS is mirrored about the x axis), and the top's drop there is the drop at the
    # copy's supply pins, which the top's run reports as one point a copy.
    say(f"drop where the levels add, at {args.scale} times the virus power at {args.grade}, runs {runs[PARTITION]} "
        f"and {runs['rtf_top']}, limit {args.limit}%")
    say(f"  {'net':4} {'copy':28} {'partition worst at (x, y) um':>30} {'top mV':>8} {'partition mV':>13} "
        f"{'sum mV':>8} {'sum %':>7}")
    highest = 0.0
    top_rows = {net: {row[0]: row for row in maps["rtf_top"][net]} for net in NETS}
    for net in NETS:
        _, local_x, local_y, partition_drop = worst[PARTITION, net]
        for copy, (x0, y0, orient) in sorted(places.items()):
            if copy not in top_rows[net]:
                say(f"DROP MAPS FAIL: the top's {net} file has no row for {copy}")
                (out / "report.txt").write_text("\n".join(report) + "\n")
                return 1
            x = x0 + (partition_size[0] - local_x if orient in ("FN", "S") else local_x)
            y = y0 + (partition_size[1] - local_y if orient in ("FS", "S") else local_y)
            top_drop = top_rows[net][copy][3]
            total = args.scale * (top_drop + partition_drop)
            percent = 100 * total / args.supply
            highest = max(highest, percent)
            say(f"  {net:4} {copy:28} {f'({x:.1f}, {y:.1f})':>30} {1e3 * args.scale * top_drop:8.3f} "
                f"{1e3 * args.scale * partition_drop:13.3f} {1e3 * total:8.3f} {percent:7.3f}")
    say(f"  highest sum {highest:.3f}% against {args.limit}%, for information")
    say()
    say("DROP MAPS DRAWN")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
