# ============================================================================
# netlist.py           Reader of flat structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")

# Output pins of the kit's cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # instance name -> (cell, {pin: [bit nets, msb first]})

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class ParseError(Exception):
    pass


def _expression(tokens, position, module):
    """Bit nets of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width_text, value = token.split("'")
        width = int(width_text)
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base != "b":
            number = int(digits, 16 if base == "h" else 10)
            digits = format(number, f"0{width}b")
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
    return [name], position


def read(path):
    """Modules of a netlist file, by name."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    position += 1
                    if tokens[position] not in (",", ")"):
                        module.port_order.append(tokens[position])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                position += 1
            position += 1
        elif token == "assign":
            raise ParseError(f"{path}: assign statements are not read")
        elif module is not None:
            cell = token
            name = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ParseError(f"{path}: cannot read the statement at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ParseError(f"{path}: {name} has a connection by order")
                pin = tokens[position + 1]
                bits, position = _expression(tokens, position + 3, module)
                pins[pin] = bits
                position += 1
            if tokens[position + 1] != ";":
                raise ParseError(f"{path}: no ; after {name}")
            module.instances[name] = (cell, pins)
            position += 2
        else:
            raise ParseError(f"{path}: unexpected {token} outside a module")
    if module is not None:
        raise ParseError(f"{path}: module {module.name} has no endmodule")
    return modules


def drivers(module, library):
    """Driving (instance, pin, bit) of every net, and the readers of every net."""
    driven = {}
    readers = {}
    for name, (cell, pins) in module.instances.items():
        sub = library.get(cell)
        for pin, bits in pins.items():
            if sub is not None:
                output = sub.ports.get(pin, ("input",))[0] == "output"
            else:
                output = pin in CELL_OUTPUTS
            count = len(bits)
            for offset, net in enumerate(bits):
                index = count - 1 - offset
                if output:
                    driven[net] = (name, pin, index)
                else:
                    readers.setdefault(net, []).append((name, pin, index))
    return driven, readers
