# ============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell.directions.setdefault(pin, match.group(1))
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell.functions.setdefault(pin, match.group(1))
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line):
                    cell.sequential = True
                if re.match(r"clock_gating_integrated_cell", line):
                    cell.clock_gate = True
                    cell.sequential = True
    return cells


# Liberty function to a Python expression over the input pins
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v{inputs.index(token)}"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    body = parse_or()
    arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
    return eval(f"lambda {arguments}: {body}", {"MASK": MASK})


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.masters = {}


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    index = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        nonlocal index
        if tokens[index] != "[":
            return None
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        index += 5
        return high, low

    def bits(base, span):
        if span is None:
            return [base]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression():
        nonlocal index
        if tokens[index] == "{":
            index += 1
            result = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                result.extend(read_expression())
            index += 1
            return result
        token = tokens[index]
        index += 1
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        base = name(token)
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == ":":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
                return bits(base, span)
            bit = tokens[index + 1]
            index += 3
            return [f"{base}[{bit}]"]
        if base in netlist.vectors:
            return bits(base, netlist.vectors[base])
        return [base]

    while tokens[index] != "module":
        index += 1
    while tokens[index] != ";":
        index += 1
    index += 1
    while tokens[index] != "endmodule":
        keyword = tokens[index]
        if keyword in ("input", "output", "inout", "wire"):
            index += 1
            span = read_range()
            while True:
                base = name(tokens[index])
                index += 1
                if span is not None:
                    netlist.vectors[base] = span
                if keyword != "wire":
                    for bit in bits(base, span):
                        netlist.ports[bit] = keyword
                if tokens[index] == ",":
                    index += 1
                    continue
                break
            index += 1
            continue
        if keyword == "assign":
            sys.exit("eco_patch.py: assign statements are not handled")
        master = keyword
        instance = name(tokens[index + 1])
        index += 3
        connections = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            pin = name(tokens[index + 1])
            index += 3
            if tokens[index] == ")":
                connections[pin] = []
            else:
                connections[pin] = read_expression()
            index += 1
        index += 2
        netlist.instances[instance] = connections
        netlist.masters[instance] = master
    return netlist


# Bit pins of a connection, named as in the LEF (rd_out[127] first)
def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - position}]", net) for position, net in enumerate(nets)]


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            registers[fields[2]] = (fields[0], fields[3], fields[4])
    return registers


# ----------------------------------------------------------------------------
# Design view with drivers, loads and signatures
# ----------------------------------------------------------------------------

def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = WIDTH // 4
    uniform = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | (sparse << (2 * quarter)) | (dense << (3 * quarter))


