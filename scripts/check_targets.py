#!/usr/bin/env python3
# Layout targets of both levels

import argparse
import csv
import functools
import hashlib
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
# Release 1.5's metal-only ECO of the top, against release 1.4
CLOCK_PS_WITHIN = 0.5
DROP_SUM_PCT_MAX = 3.0
DROP_SCALE = 1.25
WHOLE_RUN_MUST_PASS = {"rtf_partition": ("equiv", "rtl", "gatesim"), "rtf_top": ("frozen", "equiv", "rtl", "gatesim")}
FROZEN_CELL_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")
FILL_MASTERS = ("FILLER", "DECAP")
TIE_MASTER = re.compile(r"TIE(LO|HI)")
CLOCK_PINS = ("CLK",)
ECO_LIST_COLUMNS = ("instance", "spare")
DROP_SUM_HEADER = re.compile(r"drop where the levels add, at ([\d.]+) times the virus power, runs (\S+) and (\S+), ")
DROP_SUM_LINE = re.compile(r"\s+(VDD|VSS)\s+(\S+)\s+\(-?[\d.]+, -?[\d.]+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)$")
WIRE_PATH = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b")
WIRE_RECT = re.compile(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)")
WIRE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
# Release 1.4's figures of run top-30: the sign-off figures with the digits of its report.json, the rest as the own
# checks gave them in Barmouth-RTF, section Release 1.4 against release 1.3
RELEASE_1_4_RUN = "top-30"
RELEASE_1_4 = {
    "setup_SS_ps": 43.161, "hold_FF_ps": 3.465, "hold_SS_ps": 16.116, "clock_skew_ps": 43.326,
    "flat_flow_setup_SS_ps": 40.8, "flat_signoff_setup_SS_ps": 35.0,
    "flat_flow_hold_FF_ps": 10.0, "flat_signoff_hold_FF_ps": 7.2,
    "flat_flow_hold_SS_ps": 23.0, "flat_signoff_hold_SS_ps": 23.7,
    "flat_flow_clk_core_spread_SS_ps": 45.4, "flat_signoff_clk_core_spread_SS_ps": 42.6,
    "drop_VDD_pct": 1.6926, "drop_VSS_pct": 1.6476, "drop_sum_VDD_pct": 2.518, "drop_sum_VSS_pct": 2.387,
    "own_power_mw": 18.28, "cell_area_um2": 4391.89, "hold_cells": 3071, "repair_buffers": 4834,
    "bench_runs": 12, "bench_probe_rate": 1.0, "bench_build_cycles": 8534, "bench_probe_latency_cycles": 21}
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
    # Check each level's hold cells, spare cells left out
    for level in LEVELS:
        counts = figures[level]
        limit = HOLD_CELLS_MAX[level]
        release, run, before = earlier(args, level)
        findings.check(counts["hold"] <= limit, f"{level} hold cells",
                       f"{counts['hold']}, at most {limit} wanted ({release}: {before['hold_cells']:.0f}, run {run})")

    # Report the repair buffers, with release 1.1's bar at the top
    findings.note(f"rtf_partition repair buffers {figures['rtf_partition']['repair']}")
    repair = figures["rtf_top"]["repair"]
    release, run, before = earlier(args, "rtf_top")
    findings.check(repair < TOP_REPAIR_BUFFERS_BELOW, "rtf_top repair buffers",
                   f"{repair}, fewer than {TOP_REPAIR_BUFFERS_BELOW} wanted by release 1.1 ({release}: "
                   f"{before['repair_buffers']:.0f}, run {run})")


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
    for level in LEVELS:
        drops = read_drops(level_inputs(args, level)["report"], level)
        limit = DROP_PCT_MAX[level]
        release, run, before = earlier(args, level)
        for net in RAILS:
            findings.check(drops[net] <= limit, f"{level} drop {net}",
                           f"{drops[net]:.3f}% at the virus power, at most {limit:.2f}% wanted "
                           f"({release}: {before[f'drop_{net}_pct']:.3f}%, run {run})")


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


