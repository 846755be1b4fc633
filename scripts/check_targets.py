#!/usr/bin/env python3
# Layout targets of both levels

import argparse
import csv
import functools
import json
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import (CHAIN_MAX_FLOPS, CHAIN_SPREAD_MAX, CHANNEL_MAX_UM, PARTITION_UTILIZATION,
                             SCAN_CHAINS, Failures, instance_box, read_lef_sizes, unescape)
from digests import SHORT, print_digests, read_digests

PARTITIONS = 8
LEVELS = ("rtf_partition", "rtf_top")
# Planned sizes as the specification corrects them from the routed levels, taps, hold and repair cells counted,
# to which the spare cells of each level are added
PLAN_PARTITION_INSTANCES = 25700
PLAN_TOP_INSTANCES = 31100
PLAN_INSTANCES = PARTITIONS * PLAN_PARTITION_INSTANCES + PLAN_TOP_INSTANCES
INSTANCE_TOLERANCE = 0.10
# Hold cells of each level, and release 1.1's bar on the top's repair buffers
HOLD_CELLS_MAX = {"rtf_partition": 600, "rtf_top": 3000}
TOP_REPAIR_BUFFERS_BELOW = 4811
HOLD_NAME = re.compile(r"(hold|eco_hold)\d")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_length)\d")
# Static drop of each level at the virus power
DROP_PCT_MAX = {"rtf_partition": 0.40, "rtf_top": 1.71}
RAILS = ("VDD", "VSS")
DROP_ITEM = re.compile(r"drop/(VDD|VSS)$")
DROP_TEXT = re.compile(r"\s*([\d.]+) %")
SLVT_SHARE_MAX = 0.35
UTILIZATION_TARGET = 0.52
# Timing of each level and of the whole block
SETUP_PS_MIN = 25.0
HOLD_PS_MIN = 4.0
SKEW_PS_MAX = 100.0
SPREAD_PS_MAX = 50.0
# Spare cells, judged on each level's own layout
SPARE_PREFIX = "spare_"
SPARE_CLUSTER = re.compile(r"(spare_c\d+)_\S+$")
SPARE_SHARE = (0.01, 0.03)
SPARE_REACH_UM = 30.0
SPARE_LIST_COLUMNS = ("instance", "master", "x_dbu", "y_dbu", "orientation")
SPARE_POWER_LINES = {
    "count": re.compile(r"spares: (\d+) cells, (\d+) flops at the (\w+) corner$"),
    "total": re.compile(r"spares: internal ([\d.]+) uW, switching ([\d.]+) uW, leakage ([\d.]+) uW, "
                        r"total ([\d.]+) uW$"),
    "clock pin": re.compile(r"spares: ([\d.]+) fF of clock pins on the tree$")}
NOT_OWN_CELLS = ("FILLER", "TAPCELL", "DECAP")
FLOP_MASTER = re.compile(r"(DFF|SDF|DHL|DLL)")
SLACK_FIGURE = re.compile(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
FLAT_SLACK = re.compile(r"\s+(slow|fast)\s+(\w+)\s+setup\s+(-?[\d.]+) ps\s+hold\s+(-?[\d.]+) ps$")
FLAT_SPREAD = re.compile(r"\s+(slow|fast)\s+(\w+)\s+clk_core\s+spread\s+([\d.]+) ps over \d+ flops$")
FLAT_MODES = ("func", "shift", "bist")
EXTRACTIONS = {"flow": "the flow's extraction", "signoff": "sign-off's extraction"}
RELEASE_FIGURES = {
    "rtf_partition": ("setup_SS_ps", "hold_FF_ps", "hold_SS_ps", "drop_VDD_pct", "drop_VSS_pct", "power_mw",
                      "cell_area_um2", "hold_cells", "placed_instances"),
    "rtf_top": ("setup_SS_ps", "hold_FF_ps", "hold_SS_ps", "drop_VDD_pct", "drop_VSS_pct", "own_power_mw",
                "cell_area_um2", "hold_cells", "repair_buffers", "placed_instances", "clock_skew_ps",
                *(f"flat_{kind}_{figure}" for kind in EXTRACTIONS
                  for figure in ("setup_SS_ps", "hold_SS_ps", "hold_FF_ps", "clk_core_spread_SS_ps")))}


class Findings(Failures):
    def __init__(self):
        super().__init__()
        self.lines = []

    def check(self, ok, what, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL':4}  {what}: {detail}")
        super().check(ok, what, detail)

    def note(self, text):
        self.lines.append(f"note  {text}")
        print(f"  note  {text}")


class Unreadable(Exception):
    pass


READ_ERRORS = (Unreadable, OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError)


def need(path, what):
    if path is None or not Path(path).is_file():
        raise Unreadable(f"{what} {path} is missing")
    return Path(path)


@functools.lru_cache(maxsize=4)
def read_components(path):
    units = None
    die = None
    rows = []
    declared = None
    components = {}
    statement = ""
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4])))
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            statement = ""
            if not match:
                raise Unreadable(f"{path}: component line not understood")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                              match.group(3))
            location = None
            if place and place.group(1) != "UNPLACED":
                location = (int(place.group(2)), int(place.group(3)), place.group(4))
            components[unescape(match.group(1))] = (match.group(2), location)
    if units is None or die is None or declared is None:
        raise Unreadable(f"{path}: no units, die area or components section")
    if len(components) != declared:
        raise Unreadable(f"{path}: {len(components)} components read of {declared} declared")
    scale = 1.0 / units
    locations = {name: (master, None if location is None else
                        (location[0] * scale, location[1] * scale, location[2]))
                 for name, (master, location) in components.items()}
    return {"die": [value * scale for value in die], "rows": [(x * scale, y * scale) for x, y in rows],
            "components": locations, "units": units}


