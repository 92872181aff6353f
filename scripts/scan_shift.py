# ============================================================================
# scan_shift.py : traces and shifts every scan chain of a netlist
# ============================================================================

import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
EXTRA_CYCLES = 256

BLOCK_WORDS = {"module", "endmodule", "primitive", "endprimitive", "table", "endtable", "specify", "endspecify"}
TOKEN = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(2):
            yield match.group(1) + re.sub(r"\s", "", match.group(2))
        else:
            yield match.group()


def split_statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    statement = []
    for word in tokens(text):
        if word == ";":
            yield statement
            statement = []
        elif word in BLOCK_WORDS:
            if statement:
                yield statement
            statement = [word] if word in ("module", "primitive") else []
            if word == "endmodule":
                yield [word]
        else:
            statement.append(word)


def flatten(expression):
    return [word for word in expression if word not in ("{", "}", ",")]


def net_name(word):
    return word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.assigns = []


def read_netlist(path):
    netlist = Netlist()
    text = open(path).read()
    for statement in split_statements(text):
        if not statement or statement[0] in ("module", "endmodule", "wire"):
            continue
        if statement[0] in ("input", "output"):
            words = [word for word in statement[1:] if word != ","]
            if words[0] == "[":
                words = words[5:]
            for name in words:
                netlist.ports[net_name(name)] = statement[0]
            continue
        if statement[0] == "assign":
            netlist.assigns.append((net_name(statement[1]), [net_name(word) for word in flatten(statement[3:])]))
            continue
        cell, name = statement[0], net_name(statement[1])
        connections = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                expression = []
                index += 3
                while depth > 0 or statement[index] != ")":
                    word = statement[index]
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    expression.append(word)
                    index += 1
                connections[pin] = [net_name(word) for word in flatten(expression)]
            index += 1
        netlist.cells[name] = cell
        netlist.pins[name] = connections
    return netlist


def read_outputs(model_files):
    outputs = collections.defaultdict(set)
    for path in model_files:
        module = None
        for statement in split_statements(open(path, errors="replace").read()):
            if statement and statement[0] == "module":
                module = statement[1]
                header = statement[2:]
                for position, word in enumerate(header):
                    if word == "output":
                        names = [name for name in header[position + 1:] if re.match(r"[A-Za-z_]", name)]
                        names = [name for name in names if name not in ("logic", "wire", "reg")]
                        outputs[module].add(names[0])
            elif statement and statement[0] == "output" and module:
                names = [name for name in statement[1:]
                         if re.match(r"[A-Za-z_]", name) and name not in ("logic", "wire", "reg")]
                outputs[module].update(names)
            elif statement == ["endmodule"]:
                module = None
    return outputs


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.readers = collections.defaultdict(list)
        for name, connections in netlist.pins.items():
            cell_outputs = outputs.get(base_cell(netlist.cells[name]), set())
            for pin, nets in connections.items():
                if pin not in cell_outputs:
                    for net in nets:
                        self.readers[net].append((name, pin))
        for target, sources in netlist.assigns:
            if len(sources) == 1:
                self.readers[sources[0]].append(("=" + target, "A"))
        self.scan_enable = self.buffered("scan_en")

    def kind(self, name):
        if name.startswith("="):
            return "assign"
        cell = self.netlist.cells[name]
        if re.match(r"(BUF|HB)", cell):
            return "buffer"
        if re.match(r"(INV|CKINV)", cell):
            return "inverter"
        if cell.startswith("SDF"):
            return "flop"
        if re.match(r"D[HL]L", cell):
            return "latch"
        if cell.startswith("AND2"):
            return "and"
        return "other"

    def output_net(self, name, pin):
        if name.startswith("="):
            return name[1:]
        return self.netlist.pins[name][pin][0]

    # Nets that carry a net's own value, through buffers and pairs of
    # inverters, which timing repair puts into long nets
    def buffered(self, net):
        parity = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for name, pin in self.readers[current]:
                kind = self.kind(name)
                if kind in ("buffer", "assign", "inverter"):
                    output = self.output_net(name, "Y")
                    if output not in parity:
                        parity[output] = parity[current] ^ (kind == "inverter")
                        queue.append(output)
        return {name for name, odd in parity.items() if not odd}

    # Next scan element behind a net, through buffers, inverters and the scan_en gate
    def next_elements(self, net):
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, parity = queue.pop()
            if self.netlist.ports.get(current.split("[")[0]) == "output":
                found.append(("port", current, parity))
            for name, pin in self.readers[current]:
                kind = self.kind(name)
                step = None
                if kind == "assign":
                    step = (name[1:], parity)
                elif kind in ("buffer", "inverter"):
                    step = (self.output_net(name, "Y"), parity ^ (kind == "inverter"))
                elif kind == "and":
                    other = [nets[0] for other_pin, nets in self.netlist.pins[name].items()
                             if other_pin in ("A", "B") and other_pin != pin]
                    if other and other[0] in self.scan_enable:
                        step = (self.output_net(name, "Y"), parity)
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", name, parity))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, parity))
                if step and step[0] not in seen:
                    seen.add(step[0])
                    queue.append(step)
        return found


