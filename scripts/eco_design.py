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

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing or moved == 0:
        sys.exit(f"eco_design: missing in the copy: {missing or 'every file'}")

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO design: {moved} files under {args.prefix}")


if __name__ == "__main__":
    main()
