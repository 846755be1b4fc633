#!/usr/bin/env python3
# Probe partition floorplan

import argparse
import json
import math
import re
import sys

# Core: starting utilization of cells and banks, the planned 139 x 130 um shape, rows and margins
UTILIZATION = 0.52
ASPECT = 130.0 / 139.0

# Core frozen at release 1.4's outline, which the top's floorplan, pin order and bump plan are built around
# The netlist synthesized at 800 ps asks 0.1 um more width at 52%, which moved the top's outline too.
FROZEN_CORE = (136.080, 127.440)
LARGEST_UTILIZATION = 0.55
SITE = (0.054, 0.270)
CORE_MARGIN = (20, 4)
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# Banks, and the shortest row beside them that still gets a tap
BANK_MASTER = "fakeram_256x64"
BANK_GAP_ROWS = 2
SHORTEST_ROW = 14.0

# Split the room beside the bank columns by the pins that each channel serves
CHANNEL_SHARE = {"west": 0.3, "centre": 0.4, "east": 0.3}

# Pins: every fourth M5 track, in groups 2 um apart
PIN_LAYER = "M5"
PIN_TRACK = (0.012, 0.048)
PIN_SLOT_TRACKS = 4
GROUP_GAP = 2.0
PIN_WIDTH = 0.024
PIN_DEPTH = 0.3

# Straps of the power grid, whose M5 columns the pins keep clear of
# A pair every 2.7 um on M5 keeps each rail end beside a bank within one pitch of a strap, and each M2-M5 via stack
# feeds 2.7 um of rail. The banks draw most of the current through the M5-M6 vias over them, so M6 has a 5.4 um pitch.
STRAPS = {
    "M5": {"width": 0.12, "spacing": 0.072, "pitch": 2.7, "offset": 1.35},
    "M6": {"width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 2.7},
}

# Slot of each bank by index: column, half and orientation
BANK_SLOTS = {
    0: ("pair0", 0, "MY"), 4: ("pair0", 1, "MY"),
    1: ("pair1", 0, "R0"), 5: ("pair1", 1, "R0"),
    2: ("pair2", 0, "MY"), 6: ("pair2", 1, "MY"),
    3: ("pair3", 0, "R0"), 7: ("pair3", 1, "R0"),
}

# Pin groups from the west end of the spine edge to the clock, then from the clock to the east end
# Build key k loads bank k, so each key sits on the side of its bank's column (2 and 0 west, 1 and 3 east). The
# probe key feeds the fence index at the centre, and the test, reset and status wires leave west along the spine.
WEST_GROUPS = [
    ("scan", [r"scan_(in|out)\[\d+\]"]),
    ("test", [r"test_mode", r"scan_en"]),
    ("control", [r"rst_core_n", r"bist_start"]),
    ("status", [r"status_\w+(\[\d+\])?"]),
    ("build key 2", [r"build_data\[(1[3-8]\d|19[01]|12[89])\]"]),
    ("build key 0", [r"build_data\[(\d|[1-5]\d|6[0-3])\]"]),
    ("build control", [r"build_valid", r"build_last"]),
]
CLOCK = "clk_core"
EAST_GROUPS = [
    ("probe", [r"probe_valid", r"probe_key\[\d+\]", r"probe_lane\[\d+\]"]),
    ("result", [r"probe_credit", r"result_\w+(\[\d+\])?"]),
    ("build key 1", [r"build_data\[(6[4-9]|[7-9]\d|1[01]\d|12[0-7])\]"]),
    ("build key 3", [r"build_data\[(19[2-9]|2[0-4]\d|25[0-5])\]"]),
]


def snap(value, step, up=False):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else round(count)) * step, 4)


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


def read_netlist(path, top):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    module = None
    cells, ports = [], []
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words[:1] == ["module"]:
                module = re.match(r"module\s+(\w+)", line).group(1)
                continue
            if module != top:
                continue
            match = port.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(lsb) <= int(msb) else -1
                    for bit in range(int(lsb), int(msb) + step, step):
                        ports.append((f"{name}[{bit}]", direction))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells, ports


def scan_twin(master):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain):
            return scan + master[len(plain):]
    return None


def measure(cells, sizes, classes):
    figures = {"cells": 0, "flops": 0, "cell_area": 0.0, "scan_area": 0.0, "macros": 0, "macro_area": 0.0}
    vt_count = {}
    for master, _ in cells:
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            figures["macros"] += 1
            figures["macro_area"] += width * height
            continue
        figures["cells"] += 1
        figures["cell_area"] += width * height
        twin = scan_twin(master)
        if twin:
            figures["flops"] += 1
            width, height = sizes[twin]
        figures["scan_area"] += width * height
        vt = master.rsplit("_", 1)[-1]
        vt_count[vt] = vt_count.get(vt, 0) + 1
    figures["vt_share"] = {vt: round(count / figures["cells"], 4) for vt, count in sorted(vt_count.items())}
    return figures


