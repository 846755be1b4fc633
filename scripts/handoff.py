#!/usr/bin/env python3
# Hand-off views and their timing check

import argparse
import csv
import hashlib
import io
import itertools
import json
import os
import re
import shutil
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typical", "fast")
GRADES = {"1250": "1.25 GHz", "1125": "1.125 GHz"}
# A grade's files carry the suffix of its sign-off configuration, none for the standard grade
SUFFIXES = {"1250": "_1250", "1125": ""}
# Sign-off names the corners as the kit's libraries do
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
HELPER = "/opt/signoff/sdc.tcl"
SPARE_PREFIX = "spare_"
SPARE_CLUSTER = re.compile(r"(spare_c\d+)_")
TIE_MASTERS = ("TIELO", "TIEHI")
SPARE_COLUMNS = ("instance", "cell", "x_um", "y_um", "orientation", "used", "nets")
OPEN_PIN = "unconnected"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    """A path as the manifest and the log give it: from the working folder when it lies below it."""
    relative = os.path.relpath(Path(path).absolute())
    return Path(relative).as_posix() if not relative.startswith("..") else Path(path).as_posix()


def print_digest(path, digest=None, note=""):
    digest = digest or sha256(path)
    print(f"  sha256 {digest[:16]}  {shown(path)}{note}")
    return digest


def reader(run, path):
    """A sign-off run as the manifest names it: the run and the folder of its report, which names the grade."""
    return f"{run}:{Path(path).parent.name}"


def judged_inputs(reports):
    """Hashes of every input that the named sign-off runs read, by path, with each run's own extraction."""
    inputs = {}
    for run, path in reports:
        name = reader(run, path)
        try:
            report = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise Missing(f"sign-off report of run {name} ({path}) is unreadable: {error}")
        print_digest(path, note=f", sign-off report of run {name}")
        for file_name, digest in report.get("inputs", {}).items():
            inputs.setdefault(file_name, []).append((name, digest))
        # The run's timing read the parasitics that the run extracted beside its report
        for corner in KIT_CORNERS.values():
            spef = Path(path).parent / "parasitics" / f"{corner}.spef"
            if spef.is_file():
                inputs.setdefault(spef.as_posix(), []).append((name, sha256(spef)))
    return inputs


def undated_digest(path):
    """SHA-256 of a SPEF without its *DATE line."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def signoff_extraction(parasitics):
    """Sign-off's extraction, one file for every corner: the corner files must hold the same bytes."""
    files = [parasitics / f"{corner}.spef" for corner in KIT_CORNERS.values()]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Missing(f"sign-off's extraction is missing: {', '.join(missing)}")
    digests = {path.name: sha256(path) for path in files}
    if len(set(digests.values())) != 1:
        raise Missing("sign-off's corner extractions differ, so one hand-off file cannot stand for them: "
                      + ", ".join(f"{name} {digest[:16]}" for name, digest in digests.items()))
    for path in files:
        print_digest(path, digests[path.name], ", sign-off's extraction, the same bytes at every corner")
    return files[0]


def sdc_name(name, mode, corner, grade):
    return f"{name}{SUFFIXES[grade]}_{mode}_{corner}.sdc"


def views(level, name, view_folder, netlist, constraints, parasitics, grades):
    """Each hand-off file, named after the hand-off, with the module's file that it copies; SDC files, one a grade,
    mode and corner, are written instead."""
    files = [(f"{name}.gds", view_folder / f"{level}.gds"),
             (f"{name}.lef", view_folder / f"{level}.lef")]
    files += [(f"{name}_{corner}.lib", view_folder / f"{level}_{corner}.lib") for corner in CORNERS]
    files += [(f"{name}.v", netlist),
              (f"{name}.spef", parasitics)]
    files += [(sdc_name(name, mode, corner, grade), constraints / f"{level}.sdc")
              for grade in grades for mode in MODES for corner in CORNERS]
    return files


