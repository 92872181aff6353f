#!/usr/bin/env python3
# ============================================================================
# metal_enable_dropped.py : deliberate test bug, PARITY enable never stored
# ============================================================================

import argparse
import sys
from pathlib import Path

SOURCES = "build/metal/src"

STORE = "irq_enable <= apb_pwdata[2:0];"
DAMAGED = "irq_enable <= {1'b0, apb_pwdata[1:0]};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    REGS = Path(parser.parse_args().src) / "rtl/hf_regs.sv"

    text = REGS.read_text()
    if text.count(STORE) != 1:
        sys.exit(f"metal_enable_dropped: {text.count(STORE)} IRQ_ENABLE writes in {REGS}, expected one")
    REGS.write_text(text.replace(STORE, DAMAGED))
    print(f"metal_enable_dropped: IRQ_ENABLE.PARITY always 0 in {REGS}")


if __name__ == "__main__":
    main()
