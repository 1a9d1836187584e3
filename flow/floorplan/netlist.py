# -----------------------------------------------------------------------------
# netlist.py: structural Verilog reader for floorplanning
# -----------------------------------------------------------------------------
import re
from dataclasses import dataclass, field


@dataclass
class Port:
    name: str
    direction: str
    msb: int = 0
    lsb: int = 0
    scalar: bool = True
    order: int = 0

    def bits(self):
        if self.scalar:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{i}]" for i in range(self.msb, self.lsb + step, step)]


@dataclass
class Instance:
    name: str
    cell: str


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|\(|\)|;|,|\.|#|=|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_range(token):
    inner = token.strip("[]").split(":")
    if len(inner) != 2:
        raise ValueError(f"unreadable range {token}")
    return int(inner[0]), int(inner[1])


def read(path):
    with open(path) as handle:
        text = strip_comments(handle.read())

    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        module = parse_module(body)
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def parse_module(body):
    statements = body.split(";")
    header = statements[0]
    name = TOKEN.findall(header)[0]
    module = Module(name.lstrip("\\"))
    keywords = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg", "tri"}

    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue

        head = tokens[0]
        if head in ("input", "output", "inout"):
            rest = [t for t in tokens[1:] if t not in ("wire", "logic", "reg", "signed", ",")]
            msb = lsb = 0
            scalar = True
            if rest and rest[0].startswith("["):
                msb, lsb = parse_range(rest.pop(0))
                scalar = False
            for port_name in rest:
                port_name = port_name.lstrip("\\")
                module.ports[port_name] = Port(port_name, head, msb, lsb, scalar, len(module.ports))
            continue

        if head in keywords:
            continue

        # cell instance: CELL [#(...)] NAME ( ... )
        position = 1
        if position < len(tokens) and tokens[position] == "#":
            depth = 0
            position += 1
            while position < len(tokens):
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            module.instances.append(Instance(tokens[position].lstrip("\\"), head.lstrip("\\")))

    return module