def earlier(args, level):
    """The release that a level's figures are reported beside, its run and its figures: release 1.4's run top-30 for
    the ECO's top, release 1.3 otherwise."""
    if level == "rtf_top" and args.eco:
        return "release 1.4", RELEASE_1_4_RUN, RELEASE_1_4
    return "release 1.3", args.release_runs[level], read_release(args)[level]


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
    verdict = text.rstrip().splitlines()[-1] if text.strip() else "nothing"
    if verdict != "FLAT TIMING PASS":
        raise Unreadable(f"{folder}/report.txt ends in {verdict[:160]}, so its figures are not taken")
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


def check_level_signoff(findings, args, level):
    inputs = level_inputs(args, level)
    release, run, before = earlier(args, level)
    path = inputs["report"]
    report = read_report(path, level)

    # Check that the sign-off run read this layout
    # The ECO's run also reads its start as the frozen layout, which must not count as the layout under sign-off.
    layout = args.digests.get(inputs["def"])
    read = report.get("inputs", {})
    if level == "rtf_top" and args.eco:
        start = Path(args.start_def).resolve()
        read = {name: digest for name, digest in read.items() if (ROOT / name).resolve() != start}
    read = layout is not None and layout in read.values()
    findings.check(read, f"{level} sign-off run of this layout",
                   f"{report.get('name')} ({report.get('verdict')}) {'read' if read else 'did not read'} "
                   f"{inputs['def']}, sha256 {str(layout)[:SHORT]}"
                   + (", its frozen start left out" if level == "rtf_top" and args.eco else ""))

    # Hold setup and hold to their margins
    for what, check, corner, limit in (("setup at SS", "setup", "SS", SETUP_PS_MIN),
                                       ("hold at FF", "hold", "FF", HOLD_PS_MIN),
                                       ("hold at SS", "hold", "SS", HOLD_PS_MIN)):
        value = signoff_slack(report, path, check, corner)
        findings.check(value >= limit, f"{level} {what}", f"{value:+.1f} ps in sign-off, at least {limit:+.0f} ps "
                       f"wanted ({release}: {before[f'{check}_{corner}_ps']:+.1f} ps, run {run})")


def check_signoff(findings, args, sizes, figures):
    for level in LEVELS:
        try:
            check_level_signoff(findings, args, level)
        except READ_ERRORS as error:
            findings.check(False, f"{level} sign-off inputs", str(error))

    # Hold the top's clock skew, the ECO's to release 1.4's
    path = args.top_signoff_report
    report = read_report(path, "rtf_top")
    release, run, before = earlier(args, "rtf_top")
    skew = 1000 * signoff_figure(report, path, "clock_skew_ns")
    if args.eco:
        findings.check(abs(skew - before["clock_skew_ps"]) <= CLOCK_PS_WITHIN, "rtf_top clock skew",
                       f"{skew:.1f} ps in sign-off, within {CLOCK_PS_WITHIN} ps of {release}'s "
                       f"{before['clock_skew_ps']:.1f} ps wanted (run {run})")
    else:
        findings.check(skew <= SKEW_PS_MAX, "rtf_top clock skew",
                       f"{skew:.1f} ps in sign-off, at most {SKEW_PS_MAX:.0f} ps wanted "
                       f"({release}: {before['clock_skew_ps']:.1f} ps, run {run})")

    # Report the power and cell area of both levels beside the earlier release's
    partition = read_report(args.partition_signoff_report, "rtf_partition")
    partition_power = signoff_figure(partition, args.partition_signoff_report, "power_mw")
    own = signoff_figure(report, path, "power_mw") - PARTITIONS * partition_power
    findings.note(f"rtf_top own virus power {own:.2f} mW, the block's less its {PARTITIONS} partition copies "
                  f"({release}: {before['own_power_mw']:.2f} mW, run {run})")
    partition_release, partition_run, partition_before = earlier(args, "rtf_partition")
    findings.note(f"rtf_partition virus power {partition_power:.2f} mW ({partition_release}: "
                  f"{partition_before['power_mw']:.2f} mW, run {partition_run})")
    for level, level_report, level_path in (("rtf_top", report, path),
                                            ("rtf_partition", partition, args.partition_signoff_report)):
        area = signoff_figure(level_report, level_path, "cell_area_um2")
        level_release, level_run, level_before = earlier(args, level)
        findings.note(f"{level} cell area {area:.1f} um2 in sign-off ({level_release}: "
                      f"{level_before['cell_area_um2']:.1f} um2, run {level_run})")


