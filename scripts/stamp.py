# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================

import hashlib
import os
import sys


def main():
    stamp, *items = sys.argv[1:]
    files, words = items, []
    if "--" in items:
        split = items.index("--")
        files, words = items[:split], items[split + 1:]

    digest = hashlib.sha256()
    lines = []
    for path in files:
        with open(path, "rb") as handle:
            file_hash = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_hash}  {path}")
    for word in words:
        lines.append(f"word  {word}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = "\n".join(lines + [f"total {digest.hexdigest()}"]) + "\n"

    # An unchanged stamp keeps its date, so make leaves the stage alone.
    if os.path.exists(stamp) and open(stamp).read() == text:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
