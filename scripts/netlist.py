import re

# The layout's netlists hold ports, wires, cell instances with named connections, and assign statements.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[{},]")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name: (direction, bits, width or None)
        self.instances = {}        # name: (cell, {pin: [net bits]})
        self.aliases = []          # (net, net) of assign statements

    def port_bits(self, name):
        direction, bits, width = self.ports[name]
        return bits


def expand(text, widths):
    """The net bits of a connection, most significant first, as write_verilog orders a concatenation."""
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0]
            digits = value[1:]
            if base == "h":
                digits = "".join(format(int(char, 16), "04b") if char not in "xzXZ" else char * 4 for char in digits)
            digits = digits.rjust(int(size), "0")[-int(size):]
            bits += ["1'b" + digit for digit in digits]
            continue
        name = clean(token)
        if name in widths and "[" not in name:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    widths = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        if statement.startswith("module"):
            match = re.match(r"module\s+(\\\S+|[\w$]+)", statement)
            module = Module(clean(match[1]))
            modules[module.name] = module
            widths = {}
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module: {statement[:60]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (clean(part) for part in names.split(",") if part.strip()):
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    width = (int(high), int(low)) if high is not None else None
                    bits = expand(name, widths) if high is not None else [name]
                    module.ports[name] = (kind, bits, width)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits, right_bits = expand(left, widths), expand(right, widths)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{path}: assign of {len(right_bits)} bits to {len(left_bits)}: {statement[:60]}")
            module.aliases += list(zip(left_bits, right_bits))
            continue
        instance = INSTANCE.match(statement)
        if instance is None or instance[1] in KEYWORDS:
            raise NetlistError(f"{path}: cannot read the statement {statement[:80]}")
        pins = {clean(pin): expand(net, widths) for pin, net in CONNECTION.findall(instance[3].strip())}
        module.instances[clean(instance[2])] = (clean(instance[1]), pins)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


class Connectivity:
    """Loads of each net bit, with the nets that assign statements join taken as one."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((name, pin, len(bits) - 1 - index))
        self.ports = {}
        for name, (direction, bits, width) in module.ports.items():
            for bit in bits:
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def pin_net(self, instance, pin, index=0):
        cell, pins = self.module.instances[instance]
        if pin not in pins:
            return None
        bits = pins[pin]
        return self.find(bits[len(bits) - 1 - index])
