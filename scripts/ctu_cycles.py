#!/usr/bin/env python3
# ============================================================================
# ctu_cycles.py : cycles per CTU of photographic and noise content
# ============================================================================

"""Code runs of photographic and noise CTUs on the bench and count cycles.

Each run is one CTU row coded from a core reset at the reset settings, with
the source and reconstructed streams always valid and the entropy coder
always ready (the bench's workload profile). The first CTU of a run has no
left CTU; every other CTU is coded after another of its kind. The bench
checks every syntax word against the reference model, and the top around it
prints each CTU's cycles from its first accepted source beat to its last
syntax word.

Photographic CTUs are smooth gradients with noise of plus or minus 4:
pixel (x, y) = (R0 + x/2 + n1, G0 + y/2 + n2, B0 + (x + y)/4 + n3), with R0,
G0 and B0 drawn from 0 to 199 once per CTU and n1, n2 and n3 from 0 to 8 per
pixel. Noise CTUs hold uniform random 24-bit pixels. The bench also runs
the workload's committed vectors, and the CTUs in which photographic content
dominates are given beside the sample.

With --low and --high the CTUs with a left CTU, and the workload's
photographic CTUs, are checked against that
range, and the script exits 1 if any lies outside. A failed or short run of
the bench, or a line it cannot parse, also exits 1.
"""

import argparse
import contextlib
import csv
import io
import random
import re
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from tests.cases.make_cases import DEFAULT, Case, rgb          # noqa: E402
from model.hawfinch_model import CTU_PIXELS                     # noqa: E402
from model.workload import dominant_content, workload_content   # noqa: E402

WIDTH = 64
CTU_LINE = re.compile(r"^CTU (\d+) cycles (\d+) left ([01])$")


def bench_limit(name):
    """A size of the bench, read from its package."""
    text = (ROOT / "tb" / "hawfinch_tb_pkg.sv").read_text()
    found = re.search(rf"localparam int {name}\s*=\s*(\d+);", text)
    if not found:
        raise SystemExit(f"ctu_cycles: {name} not found in the bench package")
    return int(found.group(1))


