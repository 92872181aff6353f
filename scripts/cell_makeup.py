# ============================================================================
# cell_makeup.py : cell count of a netlist by kind
# ============================================================================

import argparse
import collections
import re
import sys

# Instance name prefixes that the layout stages give to the cells they add
ADDED = [
    ("clkbuf", "clock tree buffers"),
    ("clkinv", "clock tree buffers"),
    ("macro_clock_buffer", "clock tree buffers"),
    ("pclk", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("eco_hold", "hold buffers"),
    ("eco_parity_hold", "hold buffers"),
    ("eco_repair", "repair buffers"),
    ("eco_setup", "repair buffers"),
    ("rebuffer", "repair buffers"),
    ("load", "repair buffers"),
    ("fanout", "repair buffers"),
    ("split", "repair buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("spare_hold", "hold buffers"),
    ("spare_", "spare cells"),
]

ORDER = ["logic", "scan flops", "clock gates", "lockup latches", "clock tree buffers",
         "hold buffers", "repair buffers", "port buffers", "spare cells"]


def kind(master, name):
    if name.startswith("spare_") and not name.startswith("spare_hold"):
        return "spare cells"
    if master.startswith(("SDF", "DFF")):
        return "scan flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("DLL", "DHL")):
        return "lockup latches"
    for prefix, label in ADDED:
        if name.startswith(prefix):
            return label
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--functions", type=int, metavar="N",
                        help="list the N functions with the most cells, drive and threshold aside")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if "endmodule" not in text or ");" not in text:
        sys.exit(f"cell_makeup: {args.netlist} holds no module with ports")
    body = text.split(");", 1)[1]
    counts = collections.Counter()
    functions = collections.Counter()
    taps = macros = 0
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", body, re.M):
        name = name.lstrip("\\")
        if not master.startswith(("TAPCELL", "fake")) and not name.startswith("spare_"):
            functions[re.sub(r"(x\d+\w*|xp\d+)?_ASAP7_75t_\w+$", "", master)] += 1
        if master.startswith("TAPCELL"):
            taps += 1
        elif master.startswith("fake"):
            macros += 1
        else:
            counts[kind(master, name)] += 1
    total = sum(counts.values())
    if total == 0 or counts["scan flops"] == 0:
        sys.exit(f"cell_makeup: no cells or no flip-flops read from {args.netlist}")

    if args.functions:
        for function, count in functions.most_common(args.functions):
            print(f"{function:<20} {count:>7,}")
        return
    for label in ORDER:
        print(f"{label:<20} {counts[label]:>7,}")
    print(f"{'total':<20} {total:>7,}")
    print(f"{'taps (not counted)':<20} {taps:>7,}")
    print(f"{'macros':<20} {macros:>7,}")


if __name__ == "__main__":
    main()
