#!/usr/bin/env python3
# ============================================================================
# check_views.py : holds the hand-off views to the routed layout
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import keepout_box, read_def_section, read_settings  # noqa: E402


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# Die and port names of the routed DEF
def read_def(path):
    _, die, lines = read_def_section(path, "PINS")
    ports = set()
    for line in lines:
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
        if match and not re.search(r"\+ USE (POWER|GROUND)", line):
            ports.add(match.group(2))
    if die is None or not ports:
        sys.exit(f"check_views: no die area or no pins in {path}")
    return die, ports


# Macro size, pins and obstructions of the abstract
def read_lef(path, design):
    size, pins, obstructions = None, set(), []
    in_macro = in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", design]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pins.add(words[1])
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
            elif in_obs and words[0] == "END":
                in_obs = False
            elif words == ["END", design]:
                break
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--design", default="hawfinch")
    parser.add_argument("--settings", default="flow/config.tcl")
    args = parser.parse_args()

    faults = []
    die, ports = read_def(args.def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    settings = read_settings(args.settings)
    keepout = keepout_box(settings, width, height)
    bits = {re.sub(r"\[\d+\]$", "", port) for port in ports}

    # Abstract
    lef_path = os.path.join(args.views, f"{args.design}.lef")
    if not os.path.exists(lef_path):
        faults.append(f"no abstract {lef_path}")
    else:
        size, pins, obstructions = read_lef(lef_path, args.design)
        if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
            faults.append(f"abstract size {size} differs from the die {width:.3f} x {height:.3f}")
        for port in sorted(ports - pins):
            faults.append(f"port {port} has no pin in the abstract")
        for layer, box in obstructions:
            if layer in settings["KEEPOUT_LAYERS"] and overlaps(box, keepout):
                faults.append(f"obstruction on {layer} at {box} lies in the keep-out")
                break

    # Timing models and parasitics, one of each a corner
    for corner in args.corners:
        lib_path = os.path.join(args.views, f"{args.design}_{corner}.lib")
        spef_path = os.path.join(args.views, f"{args.design}_{corner}.spef")
        if not os.path.exists(lib_path):
            faults.append(f"no timing model {lib_path}")
        else:
            text = open(lib_path).read()
            if not re.search(rf"cell\s*\(\s*\"?{args.design}\"?\s*\)", text):
                faults.append(f"{lib_path} has no cell {args.design}")
            named = set(re.findall(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+?)\"?\s*\)", text))
            named = {re.sub(r"\[\d+\]$", "", name) for name in named}
            for port in sorted(bits - named):
                faults.append(f"{lib_path} has no pin {port}")
        if not os.path.exists(spef_path):
            faults.append(f"no parasitics {spef_path}")
        else:
            with open(spef_path) as handle:
                nets = sum(1 for line in handle if line.startswith("*D_NET"))
            if nets < len(ports):
                faults.append(f"{spef_path} holds {nets} nets, fewer than the {len(ports)} port bits")

    # Copies
    for name in (f"{args.design}.v", f"{args.design}.gds"):
        path = os.path.join(args.views, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            faults.append(f"no {path}")

    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"check_views: {verdict}, {len(ports)} port bits, corners {' '.join(args.corners)}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