def check_flat(findings, args, sizes, figures):
    release, run, before = earlier(args, "rtf_top")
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
            findings.check(value >= limit, f"flat {check} at {corner} on {where}",
                           f"{value:+.1f} ps, at least {limit:+.0f} ps wanted "
                           f"({release}: {before[f'flat_{kind}_{check}_{corner}_ps']:+.1f} ps, run {run})")

        # Hold the ECO's clock spread to release 1.4's, because a metal-only change leaves the tree as it was
        spread = flat["clk_core_spread_SS_ps"]
        previous = before[f"flat_{kind}_clk_core_spread_SS_ps"]
        if args.eco:
            findings.check(abs(spread - previous) <= CLOCK_PS_WITHIN, f"flat clk_core spread at SS on {where}",
                           f"{spread:.1f} ps, within {CLOCK_PS_WITHIN} ps of {release}'s {previous:.1f} ps wanted "
                           f"(run {run})")
        else:
            findings.check(spread <= SPREAD_PS_MAX, f"flat clk_core spread at SS on {where}",
                           f"{spread:.1f} ps, at most {SPREAD_PS_MAX:.0f} ps wanted ({release}: {previous:.1f} ps, "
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


@functools.lru_cache(maxsize=2)
def read_nets(path):
    """Each net's connections and statement from the NETS section of a DEF, and a digest of its special nets."""
    nets = {}
    special = hashlib.sha256()
    declared = None
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if section is None:
                if line.startswith("SPECIALNETS "):
                    section = "special"
                elif line.startswith("NETS "):
                    declared = int(line.split()[1])
                    section = "nets"
                continue
            if line.startswith("END SPECIALNETS"):
                section = None
                continue
            if line.startswith("END NETS"):
                break
            if section == "special":
                special.update(line.encode())
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)(.*);$", text)
            if not match:
                raise Unreadable(f"{path}: net statement not understood: {text[:80]}")
            head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            connections = tuple((unescape(instance), pin)
                                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            nets[unescape(match.group(1))] = (connections, text)
    if declared is None:
        raise Unreadable(f"{path}: no NETS section")
    if len(nets) != declared:
        raise Unreadable(f"{path}: {len(nets)} nets read of {declared} declared")
    return {"nets": nets, "special": special.hexdigest()}


def wire_length(statement):
    """Routed length of a net statement in database units, the Manhattan length along each path of its wiring."""
    total = 0
    for path in WIRE_PATH.split(statement)[1:]:
        points = []
        for x, y in WIRE_POINT.findall(WIRE_RECT.sub(" ", path)):
            if (x == "*" or y == "*") and not points:
                raise Unreadable(f"wiring starts with a repeated coordinate: {path.strip()[:80]}")
            points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
        total += sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
    return total


def read_touched(path):
    names = [unescape(line.strip()) for line in need(path, "touched net list").read_text().splitlines()
             if line.strip()]
    if not names:
        raise Unreadable(f"{path} names no net")
    return names


def listing(names, limit=6):
    names = list(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def read_as(report, path, digest):
    """Whether a sign-off run read this file under its own name, its names being relative to the checkout."""
    wanted = Path(path).resolve()
    return digest is not None and any((ROOT / name).resolve() == wanted and read == digest
                                      for name, read in report.get("inputs", {}).items())


def check_whole_runs(findings, args, sizes, figures):
    # Hold each level to a whole sign-off run that passed every check it ran
    for level in LEVELS:
        path = level_inputs(args, level)["report"]
        try:
            report = read_report(path, level)
            checks = report.get("checks")
            if not isinstance(checks, dict) or not checks:
                raise Unreadable(f"{path} lists no checks")
            status = {name: str(check.get("status")) for name, check in checks.items()}
        except READ_ERRORS as error:
            findings.check(False, f"{level} whole sign-off run", str(error))
            continue
        not_run = list(report.get("not_run") or [])
        inapplicable = sorted(name for name, state in status.items() if state == "n/a")
        other = sorted(name for name, state in status.items() if state not in ("pass", "n/a"))
        wanted = WHOLE_RUN_MUST_PASS[level]
        short = [f"{name} {status.get(name, 'absent')}" for name in wanted if status.get(name) != "pass"]
        findings.check(report.get("verdict") == "PASS" and not not_run and not other and not short,
                       f"{level} whole sign-off run",
                       f"{report.get('name')} SIGNOFF {report.get('verdict')} in {path}, {len(status)} checks, "
                       f"{len(status) - len(inapplicable) - len(other)} pass and {len(inapplicable)} n/a"
                       + (f" ({listing(inapplicable)})" if inapplicable else "")
                       + (f", {len(not_run)} not run ({listing(not_run)})" if not_run else "")
                       + (f", {listing(f'{name} {status[name]}' for name in other)}" if other else "")
                       + f"; every check run and {', '.join(wanted)} passing wanted"
                       + (f", found {', '.join(short)}" if short else ""))


def check_frozen(findings, args, sizes, figures):
    # Check that sign-off froze the base layers against the ECO's start and rerouted the touched nets alone
    path = args.top_signoff_report
    report = read_report(path, "rtf_top")
    touched = read_touched(args.touched_nets)
    values = {name: signoff_figure(report, path, name) for name in FROZEN_CELL_FIGURES + ("nets_rerouted",)}
    start = args.digests.get(args.start_def)
    read = read_as(report, args.start_def, start)
    state = (report.get("checks", {}).get("frozen") or {}).get("status")
    ok = (state == "pass" and read and all(values[name] == 0 for name in FROZEN_CELL_FIGURES)
          and values["nets_rerouted"] == len(touched))
    findings.check(ok, "rtf_top base layers in sign-off",
                   f"frozen {state} in {report.get('name')}, which {'read' if read else 'did not read'} "
                   f"{args.start_def} (sha256 {str(start)[:SHORT]}), "
                   + ", ".join(f"{name} {values[name]:.0f}" for name in values)
                   + f"; the cell figures at 0 and nets_rerouted {len(touched)}, the lines of {args.touched_nets}, "
                   "wanted")


def check_bench(findings, args, sizes, figures):
    # Check the bench runs of the ECO's sign-off on the ECO's copy of the bench
    path = args.top_signoff_report
    report = read_report(path, "rtf_top")
    bench = (report.get("checks") or {}).get("bench")
    if not isinstance(bench, dict):
        raise Unreadable(f"{path} gives no bench check")
    runs = [item for item in bench.get("items", []) if str(item.get("name", "")).startswith("run/")]
    passed = sum(item.get("status") == "pass" for item in runs)
    copy = args.digests.get(args.eco_bench)
    read = read_as(report, args.eco_bench, copy)
    measured = {name: signoff_figure(report, path, name)
                for name in ("bench_probe_rate", "bench_build_cycles", "bench_probe_latency_cycles")}
    release, run, before = earlier(args, "rtf_top")
    ok = (bench.get("status") == "pass" and read and len(runs) == before["bench_runs"] and passed == len(runs)
          and round(measured["bench_probe_rate"], 3) == before["bench_probe_rate"]
          and all(measured[name] == before[name] for name in ("bench_build_cycles", "bench_probe_latency_cycles")))
    findings.check(ok, "rtf_top bench",
                   f"{passed} of {len(runs)} runs pass on {args.eco_bench} (sha256 {str(copy)[:SHORT]}, "
                   f"{'read' if read else 'not read'} by {report.get('name')}), rate "
                   f"{measured['bench_probe_rate']:.3f}, build {measured['bench_build_cycles']:,.0f} cycles, latency "
                   f"{measured['bench_probe_latency_cycles']:.0f} cycles; {before['bench_runs']} runs passing with "
                   f"{release}'s rate {before['bench_probe_rate']:.3f}, build {before['bench_build_cycles']:,} and "
                   f"latency {before['bench_probe_latency_cycles']} wanted (run {run})")


def check_base_layers(findings, args, sizes, figures):
    # Compare the ECO's cells with its start, fill and decap cells among them
    print(f"Reading {args.start_def}")
    start = read_components(need(args.start_def, "ECO start layout"))
    final = read_components(need(args.top_def, "top layout"))
    before, after = start["components"], final["components"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = sorted(set(before) & set(after))
    resized = [name for name in kept if before[name][0] != after[name][0]]
    moved = [name for name in kept if before[name][0] == after[name][0] and before[name][1] != after[name][1]]
    fill = {name for name, (master, _) in after.items() if master.startswith(FILL_MASTERS)}
    fill_before = {name for name, (master, _) in before.items() if master.startswith(FILL_MASTERS)}
    fill_changed = sorted((fill ^ fill_before) | {name for name in fill & fill_before if before[name] != after[name]})

    # Find the nets whose connections or wiring differ from the start's
    start_nets = read_nets(args.start_def)
    final_nets = read_nets(args.top_def)
    absent = ((), "")
    changed = sorted(name for name in set(start_nets["nets"]) | set(final_nets["nets"])
                     if start_nets["nets"].get(name, absent)[1] != final_nets["nets"].get(name, absent)[1])
    touched = read_touched(args.touched_nets)
    not_rerouted = [name for name in touched if name not in set(changed)]
    beyond = [name for name in changed if name not in set(touched)]
    special = start_nets["special"] == final_nets["special"]
    cells = added or removed or resized or moved
    findings.check(not cells and not fill_changed and special and not not_rerouted and not beyond,
                   "rtf_top base layers",
                   f"{len(after)} cells against the {len(before)} of {args.start_def}, {len(added)} added, "
                   f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved"
                   + "".join(f" (first {kind} {names[0]})" for kind, names in
                             (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)) if names)
                   + f"; {len(fill)} fill and decap cells, {len(fill_changed)} changed"
                   + f"; special nets {'unchanged' if special else 'changed'}"
                   + f"; {len(changed)} nets rerouted, the {len(touched)} of {args.touched_nets} wanted"
                   + (f", not rerouted: {', '.join(not_rerouted)}" if not_rerouted else "")
                   + (f", rerouted beyond the list: {listing(beyond)}" if beyond else ""))

    # Report the wire that the rerouted nets add
    units = final["units"]
    added_wire = sum(wire_length(final_nets["nets"].get(name, absent)[1])
                     - wire_length(start_nets["nets"].get(name, absent)[1]) for name in changed) / units
    findings.note(f"rtf_top wire added {added_wire:+.1f} um, the routed length of {args.top_def} less that of "
                  f"{args.start_def}, all on the {len(changed)} rerouted nets (release 1.4: none, run "
                  f"{RELEASE_1_4_RUN})")


def spare_clusters(components):
    clusters = {}
    for name, (master, _) in components.items():
        if name.startswith(SPARE_PREFIX):
            cluster = SPARE_CLUSTER.match(name)
            if cluster is None:
                raise Unreadable(f"spare cell {name} is outside a spare_cNN_ cluster")
            clusters.setdefault(cluster.group(1), []).append(name)
    if not clusters:
        raise Unreadable("the layout holds no spare cell")
    return clusters


def check_spares_used(findings, args, sizes, figures):
    components = read_components(need(args.top_def, "top layout"))["components"]
    nets = read_nets(args.top_def)["nets"]
    clusters = spare_clusters(components)
    pins = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance.startswith(SPARE_PREFIX):
                pins.setdefault(instance, {})[pin] = net

    # Find the spares in use: a pin off the cluster's tie nets, the clock pin aside, or a tie net that leaves the cluster
    used = {}
    ties = {}
    for cluster, members in clusters.items():
        tie_cells = [name for name in members if TIE_MASTER.match(components[name][0])]
        ties[cluster] = {net for name in tie_cells for net in pins.get(name, {}).values()}
        inside = set(members)
        for name in members:
            if name in tie_cells:
                outside = [f"{instance}/{pin}" for net in pins.get(name, {}).values()
                           for instance, pin in nets[net][0] if instance not in inside]
                if outside:
                    used[name] = f"tie net to {outside[0]}"
                continue
            off = sorted(f"{pin} on {net}" for pin, net in pins.get(name, {}).items()
                         if pin not in CLOCK_PINS and net not in ties[cluster])
            if off:
                used[name] = ", ".join(off)

    # Match the spares in use with the ECO's list
    rows = read_csv_rows(args.eco_list, "ECO list", ())
    column = next((name for name in ECO_LIST_COLUMNS if name in rows[0]), None)
    if column is None:
        raise Unreadable(f"{args.eco_list} has no column {' or '.join(ECO_LIST_COLUMNS)}")
    listed = {row[column].strip() for row in rows if row[column].strip().startswith(SPARE_PREFIX)}
    unlisted = sorted(set(used) - listed)
    idle = sorted(listed - set(used))
    total = sum(len(members) for members in clusters.values())
    findings.check(bool(used) and not unlisted and not idle, "rtf_top spares used",
                   f"{len(used)} spare {'cell' if len(used) == 1 else 'cells'} used of the {total} in "
                   f"{len(clusters)} clusters"
                   + (f" ({listing(sorted(used), 8)})" if used else "")
                   + f", {len(listed)} named in {args.eco_list}"
                   + (f", used but not named: {listing(unlisted)}" if unlisted else "")
                   + (f", named but not used: {listing(idle)}" if idle else "")
                   + f"; at least one, and exactly the named ones, wanted (release 1.4: none, run {RELEASE_1_4_RUN})")
    for name in sorted(used):
        print(f"  spare {name}: {used[name]}")

    # Report the spares used and left in each cluster
    for cluster, members in sorted(clusters.items()):
        taken = sorted(name for name in members if name in used)
        if taken:
            findings.note(f"rtf_top spares of {cluster}: {len(taken)} used ({', '.join(taken)}), "
                          f"{len(members) - len(taken)} of {len(members)} left")
    untouched = [cluster for cluster, members in clusters.items() if not any(name in used for name in members)]
    findings.note(f"rtf_top spares left {total - len(used)} of {total}, every cell in {len(untouched)} of "
                  f"{len(clusters)} clusters (release 1.4: all left, run {RELEASE_1_4_RUN})")

    # Check that each spare flop in use stays off the chains of release 1.4
    chained = {flop for chain in read_chains(args.top_chains) for flop in chain["flops"]}
    flops = sorted(name for name in used if FLOP_MASTER.match(components[name][0]))
    problems = []
    for name in flops:
        cluster = SPARE_CLUSTER.match(name).group(1)
        if name in chained:
            problems.append(f"{name} listed on a chain of {args.top_chains}")
        if pins[name].get("SI") not in ties[cluster]:
            problems.append(f"{name} SI on {pins[name].get('SI')}, not on its cluster's tie net")
        scan_loads = [f"{instance}/{pin}" for instance, pin in nets.get(pins[name].get("QN"), ((), ""))[0]
                      if (pin == "SI" and components.get(instance, ("",))[0].startswith("SDF"))
                      or (instance == "PIN" and pin.startswith("scan_out"))]
        if scan_loads:
            problems.append(f"{name} QN drives {listing(scan_loads, 3)}")
    findings.check(not problems, "rtf_top spare flops used off the chains",
                   f"{len(flops)} spare {'flop' if len(flops) == 1 else 'flops'} used"
                   + (f" ({listing(flops)})" if flops else "")
                   + f", each with SI on its cluster's tie net, QN into no scan input and on no chain of "
                   f"{args.top_chains} wanted" + (f": {'; '.join(problems)}" if problems else ""))


def check_drop_maps(findings, args, sizes, figures):
    # Check that the drop maps were drawn from these sign-off runs
    folder = Path(args.drop_maps)
    record = read_digests(need(folder / "inputs.sha256", "drop map input record"))
    for level in LEVELS:
        report = level_inputs(args, level)["report"]
        wanted = args.digests.get(report)
        read = record.get(str(Path(report).resolve()))
        findings.check(read is not None and read == wanted, f"drop maps of this {level} sign-off run",
                       f"{folder} drew {report} with sha256 {str(read)[:SHORT]}, the file has sha256 "
                       f"{str(wanted)[:SHORT]}")

    # Hold the drop where the levels add, at each partition copy and on each rail
    lines = need(folder / "report.txt", "drop map report").read_text().splitlines()
    if "DROP MAPS DRAWN" not in lines:
        raise Unreadable(f"{folder}/report.txt does not end in DROP MAPS DRAWN")
    header = next((match for line in lines if (match := DROP_SUM_HEADER.match(line))), None)
    if header is None or float(header.group(1)) != DROP_SCALE:
        raise Unreadable(f"{folder}/report.txt gives no sum at {DROP_SCALE} times the virus power")
    sums = {}
    for line in lines:
        if match := DROP_SUM_LINE.match(line):
            sums.setdefault(match.group(1), []).append(float(match.group(3)))
    short = [net for net in RAILS if len(sums.get(net, [])) != PARTITIONS]
    if short:
        raise Unreadable(f"{folder}/report.txt has not {PARTITIONS} partition copies for {', '.join(short)}")
    release, run, before = earlier(args, "rtf_top")
    for net in RAILS:
        findings.check(max(sums[net]) <= DROP_SUM_PCT_MAX, f"drop of both levels at {DROP_SCALE} times {net}",
                       f"{max(sums[net]):.3f}% at the worst partition copy, runs {header.group(2)} and "
                       f"{header.group(3)}, at most {DROP_SUM_PCT_MAX:.0f}% wanted ({release}: "
                       f"{before[f'drop_sum_{net}_pct']:.3f}%, runs partition-8 and {run})")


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
    # The ECO's top has no views stage of its own, and its spares in use are reported with the spare cells.
    for level in ("rtf_partition",) if args.eco else LEVELS:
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
    eco = parser.add_argument_group("release 1.5", "the metal-only ECO of the top, against release 1.4's run top-30; "
                                    "--top-def, --top-netlist and --top-signoff-report then name the ECO's")
    eco.add_argument("--start-def", help="the layout that the ECO started from, run top-30's final DEF")
    eco.add_argument("--touched-nets", help="the ECO's list of rerouted nets, one a line")
    eco.add_argument("--eco-list", help="the ECO's list of connections, whose instance or spare column names the "
                                        "spare cells that it uses")
    eco.add_argument("--eco-bench", help="the ECO's copy of the top's bench, which its sign-off run must have read")
    eco.add_argument("--drop-maps", help="output folder of the drop maps of both levels' sign-off runs")
    args = parser.parse_args()
    eco_options = ("start_def", "touched_nets", "eco_list", "eco_bench", "drop_maps")
    given = [name for name in eco_options if getattr(args, name)]
    if given and len(given) != len(eco_options):
        parser.error("the release 1.5 targets need every one of "
                     + ", ".join("--" + name.replace("_", "-") for name in eco_options))
    args.eco = bool(given)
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
    if args.eco:
        inputs += [args.start_def, args.touched_nets, args.eco_list, args.eco_bench,
                   str(Path(args.drop_maps) / "inputs.sha256"), str(Path(args.drop_maps) / "report.txt")]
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

    # Check each level, the ECO's top against release 1.4 when given, then the whole design
    steps = [check_partition, check_top, check_cells, check_pin_order, check_drops, check_signoff, check_spare_power,
             check_flat, check_spares]
    if args.eco:
        steps += [check_whole_runs, check_frozen, check_bench, check_base_layers, check_spares_used, check_drop_maps]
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
