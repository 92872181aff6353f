#!/usr/bin/env python3
# ============================================================================
# drop_parity_with_framing.py : deliberate test bug, parity lost beside framing
# ============================================================================

import argparse
import sys
from pathlib import Path

SOURCES = "build/parity/src"

SET = "assign error_set = {parity_error, recon_frame_error, src_frame_error};"
DAMAGED = "assign error_set = {parity_error & ~(recon_frame_error | src_frame_error), recon_frame_error, src_frame_error};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=SOURCES, help="the patched copy")
    STATUS = Path(parser.parse_args().src) / "rtl/hf_core_status.sv"

    text = STATUS.read_text()
    if text.count(SET) != 1:
        sys.exit(f"drop_parity_with_framing: {text.count(SET)} error set lines in {STATUS}, expected one")
    STATUS.write_text(text.replace(SET, DAMAGED))
    print(f"drop_parity_with_framing: a parity error in the cycle of a framing error is dropped in {STATUS}")


if __name__ == "__main__":
    main()
