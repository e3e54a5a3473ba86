"""Structural Verilog netlists from Yosys and OpenROAD, read bit by bit, with
the combinational cone of every net numbered by its structure and valued by
simulation, down to register outputs, macro outputs, ports and constants.
eco_patch.py compares two such netlists."""

import re
import sys

# CELL PINS
# Directions come from the LEF files of the cells and macros.


def lef_pin_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def escaped(token):
    """A name as the database keeps it: brackets inside an escaped
    identifier are escaped, those of a bit select are not."""
    if token.startswith("\\"):
        name = token[1:].replace("\\[", "[").replace("\\]", "]")
        return name.replace("[", "\\[").replace("]", "\\]")
    return token


def constant_bits(literal):
    width, rest = literal.split("'")
    width = int(width)
    base, digits = rest[0], rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower().replace("z", "x") for b in bits]


class Netlist:
    def __init__(self, path):
        self.ranges = {}        # wire -> (msb, lsb)
        self.inputs = []        # port bits
        self.outputs = []
        self.cells = {}         # instance -> (master, {pin: [bits msb first]})
        self.alias = {}
        self._read(path)

    def _bits_of(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, toks, i):
        # a primary, a bit or part select, or a concatenation
        if toks[i] == "{":
            bits = []
            i += 1
            while toks[i] != "}":
                part, i = self._expression(toks, i)
                bits += part
                if toks[i] == ",":
                    i += 1
            return bits, i + 1
        token = toks[i]
        if "'" in token:
            return constant_bits(token), i + 1
        name = escaped(token)
        i += 1
        if i < len(toks) and toks[i] == "[":
            msb = int(toks[i + 1])
            if toks[i + 2] == ":":
                lsb = int(toks[i + 3])
                return self._bits_of(name, (msb, lsb)), i + 5
            return self._bits_of(name, (msb, msb)), i + 3
        return self._bits_of(name), i

    def _read(self, path):
        toks = tokens(open(path).read())
        i = toks.index(";") + 1
        while i < len(toks):
            token = toks[i]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                j = i + 1
                select = None
                if toks[j] == "[":
                    select = (int(toks[j + 1]), int(toks[j + 3]))
                    j += 5
                names = []
                while toks[j] != ";":
                    if toks[j] != ",":
                        names.append(escaped(toks[j]))
                    j += 1
                for name in names:
                    self.ranges[name] = select
                    if token == "input":
                        self.inputs += self._bits_of(name)
                    elif token == "output":
                        self.outputs += self._bits_of(name)
                i = j + 1
            elif token == "assign":
                left, j = self._expression(toks, i + 1)
                assert toks[j] == "=", toks[i:j + 3]
                right, j = self._expression(toks, j + 1)
                assert toks[j] == ";"
                assert len(left) == len(right), toks[i:j]
                for a, b in zip(left, right):
                    self.alias[a] = b
                i = j + 1
            else:
                master = token
                name = escaped(toks[i + 1])
                j = i + 2
                assert toks[j] == "(", (master, name, toks[j])
                j += 1
                pins = {}
                while toks[j] != ")":
                    if toks[j] == ",":
                        j += 1
                        continue
                    assert toks[j] == ".", toks[j:j + 4]
                    pin = toks[j + 1]
                    assert toks[j + 2] == "("
                    if toks[j + 3] == ")":
                        bits, j = [], j + 4
                    else:
                        bits, j = self._expression(toks, j + 3)
                        assert toks[j] == ")", (name, pin, toks[j])
                        j += 1
                    pins[pin] = bits
                assert toks[j + 1] == ";"
                self.cells[name] = (master, pins)
                i = j + 2

    def rename(self, names):
        # A cell that holds a name given to a register moves aside.
        taken = set(names.values())
        cells = {}
        for name, cell in self.cells.items():
            if name in names:
                cells[names[name]] = cell
            elif name in taken:
                cells[name + "_moved"] = cell
            else:
                cells[name] = cell
        self.cells = cells

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            assert seen < 1000, bit
        return bit