class Design:
    def __init__(self, netlist, cells, registers):
        self.netlist = netlist
        self.cells = cells
        self.registers = registers
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for instance, connections in netlist.instances.items():
            cell = cells.get(netlist.masters[instance])
            if cell is None:
                sys.exit(f"eco_patch.py: no Liberty cell {netlist.masters[instance]}")
            bit_pins = []
            for pin, nets in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    sys.exit(f"eco_patch.py: {cell.name} has no pin {pin}")
                for bit_pin, net in pin_bits(pin, nets):
                    bit_pins.append((bit_pin, net, direction))
                    if direction == "output":
                        self.driver[net] = (instance, bit_pin)
                    else:
                        self.loads[net].append((instance, bit_pin))
            self.pins[instance] = bit_pins
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.signatures = {}
        self.functions = {}
        self.depths = {}
        self.supports = {}

    # Logic levels from the start points, buffers and inverters not counted
    def depth(self, net):
        if net in self.depths:
            return self.depths[net]
        instance, pin = self.driver.get(net, ("", ""))
        level = 0
        if instance and not self.is_boundary(instance):
            inputs = [self.depth(other) for _, other, direction in self.pins[instance] if direction != "output"]
            level = max(inputs, default=0)
            if not self.netlist.masters[instance].startswith(("BUF", "INV")):
                level += 1
        self.depths[net] = level
        return level

    # Start points that a net depends on: ports, registers by their RTL
    # names, and macro or other boundary pins
    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        if net.startswith("1'b") or net not in self.driver:
            result = frozenset()
        else:
            instance, pin = self.driver[net]
            if instance in self.registers:
                result = frozenset([f"register:{self.registers[instance][0]}"])
            elif instance == "" or self.is_boundary(instance):
                result = frozenset([self.start_key(net)])
            else:
                result = frozenset().union(*[self.support(other) for _, other, direction in self.pins[instance]
                                             if direction != "output"])
        self.supports[net] = result
        return result

    def master(self, instance):
        return self.cells[self.netlist.masters[instance]]

    def is_boundary(self, instance):
        cell = self.master(instance)
        return cell.sequential or not cell.functions

    def start_key(self, net):
        instance, pin = self.driver[net]
        if instance == "":
            return f"port:{pin}"
        return f"pin:{instance}:{pin}"

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if net.startswith("1'b"):
            value = MASK if net == "1'b1" else 0
        elif net not in self.driver:
            value = 0
        else:
            instance, pin = self.driver[net]
            if instance in self.registers:
                source, _, polarity = self.registers[instance]
                value = random_word(f"register:{source}")
                if polarity == "inverted":
                    value ^= MASK
            elif instance == "" or self.is_boundary(instance):
                value = random_word(self.start_key(net))
            else:
                value = self.evaluate(instance, pin)
        self.signatures[net] = value
        return value

    def evaluate(self, instance, pin):
        cell = self.master(instance)
        inputs = [name for name, direction in cell.directions.items() if direction == "input"]
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.functions[pin], inputs)
        connections = self.netlist.instances[instance]
        values = [self.signature(connections[name][0]) if connections.get(name) else 0 for name in inputs]
        return self.functions[key](*values)

    # Next state of a register, with the enable of its clock gate
    def next_state(self, instance):
        data = self.signature(self.netlist.instances[instance]["D"][0])
        gate = self.clock_gate(instance)
        if gate is None:
            return data
        enable = self.signature(self.netlist.instances[gate]["ENA"][0])
        state = random_word(f"register:{self.registers[instance][0]}")
        return (enable & data) | ((MASK ^ enable) & state)

    # Clock of a register: root port, edge, clock gate and its enable
    def clock(self, instance):
        edge = "fall" if self.netlist.masters[instance][:4] in ("DFFL", "SDFL") else "rise"
        gate = self.clock_gate(instance)
        net = self.netlist.instances[gate or instance]["CLK"][0]
        driver = self.driver.get(net, ("", net))
        while driver[0] and self.netlist.masters[driver[0]].startswith("BUF"):
            driver = self.driver.get(self.netlist.instances[driver[0]]["A"][0], ("", "?"))
        if gate is None:
            return (driver[1], edge, None)
        return (driver[1], edge, self.signature(self.netlist.instances[gate]["ENA"][0]))

    # Clock gate of a register, through the buffers of a clock tree
    def clock_gate(self, instance):
        net = self.netlist.instances[instance]["CLK"][0]
        driver = self.driver.get(net, ("", ""))[0]
        while driver and self.netlist.masters[driver].startswith("BUF"):
            net = self.netlist.instances[driver]["A"][0]
            driver = self.driver.get(net, ("", ""))[0]
        if driver and not self.master(driver).clock_gate:
            sys.exit(f"eco_patch.py: clock of {instance} comes from {driver}")
        return driver or None


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Data endpoints by a name that both netlists share, with the driving net
def endpoints(design):
    result = {}
    for instance, pins in design.pins.items():
        cell = design.master(instance)
        if not design.is_boundary(instance) or cell.clock_gate:
            continue
        if instance in design.registers:
            key = f"register:{design.registers[instance][0]}"
        else:
            key = f"pin:{instance}"
        for pin, net, direction in pins:
            if direction == "input" and pin not in ("CLK", "clk", "rclk", "wclk"):
                result[f"{key}/{pin}"] = (instance, pin, net)
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            result[f"port:{port}"] = ("", port, port)
    return result


# Nets of the closed layout that a copied cone can read instead of a copy,
# by their function in the layout itself: repair may have rebuilt a cone
# and kept its driver's name. Signatures that are nearly constant are left
# out, because a rare difference would not show in them. Of equal nets, the
# one with the fewest logic levels is read, then one that synthesis made
# ahead of the buffers that repair added after it, then the one with the
# fewest loads.
def reusable_nets(path, cells, registers, synthesized):
    netlist = read_netlist(path)
    for instance in list(netlist.instances):
        if netlist.masters[instance] not in cells and not netlist.instances[instance]:
            del netlist.instances[instance]
            del netlist.masters[instance]
    layout = Design(netlist, cells, registers)
    layout.signatures["scan_en"] = 0
    floor = WIDTH // 64
    result = defaultdict(list)
    for net, (instance, pin) in layout.driver.items():
        if instance == "" or layout.is_boundary(instance):
            continue
        value = layout.signature(net)
        ones = bin(value).count("1")
        if not floor <= ones <= WIDTH - floor:
            continue
        rank = (layout.depth(net), synthesized.get(net) != instance, len(layout.loads[net]))
        result[value].append((rank, net))
    return {value: [(net, rank[0], layout.support(net)) for rank, net in sorted(candidates)]
            for value, candidates in result.items()}


