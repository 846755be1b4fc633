#!/usr/bin/env python3
"""Splice the ECO's routed nets into its DEF."""

import argparse
import re
import sys


def sections(text):
    """Return the DEF's sections as name -> (start, end) offsets of their bodies."""
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("splice: FAIL no %s section" % name)
        found[name] = (match.start(1), match.end(1))
    return found


def statements(text, span):
    """Return the statements of a section as name -> text, in order."""
    body = text[span[0]:span[1]]
    result = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n(?:\n)?", body, re.S | re.M):
        name = match.group(1)
        if name in result:
            sys.exit("splice: FAIL %s stands twice" % name)
        result[name] = match.group(0)
    joined = "".join(result.values())
    if len(joined) != len(body):
        sys.exit("splice: FAIL %d characters of a section were not read as statements" % (len(body) - len(joined)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--placed", required=True, help="DEF with the new cells and the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    placed = open(args.placed).read()
    routed = open(args.routed).read()
    touched = set(open(args.touched).read().split())
    print("splice: %d touched nets: %s" % (len(touched), " ".join(sorted(touched))))

    # Take the touched nets' statements from the scratch session
    placed_spans = sections(placed)
    placed_nets = statements(placed, placed_spans["NETS"])
    routed_nets = statements(routed, sections(routed)["NETS"])
    for name in sorted(touched):
        if name not in routed_nets or "+ ROUTED" not in routed_nets[name]:
            sys.exit("splice: FAIL the scratch session did not route %s" % name)
        if name not in placed_nets:
            sys.exit("splice: FAIL %s is missing from the placed layout" % name)
    nets = "".join(routed_nets[name] if name in touched else text for name, text in placed_nets.items())
    out = placed[:placed_spans["NETS"][0]] + nets + placed[placed_spans["NETS"][1]:]

    # Compare the result with the start, section by section
    failures = 0
    start_spans = sections(start)
    out_spans = sections(out)
    for section in ("PINS", "SPECIALNETS"):
        if start[slice(*start_spans[section])] != out[slice(*out_spans[section])]:
            print("splice: FAIL the %s differ from the start" % section)
            failures += 1
    start_nets = statements(start, start_spans["NETS"])
    out_nets = statements(out, out_spans["NETS"])
    changed = sorted(name for name in out_nets if start_nets.get(name) != out_nets[name])
    gone = sorted(set(start_nets) - set(out_nets))
    print("splice: %d nets differ from the start: %s" % (len(changed), " ".join(changed)))
    if set(changed) != touched or gone:
        print("splice: FAIL the nets that differ are not the touched nets (gone: %s)" % (" ".join(gone) or "none"))
        failures += 1
    start_cells = statements(start, start_spans["COMPONENTS"])
    out_cells = statements(out, out_spans["COMPONENTS"])
    added = sorted(set(out_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(out_cells))
    moved = sorted(name for name in out_cells if name in start_cells and start_cells[name] != out_cells[name])
    print("splice: cells added %d (%s), removed %d (%s), changed in place %d" %
          (len(added), " ".join(added), len(removed), " ".join(removed), len(moved)))
    if moved:
        print("splice: FAIL start cells changed: %s" % " ".join(moved[:20]))
        failures += 1
    if failures:
        sys.exit("splice: FAIL %d comparisons" % failures)

    with open(args.out, "w") as handle:
        handle.write(out)
    print("splice: wrote %s" % args.out)


if __name__ == "__main__":
    main()
