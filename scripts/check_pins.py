# ============================================================================
# check_pins.py : holds a layout's pins to the released pins
# ============================================================================

# The chip's stream wiring lands on the west and east pins, so they keep
# their released y and layer on a narrower die. South pins keep their order.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_def_section  # noqa: E402
from pin_file import LAYER, PIN, PLACED  # noqa: E402

RELEASED_WIDTH = 305.37
RELEASED_HEIGHT = 203.58
# A pin touches an edge when its box reaches it within half a DEF unit
EDGE_TOLERANCE = 0.0005
# West and east pins keep their released y centre within this (um)
Y_TOLERANCE = 0.001
MAX_LINES = 50
EDGES = ("west", "east", "south", "north")

OPTION = re.compile(r"-(pin_name|layer|location|pin_size)\s+(\{[^}]*\}|\S+)")
# Box corners of a pin shape in each DEF orientation, from the shape's corners
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


class Pins:
    """Signal pins of one file: name -> (layer, box in um), the die in um,
    and faults of single pins found while reading."""

    def __init__(self, path, die, pins, faults):
        self.path, self.die, self.pins, self.faults = path, die, pins, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released pins (pin file or DEF)")
    parser.add_argument("--layout", required=True, help="layout to check (DEF or pin file)")
    parser.add_argument("--released-width", type=float,
                        help=f"die width of a released pin file (default {RELEASED_WIDTH})")
    parser.add_argument("--released-height", type=float,
                        help=f"die height of a released pin file (default {RELEASED_HEIGHT})")
    parser.add_argument("--width", type=float,
                        help="die width of a layout pin file (needed for one); for a DEF, the width its "
                             "DIEAREA must have")
    parser.add_argument("--height", type=float,
                        help="die height of a layout pin file (default the released die's height)")
    args = parser.parse_args()

    try:
        released = load(args.released, args.released_width or RELEASED_WIDTH,
                        args.released_height or RELEASED_HEIGHT, "--released-width")
        height = args.height or (released.die[3] - released.die[1])
        layout = load(args.layout, args.width, height, "--width")
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("check_pins: 0 west, 0 east, 0 south pins compared, 1 faults: FAIL")
        sys.exit(1)

    faults, counts = compare(released, layout, args.width)
    for fault in faults[:MAX_LINES]:
        print(f"FAIL: {fault}")
    if len(faults) > MAX_LINES:
        print(f"FAIL: {len(faults) - MAX_LINES} more")
    print(f"check_pins: {counts['west']} west, {counts['east']} east, {counts['south']} south pins compared, "
          f"{len(faults)} faults: {'FAIL' if faults else 'PASS'} ({args.layout} against {args.released})")
    sys.exit(1 if faults else 0)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def load(path, width, height, width_option):
    try:
        with open(path, errors="replace") as handle:
            head = handle.read(1 << 16)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if is_def(path, head):
        pins = read_def(path)
    elif re.search(r"^\s*place_pin\b", head, re.M) or path.endswith(".tcl"):
        if width is None:
            raise Unreadable(f"{path} is a pin file: give its die width with {width_option}")
        pins = read_pin_file(path, (0.0, 0.0, width, height))
    else:
        raise Unreadable(f"{path} is neither a DEF nor a pin file of place_pin lines")
    if not pins.pins:
        raise Unreadable(f"no signal pin in {path}")
    return pins


def is_def(path, head):
    if re.search(r"^\s*(VERSION\s+\S+\s*;|DESIGN\s+\S+\s*;|UNITS\s+DISTANCE\s+MICRONS)", head, re.M):
        return True
    return path.lower().endswith(".def") and not re.search(r"^\s*place_pin\b", head, re.M)


def read_pin_file(path, die):
    pins, faults = {}, []
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] != "place_pin":
            raise Unreadable(f"{path}:{number}: not a place_pin line: {text[:60]}")
        options = {key: value.strip("{}").split() for key, value in OPTION.findall(text)}
        try:
            (name,), (layer,) = options["pin_name"], options["layer"]
            x, y = map(float, options["location"])
            size_x, size_y = map(float, options["pin_size"])
        except (KeyError, ValueError):
            raise Unreadable(f"{path}:{number}: place_pin without one name, a layer, a location "
                             f"and a size: {text[:60]}")
        if name in pins:
            faults.append(f"{path}: port {name} is placed twice")
            continue
        pins[name] = (layer, (x - size_x / 2, y - size_y / 2, x + size_x / 2, y + size_y / 2))
    return Pins(path, die, pins, faults)


