#!/usr/bin/env python3
# Layout and sign-off targets of both levels at both grades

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

ROOT = Path(__file__).resolve().parents[1]
PARTITIONS = 8
LEVELS = ("rtf_partition", "rtf_top")
# Grades: clk_core's period and each level's share of the static drop at the grade's virus power, which add up to
# 3% at 1.25 times that power
GRADES = {
    "1250": {"label": "1.25 GHz", "period_ps": 800.0, "suffix": "_1250",
             "drop": {"rtf_partition": 0.40, "rtf_top": 2.0}},
    "1125": {"label": "1.125 GHz", "period_ps": 888.9, "suffix": "",
             "drop": {"rtf_partition": 0.50, "rtf_top": 1.9}}}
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
RAILS = ("VDD", "VSS")
DROP_ITEM = re.compile(r"drop/(VDD|VSS)$")
DROP_TEXT = re.compile(r"\s*([\d.]+) %")
DROP_SUM_PCT_MAX = 3.0
DROP_SCALE = 1.25
SLVT_SHARE_MAX = 0.35
UTILIZATION_TARGET = 0.52
# Timing of each level and of the whole block, at either grade
SETUP_PS_MIN = 10.0
HOLD_PS_MIN = 4.0
SKEW_PS_MAX = 100.0
SPREAD_PS_MAX = 100.0
SHIFT_PERIOD_PS = 10000.0
WHOLE_RUN_MUST_PASS = ("equiv", "rtl", "gatesim")
# Spare cells, judged on each level's own layout
# Every count of spare cells leaves out the tie cells, which are counted apart; a cluster's area holds both.
SPARE_PREFIX = "spare_"
SPARE_CLUSTER = re.compile(r"(spare_c\d+)_\S+$")
SPARE_SHARE = (0.01, 0.03)
SPARE_REACH = re.compile(r"^\s*(?:export\s+)?SPARE_REACH_UM\s*[:?]?=\s*([\d.]+)\s*$")
SPARE_LIST_COLUMNS = ("instance", "master", "x_dbu", "y_dbu", "orientation")
SPARE_POWER_LINES = {
    "count": re.compile(r"spares: (\d+) cells, (\d+) flops at the (\w+) corner$"),
    "total": re.compile(r"spares: internal ([\d.]+) uW, switching ([\d.]+) uW, leakage ([\d.]+) uW, "
                        r"total ([\d.]+) uW$"),
    "clock pin": re.compile(r"spares: ([\d.]+) fF of clock pins on the tree$")}
NOT_OWN_CELLS = ("FILLER", "TAPCELL", "DECAP")
TIE_MASTERS = ("TIELO", "TIEHI")
SLACK_FIGURE = re.compile(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
# Partition power that the top's sign-off run counted for each copy, in its power check's notes
COPY_POWER_NOTE = re.compile(r"each rtf_partition counts with the ([\d.]+) mW of its own run")
COPY_POWER_MW_WITHIN = 0.001
# Flat timing reports
FLAT_SLACK = re.compile(r"\s+(slow|fast)\s+(\w+)\s+setup\s+(-?[\d.]+) ps\s+hold\s+(-?[\d.]+) ps$")
FLAT_SPREAD = re.compile(r"\s+(slow|fast)\s+(\w+)\s+clk_core\s+spread\s+([\d.]+) ps over (\d+) flops, "
                         r"(\d+) of them spare$")
FLAT_MODE = re.compile(r"mode (\w+)$")
FLAT_PERIOD = re.compile(r"\s+clk_core period ([\d.]+) ps, core_period_ps (\S+)$")
FLAT_MODES = ("func", "shift", "bist")
EXTRACTIONS = {"flow": "the flow's extraction", "signoff": "sign-off's extraction"}
# Drop map reports
DROP_SUM_HEADER = re.compile(r"drop where the levels add, at ([\d.]+) times the virus power at ([\d.]+ GHz), "
                             r"runs (\S+) and (\S+), ")
DROP_SUM_LINE = re.compile(r"\s+(VDD|VSS)\s+(\S+)\s+\(-?[\d.]+, -?[\d.]+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)$")
# Virus phase reports, whose window must be the one that the top's sign-off run counted the power over, and the
# activity that the run took from its own workload run over that window: toggles a second and the share of time high
VIRUS_WINDOW_NS_WITHIN = 0.001
COPY_PROBE_ACTIVITY = re.compile(r'^set "::so::activity\((g_partition\\\[(\d+)\\\]\.u_partition\.probe_valid)\)" '
                                 r'\{(\S+) (\S+)\}$')
RELEASE = "release 1.5"
RELEASE_FIGURES = {
    "rtf_partition": ("setup_SS_ps", "hold_FF_ps", "hold_SS_ps", "clock_skew_ps", "drop_VDD_pct", "drop_VSS_pct",
                      "power_mw", "cell_area_um2", "cells", "slvt_pct", "hold_cells", "repair_buffers",
                      "placed_instances", "spare_cells", "tie_cells", "spare_area_pct", "spare_reach_um"),
    "rtf_top": ("setup_SS_ps", "hold_FF_ps", "hold_SS_ps", "clock_skew_ps", "drop_VDD_pct", "drop_VSS_pct",
                "drop_sum_VDD_pct", "drop_sum_VSS_pct", "power_mw", "own_power_mw", "cell_area_um2", "cells",
                "slvt_pct", "hold_cells", "repair_buffers", "placed_instances", "spare_cells", "tie_cells",
                "spare_area_pct", "spare_reach_um", "design_slvt_pct", "design_placed_instances",
                *(f"flat_{kind}_{figure}" for kind in EXTRACTIONS
                  for figure in ("setup_SS_ps", "hold_SS_ps", "hold_FF_ps", "clk_core_spread_SS_ps")))}


class Findings(Failures):
    def __init__(self):
        super().__init__()
        self.lines = []
        self.counts = {}

    def check(self, ok, what, detail, count=None):
        """Judge an item; count is its figure where fewer is better, which a pending row may give as its miss."""
        self.lines.append(f"{'pass' if ok else 'FAIL':4}  {what}: {detail}")
        if count is not None:
            self.counts[what] = count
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
    ties = 0
    spare_area = 0.0
    own_area = 0.0
    for name, (master, location) in layout["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF view of {master}")
        width, height, kind = sizes[master]

        # Split the spare and tie cells of the clusters from the level's own standard cells
        if name.startswith(SPARE_PREFIX):
            if master.startswith(TIE_MASTERS):
                ties += 1
            else:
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
    return {"placed": placed, "unplaced": unplaced, "cells": cells, "slvt": slvt, "cell_area": cell_area,
            "macro_area": macro_area, "spares": spares, "ties": ties, "spare_area": spare_area, "own_area": own_area}


def spare_count(counts):
    return f"{counts['spares']} spare cells and {counts['ties']} tie cells"


# A pending row's reason starts with the figure of its miss, such as "3,233 hold cells ..."
PENDING_FIGURE = re.compile(r"^(\d{1,3}(?:,\d{3})+|\d+)\b")


def pending_figure(reason):
    """The figure that a pending row's reason starts with, or None."""
    match = PENDING_FIGURE.match(reason)
    return int(match.group(1).replace(",", "")) if match else None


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
    release = read_release(args)[level]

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
                   f"{100 * share:.1f}% of {counts['cells']} cells, limit {100 * SLVT_SHARE_MAX:.0f}% "
                   f"({RELEASE}: {release['slvt_pct']:.1f}%, run {args.release_runs[level]})")

    # Check the scan chains against the final layout
    check_chains(findings, level, read_chains(args.partition_chains), layout)
    counts["hold"], counts["repair"] = count_kinds(layout, level)
    figures[level] = counts


