# ============================================================================
# layout_digest.py : content digests of the layouts, GDS dates left out
# ============================================================================

import argparse
import csv
import hashlib
import struct
import sys

# Record types whose payload is a date: BGNLIB and BGNSTR
DATED_RECORDS = {0x01, 0x05}
ENDLIB = 0x04


def gds_digest(path):
    """SHA-256 of a GDS stream with the modification and access dates zeroed."""
    digest = hashlib.sha256()
    records = 0
    ended = False
    with open(path, "rb") as handle:
        data = handle.read()

    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if record_type in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record[4:] = bytes(24)
        digest.update(record)
        records += 1
        offset += length
        if record_type == ENDLIB:
            ended = True
            break

    # Padding after ENDLIB must be zeros
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return digest.hexdigest(), records


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", nargs=3, metavar=("NAME", "DEF", "GDS"), required=True)
    parser.add_argument("--record", help="CSV of layout, file, digest to compare with")
    parser.add_argument("--write", help="CSV to write the digests into, for a new record")
    args = parser.parse_args()

    found = {}
    for name, def_path, gds_path in args.layout:
        found[(name, "def")] = file_digest(def_path)
        found[(name, "gds")], records = gds_digest(gds_path)
        print(f"{name:<8} def  {found[(name, 'def')]}")
        print(f"{name:<8} gds  {found[(name, 'gds')]}  ({records} records, dates left out)")

    if args.write:
        with open(args.write, "w") as handle:
            handle.write("layout,file,digest\n")
            handle.write("# written by scripts/layout_digest.py; GDS dates left out,,\n")
            for (name, kind), digest in found.items():
                handle.write(f"{name},{kind},{digest}\n")
    if not args.record:
        return 0

    with open(args.record) as handle:
        rows = [row for row in csv.DictReader(handle) if not row["layout"].startswith("#")]
    expected = {(row["layout"], row["file"]): row["digest"] for row in rows}
    faults = 0
    for key, digest in sorted(found.items()):
        if key not in expected:
            print(f"FAIL {key[0]} {key[1]}: no recorded digest")
            faults += 1
        elif expected[key] != digest:
            print(f"FAIL {key[0]} {key[1]}: {digest} differs from the recorded {expected[key]}")
            faults += 1
    verdict = "PASS" if faults == 0 else "FAIL"
    print(f"layout_digest: {verdict}, {len(found)} digests, {faults} differ from {args.record}")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
