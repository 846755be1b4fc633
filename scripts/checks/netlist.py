# Gate netlist reader and scan chain tracer

import re
from dataclasses import dataclass, field
from pathlib import Path

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}}
BUFFER_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]x\d")
STORAGE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\d")
SPARE_PREFIX = "spare_"
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}\[\]:,()]")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class NetlistError(Exception):
    pass


def base_cell(cell):
    return KIT_SUFFIX.sub("", cell)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    radix = value[0].lower()
    digits = value[1:].replace("_", "")
    if radix == "b":
        text = digits
    elif radix == "h":
        text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"<{bit.lower()}>" for bit in text]


def expand(tokens, module):
    """Return the bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            position += 1
            continue
        name = unescape(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            select = tokens[position + 2:close]
            if ":" in select:
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{select[0]}]")
            position = close + 1
            continue
        bits.extend(module.port_bits(name))
        position += 1
    return bits


def parse_connections(tokens, module):
    pins = {}
    position = 0
    while position < len(tokens):
        pin = unescape(tokens[position])
        if position + 1 >= len(tokens) or tokens[position + 1] != "(":
            raise NetlistError(f"{module.name}: cannot read connection near '{' '.join(tokens[position:position + 5])}'")
        depth = 0
        end = position + 1
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expand(tokens[position + 2:end], module)
        position = end + 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return pins


def read_netlist(path):
    """Read a structural netlist into modules keyed by name."""
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(unescape(match.group(1)))
        body = match.group(2)
        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                msb = lsb = None
                width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, flags=re.S)
                if width:
                    msb, lsb, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.split(r"\s*,\s*", rest.strip()):
                    name = unescape(name.strip())
                    if not name:
                        continue
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left_bits = expand(TOKEN.findall(left), module)
                right_bits = expand(TOKEN.findall(right), module)
                module.aliases.extend(zip(left_bits, right_bits))
                continue
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[2] != "(":
                if tokens and tokens[0] in ("parameter", "localparam", "supply0", "supply1", "tri"):
                    continue
                raise NetlistError(f"{module.name}: cannot read statement '{statement[:80]}'")
            module.instances.append(Instance(unescape(tokens[0]), unescape(tokens[1]),
                                             parse_connections(tokens[3:-1], module)))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            outputs = self.outputs_of(instance.cell, library)
            for pin, bits in instance.pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    terminal = (instance, pin, width - 1 - index)
                    if pin in outputs:
                        self.drivers.setdefault(net, []).append(terminal)
                    else:
                        self.loads.setdefault(net, []).append(terminal)
        for port, direction in module.ports.items():
            for index, bit in enumerate(reversed(module.port_bits(port))):
                net = self.find(bit)
                if direction == "output":
                    self.loads.setdefault(net, []).append((None, port, index))
                else:
                    self.drivers.setdefault(net, []).append((None, port, index))

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def outputs_of(cell, library):
        if cell in library:
            return {port for port, direction in library[cell].ports.items() if direction == "output"}
        if cell in MACRO_OUTPUTS:
            return MACRO_OUTPUTS[cell]
        return CELL_OUTPUTS

    def net_of(self, instance, pin, index=0):
        bits = instance.pins[pin]
        return self.find(bits[len(bits) - 1 - index])


@dataclass
class Chain:
    index: int
    length: int = 0
    inverting: bool = False
    flops: list = field(default_factory=list)
    problem: str = ""


def trace_chains(module, count, library=None, block_chains=None):
    """Follow every chain from scan_in to scan_out through buffers, inverters, scan flops and blocks.

    block_chains maps a block cell to its own traced chains, which are passed through as one step.
    """
    library = library or {}
    block_chains = block_chains or {}
    wiring = Connectivity(module, library)
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = wiring.find(f"scan_in[{index}]")
        inverting = False
        seen = set()
        while True:
            ends = scan_ends(wiring, net, inverting, block_chains)
            if not ends:
                where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                chain.problem = f"stops after {where}"
                break
            if len(ends) > 1:
                names = ", ".join(describe(end) for end in ends[:4])
                chain.problem = f"forks after {chain.flops[-1] if chain.flops else 'scan_in'} to {names}"
                break
            instance, pin, bit, inverting = ends[0]
            if instance is None:
                if bit != index:
                    chain.problem = f"ends on scan_out[{bit}]"
                break
            if instance.name in seen:
                chain.problem = f"loops back to {instance.name}"
                break
            seen.add(instance.name)
            if instance.cell in block_chains:
                inner = block_chains[instance.cell][bit]
                if inner.problem:
                    chain.problem = f"{instance.name} chain {bit} {inner.problem}"
                    break
                chain.length += inner.length
                chain.flops.append(f"{instance.name}/scan_in[{bit}]")
                inverting ^= inner.inverting
                net = wiring.net_of(instance, "scan_out", bit)
                continue
            chain.length += 1
            chain.flops.append(instance.name)
            inverting = not inverting
            net = wiring.net_of(instance, "QN")
        chain.inverting = inverting
    return chains, wiring


def describe(end):
    instance, pin, bit, _ = end
    if instance is None:
        return f"{pin}[{bit}]"
    return f"{instance.name}/{pin}"


def scan_ends(wiring, net, inverting, block_chains):
    """Return the scan inputs and scan outputs reached from a net through buffers and inverters."""
    ends = []
    pending = [(net, inverting)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin, bit in wiring.loads.get(net, []):
            if instance is None:
                if pin == "scan_out":
                    ends.append((None, pin, bit, parity))
                continue
            cell = base_cell(instance.cell)
            if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                ends.append((instance, pin, bit, parity))
            elif instance.cell in block_chains and pin == "scan_in":
                ends.append((instance, pin, bit, parity))
            elif pin == "A" and BUFFER_CELL.match(cell):
                pending.append((wiring.net_of(instance, "Y"), parity))
            elif pin == "A" and INVERTER_CELL.match(cell):
                pending.append((wiring.net_of(instance, "Y"), not parity))
    return ends


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def scan_flops(module):
    """Return the scan flops of a module that belong on a chain, which leaves the spare flops out."""
    return [instance.name for instance in module.instances
            if SCAN_FLOP_CELL.match(base_cell(instance.cell)) and not is_spare(instance.name)]


def spare_flops(module):
    return [instance for instance in module.instances
            if SCAN_FLOP_CELL.match(base_cell(instance.cell)) and is_spare(instance.name)]


def spare_links(module, wiring, chains, block_chains=None):
    """Return a line for each spare flop that is linked into a chain, the number of spare flops and the used ones.

    A spare flop is linked when a traced chain passes it, when its SI is driven by anything but one tie cell, or when
    its QN reaches a scan input or scan output through buffers and inverters. A spare flop that a metal-only change
    uses drives logic from QN, which leaves it off the chains, so it counts as used and not as linked.
    """
    on_chain = {name: chain.index for chain in chains for name in chain.flops}
    spares = spare_flops(module)
    links = []
    used = []
    for instance in spares:
        reasons = []
        if instance.name in on_chain:
            reasons.append(f"on chain {on_chain[instance.name]}")

        # Check that one tie cell drives SI
        if not instance.pins.get("SI"):
            reasons.append("SI unconnected")
        else:
            net = wiring.net_of(instance, "SI")
            drivers = wiring.drivers.get(net, [])
            tied = (len(drivers) == 1 and drivers[0][0] is not None
                    and TIE_CELL.match(base_cell(drivers[0][0].cell)))
            if not tied:
                names = ", ".join(describe(driver + (None,)) for driver in drivers[:3])
                reasons.append(f"SI driven by {names or net}, not by a tie cell")

        # Check that QN reaches no scan path
        if instance.pins.get("QN"):
            net = wiring.net_of(instance, "QN")
            ends = scan_ends(wiring, net, False, block_chains or {})
            if ends:
                reasons.append("QN drives " + ", ".join(describe(end) for end in ends[:3]))
            elif wiring.loads.get(net):
                used.append(instance.name)
        if reasons:
            links.append(f"spare flop {instance.name} " + ", ".join(reasons))
    return links, len(spares), used


def storage_without_scan(module):
    return [f"{instance.name} ({instance.cell})" for instance in module.instances
            if STORAGE_CELL.match(base_cell(instance.cell)) and not SCAN_FLOP_CELL.match(base_cell(instance.cell))]


def cell_model_sources(kit_folder):
    return sorted(Path(kit_folder).glob("asap7sc7p5t_*.v")) + [Path(kit_folder) / "empty.v"]


def write_cell_models(kit_folder, folder, flop_delay):
    """Write run-time copies of the kit's cell models for every threshold flavour that a netlist uses.

    The kit models the regular threshold only, and the other flavours behave alike, so each copy renames
    the cells. The physical cells of a placed netlist come from the kit's empty models. Each flop output
    gets a delay of flop_delay ns in the copies, so that no result depends on the order in which the
    simulator settles a clock tree that has no delays.
    """
    sources = cell_model_sources(kit_folder)
    missing = [str(source) for source in sources if not source.is_file()]
    if len(sources) < 2 or missing:
        raise NetlistError(f"cell models missing in {kit_folder}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                          rf"\1buf #({flop_delay}) (\2, \3);", text, flags=re.M)
        for flavour in ("R", "L", "SL"):
            target = folder / source.name.replace("_RVT_", f"_{flavour}VT_").replace("empty", f"empty_{flavour}")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written