def check_top(findings, args, sizes, figures):
    level = "rtf_top"
    print(f"Reading {args.top_def}")
    layout = read_components(need(args.top_def, "top layout"))
    counts = count_cells(layout, sizes)
    release = read_release(args)[level]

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
                   f"{100 * share:.1f}% of {counts['cells']} cells, limit {100 * SLVT_SHARE_MAX:.0f}% "
                   f"({RELEASE}: {release['slvt_pct']:.1f}%, run {args.release_runs[level]})")

    # Check the scan chains against the final layout
    check_chains(findings, level, read_chains(args.top_chains), layout)
    counts["placed"] -= len(blocks)

    counts["hold"], counts["repair"] = count_kinds(layout, level)
    figures[level] = counts


def check_cells(findings, args, sizes, figures):
    release = read_release(args)
    for level in LEVELS:
        counts = figures[level]
        before = release[level]
        run = args.release_runs[level]

        # Report the cells beside release 1.5's; their area is sign-off's, reported with each run
        findings.note(f"{level} cells {counts['cells']}, placed, fill, decap and taps left out, spare and tie cells "
                      f"counted ({RELEASE}: {before['cells']:.0f}, run {run})")

        # Check the hold cells, spare cells left out
        limit = HOLD_CELLS_MAX[level]
        findings.check(counts["hold"] <= limit, f"{level} hold cells",
                       f"{counts['hold']}, at most {limit} wanted ({RELEASE}: {before['hold_cells']:.0f}, run {run})",
                       count=counts["hold"])

    # Report the repair buffers, with release 1.1's bar at the top
    before = release["rtf_partition"]
    findings.note(f"rtf_partition repair buffers {figures['rtf_partition']['repair']} ({RELEASE}: "
                  f"{before['repair_buffers']:.0f}, run {args.release_runs['rtf_partition']})")
    repair = figures["rtf_top"]["repair"]
    before = release["rtf_top"]
    findings.check(repair < TOP_REPAIR_BUFFERS_BELOW, "rtf_top repair buffers",
                   f"{repair}, fewer than {TOP_REPAIR_BUFFERS_BELOW} wanted by release 1.1 ({RELEASE}: "
                   f"{before['repair_buffers']:.0f}, run {args.release_runs['rtf_top']})", count=repair)


@functools.lru_cache(maxsize=8)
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
    release = read_release(args)
    runs = args.release_runs
    for level, plan in (("rtf_partition", PLAN_PARTITION_INSTANCES), ("rtf_top", PLAN_TOP_INSTANCES)):
        counts = figures[level]
        placed = counts["placed"]
        plan += counts["spares"] + counts["ties"]
        findings.note(f"{level} placed instances {placed}, plan about {plan} with its {spare_count(counts)} "
                      f"({100 * (placed / plan - 1):+.1f}%)"
                      + (f", {counts['unplaced']} unplaced" if counts["unplaced"] else "")
                      + f" ({RELEASE}: {release[level]['placed_instances']:.0f}, run {runs[level]})")
        if counts["unplaced"]:
            findings.check(False, f"{level} placement", f"{counts['unplaced']} instances unplaced")

    # Hold the whole design to the planned 236,700 and its spare and tie cells, read as within 10%
    partition, top = figures["rtf_partition"], figures["rtf_top"]
    total = PARTITIONS * partition["placed"] + top["placed"]
    clusters = PARTITIONS * (partition["spares"] + partition["ties"]) + top["spares"] + top["ties"]
    plan = PLAN_INSTANCES + clusters
    deviation = total / plan - 1
    findings.check(abs(deviation) <= INSTANCE_TOLERANCE, "placed instances of the whole design",
                   f"{PARTITIONS} x {partition['placed']} + {top['placed']} = {total}, {100 * deviation:+.1f}% "
                   f"against about {PLAN_INSTANCES} + {PARTITIONS} x ({spare_count(partition)}) + "
                   f"{spare_count(top)} = {plan}, within {100 * INSTANCE_TOLERANCE:.0f}% wanted ({RELEASE}: "
                   f"{release['rtf_top']['design_placed_instances']:.0f}, runs {runs['rtf_partition']} and "
                   f"{runs['rtf_top']})")
    cells = PARTITIONS * partition["cells"] + top["cells"]
    slvt = PARTITIONS * partition["slvt"] + top["slvt"]
    findings.check(slvt <= SLVT_SHARE_MAX * cells, "SLVT share of the whole design",
                   f"{100 * slvt / cells:.1f}% of {cells} cells, limit {100 * SLVT_SHARE_MAX:.0f}% ({RELEASE}: "
                   f"{release['rtf_top']['design_slvt_pct']:.1f}%, runs {runs['rtf_partition']} and {runs['rtf_top']})")


