#!/usr/bin/env python3
# Bumps over the top floorplan

import argparse
import csv
import json
import sys
from pathlib import Path


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main():
    parser = argparse.ArgumentParser(description="Draw the bump plan over the top floorplan and its pins")
    parser.add_argument("--floorplan", required=True, help="floorplan JSON of the top")
    parser.add_argument("--bumps", required=True, help="bump plan CSV")
    parser.add_argument("--pins", required=True, help="pin order CSV")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    plan = json.loads(Path(args.floorplan).read_text())
    bumps = read_table(args.bumps)
    pins = read_table(args.pins)
    if not bumps or not pins:
        print("bump picture: FAIL, an empty bump plan or pin order")
        return 1
    x0, y0, x1, y1 = plan["die"]
    width, height = plan["partition_size"]
    print(f"bump picture: {len(bumps)} bumps and {len(pins)} pins over a {x1 - x0:.3f} x {y1 - y0:.3f} um die")

    figure, axis = plt.subplots(figsize=(8.0, 4.6))

    # Draw the die, the regions and the partitions
    axis.add_patch(plt.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.0))
    for name in ("north_strip", "spine", "west_margin"):
        left, bottom, right, top = plan["regions"][name]
        axis.add_patch(plt.Rectangle((left, bottom), right - left, top - bottom, facecolor="0.92", edgecolor="0.6",
                                     linewidth=0.5))
    for item in plan["partitions"]:
        axis.add_patch(plt.Rectangle((item["x"], item["y"]), width, height, facecolor="#dfe8f2", edgecolor="0.4",
                                     linewidth=0.6))
        label = item["name"].split(".")[0] + f"\n{item['orient']}"
        axis.text(item["x"] + 4, item["y"] + height - 4, label, fontsize=6, va="top", color="0.3")

    # Draw the pins by interface on their edges
    colours = {"s_build": "tab:green", "s_probe": "tab:olive", "m_mask": "tab:purple", "m_bounds": "tab:brown",
               "s_axil": "tab:cyan", "scan_in": "tab:pink", "scan_out": "tab:gray", "clock": "black",
               "reset": "black", "test": "tab:orange"}
    for group, colour in colours.items():
        chosen = [pin for pin in pins if pin["group"].split()[0] == group]
        if not chosen:
            continue
        if chosen[0]["edge"] == "north":
            xs = [float(pin["x_um"]) for pin in chosen]
            axis.plot(xs, [y1 + 2] * len(xs), "|", color=colour, markersize=6, label=group)
        else:
            ys = [float(pin["y_um"]) for pin in chosen]
            axis.plot([x0 - 2] * len(ys), ys, "_", color=colour, markersize=6, label=group)

    # Draw the bumps as their pads
    for bump in bumps:
        pad = float(bump["pad_um"])
        x, y = float(bump["x_um"]), float(bump["y_um"])
        colour = "tab:red" if bump["net"] == "VDD" else "tab:blue"
        axis.add_patch(plt.Rectangle((x - pad / 2, y - pad / 2), pad, pad, facecolor=colour, alpha=0.75,
                                     edgecolor="none"))
    counts = {net: sum(1 for bump in bumps if bump["net"] == net) for net in ("VDD", "VSS")}
    axis.plot([], [], "s", color="tab:red", alpha=0.75, label=f"VDD bump ({counts['VDD']})")
    axis.plot([], [], "s", color="tab:blue", alpha=0.75, label=f"VSS bump ({counts['VSS']})")

    axis.set_xlim(x0 - 8, x1 + 4)
    axis.set_ylim(y0 - 4, y1 + 8)
    axis.set_aspect("equal")
    axis.tick_params(labelsize=7)
    axis.set_xlabel("x (um), origin at the die's lower left corner", fontsize=7)
    axis.set_ylabel("y (um)", fontsize=7)
    axis.set_title(f"rtf_top: bump plan over the floorplan, pads of {bumps[0]['pad_um']} um", fontsize=9)
    axis.legend(fontsize=6, loc="upper left", bbox_to_anchor=(1.01, 1.0), frameon=False)
    figure.tight_layout()
    figure.savefig(args.out, dpi=100)
    print(f"bump picture: wrote {args.out} ({Path(args.out).stat().st_size // 1024} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
