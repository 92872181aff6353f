#!/usr/bin/env python3
# ============================================================================
# tie_parity_lane.py : deliberate test bug, one parity lane tied low
# ============================================================================

import re
import sys
from pathlib import Path

MATCH = Path("build/parity/src/rtl/hf_match.sv")

CHECK = re.compile(r"^(\s*)pixel_parity_error\[i\] = compare_checked .*;\n\s*end\n", re.MULTILINE)


def main():
    if len(sys.argv) != 2 or not sys.argv[1].isdigit() or int(sys.argv[1]) > 7:
        sys.exit("usage: tie_parity_lane.py LANE (0 to 7)")
    lane = int(sys.argv[1])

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