def read_csv_rows(path, what, columns):
    with open(need(path, what)) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or not set(columns) <= set(rows[0]):
        raise Unreadable(f"{path} has no rows with the columns {', '.join(columns)}")
    return rows


@functools.lru_cache(maxsize=1)
def release_figures(path, partition_run, top_run):
    figures = {level: {} for level in LEVELS}
    runs = {partition_run: "rtf_partition", top_run: "rtf_top"}
    for row in read_csv_rows(path, "release figures", ("run", "figure", "value", "generator")):
        if row["run"] in runs:
            figures[runs[row["run"]]][row["figure"]] = float(row["value"])
    missing = [f"{name} of {level}" for level in LEVELS for name in RELEASE_FIGURES[level]
               if name not in figures[level]]
    if missing:
        raise Unreadable(f"{path} has no {RELEASE} figure {', '.join(missing)}")
    return figures


def read_release(args):
    """Release 1.5's figures of each level, from the rows of its runs in the release figures."""
    return release_figures(args.release_figures, args.release_runs["rtf_partition"], args.release_runs["rtf_top"])


def level_inputs(args, level, grade=None):
    if level == "rtf_partition":
        inputs = {"def": args.partition_def, "spares": args.partition_spares, "netlist": args.partition_netlist,
                  "settings": args.partition_spare_settings}
        if grade:
            inputs.update(report=args.partition_signoff_report[grade], limits=args.partition_limits[grade])
    else:
        inputs = {"def": args.top_def, "spares": args.top_spares, "netlist": args.top_netlist,
                  "settings": args.top_spare_settings}
        if grade:
            inputs.update(report=args.top_signoff_report[grade], limits=args.top_limits[grade])
    if grade:
        configuration = level + GRADES[grade]["suffix"]
        inputs["configuration"] = configuration
        inputs["run"] = args.runs.get(configuration, configuration)
    return inputs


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


