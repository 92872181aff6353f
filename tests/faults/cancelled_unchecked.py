#!/usr/bin/env python3
# ============================================================================
# cancelled_unchecked.py : deliberate test bug, cancelled reads left unchecked
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The patched copy, from the project root
SOURCES = "build/parity/src"

# Each check valid bit takes the expression of the valid bit beside it, so it
# follows the kill of its stage
EDITS = {
    "read": (r"read_checked <= issue_first \| \(issue_thread != '0\) \| issue_queue;",
             "read_checked <= issue_first | (((issue_thread != '0) | issue_queue) & ~kill[issue_job]);"),
    "compare": (r"compare_checked <= read_checked;",
                "compare_checked <= read_valid & (read_first | ~kill[read_job]);"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", choices=sorted(EDITS), help="check valid bits to damage")
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    args = parser.parse_args()
    MATCH = Path(args.src) / "rtl/hf_match.sv"

    text = MATCH.read_text()
    for stage in args.stages:
        pattern, replacement = EDITS[stage]
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"cancelled_unchecked: {count} matches of the {stage} check valid bit in {MATCH}")
    MATCH.write_text(text)
    print(f"cancelled_unchecked: {' and '.join(args.stages)} check valid bits damaged in {MATCH}")


if __name__ == "__main__":
    main()
