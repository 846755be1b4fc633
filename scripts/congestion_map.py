#!/usr/bin/env python3
# Congestion map of the top from its route guides

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle
from matplotlib.ticker import PercentFormatter

PARTITION = "rtf_partition"

# The clock rule doubles the spacing, so its wires are counted as two tracks.
NDR_WEIGHT = 2
TOP_COUNT = 5


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}")


def read_guides(path):
    """Boxes of every net: {net: [(layer, xl, yl, xh, yh)]}."""
    lines = read_text(path, "guide file").splitlines()
    guides = {}
    net = None
    boxes = None
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields:
            continue
        if boxes is None:
            if net is None:
                if len(fields) != 1 or fields[0] in "()":
                    raise Unreadable(f"{path}, line {number}: expected a net name, read '{line}'")
                net = fields[0]
            elif fields == ["("]:
                boxes = []
            else:
                raise Unreadable(f"{path}, line {number}: expected '(' after net {net}")
        elif fields == [")"]:
            if not boxes:
                raise Unreadable(f"{path}, line {number}: net {net} has no boxes")
            guides.setdefault(net, []).extend(boxes)
            net, boxes = None, None
        else:
            try:
                xl, yl, xh, yh = (int(value) for value in fields[:4])
                if len(fields) != 5 or xh <= xl or yh <= yl:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}, line {number}: not a guide box: '{line}'")
            boxes.append((fields[4], xl, yl, xh, yh))
    if net is not None:
        raise Unreadable(f"{path} ends inside net {net}: the file is cut short")
    if not guides:
        raise Unreadable(f"{path} holds no guides")
    return guides