def listing(names, limit=6):
    names = list(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_whole_run(findings, args, level, grade):
    # Hold the level to a whole sign-off run that passed every check it ran
    inputs = level_inputs(args, level, grade)
    what = f"{level} at {GRADES[grade]['label']}"
    path = inputs["report"]
    report = read_report(path, level)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise Unreadable(f"{path} lists no checks")
    status = {name: str(check.get("status")) for name, check in checks.items()}
    not_run = list(report.get("not_run") or [])
    inapplicable = sorted(name for name, state in status.items() if state == "n/a")
    other = sorted(name for name, state in status.items() if state not in ("pass", "n/a"))
    short = [f"{name} {status.get(name, 'absent')}" for name in WHOLE_RUN_MUST_PASS if status.get(name) != "pass"]
    findings.check(report.get("verdict") == "PASS" and not not_run and not other and not short,
                   f"{what} whole sign-off run",
                   f"run {inputs['run']} ({report.get('name')}) SIGNOFF {report.get('verdict')} "
                   f"{'under' if report.get('release') else 'without'} the release bars in {path}, {len(status)} "
                   f"checks, {len(status) - len(inapplicable) - len(other)} pass and {len(inapplicable)} n/a"
                   + (f" ({listing(inapplicable)})" if inapplicable else "")
                   + (f", {len(not_run)} not run ({listing(not_run)})" if not_run else "")
                   + (f", {listing(f'{name} {status[name]}' for name in other)}" if other else "")
                   + f"; every check run and {', '.join(WHOLE_RUN_MUST_PASS)} passing wanted"
                   + (f", found {', '.join(short)}" if short else ""))


def check_level_signoff(findings, args, level, grade):
    inputs = level_inputs(args, level, grade)
    target = GRADES[grade]
    what = f"{level} at {target['label']}"
    release, run = read_release(args)[level], args.release_runs[level]
    path = inputs["report"]
    report = read_report(path, level)

    # Check that the run read this layout as the file that it names, at the grade's period
    # Names in a report are relative to the checkout that ran it, which must be this one or hold this build.
    layout = args.digests.get(inputs["def"])
    wanted = Path(inputs["def"]).resolve()
    read = layout is not None and any((ROOT / name).resolve() == wanted and digest == layout
                                      for name, digest in report.get("inputs", {}).items())
    findings.check(read, f"{what} sign-off run of this layout",
                   f"run {inputs['run']} ({report.get('name')}, {report.get('verdict')}) "
                   f"{'read' if read else 'did not read'} {inputs['def']}, sha256 {str(layout)[:SHORT]}")
    period = 1000 * signoff_figure(report, path, "period_clk_core_ns")
    findings.check(abs(period - target["period_ps"]) < 0.05, f"{what} clk_core period",
                   f"{period:.1f} ps in sign-off run {inputs['run']} ({report.get('name')}), "
                   f"{target['period_ps']:.1f} ps wanted")

    # Check that the grade's limits are the grade's own
    limits = tomllib.loads(need(inputs["limits"], "limits").read_text())
    share = limits.get("limits", {}).get("ir_drop_pct")
    periods = sorted({clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
                      if clock.get("name") == "clk_core" and "shift" not in clock.get("modes", [])})
    right = len(periods) == 1 and abs(periods[0] - target["period_ps"] / 1000) < 1e-6
    findings.check(share == target["drop"][level] and right,
                   f"{what} limits",
                   f"{inputs['limits']} gives ir_drop_pct {share} and clk_core at {', '.join(map(str, periods))} ns "
                   f"outside shift, {target['drop'][level]} and {target['period_ps'] / 1000:g} ns wanted")

    # Hold setup, hold and the clock skew to their margins
    for label, check, corner, limit in (("setup at SS", "setup", "SS", SETUP_PS_MIN),
                                        ("hold at FF", "hold", "FF", HOLD_PS_MIN),
                                        ("hold at SS", "hold", "SS", HOLD_PS_MIN)):
        value = signoff_slack(report, path, check, corner)
        findings.check(value >= limit, f"{what} {label}",
                       f"{value:+.1f} ps in sign-off run {inputs['run']}, at least {limit:+.0f} ps wanted "
                       f"({RELEASE}: {release[f'{check}_{corner}_ps']:+.1f} ps at 1.125 GHz, run {run})")
    skew = 1000 * signoff_figure(report, path, "clock_skew_ns")
    findings.check(skew <= SKEW_PS_MAX, f"{what} clock skew",
                   f"{skew:.1f} ps in sign-off run {inputs['run']}, at most {SKEW_PS_MAX:.0f} ps wanted "
                   f"({RELEASE}: {release['clock_skew_ps']:.1f} ps, run {run})")

    # Hold each rail's drop at the grade's virus power to the level's share at the grade
    drops = read_drops(path, level)
    for net in RAILS:
        findings.check(drops[net] <= target["drop"][level], f"{what} drop {net}",
                       f"{drops[net]:.3f}% at the virus power, at most {target['drop'][level]:.2f}% wanted "
                       f"({RELEASE}: {release[f'drop_{net}_pct']:.3f}% at 1.125 GHz, run {run})")

    # Report the cell area that sign-off counted
    findings.note(f"{what} cell area {signoff_figure(report, path, 'cell_area_um2'):.1f} um2 and "
                  f"{signoff_figure(report, path, 'placed_cells'):.0f} placed cells in sign-off run {inputs['run']} "
                  f"({RELEASE}: {release['cell_area_um2']:.1f} um2, {release['cells']:.0f} cells, run {run})")


def check_power(findings, args, grade):
    label = GRADES[grade]["label"]
    partition = level_inputs(args, "rtf_partition", grade)
    top = level_inputs(args, "rtf_top", grade)
    release = read_release(args)
    runs = args.release_runs
    partition_report = read_report(partition["report"], "rtf_partition")
    top_report = read_report(top["report"], "rtf_top")
    partition_power = signoff_figure(partition_report, partition["report"], "power_mw")
    top_power = signoff_figure(top_report, top["report"], "power_mw")
    macro_power = signoff_figure(top_report, top["report"], "macro_power_mw")

    # Check that the top's run counted each partition copy at the same grade's partition run's power
    # The copies are the top's only macros, so their power is the macro power over the copies. The power check's note
    # gives the same figure rounded.
    counted = macro_power / PARTITIONS
    notes = ((top_report.get("checks") or {}).get("power") or {}).get("notes") or []
    noted = [float(match.group(1)) for note in notes if (match := COPY_POWER_NOTE.search(str(note)))]
    agree = not noted or abs(noted[0] - counted) < 0.006
    findings.check(abs(counted - partition_power) <= COPY_POWER_MW_WITHIN and agree,
                   f"rtf_top at {label} partition power",
                   f"run {top['run']} ({top_report.get('name')}) counted {counted:.3f} mW for each of the "
                   f"{PARTITIONS} partition copies, and the {label} partition run {partition['run']} "
                   f"({partition_report.get('name')}) reports {partition_power:.3f} mW"
                   + (f"; its power check notes {noted[0]:.2f} mW a copy" if noted else
                      "; its power check notes no figure a copy")
                   + f", the same within {COPY_POWER_MW_WITHIN} mW wanted")

    # Report the virus power of both levels
    own = top_power - macro_power
    findings.note(f"rtf_partition at {label} virus power {partition_power:.2f} mW in run {partition['run']} "
                  f"({RELEASE}: {release['rtf_partition']['power_mw']:.2f} mW at 1.125 GHz, run "
                  f"{runs['rtf_partition']})")
    findings.note(f"rtf_top at {label} virus power {top_power:.2f} mW in run {top['run']}, its own {own:.2f} mW "
                  f"without the {PARTITIONS} partition copies ({RELEASE}: {release['rtf_top']['power_mw']:.2f} mW, own "
                  f"{release['rtf_top']['own_power_mw']:.2f} mW at 1.125 GHz, run {runs['rtf_top']})")


def check_signoff(findings, args, sizes, figures):
    for grade in GRADES:
        for level in LEVELS:
            for step in (check_whole_run, check_level_signoff):
                try:
                    step(findings, args, level, grade)
                except READ_ERRORS + (tomllib.TOMLDecodeError,) as error:
                    findings.check(False, f"{level} at {GRADES[grade]['label']} sign-off inputs", str(error))
        try:
            check_power(findings, args, grade)
        except READ_ERRORS as error:
            findings.check(False, f"rtf_top at {GRADES[grade]['label']} power inputs", str(error))


def read_flat(folder):
    """Verdict, clk_core periods by mode, worst slacks and clk_core spreads of a flat timing run, from its report."""
    text = need(Path(folder) / "report.txt", "flat timing report").read_text()
    verdict = text.rstrip().splitlines()[-1] if text.strip() else "nothing"
    slacks = {}
    spreads = {}
    periods = {}
    mode = None
    for line in text.splitlines():
        if match := FLAT_MODE.match(line):
            mode = match.group(1)
        elif match := FLAT_PERIOD.match(line):
            periods.setdefault(mode, set()).add(float(match.group(1)))
        elif match := FLAT_SLACK.match(line):
            slacks[match.group(1), match.group(2)] = (float(match.group(3)), float(match.group(4)))
        elif match := FLAT_SPREAD.match(line):
            spreads[match.group(1), match.group(2)] = (float(match.group(3)), int(match.group(4)),
                                                       int(match.group(5)))
    missing = [f"{corner} {mode}" for corner in ("slow", "fast") for mode in FLAT_MODES
               if (corner, mode) not in slacks or (corner, mode) not in spreads]
    if missing:
        raise Unreadable(f"{folder}/report.txt has no summary for {', '.join(missing)} (it ends in {verdict[:160]})")
    if set(periods) != set(FLAT_MODES):
        raise Unreadable(f"{folder}/report.txt gives no clk_core period for every mode")
    worst = {corner: max(FLAT_MODES, key=lambda mode: spreads[corner, mode][0]) for corner in ("slow", "fast")}
    return {"verdict": verdict, "periods": periods,
            "setup_SS_ps": min(slacks["slow", mode][0] for mode in FLAT_MODES),
            "hold_SS_ps": min(slacks["slow", mode][1] for mode in FLAT_MODES),
            "hold_FF_ps": min(slacks["fast", mode][1] for mode in FLAT_MODES),
            "clk_core_spread_SS_ps": spreads["slow", worst["slow"]],
            "clk_core_spread_FF_ps": spreads["fast", worst["fast"]]}


def check_flat_run(findings, args, grade, kind, folder):
    target = GRADES[grade]
    where = f"at {target['label']} on {EXTRACTIONS[kind]}"
    release, run = read_release(args)["rtf_top"], args.release_runs["rtf_top"]

    # Check that the run timed these netlists
    record = read_digests(need(Path(folder) / "inputs.sha256", "flat timing input record"))
    for level in LEVELS:
        netlist = level_inputs(args, level)["netlist"]
        wanted = args.digests.get(netlist)
        read = record.get(str(Path(netlist).resolve()))
        findings.check(read is not None and read == wanted, f"flat timing {where} of this {level} netlist",
                       f"{folder} timed {netlist} with sha256 {str(read)[:SHORT]}, "
                       f"the file has sha256 {str(wanted)[:SHORT]}")

    # Check the period that the run timed and its verdict
    flat = read_flat(folder)
    timed = sorted(flat["periods"]["func"] | flat["periods"]["bist"])
    right = timed == [target["period_ps"]] and flat["periods"]["shift"] == {SHIFT_PERIOD_PS}
    findings.check(right and flat["verdict"] == "FLAT TIMING PASS", f"flat timing {where}",
                   f"{folder} timed clk_core at {', '.join(f'{value:.1f}' for value in timed)} ps"
                   + (f", {target['period_ps']:.1f} ps wanted" if not right else " in func and bist")
                   + f", and ended in {flat['verdict'][:300]}")

    # Hold setup, hold and the clock spread to their margins
    for check, corner, limit in (("setup", "SS", SETUP_PS_MIN), ("hold", "FF", HOLD_PS_MIN),
                                 ("hold", "SS", HOLD_PS_MIN)):
        value = flat[f"{check}_{corner}_ps"]
        findings.check(value >= limit, f"flat {check} at {corner} {where}",
                       f"{value:+.1f} ps, at least {limit:+.0f} ps wanted "
                       f"({RELEASE}: {release[f'flat_{kind}_{check}_{corner}_ps']:+.1f} ps at 1.125 GHz, run {run})")
    spread, flops, spares = flat["clk_core_spread_SS_ps"]
    findings.check(spread <= SPREAD_PS_MAX, f"flat clk_core spread at SS {where}",
                   f"{spread:.1f} ps over {flops} flops with the {spares} spare flops, at most {SPREAD_PS_MAX:.0f} ps "
                   f"wanted ({RELEASE}: {release[f'flat_{kind}_clk_core_spread_SS_ps']:.1f} ps without the spare "
                   f"flops, run {run})")
    spread, flops, spares = flat["clk_core_spread_FF_ps"]
    findings.note(f"flat clk_core spread at FF {where} {spread:.1f} ps over {flops} flops with the {spares} spare "
                  f"flops")


def check_flat(findings, args, sizes, figures):
    for grade in GRADES:
        for kind, folders in (("flow", args.flat_timing), ("signoff", args.flat_timing_signoff)):
            try:
                check_flat_run(findings, args, grade, kind, folders[grade])
            except READ_ERRORS as error:
                findings.check(False, f"flat timing inputs at {GRADES[grade]['label']} on {EXTRACTIONS[kind]}",
                               str(error))


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_reach(path):
    """The level's spare reach in um, from its spare settings."""
    values = [float(match.group(1)) for line in need(path, "spare settings").read_text().splitlines()
              if (match := SPARE_REACH.match(line))]
    if len(values) != 1:
        raise Unreadable(f"{path} sets SPARE_REACH_UM {len(values)} times, not once")
    return values[0]


def check_level_spares(findings, args, level, sizes):
    inputs = level_inputs(args, level)
    layout = read_components(need(inputs["def"], f"{level} layout"))
    components = layout["components"]
    counts = count_cells(layout, sizes)
    release, run = read_release(args)[level], args.release_runs[level]
    reach = read_reach(inputs["settings"])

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

    # Hold the clusters' area, spare and tie cells, to its share of the level's own standard cells
    if counts["own_area"] <= 0:
        raise Unreadable(f"{inputs['def']} has no standard cells of its own")
    share = counts["spare_area"] / counts["own_area"]
    low, high = SPARE_SHARE
    findings.check(low <= share <= high, f"{level} spare area",
                   f"{counts['spare_area']:.2f} um2 in {len(centres)} clusters ({spare_count(counts)}), "
                   f"{100 * share:.2f}% of the level's own {counts['own_area']:.1f} um2 of standard cells, "
                   f"{100 * low:.0f} to {100 * high:.0f}% wanted ({RELEASE}: {release['spare_area_pct']:.2f}% with "
                   f"{release['spare_cells']:.0f} spare cells and {release['tie_cells']:.0f} tie cells, run {run})")
    findings.check(bool(centres) and not loose, f"{level} spare clusters",
                   f"{len(centres)} placed clusters of {spare_count(counts)}"
                   + (f", {len(loose)} of them unplaced or outside a spare_cNN_ cluster (first {loose[0]})"
                      if loose else ""))

    # Measure each placed standard cell's distance to the nearest cluster centre
    # Fill, decap and taps are left out, since a change never connects to them.
    cells = [(name, box_centre(instance_box(location, sizes[master])))
             for name, (master, location) in components.items()
             if location and sizes[master][2] != "BLOCK" and not name.startswith(SPARE_PREFIX)
             and not master.startswith(NOT_OWN_CELLS)]
    if not cells:
        raise Unreadable(f"{inputs['def']} has no placed standard cells")
    if centres:
        worst = (-1.0, None, None)
        beyond = 0
        for name, (x, y) in cells:
            distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
            beyond += distance > reach
            worst = max(worst, (distance, name, cluster))
        findings.check(worst[0] <= reach, f"{level} spare reach",
                       f"worst cell {worst[1]} {worst[0]:.1f} um (Manhattan) from the centre of {worst[2]}, "
                       f"{beyond} of {len(cells)} placed standard cells beyond the level's reach of {reach:g} um "
                       f"({inputs['settings']}), every one within it wanted ({RELEASE}: worst flop "
                       f"{release['spare_reach_um']:.1f} um, cells other than flops not measured, run {run})")
    else:
        findings.check(False, f"{level} spare reach", f"no spare cluster near any of {len(cells)} placed standard "
                       f"cells, every one within {reach:g} um wanted")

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
    ties = sum(row["master"].strip().startswith(TIE_MASTERS) for row in rows)
    unlisted = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in listed)
    findings.check(not wrong and not unlisted, f"{level} spare list",
                   f"{len(rows) - len(wrong)} of {len(rows)} cells of {inputs['spares']} ({len(rows) - ties} spare "
                   f"cells and {ties} tie cells) in the layout with their masters, places and orientations, "
                   f"{len(unlisted)} cells of the layout's clusters not listed"
                   + (f", first wrong {wrong[0]}" if wrong else "")
                   + (f", first unlisted {unlisted[0]}" if unlisted else ""))

    if level == "rtf_partition":
        findings.note(f"rtf_partition spare cells judged on the partition's own layout; each of the {PARTITIONS} "
                      f"copies at the top carries the same {spare_count(counts)}")
    return counts