# Synthesis numbers its clock gates afresh, so a gate of the changed netlist
# can carry the name of an unrelated gate of the closed layout. Sign-off pairs
# the two by that name once a latch in the layout reads a gated clock (the
# scan lockup latch), and then reports the gate as changed. Each gate takes
# the name of the closed gate that clocks most of its registers, new gates
# take their names in the patch, and the rest a name of their own.
def write_reference(path, out, old, new, gate_names):
    def gated(design):
        groups = defaultdict(set)
        for instance, (source, _, _) in design.registers.items():
            gate = design.clock_gate(instance)
            if gate is not None:
                groups[gate].add(source)
        return groups

    owner = {source: gate for gate, sources in gated(old).items() for source in sources}
    names = {}
    taken = set()
    # A name of its own is one that no gate of the old netlist carries, which
    # may itself be a reference written here
    used = {gate for gate in old.netlist.instances if old.master(gate).clock_gate} | set(gate_names.values())
    spare = 0
    for gate, sources in sorted(gated(new).items(), key=lambda item: (len(item[0]), item[0])):
        votes = defaultdict(int)
        for source in sources:
            if source in owner:
                votes[owner[source]] += 1
        best = max(sorted(votes), key=votes.get) if votes else None
        if gate in gate_names:
            names[gate] = gate_names[gate]
        elif best is not None and best not in taken:
            names[gate] = best
            taken.add(best)
        else:
            while f"eco_synth_gate_{spare}" in used:
                spare += 1
            names[gate] = f"eco_synth_gate_{spare}"
            spare += 1
    kept = [gate for gate in new.netlist.instances if new.master(gate).clock_gate and gate not in names]
    if len(set(names.values()) | set(kept)) != len(names) + len(kept):
        sys.exit("eco_patch.py: two clock gates of the reference share a name")

    def rename(match):
        name = match.group(4).lstrip("\\")
        cell = new.cells.get(match.group(2))
        if name not in names or cell is None or not cell.clock_gate:
            return match.group(0)
        return match.group(1) + match.group(2) + match.group(3) + names[name] + match.group(5)

    text = re.sub(r"(?m)^(\s*)(\w+)(\s+)(\\?[^\s(]+)(\s*\()", rename, open(path).read())
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the closed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--layout", required=True, help="netlist of the closed layout")
    parser.add_argument("--flop", default="SDFHx1", help="scan flop that new registers become")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference", help="changed netlist with the clock gates under their closed names")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Design(read_netlist(arguments.old), cells, read_registers(arguments.old_registers))
    new = Design(read_netlist(arguments.new), cells, read_registers(arguments.new_registers))
    old_by_source = {source: instance for instance, (source, _, _) in old.registers.items()}

    # Endpoints by function
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    # An endpoint changes when its signature differs, or when it reads a
    # register that only the new netlist has: a new register can matter in a
    # case too rare for the random values, such as one APB address.
    new_only = {f"register:{source}" for source, _, _ in new.registers.values()
                if source not in old_by_source}

    def reads_new(instance, net):
        support = new.support(net)
        gate = new.clock_gate(instance) if instance in new.registers else None
        if gate is not None:
            support = support | new.support(new.netlist.instances[gate]["ENA"][0])
        return bool(support & new_only)

    changed = []
    for key, (instance, pin, net) in sorted(new_ends.items()):
        if key not in old_ends:
            if not key.startswith("register:"):
                sys.exit(f"eco_patch.py: endpoint {key} is not in the closed netlist")
        elif key.startswith("register:") and pin == "D":
            if old.next_state(old_ends[key][0]) != new.next_state(instance) or reads_new(instance, net):
                changed.append(key)
        elif old.signature(old_ends[key][2]) != new.signature(net) or reads_new(instance, net):
            changed.append(key)
    removed = sorted(key for key in old_ends if key not in new_ends and not key.startswith("register:"))
    if removed:
        sys.exit(f"eco_patch.py: endpoints gone from the changed netlist: {removed[:5]}")

    # Registers: new and gone
    new_registers = sorted(instance for instance, (source, _, _) in new.registers.items()
                           if source not in old_by_source)
    new_sources = {source for source, _, _ in new.registers.values()}
    gone_registers = sorted(instance for instance, (source, _, _) in old.registers.items()
                            if source not in new_sources)

    # Registers that synthesis gated in one netlist and not in the other are
    # changed only if their next state differs. A changed register whose
    # clock gate or enable changed too moves to its new group.
    reclocked = []
    for key in changed:
        if key.startswith("register:"):
            instance = new_ends[key][0]
            old_clock = old.clock(old_ends[key][0])
            new_clock = new.clock(instance)
            if old_clock[:2] != new_clock[:2]:
                sys.exit(f"eco_patch.py: {instance} changes its clock, which is not handled")
            if old_clock != new_clock:
                reclocked.append((old_ends[key][0], instance))

    # A register that moves leaves its closed group. Left in it, it could be
    # the nearest neighbour of a new register, which would then take the
    # leaf of the moved register's new clock gate and its enable.
    moving = {old_instance for old_instance, _ in reclocked}
    old_groups = defaultdict(list)
    for instance in old.registers:
        if instance not in moving:
            old_groups[old.clock(instance)].append(instance)

    # ------------------------------------------------------------------------
    # Cones to copy
    # ------------------------------------------------------------------------

    synthesized = {net: instance for net, (instance, pin) in old.driver.items()}
    reusable = reusable_nets(arguments.layout, cells, old.registers, synthesized)
    reused = set()

    new_by_name = {instance: True for instance in new_registers}
    copied = {}
    references = {}
    new_gates = {}

    def reference(net):
        if net in references:
            return references[net]
        if net.startswith("1'b"):
            sys.exit(f"eco_patch.py: constant {net} in a cone")
        instance, pin = new.driver[net]
        if instance == "":
            result = ("port", pin)
        elif instance in new.registers:
            source = new.registers[instance][0]
            if source in old_by_source:
                result = ("flop", old_by_source[source], pin)
            else:
                result = ("net", f"eco_net_{len(references)}")
        elif new.is_boundary(instance):
            if new.master(instance).clock_gate:
                sys.exit(f"eco_patch.py: clock gate output {net} in a data cone")
            result = ("pin", instance, pin)
            if instance not in old.netlist.instances:
                sys.exit(f"eco_patch.py: macro {instance} is not in the closed netlist")
        # A closed net with more logic levels than the new one would put
        # the copy behind logic that synthesis built in parallel.
        elif reusable_net(net):
            result = ("old", reusable_net(net))
            reused.add(result[1])
        else:
            result = ("net", f"eco_net_{len(references)}")
        references[net] = result
        if result[0] == "net" and instance not in new_by_name:
            copy_cell(instance)
        return result

    # A closed net is read only if it also depends on exactly the same start
    # points, since equal signatures can hide a difference in a rare case,
    # such as one register address of the APB decode.
    def reusable_net(net):
        for closed, depth, support in reusable.get(new.signature(net), []):
            if depth <= new.depth(net) and support == new.support(net):
                return closed
        return None

    def copy_cell(instance):
        if instance in copied:
            return
        copied[instance] = f"eco_cell_{len(copied)}"
        for pin, net, direction in new.pins[instance]:
            if direction != "output":
                reference(net)

    # A register joins a group of the closed design that has its clock and
    # enable. Otherwise its clock gate is copied, and any register of its
    # clock is a neighbour in the chain.
    def clock_group(instance):
        clock = new.clock(instance)
        if clock in old_groups:
            return None, old_groups[clock]
        if clock[2] is None:
            sys.exit(f"eco_patch.py: no register of the closed design has the clock of {instance}")
        gate = new.clock_gate(instance)
        new_gates.setdefault(gate, None)
        return gate, [other for key, members in old_groups.items() if key[:2] == clock[:2]
                      for other in members]

    for key in changed:
        reference(new_ends[key][2])
    moves = []
    for old_instance, instance in reclocked:
        gate, neighbours = clock_group(instance)
        moves.append((old_instance, gate, [other for other in neighbours if other != old_instance]))
    flops = []
    for instance in new_registers:
        source = new.registers[instance][0]
        pins = {pin: net for pin, net, direction in new.pins[instance]}
        data = reference(pins["D"])
        output = reference(pins["QN"])
        gate, neighbours = clock_group(instance)
        master = new.netlist.masters[instance]
        match = re.match(r"DFF([HL])QNx\d+(_ASAP7_75t_\w+)", master)
        if not match:
            sys.exit(f"eco_patch.py: no scan flop for {master}")
        flop_master = f"{arguments.flop.replace('SDFH', 'SDF' + match.group(1))}{match.group(2)}"
        flops.append((instance, flop_master, data, output, gate, neighbours))

    gates = []
    for gate in new_gates:
        pins = {pin: net for pin, net, direction in new.pins[gate]}
        enable = reference(pins["ENA"])
        output = ("net", f"eco_net_{len(references)}")
        references[pins["GCLK"]] = output
        root = new.driver.get(pins["CLK"], ("", "?"))[1]
        neighbours = [other for other in old.netlist.instances if old.master(other).clock_gate
                      and old.driver.get(old.netlist.instances[other]["CLK"][0], ("", ""))[1] == root]
        gates.append((f"eco_gate_{len(gates)}", new.netlist.masters[gate], enable, output, neighbours))
    gate_names = {gate: name for gate, (name, *_rest) in zip(new_gates, gates)}

    ends = []
    for key in changed:
        instance, pin, net = new_ends[key]
        if instance == "":
            ends.append(("port", pin, references[net]))
        else:
            target = old_ends[key][0]
            ends.append(("pin", target, pin, references[net]))

    # ------------------------------------------------------------------------
    # Patch for the layout
    # ------------------------------------------------------------------------

    def tcl(item):
        return "{" + " ".join("{" + str(part) + "}" for part in item) + "}"

    def names(items):
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    with open(arguments.out, "w") as handle:
        handle.write("set patch_cells {\n")
        for instance, name in copied.items():
            connections = []
            for pin, net, direction in new.pins[instance]:
                # An output whose net is read from the closed design, or
                # read nowhere, stays open.
                if net in references and (direction != "output" or references[net][0] == "net"):
                    connections.append("{" + pin + "} " + tcl(references[net]))
            handle.write(f"    {{{name} {new.netlist.masters[instance]} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n\nset patch_flops {\n")
        for instance, master, data, output, gate, neighbours in flops:
            clock = ("gate", gate_names[gate]) if gate is not None else ("leaf",)
            handle.write(f"    {{{{{instance}}} {master} {tcl(data)} {tcl(output)} {tcl(clock)} "
                         f"{names(neighbours)}}}\n")
        handle.write("}\n\nset patch_moves {\n")
        for instance, gate, neighbours in moves:
            clock = ("gate", gate_names[gate]) if gate is not None else ("leaf",)
            handle.write(f"    {{{{{instance}}} {tcl(clock)} {names(neighbours)}}}\n")
        handle.write("}\n\nset patch_gates {\n")
        for name, master, enable, output, neighbours in gates:
            handle.write(f"    {{{name} {master} {tcl(enable)} {tcl(output)} {names(neighbours)}}}\n")
        handle.write("}\n\nset patch_ends {\n")
        for end in ends:
            handle.write(f"    {{{names(end[:-1])} {tcl(end[-1])}}}\n")
        handle.write("}\n\nset patch_gone {\n")
        for instance in gone_registers:
            handle.write(f"    {{{instance}}}\n")
        handle.write("}\n")

    if arguments.reference:
        write_reference(arguments.new, arguments.reference, old, new, gate_names)

    kinds = defaultdict(int)
    for key in changed:
        kinds[key.split(":")[0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints compared {len(new_ends)}, changed {len(changed)} "
                     f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})\n")
        handle.write(f"registers new {len(new_registers)}, gone {len(gone_registers)}, "
                     f"moved to another clock group {len(moves)}, "
                     f"clock gates new {len(gates)}\n")
        handle.write(f"cells copied {len(copied)}, nets of the closed design read {len(reused)}\n\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for instance in new_registers:
            handle.write(f"new register {instance}\n")
        for instance in gone_registers:
            handle.write(f"gone register {instance}\n")
        for instance, gate, _ in moves:
            handle.write(f"register {instance} to clock gate {gate_names.get(gate, 'of the closed design')}\n")
    print(f"Patch: {len(changed)} of {len(new_ends)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(gone_registers)} gone, {len(gates)} new clock gates, {len(copied)} cells to copy, "
          f"{len(reused)} nets of the closed design read")


if __name__ == "__main__":
    main()