def trace_chain(graph, chain):
    net = f"scan_in[{chain}]"
    flops = []
    latches = 0
    parity = 0
    visited = set()
    while True:
        found = [element for element in graph.next_elements(net) if element[1] not in visited]
        ports = [element for element in found if element[0] == "port" and element[1].startswith("scan_out[")]
        cells = [element for element in found if element[0] != "port"]
        if len(cells) > 1:
            names = ", ".join(element[1] for element in cells[:3])
            return flops, latches, parity, f"net {net} branches to {len(cells)} scan inputs ({names})"
        if not cells:
            if len(ports) == 1 and ports[0][1] == f"scan_out[{chain}]":
                return flops, latches, parity ^ ports[0][2], None
            if ports:
                return flops, latches, parity, f"net {net} reaches {ports[0][1]}, not scan_out[{chain}]"
            return flops, latches, parity, f"net {net} after {len(flops)} flops reaches no scan input or scan_out"
        kind, name, step_parity = cells[0]
        visited.add(name)
        parity ^= step_parity
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            net = graph.netlist.pins[name]["QN"][0]
        else:
            latches += 1
            net = graph.netlist.pins[name]["Q"][0]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit has behavioural models of its RVT cells alone, so each LVT and
# SLVT cell of the netlist becomes a wrapper around its RVT twin.
def write_wrappers(path, netlist, model_outputs, model_files):
    ports = {}
    for model in model_files:
        for statement in split_statements(open(model, errors="replace").read()):
            if statement and statement[0] == "module" and "(" in statement:
                header = statement[statement.index("(") + 1:]
                ports[statement[1]] = [word for word in header if re.match(r"[A-Za-z_]", word)]
    lines = []
    for cell in sorted(set(netlist.cells.values())):
        base = base_cell(cell)
        if base == cell or base not in ports:
            continue
        names = ports[base]
        outputs = [name for name in names if name in model_outputs[base]]
        inputs = [name for name in names if name not in outputs]
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"module {cell} ({', '.join(names)});")
        lines.append(f"    output {', '.join(outputs)};")
        if inputs:
            lines.append(f"    input {', '.join(inputs)};")
        lines.append(f"    {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--netlist-options", default="", help="options of a netlist run")
    parser.add_argument("--library-option", default="", help="option that names a cell library, with {path}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Cell models and netlist
    kit_files = sorted(glob.glob(os.path.join(args.kit_models, "asap7sc7p5t_*.v")))
    kit_files.append(os.path.join(args.kit_models, "empty.v"))
    outputs = read_outputs(kit_files + args.models)
    netlist = read_netlist(args.netlist)
    graph = Graph(netlist, outputs)
    flop_total = sum(1 for cell in netlist.cells.values() if cell.startswith("SDF"))

    # Chains from scan_in to scan_out
    traces = [trace_chain(graph, chain) for chain in range(CHAINS)]
    chained = set()
    for flops, _, _, _ in traces:
        chained.update(flops)
    table = []
    for flops, latches, parity, problem in traces:
        table.append(0 if problem else (parity << 16) | len(flops))
    with open(os.path.join(args.out, "chains.hex"), "w") as handle:
        handle.write("\n".join(f"{entry:08x}" for entry in table) + "\n")
    lengths = [len(flops) for flops, _, _, problem in traces if not problem]
    print(f"scan_shift: {args.netlist}, {flop_total} scan flops, {len(chained)} on traced chains, "
          f"{time.time() - started:.0f} s to trace")

    # Simulation
    wrappers = os.path.join(args.out, "cell_wrappers.v")
    write_wrappers(wrappers, netlist, outputs, kit_files)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(args.bench), os.path.abspath(args.netlist), wrappers]
                               + [os.path.abspath(model) for model in args.models]
                               + [args.library_option.format(path=path) for path in kit_files]) + "\n")
    cycles = max(lengths or [0]) + EXTRA_CYCLES
    command = shlex.split(args.simulator.format(files=file_list, top="scan_shift_tb")) + \
        shlex.split(args.netlist_options) + [
        f"+chains={os.path.join(args.out, 'chains.hex')}", f"+cycles={cycles}", f"+seed={args.seed}"]
    with open(os.path.join(args.out, "sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    results = {}
    for line in open(log_path, errors="replace"):
        match = re.match(r"chain (\d+) (PASS|FAIL)(.*)", line.strip())
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).strip())

    # One line per chain
    passed = 0
    for chain, (flops, latches, parity, problem) in enumerate(traces):
        verdict, detail = results.get(chain, ("FAIL", "no result from the simulation"))
        if problem:
            verdict = "FAIL"
            detail = f"trace: {problem}; simulation: {detail}"
        else:
            polarity = "inverting" if parity else "non-inverting"
            detail = f"{len(flops)} flops, {latches} lockup latches, {polarity}" + (f"; {detail}" if detail else "")
        passed += verdict == "PASS"
        print(f"scan chain {chain:2d}: {verdict}  {detail}")
    unchained = flop_total - len(chained)
    if unchained:
        print(f"scan_shift: {unchained} scan flops lie on no traced chain")
    if status != 0:
        print(f"scan_shift: simulator exit {status}, see {log_path}")
    verdict = "PASS" if passed == CHAINS and not unchained and status == 0 else "FAIL"
    print(f"scan_shift: {verdict}, {passed} of {CHAINS} chains shift correctly, {time.time() - started:.0f} s")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
