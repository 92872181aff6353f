#!/usr/bin/env python3
# ============================================================================
# metal_irq_term_dropped.py : deliberate test bug, parity cause kept off irq
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCES = "build/metal/src"

TERM = re.compile(r"\s*\|\|\s*\(parity_status && irq_enable\[2\]\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    REGS = Path(parser.parse_args().src) / "rtl/hf_regs.sv"

    text = REGS.read_text()
    terms = TERM.findall(text)
    if len(terms) != 1:
        sys.exit(f"metal_irq_term_dropped: {len(terms)} parity terms of irq in {REGS}, expected one")
    REGS.write_text(TERM.sub("", text))
    print(f"metal_irq_term_dropped: irq no longer follows IRQ_STATUS.PARITY in {REGS}")


if __name__ == "__main__":
    main()
