#!/usr/bin/env python3
# Layout pictures for the documents

import argparse
import os
import re
import sys
from pathlib import Path

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib import patheffects
from matplotlib.lines import Line2D
from matplotlib.patches import Rectangle
from PIL import Image

from handoff import SPARE_CLUSTER, TIE_MASTERS, Missing, def_statements, read_masters, read_spares, sha256

# Flow pictures to shrink, each with its place under the build folder and its width in pixels
SHRUNK = {"rtf_partition": ("rtf_partition/reports/6_final.png", 480),
          "rtf_top": ("rtf_top/reports/6_final.png", 900)}
# Spare pictures drawn from a final DEF, each with its layout, its width and the option that names its run
SPARES = {"spares_rtf_partition": ("rtf_partition/final.def", 480, "partition_run"),
          "spares_rtf_top": ("rtf_top/final.def", 900, "top_run")}
KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_SRAM_1x_220121a.lef", "fakeram_256x64.lef")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NOT_DRAWN = ("FILLER", "DECAP", "TAPCELL")
TITLE_PX = 48
RING_PX = 13
BIN_PX = 3
COLOURS = {"background": "#101418", "text": "#e8e8e8", "partition": "#2c4a6e", "bank": "#3f6b45", "edge": "#8fa9c4",
           "cluster": "#ffd21f", "used": "#ff3b30"}


def shrink(source, target, width):
    """Shrink a flow picture to the width, keeping the aspect ratio, in 64 colours."""
    with Image.open(source) as picture:
        height = round(picture.height * width / picture.width)
        small = picture.convert("RGB").resize((width, height), Image.LANCZOS).quantize(colors=64)
    small.save(target, optimize=True)
    return height


def read_layout(path):
    """Die box, database units and placed components of a DEF: (name, master, x, y, orientation) in units."""
    units = die = None
    components = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("COMPONENTS "):
                for name, head, whole in def_statements(handle, "COMPONENTS"):
                    place = PLACEMENT.search(whole)
                    if place:
                        components.append((name, head.split()[0], int(place.group(1)), int(place.group(2)),
                                           place.group(3)))
                break
    if units is None or die is None or not components:
        raise Missing(f"{path} has no units, no die area or no placed component")
    return units, die, components


def footprint(masters, master, orientation):
    if master not in masters or masters[master]["size"] is None:
        raise Missing(f"no LEF view of {master}")
    width, height = masters[master]["size"]
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def draw_spares(layout, masters, target, width, name, run):
    """Draw the level's cells as a density map with its blocks, a ring of fixed size at each spare cluster and the
    used spares in another colour."""
    units, die, components = read_layout(layout)
    _, spares = read_spares(layout, masters)
    left, bottom, right, top = (value / units for value in die)
    plot_height = round(width * (top - bottom) / (right - left))

    # Sum each cell's area into bins of a few pixels, and outline the blocks
    columns, rows = width // BIN_PX, plot_height // BIN_PX
    density = np.zeros((rows, columns))
    blocks = []
    for instance, master, x, y, orientation in components:
        if master.startswith(NOT_DRAWN):
            continue
        size = footprint(masters, master, orientation)
        x, y = x / units, y / units
        if masters[master]["class"] == "BLOCK":
            blocks.append((x, y) + size + (master,))
            continue
        column = min(columns - 1, int((x + size[0] / 2 - left) / (right - left) * columns))
        row = min(rows - 1, int((y + size[1] / 2 - bottom) / (top - bottom) * rows))
        density[row, column] += size[0] * size[1]
    ceiling = np.percentile(density[density > 0], 99) if density.any() else 1.0

    # Find each cluster's centre from the box around its cells
    boxes = {}
    used = {}
    for instance, master, x, y, orientation, in_use, _ in spares:
        cluster = SPARE_CLUSTER.match(instance).group(1)
        size = footprint(masters, master, orientation)
        box = (x / units, y / units, x / units + size[0], y / units + size[1])
        boxes.setdefault(cluster, []).append(box)
        if in_use:
            used.setdefault(cluster, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                                                 instance[len(cluster) + 1:]))
    centres = {cluster: ((min(box[0] for box in group) + max(box[2] for box in group)) / 2,
                         (min(box[1] for box in group) + max(box[3] for box in group)) / 2)
               for cluster, group in boxes.items()}

    figure = plt.figure(figsize=(width / 100, (plot_height + TITLE_PX) / 100), dpi=100,
                        facecolor=COLOURS["background"])
    axes = figure.add_axes([0, 0, 1, plot_height / (plot_height + TITLE_PX)])
    axes.set_facecolor(COLOURS["background"])
    axes.imshow(density, extent=(left, right, bottom, top), origin="lower", cmap="gray", vmin=-0.15 * ceiling,
                vmax=1.6 * ceiling, interpolation="bilinear")
    for x, y, block_width, block_height, master in blocks:
        colour = COLOURS["bank"] if master.startswith("fakeram") else COLOURS["partition"]
        axes.add_patch(Rectangle((x, y), block_width, block_height, facecolor=colour, edgecolor=COLOURS["edge"],
                                 linewidth=0.6))
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.axis("off")

    # Mark the clusters at a fixed size on the screen, the ones with a used spare in red with the spares named
    ring = (RING_PX * 72 / 100) ** 2
    quiet = [centre for cluster, centre in centres.items() if cluster not in used]
    if quiet:
        axes.scatter(*zip(*quiet), s=ring, facecolors="none", edgecolors=COLOURS["cluster"], linewidths=1.6)
    # Stagger the labels of neighbouring clusters, which would otherwise overprint each other
    previous = None
    stagger = 0
    for cluster, cells in sorted(used.items(), key=lambda item: (centres[item[0]][1], centres[item[0]][0])):
        x, y = centres[cluster]
        near = previous is not None and abs(x - previous[0]) < 0.08 * (right - left) and abs(y - previous[1]) < 1
        stagger = stagger + 1 if near else 0
        previous = (x, y)
        axes.scatter(x, y, s=ring * 1.6, facecolors="none", edgecolors=COLOURS["used"], linewidths=2.0)
        axes.scatter([cx for cx, _, _ in cells], [cy for _, cy, _ in cells], s=16, color=COLOURS["used"], zorder=3)
        axes.annotate(f"{cluster[len('spare_'):]}: {len(cells)}", (x, y), xytext=(8, 8 + 11 * stagger),
                      textcoords="offset points", fontsize=7.5, color=COLOURS["used"], fontweight="bold",
                      arrowprops={"arrowstyle": "-", "color": COLOURS["used"], "linewidth": 0.6} if stagger else None,
                      path_effects=[patheffects.withStroke(linewidth=2.5, foreground=COLOURS["background"])])

    # Name the run and the counts above the layout, with the legend beneath them
    used_count = sum(len(cells) for cells in used.values())
    ties = sum(1 for row in spares if row[1].startswith(TIE_MASTERS))
    figure.text(0.01, 1 - 13 / (plot_height + TITLE_PX),
                f"{name}, run {run}: {len(centres)} spare clusters of {len(spares) - ties} spare cells and {ties} tie "
                f"cells, used spares: {used_count}",
                color=COLOURS["text"], fontsize=8.5, va="center")
    handles = [Line2D([], [], marker="o", linestyle="none", markersize=RING_PX * 0.72, markerfacecolor="none",
                      markeredgecolor=COLOURS["cluster"], markeredgewidth=1.6, label="cluster"),
               Line2D([], [], marker="o", linestyle="none", markersize=RING_PX * 0.72, markerfacecolor="none",
                      markeredgecolor=COLOURS["used"], markeredgewidth=2.0, label="with used spares")]
    figure.legend(handles=handles, loc="center left", ncol=2, frameon=False, fontsize=7.5,
                  labelcolor=COLOURS["text"], bbox_to_anchor=(0.0, 1 - 34 / (plot_height + TITLE_PX)),
                  handletextpad=0.3, columnspacing=1.0)
    figure.savefig(target, dpi=100, facecolor=COLOURS["background"])
    plt.close(figure)
    return plot_height + TITLE_PX, len(centres), used_count


