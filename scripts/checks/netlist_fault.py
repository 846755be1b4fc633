#!/usr/bin/env python3
# Faulty netlist copies for the check self-tests

import argparse
import re
import sys
from pathlib import Path

import netlist


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault in it.")
    parser.add_argument("fault", choices=["scan-enable", "held-flop", "spare-link"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="rtf_partition")
    parser.add_argument("--chain", type=int, default=5,
                        help="chain whose middle flop loses scan_en, or gets a spare flop before it")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--port", default="probe_credit", help="output whose flop keeps its own value")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def statement_span(text, name):
    """Return the start and end of the instance statement of a named cell."""
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    match = re.search(r"\n\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
    if not match:
        raise netlist.NetlistError(f"instance {name} not found")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def driving_flop(module, port):
    """Follow an output port back through buffers and inverters to the scan flop that drives it."""
    wiring = netlist.Connectivity(module, {})
    net = wiring.find(port)
    while True:
        drivers = wiring.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None:
            raise netlist.NetlistError(f"{port} has no single cell driver")
        instance = drivers[0][0]
        cell = netlist.base_cell(instance.cell)
        if netlist.SCAN_FLOP_CELL.match(cell):
            return instance
        if netlist.BUFFER_CELL.match(cell) or netlist.INVERTER_CELL.match(cell):
            net = wiring.net_of(instance, "A")
            continue
        raise netlist.NetlistError(f"{port} is driven by {instance.name} ({instance.cell}), not by a flop")


def declare_wire(text, module, name):
    """Declare a wire at the top of a module's body."""
    module_start = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\b", text).start()
    header_end = text.index(";", module_start) + 1
    return text[:header_end] + f"\n wire {name};" + text[header_end:]


def main():
    options = arguments()
    source = Path(options.netlist)
    if not source.is_file():
        print(f"fault: {source} is missing")
        sys.exit(1)
    text = source.read_text()
    module = netlist.read_netlist(source)[options.module]

    if options.fault == "scan-enable":
        # Tie the scan enable of the chain's middle flop low, so that it loads its data input in shift
        chains, _ = netlist.trace_chains(module, options.chains)
        chain = chains[options.chain]
        if chain.problem or not chain.flops:
            raise netlist.NetlistError(f"chain {options.chain} {chain.problem or 'is empty'}")
        position = len(chain.flops) // 2
        name = chain.flops[position]
        start, end = statement_span(text, name)
        statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
        if count != 1:
            raise netlist.NetlistError(f"{name} has no SE connection")
        text = text[:start] + statement + text[end:]
        print(f"fault: SE of {name} tied low, flop {position + 1} of {chain.length} in chain {options.chain}")
    elif options.fault == "spare-link":
        # Put the first spare flop between the chain's middle flop and the flop before it
        chains, _ = netlist.trace_chains(module, options.chains)
        chain = chains[options.chain]
        spares = sorted(netlist.spare_flops(module), key=lambda instance: instance.name)
        if chain.problem or not chain.flops:
            raise netlist.NetlistError(f"chain {options.chain} {chain.problem or 'is empty'}")
        if not spares:
            raise netlist.NetlistError(f"{options.module} holds no spare scan flop")
        spare = spares[0].name
        position = len(chain.flops) // 2
        name = chain.flops[position]
        start, end = statement_span(text, name)
        statement = text[start:end]
        before = re.search(r"\.SI\(([^)]*)\)", statement)
        if not before:
            raise netlist.NetlistError(f"{name} has no SI connection")
        text = text[:start] + statement.replace(before.group(0), ".SI(fault_spare_qn)") + text[end:]
        start, end = statement_span(text, spare)
        statement, count = re.subn(r"\.SI\([^)]*\)", lambda _: f".SI({before.group(1)})", text[start:end])
        if count != 1:
            raise netlist.NetlistError(f"{spare} has no SI connection")
        statement, count = re.subn(r"\.QN\([^)]*\)", ".QN(fault_spare_qn)", statement)
        if count == 0:
            statement = re.sub(r"\(", "(.QN(fault_spare_qn),\n    ", statement, count=1)
        text = declare_wire(text[:start] + statement + text[end:], options.module, "fault_spare_qn")
        print(f"fault: {spare} linked before {name}, flop {position + 1} of {chain.length} in chain {options.chain}")
    else:
        # Feed the flop behind the port from its own output, as if its reset had been removed
        flop = driving_flop(module, options.port)
        start, end = statement_span(text, flop.name)
        statement = text[start:end]
        output = re.search(r"\.QN\(([^)]*)\)", statement)
        statement, count = re.subn(r"\.D\([^)]*\)", ".D(fault_hold_d)", statement)
        if count != 1 or not output:
            raise netlist.NetlistError(f"{flop.name} has no D or QN connection")
        text = text[:start] + statement + text[end:]
        hold = (f" wire fault_hold_d;\n"
                f" INVx1_ASAP7_75t_R fault_hold (.A({output.group(1)}),\n    .Y(fault_hold_d));\n")
        module_start = re.search(r"\bmodule\s+\\?" + re.escape(options.module) + r"\b", text).start()
        module_end = text.index("endmodule", module_start)
        text = text[:module_end] + hold + text[module_end:]
        print(f"fault: {flop.name}, which drives {options.port}, now keeps its own value")

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"fault: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except netlist.NetlistError as error:
        print(f"fault: {error}")
        sys.exit(1)
