# ============================================================================
# random_start.py : bench runs from random start states
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# Lines that fail a run whatever it prints last: the bench's own verdict, and
# the simulator's reports of an assertion, an error or a fatal error
FAILURE = re.compile(r"BENCH FAIL|assertion|\b(error|fatal)\b\s*:", re.IGNORECASE)


def run_bench(bench, plusargs, options, log_path, timeout):
    command = [bench] + shlex.split(plusargs) + options
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.time() - started

    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    failures = [line for line in lines if FAILURE.search(line)]
    passed = status == 0 and not failures and "BENCH PASS" in lines
    if status is None:
        detail = f"no end after {timeout} s"
    elif failures:
        detail = failures[0].strip()
    elif not passed:
        detail = f"exit {status}, no BENCH PASS"
    else:
        detail = ""
    return passed, detail, seconds


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run of a design from random start states")
    parser.add_argument("--bench", required=True, help="bench binary, run from the project root")
    parser.add_argument("--design", required=True, help="design.json whose bench runs are taken")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--options", required=True,
                        help="the simulator's runtime options for a random start, with {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    args = parser.parse_args()

    if "{seed}" not in args.options:
        sys.exit("random_start: --options must hold {seed}")
    with open(args.design) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]

    # The first clock's period goes last, as in sign-off
    period = f"+period_ns={float(design['clocks'][0]['period_ns'])}"
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    for index, plusargs in enumerate(runs, 1):
        test = re.search(r"\+test=(\S+)", plusargs)
        name = f"{index:02d}_{test.group(1) if test else 'run'}"
        for seed in args.seeds:
            options = shlex.split(args.options.format(seed=seed))
            log_path = os.path.join(args.out, f"{name}.seed{seed}.log")
            jobs.append((name, seed, f"{plusargs} {period}", options, log_path))

    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_bench(args.bench, job[2], job[3], job[4], args.timeout), jobs))

    # Results, one line a run and seed
    summary = []
    for (name, seed, _, _, _), (passed, detail, seconds) in zip(jobs, results):
        verdict = "PASS" if passed else "FAIL"
        summary.append(f"{name:<16} {seed:>4}  {verdict:<7}  {seconds:6.1f} s  {detail}".rstrip())
    header = f"{'run':<16} {'seed':>4}  {'verdict':<7}  {'time':>8}  first failure"
    with open(os.path.join(args.out, "results.txt"), "w") as handle:
        handle.write("\n".join([header] + summary) + "\n")
    print(header)
    print("\n".join(summary))

    passed = sum(result[0] for result in results)
    failed = len(results) - passed
    print(f"random start: {len(runs)} runs, seeds {' '.join(map(str, args.seeds))}, "
          f"{time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
