#!/usr/bin/env python3
"""Runs the compiled bench's arrival test over windows and seeds, and sums up which runs held off a hit."""

import argparse
import concurrent.futures
import re
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE arrival_(\w+)_cycles (\d+)$")


def run(bench, window, seed, period):
    """Stall and interval cycles of one run, and whether the bench passed it."""
    result = subprocess.run([bench, "+test=arrival", f"+window={window}", f"+seed={seed}", f"+period_ns={period}"],
                            capture_output=True, text=True, timeout=600)
    figures = {}
    verdicts = []
    for line in result.stdout.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line.startswith("BENCH"):
            verdicts.append(line)
    passed = bool(verdicts) and verdicts[-1].startswith("BENCH PASS") and not any("BENCH FAIL" in line for line in verdicts)
    return window, seed, figures.get("stall", -1), figures.get("interval", -1), passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench")
    parser.add_argument("--windows", required=True, help="first:last:step")
    parser.add_argument("--seeds", type=int, required=True, help="seeds 1 to this")
    parser.add_argument("--period", default="0.9596")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--csv", help="file for every run's figures")
    arguments = parser.parse_args()

    first, last, step = (int(value) for value in arguments.windows.split(":"))
    jobs = [(window, seed) for window in range(first, last + 1, step) for seed in range(1, arguments.seeds + 1)]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = sorted(pool.map(lambda job: run(arguments.bench, job[0], job[1], arguments.period), jobs))

    if arguments.csv:
        with open(arguments.csv, "w") as file:
            file.write(f"# arrival runs of the bench over windows {first} to {last} in steps of {step} and seeds 1 to"
                       f" {arguments.seeds}, written by scripts/arrival_sweep.py\n")
            file.write("window,seed,stall_cycles,interval_cycles,passed\n")
            for window, seed, stalls, interval, passed in results:
                file.write(f"{window},{seed},{stalls},{interval},{int(passed)}\n")

    failed = 0
    for window in range(first, last + 1, step):
        runs = [result for result in results if result[0] == window]
        held = [result for result in runs if result[2] != 0]
        other = [result for result in runs if result[2] == 0 and not result[4]]
        failed += len(held) + len(other)
        worst = max((result[2] for result in runs), default=0)
        line = f"window {window}: {len(held)} of {len(runs)} seeds held off an offered hit"
        if held:
            line += f" (up to {worst} cycles, first seed {held[0][1]})"
        if other:
            line += f", {len(other)} failed otherwise (first seed {other[0][1]})"
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
