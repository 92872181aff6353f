# ============================================================================
# compare_runs.py : testbench logs of two sign-off runs compared
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Simulator banners, paths and wall times differ between runs
SKIPPED = re.compile(r"^(- |\s*$)")


def bench_lines(path):
    return [line.rstrip("\n") for line in open(path, errors="replace") if not SKIPPED.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="folder of run.*.log files")
    parser.add_argument("after", type=Path, help="folder of run.*.log files")
    parser.add_argument("--runs", nargs="*", help="run names that must be present in both, such as test=workload")
    args = parser.parse_args()

    before = {path.name: path for path in args.before.glob("run.*.log")}
    after = {path.name: path for path in args.after.glob("run.*.log")}
    if not before or not after:
        sys.exit(f"compare_runs: no run logs in {args.before if not before else args.after}")

    faults = 0
    common = sorted(set(before) & set(after))
    for name in sorted(set(before) ^ set(after)):
        print(f"only in {'before' if name in before else 'after'}: {name}")
        faults += 1
    for run in args.runs or []:
        if not any(name.startswith(f"run.{run}") for name in common):
            print(f"missing run {run}")
            faults += 1

    for name in common:
        old = bench_lines(before[name])
        new = bench_lines(after[name])
        if "BENCH PASS" not in old or "BENCH PASS" not in new:
            print(f"{name}: not passing in {'before' if 'BENCH PASS' not in old else 'after'}")
            faults += 1
        if old == new:
            print(f"{name}: same {len(new)} lines")
            continue
        faults += 1
        print(f"{name}: differs")
        for line in sorted(set(old) - set(new))[:5]:
            print(f"  - {line}")
        for line in sorted(set(new) - set(old))[:5]:
            print(f"  + {line}")

    verdict = "PASS" if faults == 0 else "FAIL"
    print(f"compare_runs: {verdict}, {len(common)} runs compared, {faults} differ or are missing")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
