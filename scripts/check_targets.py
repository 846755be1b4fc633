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
# Planned sizes as the specification corrects them from the routed levels, taps, hold and repair cells counted
PLAN_PARTITION_INSTANCES = 25700
PLAN_TOP_INSTANCES = 31100
PLAN_INSTANCES = PARTITIONS * PLAN_PARTITION_INSTANCES + PLAN_TOP_INSTANCES
INSTANCE_TOLERANCE = 0.10
# Release 1.1: hold cells and repair buffers of the top, against release 1.0's figures (runs top-9 and partition-4)
TOP_HOLD_CELLS_MAX = 3000
TOP_HOLD_CELLS_1_0 = 7312
TOP_REPAIR_BUFFERS_BELOW = 4811
PARTITION_HOLD_CELLS_1_0 = 964
HOLD_NAME = re.compile(r"(hold|eco_hold)\d")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_length)\d")
# Release 1.2: the top's static drop at the virus power, a tenth of its 1.9% share held back, against release 1.1's
# figures (runs top-20 and partition-5); the partition's own drop may not rise above release 1.1's
TOP_DROP_PCT_MAX = 1.71
TOP_DROP_PCT_1_1 = {"VDD": 1.7744, "VSS": 1.864}
PARTITION_DROP_PCT_MAX = 0.5
PARTITION_DROP_PCT_1_1 = {"VDD": 0.34771, "VSS": 0.24871}
DROP_ITEM = re.compile(r"drop/(VDD|VSS)$")
DROP_TEXT = re.compile(r"\s*([\d.]+) %")
SLVT_SHARE_MAX = 0.35
UTILIZATION_TARGET = 0.52
# Release 1.3: the functional ECO on the routed top, against release 1.2's figures
ECO_SETUP_PS_MIN = 25.0
ECO_HOLD_PS_MIN = 4.0
ECO_CLOCK_PS_WITHIN = 0.5
STORAGE_MASTER = re.compile(r"(DFF|SDF|DHL|DLL)")
SLACK_FIGURE = re.compile(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
FLAT_SLACK = re.compile(r"\s+(slow|fast)\s+(\w+)\s+setup\s+(-?[\d.]+) ps\s+hold\s+(-?[\d.]+) ps$")
FLAT_SPREAD = re.compile(r"\s+(slow|fast)\s+(\w+)\s+clk_core\s+spread\s+([\d.]+) ps over \d+ flops$")
FLAT_MODES = ("func", "shift", "bist")
EXTRACTIONS = {"flow": "the flow's extraction", "signoff": "sign-off's extraction"}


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
            "components": locations}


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
    for master, location in layout["components"].values():
        if master not in sizes:
            raise Unreadable(f"no LEF view of {master}")
        width, height, kind = sizes[master]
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
            "cell_area": cell_area, "macro_area": macro_area}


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
    every delay cell and every buffer named by hold repair, in the partition the cells named by hold repair."""
    hold = 0
    repair = 0
    for name, (master, _) in layout["components"].items():
        name = unescape(name)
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
    scan_flops = {name for name, (master, _) in layout["components"].items() if master.startswith("SDF")}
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
    findings.note(f"{level} hold cells {counts['hold']} (release 1.0: {PARTITION_HOLD_CELLS_1_0}), "
                  f"repair buffers {counts['repair']}")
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

    # Check release 1.1's hold cells and repair buffers
    counts["hold"], counts["repair"] = count_kinds(layout, level)
    findings.check(counts["hold"] <= TOP_HOLD_CELLS_MAX, f"{level} hold cells",
                   f"{counts['hold']}, at most {TOP_HOLD_CELLS_MAX} wanted (release 1.0: {TOP_HOLD_CELLS_1_0})")
    findings.check(counts["repair"] < TOP_REPAIR_BUFFERS_BELOW, f"{level} repair buffers",
                   f"{counts['repair']}, fewer than {TOP_REPAIR_BUFFERS_BELOW} wanted (release 1.0: "
                   f"{TOP_REPAIR_BUFFERS_BELOW})")
    figures[level] = counts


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
    missing = sorted(set(TOP_DROP_PCT_1_1) - set(drops))
    if missing:
        raise Unreadable(f"{path} has no drop item for {', '.join(missing)}")
    return drops


def check_drops(findings, args, sizes, figures):
    # Check release 1.2's drop at the top and the partition's own drop, rail by rail
    top = read_drops(args.top_signoff_report, "rtf_top")
    partition = read_drops(args.partition_signoff_report, "rtf_partition")
    for net in sorted(top):
        findings.check(top[net] <= TOP_DROP_PCT_MAX, f"rtf_top drop {net}",
                       f"{top[net]:.3f}% at the virus power, at most {TOP_DROP_PCT_MAX}% wanted "
                       f"(release 1.1: {TOP_DROP_PCT_1_1[net]:.3f}%)")
    for net in sorted(partition):
        limit = min(PARTITION_DROP_PCT_MAX, PARTITION_DROP_PCT_1_1[net])
        findings.check(partition[net] <= limit, f"rtf_partition drop {net}",
                       f"{partition[net]:.3f}% at the virus power, at most {limit:.3f}% wanted "
                       f"(within {PARTITION_DROP_PCT_MAX}% and release 1.1's {PARTITION_DROP_PCT_1_1[net]:.3f}%)")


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
    for level, plan in (("rtf_partition", PLAN_PARTITION_INSTANCES), ("rtf_top", PLAN_TOP_INSTANCES)):
        placed = figures[level]["placed"]
        findings.note(f"{level} placed instances {placed}, plan about {plan} ({100 * (placed / plan - 1):+.1f}%)"
                      + (f", {figures[level]['unplaced']} unplaced" if figures[level]["unplaced"] else ""))
        if figures[level]["unplaced"]:
            findings.check(False, f"{level} placement", f"{figures[level]['unplaced']} instances unplaced")

    # Hold the whole design to the planned 236,700, read as within 10%
    total = PARTITIONS * figures["rtf_partition"]["placed"] + figures["rtf_top"]["placed"]
    deviation = total / PLAN_INSTANCES - 1
    findings.check(abs(deviation) <= INSTANCE_TOLERANCE, "placed instances of the whole design",
                   f"{PARTITIONS} x {figures['rtf_partition']['placed']} + {figures['rtf_top']['placed']} = {total}, "
                   f"{100 * deviation:+.1f}% against about {PLAN_INSTANCES}, within "
                   f"{100 * INSTANCE_TOLERANCE:.0f}% wanted")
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
    """Release 1.2's figures: the top-21 rows of the sign-off record, and the run's table for the rest."""
    figures = {}
    for row in read_csv_rows(args.release_record, "sign-off record", ("name", "figure", "value")):
        figures[f"{row['name']}/{row['figure']}"] = float(row["value"])
    for row in read_csv_rows(args.release_figures, "release figures", ("run", "figure", "value", "generator")):
        if row["run"] == args.release_run:
            figures[row["figure"]] = float(row["value"])
    wanted = ["rtf_top/setup_slack_ns", "rtf_top/hold_slack_ns", "rtf_top/power_mw", "rtf_top/cell_area_um2",
              "rtf_partition/power_mw", "hold_slack_SS_ps", "clock_skew_ps"]
    wanted += [f"flat_{kind}_{figure}" for kind in EXTRACTIONS
               for figure in ("setup_SS_ps", "hold_SS_ps", "hold_FF_ps", "clk_core_spread_SS_ps")]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise Unreadable(f"no release {args.release_run} figure {', '.join(missing)} in {args.release_record} "
                         f"or {args.release_figures}")
    return figures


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


def storage_cells(path):
    return {name: master for name, (master, _) in read_components(need(path, "layout"))["components"].items()
            if STORAGE_MASTER.match(master)}


def check_eco_signoff(findings, args, sizes, figures):
    level = "rtf_top"
    run = args.release_run
    release = read_release(args)
    path = args.top_signoff_report
    report = read_report(path, level)

    # Check that the sign-off run read this layout
    layout = args.digests.get(args.top_def)
    read = layout in report.get("inputs", {}).values()
    findings.check(read, f"{level} sign-off run of this layout",
                   f"{report.get('name')} ({report.get('verdict')}) {'read' if read else 'did not read'} "
                   f"{args.top_def}, sha256 {str(layout)[:SHORT]}")

    # Hold setup and hold to their margins
    for what, value, limit, before in (
            ("setup at SS", signoff_slack(report, path, "setup", "SS"), ECO_SETUP_PS_MIN,
             1000 * release["rtf_top/setup_slack_ns"]),
            ("hold at FF", signoff_slack(report, path, "hold", "FF"), ECO_HOLD_PS_MIN,
             1000 * release["rtf_top/hold_slack_ns"]),
            ("hold at SS", signoff_slack(report, path, "hold", "SS"), ECO_HOLD_PS_MIN, release["hold_slack_SS_ps"])):
        findings.check(value >= limit, f"{level} {what}", f"{value:+.1f} ps in sign-off, at least {limit:+.0f} ps "
                       f"wanted (release 1.2: {before:+.1f} ps, run {run})")

    # Hold the clock skew to release 1.2's
    skew = 1000 * signoff_figure(report, path, "clock_skew_ns")
    findings.check(abs(skew - release["clock_skew_ps"]) <= ECO_CLOCK_PS_WITHIN, f"{level} clock skew",
                   f"{skew:.1f} ps in sign-off, within {ECO_CLOCK_PS_WITHIN} ps of release 1.2's "
                   f"{release['clock_skew_ps']:.1f} ps wanted (run {run})")

    # Report the top's own power and cell area beside release 1.2's
    partition = read_report(args.partition_signoff_report, "rtf_partition")
    own = signoff_figure(report, path, "power_mw") - PARTITIONS * signoff_figure(
        partition, args.partition_signoff_report, "power_mw")
    own_before = release["rtf_top/power_mw"] - PARTITIONS * release["rtf_partition/power_mw"]
    findings.note(f"{level} own virus power {own:.2f} mW, the block's less its {PARTITIONS} partition copies "
                  f"(release 1.2: {own_before:.2f} mW, run {run})")
    area = signoff_figure(report, path, "cell_area_um2")
    findings.note(f"{level} cell area {area:.1f} um2 in sign-off (release 1.2: "
                  f"{release['rtf_top/cell_area_um2']:.1f} um2, run {run})")


def check_eco_flat(findings, args, sizes, figures):
    run = args.release_run
    release = read_release(args)
    for kind, folder in (("flow", args.flat_timing), ("signoff", args.flat_timing_signoff)):
        where = EXTRACTIONS[kind]

        # Check that the run timed this netlist
        wanted = args.digests.get(args.top_netlist)
        record = read_digests(need(Path(folder) / "inputs.sha256", "flat timing input record"))
        read = record.get(str(Path(args.top_netlist).resolve()))
        findings.check(read is not None and read == wanted, f"flat timing on {where} of this netlist",
                       f"{folder} timed {args.top_netlist} with sha256 {str(read)[:SHORT]}, "
                       f"the file has sha256 {str(wanted)[:SHORT]}")

        # Hold setup and hold to their margins, and the clock spread to release 1.2's
        flat = read_flat(folder)
        for check, corner, limit in (("setup", "SS", ECO_SETUP_PS_MIN), ("hold", "FF", ECO_HOLD_PS_MIN),
                                     ("hold", "SS", ECO_HOLD_PS_MIN)):
            value = flat[f"{check}_{corner}_ps"]
            before = release[f"flat_{kind}_{check}_{corner}_ps"]
            findings.check(value >= limit, f"flat {check} at {corner} on {where}",
                           f"{value:+.1f} ps, at least {limit:+.0f} ps wanted "
                           f"(release 1.2: {before:+.1f} ps, run {run})")
        spread = flat["clk_core_spread_SS_ps"]
        before = release[f"flat_{kind}_clk_core_spread_SS_ps"]
        findings.check(abs(spread - before) <= ECO_CLOCK_PS_WITHIN, f"flat clk_core spread at SS on {where}",
                       f"{spread:.1f} ps, within {ECO_CLOCK_PS_WITHIN} ps of release 1.2's {before:.1f} ps wanted "
                       f"(run {run})")
        before = release.get(f"flat_{kind}_clk_core_spread_FF_ps")
        findings.note(f"flat clk_core spread at FF on {where} {flat['clk_core_spread_FF_ps']:.1f} ps"
                      + (f" (release 1.2: {before:.1f} ps, run {run})" if before is not None else ""))


def check_eco_cells(findings, args, sizes, figures):
    level = "rtf_top"

    # Check that the ECO added no flop or latch to the layout that it started from
    start = storage_cells(args.start_def)
    final = storage_cells(args.top_def)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    findings.check(not added and not removed, f"{level} flops and latches",
                   f"{len(final)} in the layout and {len(start)} in its start {args.start_def}, "
                   f"{len(added)} added, {len(removed)} removed"
                   + (f", first added {added[0]}" if added else "")
                   + (f", first removed {removed[0]}" if removed else ""))

    # Check that every cell of the ECO's list is in the layout with its master
    cells = read_csv_rows(args.eco_cells, "ECO cell list", ("instance", "master", "connections", "reason"))
    components = read_components(need(args.top_def, "top layout"))["components"]
    wrong = []
    for row in cells:
        name = row["instance"].strip()
        master = row["master"].strip()
        found = components.get(name)
        if found is None or found[0] != master:
            wrong.append(f"{name} {master}" + (f" placed as {found[0]}" if found else " absent"))
    findings.check(not wrong, f"{level} ECO cells",
                   f"{len(cells) - len(wrong)} of {len(cells)} of {args.eco_cells} in the layout with their masters"
                   + (f", first wrong {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True, help="final layout of the partition")
    parser.add_argument("--partition-floorplan-summary", required=True, help="summary of the partition's floorplan")
    parser.add_argument("--partition-chains", required=True, help="chain order of the partition")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-def", required=True, help="final layout of the top")
    parser.add_argument("--top-chains", required=True, help="chain order of the top")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", help="pending list whose targets:ITEM rows leave those items open")
    parser.add_argument("--pin-order", required=True, help="pin order table of the top's hand-off")
    parser.add_argument("--top-signoff-report", required=True, help="report.json of the top's whole sign-off run")
    parser.add_argument("--partition-signoff-report", required=True,
                        help="report.json of the partition's whole sign-off run")
    eco = parser.add_argument_group("release 1.3", "the functional ECO of the routed top, against release 1.2")
    eco.add_argument("--eco-cells", help="the ECO's list of added cells: instance,master,connections,reason")
    eco.add_argument("--start-def", help="the layout that the ECO started from")
    eco.add_argument("--top-netlist", help="final netlist of the top, which flat timing must have read")
    eco.add_argument("--flat-timing", help="output folder of flat timing on the flow's extraction")
    eco.add_argument("--flat-timing-signoff", help="output folder of flat timing on sign-off's extraction")
    eco.add_argument("--release-record", help="sign-off record with the rows of release 1.2's runs")
    eco.add_argument("--release-figures", help="table of release 1.2's figures that the record does not hold")
    eco.add_argument("--release-run", default="top-21", help="release 1.2's run of the top")
    args = parser.parse_args()
    eco_options = ("eco_cells", "start_def", "top_netlist", "flat_timing", "flat_timing_signoff", "release_record",
                   "release_figures")
    given = [name for name in eco_options if getattr(args, name)]
    if given and len(given) != len(eco_options):
        parser.error("the release 1.3 targets need every one of "
                     + ", ".join("--" + name.replace("_", "-") for name in eco_options))

    # Print the digests of every input
    inputs = [args.partition_def, args.partition_floorplan_summary, args.partition_chains, args.partition_limits,
              args.top_def, args.top_chains, args.top_limits, *args.lef, args.pin_order, args.top_signoff_report,
              args.partition_signoff_report]
    if args.pending:
        inputs.append(args.pending)
    if given:
        inputs += [args.start_def, args.eco_cells, args.top_netlist, args.release_record, args.release_figures]
        inputs += [str(Path(folder) / name) for folder in (args.flat_timing, args.flat_timing_signoff)
                   for name in ("inputs.sha256", "report.txt")]
    args.digests = print_digests(inputs)

    findings = Findings()
    figures = {}
    print(f"Reading LEF views ({len(args.lef)} files)")
    missing = [path for path in args.lef if not Path(path).is_file()]
    if missing:
        findings.check(False, "LEF views", f"{len(missing)} missing, first {missing[0]}")
    sizes, _ = read_lef_sizes([path for path in args.lef if path not in missing])

    # Check each level, the ECO when given, then the whole design
    steps = [check_partition, check_top, check_pin_order, check_drops]
    if given:
        steps += [check_eco_signoff, check_eco_flat, check_eco_cells]
    for step in steps:
        try:
            step(findings, args, sizes, figures)
        except (Unreadable, OSError, ValueError, KeyError, IndexError, TypeError) as error:
            findings.check(False, step.__name__.replace("check_", "") + " inputs", str(error))
    if len(figures) == 2:
        try:
            check_instances(findings, args, figures)
        except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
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
