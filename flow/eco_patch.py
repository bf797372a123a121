#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized netlist of changed RTL.

Registers, SRAMs and ports keep their names from synthesis to layout, so both netlists share
their sources. Both are simulated on the same random source values, and every endpoint (register
or SRAM input, output port) whose function differs is a changed endpoint. Its cone in the new
netlist is copied into the routed one down to the first nets whose function the routed netlist
already has, and the gates left without a load afterwards are removed.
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

    def __init__(self, netlist, holds):
        self.netlist = netlist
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
                self.values[current] = source_value(key, self.WIDTH)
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
    for name, instance in synth.instances.items():
        if cells[instance["cell"]].sequential and name not in routed.instances:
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
    if not changed:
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
