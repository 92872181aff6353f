# ============================================================================
# strip_port.py : copy of a flat netlist without one output port
# ============================================================================

import re
import sys


def main():
    port, source, target = sys.argv[1:]
    text = open(source).read()
    word = re.escape(port)
    header_end = text.index(";")
    header = re.sub(rf",\s*{word}\b(?=\s*[,)])|\b{word}\s*,\s*", "", text[:header_end], count=1)
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{word}\s*;)", r"\1wire\2",
                          text[header_end:], count=1, flags=re.M)
    if count != 1 or re.search(rf"\b{word}\b", header):
        sys.exit(f"strip_port.py: {port} is not an output port of {source}")
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
