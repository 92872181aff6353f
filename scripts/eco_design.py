# ============================================================================
# eco_design.py : design description of a patched copy of the sources
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json inside the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project root")
    parser.add_argument("--period", metavar="PORT=NS", action="append", default=[],
                        help="a clock's period and target in a speed grade")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints in a speed grade")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources and bench files move into the copy; data and documents stay
    moved = 0
    for key in ("files", "inc"):
        design[key] = [os.path.join(args.prefix, path) for path in design[key]]
        moved += len(design[key])
    for key in ("files", "inc"):
        design["bench"][key] = [os.path.join(args.prefix, path) for path in design["bench"][key]]
        moved += len(design["bench"][key])

    # A speed grade keeps the function and changes clocks and constraints
    for setting in args.period:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco_design: no clock on port {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing or moved == 0:
        sys.exit(f"eco_design: missing in the copy: {missing or 'every file'}")

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO design: {moved} files under {args.prefix}")


if __name__ == "__main__":
    main()
