# ============================================================================
# row_budget.py : rows and cells by floorplan region, net of the macro halos
# ============================================================================
"""Print the row area and the cell area of each region of a layout.

A region is a stretch between two macro columns (or a column and the core's
edge) within the band of the RAM columns, or the band of rows above or below
it. The keep-out lies inside the gap between two window columns, whose rows
stop at its edges. A region is named after the columns on
its two sides, so that two floorplans with the same order of columns name the
same regions. Rows are counted as the layout has them, so the rows cut within
the halo of each macro are left out.

With --budget, the cells of each region of the first layout (the released
placed design) are set against the rows of the same region of the second (a
floorplan), which gives each region's density before placement.
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_settings  # noqa: E402

COLUMN_NAMES = [
    (r"u_head_bank_", "head"),
    (r"u_window_bank_(\d+)", "window"),
    (r"u_source_bank_(\d+)", "source"),
    (r"u_chain_bank_(\d+)", "chain"),
]
FILL_TYPES = ("CORE_SPACER",)


def column_name(names):
    kinds = set()
    indices = []
    for name in names:
        for pattern, kind in COLUMN_NAMES:
            match = re.search(pattern, name)
            if match:
                kinds.add(kind)
                if match.groups():
                    indices.append(int(match.group(1)))
    if len(kinds) != 1:
        sys.exit(f"row_budget: a column holds {sorted(kinds) or 'no known bank'}: {names}")
    kind = kinds.pop()
    return kind if not indices else f"{kind} {min(indices)}-{max(indices)}"


def read_layout(path, settings_files):
    settings = {}
    for settings_file in settings_files:
        settings.update(read_settings(settings_file))
    platform = settings["PLATFORM_DIR"].replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    database = odb.dbDatabase.create()
    odb.read_lef(database, settings["TECH_LEF"].replace("$PLATFORM_DIR", platform))
    for flavour in ["R", "L", "SL"]:
        odb.read_lef(database, f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for name in ["fakeram_256x128", "fakeregfile_128x64"]:
        odb.read_lef(database, f"{platform}/lef/{name}.lef")
    odb.read_def(database.getTech(), path)
    block = database.getChip().getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    margin = settings["CORE_MARGIN"]

    # Columns: macros whose x spans overlap, west to east, and the keep-out
    spans = []
    ram_low, ram_high = None, None
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x1, y1, x2, y2 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        spans.append([x1, x2, [inst.getName()]])
        if "u_head_bank_" not in inst.getName():
            ram_low = y1 if ram_low is None else min(ram_low, y1)
            ram_high = y2 if ram_high is None else max(ram_high, y2)
    if not spans or ram_low is None:
        sys.exit(f"row_budget: no RAM macros in {path}")
    spans.sort()
    columns = []
    for span in spans:
        if columns and span[0] < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], span[1])
            columns[-1][2] += span[2]
        else:
            columns.append(span)
    named = [(x1, x2, column_name(names)) for x1, x2, names in columns]

    # Regions: the stretches between columns in the RAM band, and the bands
    # of rows below and above it
    core_west, core_east = margin, width - margin
    regions = []
    edges = [(core_west, core_west, "west edge")] + named + [(core_east, core_east, "east edge")]
    for (_, west, west_name), (east, _, east_name) in zip(edges, edges[1:]):
        if east > west:
            regions.append((f"{west_name} | {east_name}", (west, ram_low, east, ram_high)))
    regions.append(("rows below the RAMs", (core_west, margin, core_east, ram_low)))
    regions.append(("rows above the RAMs", (core_west, ram_high, core_east, height - margin)))

    rows = {name: 0.0 for name, _ in regions}
    cells = {name: 0.0 for name, _ in regions}
    for row in block.getRows():
        box = row.getBBox()
        row_box = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for name, region in regions:
            rows[name] += overlap_area(row_box, region)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in FILL_TYPES:
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        area = master.getWidth() * master.getHeight() / dbu / dbu
        for name, region in regions:
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                cells[name] += area
                break
    widths = {name: region[2] - region[0] for name, region in regions}
    return {"width": width, "regions": [name for name, _ in regions], "widths": widths,
            "rows": rows, "cells": cells}


def overlap_area(box, region):
    dx = min(box[2], region[2]) - max(box[0], region[0])
    dy = min(box[3], region[3]) - max(box[1], region[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of a placed design")
    parser.add_argument("--settings", action="append", default=None,
                        help="settings files of the layout, in the order the flow reads them")
    parser.add_argument("--budget", help="DEF of another floorplan, whose rows take the first layout's cells")
    parser.add_argument("--budget-settings", action="append", default=None)
    parser.add_argument("--out", help="table to write as well as print")
    args = parser.parse_args()

    first = read_layout(args.layout, args.settings or ["flow/config.tcl"])
    lines = []
    if args.budget:
        second = read_layout(args.budget, args.budget_settings or ["flow/config.tcl"])
        missing = [name for name in first["regions"] if name not in second["regions"]]
        extra = [name for name in second["regions"] if name not in first["regions"]]
        if missing or extra:
            sys.exit(f"row_budget: regions differ, {missing} only in the first, {extra} only in the second")
        lines.append(f"{'region':<28} {'width':>7} {'rows':>8} {'cells':>7} {'density':>7}"
                     f"   {'width':>7} {'rows':>8} {'density':>7}")
        total = [0.0, 0.0, 0.0]
        for name in first["regions"]:
            cells = first["cells"][name]
            rows1, rows2 = first["rows"][name], second["rows"][name]
            total = [total[0] + rows1, total[1] + cells, total[2] + rows2]
            lines.append(f"{name:<28} {first['widths'][name]:7.2f} {rows1:8.0f} {cells:7.0f} "
                         f"{density(cells, rows1):>7}   {second['widths'][name]:7.2f} {rows2:8.0f} "
                         f"{density(cells, rows2):>7}")
        lines.append(f"{'core':<28} {first['width']:7.2f} {total[0]:8.0f} {total[1]:7.0f} "
                     f"{density(total[1], total[0]):>7}   {second['width']:7.2f} {total[2]:8.0f} "
                     f"{density(total[1], total[2]):>7}")
    else:
        lines.append(f"{'region':<28} {'width':>7} {'rows':>8} {'cells':>7} {'density':>7}")
        for name in first["regions"]:
            lines.append(f"{name:<28} {first['widths'][name]:7.2f} {first['rows'][name]:8.0f} "
                         f"{first['cells'][name]:7.0f} {density(first['cells'][name], first['rows'][name]):>7}")
        rows = sum(first["rows"].values())
        cells = sum(first["cells"].values())
        lines.append(f"{'core':<28} {first['width']:7.2f} {rows:8.0f} {cells:7.0f} {density(cells, rows):>7}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


def density(cells, rows):
    return f"{100 * cells / rows:.0f}%" if rows > 0 else ("-" if cells == 0 else "no rows")


if __name__ == "__main__":
    main()
