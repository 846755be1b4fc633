#!/usr/bin/env python3
"""One-spare trial list of a level's final layout."""

import argparse
import math
import re
import sys
from pathlib import Path

LIST_HEADER = "instance,kind,pin,direction,net,reason"
LONG_HEADER = "load,net,length_um,reason"
SKIPPED_PINS = {"CLK", "SE", "SI"}


def fail(message):
    sys.exit("trial: FAIL " + message)


def read_lefs(paths):
    """Return each master's size in um, class and pins as name -> [direction, use]."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = ["", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the DEF's units, cells as name -> (master, x, y, orientation) and nets as name -> [use, pins]."""
    units = None
    cells = {}
    nets = {}
    section = None
    net = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                       match.group(5))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = ["SIGNAL", []]
                    nets[unescape(line.split()[1])] = net
                    in_pins = True
                if net is None:
                    continue
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net[0] = use.group(1)
                if in_pins:
                    head = re.split(r"[+;]", line, maxsplit=1)[0]
                    net[1].extend((unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head))
                    if "+" in line or ";" in line:
                        in_pins = False
    if not units:
        fail(f"{path} has no UNITS line")
    if not cells or not nets:
        fail(f"{path} has no components or no nets")
    return units, cells, nets


def read_spares(path):
    """Return the spare generator's list as name -> (master, cluster)."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance,master,cluster"):
        fail(f"{path} does not start with the spare list's header")
    spares = {}
    for line in lines[1:]:
        fields = line.split(",")
        spares[fields[0]] = (fields[1], fields[2])
    return spares


def kind_of(master):
    match = re.match(r"^(.+?)x(p?[0-9])", master)
    return match.group(1) if match else master


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lefs(lef_paths)
        self.units, self.cells, self.nets = read_def(def_path)
        self.net_of = {}
        for name, (_, pins) in self.nets.items():
            for pin in pins:
                self.net_of[pin] = name

    def centre(self, inst):
        """Return a cell's centre in um, as the reconnection measures it."""
        master, x, y, orientation = self.cells[inst]
        if master not in self.masters or not self.masters[master]["size"]:
            fail(f"no LEF gives the size of {master} ({inst})")
        width, height = self.masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.centre(first), self.centre(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def pin_info(self, inst, pin):
        master = self.masters.get(self.cells[inst][0])
        if master is None or pin not in master["pins"]:
            return None
        return master, master["pins"][pin]

    def ends(self, net_name):
        """Return a net's driving cell pin and its load pins, or None where the net does not suit a trial."""
        use, pins = self.nets[net_name]
        if use != "SIGNAL" or net_name.startswith("spare_"):
            return None
        driver = None
        loads = []
        for inst, pin in pins:
            if inst == "PIN" or inst not in self.cells or inst.startswith("spare_"):
                return None
            info = self.pin_info(inst, pin)
            if info is None:
                return None
            master, (direction, pin_use) = info
            if master["class"] != "CORE" or pin_use != "SIGNAL" or pin in SKIPPED_PINS:
                return None
            if direction == "OUTPUT":
                if driver:
                    return None
                driver = (inst, pin)
            elif direction == "INPUT":
                loads.append((inst, pin))
            else:
                return None
        if driver is None or kind_of(self.cells[driver[0]][0]).startswith("TIE"):
            return None
        return driver, loads


def free_buffers(layout, spares):
    """Return the spare buffers whose input is on their cluster's tie net and whose output is open."""
    found = []
    for name, (master, cluster) in sorted(spares.items()):
        if kind_of(master) != "BUF" or name not in layout.cells or layout.cells[name][0] != master:
            continue
        if layout.net_of.get((name, "A")) not in (f"{cluster}_tie_low", f"{cluster}_tie_high"):
            continue
        if (name, "Y") in layout.net_of:
            continue
        found.append(name)
    return found


def new_net_name(spares, spare):
    return "eco_trial_" + spares[spare][1].removeprefix("spare_")


def plan(layout, spares, net, driver, loads, spare):
    """Return the loads that move to the spare, the nearer half, and every link of the trial with its net and length."""
    ranked = sorted(loads, key=lambda load: (layout.distance(spare, load[0]), load))
    # Move every pin of a cell that moves, so that no cell takes the bit from both nets
    cells = {inst for inst, _ in ranked[:(len(loads) + 1) // 2]}
    moved = [load for load in ranked if load[0] in cells]
    links = [((spare, "A"), net, layout.distance(driver[0], spare))]
    links += [(load, new_net_name(spares, spare), layout.distance(spare, load[0])) for load in moved]
    return moved, links


def matcher(patterns):
    """Return a test of a cell's name, or its name before the $ that synthesis appends, against patterns with *."""
    expression = re.compile("|".join(".*".join(map(re.escape, pattern.split("*"))) for pattern in patterns))
    return lambda name: bool(expression.fullmatch(name) or expression.fullmatch(name.split("$")[0]))


def choose(layout, spares, patterns, reach, min_loads, max_loads):
    """Return the trial nearest a named register: register, net, driver, loads, spare, moved loads and links."""
    named = matcher(patterns)
    registers = sorted(name for name in layout.cells if named(name) and not name.startswith("spare_"))
    if not registers:
        fail("no cell matches " + " ".join(patterns))
    buffers = free_buffers(layout, spares)
    if not buffers:
        fail("no spare buffer is free")
    print(f"trial: {len(registers)} registers match {' '.join(patterns)}, {len(buffers)} spare buffers free")
    best = None
    for register in registers:
        net = layout.net_of.get((register, "D"))
        if net is None:
            continue
        ends = layout.ends(net)
        if ends is None:
            continue
        driver, loads = ends
        if not min_loads <= len(loads) <= max_loads:
            continue
        for spare in buffers:
            moved, links = plan(layout, spares, net, driver, loads, spare)
            if any(length > reach for _, _, length in links):
                continue
            key = (layout.distance(register, spare), register, spare)
            if best is None or key < best[0]:
                best = (key, register, net, driver, loads, spare, moved, links)
    if best is None:
        fail(f"no D net of those registers has {min_loads} to {max_loads} plain loads with a free spare buffer within"
             f" {reach} um of its driver and of the nearer half of its loads")
    return best[1:]


def far_spare(layout, spares, driver, near, reach, margin):
    """Return the free spare buffer nearest the driver beyond the reach and the margin, outside the near cluster."""
    cluster = spares[near][1]
    beyond = [(layout.distance(driver[0], spare), spare) for spare in free_buffers(layout, spares)
              if spares[spare][1] != cluster and layout.distance(driver[0], spare) > reach + margin]
    if not beyond:
        fail(f"no free spare buffer lies more than {reach + margin} um from {driver[0]}")
    return min(beyond)[1]


def write_list(path, layout, net, new_net, spare, moved, reason):
    rows = [LIST_HEADER,
            f"{spare},BUF,A,input,{net},{reason}: the spare buffer's input joins the net",
            f"{spare},BUF,Y,output,{new_net},{reason}: the spare buffer drives the moved loads"]
    for inst, pin in moved:
        rows.append(f"{inst},{kind_of(layout.cells[inst][0])},{pin},input,{new_net},{reason}: a load moved,"
                    f" {layout.distance(spare, inst):.1f} um from the spare")
    path.write_text("\n".join(rows) + "\n")


def write_long_links(path, links, reach, reason):
    rows = [LONG_HEADER]
    for (inst, pin), net, length in links:
        if length > reach:
            # Round up to 0.1 um, so that the listed length bounds the one that the reconnection measures
            rows.append(f"{inst}/{pin},{net},{math.ceil(length * 10) / 10:.1f},{reason}")
    path.write_text("\n".join(rows) + "\n")


def report(label, layout, net, driver, loads, spare, moved, links, reach):
    print(f"trial: {label}: {spare} ({layout.cells[spare][0]}) on {net}, driven by {driver[0]}/{driver[1]}"
          f" ({layout.cells[driver[0]][0]}), {len(moved)} of {len(loads)} loads moved")
    for load in sorted(loads, key=lambda load: layout.distance(spare, load[0])):
        print(f"trial:   {load[0]}/{load[1]} {layout.distance(spare, load[0]):.1f} um from the spare,"
              f" {layout.distance(driver[0], load[0]):.1f} um from the driver{', moved' if load in moved else ''}")
    for (inst, pin), _, length in links:
        beyond = f", beyond the reach of {reach} um" if length > reach else ""
        print(f"trial:   link to {inst}/{pin} {length:.1f} um{beyond}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--spares", required=True, help="the spare generator's list of that layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the masters")
    parser.add_argument("--register", action="append", required=True,
                        help="pattern of register names, the netlist's, whose D net the trial splits")
    parser.add_argument("--reach", type=float, required=True, help="the spare rules' reach in um")
    parser.add_argument("--min-loads", type=int, default=4)
    parser.add_argument("--max-loads", type=int, default=12)
    parser.add_argument("--far-margin", type=float, default=20.0,
                        help="how far in um beyond the reach the far spare of the fault lists stands")
    parser.add_argument("--out", required=True, help="folder of the lists")
    args = parser.parse_args()
    if not args.reach > 0:
        fail(f"the reach must be a positive length in um, not {args.reach}")

    # Read the layout and the spare list
    layout = Layout(args.def_path, args.lef)
    spares = read_spares(args.spares)
    missing = sorted(name for name in spares if name not in layout.cells)
    if missing:
        fail(f"{len(missing)} cells of {args.spares} are not in {args.def_path}, first {missing[0]}")
    print(f"trial: {args.def_path}: {len(layout.cells)} cells, {len(layout.nets)} nets, {len(spares)} spares")

    # Pick the trial
    register, net, driver, loads, spare, moved, links = choose(layout, spares, args.register, args.reach,
                                                               args.min_loads, args.max_loads)
    print(f"trial: register {register}, {layout.distance(register, spare):.1f} um from {spare}")
    report("chosen", layout, net, driver, loads, spare, moved, links, args.reach)

    # Write the trial's list, its long links (none) and the D pins among the net's loads as timing endpoints
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    reason = f"one-spare trial on {net}"
    write_list(out / "list.csv", layout, net, new_net_name(spares, spare), spare, moved, reason)
    write_long_links(out / "long_links.csv", links, args.reach, "")
    endpoints = [f"{inst.replace('$', '*')}/{pin}" for inst, pin in loads
                 if pin == "D" and kind_of(layout.cells[inst][0]) in ("SDFH", "SDFL", "DFFHQN", "DFFLQN")]
    (out / "endpoints.txt").write_text(" ".join(endpoints) + "\n")

    # Write the same change on a far spare, with its links beyond the reach listed, for the fault runs
    far = far_spare(layout, spares, driver, spare, args.reach, args.far_margin)
    far_moved, far_links = plan(layout, spares, net, driver, loads, far)
    report("far copy", layout, net, driver, loads, far, far_moved, far_links, args.reach)
    far_reason = f"fault copy of the trial on {net} with a far spare"
    write_list(out / "far_list.csv", layout, net, new_net_name(spares, far), far, far_moved, far_reason)
    write_long_links(out / "far_long_links.csv", far_links, args.reach, f"{far} stands beyond the reach on purpose")
    print(f"trial: wrote {out}/list.csv, long_links.csv, endpoints.txt, far_list.csv and far_long_links.csv")


if __name__ == "__main__":
    main()
