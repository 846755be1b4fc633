#!/usr/bin/env python3
# Footprint of a level: outline, pins and pin order

import argparse
import csv
import re
import shlex
import sys
from pathlib import Path

COLUMNS = ("kind", "name", "direction", "use", "edge", "order", "port", "layer", "points", "status", "x", "y",
           "orientation")
EDGE_TOLERANCE_UM = 0.1
EDGES = ("north", "east", "south", "west")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Unreadable(Exception):
    pass


def read_points(text):
    points = []
    for x, y in POINT.findall(text):
        # A '*' repeats the coordinate of the point before
        x = points[-1][0] if x == "*" and points else x
        y = points[-1][1] if y == "*" and points else y
        if x == "*" or y == "*":
            raise Unreadable(f"point list not understood: {text.strip()[:80]}")
        points.append((int(x), int(y)))
    return points


def read_def(path):
    """Design name, units, die outline and the pins of a DEF, each pin with its ports' shapes and placements."""
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    header = {}
    pins = []
    statement = ""
    inside = False
    declared = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    header["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = read_points(line)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(read_pin(statement, path))
                statement = ""
    missing = [name for name in ("design", "units", "die") if name not in header]
    if missing or declared is None:
        raise Unreadable(f"{path} has no {', '.join(missing + ([] if declared is not None else ['PINS section']))}")
    if len(pins) != declared:
        raise Unreadable(f"{path}: {len(pins)} pins read of {declared} declared")
    if len(header["die"]) < 2:
        raise Unreadable(f"{path}: die area not understood")
    return header, pins


def read_pin(statement, path):
    match = re.match(r"\s*-\s+(\S+)(.*);\s*$", statement)
    if not match:
        raise Unreadable(f"{path}: pin not understood: {statement.strip()[:80]}")
    name, body = match.group(1), match.group(2)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
    use = re.search(r"\+\s+USE\s+(\S+)", body)
    if re.search(r"\+\s+VIA\b", body):
        raise Unreadable(f"{path}: pin {name} has a via shape, which this reader does not take")

    # Split the pin into its ports, a pin without PORT being one port
    parts = re.split(r"\+\s+PORT\b", body)
    ports = parts[1:] if len(parts) > 1 else parts
    read = []
    for text in ports:
        shapes = []
        for kind, layer, points in re.findall(r"\+\s+(LAYER|POLYGON)\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)"
                                              r"\s+\d+)*(?:\s*\([^)]*\))+)", text):
            shape = read_points(points)
            if kind == "LAYER" and len(shape) != 2:
                raise Unreadable(f"{path}: pin {name} has a rectangle not understood")
            shapes.append((layer, shape))
        place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not shapes or not place:
            raise Unreadable(f"{path}: pin {name} has a port without shape or placement")
        read.append({"shapes": shapes, "status": place.group(1), "x": int(place.group(2)), "y": int(place.group(3)),
                     "orientation": place.group(4)})
    return {"name": name.replace("\\", ""), "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "", "ports": read}


def transform(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def pin_box(pin):
    xs = []
    ys = []
    for port in pin["ports"]:
        for _, shape in port["shapes"]:
            for point in shape:
                x, y = transform(point, port["orientation"])
                xs.append(port["x"] + x)
                ys.append(port["y"] + y)
    return min(xs), min(ys), max(xs), max(ys)


def pin_edges(header, pins):
    """Each pin's die edge and its place along that edge; pins off every edge, such as grid pins, get none."""
    die = header["die"]
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    right, top = max(x for x, _ in die), max(y for _, y in die)
    tolerance = round(EDGE_TOLERANCE_UM * header["units"])
    along = {edge: [] for edge in EDGES}
    found = {}
    for pin in pins:
        low_x, low_y, high_x, high_y = pin_box(pin)
        gaps = {"north": top - high_y, "east": right - high_x, "south": low_y - bottom, "west": low_x - left}
        edge = min(EDGES, key=lambda side: gaps[side])
        if gaps[edge] > tolerance:
            found[pin["name"]] = ("", "")
            continue
        # Order north and south pins west to east, east and west pins north to south
        key = (low_x + high_x) if edge in ("north", "south") else -(low_y + high_y)
        along[edge].append((key, pin["name"]))
    for edge, entries in along.items():
        for order, (_, name) in enumerate(sorted(entries)):
            found[name] = (edge, order)
    return found


def footprint_rows(header, pins):
    edges = pin_edges(header, pins)
    rows = [{"kind": "design", "name": header["design"]},
            {"kind": "units", "name": str(header["units"])},
            {"kind": "die", "name": "DIEAREA", "points": " ".join(f"{x} {y}" for x, y in header["die"])}]
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        edge, order = edges[pin["name"]]
        for number, port in enumerate(pin["ports"]):
            for layer, shape in port["shapes"]:
                rows.append({"kind": "pin", "name": pin["name"], "direction": pin["direction"], "use": pin["use"],
                             "edge": edge, "order": str(order), "port": str(number), "layer": layer,
                             "points": " ".join(f"{x} {y}" for x, y in shape), "status": port["status"],
                             "x": str(port["x"]), "y": str(port["y"]), "orientation": port["orientation"]})
    return [{column: row.get(column, "") for column in COLUMNS} for row in rows]


def read_footprint(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or tuple(rows[0]) != COLUMNS:
        raise Unreadable(f"{path} has no rows with the columns {','.join(COLUMNS)}")
    return [{column: row[column] or "" for column in COLUMNS} for row in rows]


def describe(rows):
    row = rows[0]
    places = sorted({f"({row['x']} {row['y']}) {row['orientation']}" for row in rows})
    shapes = sorted(f"{row['layer']} {row['points']}" for row in rows)
    return (f"{row['direction']} {row['use']} on {row['edge'] or 'no edge'} {row['order']}, "
            f"placed {', '.join(places)}, shapes {'; '.join(shapes)}")


def compare(wanted, found):
    """The first difference between two footprints, in the wanted file's order, and the count of pins that differ."""
    for kind in ("design", "units", "die"):
        want = [row for row in wanted if row["kind"] == kind]
        have = [row for row in found if row["kind"] == kind]
        if want != have:
            show = lambda rows: " ".join(row["name"] + (f" {row['points']}" if row["points"] else "") for row in rows)
            return f"{kind} {show(have) or 'none'}, wanted {show(want) or 'none'}", None
    pins = {}
    for label, rows in (("wanted", wanted), ("found", found)):
        for row in rows:
            if row["kind"] == "pin":
                pins.setdefault(row["name"], {"wanted": [], "found": []})[label].append(row)
    differing = [name for name, sides in pins.items() if sides["wanted"] != sides["found"]]
    if not differing:
        return None, 0
    order = [row["name"] for row in wanted if row["kind"] == "pin"] + [row["name"] for row in found]
    first = min(differing, key=order.index)
    sides = pins[first]
    if not sides["found"]:
        text = f"pin {first} missing, wanted {describe(sides['wanted'])}"
    elif not sides["wanted"]:
        text = f"pin {first} not in the footprint, found {describe(sides['found'])}"
    else:
        text = f"pin {first} {describe(sides['found'])}, wanted {describe(sides['wanted'])}"
    return text, len(differing)


def write(args):
    print(f"Reading {args.def_path}")
    header, pins = read_def(args.def_path)
    rows = footprint_rows(header, pins)
    command = "python3 scripts/footprint.py " + shlex.join(sys.argv[1:])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/footprint.py from {args.source}: {command}\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    edges = pin_edges(header, pins)
    counts = ", ".join(f"{sum(1 for edge, _ in edges.values() if edge == side)} {side}" for side in EDGES)
    print(f"Wrote {out}: {header['design']}, {len(pins)} pins ({counts}, "
          f"{sum(1 for edge, _ in edges.values() if not edge)} off the edges)")
    return 0


def check(args):
    level = "unknown level"
    try:
        print(f"Reading {args.footprint}")
        wanted = read_footprint(args.footprint)
        level = next((row["name"] for row in wanted if row["kind"] == "design"), level)
        print(f"Reading {args.def_path}")
        header, pins = read_def(args.def_path)
        difference, count = compare(wanted, footprint_rows(header, pins))
    except (Unreadable, OSError, ValueError, KeyError, csv.Error) as error:
        print(f"FOOTPRINT FAIL {level}: {error}")
        return 1
    if difference:
        more = f", {count} of {len(pins)} pins differ" if count else ""
        print(f"FOOTPRINT FAIL {level}: {args.def_path} against {args.footprint}: {difference}{more}")
        return 1
    print(f"FOOTPRINT PASS {level}: {args.def_path} has the outline, {len(pins)} pins and pin order of "
          f"{args.footprint}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write a level's footprint from its final DEF, or check a DEF "
                                                 "against a written footprint")
    modes = parser.add_subparsers(dest="mode", required=True)
    writing = modes.add_parser("write", help="write the footprint of a DEF")
    writing.add_argument("--def", dest="def_path", required=True)
    writing.add_argument("--out", required=True)
    writing.add_argument("--source", required=True, help="the layout's release, commit and run, for the first line")
    checking = modes.add_parser("check", help="compare a DEF with a footprint")
    checking.add_argument("--def", dest="def_path", required=True)
    checking.add_argument("--footprint", required=True)
    args = parser.parse_args()
    if args.mode == "write":
        try:
            return write(args)
        except (Unreadable, OSError, ValueError) as error:
            print(f"footprint: {error}")
            return 1
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
