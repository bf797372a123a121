#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized netlist of changed RTL.

Registers, SRAMs and ports keep their names from synthesis to layout, so both netlists share
their sources. Both are simulated on the same random source values, and every endpoint (register
or SRAM input, output port) whose function differs is a changed endpoint. Its cone in the new
netlist is copied into the routed one down to the first nets whose function the routed netlist
already has, and the gates left without a load afterwards are removed.

With --spares the patch changes metal alone. New registers go to free spare flops of their clock,
new logic is built from spare gates near the pins it joins, and no cell is added or removed.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

GROUP_BITS = 4096


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.flop = False
        self.clock_gate = False
        self.state = None
        self.next_state = None


def liberty_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONE", text)
    return compile(text.strip(), function, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        matches = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(matches):
            name = match.group(1)
            if name in cells:
                continue
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():end]
            cell = Cell(name)
            cell.flop = bool(re.search(r"\bff\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body)
            if state and next_state:
                cell.state = (state.group(1), state.group(2))
                cell.next_state = liberty_expression(next_state.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body)) \
                or bool(re.search(r"\bis_macro_cell\s*:\s*true", body)) or "memory" in body
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                next_pin = re.search(r"\n\s*(pin|bus)\s*\(", pin_body)
                if next_pin:
                    pin_body = pin_body[:next_pin.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin.group(2))
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell.clocks.add(pin.group(2))
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(2)] = liberty_expression(function.group(1)) if function else None
            if any(expression is None for expression in cell.outputs.values()):
                cell.sequential = True
            cells[name] = cell
    return cells


# netlist
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.assigns = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self._statements(text):
            self._statement(statement)
        if self.assigns:
            # Drivers and loads are kept by net name, which an assign would split in two.
            raise SystemExit(f"eco_patch: {path} has assign statements, which this script does not follow")
        for name, pins in list(self.instances.items()):
            cell = cells.get(pins["cell"])
            if cell is None and not pins["pins"]:
                del self.instances[name]
                continue
            if cell is None:
                raise SystemExit(f"eco_patch: no library cell {pins['cell']} for {name}")
            for pin, nets in pins["pins"].items():
                output = pin in cell.outputs
                for bit, net in enumerate(nets):
                    key = (name, pin, len(nets) - 1 - bit) if len(nets) > 1 else (name, pin, None)
                    if output:
                        if net is not None:
                            self.driver[net] = key
                    elif net is not None:
                        self.loads[net].append(key)
        for port in self.inputs:
            self.driver[port] = ("port", port, None)
        for port in self.outputs:
            self.loads[port].append(("port", port, None))

    @staticmethod
    def _statements(text):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", text):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)

    def _expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _term(self, term):
        term = term.strip()
        if not term:
            return []
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", term)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if term.startswith("\\"):
            return [term[1:].strip()]
        select = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]", term)
        if select:
            name, high = select.group(1), int(select.group(2))
            if select.group(3) is None:
                return [f"{name}[{high}]"]
            low = int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self._expand(term)

    def _expression(self, text):
        text = text.strip()
        if text.startswith("{"):
            nets = []
            for term in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", text[1:text.rindex("}")]):
                nets.extend(self._term(term))
            return nets
        return self._term(text)

    def _statement(self, statement):
        head = re.match(r"(module|input|output|wire|assign|endmodule)\b", statement)
        if head:
            kind = head.group(1)
            if kind in ("input", "output", "wire"):
                declaration = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in declaration.group(3).split(",")]
                for name in names:
                    name = name[1:].strip() if name.startswith("\\") else name
                    if declaration.group(1) is not None:
                        self.ranges[name] = (int(declaration.group(1)), int(declaration.group(2)))
                    if kind != "wire":
                        (self.inputs if kind == "input" else self.outputs).extend(self._expand(name))
            elif kind == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self._expression(left), self._expression(right)):
                    self.assigns[target] = source
            return
        endmodule = statement.startswith("endmodule")
        if endmodule:
            statement = statement[len("endmodule"):].strip()
            head = re.match(r"(module)\b", statement)
            if head or not statement:
                return
        instance = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise SystemExit(f"eco_patch: cannot read statement: {statement[:120]}")
        name = instance.group(2).strip()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
            nets = self._expression(connection.group(2))
            pins[connection.group(1)] = [None if net is None else net for net in nets]
        self.instances[name] = {"cell": instance.group(1), "pins": pins}

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net


# simulation on shared random sources
def source_value(key, width):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    mask = (1 << GROUP_BITS) - 1
    uniform = generator.getrandbits(GROUP_BITS)
    sparse = generator.getrandbits(GROUP_BITS) & generator.getrandbits(GROUP_BITS) & generator.getrandbits(GROUP_BITS)
    dense = (generator.getrandbits(GROUP_BITS) | generator.getrandbits(GROUP_BITS) | generator.getrandbits(GROUP_BITS))
    value = uniform | (sparse << GROUP_BITS) | ((dense & mask) << (2 * GROUP_BITS))
    return value & ((1 << width) - 1)


class Simulation:
    WIDTH = 3 * GROUP_BITS

    def __init__(self, netlist, holds, source=source_value):
        self.netlist = netlist
        self.source = source
        self.mask = (1 << self.WIDTH) - 1
        self.values = {port: self.mask if level else 0 for port, level in holds.items()}

    def source_key(self, net):
        kind, name, bit = self.netlist.driver.get(net, ("none", net, None))
        if kind == "port":
            return f"port:{name}"
        if kind == "none":
            return None
        pin = net and self.netlist.driver[net]
        instance = self.netlist.instances[pin[0]]
        return f"cell:{pin[0]}:{pin[1]}:{pin[2]}" if self.netlist.cells[instance["cell"]].sequential else None

    def value(self, net):
        netlist = self.netlist
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.values[current] = 0 if current == "const0" else self.mask
                stack.pop()
                continue
            if current not in netlist.driver:
                raise SystemExit(f"eco_patch: net {current} has no driver")
            key = self.source_key(current)
            if key is not None:
                self.values[current] = self.source(key, self.WIDTH)
                stack.pop()
                continue
            name, pin, _ = netlist.driver[current]
            instance = netlist.instances[name]
            cell = netlist.cells[instance["cell"]]
            inputs = {}
            pending = []
            for input_pin in cell.inputs:
                nets = instance["pins"].get(input_pin)
                if not nets:
                    raise SystemExit(f"eco_patch: {name} leaves input {input_pin} open")
                input_net = netlist.resolve(nets[0])
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            environment = dict(inputs, ZERO=0, ONE=self.mask)
            self.values[current] = eval(cell.outputs[pin], {}, environment) & self.mask
            stack.pop()
        return self.values[netlist.resolve(net)]


