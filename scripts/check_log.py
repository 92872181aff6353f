# ============================================================================
# check_log.py : fails a stage whose log holds a listed message
# ============================================================================

import re
import sys


def main():
    log, *patterns = sys.argv[1:]
    found = [line.rstrip() for line in open(log, errors="replace")
             if any(re.search(pattern, line) for pattern in patterns)]
    for line in found:
        print(f"{log}: {line}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