def check_drop_maps(findings, args, grade):
    # Check that the drop maps were drawn from the grade's sign-off runs
    label = GRADES[grade]["label"]
    folder = Path(args.drop_maps[grade])
    record = read_digests(need(folder / "inputs.sha256", "drop map input record"))
    for level in LEVELS:
        report = level_inputs(args, level, grade)["report"]
        wanted = args.digests.get(report)
        read = record.get(str(Path(report).resolve()))
        findings.check(read is not None and read == wanted, f"drop maps at {label} of this {level} sign-off run",
                       f"{folder} drew {report} with sha256 {str(read)[:SHORT]}, the file has sha256 "
                       f"{str(wanted)[:SHORT]}")

    # Hold the drop where the levels add, at each partition copy and on each rail
    lines = need(folder / "report.txt", "drop map report").read_text().splitlines()
    if "DROP MAPS DRAWN" not in lines:
        raise Unreadable(f"{folder}/report.txt does not end in DROP MAPS DRAWN")
    header = next((match for line in lines if (match := DROP_SUM_HEADER.match(line))), None)
    if header is None or float(header.group(1)) != DROP_SCALE or header.group(2) != label:
        raise Unreadable(f"{folder}/report.txt gives no sum at {DROP_SCALE} times the virus power at {label}")
    sums = {}
    for line in lines:
        if match := DROP_SUM_LINE.match(line):
            sums.setdefault(match.group(1), []).append(float(match.group(3)))
    short = [net for net in RAILS if len(sums.get(net, [])) != PARTITIONS]
    if short:
        raise Unreadable(f"{folder}/report.txt has not {PARTITIONS} partition copies for {', '.join(short)}")
    release = read_release(args)["rtf_top"]
    runs = args.release_runs
    for net in RAILS:
        findings.check(max(sums[net]) <= DROP_SUM_PCT_MAX, f"drop of both levels at {DROP_SCALE} times {net} at {label}",
                       f"{max(sums[net]):.3f}% at the worst partition copy, runs {header.group(3)} and "
                       f"{header.group(4)}, at most {DROP_SUM_PCT_MAX:.0f}% wanted ({RELEASE}: "
                       f"{release[f'drop_sum_{net}_pct']:.3f}% at 1.125 GHz, runs {runs['rtf_partition']} and "
                       f"{runs['rtf_top']})")


