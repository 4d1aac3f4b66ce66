import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
LIBRARY_MODULE = re.compile(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]*);")
PRIMITIVE = re.compile(r"^\s*(\w+)\s*(?:#\s*\S+\s*)?(?:\w+\s*)?\(", re.M)


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.kind = "logic"


class Module(Cell):
    def __init__(self, name):
        super().__init__(name)
        self.kind = "module"
        self.ports = []
        self.wires = {}
        self.aliases = []
        self.instances = []


# library cells: pin directions and the few kinds that matter for tracing

def read_library(path, cells):
    with open(path) as source:
        text = COMMENT.sub("", source.read())
    for match in LIBRARY_MODULE.finditer(text):
        cell = Cell(match.group(1))
        body = match.group(2)
        for declaration in DECLARATION.finditer(body):
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if name:
                    cell.direction[name] = direction
                    cell.width[name] = (int(msb), int(lsb)) if msb is not None else None
        inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
        primitives = [word for word in PRIMITIVE.findall(body.split("specify")[0]) if word not in ("module", "if")]
        if "SCD" in inputs and "SCE" in inputs and "CLK" in inputs:
            cell.kind = "scan_flop"
        elif "GCLK" in outputs:
            cell.kind = "clock_gate"
        elif "CLK" in inputs:
            cell.kind = "flop"
        elif len(inputs) == 1 and len(outputs) == 1 and primitives == ["buf"]:
            cell.kind = "buffer"
        elif len(inputs) == 1 and len(outputs) == 1 and primitives == ["not"]:
            cell.kind = "inverter"
        cells[cell.name] = cell


# structural netlists as written by the layout tools

