# ============================================================================
# pin_file.py : signal pins of a DEF as placement commands
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the layout whose pins are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]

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
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"pin_file: {len(lines)} pins to {args.out}")


if __name__ == "__main__":
    main()
