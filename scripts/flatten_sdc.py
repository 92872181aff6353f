# ============================================================================
# flatten_sdc.py : one SDC with the project's sourced SDC files inlined
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^source\s+(constraints/\S+\.sdc)\s*$")


def inline(path, seen):
    if path in seen:
        sys.exit(f"flatten_sdc: {path} sources itself")
    lines = []
    for line in Path(path).read_text().splitlines():
        found = SOURCE.match(line)
        if found:
            lines.extend(inline(found.group(1), seen + [path]))
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the SDC, read from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = inline(args.sdc, [])
    if len(lines) == len(Path(args.sdc).read_text().splitlines()):
        sys.exit(f"flatten_sdc: {args.sdc} sources no SDC of the project")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"flatten_sdc: {args.out}, {len(lines)} lines")


if __name__ == "__main__":
    main()
