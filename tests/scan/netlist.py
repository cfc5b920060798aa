# Structural Verilog reader

import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")
TYPES = {"wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1", "var"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand_range(name, self.ranges.get(name))


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def expand_range(name, bounds):
    if bounds is None:
        return [(name, None)]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("'const", b.replace("?", "z")) for b in bits]


class Tokens:
    def __init__(self, text, path):
        text = COMMENT.sub(lambda m: m.group(1) or " ", text)
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                self.items.append(("id", escaped[1:]))
            elif word is not None:
                self.items.append(("id", word))
            elif constant is not None:
                self.items.append(("const", constant))
            elif number is not None:
                self.items.append(("num", number))
            elif symbol is not None:
                self.items.append(("sym", symbol))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{text}' at token {self.position}")
        return text


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take()
    msb = int(tokens.take()[1])
    tokens.expect(":")
    lsb = int(tokens.take()[1])
    tokens.expect("]")
    return msb, lsb


def read_expression(tokens, module):
    kind, text = tokens.take()
    if text == "{":
        bits = []
        if tokens.peek()[0] == "num" and tokens.peek(1)[1] == "{":
            count = int(tokens.take()[1])
            tokens.take()
            inner = []
            while True:
                inner.extend(read_expression(tokens, module))
                if tokens.take()[1] == "}":
                    break
            tokens.expect("}")
            return inner * count
        while True:
            bits.extend(read_expression(tokens, module))
            separator = tokens.take()[1]
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"{tokens.path}: bad concatenation in {module.name}")
    if kind == "const":
        return constant_bits(text)
    if kind == "num":
        return constant_bits(f"32'd{text}")
    if kind != "id":
        raise NetlistError(f"{tokens.path}: unexpected '{text}' in an expression of {module.name}")
    if tokens.peek()[1] == "[":
        tokens.take()
        first = int(tokens.take()[1])
        if tokens.peek()[1] == ":":
            tokens.take()
            second = int(tokens.take()[1])
            tokens.expect("]")
            return expand_range(text, (first, second))
        tokens.expect("]")
        return [(text, first)]
    return expand_range(text, module.ranges.get(text))


def read_declaration(tokens, module, direction):
    while tokens.peek()[1] in TYPES:
        tokens.take()
    bounds = read_range(tokens)
    while True:
        kind, name = tokens.take()
        if kind != "id":
            raise NetlistError(f"{tokens.path}: bad declaration in {module.name}")
        if bounds is not None:
            module.ranges[name] = bounds
        if direction:
            module.ports[name] = direction
        separator = tokens.take()[1]
        if separator == ";":
            return
        if separator != ",":
            raise NetlistError(f"{tokens.path}: bad declaration of {name} in {module.name}")


def read_instance(tokens, module, cell):
    if tokens.peek()[1] == "#":
        tokens.take()
        depth = 0
        while True:
            text = tokens.take()[1]
            depth += text == "("
            depth -= text == ")"
            if depth == 0:
                break
    kind, name = tokens.take()
    tokens.expect("(")
    pins = {}
    while tokens.peek()[1] != ")":
        tokens.expect(".")
        pin = tokens.take()[1]
        tokens.expect("(")
        if tokens.peek()[1] == ")":
            bits = []
        else:
            bits = read_expression(tokens, module)
        tokens.expect(")")
        pins[pin] = bits
        if tokens.peek()[1] == ",":
            tokens.take()
    tokens.expect(")")
    tokens.expect(";")
    module.instances.append(Instance(name, cell, pins))


