# ============================================================================
# xcheck.py : four-state check of the block's control outputs
# ============================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import read_netlist, read_outputs, write_wrappers


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--kit-models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--netlist-options", default="", help="options of a netlist run")
    parser.add_argument("--library-option", default="", help="option that names a cell library, with {path}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Design files, with cell models for a netlist
    sources = [os.path.abspath(path) for path in args.rtl]
    options = []
    if args.netlist:
        kit_files = sorted(glob.glob(os.path.join(args.kit_models, "asap7sc7p5t_*.v")))
        kit_files.append(os.path.join(args.kit_models, "empty.v"))
        wrappers = os.path.join(args.out, "cell_wrappers.v")
        write_wrappers(wrappers, read_netlist(args.netlist), read_outputs(kit_files + args.models), kit_files)
        sources += [os.path.abspath(args.netlist), wrappers]
        options = shlex.split(args.netlist_options)
        for path in kit_files:
            options += shlex.split(args.library_option.format(path=path))
    sources += [os.path.abspath(path) for path in args.models + [args.bench]]

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = shlex.split(args.simulator.format(files=file_list, top="xcheck_tb")) + options
    with open(os.path.join(args.out, "sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    # Summary of the run
    design = args.netlist or "RTL"
    verdict = "FAIL"
    for line in open(log_path, errors="replace"):
        line = line.strip()
        if re.match(r"XCHECK |xcheck: ", line):
            print(line)
        if line == "XCHECK PASS" and status == 0:
            verdict = "PASS"
    if status != 0:
        print(f"xcheck: simulator exit {status}, see {log_path}")
    print(f"xcheck: {verdict} on {design}, {time.time() - started:.0f} s")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
