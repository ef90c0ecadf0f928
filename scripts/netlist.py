# ------------------------------------------------------------------
# netlist.py                  Reader for structural Verilog netlists
# ------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            if stream[position] == "module":
                module, position = read_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    for module in modules.values():
        expand_buses(module, modules)
    return modules


def read_module(stream, position):
    module = Module(stream[position])
    position = skip_to(stream, position, ";") + 1
    while stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            position = read_declaration(module, stream, position)
        elif word == "assign":
            end = skip_to(stream, position, ";")
            equal = stream.index("=", position)
            left = net_reference(stream[position + 1:equal])
            right = net_reference(stream[equal + 1:end])
            module.aliases.append((left, right))
            position = end + 1
        else:
            position = read_instance(module, stream, position)
    return module, position + 1


def skip_to(stream, position, token):
    while stream[position] != token:
        position += 1
    return position


def read_declaration(module, stream, position):
    kind = stream[position]
    end = skip_to(stream, position, ";")
    words = stream[position + 1:end]
    width = None
    if words and words[0] == "[":
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    for name in (word for word in words if word != ","):
        if width:
            module.ranges[name] = width
        if kind != "wire":
            module.ports[name] = kind
    return end + 1


def net_reference(words):
    if len(words) == 4 and words[1] == "[":
        return f"{words[0]}[{words[2]}]"
    if len(words) == 1:
        return words[0]
    raise ValueError(f"unsupported expression {' '.join(words)}")


def read_instance(module, stream, position):
    instance = Instance(stream[position], stream[position + 1])
    position += 2
    if stream[position] != "(":
        raise ValueError(f"unexpected {stream[position]} after instance {instance.name}")
    position += 1
    while stream[position] != ")":
        if stream[position] == ",":
            position += 1
            continue
        if stream[position] != ".":
            raise ValueError(f"unexpected {stream[position]} in instance {instance.name}")
        pin = stream[position + 1]
        depth = 0
        start = position + 3
        position = start
        while True:
            token = stream[position]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        instance.pins[pin] = stream[start:position]
        position += 1
    module.instances[instance.name] = instance
    return skip_to(stream, position, ";") + 1


def expand_buses(module, modules):
    """Turn each pin connection into a list of nets, most significant first."""
    for instance in module.instances.values():
        definition = modules.get(instance.cell)
        for pin, words in list(instance.pins.items()):
            if not words:
                instance.pins[pin] = []
                continue
            if words[0] == "{":
                parts = []
                current = []
                for word in words[1:-1]:
                    if word == ",":
                        parts.append(current)
                        current = []
                    else:
                        current.append(word)
                parts.append(current)
                nets = []
                for part in parts:
                    if len(part) == 1 and part[0] in module.ranges:
                        nets += module.bits(part[0])
                    else:
                        nets.append(net_reference(part))
                instance.pins[pin] = nets
            elif len(words) == 1 and words[0] in module.ranges:
                instance.pins[pin] = module.bits(words[0])
            else:
                instance.pins[pin] = [net_reference(words)]
            if definition and pin in definition.ranges:
                expected = len(definition.bits(pin))
                if len(instance.pins[pin]) != expected:
                    raise ValueError(f"{instance.name}.{pin} has {len(instance.pins[pin])} bits, not {expected}")


def pin_bits(instance, pin, modules):
    """Map PIN[i] names to nets for bus pins of hierarchical instances."""
    definition = modules.get(instance.cell)
    nets = instance.pins.get(pin, [])
    if definition and pin in definition.ranges:
        return dict(zip(definition.bits(pin), nets))
    return {pin: nets[0]} if nets else {}
