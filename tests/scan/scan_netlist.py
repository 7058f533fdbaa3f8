"""Structural netlist reader and scan chain tracer."""

import re


class NetlistError(Exception):
    pass


# Liberty cells

def read_liberty(path):
    """Return {cell: {"pins": {pin: direction}, "functions": {pin: text}, "flop": bool}}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = _group_body(text, match.end() - 1)
        pins = {}
        functions = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]:]+)\"?\s*\)\s*\{", body):
            pin_body = _group_body(body, pin.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
            if direction is None:
                continue
            pin_name = pin.group(2)
            pins[pin_name] = direction.group(1)
            if pin.group(1) == "bus":
                width = _bus_width(body, text, pin_body)
                if width:
                    pins[pin_name] = (direction.group(1), width)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if function:
                functions[pin_name] = function.group(1).strip()
        cells[name] = {"pins": pins, "functions": functions,
                       "flop": re.search(r"\bff\s*\(", body) is not None}
    if not cells:
        raise NetlistError(f"no cells read from {path}")
    return cells


def _group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise NetlistError("unbalanced braces in Liberty")


def _bus_width(cell_body, library_text, pin_body):
    bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?", pin_body)
    if bus_type is None:
        return None
    for scope in (cell_body, library_text):
        definition = re.search(r"\btype\s*\(\s*\"?" + re.escape(bus_type.group(1)) + r"\"?\s*\)\s*\{([^}]*)\}", scope)
        if definition:
            width = re.search(r"\bbit_width\s*:\s*(\d+)", definition.group(1))
            if width:
                return int(width.group(1))
    return None


def buffer_kind(cell):
    """Return 'buffer', 'inverter' or None for a one-input, one-output cell."""
    inputs = [pin for pin, direction in cell["pins"].items() if _direction(direction) == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if _direction(direction) == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["flop"]:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'"):
        return "inverter"
    return None


def _direction(value):
    return value[0] if isinstance(value, tuple) else value


# Verilog netlist

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|\.|:|=|;|#")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    tokens = []
    for match in _TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read '{gap.strip()[:40]}' in the netlist")
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
            token = "\\" + token
        tokens.append(token)
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}' at the end of the netlist")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    """Return {module name: Module} for a structural netlist."""
    tokens = _tokens(open(path).read())
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise NetlistError(f"{path}: expected 'module', found '{tokens[index]}'")
        module, index = _read_module(tokens, index + 1, path)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def _read_module(tokens, index, path):
    module = Module(tokens[index])
    index += 1
    if tokens[index] == "(":
        end = tokens.index(")", index)
        module.ports = [token for token in tokens[index + 1:end] if token != ","]
        index = end + 1
    if tokens[index] != ";":
        raise NetlistError(f"{path}: module {module.name} header not understood")
    index += 1
    while True:
        token = tokens[index]
        if token == "endmodule":
            return module, index + 1
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if token in ("input", "output", "inout", "wire"):
            _read_declaration(module, statement)
        elif token == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        else:
            _read_instance(module, statement, path)


def _read_declaration(module, statement):
    kind = statement[0]
    rest = statement[1:]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        width = (msb, lsb)
        rest = rest[close + 1:]
    for name in [token for token in rest if token != ","]:
        if width:
            module.widths[name] = width
        if kind != "wire":
            module.directions[name] = kind


def _read_instance(module, statement, path):
    cell, name = statement[0], statement[1]
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: statement '{' '.join(statement[:6])}' not understood")
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"{path}: pin list of {name} not understood")
        pin = body[position + 1]
        depth = 0
        start = position + 3
        cursor = start
        while True:
            if body[cursor] == "(":
                depth += 1
            elif body[cursor] == ")":
                if depth == 0:
                    break
                depth -= 1
            cursor += 1
        pins[pin] = body[start:cursor]
        position = cursor + 1
    module.instances[name] = (cell, pins)


def expand(module, expression):
    """Bits of a connection expression, most significant first. Constants stay as '1'b0' style text."""
    bits = []
    position = 0
    if expression and expression[0] == "{":
        expression = expression[1:-1]
    while position < len(expression):
        token = expression[position]
        if token == ",":
            position += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            radix = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[radix]) if not re.search(r"[xXzZ]", digits) else 0
            bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size))))
            position += 1
            continue
        if position + 1 < len(expression) and expression[position + 1] == "[":
            if expression[position + 3] == ":":
                msb, lsb = int(expression[position + 2]), int(expression[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{token}[{expression[position + 2]}]")
                position += 4
            continue
        if token in module.widths:
            msb, lsb = module.widths[token]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(token)
        position += 1
    return bits


class Design:
    """Connectivity of one module, with the pin directions of its cells and macros."""

    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self._union(a, b)
        for name, (cell, pins) in module.instances.items():
            directions = self._directions(cell, name)
            for pin, expression in pins.items():
                if pin not in directions:
                    raise NetlistError(f"pin {pin} of {name} ({cell}) is not in the cell's view")
                direction, width = directions[pin]
                bits = expand(module, expression)
                if not bits:
                    continue
                if len(bits) != width:
                    raise NetlistError(f"pin {pin} of {name} has {len(bits)} bits, the view has {width}")
                for offset, bit in enumerate(bits):
                    key = (name, pin if width == 1 else f"{pin}[{width - 1 - offset}]")
                    net = self.find(bit)
                    self.pin_net[key] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append(key)
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append(key)
        self.port_bits = {}
        for port, direction in module.directions.items():
            for bit in expand(module, [port]):
                self.port_bits[bit] = direction

    def _directions(self, cell, name):
        if cell in self.cells:
            pins = self.cells[cell]["pins"]
        elif cell in self.macros:
            pins = self.macros[cell]
        else:
            raise NetlistError(f"instance {name} is of {cell}, which has no view")
        result = {}
        for pin, value in pins.items():
            if isinstance(value, tuple):
                result[pin] = (value[0], value[1])
            else:
                result[pin] = (value, 1)
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _union(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            if root_b.startswith("1'b"):
                root_a, root_b = root_b, root_a
            self.parent[root_b] = root_a

    def cell_of(self, instance):
        return self.module.instances[instance][0]

    def is_scan_flop(self, instance):
        pins = self.cells.get(self.cell_of(instance), {}).get("pins", {})
        return "SCD" in pins and "SCE" in pins

    def scan_flops(self):
        return sorted(name for name in self.module.instances if self.is_scan_flop(name))

    def plain_flops(self):
        return sorted(name for name, (cell, _) in self.module.instances.items()
                      if self.cells.get(cell, {}).get("flop") and not self.is_scan_flop(name))

    def port_net(self, bit):
        return self.find(bit)

    def buffer_output(self, instance):
        cell = self.cells.get(self.cell_of(instance))
        if cell is None:
            return None, None
        kind = buffer_kind(cell)
        if kind is None:
            return None, None
        output = [pin for pin, direction in cell["pins"].items() if _direction(direction) == "output"][0]
        return kind, self.pin_net.get((instance, output))


def trace_chain(design, start_bit, engine_chains=None, engine_cell="fbc_engine"):
    """Follow one chain from an input port bit. Return a dict with the members and the end port."""
    output_nets = {}
    for bit, direction in design.port_bits.items():
        if direction == "output":
            output_nets.setdefault(design.find(bit), []).append(bit)
    members = []
    segments = []
    seen = set()
    inversions = 0
    net = design.port_net(start_bit)
    buffers = 0
    while True:
        endpoints = _next_endpoints(design, net, output_nets, engine_cell)
        if len(endpoints) != 1:
            where = f"after {members[-1]}" if members else f"at {start_bit}"
            if not endpoints:
                raise NetlistError(f"chain from {start_bit} is cut {where}: net {net} reaches no scan input or scan_out port")
            described = ", ".join(f"{kind} {name}" for kind, name, _, _ in endpoints[:4])
            raise NetlistError(f"chain from {start_bit} forks {where}: net {net} reaches {described}")
        kind, name, polarity, depth = endpoints[0]
        inversions += polarity
        buffers += depth
        if kind == "port":
            return {"start": start_bit, "end": name, "members": members, "segments": segments,
                    "length": len(members) + sum(length for _, _, length in segments),
                    "inverting": inversions % 2 == 1, "buffers": buffers}
        if kind == "engine":
            instance, bit = name
            if engine_chains is None or bit not in engine_chains:
                raise NetlistError(f"chain from {start_bit} enters {instance} scan_in[{bit}], and no engine chain is known")
            key = (instance, f"scan_out[{bit}]")
            if key not in design.pin_net:
                raise NetlistError(f"{instance} scan_out[{bit}] is unconnected")
            segments.append((instance, bit, engine_chains[bit]["length"]))
            inversions += engine_chains[bit]["inverting"]
            net = design.pin_net[key]
            continue
        if name in seen:
            raise NetlistError(f"chain from {start_bit} loops at {name}")
        seen.add(name)
        members.append(name)
        if (name, "Q") not in design.pin_net:
            raise NetlistError(f"scan flop {name} has no Q net")
        net = design.pin_net[(name, "Q")]


def _next_endpoints(design, net, output_nets, engine_cell):
    """Scan inputs reached from a net through buffers and inverters, with their polarity and
    the number of buffers on the way."""
    endpoints = []
    frontier = [(net, 0, 0)]
    visited = set()
    while frontier:
        current, polarity, depth = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for bit in output_nets.get(current, []):
            if re.match(r"scan_out\[\d+\]$", bit):
                endpoints.append(("port", bit, polarity, depth))
        for instance, pin in design.loads.get(current, []):
            cell = design.cell_of(instance)
            if pin == "SCD" and design.is_scan_flop(instance):
                endpoints.append(("flop", instance, polarity, depth))
            elif cell == engine_cell and re.match(r"scan_in\[\d+\]$", pin):
                endpoints.append(("engine", (instance, int(pin[8:-1])), polarity, depth))
            else:
                kind, output = design.buffer_output(instance)
                if kind is not None and output is not None:
                    frontier.append((output, polarity ^ (kind == "inverter"), depth + 1))
    return endpoints


def enable_source(design, instance, pin="SCE"):
    """Port bit that drives a pin through buffers, with its polarity, or None."""
    net = design.pin_net.get((instance, pin))
    polarity = 0
    for _ in range(200):
        if net is None:
            return None
        if net.startswith("1'b"):
            return (net, polarity)
        ports = [bit for bit, direction in design.port_bits.items()
                 if direction == "input" and design.find(bit) == net]
        if ports:
            return (ports[0], polarity)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _ = drivers[0]
        cell = design.cells.get(design.cell_of(driver))
        kind = buffer_kind(cell) if cell else None
        if kind is None:
            return (f"{design.cell_of(driver)} {driver}", polarity)
        polarity ^= kind == "inverter"
        input_pin = [p for p, d in cell["pins"].items() if _direction(d) == "input"][0]
        net = design.pin_net.get((driver, input_pin))
    return None
