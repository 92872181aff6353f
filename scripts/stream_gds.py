# ============================================================================
# stream_gds.py : GDS of the routed DEF with the kit's cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no GDS")
    arguments = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF streamed from elsewhere loses its vias with only a warning. The LEF
    # files are therefore given by their full paths.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts from the kit
    libraries = []
    library = {}
    for path in arguments.cells:
        cells = db.Layout()
        cells.read(path)
        libraries.append(cells)
        for cell in cells.each_cell():
            library.setdefault(cell.name, cell)

    # Cells of the LEF macros; the reader makes cells of its own for vias.
    macros = set()
    for path in arguments.lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

    allow_empty = re.compile(arguments.allow_empty)
    missing = []
    replaced = 0
    kept = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        source = library.get(cell.name)
        if source is None:
            if not allow_empty.search(cell.name):
                missing.append(cell.name)
            kept += 1
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"stream_gds.py: no layout for {', '.join(sorted(missing))}")

    layout.write(arguments.gds_file)
    print(f"Stream: {arguments.gds_file}, top {top.name}, {replaced} cells from the kit, "
          f"{kept} kept as abstracts")


if __name__ == "__main__":
    main()