def signed_off_layout(paths, runs, judged):
    """Fail unless each file holds the bytes of a file that every one of the level's own sign-off runs read."""
    for path in paths:
        digest = sha256(path)
        for run in runs:
            if not any(name == run and expected == digest for entries in judged.values() for name, expected in entries):
                raise Missing(f"{shown(path)} ({digest[:16]}) is not the layout that sign-off run {run} read")
        print_digest(path, digest, f", the layout that sign-off runs {', '.join(runs)} read")


def read_masters(paths):
    """Size, class and pins of each LEF macro, every pin with its direction and use."""
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Missing(f"LEF {path} is unreadable: {error}")
        macro = name = pin = pin_name = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macro = masters[name] = {"size": None, "class": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif pin is not None:
                if words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    pin[words[0].lower()] = words[1]
                elif words[0] == "END" and words[1:2] == [pin_name]:
                    pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin_name = words[1]
                pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "SIZE" and len(words) > 3:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and len(words) > 1:
                macro["class"] = words[1]
            elif words[0] == "END" and words[1:2] == [name]:
                macro = None
    return masters


def def_statements(handle, section):
    """Each statement of a DEF section up to its END line, as (name, the text before its first '+' option, the whole
    statement). A net's routing is not kept, so that a routed net costs no more than its connections."""
    head = []
    whole = []
    options = False
    for line in handle:
        if line.startswith(f"END {section}"):
            if head:
                raise Missing(f"the {section} section ends inside a statement")
            return
        text = line.strip()
        if not options:
            parts = re.split(r"(?:^|\s)\+(?=\s|$)", text, maxsplit=1)
            head.append(parts[0])
            options = len(parts) > 1
        if section == "COMPONENTS":
            whole.append(text)
        if text.endswith(";"):
            words = " ".join(head).rstrip(";").split(maxsplit=2)
            if len(words) < 2 or words[0] != "-":
                raise Missing(f"a statement of the {section} section is not understood: {' '.join(head)[:80]}")
            yield words[1], words[2] if len(words) > 2 else "", " ".join(whole)
            head = []
            whole = []
            options = False
    raise Missing(f"the {section} section has no END line")


def read_spares(layout, masters):
    """Spare cells of a DEF with their placement, the net on each pin and whether the layout uses them.
    Returns the database units a micron and rows of (instance, cell, x, y, orientation, used, {pin: net})."""
    units = None
    declared = {}
    read = {"COMPONENTS": 0, "NETS": 0}
    spares = {}
    nets = {}
    connected = {}
    with open(layout, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            section = next((name for name in read if line.startswith(name + " ")), None)
            if section is None:
                continue
            declared[section] = int(line.split()[1])
            for name, head, whole in def_statements(handle, section):
                read[section] += 1
                if section == "COMPONENTS":
                    if not name.startswith(SPARE_PREFIX):
                        continue
                    cell = head.split()[0] if head else ""
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", whole)
                    spares[name] = (cell, place)
                    continue
                pins = CONNECTION.findall(head)
                if any(instance in spares for instance, _ in pins):
                    nets[name] = pins
                    for instance, pin in pins:
                        if instance in spares:
                            connected.setdefault(instance, {})[pin] = name
    if units is None or len(declared) < 2:
        raise Missing(f"{shown(layout)} has no units, no components or no nets section")
    for section, count in read.items():
        if count != declared[section]:
            raise Missing(f"{shown(layout)}: {count} {section.lower()} read of {declared[section]} declared")
    if not spares:
        raise Missing(f"{shown(layout)} has no {SPARE_PREFIX} component, so there is no spare cell table to hand off")
    return units, spare_usage(layout, spares, nets, connected, masters)


def signal_pins(master, direction):
    return [pin for pin, kind in master["pins"].items() if kind["use"] == "SIGNAL" and kind["direction"] == direction]


def spare_usage(layout, spares, nets, connected, masters):
    """Rows of read_spares, from the spare components, the nets that touch them and the kit's pins.

    A spare counts as used when its output is on a net, an input is on a net other than its cluster's tie nets, or an
    input is left open. A tie cell counts as used when its net reaches a cell outside its cluster. Clock pins do not
    count, because every spare flop is a sink of the clock tree from the start."""
    clusters = {}
    for instance, (cell, place) in spares.items():
        cluster = SPARE_CLUSTER.match(instance)
        if cluster is None:
            raise Missing(f"{shown(layout)}: spare cell {instance} names no cluster ({SPARE_PREFIX}cNN_)")
        if place is None:
            raise Missing(f"{shown(layout)}: spare cell {instance} is not placed")
        if cell not in masters:
            raise Missing(f"no LEF view of {cell}, the master of {instance}")
        unknown = sorted(set(connected.get(instance, {})) - set(masters[cell]["pins"]))
        undirected = sorted(pin for pin, kind in masters[cell]["pins"].items()
                            if kind["use"] == "SIGNAL" and kind["direction"] not in ("INPUT", "OUTPUT"))
        if unknown or undirected:
            raise Missing(f"{shown(layout)}: {instance} has pins that {cell} lacks ({', '.join(unknown) or 'none'}) "
                          f"or signal pins of no direction ({', '.join(undirected) or 'none'})")
        clusters.setdefault(cluster.group(1), []).append(instance)

    # Collect each cluster's tie nets from its cells that have outputs and no inputs
    tie_nets = {}
    for cluster, members in clusters.items():
        for instance in members:
            master = masters[spares[instance][0]]
            outputs = signal_pins(master, "OUTPUT")
            if outputs and not signal_pins(master, "INPUT"):
                tie_nets.setdefault(cluster, set()).update(
                    net for pin, net in connected.get(instance, {}).items() if pin in outputs)

    # Mark the spares that left their ties
    rows = []
    for instance, (cell, place) in spares.items():
        cluster = SPARE_CLUSTER.match(instance).group(1)
        pins = connected.get(instance, {})
        inputs = signal_pins(masters[cell], "INPUT")
        outputs = signal_pins(masters[cell], "OUTPUT")
        if inputs:
            used = (any(pin in pins for pin in outputs)
                    or any(pins.get(pin) not in tie_nets.get(cluster, set()) for pin in inputs))
        else:
            used = any(not member.startswith(cluster + "_") for pin in outputs if pin in pins
                       for member, _ in nets[pins[pin]])
        shown_pins = dict(pins)
        shown_pins.update({pin: OPEN_PIN for pin in inputs if pin not in pins})
        rows.append((instance, cell, int(place.group(1)), int(place.group(2)), place.group(3), used, shown_pins))
    return rows


def spare_table(layout, name, masters):
    """The spare cells of a final DEF with their placement as the DEF gives it, and each used spare with its nets,
    as the hand-off's CSV text."""
    units, rows = read_spares(layout, masters)

    # Give each coordinate as many decimals as one database unit needs
    decimals = next((digits for digits in range(7) if 10 ** digits % units == 0), None)
    if decimals is None:
        raise Missing(f"{shown(layout)}: {units} database units a micron is not a DEF value")
    text = io.StringIO()
    text.write(f"# {name} spare cells and tie cells of the spare clusters, written from the layout {shown(layout)} "
               f"(sha256 {sha256(layout)}), each with "
               f"the lower-left corner of its placement in um, its DEF orientation, whether the layout uses it and, "
               f"if so, the net on each of its pins\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(SPARE_COLUMNS)
    used = []
    ties = [row for row in rows if row[1].startswith(TIE_MASTERS)]
    for instance, cell, x, y, orientation, in_use, pins in rows:
        nets = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) if in_use else ""
        writer.writerow([instance, cell, f"{x / units:.{decimals}f}", f"{y / units:.{decimals}f}", orientation,
                         "yes" if in_use else "no", nets])
        if in_use:
            used.append(f"  used {instance} ({cell}): {nets}")
    used_ties = sum(row[5] for row in ties)
    print(f"  {len(rows) - len(ties)} spare cells and {len(ties)} tie cells in {shown(layout)}, "
          f"{len(used) - used_ties} of the spare cells and {used_ties} of the tie cells used")
    print("\n".join(used), end="\n" if used else "")
    return text.getvalue()


def tcl_words(text):
    """The words of a simple Tcl list: bare words and braced words without nested braces."""
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|([^\s{}]+)|(\S)", text):
        if match.group(3):
            raise Missing(f"cannot read the Tcl list {text!r}")
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def read_resolved(path):
    """The budget calls that a resolver session recorded: (SDC line, clock, {option: value})."""
    if not path.is_file():
        raise Missing(f"no resolved budget references {path}: the resolver session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Missing(f"{path} has no end mark")
    calls = []
    for text in lines[:-1]:
        fields = text.split("\t")
        if len(fields) != 4 or fields[0] != "call" or not fields[1].isdigit():
            raise Missing(f"{path}: cannot read the line {text!r}")
        words = tcl_words(fields[3])
        options = dict(zip(words[0::2], words[1::2]))
        if len(words) % 2 or set(options) - {"-clock", "-reference_pin"} or options.get("-clock") != fields[2]:
            raise Missing(f"{path}: the call for {fields[2]} returned {fields[3]!r}, not -clock {fields[2]} "
                          f"with or without -reference_pin")
        calls.append((int(fields[1]), fields[2], options))
    if not calls:
        raise Missing(f"{path} records no budget reference")
    return calls


def signoff_references(effective):
    """Reference pins by clock in sign-off's effective constraints, to compare with the resolved ones."""
    if not effective.is_file():
        raise Missing(f"sign-off's effective constraints {effective} are missing")
    print_digest(effective)
    found = {}
    for text in effective.read_text().splitlines():
        if not text.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", text)
        pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
        if clock:
            found.setdefault(clock.group(1), set()).update([pin.group(1)] if pin else [])
    return found


def budget_block(lines, helper):
    """Index of the line that sources the helper and the (variable, clock) of each budget call right after it."""
    sourced = [index for index, text in enumerate(lines) if text.strip() == f"source {helper}"]
    if len(sourced) != 1:
        raise Missing(f"the SDC sources {helper} on {len(sourced)} lines, not on one")
    calls = []
    for text in lines[sourced[0] + 1:]:
        match = re.fullmatch(r"set ([A-Za-z_]\w*) \[at_mean_arrival ([A-Za-z_]\w*)\]", text)
        if not match:
            break
        calls.append(match.groups())
    if not calls:
        raise Missing(f"no 'set NAME [at_mean_arrival CLOCK]' line follows 'source {helper}'")
    block = set(range(sourced[0], sourced[0] + 1 + len(calls)))
    stray = [index + 1 for index, text in enumerate(lines)
             if index not in block and re.search(r"at_mean_arrival|mean_clock_arrival|" + re.escape(helper), text)]
    if stray:
        raise Missing(f"the helper is also used outside the budget block, on line {', '.join(map(str, stray))}")
    return sourced[0], calls


def standalone(text, helper):
    """Lines of an SDC that would still read another file or ask sign-off's helper."""
    pattern = re.compile(r"(?<![\w-])(source|read_sdc|include)(?![\w-])|at_mean_arrival|mean_clock_arrival|"
                         + re.escape(helper) + "|/opt/signoff")
    return [f"{number}: {line}" for number, line in enumerate(text.splitlines(), 1) if pattern.search(line)]


def exact_pin(name):
    """A pin search that matches the name alone: its brackets escaped, in braces."""
    return "[get_pins {" + name.replace("[", "\\[").replace("]", "\\]") + "}]"


def mode_sdc(stem, level, mode, corner, grade, period, source, helper, calls, run, signoff):
    """The level's constraints with the mode and the grade's period set and the port budgets' references of this corner
    resolved."""
    lines = source.read_text().splitlines()
    start, block = budget_block(lines, helper)
    recorded = [(line, clock) for line, clock, _ in calls]
    expected = [(start + 2 + index, clock) for index, (_, clock) in enumerate(block)]
    if recorded != expected:
        raise Missing(f"{source.name} in {mode} at {corner}: the timer session recorded budget calls "
                      f"{recorded}, but the SDC's budget block holds {expected} (line, clock)")

    kit = KIT_CORNERS[corner]
    settings = []
    for (name, clock), (_, _, options) in zip(block, calls):
        pin = options.get("-reference_pin")
        if signoff is not None:
            chosen = signoff.get(clock, set())
            if chosen != ({pin} if pin else set()):
                raise Missing(f"{level} {grade} {mode} {kit}: {clock} resolved to reference {pin or 'none'}, but "
                              f"sign-off timed against {', '.join(sorted(chosen)) or 'none'}")
        settings.append(f"set {name} [list -clock {clock}"
                        + (f" -reference_pin {exact_pin(pin)}]" if pin else "]"))
    comment = [f"# Resolved at the {corner} corner ({kit}) in mode {mode} at {period} ps, on the final netlist and sign-off's "
               f"extraction (run {run}):",
               "# each budget counts from the clock pin of the register nearest the mean arrival of its clock, as "
               "sign-off chose it."]
    if not any("-reference_pin" in options for _, _, options in calls):
        comment[1] = "# each budget counts from its clock's edge, as sign-off counted it before the tree."
    body = lines[:start] + comment + settings + lines[start + 1 + len(block):]

    header = [f"# {level} constraints in mode {mode} at the {corner} corner ({kit}), {GRADES[grade]} grade",
              f"# Taken from constraints/{source.name} with timing_mode and clk_core's period in ps set, as sign-off "
              "times this",
              "# mode at this grade, and with the port budgets' reference registers of this corner written out, so "
              "that the",
              "# file stands alone.",
              f"set ::timing_mode {mode}",
              f"set ::core_period_ps {period}", ""]
    text = "\n".join(header + body) + "\n"
    left = standalone(text, helper)
    if left:
        raise Missing(f"{sdc_name(stem, mode, corner, grade)} still reads another file or asks the helper: "
                      f"{'; '.join(left)}")
    return text


def keyed(items, option, grades=None):
    """GRADE=VALUE items as a dictionary, with every grade given once."""
    found = {}
    for item in items:
        grade, _, value = item.partition("=")
        if grade not in GRADES or not value or grade in found:
            raise Missing(f"{option} takes GRADE=VALUE once a grade, with a grade of {', '.join(GRADES)}, not {item}")
        found[grade] = value
    if grades is not None and set(found) != set(grades):
        raise Missing(f"{option} is given for {', '.join(found) or 'no grade'}, not for {', '.join(grades)}")
    return found


def collect(args):
    name = args.name or args.level
    out = Path(args.out)

    # Check that every view is there before anything is copied
    try:
        grades = keyed(args.grade, "--grade")
        if not grades:
            raise Missing("no --grade is given")
        runs = keyed(args.run, "--run", grades)
        signoff = {grade: Path(folder) for grade, folder in keyed(args.signoff, "--signoff", grades).items()}
        resolved = {grade: Path(folder) for grade, folder in keyed(args.resolved, "--resolved", grades).items()}
        print(f"handoff: {name} (module {args.level}) from runs "
              + ", ".join(f"{runs[grade]} at {GRADES[grade]}" for grade in grades) + f", commit {args.commit}")

        # Hand off one extraction, the first grade's, which every grade's run must have made alike
        # Each run writes its own date into the header, so the files are compared without that line.
        extractions = {grade: signoff_extraction(signoff[grade] / "parasitics") for grade in grades}
        if len({undated_digest(path) for path in extractions.values()}) != 1:
            raise Missing("the grades' sign-off extractions differ beyond their *DATE lines: "
                          + ", ".join(f"{shown(path)} {undated_digest(path)[:16]}" for path in extractions.values()))
        parasitics = next(iter(extractions.values()))
        files = views(args.level, name, Path(args.views), Path(args.netlist), Path(args.constraints), parasitics,
                      grades)
        files += [(f"{name}_spare_cells.csv", Path(args.layout))]
        files += [(Path(table).name, Path(table)) for table in args.table]
        missing = list(dict.fromkeys(str(source) for _, source in files + [("layout", Path(args.layout))]
                                     + [("lef", Path(lef)) for lef in args.lef]
                                     + [("report", signoff[grade] / "report.json") for grade in grades]
                                     if not source.is_file()))
        if missing:
            raise Missing(f"{len(missing)} views missing: {', '.join(missing)}")
        reports = [item.split("=", 1) for item in args.judged]
        if any(len(item) != 2 for item in reports):
            raise Missing(f"--judged takes RUN=REPORT, not {' '.join(args.judged)}")
        own = {grade: (runs[grade], signoff[grade] / "report.json") for grade in grades}
        judged = judged_inputs(list(own.values()) + reports)
        readers = {grade: reader(*own[grade]) for grade in grades}

        # Hand off only the layout that the level's own runs signed off, and write its spare cell table
        # Both are judged before either stops the hand-off, so that a layout without spares is named as such even when
        # it is not the signed-off one.
        problems = []
        try:
            signed_off_layout([Path(args.layout), dict(files)[f"{name}.gds"]], list(readers.values()), judged)
        except Missing as error:
            problems.append(str(error))
        try:
            if not args.lef:
                raise Missing("no --lef is given for the spare cells' pins")
            written = {f"{name}_spare_cells.csv": spare_table(Path(args.layout), name, read_masters(args.lef))}
        except Missing as error:
            problems.append(str(error))
        if problems:
            raise Missing("; ".join(problems))

        # Write each grade's, mode's and corner's constraints in memory first, so that a bad block leaves no hand-off
        for grade, period in grades.items():
            for mode in MODES:
                for corner in CORNERS:
                    calls = read_resolved(resolved[grade] / mode / f"{corner}.ref")
                    effective = signoff[grade] / "timing" / mode / KIT_CORNERS[corner] / "effective.sdc"
                    source = Path(args.constraints) / f"{args.level}.sdc"
                    written[sdc_name(name, mode, corner, grade)] = mode_sdc(
                        name, args.level, mode, corner, grade, period, source, args.helper, calls, runs[grade],
                        signoff_references(effective))
    except Missing as error:
        print(f"handoff: FAIL {name}: {error}")
        return 1
    sdc_runs = {sdc_name(name, mode, corner, grade): runs[grade]
                for grade in grades for mode in MODES for corner in CORNERS}
    level_runs = " ".join(dict.fromkeys(runs.values()))

    # Copy the views and write each mode's and corner's constraints
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    failures = []
    for file_name, source in files:
        target = out / file_name
        if file_name in written:
            target.write_text(written[file_name])
        else:
            shutil.copyfile(source, target)
        digest = sha256(target)

        # Hold the copy to the bytes that sign-off read, where a run read the same file
        # The constraints count by their source, because the header sets the mode that the run set and the budget block
        # names the registers that the run's helper chose. The spare cell table counts by the layout that it was
        # written from.
        location = source.absolute().as_posix()
        compared = sha256(source) if file_name in written else digest
        found = set()
        for path, entries in judged.items():
            for run, expected in entries:
                if expected == compared:
                    found.add(run)
                elif location.endswith("/" + path):
                    failures.append(f"{file_name} differs from {path} as sign-off run {run} read it")
        rows.append({"file": file_name, "bytes": target.stat().st_size, "sha256": digest,
                     "run": sdc_runs.get(file_name, level_runs), "commit": args.commit, "source": shown(source),
                     "read_by_signoff": " ".join(sorted(found)) or "-"})
        origin = f"written from {shown(source)} ({compared[:16]})" if file_name in written else f"from {shown(source)}"
        print(f"  {file_name:37} {digest[:16]}  {origin}"
              + (f", read by sign-off run {', '.join(sorted(found))}" if found else ""))

    # Write the manifest
    with open(out / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff: wrote {len(rows)} files and {out / 'MANIFEST.csv'}")

    if failures:
        print(f"handoff: FAIL {name}: {'; '.join(failures)}")
        return 1
    print(f"handoff: {name} PASS")
    return 0


def session_figures(result):
    """Setup and hold slack in ns from one timing session's result file; raises on anything else in it."""
    if not result.is_file():
        raise Missing("no result: the session ended early")
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Missing(f"{result.name} has no end mark")
    figures = {}
    for text in lines[:-1]:
        key, _, value = text.partition(" ")
        if key in figures or key not in ("level", "mode", "corner", "period_ns", "unannotated", "setup_ns", "hold_ns"):
            raise Missing(f"unparsed line {text!r} in {result}")
        figures[key] = value
    for key in ("setup_ns", "hold_ns"):
        try:
            figures[key] = float(figures[key])
        except (KeyError, ValueError):
            raise Missing(f"{result} has no {key} figure")
    return figures


def check(args):
    results = Path(args.results)
    reports = {}
    failures = []
    for item in args.signoff:
        session, _, path = item.partition("=")
        level, _, grade = session.partition(":")
        try:
            reports[level, grade] = json.loads(Path(path).read_text())["checks"]["slack"]["figures"]
            print_digest(path, note=f", sign-off report of {level} at {grade}")
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{level} {grade}: sign-off report {path} has no slack figures ({error})")

    tolerance = args.tolerance_ps
    lines = [f"hand-off timing against sign-off, worst slack in ps, within {tolerance:g} ps",
             f"{'level':14} {'grade':5} {'mode':6} {'corner':8} {'setup':>10} {'sign-off':>10} {'apart':>7}  "
             f"{'hold':>8} {'sign-off':>8} {'apart':>7}  result"]
    sessions = 0
    for level, grade, mode, corner in itertools.product(args.levels, args.grades, args.modes, args.corners):
        kit = KIT_CORNERS[corner]
        where = f"{level} {grade} {mode} {corner}"
        base = results / level / grade / mode / corner
        problems = []
        figures = {}
        status = base.with_suffix(".status")
        try:
            code = int(status.read_text().strip())
            if code:
                log = base.with_suffix(".log")
                said = [line.split("FAIL", 1)[1].strip() for line in
                        (log.read_text(errors="replace").splitlines() if log.is_file() else [])
                        if line.startswith("handoff timing: FAIL")]
                problems.append(f"session failed with status {code}" + (f": {said[0]}" if said else "")
                                + f" (log {log})")
        except (OSError, ValueError):
            problems.append("session did not run")
        if not problems:
            try:
                figures = session_figures(base.with_suffix(".txt"))
                if (figures.get("level"), figures.get("mode"), figures.get("corner")) != (level, mode, corner):
                    problems.append(f"result names {figures.get('level')} {figures.get('mode')} "
                                    f"{figures.get('corner')}")
            except Missing as error:
                problems.append(str(error))
        cells = []
        for check_name in ("setup", "hold"):
            key = f"{check_name}_slack_{mode}_{kit}_ns"
            signoff = reports.get((level, grade), {}).get(key, {}).get("value")
            ours = figures.get(f"{check_name}_ns")
            if not isinstance(signoff, (int, float)):
                problems.append(f"sign-off has no figure {key}")
            width = 10 if check_name == "setup" else 8
            if ours is None or not isinstance(signoff, (int, float)):
                cells.append(f"{'-':>{width}} {'-':>{width}} {'-':>7}")
                continue
            difference = (ours - signoff) * 1000
            if abs(difference) > tolerance:
                problems.append(f"{check_name} {ours * 1000:+.3f} ps against sign-off's {signoff * 1000:+.3f} "
                                f"ps, {difference:+.3f} ps apart")
            cells.append(f"{ours * 1000:>+{width}.3f} {signoff * 1000:>+{width}.3f} {difference:>+7.3f}")
        sessions += 1
        lines.append(f"{level:14} {grade:5} {mode:6} {corner:8} {cells[0]}  {cells[1]}  "
                     + ("ok" if not problems else "FAIL"))
        failures += [f"{where}: {problem}" for problem in problems]
    if not sessions:
        failures.append("no session was asked for")
    if failures:
        verdict = f"HANDOFF TIMING FAIL: {'; '.join(failures)}"
    else:
        verdict = f"HANDOFF TIMING PASS: {sessions} sessions within {tolerance:g} ps of sign-off in setup and hold"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Collect a level's hand-off, or check the hand-off's timing")
    commands = parser.add_subparsers(dest="command", required=True)

    gather = commands.add_parser("collect", help="collect one level's hand-off views and write their manifest")
    gather.add_argument("--level", required=True, help="module of the level")
    gather.add_argument("--name", help="name of the hand-off folder and its files; the module's name if not given")
    gather.add_argument("--netlist", required=True, help="final netlist of the level")
    gather.add_argument("--layout", required=True,
                        help="final DEF of the level, which its sign-off run at every grade must have read")
    gather.add_argument("--views", required=True, help="folder of the module's GDS, abstract and timing views")
    gather.add_argument("--constraints", required=True, help="folder of the levels' SDC files")
    gather.add_argument("--grade", action="append", default=[], metavar="GRADE=PERIOD_PS",
                        help=f"a grade to hand off ({', '.join(GRADES)}) with clk_core's period in ps at it")
    gather.add_argument("--run", action="append", default=[], metavar="GRADE=RUN",
                        help="run that made the views and that sign-off recorded at the grade")
    gather.add_argument("--signoff", action="append", default=[], metavar="GRADE=FOLDER",
                        help="the level's whole sign-off run at the grade: its report.json, its extraction "
                             "parasitics/CORNER.spef (SS, TT, FF) and its timing/MODE/CORNER/effective.sdc")
    gather.add_argument("--resolved", action="append", default=[], metavar="GRADE=FOLDER",
                        help="the budget references that the resolver sessions recorded at the grade, MODE/CORNER.ref")
    gather.add_argument("--helper", default=HELPER, help="sign-off's SDC helper, as the level's SDC sources it")
    gather.add_argument("--out", required=True, help="hand-off folder of the level")
    gather.add_argument("--commit", required=True, help="commit that the run was made from")
    gather.add_argument("--lef", action="append", default=[],
                        help="technology or cell LEF, for the pins of the spare cells; give each file")
    gather.add_argument("--table", action="append", default=[], help="further file to hand off as it is")
    gather.add_argument("--judged", action="append", default=[], metavar="RUN=REPORT",
                        help="another sign-off run and its report.json, such as the top's for the partition's views; "
                             "a view that a run read must have the same bytes")
    gather.set_defaults(handler=collect)

    timing = commands.add_parser("check", help="compare the hand-off's timing sessions with sign-off's figures")
    timing.add_argument("--results", required=True,
                        help="folder of the sessions, LEVEL/GRADE/MODE/CORNER.txt and .status")
    timing.add_argument("--signoff", action="append", default=[], metavar="LEVEL:GRADE=REPORT",
                        help="sign-off report.json of a level at a grade")
    timing.add_argument("--levels", nargs="+", required=True)
    timing.add_argument("--grades", nargs="+", default=list(GRADES), choices=list(GRADES))
    timing.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    timing.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    timing.add_argument("--tolerance-ps", type=float, default=1.0)
    timing.add_argument("--report", help="file to write the table and verdict to")
    timing.set_defaults(handler=check)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
