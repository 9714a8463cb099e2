#!/usr/bin/env python3

import argparse
import collections
import re
import statistics
import sys

SRAM_ALLOWANCE_MW = 2.0
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

KINDS = ["flops", "clock gates", "clock-tree buffers", "hold buffers", "other repair buffers", "combinational",
         "SRAMs", "spares", "ties", "physical"]
REPAIR_PREFIXES = ("rebuffer", "remap", "input", "output", "load_slew")
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLOP_CELLS = re.compile(r"(ASYNC_)?S?DFF|SDF")
BUFFER_CELLS = re.compile(r"(BUF|INV|CKINV|HB)")


class InputError(Exception):
    pass


def cell_type(cell):
    return re.sub(r"_ASAP7_\w+$", "", cell)


def kind_of(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if PHYSICAL_CELLS.match(cell):
        return "physical"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP_CELLS.match(cell):
        return "flops"
    if name.startswith(("clkbuf_", "sram_clock_buffer")):
        return "clock-tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "other repair buffers"
    return "combinational"


# power table

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise InputError(f"{path}:1: the header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields where 6 were expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number")
            if fields[0] in power:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            text = line.strip()
            # the loop at the end hands the table to the power tool
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text:
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise InputError(f"{path}:{number}: not an activity line")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: the rate or duty is not a number")
    if depth:
        raise InputError(f"{path}: the closing loop ends before its braces balance")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.drivers = {}
        self.loads = collections.defaultdict(list)


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.stream = self._scan()
        self.current = next(self.stream)

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, match.start()
        yield "end", "", len(self.text)

    def error(self, message):
        line = self.text.count("\n", 0, self.current[2]) + 1
        return InputError(f"{self.path}:{line}: {message} (at '{self.current[1]}')")

    def peek(self):
        return self.current

    def take(self, kind=None, value=None):
        token = self.current
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise self.error(f"expected {value or kind}")
        self.current = next(self.stream)
        return token[1]

    def accept(self, value):
        if self.current[1] == value and self.current[0] == "symbol":
            self.take()
            return True
        return False


def parse_range(tokens):
    tokens.take("symbol", "[")
    high = int(tokens.take("number"))
    tokens.take("symbol", ":")
    low = int(tokens.take("number"))
    tokens.take("symbol", "]")
    return high, low


def parse_expression(tokens):
    if tokens.accept("{"):
        nets = parse_expression(tokens)
        while tokens.accept(","):
            nets += parse_expression(tokens)
        tokens.take("symbol", "}")
        return nets
    kind, value, _ = tokens.peek()
    if kind == "number":
        tokens.take()
        return [None]
    name = tokens.take("name")
    if tokens.peek()[1] != "[":
        return [name]
    tokens.take()
    high = int(tokens.take("number"))
    low = high
    if tokens.accept(":"):
        low = int(tokens.take("number"))
    tokens.take("symbol", "]")
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


def declared_nets(tokens):
    bits = None
    if tokens.peek()[1] == "[":
        high, low = parse_range(tokens)
        bits = range(min(high, low), max(high, low) + 1)
    names = [tokens.take("name")]
    while tokens.accept(","):
        names.append(tokens.take("name"))
    tokens.take("symbol", ";")
    if bits is None:
        return names
    return [f"{name}[{bit}]" for name in names for bit in bits]


def read_netlist(path):
    with open(path) as source:
        tokens = Tokens(path, source.read())
    netlist = Netlist()
    tokens.take("name", "module")
    tokens.take("name")
    tokens.take("symbol", "(")
    if not tokens.accept(")"):
        tokens.take("name")
        while tokens.accept(","):
            tokens.take("name")
        tokens.take("symbol", ")")
    tokens.take("symbol", ";")

    while True:
        kind, value, _ = tokens.peek()
        if kind != "name":
            raise tokens.error("expected a declaration or an instance")
        tokens.take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            nets = declared_nets(tokens)
            if value == "input":
                netlist.inputs.update(nets)
        elif value == "assign":
            target = parse_expression(tokens)
            tokens.take("symbol", "=")
            source = parse_expression(tokens)
            tokens.take("symbol", ";")
            if len(target) != len(source):
                raise tokens.error("an assignment joins buses of different widths")
            for left, right in zip(target, source):
                if left is not None:
                    netlist.drivers[left] = ("assign", right)
        else:
            name = tokens.take("name")
            if name in netlist.instances:
                raise tokens.error(f"instance {name} appears twice")
            pins = {}
            tokens.take("symbol", "(")
            while tokens.peek()[1] != ")":
                tokens.take("symbol", ".")
                pin = tokens.take("name")
                tokens.take("symbol", "(")
                pins[pin] = [] if tokens.peek()[1] == ")" else parse_expression(tokens)
                tokens.take("symbol", ")")
                if not tokens.accept(","):
                    break
            tokens.take("symbol", ")")
            tokens.take("symbol", ";")
            netlist.instances[name] = (value, pins)
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        netlist.drivers[net] = (name, pin)
                    else:
                        netlist.loads[net].append((name, pin))
    if tokens.peek()[0] != "end":
        raise tokens.error("only one module is read")
    return netlist


# clock tracing

def single_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin, [])
    return nets[0] if len(nets) == 1 else None


