import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
CONSTANT = re.compile(r"(\d*)'[bBoOdDhH]")


class ParseError(Exception):
    pass


class Netlist:
    """The first module of a flat structural netlist: ports, wires, instances and assigns, one bit a name."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.wires = set()
        self.buses = {}
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    # TOKENS
    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: ends inside module {self.name}")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 4])
            raise ParseError(f"{self.path}: expected '{expected}', read '{token}' near: {context}")
        self.position += 1
        return token

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    # MODULE
    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.name = self.plain(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            elif word in ("supply0", "supply1", "tri"):
                self.declaration("wire")
            else:
                self.instance(self.plain(word))

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def declaration(self, kind):
        bits = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.plain(self.take())
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if bits is not None:
                self.buses[name] = bits
            for bit_name in names:
                if kind == "wire":
                    self.wires.add(bit_name)
                else:
                    self.ports[bit_name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"{self.path}: unexpected '{separator}' in a {kind} declaration")

    # EXPRESSIONS
    # A connection expands to its bits, most significant first, with None
    # for a constant bit.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"{self.path}: unexpected '{separator}' in a concatenation")
        if token == ")":
            return []
        self.take()
        constant = CONSTANT.match(token)
        if constant:
            return [None] * int(constant.group(1) or 1)
        if token.isdigit():
            return [None]
        name = self.plain(token)
        if not token.startswith("\\") and self.position < len(self.tokens) and self.peek() == "[":
            start = self.position
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.position = start
                return [f"{name}[{bit}]" for bit in self.range()]
            self.take("]")
            return [f"{name}[{high}]"]
        if not token.startswith("\\") and name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def instance(self, cell):
        if self.peek() == "#":
            raise ParseError(f"{self.path}: parameters on an instance of {cell}")
        name = self.plain(self.take())
        if name in self.instances:
            raise ParseError(f"{self.path}: instance {name} declared twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.plain(self.take())
            self.take("(")
            pins[pin] = tuple(self.expression())
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    # CONNECTIVITY
    def nets(self):
        """Each net, as the set of names that assigns join, with its number of pins (instance pin bits and port bits)."""
        parent = {}

        def root(name):
            parent.setdefault(name, name)
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for left, right in self.assigns:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        pins = {}
        for name in list(self.wires) + list(self.ports):
            pins.setdefault(root(name), 0)
        for name in self.ports:
            pins[root(name)] += 1
        for cell, connections in self.instances.values():
            for bits in connections.values():
                for bit in bits:
                    if bit is not None:
                        key = root(bit)
                        pins[key] = pins.get(key, 0) + 1
        members = {}
        for name in set(parent) | set(pins):
            members.setdefault(root(name), set()).add(name)
        return {key: (members.get(key, {key}), count) for key, count in pins.items()}