def plan_core(figures, bank_size):
    # Count flops at the area of their scan twins, which replace them before placement
    area = (figures["scan_area"] + figures["macro_area"]) / UTILIZATION
    width = snap(math.sqrt(area / ASPECT), SITE[0])
    height = snap(area / width, 2 * SITE[1], up=True)
    print("floorplan: {:.0%} would take a core of {:.3f} x {:.3f} um, the frozen core is {:.3f} x {:.3f} um".format(
        UTILIZATION, width, height, *FROZEN_CORE))
    width, height = FROZEN_CORE
    utilization = (figures["scan_area"] + figures["macro_area"]) / (width * height)
    if utilization > LARGEST_UTILIZATION:
        sys.exit(f"floorplan: the frozen core would start at {utilization:.1%}, above {LARGEST_UTILIZATION:.0%}")
    bank_width, bank_height = bank_size
    room = width - 4 * bank_width
    if height < 2 * bank_height + 30.0:
        sys.exit(f"floorplan: core {height} um tall leaves no strip for the fence index")
    x0, y0 = CORE_MARGIN[0] * SITE[0], CORE_MARGIN[1] * SITE[1]
    core = (round(x0, 4), round(y0, 4), round(x0 + width, 4), round(y0 + height, 4))
    die = (0.0, 0.0, round(core[2] + x0, 4), round(core[3] + y0, 4))
    return die, core, room


def plan_banks(core, room, bank_size, names, halo):
    bank_width, bank_height = bank_size
    west = snap(room * CHANNEL_SHARE["west"], SITE[0])
    east = snap(room * CHANNEL_SHARE["east"], SITE[0])
    columns = {
        "pair2": core[0],
        "pair0": snap(core[0] + bank_width + west, SITE[0]),
        "pair1": snap(core[2] - 2 * bank_width - east, SITE[0]),
        "pair3": round(core[2] - bank_width, 4),
    }
    rows = [core[1], round(core[1] + bank_height + BANK_GAP_ROWS * SITE[1], 4)]
    banks = []
    for name in names:
        index = int(re.search(r"g_bank\[(\d+)\]", name).group(1))
        column, half, orient = BANK_SLOTS[index]
        banks.append({"name": name, "bank": index, "x": columns[column], "y": rows[half], "orient": orient})
    channels = {
        "west": round(columns["pair0"] - columns["pair2"] - bank_width, 4),
        "centre": round(columns["pair1"] - columns["pair0"] - bank_width, 4),
        "east": round(columns["pair3"] - columns["pair1"] - bank_width, 4),
    }
    if min(channels.values()) - 2 * halo < SHORTEST_ROW:
        sys.exit(f"floorplan: a bank channel of {min(channels.values())} um leaves rows too short for a tap")
    return sorted(banks, key=lambda bank: bank["bank"]), channels


def strap_columns(core):
    strap = STRAPS["M5"]
    columns = []
    x = core[0] + strap["offset"]
    while x < core[2]:
        columns.append((x - 0.1, x + 2 * strap["width"] + strap["spacing"] + 0.1))
        x += strap["pitch"]
    return columns


def group_ports(ports, groups):
    ordered = []
    for title, patterns in groups:
        members = []
        for name, _ in ports:
            for rank, pattern in enumerate(patterns):
                if re.fullmatch(pattern, name):
                    base, _, bit = name.partition("[")
                    members.append(((rank, base, int(bit.rstrip("]") or 0)), name))
                    break
        # Put each chain's two ends side by side
        if title == "scan":
            members = [((key[2], key[1] == "scan_out"), name) for key, name in members]
        ordered.append((title, [name for _, name in sorted(members)]))
    return ordered