def read_virus(folder):
    """Verdict, period and window of a virus phase run, from its report."""
    lines = need(Path(folder) / "report.txt", "virus phase report").read_text().splitlines()
    figures = {}
    for line in lines:
        key, _, value = line.partition(" ")
        if key in ("period_ns", "window_ns", "cycles"):
            figures[key] = [float(word) for word in value.split()]
    if not lines or not lines[-1].startswith("VIRUS PHASE "):
        raise Unreadable(f"{folder}/report.txt ends in no verdict")
    return lines[-1], figures


def read_activity(path):
    """Each partition copy's probe_valid activity in the top's sign-off run: toggles a second and the share high."""
    found = {}
    for line in need(path, "sign-off activity").read_text(errors="replace").splitlines():
        if match := COPY_PROBE_ACTIVITY.match(line):
            found[int(match.group(2))] = (float(match.group(3)), float(match.group(4)))
    if sorted(found) != list(range(PARTITIONS)):
        raise Unreadable(f"{path} gives the probe_valid activity of {len(found)} partition copies, not of "
                         f"{PARTITIONS}")
    return found


def check_virus(findings, args, grade):
    # Check that every partition took a probe in every cycle of the virus window, the one that sign-off's power counted
    target = GRADES[grade]
    folder = args.virus_phase[grade]
    top = level_inputs(args, "rtf_top", grade)
    report = read_report(top["report"], "rtf_top")
    window = [signoff_figure(report, top["report"], name) for name in ("bench_virus_start_ns", "bench_virus_end_ns")]
    verdict, figures = read_virus(folder)
    problems = []

    # Sign-off's own workload run must show every copy's probe_valid high over the whole window, never toggling
    activity = Path(top["report"]).parent / "activity" / "activity.tcl"
    idle = [f"g_partition[{index}] toggling {rate:g} times a second, high {100 * high:.2f}% of the window"
            for index, (rate, high) in sorted(read_activity(activity).items()) if rate != 0 or high < 1 - 1e-6]
    if idle:
        problems.append(f"sign-off's activity {activity} has {'; '.join(idle)}")
    if figures.get("period_ns") != [target["period_ps"] / 1000]:
        problems.append(f"run at {figures.get('period_ns')} ns, {target['period_ps'] / 1000:g} ns wanted")
    checked = figures.get("window_ns", [])
    if len(checked) != 2 or any(abs(ours - theirs) > VIRUS_WINDOW_NS_WITHIN for ours, theirs in zip(checked, window)):
        problems.append(f"its window {' to '.join(f'{value:.3f}' for value in checked)} ns is not the "
                        f"{window[0]:.3f} to {window[1]:.3f} ns that sign-off run {top['run']} counted the power over")
    findings.check(verdict.startswith("VIRUS PHASE PASS") and not problems, f"rtf_top at {target['label']} virus phase",
                   f"{folder}: {verdict}" + (f"; {'; '.join(problems)}" if problems else
                                              f"; sign-off's activity {activity} has every copy's probe_valid high "
                                              f"through the window"))


