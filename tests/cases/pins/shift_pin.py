# ============================================================================
# shift_pin.py : a bad copy of a pin file for the pin check's own test
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_pins import EDGE_TOLERANCE, read_pin_file  # noqa: E402

# Track pitch of the west and east pins' layer (M4) in um
TRACK = 0.048
LOCATION = re.compile(r"(-location\s+\{)\s*(\S+)\s+(\S+)\s*(\})")
NAME = re.compile(r"-pin_name\s+\{?([^}\s]+)\}?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pin_file")
    parser.add_argument("out")
    parser.add_argument("--pin", help="pin to move in y (default the first west pin)")
    parser.add_argument("--all-west", action="store_true", help="move every west pin, not one")
    parser.add_argument("--step", type=float, default=TRACK, help=f"move in y in um (default {TRACK})")
    parser.add_argument("--swap-south", nargs="*", metavar="NAME",
                        help="swap the x of two south pins (default the first two of the file)")
    args = parser.parse_args()

    # The die's width does not matter here: west pins touch x 0, south pins y 0
    pins = read_pin_file(args.pin_file, (0.0, 0.0, float("inf"), float("inf"))).pins
    order = list(pins)
    west = [name for name in order if abs(pins[name][1][0]) <= EDGE_TOLERANCE]
    south = [name for name in order if abs(pins[name][1][1]) <= EDGE_TOLERANCE]

    lines = open(args.pin_file).read().splitlines(keepends=True)
    places = {}
    for index, line in enumerate(lines):
        name, location = NAME.search(line), LOCATION.search(line)
        if line.lstrip().startswith("place_pin") and name and location:
            places[name.group(1)] = (index, float(location.group(2)), float(location.group(3)))

    if args.swap_south is not None:
        names = args.swap_south or south[:2]
        if len(names) != 2 or not all(name in south for name in names) or names[0] == names[1]:
            sys.exit(f"shift_pin: need two south pins of {args.pin_file}, not {names}")
        (first, x1, y1), (second, x2, y2) = places[names[0]], places[names[1]]
        relocate(lines, first, x2, y1)
        relocate(lines, second, x1, y2)
        change = f"south pins {names[0]} and {names[1]} swapped in x"
    elif args.all_west:
        for name in west:
            index, x, y = places[name]
            relocate(lines, index, x, round(y + args.step, 4))
        change = f"all {len(west)} west pins moved by {args.step:g} um in y"
    else:
        name = args.pin or (west[0] if west else None)
        if name not in places:
            sys.exit(f"shift_pin: no pin {name} in {args.pin_file}")
        index, x, y = places[name]
        relocate(lines, index, x, round(y + args.step, 4))
        change = f"pin {name} moved from y {y:g} to y {round(y + args.step, 4):g}"

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"shift_pin: {args.out} with {change}")


def relocate(lines, index, x, y):
    lines[index] = LOCATION.sub(lambda match: f"{match.group(1)}{x:g} {y:g}{match.group(4)}", lines[index], 1)


if __name__ == "__main__":
    main()
