#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import re
import sys
from pathlib import Path

PARTITION_PIN_EDGE = "north"
TOP_NORTH_PREFIXES = ("s_build_", "s_probe_", "m_mask_", "m_bounds_")
TOP_WEST_PREFIXES = ("s_axil_", "clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n",
                     "test_mode", "scan_en", "scan_in", "scan_out")
PARTITION_UTILIZATION = (0.50, 0.54)
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 400
CHAIN_SPREAD_MAX = 2
EDGE_TOLERANCE_UM = 1.0
ROUTING_LAYER = {"rtf_partition": "M6", "rtf_top": "M7"}
SCAN_CHAINS = {"rtf_partition": 16, "rtf_top": 20}
PAIR_ORIENT = {0: "FN", 1: "N", 2: "FN", 3: "N"}
SPARE_PREFIX = "spare_"
TIE_MASTERS = ("TIELO", "TIEHI")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, what, detail):
        state = "pass" if ok else "FAIL"
        print(f"  {state:4}  {what}: {detail}")
        if not ok:
            self.items.append(what)


def unescape(name):
    return name.replace("\\", "")


def is_scan_flop(master):
    return master.startswith("SDF")


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]), None)
            elif macro and words[0] == "CLASS" and macro in sizes:
                width, height, _ = sizes[macro]
                sizes[macro] = (width, height, words[1])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units) for x, y in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    sections = def_sections(text)

    # Parse components
    components = {}
    for statement in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[unescape(match.group(1))] = (match.group(2), location)

    # Parse pins
    pins = {}
    for statement in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not match or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units)
        pins[unescape(match.group(1))] = (layer.group(1) if layer else None, location)

    # Parse net connections
    nets = {}
    for statement in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        body = statement.split("+")[0]
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[unescape(match.group(1))] = terms
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def core_box(layout, sizes):
    rows = layout["rows"]
    if not rows:
        return layout["die"]
    site_height = 0.27
    xs = [x for x, _ in rows]
    ys = [y for _, y in rows]
    return [min(xs), min(ys), layout["die"][2] - min(xs) + layout["die"][0], max(ys) + site_height]


def instance_box(location, size):
    x, y, orient = location
    width, height = size[0], size[1]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(location, die, tolerance):
    x, y = location
    left, bottom, right, top = die
    edges = []
    if abs(y - top) <= tolerance:
        edges.append("north")
    if abs(y - bottom) <= tolerance:
        edges.append("south")
    if abs(x - left) <= tolerance:
        edges.append("west")
    if abs(x - right) <= tolerance:
        edges.append("east")
    return edges


def read_make_variable(path, name):
    if not path:
        return None
    value = None
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", line)
        if match:
            value = match.group(1)
    return value