def check_grades(findings, args, sizes, figures):
    for grade in GRADES:
        for step in (check_drop_maps, check_virus):
            try:
                step(findings, args, grade)
            except READ_ERRORS as error:
                name = step.__name__.replace("check_", "").replace("_", " ")
                findings.check(False, f"{name} inputs at {GRADES[grade]['label']}", str(error))


def spare_power_files(args):
    files = {}
    for item in args.spare_power:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            raise Unreadable(f"--spare-power takes LEVEL=FILE with a level of {', '.join(LEVELS)}, not {item}")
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


def check_spares(findings, args, sizes, figures):
    files = spare_power_files(args)
    for level in LEVELS:
        try:
            counts = check_level_spares(findings, args, level, sizes)
        except READ_ERRORS as error:
            findings.check(False, f"{level} spare inputs", str(error))
            continue

        # Report the spares' power, its summary counting the spare and tie cells of the layout
        try:
            if level not in files:
                raise Unreadable(f"no --spare-power {level}=FILE given")
            power = read_spare_power(files[level])
            if power["cells"] != counts["spares"] + counts["ties"]:
                raise Unreadable(f"{files[level]} counts {power['cells']} cells, and the layout's clusters hold "
                                 f"{spare_count(counts)}")
        except READ_ERRORS as error:
            findings.check(False, f"{level} spare power", str(error))
            continue
        findings.note(f"{level} spare power {power['total_uw']:.1f} uW in all, internal {power['internal_uw']:.1f} uW, "
                      f"leakage {power['leakage_uw']:.3f} uW, clock pin load {power['clock_ff']:.1f} fF, for the "
                      f"{spare_count(counts)} with {power['flops']} flops at the {power['corner']} corner, from "
                      f"{files[level]}")