# A second, wider set of patterns, mostly at densities of 1/8 to 7/8, for the side of a correction.
# A decode of one address of a register file is 1 in a few dozen of the first set's patterns, too
# few to tell it from a near miss.
CHECK_GROUPS = ((1, False), (2, False), (2, False), (3, False), (3, False), (4, False),
                (1, False), (2, True), (2, True), (3, True), (3, True), (4, True))


def check_value(key, width):
    seed = int.from_bytes(hashlib.sha256(f"check:{key}".encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for group, (terms, dense) in enumerate(CHECK_GROUPS):
        bits = (1 << GROUP_BITS) - 1
        for _ in range(terms):
            bits &= generator.getrandbits(GROUP_BITS) ^ ((1 << GROUP_BITS) - 1 if dense else 0)
        if dense:
            bits ^= (1 << GROUP_BITS) - 1
        value |= bits << (group * GROUP_BITS)
    return value & ((1 << width) - 1)


class CheckSimulation(Simulation):
    WIDTH = len(CHECK_GROUPS) * GROUP_BITS

    def __init__(self, netlist, holds):
        super().__init__(netlist, holds, check_value)


# endpoints: data inputs of registers and SRAMs, and output ports
def endpoints(netlist):
    for name, instance in netlist.instances.items():
        cell = netlist.cells[instance["cell"]]
        if not cell.sequential:
            continue
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            nets = instance["pins"].get(pin, [])
            for bit, net in enumerate(nets):
                index = len(nets) - 1 - bit if len(nets) > 1 else None
                yield (name, pin, index), net
    for port in netlist.outputs:
        yield ("port", port, None), port


def clock_source(netlist, net):
    path = []
    net = netlist.resolve(net)
    while net in netlist.driver:
        name, pin, _ = netlist.driver[net]
        if name == "port":
            return tuple(path + [pin])
        instance = netlist.instances[name]
        cell = netlist.cells[instance["cell"]]
        if cell.sequential:
            path.append(name)
            net = netlist.resolve(instance["pins"]["CLK"][0])
            continue
        inputs = [pin for pin in cell.inputs]
        if len(inputs) != 1:
            return tuple(path + [f"gate:{name}"])
        net = netlist.resolve(instance["pins"][inputs[0]][0])
    return tuple(path + ["open"])


# spare cells of a routed layout
SPARE_INPUTS = {
    "inv": ("A",), "buf": ("A",), "nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "or2": ("A", "B"),
    "xor2": ("A", "B"), "xnor2": ("A", "B"), "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"),
    "aoi22": ("A1", "A2", "B1", "B2"),
}
SPARE_FUNCTIONS = {
    "inv": lambda p: ~p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "nor2": lambda p: ~(p["A"] | p["B"]),
    "and2": lambda p: p["A"] & p["B"],
    "or2": lambda p: p["A"] | p["B"],
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: ~(p["A"] ^ p["B"]),
    "aoi21": lambda p: ~((p["A1"] & p["A2"]) | p["B"]),
    "oai21": lambda p: ~((p["A1"] | p["A2"]) & p["B"]),
    "aoi22": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
}
# A larger spare can stand in for a kind that has run out, with its other inputs left on the tie
# net (low): AOI21 or AOI22 as NAND2, NOR2, XNOR2 or AOI21 as INV.
SPARE_STAND_INS = {
    "nand2": (("aoi21", {"A": "A1", "B": "A2"}), ("aoi22", {"A": "A1", "B": "A2"})),
    "inv": (("nor2", {"A": "A"}), ("xnor2", {"A": "A"}), ("aoi21", {"A": "B"})),
}


class Spare:
    def __init__(self, name, kind, master, place):
        self.name = name
        self.kind = kind
        self.master = master
        self.place = place
        self.threshold = re.search(r"_ASAP7_75t_(\w+)$", master).group(1) if "_ASAP7_75t_" in master else ""
        self.clock = None
        self.free = False


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    units = 1000.0
    places = {}
    masters = {}
    ports = {}
    section = None
    finished = set()
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                finished.add(section)
                section = None
                if finished == {"COMPONENTS", "PINS"}:
                    break
                continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not head or not place:
                continue
            name = unescape(head.group(1))
            point = (int(place.group(1)) / units, int(place.group(2)) / units)
            if section == "COMPONENTS":
                places[name] = point
                masters[name] = head.group(2)
            else:
                ports[name] = point
    return places, masters, ports


def flop_polarity(cell, output):
    # output after an edge with D high and scan off: 1 keeps D, 0 inverts it
    if cell.state is None:
        return None
    environment = {pin: 0 for pin in cell.inputs}
    environment.update(D=1, ZERO=0, ONE=1)
    state = eval(cell.next_state, {}, environment) & 1
    environment.update({cell.state[0]: state, cell.state[1]: state ^ 1})
    return eval(cell.outputs[output], {}, environment) & 1


def read_spares(path, routed, cells):
    places, masters, ports = read_def(path)
    kinds = ["ff"] + sorted(SPARE_INPUTS, key=len, reverse=True)
    spares = []
    for name in sorted(masters):
        match = re.fullmatch(r"spare_c\d+_(\w+)", name)
        if not match or match.group(1) == "tie":
            continue
        kind = next((kind for kind in kinds if re.fullmatch(rf"{kind}\d*", match.group(1))), None)
        if kind is None:
            raise SystemExit(f"eco_patch: spare {name} of the layout is of no known kind")
        if name not in routed.instances:
            raise SystemExit(f"eco_patch: spare {name} of the layout is not in the routed netlist")
        master = routed.instances[name]["cell"]
        if master != masters[name]:
            raise SystemExit(f"eco_patch: spare {name} is {masters[name]} in the layout and {master} in the netlist")
        spare = Spare(name, kind, master, places[name])
        cell = cells[master]
        pins = routed.instances[name]["pins"]
        if kind == "ff":
            if not cell.flop or "D" not in cell.inputs or list(cell.outputs) != ["QN"]:
                raise SystemExit(f"eco_patch: spare flop {name} is {master}, which has no D and QN")
            data = pins.get("D") or [None]
            driver = routed.driver.get(routed.resolve(data[0]), ("none",))[0] if data[0] else "none"
            spare.free = driver in routed.instances and not cells[routed.instances[driver]["cell"]].inputs
            path = clock_source(routed, pins["CLK"][0]) if pins.get("CLK") else ("open",)
            # A spare flop behind a gate or on no port is no free-running register.
            if len(path) == 1 and path[0] in routed.inputs:
                spare.clock = path[0]
            else:
                spare.free = False
        else:
            if sorted(cell.inputs) != sorted(SPARE_INPUTS[kind]) or len(cell.outputs) != 1:
                raise SystemExit(f"eco_patch: spare {name} is {master}, whose pins are not those of a {kind}")
            width = 1 << len(cell.inputs)
            environment = {pin: sum(1 << row for row in range(width) if row >> index & 1)
                           for index, pin in enumerate(cell.inputs)}
            full = (1 << width) - 1
            expected = SPARE_FUNCTIONS[kind](environment) & full
            if eval(list(cell.outputs.values())[0], {}, dict(environment, ZERO=0, ONE=full)) & full != expected:
                raise SystemExit(f"eco_patch: spare {name} is {master}, which is no {kind}")
            nets = pins.get(list(cell.outputs)[0], [])
            spare.free = not nets or nets[0] is None or not routed.loads.get(routed.resolve(nets[0]))
        spares.append(spare)
    if not spares:
        raise SystemExit(f"eco_patch: {path} has no spare cells")
    return spares, places, ports


# truth tables
# A function is a tuple of leaf numbers and a table whose bit r is its value where leaf k of the
# tuple takes bit k of r.
def full_table(count):
    return (1 << (1 << count)) - 1


def variable_table(index, count):
    return sum(1 << row for row in range(1 << count) if row >> index & 1)


def cofactor(function, index, value):
    leaves, table = function
    count = len(leaves)
    result = 0
    for row in range(1 << (count - 1)):
        high = row >> index
        full_row = (high << (index + 1)) | (value << index) | (row & ((1 << index) - 1))
        result |= (table >> full_row & 1) << row
    return leaves[:index] + leaves[index + 1:], result


def support(function):
    index = 0
    while index < len(function[0]):
        low = cofactor(function, index, 0)
        if low == cofactor(function, index, 1):
            function = low
        else:
            index += 1
    return function


def negate(function):
    return function[0], function[1] ^ full_table(len(function[0]))


def split_rows(function, xs, ys):
    rows = [0] * (1 << len(xs))
    for row in range(1 << len(function[0])):
        if function[1] >> row & 1:
            x = sum((row >> k & 1) << i for i, k in enumerate(xs))
            y = sum((row >> k & 1) << i for i, k in enumerate(ys))
            rows[x] |= 1 << y
    return rows


def and_split(function, xs, ys):
    # function = g(xs) & h(ys) where its ones form one rectangle
    rows = split_rows(function, xs, ys)
    patterns = {row for row in rows if row}
    if len(patterns) != 1:
        return None
    leaves = function[0]
    g = tuple(leaves[k] for k in xs), sum(1 << x for x, row in enumerate(rows) if row)
    h = tuple(leaves[k] for k in ys), patterns.pop()
    return support(g), support(h)


def xor_split(function, xs, ys):
    rows = split_rows(function, xs, ys)
    first = rows[0]
    inverse = first ^ full_table(len(ys))
    if any(row not in (first, inverse) for row in rows):
        return None
    leaves = function[0]
    g = tuple(leaves[k] for k in xs), sum(1 << x for x, row in enumerate(rows) if row != first)
    h = tuple(leaves[k] for k in ys), first
    return support(g), support(h)


def bipartitions(count):
    for mask in range(1, 1 << count):
        if mask & 1 and mask != (1 << count) - 1:
            yield ([k for k in range(count) if mask >> k & 1], [k for k in range(count) if not mask >> k & 1])


class Cover:
    """Fewest spare gates for a function of a few leaves. Leaves and sub-functions whose value the
    layout already has cost nothing."""

    def __init__(self, leaves, values, mask, lookup, weights):
        self.leaves = leaves
        self.values = values
        self.mask = mask
        self.lookup = lookup
        self.weights = weights
        self.memo = {}

    def value(self, function):
        leaves, table = function
        total = 0
        for row in range(1 << len(leaves)):
            if table >> row & 1:
                term = self.mask
                for index, leaf in enumerate(leaves):
                    term &= self.values[leaf] if row >> index & 1 else ~self.values[leaf]
                total |= term
        return total & self.mask

    def and_splits(self, function):
        for xs, ys in bipartitions(len(function[0])):
            parts = and_split(function, xs, ys)
            if parts:
                yield parts

    def best(self, function, inverter=True):
        key = (function, inverter)
        if key not in self.memo:
            self.memo[key] = self._best(function, inverter)
        return self.memo[key]

    def _best(self, function, inverter):
        leaves, table = function
        if len(leaves) == 1 and table == 0b10:
            return 0, ("signal", self.leaves[leaves[0]])
        if len(leaves) > 1:
            found = self.lookup(self.value(function))
            if found is not None:
                return 0, ("signal", found)
        options = []

        def gate(kind, pins):
            results = [(pin, self.best(part)) for pin, part in pins]
            if all(result is not None for _, result in results):
                options.append((1 + self.weights.get(kind, 0) + sum(result[0] for _, result in results),
                                ("gate", kind, tuple((pin, result[1]) for pin, result in results))))

        if len(leaves) > 1:
            for xs, ys in bipartitions(len(leaves)):
                parts = and_split(function, xs, ys)
                if parts:
                    g, h = parts
                    gate("and2", (("A", g), ("B", h)))
                    gate("nor2", (("A", negate(g)), ("B", negate(h))))
                    for p, q in ((g, h), (h, g)):
                        for a, b in self.and_splits(negate(p)):
                            gate("aoi21", (("A1", a), ("A2", b), ("B", negate(q))))
                    for a, b in self.and_splits(negate(g)):
                        for c, d in self.and_splits(negate(h)):
                            gate("aoi22", (("A1", a), ("A2", b), ("B1", c), ("B2", d)))
                parts = and_split(negate(function), xs, ys)
                if parts:
                    g, h = parts
                    gate("nand2", (("A", g), ("B", h)))
                    gate("or2", (("A", negate(g)), ("B", negate(h))))
                    for p, q in ((g, h), (h, g)):
                        for a, b in self.and_splits(negate(p)):
                            gate("oai21", (("A1", negate(a)), ("A2", negate(b)), ("B", q)))
                parts = xor_split(function, xs, ys)
                if parts:
                    g, h = parts
                    gate("xor2", (("A", g), ("B", h)))
                    gate("xnor2", (("A", negate(g)), ("B", h)))
            if not options:
                # no disjoint split: f = NAND(NAND(x, f), NAND(!x, f)) on each leaf x in turn
                count = len(leaves)
                for index in range(count):
                    x = variable_table(index, count)
                    high = support((leaves, full_table(count) ^ (x & table)))
                    low = support((leaves, full_table(count) ^ (~x & table & full_table(count))))
                    gate("nand2", (("A", high), ("B", low)))
        if inverter:
            inner = self.best(negate(function), False)
            if inner is not None:
                options.append((1 + self.weights.get("inv", 0) + inner[0], ("gate", "inv", (("A", inner[1]),))))
        if not options:
            return None
        return min(options, key=lambda option: option[0])


def gate_count(plan):
    return 0 if plan[0] == "signal" else 1 + sum(gate_count(part) for _, part in plan[2])


class Item:
    """A new register or spare gate of the patch, with what it connects to."""

    def __init__(self, index, kind, role):
        self.index = index
        self.kind = kind
        self.role = role
        self.inputs = []
        self.fixed = []
        self.neighbours = []
        self.sinks = set()
        self.clock = None
        self.data = None
        self.spare = None
        self.pins = None
        self.centre = None
        self.net = None


class MetalPatch:
    """The patch on spare cells alone: every new register takes a free spare flop of its clock,
    every new gate becomes a few spare gates, and nothing is added, removed or moved."""

    def __init__(self, arguments, cells, routed, synth, routed_simulation, synth_simulation, by_value, decided,
                 reference, preference, holds):
        self.arguments = arguments
        self.cells = cells
        self.routed = routed
        self.synth = synth
        self.routed_simulation = routed_simulation
        self.synth_simulation = synth_simulation
        self.by_value = by_value
        self.decided = decided
        self.reference = reference
        self.preference = preference
        self.items = []
        self.registers = {}
        self.register_values = {}
        self.made = {}
        self.endpoints = []
        self.literals = None
        self.routed_check = CheckSimulation(routed, holds)
        self.synth_check = CheckSimulation(synth, holds)
        self.spares, self.places, self.ports = read_spares(arguments.spares, routed, cells)
        self.spare_flop = next((spare for spare in self.spares if spare.kind == "ff"), None)

    def item(self, kind, role):
        item = Item(len(self.items), kind, role)
        self.items.append(item)
        return item

    # new registers
    def add_registers(self, names):
        for name in sorted(names):
            instance = self.synth.instances[name]
            cell = self.cells[instance["cell"]]
            if sorted(cell.inputs) != ["CLK", "D"] or len(cell.outputs) != 1:
                raise SystemExit(f"eco_patch: new register {name} is {instance['cell']}, not a plain D flop")
            output = list(cell.outputs)[0]
            if self.spare_flop is None:
                raise SystemExit(f"eco_patch: new register {name} needs a spare flop, and the layout has none")
            spare_cell = self.cells[self.spare_flop.master]
            polarity = flop_polarity(cell, output)
            if polarity is None or polarity != flop_polarity(spare_cell, "QN"):
                raise SystemExit(f"eco_patch: new register {name} ({instance['cell']} {output}) and the spare flops "
                                 f"({self.spare_flop.master} QN) differ in polarity")
            path = clock_source(self.synth, instance["pins"]["CLK"][0])
            if len(path) > 1 and self.cells[self.synth.instances[path[0]]["cell"]].clock_gate:
                raise SystemExit(f"eco_patch: new register {name} is clocked through the clock gate {path[0]}, "
                                 "and spare flops sit on the free-running clock")
            if len(path) > 1 or path[0] not in self.synth.inputs:
                raise SystemExit(f"eco_patch: new register {name} is clocked from {path[0]}, not from a clock port")
            item = self.item("ff", f"register {name}")
            item.clock = path[0]
            item.sinks.add(name)
            self.registers[name] = item
            net = self.register_net(name)
            self.made[net] = ("register", name)
            self.register_values[self.synth_simulation.value(net)] = name
        for name in sorted(names):
            self.registers[name].data = self.realise(self.synth.instances[name]["pins"]["D"][0])

    def register_net(self, name):
        instance = self.synth.instances[name]
        return self.synth.resolve(instance["pins"][list(self.cells[instance["cell"]].outputs)[0]][0])

    # sources the layout has, or will have once the registers sit on spare flops
    def lookup(self, value):
        if value in self.register_values:
            return ("register", self.register_values[value])
        if value in self.by_value and self.decided(value):
            return ("source", self.reference(min(self.by_value[value], key=self.preference)))
        return None

    def constant(self, net):
        if net in ("const0", "const1"):
            return int(net == "const1")
        driver = self.synth.driver.get(net, ("none",))[0]
        if driver not in self.synth.instances:
            return None
        cell = self.cells[self.synth.instances[driver]["cell"]]
        if cell.inputs or cell.sequential:
            return None
        return self.synth_simulation.value(net) & 1

    # new logic, copied down to known functions and covered with spare gate kinds
    def realise(self, net):
        net = self.synth.resolve(net)
        if net in self.made:
            return self.made[net]
        if self.constant(net) is not None:
            raise SystemExit("eco_patch: a changed cone needs a constant, which this stage does not place")
        value = self.synth_simulation.value(net)
        found = self.lookup(value)
        if found is not None:
            self.made[net] = found
            return found
        complement = self.lookup(value ^ self.synth_simulation.mask)
        if complement is not None:
            self.made[net] = self.build(("gate", "inv", (("A", ("signal", complement)),)), f"complement of {net}")
            return self.made[net]
        name, pin, _ = self.synth.driver[net]
        instance = self.synth.instances[name] if name != "port" else None
        if instance is None or self.cells[instance["cell"]].sequential:
            raise SystemExit(f"eco_patch: source {net} of a changed cone is not in the layout")
        cell = self.cells[instance["cell"]]

        # constant inputs fold into the function, and pins on one net share a leaf
        nets = []
        constants = {}
        for input_pin in cell.inputs:
            input_net = self.synth.resolve(instance["pins"][input_pin][0])
            level = self.constant(input_net)
            if level is not None:
                constants[input_pin] = level
            elif input_net not in nets:
                nets.append(input_net)
        width = 1 << len(nets)
        environment = {"ZERO": 0, "ONE": (1 << width) - 1}
        for input_pin in cell.inputs:
            input_net = self.synth.resolve(instance["pins"][input_pin][0])
            if input_pin in constants:
                environment[input_pin] = environment["ONE"] if constants[input_pin] else 0
            else:
                environment[input_pin] = variable_table(nets.index(input_net), len(nets))
        table = eval(cell.outputs[pin], {}, environment) & environment["ONE"]
        function = support((tuple(range(len(nets))), table))
        if not function[0]:
            raise SystemExit("eco_patch: a changed cone needs a constant, which this stage does not place")

        leaves = {index: self.realise(nets[index]) for index in function[0]}
        values = {index: self.synth_simulation.value(nets[index]) for index in function[0]}
        # Among covers of as many gates, the one of the kinds least used so far wins, because a
        # cluster holds one gate of each kind and a patch of one kind alone empties clusters far apart.
        used = defaultdict(int)
        for item in self.items:
            used[item.kind] += 1
        weights = {kind: 0.001 * count for kind, count in used.items()}
        cover = Cover(leaves, values, self.synth_simulation.mask, self.lookup, weights)
        result = cover.best(function)
        if result is None:
            raise SystemExit(f"eco_patch: {name} ({instance['cell']}) has no cover by spare gates")
        self.made[net] = self.build(result[1], f"{instance['cell']} {name}")
        return self.made[net]

    def build(self, plan, role):
        if plan[0] == "signal":
            return plan[1]
        _, kind, pins = plan
        inputs = [(pin, self.build(part, role)) for pin, part in pins]
        item = self.item(kind, role)
        item.inputs = inputs
        return ("gate", item.index)

    # The cost of a copy in spare gates, with everything it made taken back.
    def trial(self, net):
        count = len(self.items)
        made = dict(self.made)
        try:
            self.realise(net)
            return len(self.items) - count
        except SystemExit:
            return None
        finally:
            del self.items[count:]
            self.made = made

    def link(self, item, signal):
        if signal[0] == "source":
            item.fixed.append(self.source_place(signal[1]))
            return
        other = self.registers[signal[1]] if signal[0] == "register" else self.items[signal[1]]
        item.neighbours.append(other)
        other.neighbours.append(item)

    def source_place(self, source):
        words = source.split()
        if words[0] == "port":
            if words[1] not in self.ports:
                raise SystemExit(f"eco_patch: port {words[1]} has no place in {self.arguments.spares}")
            return self.ports[words[1]]
        if words[1] not in self.places:
            raise SystemExit(f"eco_patch: {words[1]} has no place in {self.arguments.spares}")
        return self.places[words[1]]

    # The functional mode's one-gate correction, realised on a spare gate of its kind. Where no
    # layout net has exactly the missing function, the side may be any function between the least
    # and the most that the gate allows: the AND of a few layout nets or new registers, or of their
    # complements, if that takes fewer spares than a copy of the whole cone. It is fitted on the
    # wider check patterns and must hold on both sets.
    def correction(self, target, old_net, new_net):
        old_value = self.routed_simulation.value(old_net)
        new_value = self.synth_simulation.value(new_net)
        mask = self.synth_simulation.mask
        options = []
        if old_value & ~new_value & mask == 0:
            options.append(("or2", new_value & ~old_value & mask, new_value))
        if new_value & ~old_value & mask == 0:
            options.append(("and2", new_value, new_value | (~old_value & mask)))
        options.append(("xor2", new_value ^ old_value, new_value ^ old_value))
        old = ("source", self.reference(self.routed.resolve(old_net)))

        def gate(kind, side):
            item = self.item(kind, f"correction of {target}")
            item.inputs = [("A", old), ("B", side)]
            return ("gate", item.index)

        for kind, least, most in options:
            side = self.lookup(most if kind == "and2" else least)
            if side is not None:
                return gate(kind, side)

        # A change seen in too few check patterns leaves a side fitted on them unsure.
        old_check = self.routed_check.value(old_net)
        new_check = self.synth_check.value(new_net)
        check_mask = self.routed_check.mask
        if bin(old_check ^ new_check).count("1") < self.arguments.min_count:
            return None
        intervals = {
            "or2": (new_check & ~old_check & check_mask, new_check),
            "and2": (old_check & ~new_check & check_mask, ~new_check & check_mask),
            "xor2": (new_check ^ old_check, new_check ^ old_check),
        }
        valid = {"or2": old_check & ~new_check & check_mask == 0, "and2": new_check & ~old_check & check_mask == 0,
                 "xor2": True}
        cone = None
        for kind, least, most in options:
            if not valid[kind]:
                continue
            inverted = kind == "and2"
            literals = self.and_cover(*intervals[kind])
            if literals is None:
                continue

            # the same side on the first patterns
            side = mask
            for _, value, _, negative in literals:
                side &= value ^ (mask if negative else 0)
            if inverted:
                side ^= mask
            if least & ~side or side & ~most:
                continue

            count = len(literals)
            table = 1 << sum(0 if negative else 1 << index for index, (_, _, _, negative) in enumerate(literals))
            if inverted:
                table ^= full_table(count)
            cover = Cover({index: literal[0] for index, literal in enumerate(literals)},
                          {index: literal[1] for index, literal in enumerate(literals)}, mask, self.lookup, {})
            result = cover.best(support((tuple(range(count)), table)))
            if result is None:
                continue
            if cone is None:
                cone = self.trial(new_net)
            if cone is None or gate_count(result[1]) + 1 <= cone:
                return gate(kind, self.build(result[1], f"side of the correction of {target}"))
        return None

    # Greedy AND of up to four literals (layout nets, new registers or their complements) that is 1
    # on every check pattern of least and on none outside most. A literal must be 1 and 0 in at
    # least --min-count check patterns.
    def and_cover(self, least, most):
        if self.literals is None:
            check_mask = self.routed_check.mask
            nets = {}
            for net in sorted(self.routed.driver):
                if not net.startswith("const") and net not in self.routed.assigns:
                    check = self.routed_check.value(net)
                    if check not in nets or self.preference(net) < self.preference(nets[check]):
                        nets[check] = net
            self.literals = []
            for value, name in self.register_values.items():
                self.literals.append((("register", name), value, self.synth_check.value(self.register_net(name))))
            for check, net in nets.items():
                self.literals.append((("source", self.reference(net)), self.routed_simulation.value(net), check))
            ones = self.arguments.min_count
            self.literals = [(signal, value, check ^ (check_mask if negative else 0), negative)
                             for signal, value, check in self.literals for negative in (False, True)
                             if ones <= bin(check).count("1") <= self.routed_check.WIDTH - ones]
        candidates = [literal for literal in self.literals if least & ~literal[2] == 0]
        chosen = []
        current = self.routed_check.mask
        while current & ~most:
            if len(chosen) == 4 or not candidates:
                return None
            literal = min(candidates, key=lambda literal: bin(current & literal[2] & ~most).count("1"))
            if current & literal[2] == current:
                return None
            current &= literal[2]
            chosen.append(literal)
        return chosen

    def endpoint(self, instance, signal):
        self.endpoints.append((instance, signal))

    # cones: which endpoints each new gate serves
    def mark_sinks(self, sink, signal):
        stack = [signal]
        while stack:
            signal = stack.pop()
            if signal[0] != "gate":
                continue
            item = self.items[signal[1]]
            if sink in item.sinks:
                continue
            item.sinks.add(sink)
            stack.extend(source for _, source in item.inputs)

    def centre(self, item, placed_only):
        points = list(item.fixed) + [other.spare.place for other in item.neighbours if other.spare is not None]
        if placed_only and not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # spare choice
    # Nearest free spare of the kind, LVT first. Logic that serves the selection cone takes SLVT
    # spares only, as its paths close only in SLVT. A stand-in kind is used only when the kind is gone.
    def take(self, item, centre):
        cone = any(fnmatch.fnmatchcase(sink, self.arguments.slvt_unit) for sink in item.sinks)
        groups = [lambda spare: spare.threshold == "SL"] if cone else \
            [lambda spare: spare.threshold != "SL", lambda spare: spare.threshold == "SL"]
        kinds = [(item.kind, None)] + list(SPARE_STAND_INS.get(item.kind, ()))
        for group in groups:
            for kind, pins in kinds:
                free = [spare for spare in self.spares if spare.free and spare.kind == kind and group(spare)
                        and (kind != "ff" or spare.clock == item.clock)]
                if free:
                    spare = min(free, key=lambda spare: (abs(spare.place[0] - centre[0]) + abs(spare.place[1] - centre[1]),
                                                         spare.name))
                    spare.free = False
                    return spare, pins
        what = f"flop on {item.clock}" if item.kind == "ff" else item.kind
        raise SystemExit(f"eco_patch: no free spare {what}{' in SLVT' if cone else ''} is left for {item.role}")

    def place(self):
        for item in self.items:
            for _, signal in item.inputs:
                self.link(item, signal)
        for item in self.registers.values():
            self.link(item, item.data)
        for instance, signal in self.endpoints:
            if signal[0] != "source":
                item = self.registers[signal[1]] if signal[0] == "register" else self.items[signal[1]]
                item.fixed.append(self.source_place(f"pin {instance}"))

        waiting = list(self.items)
        while waiting:
            counts = [len(item.fixed) + sum(other.spare is not None for other in item.neighbours) for item in waiting]
            best = max(range(len(waiting)), key=lambda index: (counts[index], -index))
            item = waiting.pop(best)
            centre = self.centre(item, True)
            if centre is None:
                raise SystemExit(f"eco_patch: {item.role} joins nothing in the layout")
            item.spare, item.pins = self.take(item, centre)
        for item in self.items:
            item.centre = self.centre(item, False)

    def signal_source(self, signal):
        if signal[0] == "source":
            return signal[1]
        if signal[0] == "register":
            return f"pin {self.registers[signal[1]].spare.name} QN"
        return f"net {self.items[signal[1]].net}"

    # The spare network is simulated once more with the spares' own Liberty functions and their
    # unused inputs low, and every endpoint must get exactly its new function.
    def signal_value(self, signal, values):
        if signal[0] == "source":
            words = signal[1].split()
            if words[0] == "port":
                return self.routed_simulation.value(words[1])
            nets = self.routed.instances[words[1]]["pins"][words[2]]
            net = nets[0] if len(words) == 3 else nets[len(nets) - 1 - int(words[3])]
            return self.routed_simulation.value(net)
        if signal[0] == "register":
            return self.synth_simulation.value(self.register_net(signal[1]))
        item = self.items[signal[1]]
        if item.index not in values:
            cell = self.cells[item.spare.master]
            environment = {pin: 0 for pin in cell.inputs}
            environment.update(ZERO=0, ONE=self.synth_simulation.mask)
            for pin, source in item.inputs:
                environment[item.pins[pin] if item.pins else pin] = self.signal_value(source, values)
            values[item.index] = eval(list(cell.outputs.values())[0], {}, environment) & self.synth_simulation.mask
        return values[item.index]


def write_metal_patch(arguments, metal, new_registers, changed, report):
    metal.add_registers(new_registers)
    rewired = []
    for (name, pin, bit), net, routed_net in sorted(changed):
        if name == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed, which this stage does not patch")
        target = f"{name} {pin}" if bit is None else f"{name} {pin} {bit}"
        source = metal.correction(target, routed_net, net) if arguments.correct else None
        if source is None:
            source = metal.realise(net)
        metal.endpoint(name, source)
        metal.mark_sinks(name, source)
        rewired.append((target, net, source))
    for name, item in metal.registers.items():
        metal.mark_sinks(name, item.data)
    metal.place()

    # patch: spare gates in the order they were made, then the flops' D, then the endpoints
    lines = []
    gates = [item for item in metal.items if item.kind != "ff"]
    for number, item in enumerate(gates, 1):
        item.net = f"{arguments.prefix}_net_{number}"
    for item in gates:
        output = list(metal.cells[item.spare.master].outputs)[0]
        lines.append(f"net {item.net}")
        lines.append(f"connect {item.spare.name} {output} net {item.net}")
        for pin, signal in item.inputs:
            lines.append(f"connect {item.spare.name} {item.pins[pin] if item.pins else pin} {metal.signal_source(signal)}")
    for name in sorted(metal.registers):
        item = metal.registers[name]
        lines.append(f"connect {item.spare.name} D {metal.signal_source(item.data)}")
    for target, net, source in rewired:
        lines.append(f"rewire {target} {metal.signal_source(source)}")

    # check of the spare network against the new netlist
    values = {}
    for target, net, source in rewired:
        if metal.signal_value(source, values) != metal.synth_simulation.value(net):
            raise SystemExit(f"eco_patch: the spare gates give {target} another function than the new netlist")
    for name in sorted(metal.registers):
        data = metal.synth.instances[name]["pins"]["D"][0]
        if metal.signal_value(metal.registers[name].data, values) != metal.synth_simulation.value(data):
            raise SystemExit(f"eco_patch: the spare gates give {name} D another function than the new netlist")

    report.append(f"new registers: {len(metal.registers)}")
    for target, net, source in rewired:
        report.append(f"changed endpoint: {target} now from {metal.signal_source(source)}")
    for name in sorted(metal.registers):
        item = metal.registers[name]
        report.append(f"new register: {name} on {item.clock} as {item.spare.name}, D from {metal.signal_source(item.data)}")
    report.append(f"spares used: {len(metal.items)}")
    report.append(f"  {'spare':<22} {'kind':<6} {'master':<24} {'x um':>9} {'y um':>9} {'from logic um':>13}  role")
    for item in metal.items:
        spare = item.spare
        distance = abs(spare.place[0] - item.centre[0]) + abs(spare.place[1] - item.centre[1])
        role = item.role if item.kind == "ff" else f"{item.kind} in {item.role}"
        report.append(f"  {spare.name:<22} {spare.kind:<6} {spare.master:<24} {spare.place[0]:9.3f} {spare.place[1]:9.3f} "
                      f"{distance:13.2f}  {role}")
    kinds = defaultdict(int)
    for item in metal.items:
        kinds[item.spare.kind] += 1
    report.append("spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    left = defaultdict(int)
    for spare in metal.spares:
        if spare.free:
            left[spare.kind if spare.kind != "ff" else f"ff {spare.clock}"] += 1
    report.append("spares left free: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    report.append(f"nets created: {len(gates)}")
    report.append(f"endpoints rewired: {len(rewired)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 in both netlists")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that scan rewires")
    parser.add_argument("--min-count", type=int, default=64,
                        help="ones and zeros a reused net needs over the patterns")
    parser.add_argument("--no-correct", dest="correct", action="store_false",
                        help="always copy the whole cone")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
    parser.add_argument("--spares", metavar="DEF",
                        help="final DEF of a layout with spare cells: a metal-only patch on those spares")
    parser.add_argument("--slvt-unit", default="u_list_decoder.u_survivor_select.*",
                        help="endpoint pattern whose logic takes SLVT spares only")
    parser.add_argument("--patch", required=True, help="patch file for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    synth = Netlist(arguments.synth, cells)
    holds = dict((port, int(level)) for port, level in (hold.split("=") for hold in arguments.hold))
    routed_simulation = Simulation(routed, holds)
    synth_simulation = Simulation(synth, holds)
    report = []

    # sources must match by name
    # A metal-only patch puts new registers on spare flops, and any other new cell stops it.
    new_registers = set()
    for name, instance in synth.instances.items():
        if cells[instance["cell"]].sequential and name not in routed.instances:
            if arguments.spares and cells[instance["cell"]].flop:
                new_registers.add(name)
                continue
            raise SystemExit(f"eco_patch: register or macro {name} of the new netlist is not in the layout")
    missing_ports = set(synth.inputs) ^ set(routed.inputs)
    if missing_ports - {"scan_en"} - {port for port in missing_ports if port.startswith("scan_in")}:
        raise SystemExit(f"eco_patch: input ports differ: {sorted(missing_ports)[:5]}")

    # changed endpoints
    # A register takes D where every clock gate on its clock path is enabled and keeps its state
    # elsewhere, and the two netlists may split that function differently between gate and D.
    def enable(netlist, simulation, name):
        path = clock_source(netlist, netlist.instances[name]["pins"]["CLK"][0])
        value = simulation.mask
        for gate in path[:-1]:
            pins = netlist.instances[gate]["pins"]
            gate_value = 0
            for pin in ("ENA", "SE"):
                if pin in pins:
                    gate_value |= simulation.value(pins[pin][0])
            value &= gate_value
        return path[-1], value

    def routed_pin_net(name, pin, bit):
        routed_nets = routed.instances[name]["pins"].get(pin)
        if routed_nets is None:
            raise SystemExit(f"eco_patch: {name} has no pin {pin} in the layout")
        return routed_nets[len(routed_nets) - 1 - bit] if bit is not None else routed_nets[0]

    changed = []
    compared = 0
    for (name, pin, bit), net in endpoints(synth):
        if name in new_registers:
            continue
        compared += 1
        if name == "port":
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in arguments.inserted):
                continue
            if synth_simulation.value(net) != routed_simulation.value(net):
                changed.append(((name, pin, bit), net, net))
            continue
        cell = cells[synth.instances[name]["cell"]]
        if cell.clock_gate:
            continue
        routed_net = routed_pin_net(name, pin, bit)
        new_value = synth_simulation.value(net)
        old_value = routed_simulation.value(routed_net)
        if cell.flop and pin == "D":
            new_root, new_enable = enable(synth, synth_simulation, name)
            old_root, old_enable = enable(routed, routed_simulation, name)
            if new_root != old_root:
                raise SystemExit(f"eco_patch: {name} is clocked from {new_root}, the layout from {old_root}")
            output = "QN" if "QN" in cell.outputs else "Q"
            state = source_value(f"cell:{name}:{output}:None", Simulation.WIDTH)
            if output == "QN":
                state ^= synth_simulation.mask
            new_next = (new_enable & new_value) | (~new_enable & state & synth_simulation.mask)
            old_next = (old_enable & old_value) | (~old_enable & state & synth_simulation.mask)
            if new_next == old_next:
                continue
            if new_enable != old_enable:
                raise SystemExit(f"eco_patch: the clock enable of {name} changed, which this stage cannot patch")
        elif new_value == old_value:
            continue
        changed.append(((name, pin, bit), net, routed_net))
    report.append(f"endpoints compared: {compared}")
    report.append(f"endpoints changed: {len(changed)}")
    if not changed and not new_registers:
        raise SystemExit("eco_patch: no endpoint changed; the two netlists have the same function")

    # routed nets by function
    by_value = {}
    for net in sorted(routed.driver):
        if net.startswith("const"):
            continue
        if routed.driver[net][0] == "port" or net in routed.assigns:
            continue
        value = routed_simulation.value(net)
        by_value.setdefault(value, []).append(net)
    for port in sorted(routed.inputs):
        by_value.setdefault(routed_simulation.value(port), []).insert(0, port)

    def reference(net):
        driver = routed.driver[net]
        if driver[0] == "port":
            return f"port {driver[1]}"
        name, pin, bit = driver
        return f"pin {name} {pin}" if bit is None else f"pin {name} {pin} {bit}"

    def preference(net):
        name, pin, _ = routed.driver[net]
        if name == "port":
            return (0, net)
        cell = cells[routed.instances[name]["cell"]]
        buffered = len(cell.inputs) == 1
        return (1 + buffered, net)

    # A net is reused only where the patterns set it both ways often enough to tell it from a
    # rarer function, such as f from f & g with g nearly always 1.
    def decided(value):
        ones = bin(value).count("1")
        return ones >= arguments.min_count and Simulation.WIDTH - ones >= arguments.min_count

    if arguments.spares:
        metal = MetalPatch(arguments, cells, routed, synth, routed_simulation, synth_simulation, by_value, decided,
                           reference, preference, holds)
        lines = write_metal_patch(arguments, metal, new_registers, changed, report)
        with open(arguments.patch, "w") as sink:
            sink.write(f"# made by flow/eco_patch.py from {arguments.routed}, {arguments.spares} and {arguments.synth}\n")
            sink.write("\n".join(lines) + "\n")
        with open(arguments.report, "w") as sink:
            sink.write("\n".join(report) + "\n")
        print("\n".join(line for line in report if not line.startswith("  ")))
        return 0

    # copy of each changed cone down to known functions
    lines = []
    made = {}
    count = [0]
    new_cells = []

    def bring(net):
        net = synth.resolve(net)
        if net in made:
            return made[net]
        if net in ("const0", "const1"):
            raise SystemExit("eco_patch: a changed cone needs a constant, which this stage does not place")
        value = synth_simulation.value(net)
        if value in by_value and decided(value):
            best = min(by_value[value], key=preference)
            made[net] = reference(best)
            return made[net]
        name, pin, _ = synth.driver[net]
        instance = synth.instances[name]
        cell = cells[instance["cell"]]
        if cell.sequential or name == "port":
            raise SystemExit(f"eco_patch: source {net} of a changed cone is not in the layout")
        connections = [(input_pin, bring(instance["pins"][input_pin][0])) for input_pin in cell.inputs]
        count[0] += 1
        new_name = f"{arguments.prefix}_cell_{count[0]}"
        new_net = f"{arguments.prefix}_net_{count[0]}"
        lines.append(f"cell {new_name} {instance['cell']}")
        lines.append(f"net {new_net}")
        lines.append(f"connect {new_name} {pin} net {new_net}")
        for input_pin, source in connections:
            lines.append(f"connect {new_name} {input_pin} {source}")
        new_cells.append((new_name, instance["cell"], name))
        made[net] = f"net {new_net}"
        return made[net]

    # A change that one two-input gate makes from the endpoint's old function and a function the
    # layout already has needs no cone: OR where only ones were added, AND where only ones were
    # taken away, XOR otherwise.
    def correction(old_net, new_value):
        old_value = routed_simulation.value(old_net)
        mask = synth_simulation.mask
        options = []
        if old_value & ~new_value & mask == 0:
            options.append(("OR2x2_ASAP7_75t_L", new_value & ~old_value & mask))
        if new_value & ~old_value & mask == 0:
            options.append(("AND2x2_ASAP7_75t_L", new_value | (~old_value & mask)))
        options.append(("XOR2x2_ASAP7_75t_L", new_value ^ old_value))
        for master, wanted in options:
            if wanted in by_value and decided(wanted):
                side = min(by_value[wanted], key=preference)
                count[0] += 1
                new_name = f"{arguments.prefix}_cell_{count[0]}"
                new_net = f"{arguments.prefix}_net_{count[0]}"
                lines.append(f"cell {new_name} {master}")
                lines.append(f"net {new_net}")
                lines.append(f"connect {new_name} Y net {new_net}")
                lines.append(f"connect {new_name} A {reference(routed.resolve(old_net))}")
                lines.append(f"connect {new_name} B {reference(side)}")
                new_cells.append((new_name, master, f"correction of {old_net} by {side}"))
                corrected.update((routed.resolve(old_net), side))
                return f"net {new_net}"
        return None

    corrected = set()
    rewired = []
    for (name, pin, bit), net, routed_net in sorted(changed):
        if name == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed, which this stage does not patch")
        source = correction(routed_net, synth_simulation.value(net)) if arguments.correct else None
        if source is None:
            source = bring(net)
        target = f"{name} {pin}" if bit is None else f"{name} {pin} {bit}"
        lines.append(f"rewire {target} {source}")
        rewired.append((name, pin, bit, routed_net))
        report.append(f"changed endpoint: {target} now from {source}")

    # gates left without a load
    removed_loads = defaultdict(int)
    for name, pin, bit, routed_net in rewired:
        removed_loads[routed.resolve(routed_net)] += 1
    used = set(corrected)
    for source in made.values():
        if source.startswith("pin "):
            parts = source.split()
            instance = routed.instances[parts[1]]
            nets = instance["pins"][parts[2]]
            used.add(routed.resolve(nets[0] if len(parts) == 3 else nets[len(nets) - 1 - int(parts[3])]))
    dead = set()
    queue = sorted(removed_loads)
    while queue:
        net = queue.pop()
        if net in used or net not in routed.driver:
            continue
        live_loads = [load for load in routed.loads.get(net, []) if load[0] not in dead]
        live_loads = len(live_loads) - removed_loads.get(net, 0)
        if live_loads > 0:
            continue
        name = routed.driver[net][0]
        if name == "port" or name in dead:
            continue
        instance = routed.instances[name]
        cell = cells[instance["cell"]]
        if cell.sequential:
            continue
        outputs_dead = True
        for output_pin in cell.outputs:
            for other in instance["pins"].get(output_pin, []):
                other = routed.resolve(other)
                if other == net:
                    continue
                if other in used or [load for load in routed.loads.get(other, []) if load[0] not in dead]:
                    outputs_dead = False
        if not outputs_dead:
            continue
        dead.add(name)
        for input_pin in cell.inputs:
            for input_net in instance["pins"].get(input_pin, []):
                queue.append(routed.resolve(input_net))
    for name in sorted(dead):
        lines.append(f"remove {name}")

    report.append(f"cells added: {len(new_cells)}")
    for new_name, master, original in new_cells:
        report.append(f"  {new_name} {master} (from {original})")
    report.append(f"cells removed: {len(dead)}")
    for name in sorted(dead):
        report.append(f"  {name} {routed.instances[name]['cell']}")

    with open(arguments.patch, "w") as sink:
        sink.write(f"# made by flow/eco_patch.py from {arguments.routed} and {arguments.synth}\n")
        sink.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as sink:
        sink.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    sys.exit(main())
