# ============================================================================
# pin_file.py : signal pins of a DEF as placement commands
# ============================================================================

import argparse
import re
import sys

# Track pitch of the south pins' layer (M5) in um
SOUTH_PITCH = 0.048

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the layout whose pins are kept")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=float,
                        help="width of a narrower die of the same height: west pins stay, east pins follow "
                             "the east edge, and each south pin keeps its distance from the nearest of the "
                             "south-west corner, the middle of the south edge and the south-east corner")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    move = edge_move(die, args.width) if args.width else None

    lines = []
    for name, _, body in PIN.findall(pins):
        if "+ SPECIAL" in body:
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or not placed or placed.group(4) != "N":
            sys.exit(f"pin_file: pin {name} has {len(layers)} shapes or no upright place")
        layer, x0, y0, x1, y1 = layers[0][0], *map(int, layers[0][1:])
        x, y = int(placed.group(2)), int(placed.group(3))
        center = ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
        size = ((x1 - x0) / units, (y1 - y0) / units)
        if move:
            center = move(name, (x + x0) / units, (y + y0) / units, (x + x1) / units, center)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{center[0]:g} {center[1]:g}}} "
                     f"-pin_size {{{size[0]:g} {size[1]:g}}} -placed_status")
    if not lines:
        sys.exit(f"pin_file: no signal pin in {args.def_file}")

    header = [
        "# " + "=" * 76,
        "# " + f"{args.out.split('/')[-1]} : pins of the released layout",
        "# " + "=" * 76,
        "",
        f"# Written by scripts/pin_file.py from the released ECO layout. Do not edit.",
        "",
    ]
    if args.width:
        header[1] = "# " + f"{args.out.split('/')[-1]} : pins of a {args.width:g} um wide die"
        header[4:4] = [f"# The die is {die[2] - die[0] - args.width:.3f} um narrower than released: west "
                       "pins keep their places, east pins move", "# with the east edge, and south pins "
                       "keep their distance from the nearest corner or the edge's middle.", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"pin_file: {len(lines)} pins to {args.out}")


def edge_move(die, width):
    """Place of each pin's centre on a die narrowed to the given width."""
    x_low, y_low, x_high, y_high = die
    shrink = (x_high - x_low) - width
    for shift in (shrink, shrink / 2):
        tracks = shift / SOUTH_PITCH
        if abs(tracks - round(tracks)) > 1e-6:
            sys.exit(f"pin_file: a shift of {shift:.4f} um is not a whole number of {SOUTH_PITCH} um tracks")
    middle = (x_low + x_high) / 2

    def move(name, x0, y0, x1, center):
        if x0 == x_low:
            return center
        if x1 == x_high:
            return (round(center[0] - shrink, 4), center[1])
        if y0 == y_low:
            anchors = [(abs(center[0] - x_low), 0.0), (abs(center[0] - middle), shrink / 2),
                       (abs(center[0] - x_high), shrink)]
            return (round(center[0] - min(anchors)[1], 4), center[1])
        sys.exit(f"pin_file: pin {name} is not on the west, east or south edge")
    return move


if __name__ == "__main__":
    main()