class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(COMMENT.sub("", text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_range(tokens):
    tokens.take("[")
    msb = int(tokens.take())
    tokens.take(":")
    lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


def bits_of(range_):
    msb, lsb = range_
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_expression(tokens, module):
    if tokens.peek() == "{":
        tokens.take("{")
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    token = tokens.take()
    if "'" in token or token.isdigit():
        return [f"const:{token}"]
    name = identifier(token)
    if tokens.peek() == "[":
        tokens.take("[")
        msb = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            lsb = int(tokens.take())
            tokens.take("]")
            return [f"{name}[{bit}]" for bit in bits_of((msb, lsb))]
        tokens.take("]")
        return [f"{name}[{msb}]"]
    range_ = module.wires.get(name)
    if range_ is not None:
        return [f"{name}[{bit}]" for bit in bits_of(range_)]
    return [name]


def read_netlist(path, modules):
    with open(path) as source:
        tokens = Tokens(source.read())
    while tokens.peek() is not None:
        tokens.take("module")
        module = Module(identifier(tokens.take()))
        tokens.take("(")
        while tokens.peek() != ")":
            token = tokens.take()
            if token != ",":
                module.ports.append(identifier(token))
        tokens.take(")")
        tokens.take(";")
        while tokens.peek() != "endmodule":
            keyword = tokens.take()
            if keyword in ("input", "output", "inout", "wire"):
                range_ = read_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = identifier(tokens.take())
                    module.wires[name] = range_
                    if keyword != "wire":
                        module.direction[name] = keyword
                        module.width[name] = range_
                    if tokens.take() == ";":
                        break
            elif keyword == "assign":
                left = read_expression(tokens, module)
                tokens.take("=")
                right = read_expression(tokens, module)
                tokens.take(";")
                module.aliases.extend(zip(left, right))
            else:
                name = identifier(tokens.take())
                pins = {}
                tokens.take("(")
                while tokens.peek() != ")":
                    if tokens.peek() == ",":
                        tokens.take(",")
                        continue
                    tokens.take(".")
                    pin = identifier(tokens.take())
                    tokens.take("(")
                    pins[pin] = read_expression(tokens, module) if tokens.peek() != ")" else []
                    tokens.take(")")
                tokens.take(")")
                tokens.take(";")
                module.instances.append((keyword, name, pins))
        tokens.take("endmodule")
        modules[module.name] = module


# one connectivity graph a module, bit by bit

class Graph:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        for master, name, pins in module.instances:
            cell = library.get(master)
            if cell is None:
                raise NetlistError(f"{module.name}: no model of {master} ({name})")
            self.cells[name] = (cell, pins)
            for pin, nets in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                for index, net in self.pin_bits(cell, pin, nets):
                    if net.startswith("const:"):
                        continue
                    net = self.find(net)
                    if direction == "input":
                        self.loads[net].append((name, pin, index))
                    else:
                        self.driver[net] = (name, pin, index)
        for port in module.ports:
            for index, net in self.port_bits(port):
                if module.direction[port] == "input":
                    self.driver[self.find(net)] = (None, port, index)
                else:
                    self.loads[self.find(net)].append((None, port, index))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, port):
        range_ = self.module.width.get(port)
        if range_ is None:
            return [(None, port)]
        return [(bit, f"{port}[{bit}]") for bit in bits_of(range_)]

    @staticmethod
    def pin_bits(cell, pin, nets):
        range_ = cell.width.get(pin)
        if range_ is None:
            return [(None, net) for net in nets]
        indices = bits_of(range_)
        if len(indices) != len(nets):
            raise NetlistError(f"{cell.name}.{pin}: {len(nets)} bits for a {len(indices)}-bit pin")
        return list(zip(indices, nets))

    def pin_net(self, instance, pin, index=None):
        cell, pins = self.cells[instance]
        for bit, net in self.pin_bits(cell, pin, pins.get(pin, [])):
            if bit == index:
                return None if net.startswith("const:") else self.find(net)
        return None

    def output_pin(self, cell):
        return next(pin for pin, direction in cell.direction.items() if direction == "output")

    def input_pin(self, cell):
        return next(pin for pin, direction in cell.direction.items() if direction == "input")

    # chain ends reached from a net through buffers and inverters, with the number of inversions
    def scan_loads(self, net, scan_input, scan_output):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, index in self.loads.get(net, []):
                if instance is None:
                    if pin == scan_output:
                        found.append(("port", pin, index, inversions))
                    continue
                cell, _ = self.cells[instance]
                if cell.kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, None, inversions))
                elif cell.kind == "module" and pin == scan_input:
                    found.append(("partition", instance, index, inversions))
                elif cell.kind in ("buffer", "inverter"):
                    output = self.pin_net(instance, self.output_pin(cell))
                    if output is not None:
                        pending.append((output, inversions + (cell.kind == "inverter")))
        return found

    # where a scan enable comes from, through buffers and inverters, with the number of inversions
    def enable_source(self, net):
        inversions = 0
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                return "no driver", inversions
            instance, pin, index = driver
            if instance is None:
                return (pin if index is None else f"{pin}[{index}]"), inversions
            cell, _ = self.cells[instance]
            if cell.kind not in ("buffer", "inverter"):
                return f"{cell.name} {instance}", inversions
            inversions += cell.kind == "inverter"
            net = self.pin_net(instance, self.input_pin(cell))
        return "a constant", inversions

    # the port that a clock pin comes from, through buffers, inverters and clock gates
    def clock_source(self, net):
        while True:
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"{self.module.name}: clock net {net} has no driver")
            instance, pin, index = driver
            if instance is None:
                return pin if index is None else f"{pin}[{index}]"
            cell, _ = self.cells[instance]
            if cell.kind in ("buffer", "inverter"):
                net = self.pin_net(instance, self.input_pin(cell))
            elif cell.kind == "clock_gate":
                net = self.pin_net(instance, "CLK")
            else:
                raise NetlistError(f"{self.module.name}: clock net {net} is driven by {cell.name} {instance}")
            if net is None:
                raise NetlistError(f"{self.module.name}: clock of {instance} is a constant")


class Chain:
    def __init__(self, index):
        self.index = index
        self.scan_out = None
        self.length = 0
        self.clocks = set()
        self.segments = []
        self.last_flop = None
        self.inversions = 0
        self.error = None
        self.problems = []


class Trace:
    def __init__(self, module):
        self.module = module
        self.chains = {}
        self.unchained = []
        self.masters = {name: master for master, name, _ in module.instances}


def describe(ends):
    return ", ".join(f"{kind} {name}" + ("" if bit is None else f"[{bit}]") for kind, name, bit, _ in ends)


def check_enable(chain, graph, instance, pin, options):
    source, inversions = graph.enable_source(graph.pin_net(instance, pin))
    if source != options.scan_en or inversions % 2:
        chain.problems.append(f"{pin} of {instance} comes from {source}" + (" inverted" if inversions % 2 else ""))