def trace_chains(layout, lef_pins, ports_in, ports_out):
    components = layout["components"]
    sink_of = {}
    driver_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            direction = lef_pins.get(master, {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                sink_of.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, (inst, pin) in driver_of.items():
        output_net.setdefault(inst, []).append(net)

    # Follow each chain through scan flops and buffer trees
    def next_stop(net):
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN" and pin in ports_out:
                    return ("port", pin)
            for inst, pin in sink_of.get(current, []):
                master = components[inst][0]
                if is_scan_flop(master) and pin == "SI":
                    return ("flop", inst)
                if master.startswith(("BUF", "INV", "HB")):
                    pending.extend(output_net.get(inst, []))
        return (None, None)

    chains = {}
    for port in ports_in:
        flops = []
        net = port
        reached = None
        while True:
            kind, stop = next_stop(net)
            if kind == "port":
                reached = stop
                break
            if kind is None or stop in flops:
                break
            flops.append(stop)
            outputs = output_net.get(stop, [])
            if not outputs:
                break
            net = outputs[0]
        chains[port] = (flops, reached)
    return chains


def spare_links(layout, lef_pins, chains):
    """Return the spare scan flops, and what links each linked one into a chain.

    A spare flop is linked when a traced chain passes it, when its SI is driven by anything but one tie cell, or when
    its QN drives any pin.
    """
    components = layout["components"]
    net_of = {}
    for net, terms in layout["nets"].items():
        for term in terms:
            net_of[term] = net
    on_chain = {flop: port for port, (flops, _) in chains.items() for flop in flops}

    def name_of(inst, pin):
        return pin if inst == "PIN" else f"{inst} {pin}"

    spares = sorted(name for name, (master, _) in components.items() if is_spare(name) and is_scan_flop(master))
    links = {}
    for name in spares:
        reasons = []
        if name in on_chain:
            reasons.append(f"on the chain from {on_chain[name]}")

        # Check that one tie cell drives SI
        net = net_of.get((name, "SI"))
        drivers = [(inst, pin) for inst, pin in layout["nets"].get(net, [])
                   if inst == "PIN" or lef_pins.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"]
        tied = (len(drivers) == 1 and drivers[0][0] != "PIN"
                and components.get(drivers[0][0], ("",))[0].startswith(TIE_MASTERS))
        if net is None:
            reasons.append("SI on no net")
        elif not tied:
            reasons.append(f"SI on net {net} driven by "
                           + (", ".join(name_of(*driver) for driver in drivers[:3]) if drivers else "nothing"))

        # Check that QN is left open
        net = net_of.get((name, "QN"))
        loads = [term for term in layout["nets"].get(net, []) if term != (name, "QN")]
        if loads:
            reasons.append(f"QN drives {', '.join(name_of(*load) for load in loads[:3])}")
        if reasons:
            links[name] = reasons
    return spares, links


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rtf_partition", "rtf_top"])
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", help="layout before buffering, for the starting utilization")
    parser.add_argument("--config", help="the flow's settings of this level")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--no-chains", action="store_true", help="chains not stitched yet")
    args = parser.parse_args()

    failures = Failures()
    print(f"Reading LEF views ({len(args.lef)} files)")
    sizes, lef_pins = read_lef_sizes(args.lef)
    print(f"Reading {args.placed}")
    layout = read_def(args.placed)
    die = layout["die"]
    components = layout["components"]
    print(f"Checking {args.level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(components)} instances")

    # Check routing layers in the settings
    layer = read_make_variable(args.config, "MAX_ROUTING_LAYER")
    failures.check(layer == ROUTING_LAYER[args.level], "routing layers",
                   f"MAX_ROUTING_LAYER {layer}, wanted {ROUTING_LAYER[args.level]}")
    layer_index = int(ROUTING_LAYER[args.level][1:])
    high_pins = [name for name, (pin_layer, _) in layout["pins"].items()
                 if pin_layer and pin_layer.startswith("M") and int(pin_layer[1:]) > layer_index]
    failures.check(not high_pins, "pin layers", f"{len(high_pins)} pins above {ROUTING_LAYER[args.level]}")

    # Check every instance is placed
    unplaced = [name for name, (_, location) in components.items() if location is None]
    failures.check(not unplaced, "placement", f"{len(unplaced)} instances unplaced")

    # Check pin sides
    misplaced = []
    for name, (_, location) in layout["pins"].items():
        if location is None:
            misplaced.append(name)
            continue
        edges = pin_edge(location, die, EDGE_TOLERANCE_UM)
        if args.level == "rtf_partition":
            wanted = PARTITION_PIN_EDGE
        elif name.startswith(TOP_NORTH_PREFIXES):
            wanted = "north"
        elif name.startswith(TOP_WEST_PREFIXES):
            wanted = "west"
        else:
            wanted = None
        if wanted not in edges:
            misplaced.append(name)
    failures.check(not misplaced, "pin sides",
                   f"{len(layout['pins']) - len(misplaced)} of {len(layout['pins'])} on their edge"
                   + (f", first off: {misplaced[0]}" if misplaced else ""))

    if args.level == "rtf_partition":
        core = core_box(layout, sizes)

        # Check starting utilization
        if args.floorplan:
            start = read_def(args.floorplan)
            area = 0.0
            for master, _ in start["components"].values():
                if master.startswith(("TAP", "FILL", "DECAP")):
                    continue
                area += sizes[master][0] * sizes[master][1]
            start_core = core_box(start, sizes)
            core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
            utilization = area / core_area
            low, high = PARTITION_UTILIZATION
            failures.check(low <= utilization <= high, "starting utilization",
                           f"{100 * utilization:.1f}% of {core_area:.0f} um2, wanted {100 * low:.0f} to {100 * high:.0f}%")
        else:
            failures.check(False, "starting utilization", "no floorplan layout given")

        # Check bank orientation and sides
        banks = {name: location for name, (master, location) in components.items()
                 if master.startswith("fakeram")}
        failures.check(len(banks) == 8, "bank count", f"{len(banks)} banks")
        columns = {}
        for name, location in sorted(banks.items()):
            match = re.search(r"g_bank\[(\d+)\]", name)
            if not match or location is None:
                failures.check(False, "bank name", name)
                continue
            bank = int(match.group(1))
            pair = bank % 4
            box = instance_box(location, sizes[components[name][0]])
            failures.check(location[2] == PAIR_ORIENT[pair], f"bank {bank} orientation",
                           f"{location[2]}, wanted {PAIR_ORIENT[pair]}")
            column = columns.get(pair, box)
            columns[pair] = (min(column[0], box[0]), min(column[1], box[1]),
                             max(column[2], box[2]), max(column[3], box[3]))
        if len(columns) == 4:
            for pair, column in sorted(columns.items()):
                failures.check(column[1] - core[1] <= 10.0, f"pair {pair} on the far edge",
                               f"bottom {column[1] - core[1]:.1f} um above the core edge")
            failures.check(columns[2][0] - core[0] <= 10.0, "pair 2 on the west edge",
                           f"{columns[2][0] - core[0]:.1f} um from the core edge")
            failures.check(core[2] - columns[3][2] <= 10.0, "pair 3 on the east edge",
                           f"{core[2] - columns[3][2]:.1f} um from the core edge")
            failures.check(columns[2][2] <= columns[0][0] and columns[0][2] <= columns[1][0]
                           and columns[1][2] <= columns[3][0], "pair order",
                           "west to east: pair 2, pair 0, pair 1, pair 3")

        # Check keep-outs around banks
        halo = float((read_make_variable(args.config, "MACRO_PLACE_HALO") or "2").split()[0])
        intruders = 0
        for name, (master, location) in components.items():
            if location is None or master not in sizes or master.startswith("fakeram"):
                continue
            box = instance_box(location, sizes[master])
            for bank_location in banks.values():
                bank_box = instance_box(bank_location, sizes["fakeram_256x64"])
                if (box[0] < bank_box[2] + halo and box[2] > bank_box[0] - halo
                        and box[1] < bank_box[3] + halo and box[3] > bank_box[1] - halo):
                    intruders += 1
                    break
        failures.check(intruders == 0, "bank keep-outs", f"{intruders} cells within {halo} um of a bank")
    else:
        # Check partition rows and channels
        blocks = sorted((location, name) for name, (master, location) in components.items()
                        if master == "rtf_partition" and location)
        failures.check(len(blocks) == 8, "partition count", f"{len(blocks)} partitions")
        width_height = sizes.get("rtf_partition", (0, 0, None))
        boxes = [(instance_box(location, width_height), location[2], name) for location, name in blocks]
        centre_y = (die[1] + die[3]) / 2
        north = sorted(item for item in boxes if (item[0][1] + item[0][3]) / 2 >= centre_y)
        south = sorted(item for item in boxes if (item[0][1] + item[0][3]) / 2 < centre_y)
        failures.check(all(orient == "FS" for _, orient, _ in north) and len(north) == 4,
                       "north row", f"{len(north)} partitions, orientations {[o for _, o, _ in north]}")
        failures.check(all(orient == "N" for _, orient, _ in south) and len(south) == 4,
                       "south row", f"{len(south)} partitions, orientations {[o for _, o, _ in south]}")
        gaps = []
        for row in (north, south):
            for left, right in zip(row, row[1:]):
                gaps.append(right[0][0] - left[0][2])
        if north and south:
            gaps.append(min(box[1] for box, _, _ in north) - max(box[3] for box, _, _ in south))
        failures.check(bool(gaps) and max(gaps) <= CHANNEL_MAX_UM, "channels",
                       f"widest {max(gaps) if gaps else 0:.2f} um, limit {CHANNEL_MAX_UM}")
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        failures.check(1.8 <= ratio <= 2.2, "outline", f"aspect {ratio:.2f}, wanted about 2")

    # Check scan chains
    if args.no_chains:
        print("  note  scan chains not judged: not stitched at this stage")
    else:
        count = SCAN_CHAINS[args.level]
        ports_in = [f"scan_in[{index}]" for index in range(count)]
        if args.level == "rtf_top":
            ports_in = [f"scan_in[{128 + index}]" for index in range(count)]
        ports_out = {name.replace("in", "out") for name in ports_in}
        chains = trace_chains(layout, lef_pins, ports_in, ports_out)
        lengths = [len(flops) for flops, _ in chains.values()]
        broken = [port for port, (_, reached) in chains.items() if reached != port.replace("in", "out")]
        scan_flops = sum(1 for name, (master, _) in components.items() if is_scan_flop(master) and not is_spare(name))
        covered = sum(1 for flops, _ in chains.values() for name in flops if not is_spare(name))
        failures.check(not broken, "chain ends", f"{count - len(broken)} of {count} reach their scan_out")
        failures.check(max(lengths) <= CHAIN_MAX_FLOPS, "chain length",
                       f"longest {max(lengths)}, limit {CHAIN_MAX_FLOPS}")
        failures.check(max(lengths) - min(lengths) <= CHAIN_SPREAD_MAX, "chain balance",
                       f"{min(lengths)} to {max(lengths)} flops")
        failures.check(covered == scan_flops, "chain coverage",
                       f"{covered} of {scan_flops} scan flops on chains, spare flops left out")

        # Check that no spare flop is linked into a chain
        spares, links = spare_links(layout, lef_pins, chains)
        first = next(iter(links.items()), None)
        failures.check(not links, "spare flops",
                       f"{len(links)} of {len(spares)} linked into a chain, first {first[0]}: {'; '.join(first[1])}"
                       if first else f"{len(spares)} spare scan flops, none linked into a chain")

    if failures.items:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(failures.items)}")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