def read_macro_classes(paths):
    """The first CLASS of each macro, which some abstracts give ahead of the SIZE that read_lef_sizes waits for."""
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) > 1 and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1]
    return classes


def read_summary(path, label):
    for line in need(path, "stage summary").read_text().splitlines():
        match = re.match(rf"{label}\s+([-\d.]+)%", line)
        if match:
            return float(match.group(1)) / 100
    raise Unreadable(f"{path}: no '{label}' line")


def read_chains(path):
    chains = []
    for number, line in enumerate(need(path, "chain order").read_text().splitlines(), 1):
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            chains.append({"port": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["flops"].append(unescape(line.strip()))
        elif line.strip():
            raise Unreadable(f"{path}:{number}: line not understood")
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


def count_cells(layout, sizes):
    placed = 0
    unplaced = 0
    cells = 0
    slvt = 0
    cell_area = 0.0
    macro_area = 0.0
    spares = 0
    spare_area = 0.0
    own_area = 0.0
    for name, (master, location) in layout["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF view of {master}")
        width, height, kind = sizes[master]

        # Split the spare cells from the level's own standard cells
        if name.startswith(SPARE_PREFIX):
            spares += 1
            spare_area += width * height
        elif kind != "BLOCK" and not master.startswith(NOT_OWN_CELLS):
            own_area += width * height

        if master.startswith(("FILLER", "DECAP")):
            continue
        if location is None:
            unplaced += 1
            continue
        placed += 1
        if kind == "BLOCK":
            macro_area += width * height
            continue
        cell_area += width * height
        if master.startswith("TAPCELL"):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    return {"placed": placed, "unplaced": unplaced, "cells": cells, "slvt": slvt,
            "cell_area": cell_area, "macro_area": macro_area, "spares": spares, "spare_area": spare_area,
            "own_area": own_area}


def read_pending(path):
    """Return the pending list's rows for this check, key to reason; a missing list has none."""
    rows = {}
    if path is None or not Path(path).is_file():
        return rows
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith("targets:"):
            if not reason.strip():
                raise SystemExit(f"{path}:{number}: row {key} gives no reason")
            rows[key] = reason.strip()
    return rows


def count_kinds(layout, level):
    """Count the hold cells and repair buffers of a level as the census of runs/hold_census_1.rst does: at the top
    every delay cell and every buffer named by hold repair, in the partition the cells named by hold repair. Spare
    cells never count."""
    hold = 0
    repair = 0
    for name, (master, _) in layout["components"].items():
        name = unescape(name)
        if name.startswith(SPARE_PREFIX):
            continue
        if (level == "rtf_top" and master.startswith("HB")) or \
                (HOLD_NAME.match(name) and master.startswith(("HB", "BUF"))):
            hold += 1
        elif REPAIR_NAME.match(name) and master.startswith(("BUF", "INV")):
            repair += 1
    return hold, repair


def core_area(layout):
    rows = layout["rows"]
    if not rows:
        raise Unreadable("no rows in the layout")
    site_height = 0.27
    die = layout["die"]
    left = min(x for x, _ in rows)
    bottom = min(y for _, y in rows)
    return (die[2] - left + die[0] - left) * (max(y for _, y in rows) + site_height - bottom)


def gaps_between(boxes, axis):
    # Pair each box with its nearest neighbour to the right (axis 0) or above (axis 1) that faces it
    low, high = (0, 2) if axis == 0 else (1, 3)
    other_low, other_high = (1, 3) if axis == 0 else (0, 2)
    gaps = []
    ordered = sorted(boxes, key=lambda item: item[1][low])
    for index, (name, box) in enumerate(ordered):
        nearest = None
        for other_name, other in ordered[index + 1:]:
            if other[other_low] < box[other_high] and other[other_high] > box[other_low] and other[low] >= box[high]:
                gap = other[low] - box[high]
                if nearest is None or gap < nearest[0]:
                    nearest = (gap, other_name)
        if nearest:
            gaps.append((nearest[0], name, nearest[1]))
    return gaps


def check_chains(findings, level, chains, layout):
    # Leave out the spare flops, which are on no chain
    scan_flops = {name for name, (master, _) in layout["components"].items()
                  if master.startswith("SDF") and not name.startswith(SPARE_PREFIX)}
    wanted = SCAN_CHAINS[level]
    findings.check(len(chains) == wanted, f"{level} chain count", f"{len(chains)} chains, wanted {wanted}")
    miscounted = [chain["port"] for chain in chains if chain["length"] != len(chain["flops"])]
    findings.check(not miscounted, f"{level} chain records",
                   f"{len(chains) - len(miscounted)} of {len(chains)} list as many flops as their header")
    longest = max(len(chain["flops"]) for chain in chains)
    findings.check(longest <= CHAIN_MAX_FLOPS, f"{level} chain length",
                   f"longest {longest} flops, limit {CHAIN_MAX_FLOPS}")
    clocks = {}
    for chain in chains:
        clocks.setdefault(chain["clock"], []).append(len(chain["flops"]))
    for clock, lengths in sorted(clocks.items()):
        findings.check(max(lengths) - min(lengths) <= CHAIN_SPREAD_MAX, f"{level} chain balance on {clock}",
                       f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                       f"spread limit {CHAIN_SPREAD_MAX}")
    listed = [flop for chain in chains for flop in chain["flops"]]
    missing = [flop for flop in listed if flop not in scan_flops]
    findings.check(not missing, f"{level} chain flops in the final layout",
                   f"{len(listed) - len(missing)} of {len(listed)} are scan flops there"
                   + (f", first gone: {missing[0]}" if missing else ""))
    repeated = len(listed) - len(set(listed))
    off_chain = len(scan_flops - set(listed))
    findings.check(not repeated and not off_chain, f"{level} chain coverage",
                   f"{len(scan_flops)} scan flops, {off_chain} on no chain, {repeated} listed twice")


def check_partition(findings, args, sizes, figures):
    level = "rtf_partition"
    print(f"Reading {args.partition_def}")
    layout = read_components(need(args.partition_def, "partition layout"))

    # Check the starting utilization
    start = read_summary(args.partition_floorplan_summary, "utilization")
    low, high = PARTITION_UTILIZATION
    findings.check(low <= start <= high, f"{level} starting utilization",
                   f"{100 * start:.1f}% at floorplan ({args.partition_floorplan_summary}), "
                   f"target {100 * UTILIZATION_TARGET:.0f}%, band {100 * low:.0f} to {100 * high:.0f}%")
    counts = count_cells(layout, sizes)
    final = (counts["cell_area"] + counts["macro_area"]) / core_area(layout)
    findings.note(f"{level} final utilization {100 * final:.1f}%, cells with taps and banks over the core")

    # Measure the channels between bank columns
    banks = [(name, instance_box(location, sizes[master])) for name, (master, location)
             in layout["components"].items() if sizes[master][2] == "BLOCK" and location]
    findings.check(len(banks) == 8, f"{level} banks", f"{len(banks)} placed")
    for gap, left, right in sorted(gaps_between(banks, 0)):
        findings.note(f"{level} pin channel {gap:.2f} um between {left.split('.')[0]} and {right.split('.')[0]}, "
                      "holds the pair logic, no width limit")

    # Check the threshold mix
    share = counts["slvt"] / counts["cells"]
    findings.check(share <= SLVT_SHARE_MAX, f"{level} SLVT share",
                   f"{100 * share:.1f}% of {counts['cells']} cells, limit {100 * SLVT_SHARE_MAX:.0f}%")

    # Check the scan chains against the final layout
    check_chains(findings, level, read_chains(args.partition_chains), layout)
    counts["hold"], counts["repair"] = count_kinds(layout, level)
    figures[level] = counts


def check_top(findings, args, sizes, figures):
    level = "rtf_top"
    print(f"Reading {args.top_def}")
    layout = read_components(need(args.top_def, "top layout"))
    counts = count_cells(layout, sizes)

    # Check the channels between partition columns and the spine
    blocks = [(name, instance_box(location, sizes[master])) for name, (master, location)
              in layout["components"].items() if master == "rtf_partition" and location]
    findings.check(len(blocks) == PARTITIONS, f"{level} partitions", f"{len(blocks)} placed")
    columns = gaps_between(blocks, 0)
    spine = gaps_between(blocks, 1)
    findings.check(len(columns) == PARTITIONS - 2 and len(spine) == PARTITIONS // 2, f"{level} channel count",
                   f"{len(columns)} between columns, {len(spine)} across the spine")
    for kind, gaps in (("column channel", columns), ("spine", spine)):
        for gap, left, right in sorted(gaps):
            findings.note(f"{level} {kind} {gap:.2f} um between {left.split('.')[0]} and {right.split('.')[0]}")
    widest = max([gap for gap, _, _ in columns + spine], default=float("inf"))
    findings.check(widest <= CHANNEL_MAX_UM, f"{level} channel width",
                   f"widest {widest:.2f} um, limit {CHANNEL_MAX_UM}")

    # Check the threshold mix
    share = counts["slvt"] / counts["cells"]
    findings.check(share <= SLVT_SHARE_MAX, f"{level} SLVT share",
                   f"{100 * share:.1f}% of {counts['cells']} cells, limit {100 * SLVT_SHARE_MAX:.0f}%")

    # Check the scan chains against the final layout
    check_chains(findings, level, read_chains(args.top_chains), layout)
    counts["placed"] -= len(blocks)

    counts["hold"], counts["repair"] = count_kinds(layout, level)
    figures[level] = counts


def check_cells(findings, args, sizes, figures):
    release = read_release(args)

    # Check each level's hold cells, spare cells left out
    for level in LEVELS:
        counts = figures[level]
        limit = HOLD_CELLS_MAX[level]
        findings.check(counts["hold"] <= limit, f"{level} hold cells",
                       f"{counts['hold']}, at most {limit} wanted (release 1.3: "
                       f"{release[level]['hold_cells']:.0f}, run {args.release_runs[level]})")

    # Report the repair buffers, with release 1.1's bar at the top
    findings.note(f"rtf_partition repair buffers {figures['rtf_partition']['repair']}")
    repair = figures["rtf_top"]["repair"]
    findings.check(repair < TOP_REPAIR_BUFFERS_BELOW, "rtf_top repair buffers",
                   f"{repair}, fewer than {TOP_REPAIR_BUFFERS_BELOW} wanted by release 1.1 (release 1.3: "
                   f"{release['rtf_top']['repair_buffers']:.0f}, run {args.release_runs['rtf_top']})")


@functools.lru_cache(maxsize=4)
def read_report(path, level):
    """The report of a whole sign-off run of a level, whatever its configuration is called."""
    try:
        report = json.loads(need(path, f"{level} sign-off report").read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path} is not readable: {error}")
    if not isinstance(report, dict) or report.get("top") != level:
        raise Unreadable(f"{path} is not a report of {level}")
    return report


def read_drops(path, level):
    """Each rail's static drop in percent, from the ir check of a whole sign-off run."""
    report = read_report(path, level)
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{path} gives no ir check: {error}")
    drops = {}
    for item in items:
        name = DROP_ITEM.match(item.get("name", ""))
        figure = DROP_TEXT.match(item.get("text", ""))
        if name and not figure:
            raise Unreadable(f"{path}: item {item.get('name')} is not understood: {item.get('text')}")
        if name:
            drops[name.group(1)] = float(figure.group(1))
    missing = sorted(set(RAILS) - set(drops))
    if missing:
        raise Unreadable(f"{path} has no drop item for {', '.join(missing)}")
    return drops


def check_drops(findings, args, sizes, figures):
    # Check each level's own drop, rail by rail
    release = read_release(args)
    for level in LEVELS:
        drops = read_drops(level_inputs(args, level)["report"], level)
        limit = DROP_PCT_MAX[level]
        for net in RAILS:
            findings.check(drops[net] <= limit, f"{level} drop {net}",
                           f"{drops[net]:.3f}% at the virus power, at most {limit:.2f}% wanted "
                           f"(release 1.3: {release[level][f'drop_{net}_pct']:.3f}%, run {args.release_runs[level]})")


def read_pins(path):
    """Each top port's layer and centre in um, from the PINS section of a DEF."""
    text = need(path, "top layout").read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{path} has no units or no PINS section")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        name = re.match(r"\s*- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (name and layer and place):
            raise Unreadable(f"{path}: pin entry not understood: {' '.join(entry.split())[:80]}")
        pins[unescape(name.group(1))] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return pins


def check_pin_order(findings, args, sizes, figures):
    # Hold the hand-off's pin order table to the pins of the top's final layout
    pins = read_pins(args.top_def)
    rows = []
    with open(need(args.pin_order, "pin order table")) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    wrong = []
    for row in rows:
        found = pins.get(row["pin"])
        along = "x_um" if row["edge"] in ("north", "south") else "y_um"
        position = found[1] if along == "x_um" else found[2] if found else None
        if found is None or found[0] != row["layer"] or abs(position - float(row[along])) > 0.0005:
            wrong.append(row["pin"])
    missing = sorted(set(pins) - {row["pin"] for row in rows})
    findings.check(not wrong and not missing, "rtf_top pin order table",
                   f"{len(rows)} rows, {len(wrong)} off the layout's pins"
                   + (f" (first {wrong[0]})" if wrong else "")
                   + (f", {len(missing)} ports without a row (first {missing[0]})" if missing else ""))


def check_instances(findings, args, figures):
    # Read the limits files, which must parse even though their cell limits bound synthesized cells, not placed ones
    for path in (args.partition_limits, args.top_limits):
        tomllib.loads(need(path, "limits").read_text())
    release = read_release(args)
    for level, plan in (("rtf_partition", PLAN_PARTITION_INSTANCES), ("rtf_top", PLAN_TOP_INSTANCES)):
        placed = figures[level]["placed"]
        plan += figures[level]["spares"]
        findings.note(f"{level} placed instances {placed}, plan about {plan} with {figures[level]['spares']} spare "
                      f"cells ({100 * (placed / plan - 1):+.1f}%)"
                      + (f", {figures[level]['unplaced']} unplaced" if figures[level]["unplaced"] else "")
                      + f" (release 1.3: {release[level]['placed_instances']:.0f}, run {args.release_runs[level]})")
        if figures[level]["unplaced"]:
            findings.check(False, f"{level} placement", f"{figures[level]['unplaced']} instances unplaced")

    # Hold the whole design to the planned 236,700 and its spare cells, read as within 10%
    total = PARTITIONS * figures["rtf_partition"]["placed"] + figures["rtf_top"]["placed"]
    spares = PARTITIONS * figures["rtf_partition"]["spares"] + figures["rtf_top"]["spares"]
    plan = PLAN_INSTANCES + spares
    deviation = total / plan - 1
    before = PARTITIONS * release["rtf_partition"]["placed_instances"] + release["rtf_top"]["placed_instances"]
    findings.check(abs(deviation) <= INSTANCE_TOLERANCE, "placed instances of the whole design",
                   f"{PARTITIONS} x {figures['rtf_partition']['placed']} + {figures['rtf_top']['placed']} = {total}, "
                   f"{100 * deviation:+.1f}% against about {PLAN_INSTANCES} + {PARTITIONS} x "
                   f"{figures['rtf_partition']['spares']} + {figures['rtf_top']['spares']} spare cells = {plan}, "
                   f"within {100 * INSTANCE_TOLERANCE:.0f}% wanted (release 1.3: {before:.0f}, runs "
                   f"{args.release_runs['rtf_partition']} and {args.release_runs['rtf_top']})")
    cells = PARTITIONS * figures["rtf_partition"]["cells"] + figures["rtf_top"]["cells"]
    slvt = PARTITIONS * figures["rtf_partition"]["slvt"] + figures["rtf_top"]["slvt"]
    findings.check(slvt <= SLVT_SHARE_MAX * cells, "SLVT share of the whole design",
                   f"{100 * slvt / cells:.1f}% of {cells} cells, limit {100 * SLVT_SHARE_MAX:.0f}%")


def read_csv_rows(path, what, columns):
    with open(need(path, what)) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or not set(columns) <= set(rows[0]):
        raise Unreadable(f"{path} has no rows with the columns {', '.join(columns)}")
    return rows


def read_release(args):
    """Release 1.3's figures of each level, from the rows of its run in the release figures."""
    figures = {level: {} for level in LEVELS}
    runs = {run: level for level, run in args.release_runs.items()}
    for row in read_csv_rows(args.release_figures, "release figures", ("run", "figure", "value", "generator")):
        if row["run"] in runs:
            figures[runs[row["run"]]][row["figure"]] = float(row["value"])
    missing = [f"{args.release_runs[level]} {name}" for level in LEVELS for name in RELEASE_FIGURES[level]
               if name not in figures[level]]
    if missing:
        raise Unreadable(f"{args.release_figures} has no release 1.3 figure {', '.join(missing)}")
    return figures


def level_inputs(args, level):
    if level == "rtf_partition":
        return {"def": args.partition_def, "report": args.partition_signoff_report, "spares": args.partition_spares,
                "netlist": args.partition_netlist}
    return {"def": args.top_def, "report": args.top_signoff_report, "spares": args.top_spares,
            "netlist": args.top_netlist}


def signoff_slack(report, path, check, corner):
    """Least slack in ps of a check at a corner over the modes of a sign-off report."""
    values = [value for name, value in report.get("figures", {}).items()
              if (match := SLACK_FIGURE.match(name)) and match.group(1) == check and match.group(3) == corner]
    if not values:
        raise Unreadable(f"{path} gives no {check} slack at {corner}")
    return 1000 * min(values)


def signoff_figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} gives no figure {name}")
    return value


def read_flat(folder):
    """Worst slacks and clk_core spreads of a flat timing run, per corner, from its summary."""
    text = need(Path(folder) / "report.txt", "flat timing report").read_text()
    slacks = {}
    spreads = {}
    for line in text.splitlines():
        if match := FLAT_SLACK.match(line):
            slacks[match.group(1), match.group(2)] = (float(match.group(3)), float(match.group(4)))
        elif match := FLAT_SPREAD.match(line):
            spreads[match.group(1), match.group(2)] = float(match.group(3))
    missing = [f"{corner} {mode}" for corner in ("slow", "fast") for mode in FLAT_MODES
               if (corner, mode) not in slacks or (corner, mode) not in spreads]
    if missing:
        raise Unreadable(f"{folder}/report.txt has no summary for {', '.join(missing)}")
    return {"setup_SS_ps": min(slacks["slow", mode][0] for mode in FLAT_MODES),
            "hold_SS_ps": min(slacks["slow", mode][1] for mode in FLAT_MODES),
            "hold_FF_ps": min(slacks["fast", mode][1] for mode in FLAT_MODES),
            "clk_core_spread_SS_ps": max(spreads["slow", mode] for mode in FLAT_MODES),
            "clk_core_spread_FF_ps": max(spreads["fast", mode] for mode in FLAT_MODES)}


def check_level_signoff(findings, args, level, release):
    inputs = level_inputs(args, level)
    run = args.release_runs[level]
    path = inputs["report"]
    report = read_report(path, level)

    # Check that the sign-off run read this layout
    layout = args.digests.get(inputs["def"])
    read = layout is not None and layout in report.get("inputs", {}).values()
    findings.check(read, f"{level} sign-off run of this layout",
                   f"{report.get('name')} ({report.get('verdict')}) {'read' if read else 'did not read'} "
                   f"{inputs['def']}, sha256 {str(layout)[:SHORT]}")

    # Hold setup and hold to their margins
    for what, check, corner, limit in (("setup at SS", "setup", "SS", SETUP_PS_MIN),
                                       ("hold at FF", "hold", "FF", HOLD_PS_MIN),
                                       ("hold at SS", "hold", "SS", HOLD_PS_MIN)):
        value = signoff_slack(report, path, check, corner)
        before = release[level][f"{check}_{corner}_ps"]
        findings.check(value >= limit, f"{level} {what}", f"{value:+.1f} ps in sign-off, at least {limit:+.0f} ps "
                       f"wanted (release 1.3: {before:+.1f} ps, run {run})")


def check_signoff(findings, args, sizes, figures):
    release = read_release(args)
    for level in LEVELS:
        try:
            check_level_signoff(findings, args, level, release)
        except READ_ERRORS as error:
            findings.check(False, f"{level} sign-off inputs", str(error))

    # Hold the top's clock skew
    path = args.top_signoff_report
    report = read_report(path, "rtf_top")
    run = args.release_runs["rtf_top"]
    skew = 1000 * signoff_figure(report, path, "clock_skew_ns")
    findings.check(skew <= SKEW_PS_MAX, "rtf_top clock skew",
                   f"{skew:.1f} ps in sign-off, at most {SKEW_PS_MAX:.0f} ps wanted "
                   f"(release 1.3: {release['rtf_top']['clock_skew_ps']:.1f} ps, run {run})")

    # Report the power and cell area of both levels beside release 1.3's
    partition = read_report(args.partition_signoff_report, "rtf_partition")
    partition_power = signoff_figure(partition, args.partition_signoff_report, "power_mw")
    own = signoff_figure(report, path, "power_mw") - PARTITIONS * partition_power
    findings.note(f"rtf_top own virus power {own:.2f} mW, the block's less its {PARTITIONS} partition copies "
                  f"(release 1.3: {release['rtf_top']['own_power_mw']:.2f} mW, run {run})")
    findings.note(f"rtf_partition virus power {partition_power:.2f} mW (release 1.3: "
                  f"{release['rtf_partition']['power_mw']:.2f} mW, run {args.release_runs['rtf_partition']})")
    for level, level_report, level_path in (("rtf_top", report, path),
                                            ("rtf_partition", partition, args.partition_signoff_report)):
        area = signoff_figure(level_report, level_path, "cell_area_um2")
        findings.note(f"{level} cell area {area:.1f} um2 in sign-off (release 1.3: "
                      f"{release[level]['cell_area_um2']:.1f} um2, run {args.release_runs[level]})")


def check_flat(findings, args, sizes, figures):
    run = args.release_runs["rtf_top"]
    release = read_release(args)["rtf_top"]
    for kind, folder in (("flow", args.flat_timing), ("signoff", args.flat_timing_signoff)):
        where = EXTRACTIONS[kind]

        # Check that the run timed these netlists
        record = read_digests(need(Path(folder) / "inputs.sha256", "flat timing input record"))
        for level in LEVELS:
            netlist = level_inputs(args, level)["netlist"]
            wanted = args.digests.get(netlist)
            read = record.get(str(Path(netlist).resolve()))
            findings.check(read is not None and read == wanted, f"flat timing on {where} of this {level} netlist",
                           f"{folder} timed {netlist} with sha256 {str(read)[:SHORT]}, "
                           f"the file has sha256 {str(wanted)[:SHORT]}")

        # Hold setup, hold and the clock spread to their margins
        flat = read_flat(folder)
        for check, corner, limit in (("setup", "SS", SETUP_PS_MIN), ("hold", "FF", HOLD_PS_MIN),
                                     ("hold", "SS", HOLD_PS_MIN)):
            value = flat[f"{check}_{corner}_ps"]
            before = release[f"flat_{kind}_{check}_{corner}_ps"]
            findings.check(value >= limit, f"flat {check} at {corner} on {where}",
                           f"{value:+.1f} ps, at least {limit:+.0f} ps wanted "
                           f"(release 1.3: {before:+.1f} ps, run {run})")
        spread = flat["clk_core_spread_SS_ps"]
        before = release[f"flat_{kind}_clk_core_spread_SS_ps"]
        findings.check(spread <= SPREAD_PS_MAX, f"flat clk_core spread at SS on {where}",
                       f"{spread:.1f} ps, at most {SPREAD_PS_MAX:.0f} ps wanted (release 1.3: {before:.1f} ps, "
                       f"run {run})")
        findings.note(f"flat clk_core spread at FF on {where} {flat['clk_core_spread_FF_ps']:.1f} ps")


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_level_spares(findings, args, level, sizes):
    inputs = level_inputs(args, level)
    layout = read_components(need(inputs["def"], f"{level} layout"))
    components = layout["components"]
    counts = count_cells(layout, sizes)

    # Hold the spare area to its share of the level's own standard cells
    if counts["own_area"] <= 0:
        raise Unreadable(f"{inputs['def']} has no standard cells of its own")
    share = counts["spare_area"] / counts["own_area"]
    low, high = SPARE_SHARE
    findings.check(low <= share <= high, f"{level} spare area",
                   f"{counts['spare_area']:.2f} um2 in {counts['spares']} spare cells, {100 * share:.2f}% of the "
                   f"level's own {counts['own_area']:.1f} um2 of standard cells, {100 * low:.0f} to "
                   f"{100 * high:.0f}% wanted")

    # Find each cluster's centre from the box around its cells
    boxes = {}
    loose = []
    for name, (master, location) in sorted(components.items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        cluster = SPARE_CLUSTER.match(name)
        if cluster is None or location is None:
            loose.append(name)
            continue
        boxes.setdefault(cluster.group(1), []).append(instance_box(location, sizes[master]))
    centres = {cluster: box_centre((min(box[0] for box in group), min(box[1] for box in group),
                                    max(box[2] for box in group), max(box[3] for box in group)))
               for cluster, group in boxes.items()}
    findings.check(bool(centres) and not loose, f"{level} spare clusters",
                   f"{len(centres)} placed clusters of {counts['spares'] - len(loose)} cells"
                   + (f", {len(loose)} spare cells unplaced or outside a spare_cNN_ cluster (first {loose[0]})"
                      if loose else ""))

    # Measure each flop's distance to the nearest cluster
    flops = [(name, box_centre(instance_box(location, sizes[master])))
             for name, (master, location) in components.items()
             if location and FLOP_MASTER.match(master) and not name.startswith(SPARE_PREFIX)]
    if not flops:
        raise Unreadable(f"{inputs['def']} has no placed flops")
    if centres:
        worst = (-1.0, None, None)
        beyond = 0
        for name, (x, y) in flops:
            distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
            beyond += distance > SPARE_REACH_UM
            worst = max(worst, (distance, name, cluster))
        findings.check(worst[0] <= SPARE_REACH_UM, f"{level} spare reach",
                       f"worst flop {worst[1]} {worst[0]:.1f} um (Manhattan) from the centre of {worst[2]}, "
                       f"{beyond} of {len(flops)} flops beyond {SPARE_REACH_UM:.0f} um, every flop within "
                       f"{SPARE_REACH_UM:.0f} um wanted")
    else:
        findings.check(False, f"{level} spare reach", f"no spare cluster near any of {len(flops)} flops, every flop "
                       f"within {SPARE_REACH_UM:.0f} um wanted")

    # Match the layout's spare cells to the generator's list
    rows = read_csv_rows(inputs["spares"], f"{level} spare list", SPARE_LIST_COLUMNS)
    units = layout["units"]
    wrong = []
    for row in rows:
        name = row["instance"].strip()
        master = row["master"].strip()
        place = (int(row["x_dbu"]), int(row["y_dbu"]), row["orientation"].strip())
        found = components.get(name)
        if found is None:
            wrong.append(f"{name} absent")
        elif found[0] != master:
            wrong.append(f"{name} placed as {found[0]}, listed as {master}")
        elif found[1] is None:
            wrong.append(f"{name} unplaced")
        elif (round(found[1][0] * units), round(found[1][1] * units), found[1][2]) != place:
            wrong.append(f"{name} at ({round(found[1][0] * units)}, {round(found[1][1] * units)}) {found[1][2]}, "
                         f"listed at ({place[0]}, {place[1]}) {place[2]}")
    listed = {row["instance"].strip() for row in rows}
    unlisted = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in listed)
    findings.check(not wrong and not unlisted, f"{level} spare list",
                   f"{len(rows) - len(wrong)} of {len(rows)} cells of {inputs['spares']} in the layout with their "
                   f"masters, places and orientations, {len(unlisted)} spare cells of the layout not listed"
                   + (f", first wrong {wrong[0]}" if wrong else "")
                   + (f", first unlisted {unlisted[0]}" if unlisted else ""))

    if level == "rtf_partition":
        findings.note(f"rtf_partition spare cells judged on the partition's own layout; each of the {PARTITIONS} "
                      f"copies at the top carries the same {counts['spares']}")


def spare_power_files(args):
    files = {}
    for item in args.spare_power:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            raise Unreadable(f"--spare-power takes LEVEL=FILE with a level of {', '.join(LEVELS)}, not {item}")
        if level in files:
            raise Unreadable(f"--spare-power names {level} twice")
        files[level] = path
    return files


def read_spare_power(path):
    """The spares' cell and flop counts, power in uW and clock pin load in fF, from the views stage's summary."""
    found = {}
    for number, line in enumerate(need(path, "spare power summary").read_text().splitlines(), 1):
        if not line.strip():
            continue
        kinds = [(kind, match) for kind, pattern in SPARE_POWER_LINES.items() if (match := pattern.match(line.strip()))]
        if not kinds:
            raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
        kind, match = kinds[0]
        if kind in found:
            raise Unreadable(f"{path}:{number}: a second {kind} line")
        found[kind] = match.groups()
    missing = [kind for kind in SPARE_POWER_LINES if kind not in found]
    if missing:
        raise Unreadable(f"{path} has no {' or '.join(missing)} line")
    cells, flops, corner = found["count"]
    internal, switching, leakage, total = (float(value) for value in found["total"])
    return {"cells": int(cells), "flops": int(flops), "corner": corner, "internal_uw": internal,
            "switching_uw": switching, "leakage_uw": leakage, "total_uw": total,
            "clock_ff": float(found["clock pin"][0])}


def check_spare_power(findings, args, sizes, figures):
    files = spare_power_files(args)

    # Report each level's spare power beside release 1.3's, which had no spare cells
    for level in LEVELS:
        try:
            if level not in files:
                raise Unreadable(f"no --spare-power {level}=FILE given")
            power = read_spare_power(files[level])
        except READ_ERRORS as error:
            findings.check(False, f"{level} spare power", str(error))
            continue
        findings.note(f"{level} spare power {power['total_uw']:.1f} uW in all, internal {power['internal_uw']:.1f} uW, "
                      f"leakage {power['leakage_uw']:.3f} uW, clock pin load {power['clock_ff']:.1f} fF, "
                      f"{power['cells']} cells with {power['flops']} flops at the {power['corner']} corner from "
                      f"{files[level]} (release 1.3: none (no spares), run {args.release_runs[level]})")


def check_spares(findings, args, sizes, figures):
    for level in LEVELS:
        try:
            check_level_spares(findings, args, level, sizes)
        except READ_ERRORS as error:
            findings.check(False, f"{level} spare inputs", str(error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True, help="final layout of the partition")
    parser.add_argument("--partition-floorplan-summary", required=True, help="summary of the partition's floorplan")
    parser.add_argument("--partition-chains", required=True, help="chain order of the partition")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--partition-netlist", required=True, help="final netlist of the partition")
    parser.add_argument("--partition-spares", required=True,
                        help="generator's list of the partition's spare cells, with the columns instance, master, "
                             "x_dbu, y_dbu and orientation, the placement as the DEF gives it")
    parser.add_argument("--top-def", required=True, help="final layout of the top")
    parser.add_argument("--top-chains", required=True, help="chain order of the top")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--top-netlist", required=True, help="final netlist of the top")
    parser.add_argument("--top-spares", required=True, help="generator's list of the top's spare cells")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", help="pending list whose targets:ITEM rows leave those items open")
    parser.add_argument("--pin-order", required=True, help="pin order table of the top's hand-off")
    parser.add_argument("--top-signoff-report", required=True, help="report.json of the top's whole sign-off run")
    parser.add_argument("--partition-signoff-report", required=True,
                        help="report.json of the partition's whole sign-off run")
    parser.add_argument("--flat-timing", required=True, help="output folder of flat timing on the flow's extraction")
    parser.add_argument("--flat-timing-signoff", required=True,
                        help="output folder of flat timing on sign-off's extraction")
    parser.add_argument("--release-figures", required=True,
                        help="release 1.3's figures of both levels: run,figure,value,generator")
    parser.add_argument("--release-partition-run", default="partition-5", help="release 1.3's run of the partition")
    parser.add_argument("--release-top-run", default="eco-5", help="release 1.3's run of the top")
    parser.add_argument("--spare-power", action="append", default=[], metavar="LEVEL=FILE",
                        help="spare power summary of a level from the views stage, one for each level")
    args = parser.parse_args()
    args.release_runs = {"rtf_partition": args.release_partition_run, "rtf_top": args.release_top_run}

    # Print the digests of every input
    inputs = [args.partition_def, args.partition_floorplan_summary, args.partition_chains, args.partition_limits,
              args.partition_netlist, args.partition_spares, args.top_def, args.top_chains, args.top_limits,
              args.top_netlist, args.top_spares, *args.lef, args.pin_order, args.top_signoff_report,
              args.partition_signoff_report, args.release_figures]
    inputs += [str(Path(folder) / name) for folder in (args.flat_timing, args.flat_timing_signoff)
               for name in ("inputs.sha256", "report.txt")]
    inputs += [item.partition("=")[2] for item in args.spare_power]
    if args.pending:
        inputs.append(args.pending)
    args.digests = print_digests(inputs)

    findings = Findings()
    figures = {}
    print(f"Reading LEF views ({len(args.lef)} files)")
    missing = [path for path in args.lef if not Path(path).is_file()]
    if missing:
        findings.check(False, "LEF views", f"{len(missing)} missing, first {missing[0]}")
    found = [path for path in args.lef if path not in missing]
    sizes, _ = read_lef_sizes(found)
    classes = read_macro_classes(found)
    sizes = {master: (width, height, kind or classes.get(master)) for master, (width, height, kind) in sizes.items()}

    # Check each level, then the whole design
    steps = [check_partition, check_top, check_cells, check_pin_order, check_drops, check_signoff, check_spare_power,
             check_flat, check_spares]
    for step in steps:
        try:
            step(findings, args, sizes, figures)
        except READ_ERRORS as error:
            findings.check(False, step.__name__.replace("check_", "") + " inputs", str(error))
    if len(figures) == 2:
        try:
            check_instances(findings, args, figures)
        except READ_ERRORS + (tomllib.TOMLDecodeError,) as error:
            findings.check(False, "instance inputs", str(error))
    else:
        findings.check(False, "whole design", "not counted: a level could not be read")

    # Leave open the failing items that the pending list names as targets:ITEM, with the item's spaces as '-'
    open_items = []
    failing = []
    rows = read_pending(args.pending)
    for item in findings.items:
        key = "targets:" + item.replace(" ", "-")
        (open_items if key in rows else failing).append(item)
    stale = sorted(set(rows) - {"targets:" + item.replace(" ", "-") for item in findings.items})
    for key in stale:
        failing.append(f"pending row {key} with nothing failing under it")
        findings.lines.append(f"FAIL  pending row {key}: nothing fails under it, so it must be removed")
    for item in open_items:
        findings.lines.append(f"open  {item}: {rows['targets:' + item.replace(' ', '-')]}")
        print(f"  open  {item}: listed in {args.pending}")
    if failing:
        verdict = f"TARGETS FAIL: {', '.join(failing)}"
    elif open_items:
        verdict = f"TARGETS OPEN: {', '.join(open_items)}"
    else:
        verdict = "TARGETS PASS"
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("layout targets\n"
                      + "".join(f"input {(digest or 'missing')[:SHORT]:{SHORT}}  {path}\n"
                                for path, digest in args.digests.items())
                      + "".join(f"{line}\n" for line in findings.lines) + verdict + "\n")
    print(f"Report in {report}")
    print(verdict)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
