#!/usr/bin/env python3
# Faulty layout copies for the check self-tests

import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^\s*-\s+(spare_\S+)\s+SDF\S+")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF layout with one fault in it.")
    parser.add_argument("fault", choices=["spare-link"])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


class LayoutError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise LayoutError(f"no {name} section")
    return match


def link_spare(text):
    """Put the first spare flop between two chain flops that one net joins, QN to SI."""
    components = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M))
    spares = sorted(match.group(1) for line in components.group(2).splitlines() if (match := SPARE_FLOP.match(line)))
    if not spares:
        raise LayoutError("the layout holds no spare scan flop")
    spare = spares[0]

    def chain_flop(name):
        return masters.get(name, "").startswith("SDF") and not name.startswith("spare_")

    # Find the chain link and the spare's own nets
    nets = section(text, "NETS")
    statements = nets.group(2).split(";")
    link = spare_si = spare_qn = None
    for index, statement in enumerate(statements):
        terms = TERM.findall(statement.split("+")[0])
        if (spare, "SI") in terms:
            spare_si = index
        if (spare, "QN") in terms:
            spare_qn = index
        if link is None:
            drivers = [name for name, pin in terms if pin == "QN" and chain_flop(name)]
            loads = [name for name, pin in terms if pin == "SI" and chain_flop(name)]
            if len(drivers) == 1 and len(loads) == 1:
                link = (index, drivers[0], loads[0])
    if link is None:
        raise LayoutError("no net joins one chain flop's QN to another's SI")
    if spare_si is None:
        raise LayoutError(f"{spare} SI is on no net")
    index, before, after = link

    # Move the spare's SI onto the link, and the next flop's SI onto the spare's QN
    statements[spare_si] = re.sub(rf"\(\s*{re.escape(spare)}\s+SI\s*\)\s*", "", statements[spare_si])
    statements[index] = re.sub(rf"\(\s*{re.escape(after)}\s+SI\s*\)", f"( {spare} SI )", statements[index])
    count = int(nets.group(1))
    if spare_qn is None:
        statements.insert(-1, f"\n    - fault_spare_qn ( {spare} QN ) ( {after} SI ) + USE SIGNAL ")
        count += 1
    else:
        name_end = re.search(r"-\s+\S+", statements[spare_qn]).end()
        statement = statements[spare_qn]
        statements[spare_qn] = statement[:name_end] + f" ( {after} SI )" + statement[name_end:]
    body = ";".join(statements)
    text = text[:nets.start()] + f"NETS {count} ;\n{body}END NETS\n" + text[nets.end():]
    return text, spare, before.replace("\\", ""), after.replace("\\", "")


def main():
    options = arguments()
    source = Path(options.layout)
    if not source.is_file():
        print(f"fault: {source} is missing")
        sys.exit(1)
    text, spare, before, after = link_spare(source.read_text(errors="replace"))
    print(f"fault: {spare} linked between {before} and {after}")
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"fault: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except LayoutError as error:
        print(f"fault: {error}")
        sys.exit(1)
