import gzip
import re


class ParseError(Exception):
    pass


# LIBERTY
class CellView:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            stack = []
            cell = None
            for number, line in enumerate(stream, 1):
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                line = re.sub(r"/\*.*?\*/", "", line)
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, CellView(name))
                    elif cell and kind in ("ff", "latch", "statetable", "memory"):
                        cell.sequential = True
                    stack.append((kind, name))
                    line = line[match.end():]
                match = attribute.match(line)
                if match and cell and stack:
                    key, value = match.groups()
                    kind, name = stack[-1]
                    if kind == "cell" and key == "area":
                        cell.area = float(value)
                    elif kind in ("pin", "bus") and key == "direction":
                        cell.directions[name] = value
                    elif kind in ("pin", "bus") and key == "clock" and value == "true":
                        cell.clocks.add(name)
                        cell.sequential = True
                for char in line:
                    if char == "{":
                        stack.append(("", ""))
                    elif char == "}":
                        if not stack:
                            raise ParseError(f"{path}:{number}: unbalanced brace")
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
            if stack:
                raise ParseError(f"{path}: {len(stack)} groups left open at the end")
    for cell in cells.values():
        if cell.area is None or not cell.directions:
            raise ParseError(f"liberty cell {cell.name} has no area or no pins")
    return cells


# STRUCTURAL VERILOG
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=])")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"{path}:{line}: cannot read '{rest[:40]}'")
            return tokens
        token = match.group(1)
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
        position = match.end()


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}                   # pin bit -> net bit, None when open


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # port bit -> direction
        self.port_names = []
        self.buses = {}                  # name -> (msb, lsb)
        self.cells = []
        self.assigns = []                # (target bit, source bit)


def expand(name, buses):
    if name in buses:
        msb, lsb = buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: file ends inside a statement")
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}: expected '{expected}' and found '{token}' (token {self.index})")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ParseError(f"{self.path}: expected a number and found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def bits(self, module):
        token = self.take()
        if token == "{":
            found = []
            while True:
                found.extend(self.bits(module))
                if self.take() == "}":
                    return found
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const.x"] * int(size)
            number = int(digits, base)
            return [f"const.{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
        if not re.match(r"^[A-Za-z_\S]", token) or token in "()[]{},.;:=":
            raise ParseError(f"{self.path}: expected a net and found '{token}'")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return expand(token, module.buses)


def read_netlist(path, wanted=None):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        tokens = tokenize(stream.read(), path)
    reader = Reader(tokens, path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.port_names.append(token)
        reader.take(")")
        reader.take(";")
        keep = wanted is None or module.name in wanted
        while True:
            token = reader.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = reader.range()
                while True:
                    name = reader.take()
                    if span:
                        module.buses[name] = span
                    if token != "wire":
                        for bit in expand(name, module.buses):
                            module.ports[bit] = token
                    if reader.take() == ";":
                        break
                continue
            if token == "assign":
                targets = reader.bits(module)
                reader.take("=")
                sources = reader.bits(module)
                reader.take(";")
                if len(targets) != len(sources):
                    raise ParseError(f"{path}: assign of {len(sources)} bits to {len(targets)} in {module.name}")
                module.assigns.extend(zip(targets, sources))
                continue
            master = token
            name = reader.take()
            reader.take("(")
            cell = Cell(name, master)
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                nets = [] if reader.peek() == ")" else reader.bits(module)
                reader.take(")")
                if len(nets) == 1:
                    cell.pins[pin] = nets[0]
                elif not nets:
                    cell.pins[pin] = None
                else:
                    for offset, net in enumerate(nets):
                        cell.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if keep:
                module.cells.append(cell)
        modules[module.name] = module
    return modules


def pin_direction(view, pin):
    base = pin.split("[")[0]
    direction = view.directions.get(pin) or view.directions.get(base)
    if direction is None:
        raise ParseError(f"cell {view.name} has no pin {pin} in the Liberty files")
    return direction


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, liberty):
        self.module = module
        self.liberty = liberty
        self.driver = {}                 # net -> (cell index or port name, pin)
        self.loads = {}                  # net -> [(cell index or port name, pin)]
        alias = {}
        for target, source in module.assigns:
            alias[target] = source

        def resolve(net):
            seen = 0
            while net in alias:
                net = alias[net]
                seen += 1
                if seen > 100:
                    raise ParseError(f"assign loop at {net} in {module.name}")
            return net

        self.resolve = resolve
        for bit, direction in module.ports.items():
            net = resolve(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            elif direction == "output":
                self.loads.setdefault(net, []).append(("port", bit))
            else:
                raise ParseError(f"port {bit} of {module.name} is {direction}")
        for index, cell in enumerate(module.cells):
            view = liberty.get(cell.master)
            if view is None:
                raise ParseError(f"no Liberty cell {cell.master} for {cell.name}")
            for pin, net in cell.pins.items():
                if net is None:
                    continue
                net = resolve(net)
                cell.pins[pin] = net
                direction = pin_direction(view, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ParseError(f"net {net} has two drivers in {module.name}")
                    self.driver[net] = (index, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))
                else:
                    raise ParseError(f"pin {pin} of {cell.master} is {direction}")
