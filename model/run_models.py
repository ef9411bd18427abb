#!/usr/bin/env python3
"""Murphi model runs"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

MODEL_DIR = pathlib.Path(__file__).resolve().parent

# Each run: name, model, constant overrides, expected error (None for a pass).
# The fault runs switch one rule off and must fail with that rule's error.
RUNS = [
    ("messages", "rgr_messages.m", {}, None),
    ("messages_drain", "rgr_messages.m",
     {"DRAIN_CHECK": "true", "DUPLICATES_0": "1", "DUPLICATES_1": "0"}, None),
    ("messages_no_cancel", "rgr_messages.m",
     {"CANCEL_AFTER_EVICT": "false"}, "response to a new get out of PSN order"),
    ("messages_no_window_hold", "rgr_messages.m",
     {"HOLD_WINDOW_ENTRY": "false"}, "response carries another PSN's line"),
    ("messages_no_watch", "rgr_messages.m",
     {"WATCH_HELD_REQUESTS": "false"}, "served line is owned by"),
    ("messages_no_refetch", "rgr_messages.m",
     {"REFETCH_EVICTED_ENTRY": "false"}, "served line is owned by another request"),
    ("messages_lap_generation", "rgr_messages.m",
     {"SLOT_GENERATION": "false"}, "served line is owned by"),
    ("pipeline", "rgr_pipeline.m", {"PULSES": "0"}, None),
    ("pipeline_rephase", "rgr_pipeline.m", {"WINDOW": "1"}, None),
    ("pipeline_lanes", "rgr_pipeline.m",
     {"PORT_TRAFFIC": "false", "OTHER_LINES": "true"}, None),
    ("pipeline_no_hold", "rgr_pipeline.m",
     {"PORT_TRAFFIC": "false", "OTHER_LINES": "true", "HOLD_STOPS_WORK": "false"},
     "eviction notice lost"),
    ("pipeline_no_fill_queue", "rgr_pipeline.m",
     {"PORT_TRAFFIC": "false", "OTHER_LINES": "true", "FILL_QUEUE_USED": "false"},
     "fill notice lost"),
    ("pipeline_no_refetch", "rgr_pipeline.m",
     {"PULSES": "0", "REFETCH_EVICTED_ENTRY": "false"},
     "line served from a slot that was granted again"),
    ("pipeline_bound_14", "rgr_pipeline.m",
     {"WINDOW": "1", "BOUND": "14"}, "eviction reaches replay-valid within the bound"),
]


def set_constants(text, overrides):
    for name, value in overrides.items():
        text, count = re.subn(rf"^(\s*{name}:\s*)[^;]+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found")
    return text


def outcome(log):
    if "No error found." in log:
        return None
    match = re.search(r"error trace for the error:\s*\n\s*(.+)", log)
    if match:
        return match.group(1).strip()
    match = re.search(r"^\s*(.*(failed|deadlock).*)$", log, flags=re.M)
    return match.group(1).strip() if match else "no result in the verifier's output"


def run(name, model, overrides, expected, build, threads, timeout):
    source = build / f"{name}.m"
    source.write_text(set_constants((MODEL_DIR / model).read_text(), overrides))
    verifier = build / name
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--output", str(verifier) + ".c", str(source)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(verifier), str(verifier) + ".c",
                    "-lpthread"], check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(verifier)], capture_output=True, text=True,
                                timeout=timeout)
        log = result.stdout + result.stderr
        found = outcome(log)
    except subprocess.TimeoutExpired as timed_out:
        log = (timed_out.stdout or b"").decode(errors="replace")
        found = f"time-out after {timeout} s"
    seconds = time.monotonic() - start
    (build / f"{name}.log").write_text(log)

    states = re.findall(r"(\d+) states, (\d+) rules fired", log)
    states = states[-1][0] if states else "-"
    if expected is None:
        passed = found is None
    else:
        passed = found is not None and expected in found
    return passed, states, seconds, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", nargs="*", help="run names to run")
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        print("rumur not found: apt-get install -y rumur")
        return 1
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    failures = 0
    rows = []
    for name, model, overrides, expected in RUNS:
        if args.only and name not in args.only:
            continue
        print(f"model {name}: running", flush=True)
        passed, states, seconds, found = run(name, model, overrides, expected, build,
                                             args.threads, args.timeout)
        result = found if found else "no error"
        verdict = "PASS" if passed else "FAIL"
        failures += not passed
        print(f"model {name}: {verdict}, {states} states, {seconds:.0f} s, {result}", flush=True)
        rows.append((name, verdict, states, f"{seconds:.0f}", result))

    print()
    for row in rows:
        print("{:<26} {:<5} {:>10} {:>5} s  {}".format(*row))
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
