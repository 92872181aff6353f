#!/usr/bin/env python3
# ============================================================================
# metal_revision_dropped.py : deliberate test bug, ID back to revision 0
# ============================================================================

import argparse
import sys
from pathlib import Path

SOURCES = "build/metal/src"

IDENTIFIER = "DESIGN_ID = 32'h4846_0101;"
DAMAGED = "DESIGN_ID = 32'h4846_0100;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    REGS = Path(parser.parse_args().src) / "rtl/hf_regs.sv"

    text = REGS.read_text()
    if text.count(IDENTIFIER) != 1:
        sys.exit(f"metal_revision_dropped: {text.count(IDENTIFIER)} design identifiers in {REGS}, expected one")
    REGS.write_text(text.replace(IDENTIFIER, DAMAGED))
    print(f"metal_revision_dropped: ID reads 0x48460100 in {REGS}")


if __name__ == "__main__":
    main()
