"""Readers for gate-level Verilog netlists and the cell functions of a Liberty file."""

import re

from input_files import InputError, read_text


# Liberty
# A cell is a flop when it has an ff group, a buffer or inverter when its one
# output is its one input or the inverse of it.
def read_liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk).group(1)
            pins = {}
            for piece in re.split(r"\bpin\s*\(", chunk)[1:]:
                pin = re.match(r'\s*"?([^\s")]+)"?\s*\)', piece).group(1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', piece)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', piece)
                pins.setdefault(pin, {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1).replace(" ", "") if function else None,
                })
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", chunk, re.S)
            inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
            outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
            kind = "logic"
            if flop:
                kind = "flop"
            elif "clock_gating_integrated_cell" in chunk:
                kind = "clock_gate"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = (pins[outputs[0]]["function"] or "").replace("(", "").replace(")", "")
                if function == inputs[0]:
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    kind = "inverter"
            cell = {"kind": kind, "pins": pins, "inputs": inputs, "outputs": outputs}
            if flop:
                state, inverse, body = flop.groups()
                clock = re.search(r'clocked_on\s*:\s*"([^"]*)"', body)
                cell["clock"] = clock.group(1).strip() if clock else None
                cell["inverted_outputs"] = [pin for pin in outputs if pins[pin]["function"] == inverse]
            cells[name] = cell
    return cells


# Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens, index):
    # A plain identifier may carry a bit select; an escaped one holds its own brackets.
    name = tokens[index]
    index += 1
    if name.startswith("\\"):
        name = name[1:]
    elif index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


def read_netlist(paths, top):
    modules = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1).lstrip("\\")] = parse_module(match.group(2))
    if top not in modules:
        raise InputError(f"no module {top} in {', '.join(paths)}")
    return modules


def parse_module(body):
    tokens = TOKEN.findall(body)
    ports = {}
    instances = {}
    assigns = []
    statements = []
    current = []
    for token in tokens:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []

    for statement in statements:
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = None
            rest = statement[1:-1]
            if rest and rest[0] in ("wire", "reg", "logic"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head == "assign":
            left, index = net_name(statement, 1)
            right, _ = net_name(statement, index + 1)
            assigns.append((left, right))
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif len(statement) > 3 and statement[2] == "(" or (len(statement) > 3 and statement[1] == "#"):
            cell = head
            instance_name = statement[1].lstrip("\\")
            connections = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement):
                    pin = statement[index + 1]
                    index += 3
                    if statement[index] == ")":
                        connections[pin] = None
                    elif statement[index] == "{":
                        # A concatenation lists the bits of a bus port from the top bit down.
                        bits = []
                        index += 1
                        while statement[index] != "}":
                            if statement[index] != ",":
                                name, index = net_name(statement, index)
                                bits.append(name)
                            else:
                                index += 1
                        for bit, name in enumerate(reversed(bits)):
                            connections[f"{pin}[{bit}]"] = name
                    else:
                        connections[pin], index = net_name(statement, index)
                index += 1
            instances[instance_name] = {"cell": cell, "pins": connections}
    return {"ports": ports, "instances": instances, "assigns": assigns}


class Connectivity:
    """Drivers and loads of each net, with assign statements folded into one net."""

    def __init__(self, module, cells, modules=None):
        self.module = module
        self.cells = cells
        modules = modules or {}
        self.alias = {}
        for left, right in module["assigns"]:
            self.alias[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for name, instance in module["instances"].items():
            cell = cells.get(instance["cell"])
            child = modules.get(instance["cell"])
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                net = self.find(net)
                if child is not None:
                    output = child["ports"].get(pin) == "output"
                else:
                    output = cell is not None and pin in cell["outputs"]
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net_of(self, instance, pin):
        net = self.module["instances"][instance]["pins"].get(pin)
        return None if net is None else self.find(net)

    def port_of(self, net):
        # An input port whose net was folded into another name by an assign
        for port, direction in self.module["ports"].items():
            if direction == "input" and self.find(port) == net:
                return port
        return None


# Liberty functions as bit-parallel code
# Precedence is inversion, then XOR, then AND, then OR. A function becomes a
# callable on Python integers, one pattern a bit; mask holds the pattern count.
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\s+")


def compile_function(expression, inputs):
    tokens = [token for token in FUNCTION_TOKEN.findall(expression) if not token.isspace()]
    if "".join(tokens) != expression.replace(" ", ""):
        raise InputError(f"unreadable function {expression}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        factors = [inverse()]
        while peek() == "^":
            take()
            factors.append(inverse())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def inverse():
        if peek() == "!":
            take()
            return f"(~{inverse()})"
        value = atom()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"unbalanced function {expression}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "-1"
        if token in inputs:
            return f"_{inputs.index(token)}"
        raise InputError(f"function {expression} names {token}, not an input")

    body = either()
    if position != len(tokens):
        raise InputError(f"unreadable function {expression}")
    arguments = ", ".join(["mask"] + [f"_{index}" for index in range(len(inputs))])
    return eval(f"lambda {arguments}: ({body}) & mask")


# Verilog writing
# Names that are no plain identifier are escaped, except the bits of a bus port.
PLAIN = re.compile(r"[A-Za-z_][\w$]*")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]")


def write_netlist(path, top, module, header=None):
    buses = {}
    for port in module["ports"]:
        match = BUS_BIT.fullmatch(port)
        if match and PLAIN.fullmatch(match.group(1)):
            buses.setdefault(match.group(1), []).append(int(match.group(2)))

    def name(text):
        match = BUS_BIT.fullmatch(text)
        if PLAIN.fullmatch(text) or (match and match.group(1) in buses):
            return text
        return f"\\{text} "

    lines = [f"// {header}"] if header else []
    order = []
    for port in module["ports"]:
        match = BUS_BIT.fullmatch(port)
        base = match.group(1) if match and match.group(1) in buses else port
        if base not in order:
            order.append(base)
    lines.append(f"module {top} (" + ",\n    ".join(name(base) if base not in buses else base for base in order) + ");")
    for base in order:
        if base in buses:
            direction = module["ports"][f"{base}[{buses[base][0]}]"]
            lines.append(f" {direction} [{max(buses[base])}:{min(buses[base])}] {base};")
        else:
            lines.append(f" {module['ports'][base]} {name(base)};")
    lines.append("")
    nets = set()
    for instance in module["instances"].values():
        nets.update(net for net in instance["pins"].values() if net is not None)
    for left, right in module["assigns"]:
        nets.update((left, right))
    for net in sorted(nets - set(module["ports"])):
        lines.append(f" wire {name(net)};")
    lines.append("")
    for instance_name, instance in module["instances"].items():
        groups = {}
        for pin, net in instance["pins"].items():
            match = BUS_BIT.fullmatch(pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [net.get(bit) for bit in range(max(net), -1, -1)]
                if None in bits:
                    raise ValueError(f"{instance_name}.{pin} has an open bit")
                connections.append(f".{pin}({{" + ",\n    ".join(name(bit) for bit in bits) + "})")
            else:
                connections.append(f".{pin}({'' if net is None else name(net)})")
        lines.append(f" {instance['cell']} {name(instance_name)} (" + ",\n    ".join(connections) + ");")
    for left, right in module["assigns"]:
        lines.append(f" assign {name(left)} = {name(right)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
