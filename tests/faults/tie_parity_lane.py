#!/usr/bin/env python3
# ============================================================================
# tie_parity_lane.py : deliberate test bug, one parity lane tied low
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCES = "build/parity/src"

CHECK = re.compile(r"^(\s*)pixel_parity_error\[i\] = compare_checked .*;\n\s*end\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane", type=int, choices=range(8), help="lane to tie low")
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    args = parser.parse_args()
    lane = args.lane
    MATCH = Path(args.src) / "rtl/hf_match.sv"

    text = MATCH.read_text()
    checks = CHECK.findall(text)
    if len(checks) != 1:
        sys.exit(f"tie_parity_lane: {len(checks)} lane checks in {MATCH}, expected one")

    # The tie follows the loop, so it overrides the lane's check
    indent = checks[0][:-4]
    text = CHECK.sub(lambda found: f"{found.group(0)}{indent}pixel_parity_error[{lane}] = 1'b0;\n", text)
    MATCH.write_text(text)
    print(f"tie_parity_lane: lane {lane} of the parity check tied to 0 in {MATCH}")


if __name__ == "__main__":
    main()
