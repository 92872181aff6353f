# ============================================================================
# metal_map.py : metal ECO mapped onto spare gates by net function
# ============================================================================

import argparse
import random
import sys

import eco_patch
from eco_patch import MASK, WIDTH, Design, random_word, read_liberty, read_netlist, read_registers

# Register offsets of the register file, as word indices on apb_paddr[11:2]
ID_INDEX = 0x000
IRQ_STATUS_INDEX = 0x005
IRQ_ENABLE_INDEX = 0x006

SPARE_MASTERS = {
    "AO32": "AO32x1_ASAP7_75t_R",
    "AO21": "AO21x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "INV": "INVx1_ASAP7_75t_R",
}


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# Addresses mostly hit the listed registers, so that each decode is true in
# about one vector in sixteen; the rest are random words.
def address_words():
    generator = random.Random(0x48460101)
    indices = []
    for _ in range(WIDTH):
        if generator.random() < 0.75:
            indices.append(generator.randrange(16))
        else:
            indices.append(generator.getrandbits(10))
    words = []
    for bit in range(10):
        word = 0
        for position, index in enumerate(indices):
            if (index >> bit) & 1:
                word |= 1 << position
        words.append(word)
    return indices, words


def decode(indices, value):
    word = 0
    for position, index in enumerate(indices):
        if index == value:
            word |= 1 << position
    return word


# ----------------------------------------------------------------------------
# Nets by function
# ----------------------------------------------------------------------------

class Finder:
    def __init__(self, design):
        self.design = design
        self.by_value = {}
        for net, (instance, _) in design.driver.items():
            if instance == "":
                continue
            value = design.signature(net)
            self.by_value.setdefault(value, []).append(net)

    # The net with the fewest logic levels, then the fewest loads, that
    # carries the function in the polarity asked for. Ports are read behind
    # their input buffers.
    def find(self, value):
        nets = sorted(self.by_value.get(value, []),
                      key=lambda net: (self.design.depth(net), len(self.design.loads[net]), net))
        return nets[0] if nets else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the spare revision")
    parser.add_argument("--registers", required=True, help="register table of its synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    for instance in list(netlist.instances):
        if netlist.masters[instance] not in cells and not netlist.instances[instance]:
            del netlist.instances[instance]
            del netlist.masters[instance]
    registers = read_registers(args.registers)
    design = Design(netlist, cells, registers)

    # Functional mode, with the crafted addresses on apb_paddr[11:2]
    design.signatures["scan_en"] = 0
    indices, words = address_words()
    for bit, word in enumerate(words):
        design.signatures[f"apb_paddr[{bit + 2}]"] = word

    def register(name):
        return random_word(f"register:{name}")

    def port(name):
        return design.signature(name)

    hold = register("u_apb_hold.hold")
    reset = register("u_apb_reset_sync.reset")
    write_strobe = port("apb_psel") & port("apb_penable") & port("apb_pwrite") & register("u_regs.apb_pready")
    targets = {
        "hold": hold,
        "reset": reset,
        "keep": (MASK ^ hold) & (MASK ^ (write_strobe & decode(indices, IRQ_ENABLE_INDEX))),
        "write_data": port("apb_pwdata[2]"),
        "parity_flag": register("u_parity_sync.data_out"),
        "id_read": decode(indices, ID_INDEX),
        "status_read": decode(indices, IRQ_STATUS_INDEX),
        "enable_read": decode(indices, IRQ_ENABLE_INDEX),
    }

    finder = Finder(design)
    anchors = {}
    for label, value in targets.items():
        anchors[label] = {"true": finder.find(value), "inverted": finder.find(MASK ^ value)}
        if anchors[label]["true"] is None and anchors[label]["inverted"] is None:
            sys.exit(f"metal_map.py: no net carries {label} or its complement")

    # Gates of the change, each a spare of its kind. An anchor found only in
    # the other polarity takes an inverter of its own.
    gates = []
    inverted = {}

    def reference(label, polarity="true"):
        net = anchors[label][polarity]
        if net is not None:
            return f"net {net}"
        other = anchors[label]["inverted" if polarity == "true" else "true"]
        if label not in inverted:
            inverted[label] = f"{label}_{polarity}"
            gates.append((inverted[label], "INV", [("A", f"net {other}")]))
        return f"gate {inverted[label]}"

    gates.append(("enable_state", "INV", [("A", "flop QN")]))
    gates.append(("enable_next", "AO32", [("A1", reference("keep", "inverted")), ("A2", reference("hold", "inverted")),
                                          ("A3", reference("write_data")), ("B1", reference("keep")),
                                          ("B2", "gate enable_state")]))
    gates.append(("run", "NOR2", [("A", reference("hold")), ("B", reference("reset"))]))
    gates.append(("parity_enabled", "NOR2", [("A", reference("parity_flag", "inverted")), ("B", "flop QN")]))
    gates.append(("irq_next", "AO21", [("A1", "gate run"), ("A2", "gate parity_enabled"),
                                       ("B", "pin u_regs.irq$_DFF_P_ D")]))
    gates.append(("id_next", "AO21", [("A1", reference("hold", "inverted")), ("A2", reference("id_read")),
                                      ("B", "pin u_regs.apb_prdata[0]$_DFFE_PP_ D")]))
    gates.append(("parity_read", "AO32", [("A1", reference("status_read")), ("A2", reference("parity_flag")),
                                          ("A3", reference("status_read")), ("B1", reference("enable_read")),
                                          ("B2", "gate enable_state")]))
    gates.append(("read_next", "AO21", [("A1", reference("hold", "inverted")), ("A2", "gate parity_read"),
                                        ("B", "pin u_regs.apb_prdata[2]$_DFFE_PP_ D")]))
    rewires = [
        ("flop", "D", "enable_next"),
        ("u_regs.irq$_DFF_P_", "D", "irq_next"),
        ("u_regs.apb_prdata[0]$_DFFE_PP_", "D", "id_next"),
        ("u_regs.apb_prdata[2]$_DFFE_PP_", "D", "read_next"),
    ]

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/metal_map.py from {args.netlist}; do not edit\n\n")
        handle.write("set metal_gates {\n")
        for label, kind, pins in gates:
            pin_text = " ".join(f"{{{pin} {{{source}}}}}" for pin, source in pins)
            handle.write(f"    {{{label} {SPARE_MASTERS[kind]} {{{pin_text}}}}}\n")
        handle.write("}\n\nset metal_rewires {\n")
        for instance, pin, label in rewires:
            handle.write(f"    {{{{{instance}}} {pin} {label}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("# anchor\tpolarity\tnet\tlevels\tloads\n")
        for label, found in anchors.items():
            for polarity, net in found.items():
                if net is not None:
                    handle.write(f"{label}\t{polarity}\t{net}\t{design.depth(net)}\t{len(design.loads[net])}\n")
        handle.write("# gate\tkind\tinputs\n")
        for label, kind, pins in gates:
            handle.write(f"{label}\t{kind}\t" + ", ".join(f"{pin}={source}" for pin, source in pins) + "\n")
    for label, found in anchors.items():
        print(f"Anchor: {label} on " + ", ".join(f"{net} ({polarity})" for polarity, net in found.items() if net))
    counts = {}
    for _, kind, _ in gates:
        counts[kind] = counts.get(kind, 0) + 1
    print(f"Map: {len(gates)} spare gates (" + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f") and one spare flop, {len(rewires)} data pins rewired")


if __name__ == "__main__":
    main()
