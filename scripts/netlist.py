import os
import re

TOKEN = re.compile(
    r"\\\S+"
    r"|/\*.*?\*/"
    r"|//[^\n]*"
    r"|\"[^\"]*\""
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S",
    re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


def plain_name(name):
    # escaped identifiers lose the backslash, and '/' and '.' both separate hierarchy
    return name.lstrip("\\").replace("/", ".")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        yield token


def statements_of(tokens):
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise NetlistError(f"unterminated statement before endmodule: {' '.join(current[:8])}")
            yield ["endmodule"]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"text after the last statement: {' '.join(current[:8])}")


def split_top_level(tokens, separator=","):
    parts = []
    depth = 0
    current = []
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    if current:
        parts.append(current)
    return parts


def read_declaration(module, statement):
    kind = statement[0]
    rest = statement[1:]
    while rest and rest[0] in ("wire", "reg", "logic", "signed"):
        rest = rest[1:]
    width = 1
    if rest and rest[0] == "[":
        close = rest.index("]")
        bounds = "".join(rest[1:close]).split(":")
        if len(bounds) != 2 or not all(re.fullmatch(r"-?\d+", b) for b in bounds):
            raise NetlistError(f"unparsed range in: {' '.join(statement[:8])}")
        width = abs(int(bounds[0]) - int(bounds[1])) + 1
        rest = rest[close + 1:]
    for part in split_top_level(rest):
        if len(part) != 1:
            raise NetlistError(f"unparsed declaration: {' '.join(statement[:8])}")
        name = part[0]
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        module.widths.setdefault(name, width)


def read_instance(module, statement):
    cell = statement[0]
    k = 1
    if statement[k] == "#":
        depth = 0
        k += 1
        while True:
            if statement[k] == "(":
                depth += 1
            elif statement[k] == ")":
                depth -= 1
                if depth == 0:
                    k += 1
                    break
            k += 1
    name = statement[k]
    if statement[k + 1] != "(" or statement[-1] != ")":
        raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
    pins = {}
    for part in split_top_level(statement[k + 2:-1]):
        if len(part) < 3 or part[0] != "." or part[2] != "(" or part[-1] != ")":
            raise NetlistError(f"unparsed connection of {name}: {' '.join(part[:8])}")
        pins[part[1]] = "".join(part[3:-1])
    module.instances.append(Instance(cell, name, pins))


def read(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in statements_of(tokens_of(text)):
        if not statement:
            continue
        word = statement[0]
        if word == "module":
            if module is not None:
                raise NetlistError(f"module {statement[1]} begins inside module {module.name}")
            module = Module(statement[1])
            if len(statement) > 2:
                if statement[2] != "(" or statement[-1] != ")":
                    raise NetlistError(f"unparsed header of module {statement[1]}")
                for part in split_top_level(statement[3:-1]):
                    if part[0] in DECLARATIONS:
                        read_declaration(module, part)
                        module.ports.append(part[-1])
                    elif len(part) == 1:
                        module.ports.append(part[0])
                    else:
                        raise NetlistError(f"unparsed port of module {module.name}: {' '.join(part)}")
            continue
        if module is None:
            if word == "`timescale" or word == "`":
                continue
            raise NetlistError(f"statement outside a module: {' '.join(statement[:8])}")
        if word == "endmodule":
            modules[module.name] = module
            module = None
        elif word in DECLARATIONS:
            read_declaration(module, statement)
        elif word == "assign":
            parts = split_top_level(statement[1:], "=")
            if len(parts) != 2:
                raise NetlistError(f"unparsed assignment: {' '.join(statement[:8])}")
            module.assigns.append(("".join(parts[0]), "".join(parts[1])))
        elif re.fullmatch(r"[A-Za-z_\\][^\s]*", word) and len(statement) >= 4:
            read_instance(module, statement)
        else:
            raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def top_module(path, top):
    modules = read(path)
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    for instance in modules[top].instances:
        if instance.cell in modules:
            raise NetlistError(f"{path} is hierarchical ({instance.name} is a {instance.cell}); a flat netlist is read")
    return modules[top]