# CONES
class Cones:
    """Drivers, loads and structural hashes of one netlist's nets."""

    BOUNDARY = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_tie")

    def __init__(self, netlist, directions, table, anonymous=()):
        self.anonymous = set(anonymous)  # registers that hash alike, for matching them
        self.netlist = netlist
        self.directions = directions
        self.table = table      # shared between netlists: key -> number
        self.driver = {}        # bit -> (instance, pin, index)
        self.loads = {}         # bit -> [(instance, pin, index)]
        for name, (master, pins) in netlist.cells.items():
            for pin, bits in pins.items():
                direction = self.pin_direction(master, pin)
                for index, bit in enumerate(bits):
                    bit = netlist.resolve(bit)
                    if direction == "OUTPUT":
                        assert bit not in self.driver, (bit, name, self.driver.get(bit))
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.memo = {}

    def pin_direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise KeyError("no LEF for %s" % master)
        if pin in pins:
            return pins[pin]
        for name, direction in pins.items():
            if base_pin(name) == pin:
                return direction
        raise KeyError("%s has no pin %s" % (master, pin))

    def is_boundary(self, master):
        return master.startswith(self.BOUNDARY) or not master.startswith("sg13g2_")

    def pin_bit(self, name, pin, index):
        bits = self.netlist.cells[name][1][pin]
        return self.netlist.resolve(bits[index])

    def key(self, bit):
        """Number of the net's structure, equal between netlists for equal cones."""
        bit = self.netlist.resolve(bit)
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = []
            item = None
            if top.startswith("1'b"):
                item = ("const", top)
            elif top not in self.driver:
                item = ("port", top) if top in self.netlist.inputs else ("undriven", top)
            else:
                name, pin, index = self.driver[top]
                master, pins = self.netlist.cells[name]
                if master.startswith("sg13g2_tie"):
                    item = ("const", "1'b1" if "hi" in master else "1'b0")
                elif self.is_boundary(master):
                    if name in self.anonymous:
                        item = ("out", "anonymous", master.replace("_sdf", "_df"), pin, index)
                    else:
                        item = ("out", name, pin, index)
                else:
                    inputs = []
                    for input_pin in sorted(pins):
                        if self.pin_direction(master, input_pin) == "OUTPUT":
                            continue
                        for i, input_bit in enumerate(pins[input_pin]):
                            input_bit = self.netlist.resolve(input_bit)
                            if input_bit not in self.memo:
                                pending.append(input_bit)
                            inputs.append((input_pin, i, input_bit))
                    if not pending:
                        function = re.sub(r"_\d+$", "", master)
                        item = ("gate", function, pin,
                                tuple((p, i, self.memo[b]) for p, i, b in inputs))
            if pending:
                stack += pending
                continue
            number = self.table.setdefault(item, len(self.table))
            self.memo[top] = number
            stack.pop()
        return self.memo[bit]

    def support(self, bit):
        """The leaves that a net's cone reads: register and macro outputs
        and ports, constants and tie cells left out."""
        found = set()
        stack = [self.netlist.resolve(bit)]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or top.startswith("1'b"):
                continue
            seen.add(top)
            if top not in self.driver:
                found.add(("port", top))
                continue
            name, pin, index = self.driver[top]
            master, pins = self.netlist.cells[name]
            if master.startswith("sg13g2_tie"):
                continue
            if self.is_boundary(master):
                found.add(("out", name, pin, index))
                continue
            for input_pin, bits in pins.items():
                if self.pin_direction(master, input_pin) != "OUTPUT":
                    stack += [self.netlist.resolve(b) for b in bits]
        return found

    def endpoints(self):
        """Every input pin of a boundary cell, and every output port bit."""
        points = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not self.is_boundary(master):
                continue
            for pin, bits in pins.items():
                if self.pin_direction(master, pin) == "OUTPUT":
                    continue
                for index, bit in enumerate(bits):
                    points[(name, pin, index)] = self.netlist.resolve(bit)
        for bit in self.netlist.outputs:
            points[("port", bit, 0)] = self.netlist.resolve(bit)
        return points


# FUNCTIONS
def liberty_functions(path):
    """Output pin functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                text = match.group(1)
                if "IQ" in text or "int_" in text:
                    continue
                text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell, {})[pin] = text
    return functions


class Signatures:
    """Values of every net over random leaf values, equal for equal functions."""

    def __init__(self, cones, functions, width=8192):
        self.cones = cones
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, identity):
        # Quarters of the patterns hold a leaf at 1 with probability 1/2,
        # 7/8, 1/8 and 1/2 again, so that wide ANDs and ORs are exercised.
        import hashlib
        import random
        seed = int(hashlib.sha256(repr(identity).encode()).hexdigest(), 16)
        source = random.Random(seed)
        quarter = self.width // 4
        words = [source.getrandbits(quarter) for _ in range(7)]
        value = words[0]
        value |= (words[1] | words[2] | words[3]) << quarter
        value |= (words[4] & words[5] & words[6]) << (2 * quarter)
        value |= source.getrandbits(quarter) << (3 * quarter)
        return value

    def informative(self, value):
        """A signature that few patterns tell from a constant proves nothing."""
        ones = bin(value).count("1")
        return 64 <= ones <= self.width - 64

    def value(self, bit):
        netlist = self.cones.netlist
        bit = netlist.resolve(bit)
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = []
            result = None
            if top.startswith("1'b"):
                result = self.mask if top == "1'b1" else 0
            elif top not in self.cones.driver:
                result = self.leaf(("port", top))
            else:
                name, pin, index = self.cones.driver[top]
                master, pins = netlist.cells[name]
                if master.startswith("sg13g2_tie"):
                    result = self.mask if "hi" in master else 0
                elif self.cones.is_boundary(master):
                    if name in self.cones.anonymous:
                        result = self.leaf(("out", "anonymous", master.replace("_sdf", "_df"), pin, index))
                    else:
                        result = self.leaf(("out", name, pin, index))
                else:
                    inputs = {}
                    for input_pin, bits in pins.items():
                        if self.cones.pin_direction(master, input_pin) == "OUTPUT":
                            continue
                        input_bit = netlist.resolve(bits[0])
                        if input_bit not in self.memo:
                            pending.append(input_bit)
                        inputs[input_pin] = input_bit
                    if not pending:
                        expression = self.functions[master][pin]
                        values = {p: self.memo[b] for p, b in inputs.items()}
                        result = eval(expression, {}, values) & self.mask
            if pending:
                stack += pending
                continue
            self.memo[top] = result
            stack.pop()
        return self.memo[bit]