def keyed(items, option):
    """GRADE=PATH items as a dictionary, a later item replacing an earlier one, with every grade given."""
    found = {}
    for item in items:
        grade, _, path = item.partition("=")
        if grade not in GRADES or not path:
            raise SystemExit(f"{option} takes GRADE=PATH with a grade of {', '.join(GRADES)}, not {item}")
        found[grade] = path
    missing = [grade for grade in GRADES if grade not in found]
    if missing:
        raise SystemExit(f"{option} is not given for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True, help="final layout of the partition")
    parser.add_argument("--partition-floorplan-summary", required=True, help="summary of the partition's floorplan")
    parser.add_argument("--partition-chains", required=True, help="chain order of the partition")
    parser.add_argument("--partition-netlist", required=True, help="final netlist of the partition")
    parser.add_argument("--partition-spares", required=True,
                        help="generator's list of the partition's spare and tie cells, with the columns instance, "
                             "master, x_dbu, y_dbu and orientation, the placement as the DEF gives it")
    parser.add_argument("--partition-spare-settings", required=True, help="the partition's spare settings, its reach")
    parser.add_argument("--top-def", required=True, help="final layout of the top")
    parser.add_argument("--top-chains", required=True, help="chain order of the top")
    parser.add_argument("--top-netlist", required=True, help="final netlist of the top")
    parser.add_argument("--top-spares", required=True, help="generator's list of the top's spare and tie cells")
    parser.add_argument("--top-spare-settings", required=True, help="the top's spare settings, its reach")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", help="pending list whose targets:ITEM rows leave those items open")
    parser.add_argument("--pin-order", required=True, help="pin order table of the top's hand-off")
    parser.add_argument("--spare-power", action="append", default=[], metavar="LEVEL=FILE",
                        help="spare power summary of a level from the views stage, one for each level")
    parser.add_argument("--release-figures", required=True,
                        help="release 1.5's figures of both levels: run,figure,value,generator")
    parser.add_argument("--release-partition-run", default="partition-8", help="release 1.5's run of the partition")
    parser.add_argument("--release-top-run", default="eco-6", help="release 1.5's run of the top")
    grades = parser.add_argument_group("grades", "each given as GRADE=PATH for every grade, "
                                       f"{' and '.join(GRADES)}; a later one replaces an earlier one")
    grades.add_argument("--partition-signoff-report", action="append", default=[],
                        help="report.json of the partition's whole sign-off run at the grade")
    grades.add_argument("--top-signoff-report", action="append", default=[],
                        help="report.json of the top's whole sign-off run at the grade")
    grades.add_argument("--partition-limits", action="append", default=[], help="the partition's limits at the grade")
    grades.add_argument("--top-limits", action="append", default=[], help="the top's limits at the grade")
    grades.add_argument("--flat-timing", action="append", default=[],
                        help="output folder of flat timing at the grade on the flow's extraction")
    grades.add_argument("--flat-timing-signoff", action="append", default=[],
                        help="output folder of flat timing at the grade on sign-off's extraction")
    grades.add_argument("--drop-maps", action="append", default=[],
                        help="output folder of the drop maps of the grade's sign-off runs")
    grades.add_argument("--virus-phase", action="append", default=[],
                        help="output folder of the virus phase check at the grade")
    parser.add_argument("--run", action="append", default=[], metavar="CONFIGURATION=RUN",
                        help="name of the run that a sign-off configuration's report stands for")
    args = parser.parse_args()
    for option in ("partition_signoff_report", "top_signoff_report", "partition_limits", "top_limits",
                   "flat_timing", "flat_timing_signoff", "drop_maps", "virus_phase"):
        setattr(args, option, keyed(getattr(args, option), "--" + option.replace("_", "-")))
    args.runs = dict(item.split("=", 1) for item in args.run if "=" in item)
    args.release_runs = {"rtf_partition": args.release_partition_run, "rtf_top": args.release_top_run}

    # Print the digests of every input
    inputs = [args.partition_def, args.partition_floorplan_summary, args.partition_chains, args.partition_netlist,
              args.partition_spares, args.partition_spare_settings, args.top_def, args.top_chains, args.top_netlist,
              args.top_spares, args.top_spare_settings, *args.lef, args.pin_order, args.release_figures]
    for grade in GRADES:
        inputs += [args.partition_signoff_report[grade], args.top_signoff_report[grade],
                   args.partition_limits[grade], args.top_limits[grade]]
        inputs += [str(Path(folder[grade]) / name) for folder in (args.flat_timing, args.flat_timing_signoff)
                   for name in ("inputs.sha256", "report.txt")]
        inputs += [str(Path(args.drop_maps[grade]) / name) for name in ("inputs.sha256", "report.txt")]
        inputs.append(str(Path(args.virus_phase[grade]) / "report.txt"))
        inputs.append(str(Path(args.top_signoff_report[grade]).parent / "activity" / "activity.tcl"))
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

    # Check each level's layout, then each grade's sign-off runs and own checks, then the whole design
    for step in (check_partition, check_top, check_cells, check_pin_order, check_spares, check_signoff, check_flat,
                 check_grades):
        try:
            step(findings, args, sizes, figures)
        except READ_ERRORS as error:
            findings.check(False, step.__name__.replace("check_", "").replace("_", " ") + " inputs", str(error))
    if len(figures) == 2:
        try:
            check_instances(findings, args, figures)
        except READ_ERRORS as error:
            findings.check(False, "instance inputs", str(error))
    else:
        findings.check(False, "whole design", "not counted: a level could not be read")

    # Leave open the failing items that the pending list names as targets:ITEM, with the item's spaces as '-', each
    # only while its count is no worse than the figure that starts its row, so that a row records one miss
    open_items = []
    failing = []
    rows = read_pending(args.pending)
    for item in findings.items:
        key = "targets:" + item.replace(" ", "-")
        if key not in rows:
            failing.append(item)
            continue
        listed = pending_figure(rows[key])
        count = findings.counts.get(item)
        if listed is None:
            failing.append(f"{item}, whose pending row gives no figure")
            findings.lines.append(f"FAIL  pending row {key}: its reason does not start with the figure of its miss")
        elif count is None:
            failing.append(f"{item}, which gives no count to hold to its pending row")
            findings.lines.append(f"FAIL  pending row {key}: the item gives no count to compare with its {listed:,}")
        elif count > listed:
            failing.append(f"{item}, {count:,} against its pending row's {listed:,}")
            findings.lines.append(f"FAIL  pending row {key}: {count:,} is worse than the row's {listed:,}")
            print(f"  FAIL  pending row {key}: {count:,} is worse than the row's {listed:,}")
        else:
            open_items.append(item)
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
    report.write_text("layout and sign-off targets\n"
                      + "".join(f"input {(digest or 'missing')[:SHORT]:{SHORT}}  {path}\n"
                                for path, digest in args.digests.items())
                      + "".join(f"{line}\n" for line in findings.lines) + verdict + "\n")
    print(f"Report in {report}")
    print(verdict)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
