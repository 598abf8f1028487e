import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_tokens(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r} at token {self.at}, found {token!r}")
        self.at += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        return int(self.take())

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    # An expression is kept as a tree and resolved to bits once every
    # declaration of the module is known
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.at].isdigit() and self.tokens[self.at + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        token = self.take()
        if "'" in token:
            return ("constant", token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return ("select", token, msb, lsb)
        return ("name", token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.ansi_port(module, token)
                elif token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("timeunit", "timeprecision", "parameter", "localparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module, token)

    def ansi_port(self, module, direction):
        while self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = self.optional_range()
        name = self.take()
        module.ports.append(name)
        module.directions[name] = direction
        if width:
            module.ranges[name] = width

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = self.optional_range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            if self.peek() == "=":
                while self.peek() not in (",", ";"):
                    self.take()
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.take() != ".":
                raise SyntaxError(f"instance {name} of {cell} is connected by position")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def bits_of(module, tree):
    kind = tree[0]
    if kind == "concat":
        return [bit for part in tree[1] for bit in bits_of(module, part)]
    if kind == "repeat":
        return bits_of(module, tree[2]) * tree[1]
    if kind == "constant":
        value = tree[1].split("'")[1][1:].lower().replace("_", "")
        width = int(tree[1].split("'")[0] or len(value))
        value = value.rjust(width, "0")[-width:]
        return [f"'{digit}" for digit in value]
    if kind == "select":
        step = -1 if tree[2] >= tree[3] else 1
        return [f"{tree[1]}[{index}]" for index in range(tree[2], tree[3] + step, step)]
    name = tree[1]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return bits_of(module, ("name", port))


# LIBRARY

class Cell:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.directions = {}
        self.functions = {}
        self.ranges = {}
        self.state = None


# Liberty function as Verilog text and as an evaluator
def boolean(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read the function {text!r}")
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            text, value = primary()
            return f"~{text}", lambda v, f=value: 1 - f(v)
        if token == "(":
            result = either()
            take()
        elif token in ("0", "1"):
            result = (f"1'b{token}", lambda v, c=int(token): c)
        else:
            result = (token, lambda v, n=token: v[n])
        while peek() == "'":
            take()
            result = (f"~{result[0]}", lambda v, f=result[1]: 1 - f(v))
        return result

    def both():
        text, value = primary()
        while peek() in ("*", "&"):
            take()
            other_text, other = primary()
            text, value = f"{text} & {other_text}", lambda v, a=value, b=other: a(v) & b(v)
        return text, value

    def exclusive():
        text, value = both()
        while peek() == "^":
            take()
            other_text, other = both()
            text, value = f"{text} ^ {other_text}", lambda v, a=value, b=other: a(v) ^ b(v)
        return text, value

    def either():
        text, value = exclusive()
        while peek() in ("+", "|"):
            take()
            other_text, other = exclusive()
            text, value = f"{text} | {other_text}", lambda v, a=value, b=other: a(v) | b(v)
        return f"({text})", value

    result = either()
    if peek() is not None:
        raise ValueError(f"cannot read the function {text!r}")
    return result


def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = Cell(chunk[:chunk.index(")")].strip().strip('"'))
        headers = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(chunk)
            body = chunk[header.end():end]
            pin = header.group(1)
            cell.order.append(pin)
            cell.directions[pin] = re.search(r"direction\s*:\s*\"?(\w+)", body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            if function:
                cell.functions[pin] = function.group(1)
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", chunk)
        if flop:
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", flop.group(3)))
            cell.state = (flop.group(1), flop.group(2), attributes)
        cells[cell.name] = cell


HEAD = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
PORT = re.compile(r"\b(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w\s,]*\w)\s*;")


# Pin order and directions of the modules in a model file
def read_verilog_heads(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for name, head, body in HEAD.findall(text):
        cell = Cell(name)
        if re.search(r"\b(input|output|inout)\b", head):
            way = None
            for piece in head.split(","):
                found = re.match(r"\s*(input|output|inout)?\s*(?:(?:wire|reg|logic)\s+)*"
                                 r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*$", piece)
                way = found.group(1) or way
                pin = found.group(4)
                cell.order.append(pin)
                cell.directions[pin] = way
                if found.group(2):
                    cell.ranges[pin] = (int(found.group(2)), int(found.group(3)))
        else:
            cell.order = [port.strip() for port in head.split(",") if port.strip()]
            for way, msb, lsb, names in PORT.findall(body):
                for pin in names.split(","):
                    cell.directions[pin.strip()] = way
                    if msb:
                        cell.ranges[pin.strip()] = (int(msb), int(lsb))
        cells[name] = cell


FLAVOURS = re.compile(r"_ASAP7_75t_(L|SL)$")


def rvt_twin(name):
    return FLAVOURS.sub("_ASAP7_75t_R", name)


# Single input cells whose output follows or inverts their input
def through_cells(liberty):
    through = {}
    for cell in liberty.values():
        inputs = [pin for pin, way in cell.directions.items() if way == "input"]
        outputs = [pin for pin, way in cell.directions.items() if way == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions or cell.state:
            continue
        try:
            _, value = boolean(cell.functions[outputs[0]])
            table = (value({inputs[0]: 0}), value({inputs[0]: 1}))
        except (ValueError, KeyError):
            continue
        if table in ((0, 1), (1, 0)):
            through[cell.name] = (inputs[0], outputs[0], table == (1, 0))
    return through


# Scan flops: SI reaches the output while SE is high, inverted or not
def scan_flops(liberty):
    flops = {}
    for cell in liberty.values():
        if not cell.state or "SI" not in cell.directions or "SE" not in cell.directions:
            continue
        state, inverse, attributes = cell.state
        _, next_state = boolean(attributes["next_state"])
        outputs = [pin for pin, way in cell.directions.items() if way == "output"]
        for output in outputs:
            _, follow = boolean(cell.functions[output])
            seen = []
            for data in (0, 1):
                for scan_data in (0, 1):
                    inputs = {pin: 0 for pin in cell.directions}
                    inputs.update(SE=1, SI=scan_data, D=data)
                    value = next_state(inputs)
                    seen.append(follow({state: value, inverse: 1 - value}))
            if seen == [0, 1, 0, 1]:
                flops[cell.name] = (output, False)
            elif seen == [1, 0, 1, 0]:
                flops[cell.name] = (output, True)
    return flops


# CONNECTIVITY

class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = []
        for index, (cell, name, connections) in enumerate(module.instances):
            pins = {}
            for pin, tree in connections.items():
                if tree is None:
                    continue
                bits = [self.find(bit) for bit in bits_of(module, tree)]
                if len(bits) == 1 and pin not in self.ranges_of(cell):
                    pins[pin] = bits[0]
                else:
                    names = bits_of(Module(""), ("select", pin, *self.ranges_of(cell)[pin]))
                    if len(names) != len(bits):
                        raise ValueError(f"{name}: pin {pin} has {len(names)} bits, connected to {len(bits)}")
                    pins.update(zip(names, bits))
            self.pins.append(pins)
            for pin, net in pins.items():
                way = self.direction(cell, pin)
                if way == "output":
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for port, way in module.directions.items():
            for bit in port_bits(module, port):
                net = self.find(bit)
                if way == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[b] = a

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def ranges_of(self, cell):
        if cell in self.blocks:
            return self.blocks[cell].ranges
        return getattr(self.cells.get(cell), "ranges", {})

    def direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].directions.get(re.sub(r"\[\d+\]$", "", pin), "input")
        for name in (cell, rvt_twin(cell)):
            if name in self.cells:
                return self.cells[name].directions.get(pin, "input")
        return "input"

    def cell_of(self, index):
        return self.module.instances[index][0]

    def name_of(self, index):
        return self.module.instances[index][1].lstrip("\\")


# Clock port of a net, through buffers, inverters and clock gates
def clock_root(design, net, through, memo):
    path = []
    while net not in memo:
        path.append(net)
        driver = design.drivers.get(net)
        if driver is None:
            root = f"undriven net {net}"
            break
        if driver[0] == "port":
            root = driver[1]
            break
        cell = design.cell_of(driver[0])
        pins = design.pins[driver[0]]
        if cell in through:
            net = pins[through[cell][0]]
        elif rvt_twin(cell).startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        else:
            root = f"{cell} {design.name_of(driver[0])}"
            break
        if len(path) > 1000:
            root = "a clock loop"
            break
    else:
        root = memo[net]
    for step in path:
        memo[step] = root
    return root


# Scan inputs, scan outputs and partition pins that a net reaches
def endpoints(design, net, through, flops, block_cells):
    found = []
    pending = [(net, False, 0)]
    seen = set()
    while pending:
        net, inverted, cells = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads.get(net, []):
            if load[0] == "port":
                found.append(("port", load[1], inverted, cells))
                continue
            index, pin = load
            cell = design.cell_of(index)
            if cell in flops and pin == "SI":
                found.append(("flop", index, inverted, cells))
            elif cell in block_cells and re.match(r"scan_in\[\d+\]$", pin):
                found.append(("block", (index, pin), inverted, cells))
            elif cell in through and pin == through[cell][0]:
                output = design.pins[index].get(through[cell][1])
                if output is not None:
                    pending.append((output, inverted ^ through[cell][2], cells + 1))
    return [end for end in found if end[0] != "port" or end[1].startswith("scan_out[")]


# CHAINS

def trace(design, chain_count, own_count, through, flops, blocks, partition_chains, faults):
    chains = []
    chained = set()
    memo = {}
    block_cells = set(blocks)
    for chain in range(chain_count):
        record = {"chain": chain, "flops": [], "inverted": False, "buffers": 0,
                  "domain": None, "via": None, "length": 0}
        chains.append(record)
        net = design.find(f"scan_in[{chain}]")
        domains = set()
        while True:
            ends = endpoints(design, net, through, flops, block_cells)
            where = f"scan_in[{chain}]" if not record["flops"] else record["flops"][-1]
            if not ends:
                faults.append(f"chain {chain}: {where} reaches no scan input and no scan_out")
                break
            if len(ends) > 1:
                faults.append(f"chain {chain}: {where} reaches {len(ends)} scan inputs or outputs")
                break
            kind, target, inverted, cells = ends[0]
            record["inverted"] ^= inverted
            record["buffers"] += cells
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    faults.append(f"chain {chain}: ends at {target}")
                break
            if kind == "block":
                index, pin = target
                instance = design.name_of(index)
                number = int(re.search(r"\[(\d+)\]", pin).group(1))
                if record["flops"] or record["via"]:
                    faults.append(f"chain {chain}: enters {instance} {pin} after own flops")
                    break
                inner_chains = partition_chains[design.cell_of(index)]
                partition = int(re.search(r"(\d+)$", instance).group(1))
                if chain != own_count + len(inner_chains) * partition + number:
                    faults.append(f"chain {chain}: reaches {instance} {pin}")
                inner = inner_chains[number]
                record["via"] = f"{instance} scan_in[{number}]"
                record["length"] = inner["length"]
                record["inverted"] ^= inner["inverted"]
                domains.add(f"{instance} {inner['domain']}")
                net = design.pins[index].get(f"scan_out[{number}]")
                if net is None:
                    faults.append(f"chain {chain}: {instance} scan_out[{number}] is open")
                    break
                continue
            if target in chained:
                faults.append(f"chain {chain}: {design.name_of(target)} is on two chains or a loop")
                break
            chained.add(target)
            cell = design.cell_of(target)
            output, inverts = flops[cell]
            record["flops"].append(design.name_of(target))
            record["inverted"] ^= inverts
            clock = clock_root(design, design.pins[target].get("CLK"), through, memo)
            if design.module.directions.get(re.sub(r"\[\d+\]$", "", clock)) != "input":
                faults.append(f"chain {chain}: {design.name_of(target)} is clocked by {clock}")
            domains.add(clock)
            net = design.pins[target].get(output)
            if net is None:
                faults.append(f"chain {chain}: {design.name_of(target)} has no {output}")
                break
        if record["flops"]:
            record["length"] = len(record["flops"])
        if (chain < own_count) != bool(record["flops"]) or (chain >= own_count) != bool(record["via"]):
            faults.append(f"chain {chain}: expected {'own flops' if chain < own_count else 'a partition'}")
        if len(domains) > 1:
            faults.append(f"chain {chain}: holds flops of {', '.join(sorted(domains))}")
        record["domain"] = " ".join(sorted(domains)) or "none"
    unchained = [design.name_of(index) for index, (cell, _, _) in enumerate(design.module.instances)
                 if cell in flops and index not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:5])}")
    return chains


# GENERATED SOURCES

# The kit's Verilog flops switch with no delay, so once the clock tree is in,
# a flop some buffers further down can take its neighbour's new value in the
# same edge. The flops are built from their Liberty ff groups with a small
# delay instead.
CLOCK_TO_OUTPUT_NS = 0.05


# Flop from its Liberty ff group
def flop_model(cell):
    state, inverse, attributes = cell.state
    inputs = [pin for pin in cell.order if cell.directions[pin] == "input"]
    outputs = [pin for pin in cell.order if cell.directions[pin] == "output"]
    events = []
    controls = []

    def edge(expression):
        text = expression.strip()
        if re.fullmatch(r"!\s*\w+", text):
            return f"negedge {text[1:].strip()}"
        if re.fullmatch(r"\w+", text):
            return f"posedge {text}"
        raise ValueError(f"{cell.name}: cannot read the event {expression!r}")

    events.append(edge(attributes["clocked_on"]))
    for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if kind in attributes:
            events.append(edge(attributes[kind]))
            controls.append((boolean(attributes[kind])[0], value))
    lines = [f"module {cell.name} ({', '.join(cell.order)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines.append(f"  reg {state}, {inverse};")
    lines.append(f"  always @({' or '.join(events)}) begin")
    branches = []
    if len(controls) == 2:
        both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1", "X"), "1'bx")
        branches.append((f"{controls[0][0]} & {controls[1][0]}", both))
    branches += controls
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {state} <= #{CLOCK_TO_OUTPUT_NS} {value};")
        keyword = "else if"
    prefix = "else " if branches else ""
    lines.append(f"    {prefix}{state} <= #{CLOCK_TO_OUTPUT_NS} {boolean(attributes['next_state'])[0]};")
    lines.append("  end")
    lines.append(f"  always @* {inverse} = ~{state};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {boolean(cell.functions[pin])[0]};")
    lines.append("endmodule")
    return "\n".join(lines)


def wrapper(name, target, cell):
    lines = [f"module {name} ({', '.join(cell.order)});"]
    for pin in cell.order:
        width = cell.ranges.get(pin)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {cell.directions[pin]}{bus} {pin};")
    connections = ", ".join(f".{pin}({pin})" for pin in cell.order)
    lines.append(f"  {target} twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(design, liberty, kit, models, blocks, faults):
    texts = ["`timescale 1ns/1ps"]
    used = {}
    for cell, _, connections in design.module.instances:
        used.setdefault(cell, connections)
    for cell in sorted(used):
        if cell in blocks or cell in models:
            continue
        if cell in liberty and liberty[cell].state:
            texts.append(flop_model(liberty[cell]))
        elif rvt_twin(cell).startswith("ICG"):
            target = "ICGx2_ASAP7_75t_R"          # the bench's own clock gate model
            if cell != target:
                texts.append(wrapper(cell, target, models[target]))
        elif cell in kit:
            continue
        elif rvt_twin(cell) in kit:
            texts.append(wrapper(cell, rvt_twin(cell), kit[rvt_twin(cell)]))
        elif not used[cell]:
            texts.append(f"module {cell};\nendmodule")
        else:
            faults.append(f"no model of {cell}")
    return "\n\n".join(texts) + "\n"


# Partition whose chains are shift registers of their traced lengths
def partition_stub(name, block, chains):
    lines = ["`timescale 1ns/1ps", f"module {name} ({', '.join(block.ports)});"]
    for port in block.ports:
        width = block.ranges.get(port)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {block.directions[port]}{bus} {port};")
    for port in block.ports:
        if block.directions[port] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for chain in chains:
        number, length = chain["chain"], chain["length"]
        clock = chain["domain"]
        if clock not in block.directions:
            raise ValueError(f"{name} chain {number} is clocked by {clock}, not a port")
        lines.append(f"  reg [{length - 1}:0] chain_{number};")
        shifted = f"scan_in[{number}]" if length == 1 else f"{{chain_{number}[{length - 2}:0], scan_in[{number}]}}"
        lines.append(f"  always @(posedge {clock}) chain_{number} <= #{CLOCK_TO_OUTPUT_NS} {shifted};")
        invert = "~" if chain["inverted"] else ""
        lines.append(f"  assign scan_out[{number}] = {invert}chain_{number}[{length - 1}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def expected_package(level, chains, limit):
    def array(values):
        return "'{" + ", ".join(values) + "}"

    lines = [
        "package scan_shift_expected;",
        f'  localparam string LEVEL = "{level}";',
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LIMIT = {limit};",
        f"  localparam int LENGTH [CHAINS] = {array(str(c['length']) for c in chains)};",
        f"  localparam bit INVERTED [CHAINS] = {array(str(int(c['inverted'])) for c in chains)};",
        f"  localparam string DOMAIN [CHAINS] = {array(json.dumps(c['domain']) for c in chains)};",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


# Clocks run at the shift period, resets stay released and every other
# input is low; the bench drives scan_en, test_mode and the chains
def dut_wrapper(module, chain_count):
    connections = []
    clocks = []
    for port in module.ports:
        way = module.directions[port]
        if port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif way != "input":
            connections.append(f".{port}()")
        elif "clk" in port:
            clocks.append(port)
            connections.append(f".{port}(clock)")
        elif re.search(r"rst\d*_n$", port):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_dut (",
        "  input logic clock,",
        "  input logic scan_en,",
        "  input logic test_mode,",
        f"  input logic [{chain_count - 1}:0] scan_in,",
        f"  output wire [{chain_count - 1}:0] scan_out",
        ");",
        f"  {module.name} netlist (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", clocks


# REPORT

def table(chains):
    rows = [f"{'chain':>5}  {'domain':<16} {'length':>6}  {'output':<8} {'buffers':>7}  first and last flop"]
    for chain in chains:
        ends = chain["via"] if chain["via"] else \
            f"{chain['flops'][0]} .. {chain['flops'][-1]}" if chain["flops"] else "-"
        rows.append(f"{chain['chain']:>5}  {chain['domain']:<16} {chain['length']:>6}  "
                    f"{'inverted' if chain['inverted'] else 'true':<8} {chain['buffers']:>7}  {ends}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kit", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME=NETLIST=CHAINS.json of a block the level holds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    settings = Path(arguments.settings).read_text()
    own_count = int(re.search(r"^\s*set\s+scan_chain_count\s+(\d+)", settings, re.M).group(1))
    limit = int(re.search(r"^\s*set\s+scan_chain_limit\s+(\d+)", settings, re.M).group(1))

    liberty = {}
    for path in arguments.liberty:
        read_liberty(path, liberty)
    kit = {}
    for path in arguments.kit:
        read_verilog_heads(path, kit)
    models = {}
    for path in arguments.models:
        read_verilog_heads(path, models)
    cells = {**kit, **liberty, **models}

    blocks = {}
    partition_chains = {}
    for item in arguments.partition:
        name, netlist, chains_file = item.split("=")
        block = Parser(read_tokens(netlist)).modules()[name]
        blocks[name] = block
        partition_chains[name] = json.loads(Path(chains_file).read_text())["chains"]

    modules = Parser(read_tokens(arguments.netlist)).modules()
    faults = []
    for name in blocks:
        if name in modules:
            faults.append(f"the netlist defines {name}, which the stub replaces")
    module = modules[arguments.level]
    chain_count = len(port_bits(module, "scan_in"))
    design = Design(module, cells, blocks)
    through = through_cells(liberty)
    flops = scan_flops(liberty)
    chains = trace(design, chain_count, own_count, through, flops, blocks, partition_chains, faults)

    for chain in chains:
        chain["first"] = chain["flops"][0] if chain["flops"] else None
        chain["last"] = chain["flops"][-1] if chain["flops"] else None
    (out / "chains.json").write_text(json.dumps(
        {"level": arguments.level, "netlist": arguments.netlist, "limit": limit,
         "chains": [{key: value for key, value in chain.items() if key != "flops"} for chain in chains]},
        indent=1) + "\n")
    with open(out / "chain_members.txt", "w") as stream:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                stream.write(f"{chain['chain']} {position} {flop}\n")

    models_text = cell_models(design, liberty, kit, models, blocks, faults)
    (out / "scan_shift_cells.v").write_text(models_text)
    sources = [out / "scan_shift_expected.sv", out / "scan_shift_cells.v"]
    sources += [Path(path).resolve() for path in arguments.models]
    for name, block in blocks.items():
        stub = out / f"{name}_stub.v"
        stub.write_text(partition_stub(name, block, partition_chains[name]))
        sources.append(stub)
    wrapper_text, clocks = dut_wrapper(module, chain_count)
    (out / "scan_shift_dut.sv").write_text(wrapper_text)
    (out / "scan_shift_expected.sv").write_text(expected_package(arguments.level, chains, limit))
    sources += [Path(arguments.netlist).resolve(), out / "scan_shift_dut.sv", Path(arguments.bench).resolve()]
    (out / "files.f").write_text("".join(f"{path}\n" for path in sources))

    print(f"scan chains of {arguments.level} in {arguments.netlist}")
    print(f"clocks driven at the shift period: {' '.join(clocks)}")
    print(table(chains))
    flop_count = sum(chain["length"] for chain in chains if chain["flops"])
    print(f"{flop_count} flops in {sum(1 for c in chains if c['flops'])} own chains, "
          f"longest chain {max(c['length'] for c in chains)}, limit {limit}")
    for chain in chains:
        if chain["length"] > limit:
            faults.append(f"chain {chain['chain']}: {chain['length']} flops, over the limit of {limit}")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