# the clock gate or port behind a clock net, through buffers and inverters
def clock_source(netlist, net):
    for _ in range(64):
        if net in netlist.inputs:
            return None, net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, None
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        cell = netlist.instances[instance][0]
        if cell.startswith("ICG") and pin == "GCLK":
            root = clock_source(netlist, single_net(netlist, instance, "CLK"))[1]
            return instance, root
        if BUFFER_CELLS.match(cell) and pin == "Y":
            net = single_net(netlist, instance, "A")
            continue
        return None, None
    return None, None


# buffers and inverters fed by a net, traced forward
def clock_subtree(netlist, net):
    reached = set()
    pending = [net]
    while pending:
        for instance, pin in netlist.loads.get(pending.pop(), []):
            cell = netlist.instances[instance][0]
            if pin == "A" and BUFFER_CELLS.match(cell) and instance not in reached:
                reached.add(instance)
                output = single_net(netlist, instance, "Y")
                if output is not None:
                    pending.append(output)
    return reached


# report

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power of the routed block by kind, unit and clock gate")
    parser.add_argument("power", help="instances.tsv of the power run")
    parser.add_argument("netlist", help="routed flat netlist")
    parser.add_argument("activity", help="activity.tcl of the power run")
    parser.add_argument("--clock", default="clk_core", help="main clock port (default clk_core)")
    parser.add_argument("--run-ns", type=float, help="length of the activity run, to give SRAM counts")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power)
        netlist = read_netlist(arguments.netlist)
        activity = read_activity(arguments.activity)
    except OSError as error:
        raise InputError(f"{error.filename}: {error.strerror}")

    def rate(pin):
        if pin not in activity:
            raise InputError(f"{arguments.activity}: no activity for {pin}")
        return activity[pin][0]

    def duty(pin):
        rate(pin)
        return activity[pin][1]

    clock_rate = rate(arguments.clock)

    for name, (cell, *_) in power.items():
        if name not in netlist.instances and not PHYSICAL_CELLS.match(cell):
            raise InputError(f"{arguments.power}: {name} is not in the netlist")
    for name, (cell, _) in netlist.instances.items():
        if name not in power and not PHYSICAL_CELLS.match(cell):
            raise InputError(f"{arguments.power}: {name} of the netlist has no power")

    kinds = {name: kind_of(name, cell) for name, (cell, *_) in power.items()}
    flops = sorted(name for name, kind in kinds.items() if kind == "flops")
    gate_of = {}
    root_of = {}
    for name in flops:
        net = single_net(netlist, name, "CLK")
        gate, root = clock_source(netlist, net) if net else (None, None)
        if root is None:
            raise InputError(f"{arguments.netlist}: the clock of {name} cannot be traced to a gate or a port")
        gate_of[name] = gate or "none"
        root_of[name] = root
    tables = []

    # power by kind
    count = collections.Counter(kinds.values())
    total = collections.defaultdict(float)
    for name, kind in kinds.items():
        total[kind] += power[name][4]
    srams = sorted(name for name, kind in kinds.items() if kind == "SRAMs")
    whole = sum(total.values())
    rows = [[kind, count[kind], milliwatts(total[kind])] for kind in KINDS]
    rows.append(["sum of the table", len(kinds), milliwatts(whole)])
    rows.append([f"SRAM allowance, {SRAM_ALLOWANCE_MW:g} mW each", len(srams), f"{SRAM_ALLOWANCE_MW * len(srams):.3f}"])
    rows.append(["sign-off total", "", f"{whole * 1e3 + SRAM_ALLOWANCE_MW * len(srams):.3f}"])
    tables.append(table("Power by kind", ["kind", "cells", "mW"], rows))

    rows = []
    for name in srams:
        cell, internal, switching, leakage, watts = power[name]
        clocked = rate(f"{name}.clk") / clock_rate
        enabled = duty(f"{name}.ce_in")
        written = duty(f"{name}.we_in")
        row = [name, cell, milliwatts(watts), milliwatts(internal), f"{clocked:.4f}", f"{enabled:.4f}",
               f"{written:.4f}"]
        if arguments.run_ns:
            cycles = clock_rate / 2 * arguments.run_ns * 1e-9
            row += [round(clocked * cycles), round((enabled - written) * cycles), round(written * cycles)]
        rows.append(row)
    header = ["SRAM", "cell", "mW", "internal mW", "clocked", "ce_in duty", "we_in duty"]
    if arguments.run_ns:
        header += ["clock edges", "reads", "writes"]
    tables.append(table("SRAMs", header, rows))

    # flops by unit and by clock gate
    def enable_counts(names):
        return (sum("$_DFFE_" in name for name in names), sum("$_SDFFE_" in name for name in names))

    units = collections.defaultdict(list)
    for name in flops:
        units[name.split(".")[0]].append(name)
    rows = []
    for unit in sorted(units):
        names = units[unit]
        gates = sorted({gate_of[name].replace(unit + ".", "") for name in names})
        rows.append([unit, len(names), milliwatts(sum(power[name][4] for name in names)), *enable_counts(names),
                     ", ".join(gates)])
    rows.append(["all", len(flops), milliwatts(sum(power[name][4] for name in flops)), *enable_counts(flops), ""])
    tables.append(table("Flops by unit", ["unit", "flops", "mW", "DFFE", "SDFFE", "clock gates"], rows))

    groups = collections.defaultdict(list)
    for name in flops:
        groups[(gate_of[name], root_of[name])].append(name)
    rows = []
    for gate, root in sorted(groups, key=lambda key: (key[0] != "none", key)):
        names = groups[(gate, root)]
        clocked = 1.0 if gate == "none" else rate(f"{gate}.GCLK") / rate(root)
        rows.append([gate, root, f"{clocked:.4f}", len(names), milliwatts(sum(power[name][4] for name in names)),
                     *enable_counts(names)])
    header = ["clock gate", "clock", "clocked", "flops", "mW", "DFFE", "SDFFE"]
    tables.append(table("Flops by clock gate", header, rows))

    # clock tree by subtree
    buffers = {name for name, kind in kinds.items() if kind == "clock-tree buffers"}
    gates = sorted(name for name, kind in kinds.items() if kind == "clock gates")
    ports = sorted({root_of[name] for name in flops})
    gated = {}
    for gate in gates:
        output = single_net(netlist, gate, "GCLK")
        gated[gate] = clock_subtree(netlist, output) if output else set()
    inside = set().union(*gated.values()) if gated else set()
    rows = []
    for port in ports:
        members = (clock_subtree(netlist, port) - inside) & buffers
        rows.append([f"free tree of {port}", len(members), milliwatts(sum(power[name][4] for name in members)),
                     "1.0000"])
        inside |= members
    for gate in gates:
        members = gated[gate] & buffers
        clocked = rate(f"{gate}.GCLK") / rate(f"{gate}.CLK") if rate(f"{gate}.CLK") else 0.0
        rows.append([gate, len(members), milliwatts(sum(power[name][4] for name in members)), f"{clocked:.4f}"])
    left = buffers - inside
    if left:
        rows.append(["reached from no clock", len(left), milliwatts(sum(power[name][4] for name in left)), ""])
    rows.append(["all", len(buffers), milliwatts(sum(power[name][4] for name in buffers)), ""])
    tables.append(table("Clock-tree buffers by subtree", ["subtree", "buffers", "mW", "clocked"], rows))

    # flop clock energy
    # A flop whose D and QN never toggle spends its internal power on its clock pin alone.
    energies = collections.defaultdict(list)
    for name in flops:
        clock_toggles = rate(f"{name}.CLK")
        if clock_toggles and activity.get(f"{name}.QN", (1,))[0] == 0 and activity.get(f"{name}.D", (1,))[0] == 0:
            energies[cell_type(power[name][0])].append(power[name][1] / clock_toggles)
    rows = []
    population = 0
    weighted = 0.0
    for cell in sorted(energies):
        share = sum(cell_type(power[name][0]) == cell for name in flops)
        energy = statistics.median(energies[cell])
        population += share
        weighted += share * energy
        rows.append([cell, share, len(energies[cell]), f"{energy * 1e15:.3f}"])
    if population:
        rows.append(["mean", population, sum(len(values) for values in energies.values()),
                     f"{weighted / population * 1e15:.3f}"])
    tables.append(table("Flop clock energy", ["cell", "flops", "idle flops", "fJ per clock edge"], rows))

    print("\n".join(tables))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"breakdown: {error}", file=sys.stderr)
        sys.exit(1)
