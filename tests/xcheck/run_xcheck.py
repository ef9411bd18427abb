#!/usr/bin/env python3
# Control output X check runner

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "xcheck_bench.sv"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"

# The fault run removes the reset value of the flop that drives mgmt_ack
FAULT_FILE = "rgr_mgmt_bridge.sv"
FAULT_PATTERN = re.compile(r"(request <= 1'b0;\s*)answered <= 1'b0;\s*")

# Icarus notes that do not change the result, counted instead of printed
NOTES = ("sorry: ifnone with an edge-sensitive path is not supported",
         "sorry: constant selects in always_* processes are not fully supported")

PASS, FAIL, BROKEN = 0, 1, 2


def stop(message):
    print(f"xcheck: {message}")
    print("xcheck check: FAIL (could not run)")
    sys.exit(BROKEN)


def blank(match):
    return "\n" * match.group(0).count("\n")


def strip_assertions(text):
    # Icarus cannot parse property operators such as |-> and ignores
    # concurrent assertions anyway, so they are cut out line for line.
    start = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")
    pieces = []
    position = 0
    count = 0
    while True:
        match = start.search(text, position)
        if not match:
            pieces.append(text[position:])
            return "".join(pieces), count
        pieces.append(text[position:match.start()])
        index = match.end()
        depth = 1
        while depth:
            if index >= len(text):
                stop("unbalanced assertion")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        index = text.index(";", index) + 1
        pieces.append("\n" * text.count("\n", match.start(), index))
        position = index
        count += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/xcheck")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--fault", action="store_true",
                        help="run against a copy with one control register's reset removed")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    copies = build / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    for old in copies.glob("*"):
        old.unlink()

    # Copy the RTL, package first, without concurrent assertions
    sources = sorted(arguments.rtl.glob("*.sv"), key=lambda path: (path.name != "rgr_pkg.sv", path.name))
    if not sources or sources[0].name != "rgr_pkg.sv":
        stop(f"no rgr_pkg.sv in {arguments.rtl}")
    removed = 0
    for source in sources:
        text, count = strip_assertions(source.read_text())
        removed += count
        (copies / source.name).write_text(text)
    print(f"xcheck: {len(sources)} RTL files from {arguments.rtl}, {removed} concurrent assertions left out")

    # Break one reset for the fault run
    if arguments.fault:
        target = copies / FAULT_FILE
        text, count = FAULT_PATTERN.subn(r"\1", target.read_text())
        if count != 1:
            stop(f"fault pattern not found once in {FAULT_FILE}")
        target.write_text(text)
        print(f"xcheck: fault run, the flop behind mgmt_ack has no reset value in {target}")

    # Find the models of the instantiated cells and macros
    rtl_text = "\n".join(path.read_text() for path in copies.glob("*.sv"))
    models = []
    for macro in sorted(set(re.findall(r"\b(fakeram\w+)\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*\(", rtl_text))):
        model = PLATFORM / f"{macro}.v"
        if not model.exists():
            stop(f"no behavioural model {model}")
        # Icarus rejects the edge-sensitive path in the specify block, which
        # carries zero delays only.
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", blank, model.read_text(), flags=re.S)
        (copies / model.name).write_text(text)
        models.append(copies / model.name)
        print(f"xcheck: {macro} from {model}")
    library = sorted((PLATFORM / "stdcell").glob("asap7sc7p5t_*.v"))
    for cell in sorted(set(re.findall(r"\b(\w+_ASAP7_75t_R)\s+\w+\s*\(", rtl_text))):
        defining = [path for path in library if re.search(r"^\s*module\s+%s\b" % cell, path.read_text(), re.M)]
        if not defining:
            stop(f"no model for {cell}")
        print(f"xcheck: {cell} from {defining[0].name}")
        if defining[0] not in models:
            models.append(defining[0])

    # Compile
    image = build / "xcheck_bench.vvp"
    ordered = [copies / source.name for source in sources]
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", "xcheck_bench",
               str(BENCH)] + [str(path) for path in ordered + models]
    print(f"xcheck: iverilog -g2012 -gno-assertions -o {image} -s xcheck_bench ({len(command) - 7} files)")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"iverilog did not run: {error}")
    seen = set()
    notes = dict.fromkeys(NOTES, 0)
    for line in (compiled.stdout + compiled.stderr).splitlines():
        line = line.replace(f"{copies}/", f"{arguments.rtl}/")
        note = next((note for note in NOTES if note in line), None)
        if note:
            notes[note] += 1
        elif line not in seen:
            seen.add(line)
            print(f"  {line}")
    for note, count in notes.items():
        if count:
            print(f"  ({count} times: {note})")
    if compiled.returncode != 0:
        stop(f"rgr_top does not elaborate in Icarus (iverilog exit status {compiled.returncode})")

    # Simulate
    verdict = None
    try:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=build)
        for line in process.stdout:
            print(line, end="", flush=True)
            match = re.match(r"xcheck check: (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
        status = process.wait(timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"vvp did not finish: {error}")

    if verdict == "PASS" and status == 0:
        sys.exit(PASS)
    if verdict == "FAIL":
        sys.exit(FAIL)
    stop(f"the bench gave no verdict (vvp exit status {status})")


if __name__ == "__main__":
    main()
