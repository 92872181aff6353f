# ============================================================================
# spare_taps.py : spare flop taps against the released layout
# ============================================================================

import argparse
import sys


def read(path):
    flops, leaves = {}, {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "flop":
            flops[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), int(fields[5]))
        elif fields[0] == "leaf":
            leaves[fields[1]] = (float(fields[2]), int(fields[3]))
        else:
            sys.exit(f"spare_taps.py: unread line in {path}: {line.strip()}")
    return flops, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="taps file of the released layout")
    parser.add_argument("spare", help="taps file of the spare revision")
    args = parser.parse_args()
    _, before = read(args.released)
    flops, after = read(args.spare)
    if not flops or set(before) != set(after):
        sys.exit("spare_taps.py: the two files list different leaves, or no spare flop")

    print(f"{'Leaf':24} {'Registers':>9} {'Released ps':>12} {'Spare ps':>9} {'Shift ps':>9}")
    shifts = []
    for leaf in sorted(after):
        shift = after[leaf][0] - before[leaf][0]
        shifts.append(shift)
        print(f"{leaf:24} {after[leaf][1]:9d} {before[leaf][0]:12.1f} {after[leaf][0]:9.1f} {shift:9.1f}")
    print()
    print(f"{'Spare flop':22} {'Leaf':24} {'Arrival ps':>10} {'Region ps':>10} {'Registers':>9} {'Lead ps':>8}")
    leads = []
    for name in sorted(flops, key=lambda text: [int(part) if part.isdigit() else part for part in text.split("_")]):
        leaf, arrival, region, count = flops[name]
        leads.append(region - arrival)
        print(f"{name:22} {leaf:24} {arrival:10.1f} {region:10.1f} {count:9d} {region - arrival:8.1f}")
    print()
    print(f"Taps: {len(flops)} spare flops on {len(after)} leaves; leaf shift {min(shifts):.1f} to {max(shifts):.1f} ps; "
          f"spare flop against its region {min(leads):.1f} to {max(leads):.1f} ps (positive: the spare is earlier)")


if __name__ == "__main__":
    main()