def read_def(path):
    units, die, lines = read_def_section(path, "PINS")
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        raise Unreadable(f"{path}: no DIEAREA box")
    if not lines:
        raise Unreadable(f"{path}: no PINS section")
    text = "".join(lines)
    statements = re.findall(r"^\s*-\s+\S+", text, re.M)
    found = PIN.findall(text)
    if len(found) != len(statements):
        raise Unreadable(f"{path}: {len(statements)} pins in PINS but {len(found)} of the form "
                         f"'- NAME + NET NET ... ;'")
    pins, faults = {}, []
    for name, _, body in found:
        if re.search(r"\+\s+SPECIAL\b", body):
            continue
        if name in pins:
            faults.append(f"{path}: port {name} is placed twice")
            continue
        layers = LAYER.findall(body)
        placed = PLACED.findall(body)
        if len(layers) != 1 or len(placed) != 1:
            faults.append(f"{path}: pin {name} has {len(layers)} shapes and {len(placed)} places, not one each")
            pins[name] = (None, None)
            continue
        layer, x0, y0, x1, y1 = layers[0][0], *map(int, layers[0][1:])
        _, x, y, orient = placed[0]
        if orient not in ORIENT:
            raise Unreadable(f"{path}: pin {name} has orientation {orient}")
        corners = [ORIENT[orient](*corner) for corner in ((x0, y0), (x1, y1))]
        box = (min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[0] for c in corners), max(c[1] for c in corners))
        box = tuple((value + int(x if index % 2 == 0 else y)) / units for index, value in enumerate(box))
        pins[name] = (layer, box)
    return Pins(path, tuple(die), pins, faults)


# ----------------------------------------------------------------------------
# Comparing
# ----------------------------------------------------------------------------

def edges_of(box, die):
    x0, y0, x1, y1 = box
    reach = {
        "west": x0 <= die[0] + EDGE_TOLERANCE and x1 >= die[0] - EDGE_TOLERANCE,
        "east": x0 <= die[2] + EDGE_TOLERANCE and x1 >= die[2] - EDGE_TOLERANCE,
        "south": y0 <= die[1] + EDGE_TOLERANCE and y1 >= die[1] - EDGE_TOLERANCE,
        "north": y0 <= die[3] + EDGE_TOLERANCE and y1 >= die[3] - EDGE_TOLERANCE,
    }
    return [edge for edge in EDGES if reach[edge]]


def sides(pins, faults, which):
    """Edge of each pin with a box; a pin on no edge or on two is a fault."""
    side = {}
    for name, (layer, box) in pins.pins.items():
        if box is None:
            continue
        edges = edges_of(box, pins.die)
        if len(edges) == 1:
            side[name] = edges[0]
        else:
            middle = centre(box)
            faults.append(f"{which} pin {name} at ({middle[0]:g}, {middle[1]:g}) is on "
                          f"{' and '.join(edges) if edges else 'no edge'} of its "
                          f"{pins.die[2] - pins.die[0]:g} x {pins.die[3] - pins.die[1]:g} um die")
            side[name] = None
    return side


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def compare(released, layout, width):
    faults = released.faults + layout.faults
    counts = {edge: 0 for edge in EDGES}

    # The die: the released height, and for a DEF the width asked for
    released_height = released.die[3] - released.die[1]
    layout_height = layout.die[3] - layout.die[1]
    if abs(layout_height - released_height) > Y_TOLERANCE:
        faults.append(f"die of {layout.path} is {layout_height:g} um tall, released {released_height:g} um")
    layout_width = layout.die[2] - layout.die[0]
    if width is not None and abs(layout_width - width) > Y_TOLERANCE:
        faults.append(f"die of {layout.path} is {layout_width:g} um wide, not {width:g} um")

    # Ports
    for name in sorted(set(released.pins) - set(layout.pins)):
        faults.append(f"port {name} of the released pins is missing from the layout")
    for name in sorted(set(layout.pins) - set(released.pins)):
        faults.append(f"port {name} of the layout is not among the released pins")

    # Edges, and the place and layer on the west and east edges
    released_side = sides(released, faults, "released")
    layout_side = sides(layout, faults, "layout")
    for name in sorted(set(released_side) & set(layout_side)):
        before, after = released_side[name], layout_side[name]
        if before is None or after is None:
            continue
        if before != after:
            faults.append(f"port {name} is on the {after} edge, released on the {before} edge")
            continue
        counts[after] += 1
        if after not in ("west", "east"):
            continue
        released_layer, released_box = released.pins[name]
        layer, box = layout.pins[name]
        y, released_y = centre(box)[1], centre(released_box)[1]
        if abs(y - released_y) > Y_TOLERANCE + 1e-9 or layer != released_layer:
            faults.append(f"{after} pin {name} at y {y:g} on {layer}, released at y {released_y:g} "
                          f"on {released_layer}")

    # Order of the south pins from west to east
    common = [name for name in released_side
              if released_side[name] == "south" and layout_side.get(name) == "south"]
    released_order = sorted(common, key=lambda name: (centre(released.pins[name][1])[0], name))
    layout_order = sorted(common, key=lambda name: (centre(layout.pins[name][1])[0],
                                                    released_order.index(name)))
    for index, (name, released_name) in enumerate(zip(layout_order, released_order)):
        if name != released_name:
            wrong = sum(1 for a, b in zip(layout_order, released_order) if a != b)
            x = centre(layout.pins[name][1])[0]
            faults.append(f"south pin order differs from released: {name} at x {x:g} is south pin "
                          f"{index + 1} from the west, where released has {released_name} "
                          f"({wrong} of {len(common)} places differ)")
            break
    for west, east in zip(layout_order, layout_order[1:]):
        if centre(layout.pins[east][1])[0] - centre(layout.pins[west][1])[0] < EDGE_TOLERANCE:
            faults.append(f"south pins {west} and {east} share x {centre(layout.pins[west][1])[0]:g}, "
                          f"so their order is not kept")
            break
    return faults, counts


if __name__ == "__main__":
    main()
