# Gate-level netlist reader

import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|[(){}\[\],;.:=#]"
    r"|\S"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LATCHES = re.compile(r"sg13g2_dl[lh]\w*_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, kind, name, connections):
        self.kind = kind
        self.name = name
        self.connections = connections


class Reader:
    def __init__(self, text):
        text = re.sub(r"^\s*`.*$", "", COMMENT.sub(" ", text), flags=re.M)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(f"{int(digit, 16):04b}" if digit not in "xz" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(f"{int(digit, 8):03b}" if digit not in "xz" else digit * 3 for digit in digits)
    else:
        text = f"{int(digits):b}"
    size = int(width) if width else len(text)
    text = text.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in text]


def expression(reader, module):
    # Read one connection expression as a list of bits, most significant first
    token = reader.peek()
    if token == ")":
        return []
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.take() == "}":
                return bits
    token = reader.take()
    if "'" in token:
        return constant_bits(token)
    if token.startswith("\\"):
        return ["\\" + name_of(token)]
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        lsb = msb
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
        reader.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
    return module.bits(token)


def read_modules(text):
    reader = Reader(text)
    modules = {}
    while reader.peek() is not None:
        token = reader.take()
        if token != "module":
            continue
        module = Module(name_of(reader.take()))
        modules[module.name] = module
        read_body(reader, module)
    return modules


def read_body(reader, module):
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token not in DECLARATIONS and token not in (",", "[", "]", ":") and not token.isdigit():
                module.ports.append(name_of(token))
        reader.take(")")
    reader.take(";")
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in DECLARATIONS:
            declare(reader, module, token)
        elif token == "assign":
            left = expression(reader, module)
            reader.take("=")
            right = expression(reader, module)
            reader.take(";")
            module.assigns.append((left, right))
        elif re.match(r"[A-Za-z_\\]", token):
            instance(reader, module, name_of(token))
        else:
            raise ValueError(f"unexpected '{token}' in module {module.name}")


def declare(reader, module, kind):
    bounds = None
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        reader.take(":")
        lsb = int(reader.take())
        reader.take("]")
        bounds = (msb, lsb)
    while True:
        name = name_of(reader.take())
        if bounds:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
            if name not in module.ports:
                module.ports.append(name)
        token = reader.take()
        if token == ";":
            return
        if token == "=":
            reader.skip_to(";")
            return


def instance(reader, module, kind):
    name = name_of(reader.take())
    reader.take("(")
    connections = {}
    while reader.peek() != ")":
        token = reader.take()
        if token == ",":
            continue
        if token != ".":
            raise ValueError(f"instance {name} in module {module.name} has a connection by position")
        pin = name_of(reader.take())
        reader.take("(")
        connections[pin] = expression(reader, module)
        reader.take(")")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(kind, name, connections))


class Design:
    """One flattened design, with every net joined across ports and assigns"""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.flatten(self.top, "")
        self.drivers = {}
        self.loads = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                if self.top.directions.get(port) == "input":
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for bit in ("1'b0", "1'b1"):
            self.drivers.setdefault(self.find(bit), []).append(("constant", bit))
        for path, kind, pins in self.leaves:
            for pin, net in pins.items():
                direction = cells[kind][pin]
                if direction == "output":
                    self.drivers.setdefault(self.find(net), []).append((path, pin))
                else:
                    self.loads.setdefault(self.find(net), []).append((path, pin))
        self.kind = {path: kind for path, kind, _ in self.leaves}
        self.pins = {path: pins for path, _, pins in self.leaves}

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
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def scoped(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(self.scoped(prefix, a), self.scoped(prefix, b))
        for inst in module.instances:
            path = prefix + inst.name
            if inst.kind in self.modules:
                child = self.modules[inst.kind]
                for port, bits in inst.connections.items():
                    for a, b in zip(child.bits(port), bits):
                        self.join(path + "/" + a, self.scoped(prefix, b))
                self.flatten(child, path + "/")
            elif inst.kind in self.cells:
                pins = {}
                for pin, bits in inst.connections.items():
                    names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)] if len(bits) > 1 else [pin]
                    for name, bit in zip(names, bits):
                        if name in self.cells[inst.kind]:
                            pins[name] = self.scoped(prefix, bit)
                self.leaves.append((path, inst.kind, pins))
            else:
                raise ValueError(f"{path}: no model for cell {inst.kind}")

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        return found[0] if len(found) == 1 else (None, f"{len(found)} drivers")


def read_cells(paths):
    """Pin directions of every cell model, with bus pins split into bits"""
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)\bendmodule", text, re.S | re.M):
            pins = {}
            for direction, bounds, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);", body):
                for pin in (item.strip() for item in names.split(",")):
                    if bounds:
                        msb, lsb = (int(value) for value in bounds.strip("[] ").split(":"))
                        for i in range(min(msb, lsb), max(msb, lsb) + 1):
                            pins[f"{pin}[{i}]"] = direction
                    else:
                        pins[pin] = direction
            cells[name] = pins
    return cells


def trace_chain(design, out_bit, in_bits):
    """Walk one chain back from its scan output to a scan input

    Returns the scan elements in shift order, each as (path, kind, latch), the
    number of inversions, the input bit reached, and an error or None."""
    elements = []
    inversions = 0
    net = out_bit
    seen = set()
    while True:
        root = design.find(net)
        if root in seen:
            return elements[::-1], inversions, None, f"loop at {net}"
        seen.add(root)
        path, pin = design.driver(net)
        if path is None:
            return elements[::-1], inversions, None, f"net {net} has {pin}"
        if path == "port":
            if pin in in_bits:
                return elements[::-1], inversions, pin, None
            return elements[::-1], inversions, pin, f"reaches input {pin}"
        if path == "constant":
            return elements[::-1], inversions, None, f"tied to {pin}"
        kind = design.kind[path]
        pins = design.pins[path]
        if BUFFERS.match(kind):
            net = pins["A"]
        elif INVERTERS.match(kind):
            inversions += 1
            net = pins["A"]
        elif "SCD" in pins and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            elements.append((path, kind, False))
            net = pins["SCD"]
        elif LATCHES.match(kind) and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            elements.append((path, kind, True))
            net = pins["D"]
        else:
            if kind.endswith(("tiehi", "tielo")):
                return elements[::-1], inversions, None, f"tied by {path} ({kind})"
            return elements[::-1], inversions, None, f"broken at {path}/{pin} ({kind})"


def source_port(design, net):
    """Input port that drives a net through buffers and inverters, with the number of inversions"""
    inversions = 0
    for _ in range(64):
        path, pin = design.driver(net)
        if path == "port":
            return pin, inversions
        if path is None or path == "constant":
            return None, inversions
        kind = design.kind[path]
        if BUFFERS.match(kind):
            net = design.pins[path]["A"]
        elif INVERTERS.match(kind):
            inversions += 1
            net = design.pins[path]["A"]
        else:
            return None, inversions
    return None, inversions