def read_module(tokens):
    module = Module(tokens.take()[1])
    if tokens.peek()[1] == "(":
        tokens.take()
        direction = None
        bounds = None
        while tokens.peek()[1] != ")":
            kind, text = tokens.take()
            if text in DIRECTIONS:
                direction = text
                while tokens.peek()[1] in TYPES:
                    tokens.take()
                bounds = read_range(tokens)
                continue
            if kind == "id":
                module.port_order.append(text)
                if direction:
                    module.ports[text] = direction
                if bounds is not None:
                    module.ranges[text] = bounds
        tokens.take()
    tokens.expect(";")
    while True:
        kind, text = tokens.peek()
        if kind == "end":
            raise NetlistError(f"{tokens.path}: module {module.name} has no endmodule")
        tokens.take()
        if text == "endmodule":
            return module
        if text in DIRECTIONS:
            read_declaration(tokens, module, text)
        elif text in TYPES:
            read_declaration(tokens, module, None)
        elif text == "assign":
            left = read_expression(tokens, module)
            tokens.expect("=")
            right = read_expression(tokens, module)
            tokens.expect(";")
            if len(left) != len(right):
                raise NetlistError(f"{tokens.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
        elif kind == "id":
            read_instance(tokens, module, text)
        else:
            raise NetlistError(f"{tokens.path}: unexpected '{text}' in module {module.name}")


def read_netlist(path):
    with open(path) as handle:
        tokens = Tokens(handle.read(), path)
    modules = {}
    while tokens.peek()[0] != "end":
        kind, text = tokens.take()
        if text == "module":
            module = read_module(tokens)
            modules[module.name] = module
        else:
            raise NetlistError(f"{path}: unexpected '{text}' outside a module")
    return modules


# Cell models: ports, directions and a one-gate function where there is one
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", re.S | re.M)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic|signed)\s+)*(\[[^\]]*\])?"
                        r"\s*((?:(?!\b(?:input|output|inout)\b)[^;()])*)")
MODEL_PARAMETER = re.compile(r"\bparameter\s+(?:integer\s+|int\s+)?(\w+)\s*=\s*(\d+)\s*[;,)]")
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
MODEL_GATE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)


class CellModel:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.gate = None

    def pin_index(self, pin, position):
        bounds = self.ranges.get(pin)
        if bounds is None:
            return None
        msb, lsb = bounds
        return msb - position if msb >= lsb else msb + position


# Evaluate a port bound made of numbers, parameters, + and -
def evaluate(text, parameters, name):
    total = 0
    for sign, term in re.findall(r"([+-]?)\s*(\w+)", text.replace(" ", "")):
        value = int(term) if term.isdigit() else parameters.get(term)
        if value is None:
            raise NetlistError(f"model {name}: port bound {text} not understood")
        total += -value if sign == "-" else value
    return total


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(lambda m: m.group(1) or " ", handle.read())
        for match in MODEL_MODULE.finditer(text):
            model = CellModel(match.group(1))
            body = match.group(2)
            parameters = {name: int(value) for name, value in MODEL_PARAMETER.findall(body)}
            for port in MODEL_PORT.finditer(body):
                direction, bounds, names = port.groups()
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name in {"wire", "reg", "logic", "signed", "input", "output", "inout"}:
                        continue
                    model.directions[name] = direction
                    if bounds:
                        msb, lsb = (evaluate(part, parameters, model.name) for part in bounds[1:-1].split(":"))
                        model.ranges[name] = (msb, lsb)
            function = SPECIFY.sub(" ", body)
            gates = MODEL_GATE.findall(function)
            primitives = re.findall(r"^\s*(?:and|or|nand|nor|xor|xnor|buf|not|altos_\w+|bufif\d|notif\d)\s*\(", function, re.M)
            inputs = [p for p, d in model.directions.items() if d == "input"]
            outputs = [p for p, d in model.directions.items() if d == "output"]
            if len(gates) == 1 and len(primitives) == 1 and len(inputs) == 1 and len(outputs) == 1:
                kind, output, source = gates[0]
                if output == outputs[0] and source == inputs[0]:
                    model.gate = kind
            models[model.name] = model
    return models


def module_model(module):
    model = CellModel(module.name)
    for name, direction in module.ports.items():
        model.directions[name] = direction
        if name in module.ranges:
            model.ranges[name] = module.ranges[name]
    return model


# Write the kit models of the cells named, each derived cell from the model
# of its source cell under its own name, and return the cells written
def write_models(cells, derived, model_paths, path, title):
    texts = {}
    primitives = {}
    for source in model_paths:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.S | re.M):
            texts.setdefault(match.group(1), (match.group(0), source))
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    written = []
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for cell in cells:
            source = derived.get(cell, cell)
            if source not in texts:
                continue
            text, origin = texts[source]
            if source != cell:
                text = re.sub(rf"\bmodule\s+{source}\b", f"module {cell}", text, count=1)
            out.write(f"\n// {cell} from {origin.rsplit('/', 1)[-1]}\n{text}\n")
            written.append(cell)
        out.write("`endcelldefine\n")
        for name, text in sorted(primitives.items()):
            out.write(f"\n{text}\n")
    return set(written)