def photographic(rng):
    r0, g0, b0 = (rng.randrange(200) for _ in range(3))
    pixels = []
    for y in range(WIDTH):
        for x in range(WIDTH):
            pixels.append(rgb(r0 + x // 2 + rng.randrange(9),
                              g0 + y // 2 + rng.randrange(9),
                              b0 + (x + y) // 4 + rng.randrange(9)))
    return pixels


def noise(rng):
    return [rng.getrandbits(24) for _ in range(CTU_PIXELS)]


KINDS = {"photo": photographic, "noise": noise}


def bench_rows(binary, folder, timeout, log_path):
    """Run the bench on the workload vectors in a folder and return its CTU lines."""
    try:
        result = subprocess.run([str(binary), "+test=workload", f"+cases={folder}", "+period_ns=1.0"],
                                capture_output=True, text=True, timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        return None, f"no end after {timeout} s"
    log = result.stdout + result.stderr
    log_path.write_text(log)
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        return None, f"the bench did not pass, see {log_path}"
    rows = []
    for line in log.splitlines():
        if line.startswith("CTU "):
            found = CTU_LINE.match(line.strip())
            if not found:
                return None, f"unparsed line: {line}"
            rows.append(tuple(int(value) for value in found.groups()))
    return rows, ""


def one_run(job):
    """Write one run's vectors, run the bench on them and return its CTUs."""
    kind, number, ctus, out, binary, timeout, keep = job
    rng = random.Random(f"{kind}-{number}")
    folder = out / f"{kind}_{number:03d}"
    case = Case("workload", folder=folder)
    for index in range(ctus):
        case.add(KINDS[kind](rng), row_start=index == 0)
    case.configs = [DEFAULT] * ctus
    with contextlib.redirect_stdout(io.StringIO()):
        case.write()
    words = sum(1 for line in (folder / "workload_ec.hex").read_text().splitlines()
                if not line.startswith("//"))
    if words > bench_limit("MAX_WORD_LINES"):
        return (kind, number, None, f"{words} syntax words, more than the bench holds")

    rows, problem = bench_rows(binary, folder, timeout, folder / "bench.log")
    if rows is None:
        return (kind, number, None, problem)
    expected = [(index, index > 0) for index in range(ctus)]
    if [(ctu, bool(left)) for ctu, _, left in rows] != expected:
        return (kind, number, None, "the CTUs printed are not those sent")
    if not keep:
        for path in folder.glob("workload_*.hex"):
            path.unlink()
    return (kind, number, rows, "")


def summary_lines(records, low, high):
    lines = []
    for kind in list(KINDS) + ["workload"]:
        for left, label in ((1, "with a left CTU"), (0, "first after a core reset")):
            cycles = sorted(c for k, _, _, l, c in records if k == kind and l == left)
            if not cycles:
                continue
            line = (f"{kind:<8} {label:<25} {len(cycles):>5} CTUs  min {cycles[0]:>6}  "
                    f"mean {sum(cycles) / len(cycles):>8.1f}  max {cycles[-1]:>6}")
            if left and high is not None:
                outside = [c for c in cycles if not low <= c <= high]
                line += f"  outside {low} to {high}: {len(outside)}"
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bin", type=Path, required=True, help="the bench built around hawfinch_cycles_tb")
    parser.add_argument("--out", type=Path, required=True, help="folder of the vectors, logs and results")
    parser.add_argument("--photo-runs", type=int, default=2500)
    parser.add_argument("--noise-runs", type=int, default=500)
    parser.add_argument("--ctus", type=int, default=20, help="CTUs in a run")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run of the bench")
    parser.add_argument("--keep", action="store_true", help="keep the vectors of passing runs")
    parser.add_argument("--low", type=int, help="least cycles of a CTU with a left CTU")
    parser.add_argument("--high", type=int, help="most cycles of a CTU with a left CTU")
    arguments = parser.parse_args()
    if (arguments.low is None) != (arguments.high is None):
        parser.error("--low and --high go together")
    if not 2 <= arguments.ctus <= bench_limit("MAX_CTUS"):
        parser.error("--ctus must be 2 or more and within the bench's MAX_CTUS")
    if not arguments.bin.is_file():
        parser.error(f"no bench at {arguments.bin}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    jobs = [(kind, number, arguments.ctus, arguments.out.resolve(), arguments.bin.resolve(), arguments.timeout,
             arguments.keep)
            for kind, runs in (("photo", arguments.photo_runs), ("noise", arguments.noise_runs))
            for number in range(runs)]
    records = []
    failures = []
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for kind, number, rows, problem in pool.map(one_run, jobs):
            if rows is None:
                failures.append(f"{kind} run {number}: {problem}")
                continue
            records.extend((kind, number, ctu, left, cycles) for ctu, cycles, left in rows)

    # The workload's CTUs in which photographic content dominates
    rows, problem = bench_rows(arguments.bin.resolve(), ROOT / "tests" / "cases", arguments.timeout,
                               arguments.out / "workload.log")
    if rows is None:
        failures.append(f"workload: {problem}")
    else:
        shares = workload_content()
        if len(rows) != len(shares):
            failures.append("workload: the CTUs printed are not those of the workload")
        else:
            records.extend(("workload", 0, ctu, left, cycles) for ctu, cycles, left in rows
                           if dominant_content(shares[ctu]) == "photo")

    with open(arguments.out / "cycles.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "run", "ctu", "left", "cycles"])
        writer.writerows(records)
    lines = summary_lines(records, arguments.low, arguments.high)
    for failure in failures:
        lines.append(f"FAIL {failure}")
    outside = [r for r in records if arguments.high is not None and r[3]
               and not arguments.low <= r[4] <= arguments.high]
    for kind, number, ctu, _, cycles in sorted(outside, key=lambda r: r[4])[-5:]:
        lines.append(f"outside: {kind} run {number} CTU {ctu}, {cycles} cycles")
    sampled = sum(1 for record in records if record[0] != "workload")
    verdict = "FAIL" if failures or outside or not sampled else "PASS"
    lines.append(f"ctu-cycles: {verdict}, {sampled} CTUs in {len(jobs)} runs and the workload's "
                 f"{len(records) - sampled} photographic CTUs")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
