#!/usr/bin/env python3
# ============================================================================
# metal_status_dropped.py : deliberate test bug, IRQ_STATUS.PARITY reads 0
# ============================================================================

import argparse
import sys
from pathlib import Path

SOURCES = "build/metal/src"

# The read alone is damaged, so irq still follows the flag
READ = "read_value = {29'h0, parity_status, error_status, ctu_done_status};"
DAMAGED = "read_value = {29'h0, 1'b0, error_status, ctu_done_status};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    REGS = Path(parser.parse_args().src) / "rtl/hf_regs.sv"

    text = REGS.read_text()
    if text.count(READ) != 1:
        sys.exit(f"metal_status_dropped: {text.count(READ)} IRQ_STATUS reads in {REGS}, expected one")
    REGS.write_text(text.replace(READ, DAMAGED))
    print(f"metal_status_dropped: IRQ_STATUS.PARITY reads 0 in {REGS}")


if __name__ == "__main__":
    main()