def read_def(path):
    """Die, tracks, stripes, partition places and nets with a non-default rule."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} gives no UNITS or DIEAREA")

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        coordinates = int(start) + int(step) * np.arange(int(count))
        tracks.setdefault((layer, axis), []).append(coordinates)
    tracks = {key: np.unique(np.concatenate(parts)) for key, parts in tracks.items()}

    special = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    stripes = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) // 2
        stripes.append((layer, min(int(x1), int(x2)) - half, min(int(y1), int(y2)) - half,
                        max(int(x1), int(x2)) + half, max(int(y1), int(y2)) + half))

    places = re.findall(r"^\s*- (\S+) " + PARTITION + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)

    nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
    ndr_nets = set()
    for block in nets.split("\n    - ")[1:]:
        if "+ NONDEFAULTRULE" in block:
            ndr_nets.add(block.split(None, 1)[0])

    return int(units.group(1)), tuple(int(value) for value in die.groups()), tracks, stripes, places, ndr_nets


def read_lef_layers(path):
    """Direction of each routing layer, H or V, in stack order."""
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", read_text(path, "tech LEF"), re.M | re.S):
        if re.search(r"TYPE ROUTING", body):
            direction = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
            layers[name] = direction.group(1)[0] if direction else None
    if not layers:
        raise Unreadable(f"{path} defines no routing layers")
    return layers


def read_partition_obstructions(path):
    """OBS rectangles of the partition and its size, in microns."""
    text = read_text(path, "partition LEF")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not size or not obs:
        raise Unreadable(f"{path} gives no SIZE or OBS")
    rects = []
    layer = None
    for line in obs.group(1).splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            rects.append((layer, *(float(value) for value in fields[1:5])))
    return (float(size.group(1)), float(size.group(2))), rects


def place_rect(rect, origin, orient, size, units):
    """One macro rectangle in die coordinates, for the orientations in use."""
    xl, yl, xh, yh = rect
    width, height = size
    if orient in ("FN", "S"):
        xl, xh = width - xh, width - xl
    if orient in ("FS", "S"):
        yl, yh = height - yh, height - yl
    if orient not in ("N", "FN", "FS", "S"):
        raise Unreadable(f"partition orientation {orient} is not handled")
    return tuple(round(value * units) + offset for value, offset in zip((xl, yl, xh, yh), origin * 2))


def read_config_layers(path):
    text = read_text(path, "config")
    found = {key: re.search(rf"^export {key}\s*\??=\s*(\S+)", text, re.M) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")}
    if not all(found.values()):
        raise Unreadable(f"{path} sets no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    return found["MIN_ROUTING_LAYER"].group(1), found["MAX_ROUTING_LAYER"].group(1)


def read_adjustment(path):
    match = re.search(r"^\s*set_global_routing_layer_adjustment\s+\S+\s+([\d.]+)", read_text(path, "router settings"), re.M)
    if not match:
        raise Unreadable(f"{path} sets no layer adjustment")
    return float(match.group(1))


def gcell_index(values, size, count):
    return np.minimum(np.asarray(values) // size, count - 1)


def capacity(layer, direction, tracks, blockages, gcell, shape):
    """Free tracks of one layer per gcell edge, before the adjustment."""
    rows, cols = shape
    key = (layer, "Y" if direction == "H" else "X")
    if key not in tracks:
        raise Unreadable(f"the DEF has no {key[1]} tracks on {layer}")
    positions = tracks[key]

    # count tracks across each gcell
    across = rows if direction == "H" else cols
    per_band = np.bincount(gcell_index(positions, gcell, across), minlength=across).astype(float)
    free = np.tile(per_band[:, None] if direction == "H" else per_band[None, :], (1, cols) if direction == "H" else (rows, 1))

    # take off tracks under stripes and partitions
    # A blockage that covers part of a gcell takes that share of each track it crosses, so
    # pins on a partition's edge keep the wires that reach them.
    along = cols if direction == "H" else rows
    lost = np.zeros((across, along + 1))
    partial = np.zeros((across, along))
    for xl, yl, xh, yh in blockages:
        low, high = (yl, yh) if direction == "H" else (xl, xh)
        start, end = (xl, xh) if direction == "H" else (yl, yh)
        hit = positions[(positions > low) & (positions < high)]
        if not hit.size:
            continue
        first, last = gcell_index([start, end - 1], gcell, along)
        bands = gcell_index(hit, gcell, across)
        head = min(1.0, ((first + 1) * gcell - start) / gcell) if last > first else (end - start) / gcell
        tail = min(1.0, (end - last * gcell) / gcell)
        np.add.at(partial, (bands, first), head)
        if last > first:
            np.add.at(partial, (bands, last), tail)
            np.add.at(lost, (bands, first + 1), 1)
            np.add.at(lost, (bands, last), -1)
    lost = np.cumsum(lost, axis=1)[:, :along] + partial
    free -= lost if direction == "H" else lost.T

    # Give an edge the tracks of the freer of its two gcells, because a wire that enters a gcell
    # a partition partly covers reaches a pin on the partition's edge there.
    if direction == "H":
        free[:, :-1] = np.maximum(free[:, :-1], free[:, 1:])
    else:
        free[:-1, :] = np.maximum(free[:-1, :], free[1:, :])
    return np.maximum(free, 0)


def demand(guides, layers, directions, ndr_nets, gcell, shape):
    """Wires crossing each gcell edge, in tracks, by direction."""
    rows, cols = shape
    edges = {"H": np.zeros(shape), "V": np.zeros(shape)}
    for net, boxes in guides.items():
        used = set()
        for layer, xl, yl, xh, yh in boxes:
            if layer not in layers:
                continue
            direction = directions[layer]
            col0, col1 = gcell_index([xl, xh - 1], gcell, cols)
            row0, row1 = gcell_index([yl, yh - 1], gcell, rows)
            if direction == "H":
                used.update((layer, "H", row, col) for row in range(row0, row1 + 1) for col in range(col0, col1))
            else:
                used.update((layer, "V", row, col) for col in range(col0, col1 + 1) for row in range(row0, row1))
        weight = NDR_WEIGHT if net in ndr_nets else 1
        for direction in ("H", "V"):
            cells = [(row, col) for _, kind, row, col in used if kind == direction]
            if cells:
                index = np.array(cells)
                np.add.at(edges[direction], (index[:, 0], index[:, 1]), weight)
    return edges


def worst_window(used, cap, size):
    """Window of size x size gcells with the highest demand over capacity."""
    kernel = np.ones(size)
    def box_sum(grid):
        grid = np.apply_along_axis(lambda line: np.convolve(line, kernel, "valid"), 0, grid)
        return np.apply_along_axis(lambda line: np.convolve(line, kernel, "valid"), 1, grid)
    total_used, total_cap = box_sum(used), box_sum(cap)
    ratio = np.where(total_cap > 0, total_used / np.where(total_cap > 0, total_cap, 1), 0)
    row, col = np.unravel_index(np.argmax(ratio), ratio.shape)
    return row, col, ratio[row, col]


def main():
    parser = argparse.ArgumentParser(description="Draw the top's global-route congestion from its guides.")
    parser.add_argument("--run", required=True, help="run name shown on the figure, e.g. top-8")
    parser.add_argument("--guide", default="build/rtf_top/results/route.guide")
    parser.add_argument("--def", dest="def_path", default="build/rtf_top/results/5_1_grt.def")
    parser.add_argument("--tech-lef", default="/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--partition-lef", default="build/rtf_partition/views/rtf_partition.lef")
    parser.add_argument("--router-settings", default="/opt/orfs/flow/platforms/asap7/fastroute.tcl")
    parser.add_argument("--config", default="flow/rtf_top/config.mk")
    parser.add_argument("--nets", type=int, help="routed nets of the run; fail if the guides hold another count")
    parser.add_argument("--window", type=int, default=4, help="side of the worst window, in gcells")
    parser.add_argument("--apart", type=float, default=10.0, help="least distance between listed gcells, in um")
    parser.add_argument("--out", default="doc/images/congestion_rtf_top.png")
    args = parser.parse_args()

    try:
        print(f"reading guides {args.guide}", flush=True)
        guides = read_guides(args.guide)
        print(f"  {len(guides)} nets, {sum(len(boxes) for boxes in guides.values())} boxes", flush=True)
        # A file cut off between two nets still parses, so only the count can tell.
        if args.nets is not None and len(guides) != args.nets:
            raise Unreadable(f"{args.guide} holds {len(guides)} nets, the run routed {args.nets}")

        print(f"reading {args.def_path}", flush=True)
        units, die, tracks, stripes, places, ndr_nets = read_def(args.def_path)
        directions = read_lef_layers(args.tech_lef)
        lowest, highest = read_config_layers(args.config)
        adjustment = read_adjustment(args.router_settings)
        size, obstructions = read_partition_obstructions(args.partition_lef)
    except Unreadable as error:
        sys.exit(f"error: {error}")

    # take the gcell size and layers from the guides and the config
    names = [name for name in directions if directions[name]]
    layers = names[names.index(lowest):names.index(highest) + 1]
    sides = Counter(xh - xl for boxes in guides.values() for _, xl, _, xh, _ in boxes)
    gcell = min(side for side, count in sides.items() if count >= 0.1 * max(sides.values()))
    if die[:2] != (0, 0):
        sys.exit(f"error: die origin {die[:2]} is not (0, 0)")
    shape = (die[3] // gcell, die[2] // gcell)
    partitions = [(name.replace("\\", ""), (int(x), int(y)), orient) for name, x, y, orient in places]
    if not partitions:
        sys.exit(f"error: {args.def_path} places no {PARTITION}")
    print(f"  gcell {gcell / units:.3f} um, grid {shape[1]} x {shape[0]}, layers {', '.join(layers)}, "
          f"adjustment {adjustment:.0%}, {len(partitions)} partitions, {len(stripes)} power stripes, "
          f"{len(ndr_nets)} nets with a non-default rule", flush=True)

    # sum free tracks of each direction after the adjustment
    cap = {"H": np.zeros(shape), "V": np.zeros(shape)}
    for layer in layers:
        blockages = [box[1:] for box in stripes if box[0] == layer]
        for name, origin, orient in partitions:
            blockages += [place_rect(rect[1:], origin, orient, size, units) for rect in obstructions if rect[0] == layer]
        free = capacity(layer, directions[layer], tracks, blockages, gcell, shape)
        cap[directions[layer]] += np.floor(free * (1 - adjustment))
    print(f"  capacity in tracks: H up to {cap['H'].max():.0f}, V up to {cap['V'].max():.0f} a gcell", flush=True)

    print("counting wire demand", flush=True)
    used = demand(guides, set(layers), directions, ndr_nets, gcell, shape)

    # divide demand by capacity, blank where there are neither tracks nor wires
    usage = {}
    for direction in ("H", "V"):
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = used[direction] / cap[direction]
        ratio[(cap[direction] == 0) & (used[direction] == 0)] = np.nan
        usage[direction] = ratio
    blocked = {direction: int(np.sum((cap[direction] == 0) & (used[direction] > 0))) for direction in usage}

    # list the worst gcells, spread so that one hot spot does not fill the list
    direction_of = np.where(np.nan_to_num(usage["H"], nan=-1) >= np.nan_to_num(usage["V"], nan=-1), "H", "V")
    worst = np.nan_to_num(np.fmax(usage["H"], usage["V"]), nan=-1, posinf=1e9)
    tracks_used = np.where(direction_of == "H", used["H"], used["V"])
    order = np.lexsort((-tracks_used.ravel(), -worst.ravel()))
    picked = []
    apart = args.apart * units / gcell
    for index in order:
        row, col = np.unravel_index(index, shape)
        if all(max(abs(row - other[0]), abs(col - other[1])) >= apart for other in picked):
            picked.append((row, col))
        if len(picked) == TOP_COUNT:
            break

    print(f"run {args.run}, gcell {gcell / units:.2f} um, {layers[0]}-{layers[-1]} less {adjustment:.0%}: "
          f"worst gcells, {args.apart:g} um apart or more")
    lines = []
    for rank, (row, col) in enumerate(picked, start=1):
        direction = direction_of[row, col]
        line = (f"{rank}. ({col * gcell / units:.2f}, {row * gcell / units:.2f}) um {direction} "
                f"{used[direction][row, col]:.0f}/{cap[direction][row, col]:.0f} tracks {usage[direction][row, col]:.0%}")
        lines.append(line)
        print("  " + line)
    over = {direction: int(np.sum(used[direction] > cap[direction])) for direction in usage}
    print(f"  gcell edges over capacity: H {over['H']}, V {over['V']} "
          f"(with wires but no tracks: H {blocked['H']}, V {blocked['V']})")
    side = args.window * gcell / units
    for direction in ("H", "V"):
        row, col, ratio = worst_window(used[direction], cap[direction], args.window)
        x, y = col * gcell / units, row * gcell / units
        line = f"tightest {args.window}x{args.window} gcells {direction}: ({x:.1f}, {y:.1f}) ({x + side:.1f}, {y + side:.1f}) um {ratio:.0%}"
        lines.append(line)
        print("  " + line)

    # draw both directions
    figure, axes = plt.subplots(2, 1, figsize=(10, 9), sharex=True, layout="constrained")
    colours = plt.get_cmap("inferno").copy()
    colours.set_over("cyan")
    colours.set_bad("0.8")
    extent = (0, die[2] / units, 0, die[3] / units)
    for axis, direction in zip(axes, ("H", "V")):
        image = axis.imshow(usage[direction], origin="lower", extent=extent, cmap=colours, vmin=0, vmax=1.0,
                            interpolation="nearest", aspect="equal")
        for name, origin, orient in partitions:
            axis.add_patch(Rectangle((origin[0] / units, origin[1] / units), *size, fill=False,
                                     edgecolor="tab:blue", linewidth=0.8))
        kind = "horizontal" if direction == "H" else "vertical"
        members = ", ".join(layer for layer in layers if directions[layer] == direction)
        axis.set_title(f"{kind} ({members}): max {np.nanmax(usage[direction]):.0%}", fontsize=10)
        axis.set_ylabel("y (um)")
    axes[1].set_xlabel("x (um)")
    figure.colorbar(image, ax=axes, extend="max", shrink=0.6, label="wire demand / capacity, over 100% in cyan",
                    format=PercentFormatter(1.0))
    figure.suptitle(f"rtf_top global-route guides, run {args.run}: gcell {gcell / units:.2f} um, "
                    f"{layers[0]}-{layers[-1]} less {adjustment:.0%}, grey has no tracks", fontsize=11)
    figure.text(0.01, 0.0, "\n".join([f"worst gcells, {args.apart:g} um apart:"] + lines), fontsize=8, family="monospace", va="bottom")
    figure.get_layout_engine().set(h_pad=0.1, rect=(0, 0.12, 1, 0.88))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(args.out, dpi=90)
    print(f"wrote {args.out} ({Path(args.out).stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
