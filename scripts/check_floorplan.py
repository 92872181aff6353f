# ============================================================================
# check_floorplan.py : holds a layout to the floorplan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import keepout_box, read_settings  # noqa: E402

ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
ORIENTATIONS = {"R0", "MY", "MX", "R180"}

# Edge and stretch of the die for each port, by name
PIN_SIDES = [
    (r"^(src|recon)_", "west", None),
    (r"^ec_", "east", None),
    (r"^(clk|rst_n)$", "south", "middle"),
    (r"^(apb_|irq$|pclk$|presetn$)", "south", "east_half"),
    (r"^scan_", "south", "west_half"),
]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the floorplan or the placed design")
    parser.add_argument("--settings", action="append", default=None,
                        help="settings files in the order the flow reads them (default flow/config.tcl)")
    parser.add_argument("--final", action="store_true",
                        help="a final layout, whose utilization the tree and repair have raised")
    arguments = parser.parse_args()
    settings = {}
    for settings_file in arguments.settings or ["flow/config.tcl"]:
        settings.update(read_settings(settings_file))

    database = odb.dbDatabase.create()
    odb.read_lef(database, settings["TECH_LEF"].replace("$PLATFORM_DIR", platform(settings)))
    for name in ["R", "L", "SL"]:
        odb.read_lef(database, f"{platform(settings)}/lef/asap7sc7p5t_28_{name}_1x_220121a.lef")
    for name in ["fakeram_256x128", "fakeregfile_128x64"]:
        odb.read_lef(database, f"{platform(settings)}/lef/{name}.lef")
    odb.read_def(database.getTech(), arguments.layout)
    block = database.getChip().getBlock()
    dbu = block.getDefUnits()
    faults = []

    # Die and core
    die = rect(block.getDieArea())
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = width / height
    if abs(aspect - settings["DIE_ASPECT"]) > 0.005:
        faults.append(f"die is {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if (round(width * dbu), round(height * dbu)) != (round(settings["DIE_WIDTH"] * dbu),
                                                     round(settings["DIE_HEIGHT"] * dbu)):
        faults.append(f"die is {width:.2f} x {height:.2f} um, not the frozen "
                      f"{settings['DIE_WIDTH']:.2f} x {settings['DIE_HEIGHT']:.2f} um")
    margin = settings["CORE_MARGIN"]
    core_area = (width - 2 * margin) * (height - 2 * margin)

    # Utilization of cells, taps and macros
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    target = settings["CORE_UTILIZATION"]
    tolerance = settings["UTILIZATION_TOLERANCE"]
    if arguments.final:
        print(f"NOTE: utilization {100 * utilization:.1f}% of the final layout is not held to the target")
    elif abs(utilization - target) > tolerance:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * target:.0f} +- {100 * tolerance:.0f}%")

    # Keep-out
    keepout = tuple(round(value * dbu) for value in keepout_box(settings, width, height))
    if not any(rect(blockage.getBBox()) == keepout and not blockage.isSoft()
               for blockage in block.getBlockages()):
        faults.append("keep-out has no hard placement blockage")
    obstructed = {obstruction.getBBox().getTechLayer().getName()
                  for obstruction in block.getObstructions()
                  if rect(obstruction.getBBox()) == keepout}
    for layer in ROUTING_LAYERS:
        if layer not in obstructed:
            faults.append(f"keep-out has no routing obstruction on {layer}")
    for inst in block.getInsts():
        if overlaps(rect(inst.getBBox()), keepout):
            faults.append(f"instance {inst.getName()} lies in the keep-out")
    for row in block.getRows():
        if overlaps(rect(row.getBBox()), keepout):
            faults.append(f"row {row.getName()} crosses the keep-out")
    routed_nets = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [box.getTechLayer()]
                names = {item.getName() for item in layers if item is not None}
                if names & set(ROUTING_LAYERS) and overlaps(rect(box), keepout):
                    faults.append(f"{net.getName()} has a shape on {sorted(names)} in the keep-out")
        wire = net.getWire()
        if wire is not None:
            routed_nets += 1
            for shape in wire_shapes(wire):
                if shape[0] in ROUTING_LAYERS and overlaps(shape[1], keepout):
                    faults.append(f"net {net.getName()} is routed on {shape[0]} in the keep-out")

    # Pin sides
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(((edge, stretch) for pattern, edge, stretch in PIN_SIDES if re.search(pattern, name)), None)
        if side is None:
            faults.append(f"port {name} has no side")
            continue
        boxes = [rect(pin.getBBox()) for pin in bterm.getBPins()]
        if not boxes:
            faults.append(f"port {name} is not placed")
            continue
        x = (boxes[0][0] + boxes[0][2]) / 2 / dbu
        y = (boxes[0][1] + boxes[0][3]) / 2 / dbu
        edge, stretch = side
        found = {"west": boxes[0][0] == die[0], "east": boxes[0][2] == die[2],
                 "south": boxes[0][1] == die[1]}[edge]
        if stretch == "middle":
            found = found and abs(x - width / 2) <= settings["CLOCK_PIN_SPAN"] / 2
        elif stretch == "east_half":
            found = found and x >= width / 2
        elif stretch == "west_half":
            found = found and x <= width / 2
        if not found:
            faults.append(f"port {name} at ({x:.1f}, {y:.1f}) is not on the {edge} edge"
                          + (f", {stretch.replace('_', ' ')}" if stretch else ""))

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = (die[0] + margin * dbu, die[1] + margin * dbu, die[2] - margin * dbu, die[3] - margin * dbu)
    for index, inst in enumerate(macros):
        box = rect(inst.getBBox())
        if inst.getOrient() not in ORIENTATIONS:
            faults.append(f"macro {inst.getName()} has orientation {inst.getOrient()}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"macro {inst.getName()} is not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"macro {inst.getName()} lies outside the core")
        for other in macros[index + 1:]:
            if overlaps(box, rect(other.getBBox())):
                faults.append(f"macro {inst.getName()} overlaps {other.getName()}")
        if re.search(r"u_window_bank_\d+", inst.getName()):
            pins_east = inst.getOrient() in ("MY", "R180")
            west_of_gap = (box[0] + box[2]) / 2 < keepout[0]
            if pins_east != west_of_gap:
                faults.append(f"window bank {inst.getName()} does not face the gap")

    # Routing layers
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    if low not in ROUTING_LAYERS or high != ROUTING_LAYERS[-1]:
        faults.append(f"routing layers {low} to {high} are not within M1 to M7 up to M7")

    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if len(faults) > 50:
        print(f"FAIL: {len(faults) - 50} more")
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um (aspect {aspect:.3f}), "
          f"utilization {100 * utilization:.1f}%, {len(macros)} macros, {routed_nets} routed nets, "
          f"{len(faults)} faults")
    sys.exit(1 if faults else 0)


def platform(settings):
    return settings["PLATFORM_DIR"].replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = []
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechLayer()
            if layer is not None:
                shapes.append((layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


if __name__ == "__main__":
    main()
