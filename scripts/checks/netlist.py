# Flat netlist reader
import gzip
import re

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DEF_NAME_ESCAPE = re.compile(r"\\(.)")


class NetlistError(Exception):
    pass


class Netlist:
    """Instances and nets of one flat module, with every name unescaped."""

    def __init__(self):
        self.top = None
        self.instances = {}
        self.ports = {}
        self.nets = {}

    def connect(self, instance, pin, net):
        self.instances[instance][1][pin] = net
        self.nets.setdefault(net, []).append((instance, pin))

    def connect_port(self, port, net):
        self.nets.setdefault(net, []).append((None, port))


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_pins(paths):
    """Return {macro: {pin: 'INPUT' | 'OUTPUT' | 'INOUT'}} from LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    macros[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def read_netlist(path, top=None):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path)
    return read_verilog(path, top)


def read_def(path):
    """Components, pins and signal nets of a DEF file."""
    netlist = Netlist()
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    netlist.top = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            entry = [DEF_NAME_ESCAPE.sub(r"\1", word) for word in statement]
            statement = []
            if entry[0] != "-":
                continue
            if section == "COMPONENTS":
                netlist.instances[entry[1]] = (entry[2], {})
            elif section == "PINS":
                direction = "INPUT"
                if "DIRECTION" in entry:
                    direction = entry[entry.index("DIRECTION") + 1]
                netlist.ports[entry[1]] = direction
                if "NET" in entry:
                    netlist.connect_port(entry[1], entry[entry.index("NET") + 1])
            elif section == "NETS":
                net = entry[1]
                position = 2
                while position < len(entry) and entry[position] == "(":
                    instance = entry[position + 1]
                    pin = entry[position + 2]
                    if instance == "PIN":
                        pass
                    elif instance not in netlist.instances:
                        raise NetlistError(f"{path}: net {net} names unknown instance {instance}")
                    else:
                        netlist.connect(instance, pin, net)
                    position += 4
    if netlist.top is None or not netlist.instances:
        raise NetlistError(f"{path}: no design or no components")
    return netlist


class VerilogReader:
    """A structural Verilog module as instances of cells, bit-blasted."""

    def __init__(self, path, top):
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.top = top
        self.widths = {}
        self.aliases = {}

    def error(self, message):
        context = " ".join(self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.error(f"expected {expected}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            self.take()
            found = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", token)
            if not found:
                return ["1'b0" if token == "0" else "1'b1"]
            width = int(found.group(1))
            value = int(found.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[found.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def read(self):
        netlist = Netlist()
        found_top = False
        while self.peek() is not None:
            self.take("module")
            module = self.name()
            if self.top is None:
                self.top = module
            if module != self.top:
                self.skip_to("endmodule")
                continue
            found_top = True
            netlist.top = module
            self.skip_to(";")
            self.module_body(netlist)
        if not found_top:
            raise NetlistError(f"{self.path}: module {self.top} not found")
        self.resolve_aliases(netlist)
        return netlist

    def module_body(self, netlist):
        instances = []
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if span is not None:
                        self.widths[name] = span
                    if keyword in ("input", "output", "inout"):
                        for bit in self.bits_of(name):
                            netlist.ports[bit] = keyword.upper()
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif keyword in ("supply0", "supply1"):
                self.skip_to(";")
            else:
                master = keyword[1:] if keyword.startswith("\\") else keyword
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        token = self.take()
                        depth += {"(": 1, ")": -1}.get(token, 0)
                name = self.name()
                self.take("(")
                pins = []
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    pins.append((pin, bits))
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                instances.append((master, name, pins))
        self.instances = instances

    def resolve_aliases(self, netlist):
        def root(bit):
            seen = set()
            while bit in self.aliases and bit not in seen:
                seen.add(bit)
                bit = self.aliases[bit]
            return bit

        for master, name, pins in self.instances:
            netlist.instances[name] = (master, {})
            for pin, bits in pins:
                if len(bits) == 1:
                    netlist.connect(name, pin, root(bits[0]))
                    continue
                # Bus pins of macros, most significant bit first
                for index, bit in enumerate(reversed(bits)):
                    netlist.connect(name, f"{pin}[{index}]", root(bit))
        for port in netlist.ports:
            netlist.connect_port(port, root(port))


def read_verilog(path, top=None):
    return VerilogReader(path, top).read()