def follow_chain(chain, graph, traced, options, visited_flops, visited_chains):
    net = graph.find(f"{options.scan_in}[{chain.index}]")
    segment_start = None
    while True:
        ends = graph.scan_loads(net, options.scan_in, options.scan_out)
        if len(ends) != 1:
            where = f"after {chain.last_flop}" if chain.last_flop else f"at {options.scan_in}[{chain.index}]"
            if ends:
                chain.error = f"chain {chain.index} forks {where}: {describe(ends)}"
            else:
                chain.error = f"chain {chain.index} ends {where} without reaching a scan output"
            return
        kind, name, bit, inversions = ends[0]
        chain.inversions += inversions
        if kind == "port":
            if segment_start is not None:
                chain.segments.append(("cells", segment_start, chain.last_flop))
            chain.scan_out = bit
            return
        if kind == "flop":
            if name in visited_flops:
                chain.error = f"chain {chain.index} reaches {name} again, which chain {visited_flops[name]} holds"
                return
            visited_flops[name] = chain.index
            clock_net = graph.pin_net(name, "CLK")
            if clock_net is None:
                chain.error = f"{name} has a constant clock"
                return
            chain.clocks.add(graph.clock_source(clock_net))
            check_enable(chain, graph, name, "SCE", options)
            chain.length += 1
            chain.last_flop = name
            if segment_start is None:
                segment_start = name
            net = graph.pin_net(name, "Q")
            if net is None:
                chain.error = f"chain {chain.index} ends at {name}, whose Q is open"
                return
            continue
        inner = traced[graph.cells[name][0].name].chains.get(bit)
        if (name, bit) in visited_chains:
            chain.error = f"chain {chain.index} enters {name} chain {bit} again"
            return
        visited_chains[(name, bit)] = chain.index
        if inner is None or inner.error is not None or inner.problems:
            chain.error = f"chain {chain.index} enters {name} chain {bit}, which is broken"
            return
        if segment_start is not None:
            chain.segments.append(("cells", segment_start, chain.last_flop))
            segment_start = None
        chain.segments.append(("partition", name, bit, inner.length))
        chain.length += inner.length
        chain.inversions += inner.inversions
        chain.last_flop = f"{name}/{inner.last_flop}"
        check_enable(chain, graph, name, options.scan_en, options)
        for clock in inner.clocks:
            clock_net = graph.pin_net(name, clock)
            if clock_net is None:
                chain.error = f"{name} has a constant {clock}"
                return
            chain.clocks.add(graph.clock_source(clock_net))
        net = graph.pin_net(name, options.scan_out, inner.scan_out)
        if net is None:
            chain.error = f"chain {chain.index} ends open at {name} {options.scan_out}[{inner.scan_out}]"
            return


def trace_module(name, modules, library, options, traced):
    module = modules[name]
    for master, _, _ in module.instances:
        if master in modules and master not in traced:
            trace_module(master, modules, library, options, traced)
            library[master] = modules[master]
    graph = Graph(module, library)
    trace = Trace(module)
    visited_flops = {}
    visited_chains = {}
    for index, _ in graph.port_bits(options.scan_in):
        chain = Chain(0 if index is None else index)
        trace.chains[chain.index] = chain
        follow_chain(chain, graph, traced, options, visited_flops, visited_chains)
    for instance, (cell, _) in sorted(graph.cells.items()):
        if cell.kind in ("scan_flop", "flop") and instance not in visited_flops:
            trace.unchained.append(instance)
        if cell.kind == "module":
            trace.unchained.extend(f"{instance}/{flop}" for flop in traced[cell.name].unchained)
            trace.unchained.extend(
                f"{instance} chain {bit}" for bit in sorted(traced[cell.name].chains) if (instance, bit) not in visited_chains
            )
    traced[name] = trace
    return trace


def read_clock_plan(path):
    plan = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            first, _, last = words[0].partition("-")
            for index in range(int(first), int(last or first) + 1):
                plan[index] = words[1]
    return plan