def plan_pins(die, core, ports):
    slot = PIN_SLOT_TRACKS * PIN_TRACK[1]
    blocked = strap_columns(core)

    def free(x):
        return all(not (low <= x <= high) for low, high in blocked)

    def track(x):
        return round(PIN_TRACK[0] + round((x - PIN_TRACK[0]) / PIN_TRACK[1]) * PIN_TRACK[1], 4)

    centre = track((die[0] + die[2]) / 2)
    pins = [{"name": CLOCK, "group": "clock", "x": centre}]

    def lay(groups, direction):
        x = centre + direction * GROUP_GAP
        for title, members in groups:
            for name in members:
                while not free(x):
                    x += direction * PIN_TRACK[1]
                pins.append({"name": name, "group": title, "x": track(x)})
                x += direction * slot
            x += direction * GROUP_GAP
        return x

    west = group_ports(ports, WEST_GROUPS)
    east = group_ports(ports, EAST_GROUPS)
    west_end = lay([(title, list(reversed(members))) for title, members in reversed(west)], -1)
    east_end = lay(east, 1)
    if west_end < core[0] or east_end > core[2]:
        sys.exit(f"floorplan: pins run from {west_end:.2f} to {east_end:.2f} um, past the core")

    placed = {pin["name"] for pin in pins}
    missing = [name for name, _ in ports if name not in placed]
    if missing:
        sys.exit(f"floorplan: no pin group for {', '.join(missing[:8])}")
    for pin in pins:
        pin.update({"layer": PIN_LAYER, "y": round(die[3] - PIN_DEPTH / 2, 4)})
    return sorted(pins, key=lambda pin: pin["x"])


def write_plan(stem, plan):
    with open(stem + ".json", "w") as out:
        json.dump(plan, out, indent=1)

    with open(stem + ".mk", "w") as out:
        out.write("export DIE_AREA = {} {} {} {}\n".format(*plan["die"]))
        out.write("export CORE_AREA = {} {} {} {}\n".format(*plan["core"]))

    with open(stem + ".tcl", "w") as out:
        out.write("namespace eval plan {\n")
        out.write("  variable die {%s}\n" % " ".join(map(str, plan["die"])))
        out.write("  variable core {%s}\n" % " ".join(map(str, plan["core"])))
        out.write("  variable bank_master %s\n" % BANK_MASTER)
        out.write("  variable banks {\n")
        for bank in plan["banks"]:
            out.write("    %s {%s %s %s}\n" % (bank["bank"], bank["x"], bank["y"], bank["orient"]))
        out.write("  }\n")
        out.write("  variable pin_layer %s\n" % PIN_LAYER)
        out.write("  variable pin_size {%s %s}\n" % (PIN_WIDTH, PIN_DEPTH))
        out.write("  variable pins {\n")
        for pin in plan["pins"]:
            out.write("    {%s} {%s %s}\n" % (pin["name"], pin["x"], pin["y"]))
        out.write("  }\n")
        for layer, strap in STRAPS.items():
            out.write("  variable %s_straps {%s %s %s %s}\n"
                      % (layer, strap["width"], strap["spacing"], strap["pitch"], strap["offset"]))
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Probe partition floorplan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, required=True, help="rows kept clear of the banks, um")
    parser.add_argument("--plan", required=True, help="output path without suffix")
    args = parser.parse_args()

    print(f"floorplan: reading {args.netlist}")
    sizes, classes = read_lef_sizes(args.lef)
    cells, ports = read_netlist(args.netlist, args.top)
    figures = measure(cells, sizes, classes)
    print("floorplan: {cells} cells, {flops} flops, {macros} macros".format(**figures))
    print("floorplan: cell area {:.1f} um2 ({:.1f} with scan flops), macro area {:.1f} um2".format(
        figures["cell_area"], figures["scan_area"], figures["macro_area"]))
    print("floorplan: threshold voltage shares " + ", ".join(
        f"{vt} {share:.1%}" for vt, share in figures["vt_share"].items()))

    bank_size = sizes[BANK_MASTER]
    die, core, room = plan_core(figures, bank_size)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("floorplan: core {:.3f} x {:.3f} um, utilization {:.1%}".format(
        core[2] - core[0], core[3] - core[1], (figures["scan_area"] + figures["macro_area"]) / core_area))

    names = [name for master, name in cells if master == BANK_MASTER]
    if len(names) != 8:
        sys.exit(f"floorplan: expected 8 banks of {BANK_MASTER}, found {len(names)}")
    banks, channels = plan_banks(core, room, bank_size, names, args.halo)
    print("floorplan: bank channels west {west} um, centre {centre} um, east {east} um".format(**channels))

    pins = plan_pins(die, core, ports)
    print(f"floorplan: {len(pins)} pins on {PIN_LAYER} from x {pins[0]['x']} to {pins[-1]['x']} um")

    write_plan(args.plan, {"design": args.top, "die": die, "core": core, "figures": figures,
                           "channels": channels, "banks": banks, "pins": pins, "straps": STRAPS})
    print(f"floorplan: wrote {args.plan}.tcl, .mk and .json")


if __name__ == "__main__":
    main()