def main():
    parser = argparse.ArgumentParser(description="Shrink each level's final layout picture for the documents, and draw "
                                     "each level's spare clusters from its final DEF")
    parser.add_argument("pictures", nargs="*", metavar="NAME",
                        help=f"picture to write, of {', '.join(list(SHRUNK) + list(SPARES))}; every one if none is "
                        "named")
    parser.add_argument("--build", default="build", help="build folder with each level's final picture and DEF")
    parser.add_argument("--out", default="doc/images", help="folder for NAME.png")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"), help="the kit's platform folder")
    parser.add_argument("--partition-run", default="partition-10", help="run of build/rtf_partition")
    parser.add_argument("--top-run", default="top-44", help="run of build/rtf_top")
    args = parser.parse_args()

    pictures = args.pictures or list(SHRUNK) + list(SPARES)
    unknown = [name for name in pictures if name not in SHRUNK and name not in SPARES]
    if unknown:
        parser.error(f"no picture is named {', '.join(unknown)}")
    build = Path(args.build)
    masters = None
    for name in pictures:
        target = Path(args.out) / f"{name}.png"
        if name in SHRUNK:
            source, width = SHRUNK[name]
            source = build / source
            if not source.is_file():
                print(f"layout pictures: {source} is missing", file=sys.stderr)
                return 1
            height = shrink(source, target, width)
            print(f"layout pictures: {source} to {target}, {width} x {height}, {target.stat().st_size // 1024} kB")
            continue

        # Draw a spare picture from the layout
        source, width, run_option = SPARES[name]
        layout = build / source
        try:
            if not layout.is_file():
                raise Missing(f"{layout} is missing")
            if masters is None:
                lefs = [Path(args.platform) / "lef" / lef for lef in KIT_LEFS]
                lefs.append(build / "rtf_partition/views/rtf_partition.lef")
                masters = read_masters(lefs)
            print(f"layout pictures: drawing {name} from {layout} (sha256 {sha256(layout)[:16]})")
            height, clusters, used = draw_spares(layout, masters, target, width, name[len("spares_"):],
                                                 getattr(args, run_option))
        except Missing as error:
            print(f"layout pictures: FAIL {name}: {error}", file=sys.stderr)
            return 1
        print(f"layout pictures: {layout} to {target}, {width} x {height}, {target.stat().st_size // 1024} kB, "
              f"{clusters} clusters, used spares: {used}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
