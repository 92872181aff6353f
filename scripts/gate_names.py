# ============================================================================
# gate_names.py : a synthesized netlist with its clock gates named after a layout
# ============================================================================
#
# Synthesis numbers clock gates afresh, and sign-off pairs a layout's gates
# with the reference's by name once a latch reads a gated clock. This writes
# the synthesized netlist of a changed RTL with each clock gate under the name
# of the gate that clocks most of its registers in a netlist already named
# after the layout (the rule of eco_patch.py, which this reuses).

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_patch import Design, read_liberty, read_netlist, read_registers, write_reference  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--named", required=True, help="netlist whose clock gates carry the layout's names")
    parser.add_argument("--named-registers", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    named = Design(read_netlist(arguments.named), cells, read_registers(arguments.named_registers))
    new = Design(read_netlist(arguments.new), cells, read_registers(arguments.new_registers))
    write_reference(arguments.new, arguments.out, named, new, {})
    renamed = sum(1 for instance in new.netlist.instances if new.master(instance).clock_gate)
    print(f"Reference: {renamed} clock gates named after {arguments.named}")


if __name__ == "__main__":
    main()