def chain_errors(chain, trace, traced, plan, partitions, options):
    errors = []
    if chain.scan_out != chain.index:
        errors.append(f"chain {chain.index} comes out at {options.scan_out}[{chain.scan_out}]")
    if chain.length == 0:
        errors.append(f"chain {chain.index} holds no flop")
    clocks = sorted(chain.clocks)
    if len(clocks) != 1:
        errors.append(f"chain {chain.index} mixes the clocks {' '.join(clocks)}")
    elif chain.index in plan and clocks[0] != plan[chain.index]:
        errors.append(f"chain {chain.index} is clocked by {clocks[0]}, planned on {plan[chain.index]}")
    if chain.inversions % 2:
        errors.append(f"chain {chain.index} inverts")
    errors.extend(f"chain {chain.index}: {problem}" for problem in chain.problems)
    if options.no_end_on and options.no_end_on in chain.last_flop.rsplit("/", 1)[-1]:
        errors.append(f"chain {chain.index} ends on {chain.last_flop}")
    for segment in chain.segments:
        if segment[0] != "partition" or not partitions:
            continue
        count = len(traced[trace.masters[segment[1]]].chains)
        planned = (partitions[chain.index // count], chain.index % count) if chain.index // count < len(partitions) else None
        if (segment[1], segment[2]) != planned:
            errors.append(f"chain {chain.index} runs through {segment[1]} chain {segment[2]}, planned through {planned}")
    return errors


def route(chain):
    parts = []
    for segment in chain.segments:
        if segment[0] == "partition":
            parts.append(f"{segment[1]} chain {segment[2]} ({segment[3]})")
        else:
            parts.append(f"{segment[1]} .. {segment[2]}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and check them.")
    parser.add_argument("--cells", action="append", default=[], help="Verilog models of the cells and memories")
    parser.add_argument("--netlist", action="append", default=[], help="netlists of the level and its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    parser.add_argument("--scan-en", dest="scan_en", default="scan_en")
    parser.add_argument("--clocks", help="file of lines 'FIRST[-LAST] CLOCK' giving each chain's clock")
    parser.add_argument("--partitions", default="", help="partition instances in the order of the top's chains")
    parser.add_argument("--no-end-on", dest="no_end_on", default="sync_stage1", help="no chain may end on a flop of this name")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with each chain's length and clock")
    options = parser.parse_args()

    library = {}
    for path in options.cells:
        read_library(path, library)
    modules = {}
    try:
        for path in options.netlist:
            read_netlist(path, modules)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlist)}")
        traced = {}
        trace = trace_module(options.top, modules, library, options, traced)
    except NetlistError as error:
        sys.exit(f"scan chains: {error}")

    plan = read_clock_plan(options.clocks) if options.clocks else {}
    partitions = options.partitions.split(",") if options.partitions else []
    errors = []
    lines = []
    for index, chain in sorted(trace.chains.items()):
        if chain.error is not None:
            errors.append(chain.error)
            continue
        lines.append(f"chain {index}: {chain.length} flops, clock {' '.join(sorted(chain.clocks))}, last {chain.last_flop}")
        lines.append(f"  {route(chain)}")
        errors.extend(chain_errors(chain, trace, traced, plan, partitions, options))
    errors.extend(f"not on a chain: {name}" for name in trace.unchained)
    if plan and sorted(plan) != sorted(trace.chains):
        errors.append(f"the clock plan lists chains {sorted(plan)}, the netlist has {sorted(trace.chains)}")

    with open(options.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for error in errors:
            report.write(f"error: {error}\n")
    for line in lines:
        if line.startswith("chain"):
            print(line)
    if errors:
        for error in errors[:20]:
            print(f"scan chains: {error}")
        if len(errors) > 20:
            print(f"scan chains: {len(errors) - 20} more in {options.report}")
        sys.exit(1)

    order = sorted(trace.chains)
    clock_names = sorted({clock for chain in trace.chains.values() for clock in chain.clocks})
    with open(options.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(order)};\n")
        lengths = ", ".join(str(trace.chains[index].length) for index in order)
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        for clock in clock_names:
            flags = ", ".join("1'b1" if clock in trace.chains[index].clocks else "1'b0" for index in order)
            include.write(f"localparam bit ON_{clock.upper()} [CHAINS] = '{{{flags}}};\n")
    total = sum(chain.length for chain in trace.chains.values())
    print(f"scan chains: {len(order)} chains, {total} flops, each flop on one chain")


if __name__ == "__main__":
    main()
