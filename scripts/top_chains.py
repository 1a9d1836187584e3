#!/usr/bin/env python3
#------------------------------------------------------------------------------
# top_chains.py
# Scan chains at the top's ports, traced through both netlists
#------------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

from kit_cells import KIT_CELLS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("chain", "scan_in", "scan_out", "clock", "length", "inverted", "through", "top_flops",
           "top_inverters", "top_buffers")
STEP_LIMIT = 100000

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},.#=;]")
CONSTANT = re.compile(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DIRECTION = re.compile(r"\b(input|output|inout)\b\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
                       r"([^;)]*?)(?=;|\)|\b(?:input|output|inout)\b)")
MODULE_TEXT = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule\b", re.M | re.S)


def fail(text):
    print(f"top_chains: FAIL: {text}")
    sys.exit(1)


#==============================================================================
# Netlist reader
#==============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"module {self.module.name}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def expression(self):
        """Bits of one expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        constant = CONSTANT.match(token)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
            if re.search(r"[xXzZ]", digits):
                return ["constx"] * width
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"const{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = identifier(token)
        if self.peek() != "[":
            return self.module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def declare(module, tokens):
    kind = tokens[0]
    rest = [token for token in tokens[1:] if token not in ("wire", "logic", "reg", "signed")]
    span = None
    if rest and rest[0] == "[":
        span = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = identifier(token)
        if span:
            module.vectors[name] = span
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        text = strip_comments(source.read())
    modules = {}
    for name, body in MODULE_TEXT.findall(text):
        module = Module(identifier(name))
        statements = TOKEN.findall(body)
        start = statements.index(";") + 1

        # declarations first, since connections expand whole vectors
        groups = []
        current = []
        for token in statements[start:]:
            if token == ";":
                if current:
                    groups.append(current)
                current = []
            else:
                current.append(token)
        for tokens in groups:
            if tokens[0] in ("input", "output", "inout", "wire"):
                declare(module, tokens)

        for tokens in groups:
            head = tokens[0]
            if head in ("input", "output", "inout", "wire", "supply0", "supply1"):
                continue
            reader = Reader(tokens, module)
            if head == "assign":
                reader.take()
                left = reader.expression()
                reader.take("=")
                right = reader.expression()
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
                continue
            cell = identifier(reader.take())
            if reader.peek() == "#":
                fail(f"{path}: parameterized instance of {cell} is not read")
            instance = identifier(reader.take())
            reader.take("(")
            pins = {}
            while reader.peek() == ".":
                reader.take(".")
                pin = identifier(reader.take())
                reader.take("(")
                pins[pin] = reader.expression() if reader.peek() != ")" else []
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            module.instances[instance] = (cell, pins)
        modules[module.name] = module
    if not modules:
        fail(f"{path}: no module")
    return modules


#==============================================================================
# Cell pins
#==============================================================================

def output_pins(paths):
    """Output pin names of every module defined in the given files."""
    outputs = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as source:
            text = strip_comments(source.read())
        for name, body in MODULE_TEXT.findall(text):
            names = set()
            for direction, listing in DIRECTION.findall(body):
                for piece in listing.split(","):
                    words = piece.split()
                    if words and direction == "output":
                        names.add(words[-1])
            outputs[identifier(name)] = names
    return outputs


def cell_kind(cell, hardened):
    base = FLAVOUR.sub("", cell)
    if cell in hardened:
        return "partition"
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if re.match(r"^SDF", base):
        return "scan_flop"
    if re.match(r"^ICG", base):
        return "clock_gate"
    return "other"


#==============================================================================
# Tracing
#==============================================================================

class Connectivity:
    def __init__(self, module, outputs, hardened):
        self.module = module
        self.hardened = hardened
        self.drivers = {}
        for bit in module.port_bits("input"):
            self.add(bit, ("port", bit))
        for instance, (cell, pins) in module.instances.items():
            if cell in hardened:
                names = {name for name, kind in hardened[cell].ports.items() if kind == "output"}
            else:
                names = outputs.get(FLAVOUR.sub("_ASAP7_75t_R", cell), outputs.get(cell))
                if names is None:
                    continue
            for pin, bits in pins.items():
                if pin not in names:
                    continue
                vector = cell in hardened and pin in hardened[cell].vectors
                for offset, bit in enumerate(bits):
                    label = f"{pin}[{len(bits) - 1 - offset + self.pin_low(cell, pin)}]" if vector else pin
                    self.add(bit, ("pin", instance, label))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.add(target, ("assign", source))

    def pin_low(self, cell, pin):
        if cell in self.hardened and pin in self.hardened[cell].vectors:
            msb, lsb = self.hardened[cell].vectors[pin]
            return min(msb, lsb)
        return 0

    def add(self, bit, driver):
        if bit.startswith("const"):
            return
        if bit in self.drivers and self.drivers[bit] != driver:
            fail(f"{self.module.name}: net {bit} has two drivers, {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def pin_net(self, instance, pin):
        """Net on one bit of an instance pin, given as NAME or NAME[INDEX]."""
        cell, pins = self.module.instances[instance]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        bits = pins.get(name)
        if not bits:
            fail(f"{self.module.name}: {instance} ({cell}) has no connection on {name}")
        if index is None:
            return bits[0]
        offset = len(bits) - 1 - (index - self.pin_low(cell, name))
        if not 0 <= offset < len(bits):
            fail(f"{self.module.name}: {instance}.{pin} is outside its connection")
        return bits[offset]

    def driver(self, net):
        if net.startswith("const"):
            fail(f"{self.module.name}: the path reaches the constant {net[5:]}")
        found = self.drivers.get(net)
        if found is None:
            fail(f"{self.module.name}: net {net} has no driver")
        return found

    def clock_root(self, net):
        for _ in range(STEP_LIMIT):
            driver = self.driver(net)
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.module.instances[instance][0]
            kind = cell_kind(cell, self.hardened)
            if kind in ("buffer", "inverter"):
                net = self.pin_net(instance, "A")
            elif kind == "clock_gate":
                net = self.pin_net(instance, "CLK")
            else:
                fail(f"{self.module.name}: clock of the chain reaches {instance} ({cell}), no clock port")
        fail(f"{self.module.name}: clock trace ran past {STEP_LIMIT} steps")

    def trace(self, out_bit, chain_tables):
        """Path from a scan output port bit back to its scan input port bit."""
        path = {"scan_out": out_bit, "length": 0, "inverted": 0, "flops": [], "inverters": 0, "buffers": 0,
                "through": [], "clocks": set(), "behind": 0}
        net = out_bit
        for _ in range(STEP_LIMIT):
            driver = self.driver(net)
            if driver[0] == "port":
                path["scan_in"] = driver[1]
                path["flops"].reverse()
                path["through"].reverse()
                return path
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.module.instances[instance][0]
            kind = cell_kind(cell, self.hardened)
            if kind == "buffer":
                path["buffers"] += 1
                net = self.pin_net(instance, "A")
            elif kind == "inverter":
                path["inverted"] ^= 1
                path["inverters"] += 1
                net = self.pin_net(instance, "A")
            elif kind == "scan_flop":
                if pin not in ("QN", "Q"):
                    fail(f"{self.module.name}: chain leaves {instance} ({cell}) on {pin}")
                path["length"] += 1
                path["inverted"] ^= pin == "QN"
                path["flops"].append(instance)
                path["clocks"].add(self.clock_root(self.pin_net(instance, "CLK")))
                net = self.pin_net(instance, "SI")
            elif kind == "partition":
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                chains = chain_tables.get(cell)
                if not match or chains is None:
                    fail(f"{self.module.name}: the path reaches {instance} ({cell}) on {pin}")
                index = int(match.group(1))
                chain = next((row for row in chains if row["scan_out"] == f"scan_out[{index}]"), None)
                if chain is None:
                    fail(f"{self.module.name}: the chain file of {cell} has no chain on scan_out[{index}]")
                path["length"] += chain["length"]
                path["inverted"] ^= chain["inverted"]
                path["behind"] = len(path["flops"])
                path["through"].append((instance, chain))
                path["clocks"].add(self.clock_root(self.pin_net(instance, chain["clock"])))
                net = self.pin_net(instance, chain["scan_in"])
            else:
                fail(f"{self.module.name}: the path from {out_bit} reaches {instance} ({cell}), "
                     f"which is no buffer, inverter, scan flop or partition")
        fail(f"{self.module.name}: trace from {out_bit} ran past {STEP_LIMIT} steps (a loop)")


#==============================================================================
# Chain files
#==============================================================================

def read_chain_file(path):
    with open(path, encoding="utf-8") as source:
        lines = [line.split() for line in source if line.strip()]
    if not lines or lines[0][0] != "#":
        fail(f"{path}: the first line must name the columns")
    columns = lines[0][1:]
    for name in ("chain", "scan_in", "scan_out", "clock", "length", "inverted"):
        if name not in columns:
            fail(f"{path}: no column {name}")
    rows = []
    for number, words in enumerate(lines[1:], 2):
        if words[0].startswith("#"):
            continue
        if len(words) < len(columns):
            fail(f"{path}:{number}: {len(words)} fields, {len(columns)} columns")
        row = dict(zip(columns, words))
        try:
            row["length"] = int(row["length"])
            row["inverted"] = int(row["inverted"])
        except ValueError:
            fail(f"{path}:{number}: length and inverted must be whole numbers")
        rows.append(row)
    if not rows:
        fail(f"{path}: no chains")
    return rows


def plain(name):
    return name.replace("\\", "")


def index_of(bit):
    match = re.match(r"^\w+\[(\d+)\]$", bit)
    return int(match.group(1)) if match else None


def check_against(level, traced, listed):
    """Differences between a traced chain and its row in a chain file."""
    problems = []
    if traced["scan_in"] != listed["scan_in"]:
        problems.append(f"starts at {traced['scan_in']}, the file says {listed['scan_in']}")
    if traced["length"] != listed["length"]:
        problems.append(f"has {traced['length']} flops, the file says {listed['length']}")
    if traced["inverted"] != listed["inverted"]:
        problems.append(f"inverted {traced['inverted']}, the file says {listed['inverted']}")
    if traced["flops"] and "first" in listed and plain(traced["flops"][0]) != plain(listed["first"]):
        problems.append(f"first flop {traced['flops'][0]}, the file says {plain(listed['first'])}")
    if traced["flops"] and "last" in listed and plain(traced["flops"][-1]) != plain(listed["last"]):
        problems.append(f"last flop {traced['flops'][-1]}, the file says {plain(listed['last'])}")
    return [f"{level} {listed['chain']} ({listed['scan_out']}) {text}" for text in problems]


def read_table(path):
    """The specification's chain table: chain, scan_out, clock, length and
    top_flops of every chain at the top's ports."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, encoding="utf-8") as source:
        lines = [line.split() for line in source if line.strip() and not line.startswith("##")]
    if not lines or lines[0][0] != "#":
        fail(f"{path}: the first line must name the columns")
    columns = lines[0][1:]
    for name in ("chain", "scan_out", "clock", "length", "top_flops"):
        if name not in columns:
            fail(f"{path}: no column {name}")
    table = {}
    for number, words in enumerate(lines[1:], 2):
        if len(words) != len(columns):
            fail(f"{path}:{number}: {len(words)} fields, {len(columns)} columns")
        row = dict(zip(columns, words))
        try:
            row["length"] = int(row["length"])
            row["top_flops"] = int(row["top_flops"])
        except ValueError:
            fail(f"{path}:{number}: length and top_flops must be whole numbers")
        if row["scan_out"] in table:
            fail(f"{path}:{number}: {row['scan_out']} listed twice")
        table[row["scan_out"]] = row
    if not table:
        fail(f"{path}: no chains")
    return table


def against_table(rows, table, path):
    """Differences between the traced chains and the specification's table."""
    problems = []
    traced = {row[2]: row for row in rows}
    for scan_out, row in traced.items():
        want = table.get(scan_out)
        if want is None:
            problems.append(f"{scan_out} is not in the chain table {path}")
            continue
        if row[3] != want["clock"]:
            problems.append(f"{scan_out} shifts on {row[3]}, the table says {want['clock']}")
        if int(row[4]) != want["length"]:
            problems.append(f"{scan_out} holds {row[4]} flops, the table says {want['length']}")
        if int(row[7]) != want["top_flops"]:
            problems.append(f"{scan_out} holds {row[7]} top flops, the table says {want['top_flops']}")
    for scan_out in table:
        if scan_out not in traced:
            problems.append(f"the chain table lists {scan_out}, which was not traced")
    return problems


#==============================================================================
# Main
#==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="tfo_top")
    parser.add_argument("--top-chains", required=True, help="chain file of the top's own stitch")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part", default="tfo_part")
    parser.add_argument("--part-chains", required=True, help="chain file of the partition's stitch")
    parser.add_argument("--kit-cells", default=KIT_CELLS)
    parser.add_argument("--expect", help="the specification's chain table, which every chain must match")
    parser.add_argument("--members", help="file for the top flops of every chain in shift order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.top_netlist, args.top_chains, args.part_netlist, args.part_chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    cell_files = sorted(glob.glob(os.path.join(args.kit_cells, "asap7sc7p5t_*_RVT_*.v")))
    if not cell_files:
        fail(f"no cell models in {args.kit_cells}")
    outputs = output_pins(cell_files + sorted(glob.glob(os.path.join(ROOT, "models/*.v"))))

    # partition chains, traced in its own netlist
    part_modules = read_netlist(args.part_netlist)
    if args.part not in part_modules:
        fail(f"{args.part_netlist} defines no module {args.part}")
    part = part_modules[args.part]
    part_chains = read_chain_file(args.part_chains)
    part_net = Connectivity(part, outputs, {})
    problems = []
    for row in part_chains:
        traced = part_net.trace(row["scan_out"], {})
        problems += check_against(args.part, traced, row)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"the chain file of {args.part} disagrees with its netlist")

    # top chains
    top_modules = read_netlist(args.top_netlist)
    if args.top not in top_modules:
        fail(f"{args.top_netlist} defines no module {args.top}")
    top = top_modules[args.top]
    top_chains = read_chain_file(args.top_chains)
    top_net = Connectivity(top, outputs, {args.part: part})
    partitions = sorted((name for name, (cell, _) in top.instances.items() if cell == args.part),
                        key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not partitions:
        fail(f"{args.top} has no instance of {args.part}")
    per_part = len(part_chains)
    scan_outs = [bit for bit in top.port_bits("output") if bit.startswith("scan_out")]
    if not scan_outs:
        fail(f"{args.top} has no scan_out port")

    rows = []
    used = {}
    members = {}
    for bit in sorted(scan_outs, key=index_of):
        traced = top_net.trace(bit, {args.part: part_chains})
        members[bit] = traced["flops"]
        number = index_of(bit)
        if traced["scan_in"] in used:
            problems.append(f"{bit} and {used[traced['scan_in']]} both start at {traced['scan_in']}")
        used[traced["scan_in"]] = bit
        if index_of(traced["scan_in"]) != number:
            problems.append(f"{bit} is fed from {traced['scan_in']}")
        if traced["length"] == 0:
            problems.append(f"{bit} holds no flop")
        if len(traced["clocks"]) != 1:
            problems.append(f"{bit} mixes clocks {sorted(traced['clocks'])}")
        if len(traced["through"]) > 1:
            problems.append(f"{bit} runs through {len(traced['through'])} partitions")
        if traced["through"]:
            instance, chain = traced["through"][0]
            want = partitions.index(instance) * per_part + index_of(chain["scan_out"])
            if want != number:
                problems.append(f"{bit} runs through {instance} {chain['chain']}, which belongs on port {want}")
            through = f"{instance}.{chain['chain']}"

            # Top flops may only follow the partition. One ahead of it would
            # put functional state on a partition input.
            ahead = len(traced["flops"]) - traced["behind"]
            if ahead:
                problems.append(f"{bit} has {ahead} top flops ahead of {instance}, first {traced['flops'][0]}")
            listed = next((row for row in top_chains if row["scan_out"] == bit), None)
            if listed is None and traced["flops"]:
                problems.append(f"{bit} has {len(traced['flops'])} top flops behind {instance} "
                                f"and no row in the top's chain file")
            elif listed is not None:
                start = f"{instance}/{chain['scan_out']}"
                segment = dict(traced, scan_in=start, length=len(traced["flops"]), inverted=listed["inverted"])
                problems += check_against(args.top, segment, listed)
        else:
            listed = next((row for row in top_chains if row["scan_out"] == bit), None)
            if listed is None:
                problems.append(f"{bit} holds top flops alone and is not in the top's chain file")
            else:
                problems += check_against(args.top, traced, listed)
            through = "top"
        rows.append([f"chain{number}", traced["scan_in"], bit, "/".join(sorted(traced["clocks"])),
                     str(traced["length"]), str(traced["inverted"]), through,
                     str(len(traced["flops"])), str(traced["inverters"]), str(traced["buffers"])])
    for listed in top_chains:
        if listed["scan_out"] not in scan_outs:
            problems.append(f"top chain file names {listed['scan_out']}, which is no port")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} disagreement(s) between the netlists and the chain files")

    # the specification's table
    if args.expect:
        problems += against_table(rows, read_table(args.expect), args.expect)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} difference(s) from the chain table {args.expect}")

    # members, in shift order
    if args.members:
        with open(args.members, "w", encoding="utf-8") as output:
            output.write(f"# Generated by scripts/top_chains.py from {os.path.abspath(args.top_netlist)}\n")
            output.write("# chain position instance\n")
            for bit in sorted(scan_outs, key=index_of):
                for position, flop in enumerate(members[bit]):
                    output.write(f"chain{index_of(bit)} {position} {plain(flop)}\n")

    # chain file
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(COLUMNS)]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as output:
        output.write("# " + "  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip() + "\n")
        output.write(f"# Generated by scripts/top_chains.py from {os.path.abspath(args.top_netlist)}, "
                     f"{os.path.abspath(args.part_netlist)} and their chain files\n")
        for row in rows:
            output.write("  " + "  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")
    total = sum(int(row[4]) for row in rows)
    longest = max(int(row[4]) for row in rows)
    checked = ", each as its table" if args.expect else ""
    print(f"top_chains: PASS: {len(rows)} chains of {args.top}, {total} flops, "
          f"{sum(row[6] != 'top' for row in rows)} through {len(partitions)} partitions, "
          f"longest {longest}{checked} ({args.out})")


if __name__ == "__main__":
    main()
