#!/usr/bin/env python3
"""Throughput over many seeds"""
import argparse
import concurrent.futures
import re
import statistics
import subprocess
import sys

CASES = [
    ("sustained load, 20 to 350", "workload", [], "rsp_bytes_per_port_cycle"),
    ("stall, 90 to 110", "rephase", [], "rate_after_stall"),
    ("stall, 20 to 350", "rephase", ["+lat_min=20", "+lat_max=350", "+rate_delay=0"], "rate_after_stall"),
    ("re-phase, 90 to 110", "rephase", [], "rate_after_rephase"),
    ("re-phase, 20 to 350", "rephase", ["+lat_min=20", "+lat_max=350", "+rate_delay=0"], "rate_after_rephase"),
]


def run(bench, test, extra, seed, period):
    command = [bench, "+verilator+seed+1", f"+test={test}", f"+seed={seed}", *extra, f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    figures = dict(re.findall(r"^FIGURE (\S+) ([\d.]+)$", result.stdout, re.M))
    passed = "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
    return figures, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="the bench binary that signoff built")
    parser.add_argument("--seeds", type=int, default=48)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", default="0.94118")
    args = parser.parse_args()

    # Run each distinct command once per seed
    commands = sorted({(test, tuple(extra)) for _, test, extra, _ in CASES})
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {pool.submit(run, args.bench, test, list(extra), seed, args.period): (test, extra, seed)
                for test, extra in commands for seed in range(1, args.seeds + 1)}
        for done, job in enumerate(concurrent.futures.as_completed(jobs), 1):
            results[jobs[job]] = job.result()
            if done % 24 == 0:
                print(f"rates: {done} of {len(jobs)} runs done", flush=True)

    # Report failed runs; their figures still count when printed
    failed = sorted((test, " ".join(extra), seed) for (test, extra, seed), (_, passed) in results.items() if not passed)
    for test, extra, seed in failed:
        print(f"rates: run {test} {extra} +seed={seed} did not pass")

    # Lowest, median and highest of each case
    missing = 0
    print(f"{'case':26} {'runs':>5} {'lowest':>8} {'seed':>5} {'0.5%':>8} {'median':>8} {'highest':>8}")
    for name, test, extra, figure in CASES:
        values = []
        for seed in range(1, args.seeds + 1):
            figures, _ = results[(test, tuple(extra), seed)]
            if figure not in figures:
                print(f"rates: {test} +seed={seed} printed no {figure}")
                missing += 1
                continue
            values.append((float(figures[figure]), seed))
        if not values:
            continue
        lowest = min(values)
        # The value that 0.5% of the runs fall below (nearest rank)
        ranked = sorted(v for v, _ in values)
        low_share = ranked[max(0, -(-len(ranked) * 5 // 1000) - 1)]
        print(f"{name:26} {len(values):5d} {lowest[0]:8.2f} {lowest[1]:5d} {low_share:8.2f} "
              f"{statistics.median(ranked):8.2f} {max(values)[0]:8.2f}")
    if missing:
        print(f"rates: FAIL, {missing} runs gave no figure")
        return 1
    print(f"rates: {len(failed)} of {len(results)} runs did not pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
