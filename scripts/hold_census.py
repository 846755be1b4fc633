#!/usr/bin/env python3
"""Count a routed level's hold cells by endpoint class and stage, and its repair buffers by net class.

The hold cells of the top are its delay cells (HB*) and the buffers that hold repair named hold*; those of the
partition are the buffers named hold*. Port buffers that the flow sized as delay cells are counted apart, since they
add no instance. The stage that inserted a cell is read from the layouts that the flow kept after each stage. Each
cell's worst hold path, and the delay that the cells add on it, come from flow/scripts/hold_census.tcl, one session a
corner and extraction. The slack that a class's endpoints would have without their cells is that path's slack less
the cells' delay. The output is a CSV of every cell and a text report of the tables. Spare cells (spare_*) are
left out of every count, spare delay cells among them.
"""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
CELL_LIBS = ["AO_{}_nldm_211120.lib.gz", "INVBUF_{}_nldm_220122.lib.gz", "OA_{}_nldm_211120.lib.gz",
             "SEQ_{}_nldm_220123.lib", "SIMPLE_{}_nldm_211120.lib.gz"]
MODES = ["func", "shift", "bist"]
CORNERS = {"fast": "FF", "slow": "SS"}
NORTH = re.compile(r"^(s_build_|s_probe_|m_mask_|m_bounds_)")
CONTROL = re.compile(r"^(s_axil_|rst_core_n|rst_cfg_n|test_mode|scan_en)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def libraries(corner, level, build):
    libs = [str(LIB_DIR / f"asap7sc7p5t_{name.format(vt + '_' + corner)}") for vt in ("LVT", "RVT", "SLVT")
            for name in CELL_LIBS]
    libs.append(str(LIB_DIR / "fakeram_256x64.lib"))
    if level == "rtf_top":
        view = {"SS": "slow", "FF": "fast"}[corner]
        libs.append(str(Path(build) / f"rtf_partition/views/rtf_partition_{view}.lib"))
    return libs


def read_netlist(path):
    """Return the module's ports with their directions and its instances with master and connections."""
    ports = {}
    instances = {}
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    for direction, rest in re.findall(r"^\s*(input|output|inout)\s+(.*?);", body, re.M):
        name = rest.split()[-1]
        ports[name] = direction
    for master, name, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances[name] = (master, connections)
    return ports, instances


def def_components(path):
    names = set()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def hold_cells(level, instances):
    cells = {}
    for name, (master, _) in instances.items():
        if name.startswith("spare_"):
            continue
        delay = master.startswith("HB")
        named = name.startswith("hold") or name.startswith("eco_hold")
        if level == "rtf_top" and delay or named:
            cells[name] = master
    return cells


def port_buffer(name):
    return name.startswith("input") or name.startswith("output")


def stage_of(name, stages):
    for stage, names in stages:
        if name in names:
            return stage
    return "hold ECO on the routed layout" if name.startswith("eco_hold") else "not found"


def endpoint_class(level, row):
    start, end = row["startpoint"], row["endpoint"]
    end_pin = end.rsplit("/", 1)[-1] if "/" in end else ""
    if end_pin == "SI" or start.startswith("scan_in") or end.startswith("scan_out"):
        return "scan data"
    if level == "rtf_partition":
        if end.startswith("g_bank") or "u_ram" in end or end_pin.startswith(("addr", "wd", "we", "ce", "wmask")):
            return "bank inputs"
        if "/" not in start or "/" not in end:
            return "ports"
        return "internal"
    if "/" not in start and NORTH.match(start):
        return "north inputs"
    if "/" not in end and NORTH.match(end):
        return "north outputs"
    if row["start_clock"] and row["end_clock"] and row["start_clock"] != row["end_clock"]:
        return "clk_core and clk_cfg crossings"
    if ("/" not in start and CONTROL.match(start)) or ("/" not in end and CONTROL.match(end)):
        return "AXI4-Lite, resets and test controls"
    if end.startswith("g_partition"):
        return "partition pins"
    return "top-internal"


def run_session(args, corner, extraction, spef, cells_file, out):
    env = dict(os.environ, CENSUS_CORNER=corner, CENSUS_OUT=str(out), CENSUS_DESIGN=args.level,
               CENSUS_LIBS=" ".join(libraries(CORNERS[corner], args.level, args.build)),
               CENSUS_NETLIST=str(args.netlist), CENSUS_CELLS=str(cells_file), CENSUS_MODES=" ".join(MODES),
               CENSUS_SPEF=str(spef), CENSUS_SDC=str(args.sdc))
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        command = args.timer.split() + [str(ROOT / "flow/scripts/hold_census.tcl")]
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "census: finished" not in text:
        raise SystemExit(f"census: FAIL session {corner} {extraction} ended without finishing, see {log}")
    return corner, extraction, out


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")


def module_tag(inst, pin, ports):
    """Name where a net's end lies: a port class, the partitions, or the top module that holds a register."""
    if inst == "port":
        if NORTH.match(pin):
            return "north port"
        return "scan port" if pin.startswith("scan") else "control port"
    if inst.startswith("g_partition"):
        return "partition"
    if pin == "SI":
        return "scan port"
    return inst.split(".")[0]


def repair_census(args, ports, instances):
    """Count the top's repair buffers by the class of the net that they drive.

    Each buffer's net is followed back and forward through every gate that is not a register, to the registers,
    ports and partition pins at its ends, and classed by the modules that hold them."""
    repair = {name for name, (master, _) in instances.items()
              if re.match(r"(rebuffer|load_slew|max_length|split|wire)\d", name) and
              re.match(r"(BUF|INV)", master)}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, conns) in instances.items():
        for pin, net in conns.items():
            if master == "rtf_partition":
                direction = "output" if pin.split("[")[0] in args.partition_outputs else "input"
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))

    def ends(net, forward, limit=4000):
        tags = set()
        todo = [net]
        seen = set()
        while todo and len(seen) < limit:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            points = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
            for inst, pin in points:
                if inst == "port" or instances[inst][0] == "rtf_partition" or SEQUENTIAL.match(instances[inst][0]):
                    tags.add(module_tag(inst, pin, ports))
                    continue
                conns = instances[inst][1]
                if forward:
                    todo += [n for p, n in conns.items() if p in OUTPUT_PINS]
                else:
                    todo += [n for p, n in conns.items() if p not in OUTPUT_PINS]
        return tags

    north_row = {"north port", "u_build_ingress", "u_probe_ingress", "u_mask_collect"}
    counts = collections.Counter()
    for name in sorted(repair):
        origins = ends(instances[name][1].get("A"), False)
        targets = ends(instances[name][1].get("Y"), True)
        if "scan port" in origins | targets:
            kind = "scan"
        elif origins and origins <= north_row and targets & {"u_spine", "partition"}:
            kind = "north-to-spine bus"
        elif origins & {"u_spine", "partition"} and targets & {"u_spine", "partition", "u_mask_collect"}:
            kind = "spine, to the partitions and back"
        elif (origins | targets) <= north_row:
            kind = "north row"
        else:
            kind = "status and control"
        counts[(kind, stage_of(name, args.repair_stages))] += 1
    return counts, len(repair)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["rtf_top", "rtf_partition"], required=True)
    parser.add_argument("--run", required=True, help="the run's name, written into the report")
    parser.add_argument("--build", default=str(ROOT / "build"), help="the build folder that holds both levels")
    parser.add_argument("--layout", help="the level's build folder, default BUILD/LEVEL")
    parser.add_argument("--signoff", help="the sign-off run's folder, whose parasitics are read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timer", required=True,
                        help="the timer's command line, to which the session script is appended")
    args = parser.parse_args()

    layout = Path(args.layout or Path(args.build) / args.level)
    args.netlist = layout / "final.v"
    args.sdc = ROOT / "constraints" / f"{args.level}.sdc"
    signoff = Path(args.signoff or Path(args.build) / "signoff" / args.level)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for path in (args.netlist, layout / "results/6_final.spef", signoff / "parasitics/SS.spef",
                 signoff / "parasitics/FF.spef", layout / "cts.def", layout / "global_routed.def"):
        if not Path(path).is_file():
            raise SystemExit(f"census: FAIL {path} is missing")

    ports, instances = read_netlist(args.netlist)
    partition_ports, _ = read_netlist(Path(args.build) / "rtf_partition/final.v") if args.level == "rtf_top" \
        else ({}, {})
    args.partition_outputs = {p for p, d in partition_ports.items() if d == "output"}
    cells = hold_cells(args.level, instances)
    stages = [("clock tree stage", def_components(layout / "cts.def")),
              ("global route stage", def_components(layout / "global_routed.def"))]
    before = layout / "eco/before.def"
    if before.is_file():
        stages.append(("detailed route", def_components(before)))
    stages.append(("hold ECO on the routed layout", def_components(layout / "final.def")))

    cells_file = out / "cells.txt"
    cells_file.write_text("".join(f"{name}\n" for name in sorted(cells)))
    sessions = []
    for corner in CORNERS:
        sessions.append((corner, "flow", layout / "results/6_final.spef"))
        sessions.append((corner, "sign-off", signoff / "parasitics" / f"{CORNERS[corner]}.spef"))
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run_session, args, corner, extraction, spef, cells_file,
                               out / f"{corner}_{extraction}.csv") for corner, extraction, spef in sessions]
        results = [future.result() for future in futures]

    # Join the sessions: each cell's class comes from its worst func path at FF on the flow's extraction
    rows = {}
    for corner, extraction, path in results:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                rows[(row["cell"], row["mode"], corner, extraction)] = row
    table = []
    for name in sorted(cells):
        classes = [endpoint_class(args.level, rows[(name, mode, "fast", "flow")]) for mode in MODES
                   if rows[(name, mode, "fast", "flow")]["slack_ps"]]
        kind = classes[0] if classes else "on no timed hold path"
        if port_buffer(name):
            kind = "port buffers sized as delay cells"
        record = {"cell": name, "master": cells[name], "class": kind, "stage": stage_of(name, stages)}
        for mode in MODES:
            for corner in CORNERS:
                for extraction in ("flow", "sign-off"):
                    row = rows[(name, mode, corner, extraction)]
                    key = f"{mode}_{corner}_{extraction}"
                    if row["slack_ps"]:
                        record[key + "_slack"] = float(row["slack_ps"])
                        record[key + "_without"] = float(row["slack_ps"]) - float(row["chain_ps"])
                        record[key + "_endpoint"] = row["endpoint"]
        table.append(record)

    with open(out / "cells.csv", "w", newline="") as handle:
        fields = sorted({key for record in table for key in record},
                        key=lambda k: (k not in ("cell", "master", "class", "stage"), k))
        writer = csv.DictWriter(handle, fields)
        writer.writeheader()
        writer.writerows(table)

    lines = [f"Hold cell census of {args.level}, run {args.run}",
             f"netlist {args.netlist}, flow extraction {layout / 'results/6_final.spef'}, "
             f"sign-off extraction {signoff / 'parasitics'}", ""]
    by_class = collections.Counter(r["class"] for r in table)
    by_stage = collections.Counter((r["class"], r["stage"]) for r in table)
    stage_names = sorted({r["stage"] for r in table})
    lines.append("cells by endpoint class and stage")
    lines.append(f"{'class':40} {'all':>6} " + " ".join(f"{s[:22]:>22}" for s in stage_names))
    for kind, count in by_class.most_common():
        lines.append(f"{kind:40} {count:6d} " + " ".join(f"{by_stage[(kind, s)]:22d}" for s in stage_names))
    lines.append(f"{'total':40} {len(table):6d}")
    lines.append("")
    for extraction in ("flow", "sign-off"):
        lines.append(f"worst hold slack in ps of each class's endpoints without their cells ({extraction} extraction),"
                     " and endpoints that would miss")
        header = " ".join(f"{mode + ' ' + CORNERS[corner]:>16}" for mode in MODES for corner in CORNERS)
        lines.append(f"{'class':40} {'endpoints':>9} {header}")
        for kind in by_class:
            members = [r for r in table if r["class"] == kind]
            endpoints = {r.get(f"{m}_{c}_{extraction}_endpoint") for r in members for m in MODES for c in CORNERS}
            endpoints.discard(None)
            cols = []
            for mode in MODES:
                for corner in CORNERS:
                    key = f"{mode}_{corner}_{extraction}"
                    worst = {}
                    for r in members:
                        if key + "_without" in r:
                            end = r[key + "_endpoint"]
                            worst[end] = min(worst.get(end, 1e9), r[key + "_without"])
                    if worst:
                        missing = sum(1 for v in worst.values() if v < 0)
                        cols.append(f"{min(worst.values()):8.1f} ({missing:5d})")
                    else:
                        cols.append(f"{'untimed':>16}")
            lines.append(f"{kind:40} {len(endpoints):9d} " + " ".join(f"{c:>16}" for c in cols))
        lines.append("")
    if args.level == "rtf_top":
        args.repair_stages = [("placement", def_components(layout / "placed.def"))] + stages
        counts, total = repair_census(args, ports, instances)
        kinds = collections.Counter()
        for (kind, _), count in counts.items():
            kinds[kind] += count
        repair_stages = sorted({stage for _, stage in counts})
        lines.append(f"repair buffers (BUF and INV named rebuffer, load_slew, max_length, split or wire) by net class "
                     f"and stage, {total} in all")
        lines.append(f"{'class':40} {'all':>6} " + " ".join(f"{s[:22]:>22}" for s in repair_stages))
        for kind, count in kinds.most_common():
            lines.append(f"{kind:40} {count:6d} " + " ".join(f"{counts[(kind, s)]:22d}" for s in repair_stages))
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report)


if __name__ == "__main__":
    sys.exit(main())
