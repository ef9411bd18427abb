#!/usr/bin/env python3
# Divider phase check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
SDC = ROOT / "constraints" / "rgr_top.func.sdc"
BENCH = Path(__file__).resolve().parent / "divider_bench.sv"
DIVIDER_FILES = ["rgr_clock_div.sv", "rgr_clock_buffer.sv", "rgr_clock_mux.sv", "rgr_copy_flop.sv"]

# The fault run restarts the count on every div_sync instead of letting it
# run down to 0, which shortens a phase when the pulse is out of phase. It
# breaks the next-state logic, so count_next carries it to the counter flops
# that launch the divided clocks and to the count's copy alike.
FAULT_FROM = "case (count_copy)"
FAULT_TO = "case ((reference_next == 2'd3) ? 2'd0 : count_copy)"

PASS, FAIL, BROKEN = 0, 1, 2


def stop(message):
    print(f"divider: {message}")
    print("divider check: FAIL (could not run)")
    sys.exit(BROKEN)


def tcl_words(line):
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def sdc_commands(path):
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield tcl_words(line)


def object_names(word, kind):
    match = re.fullmatch(r"\[%s\s+\{?([^\]{}]+)\}?\]" % kind, word)
    return match.group(1).split() if match else None


def read_clocks(path):
    core_period = None
    generated = {}
    with_value = {"-name", "-period", "-waveform", "-source", "-divide_by", "-multiply_by",
                  "-edges", "-edge_shift", "-duty_cycle", "-master_clock"}
    for words in sdc_commands(path):
        if words[0] not in ("create_clock", "create_generated_clock"):
            continue
        options = {}
        targets = []
        index = 1
        while index < len(words):
            if words[index] in with_value:
                options[words[index]] = words[index + 1]
                index += 2
            elif words[index].startswith("-"):
                options[words[index]] = True
                index += 1
            else:
                targets.append(words[index])
                index += 1
        name = options.get("-name")
        if words[0] == "create_clock":
            if name == "clk_core":
                core_period = float(options["-period"])
            continue
        if name not in ("clk_half", "clk_port"):
            continue
        if name in generated:
            stop(f"{name} is defined twice in {path.name}")
        unsupported = sorted(set(options) & {"-multiply_by", "-edge_shift", "-duty_cycle",
                                             "-invert", "-combinational"})
        if unsupported:
            stop(f"{name} uses {' '.join(unsupported)}, which this check does not model")
        if object_names(options.get("-source", ""), "get_ports") != ["clk_core"]:
            stop(f"{name} has source {options.get('-source')}, expected the clk_core port")
        if "-edges" in options:
            edges = [int(edge) for edge in options["-edges"].strip("{}").split()]
            divide_by = None
        elif "-divide_by" in options:
            divide_by = int(options["-divide_by"])
            edges = [1, divide_by + 1, 2 * divide_by + 1]
        else:
            stop(f"{name} has neither -divide_by nor -edges")
        pins = object_names(targets[0], "get_pins") if len(targets) == 1 else None
        if not pins or len(pins) != 1:
            stop(f"{name} must be defined on exactly one pin, found {targets}")
        generated[name] = {"divide_by": divide_by, "source": options["-source"],
                           "edges": edges, "pin": pins[0]}
    if core_period is None:
        stop(f"no create_clock for clk_core in {path.name}")
    for name in ("clk_half", "clk_port"):
        if name not in generated:
            stop(f"no create_generated_clock for {name} in {path.name}")
    return core_period, generated


def cell_files(sources):
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    cells = set()
    for source in sources:
        cells.update(re.findall(r"\b(\w+_ASAP7_75t_R)\s+\w+\s*\(", source.read_text()))
    files = []
    for cell in sorted(cells):
        defining = [path for path in sorted(library.glob("asap7sc7p5t_*.v"))
                    if re.search(r"^\s*module\s+%s\b" % cell, path.read_text(), re.M)]
        if not defining:
            stop(f"no model for {cell} in {library}")
        print(f"divider: {cell} from {defining[0].name}")
        if defining[0] not in files:
            files.append(defining[0])
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/divider")
    parser.add_argument("--sdc", type=Path, default=SDC)
    parser.add_argument("--fault", action="store_true",
                        help="run against a copy of the divider with a known fault")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Read the generated-clock definitions
    core_period, generated = read_clocks(arguments.sdc)
    print(f"divider: {arguments.sdc} clk_core period {core_period} ps")
    for name, clock in generated.items():
        print(f"divider: {name} source {clock['source']} divide_by {clock['divide_by'] or '-'} "
              f"edges {' '.join(str(edge) for edge in clock['edges'])} pin {clock['pin']}")
        edges = clock["edges"]
        if len(edges) != 3 or any(edge % 2 == 0 for edge in edges) or not edges[0] < edges[1] < edges[2]:
            stop(f"{name} edges must be three increasing clk_core rising edges (odd numbers)")

    # Map the pins onto the divider instance of the top
    top_text = (RTL / "rgr_top.sv").read_text()
    instances = re.findall(r"^\s*rgr_clock_div\s+(\w+)\s*\(", top_text, re.M)
    if len(instances) != 1:
        stop(f"expected one rgr_clock_div in rgr_top.sv, found {instances}")
    pin_paths = {}
    for name, clock in generated.items():
        parts = clock["pin"].split("/")
        if parts[0] != instances[0] or len(parts) < 3:
            stop(f"{name} pin {clock['pin']} is not inside {instances[0]}")
        pin_paths[name] = ".".join(["u_clock_div"] + parts[1:])

    # Write the bench's view of the constraints
    header = [f"`define SDC_CORE_PERIOD {core_period}"]
    for name, prefix in (("clk_half", "HALF"), ("clk_port", "PORT")):
        for number, edge in enumerate(generated[name]["edges"], start=1):
            header.append(f"`define SDC_{prefix}_EDGE{number} {edge}")
        header.append(f"`define SDC_{prefix}_PIN {pin_paths[name]}")
    (build / "sdc_clocks.svh").write_text("\n".join(header) + "\n")

    # Pick the divider source, broken for the fault run
    sources = [RTL / name for name in DIVIDER_FILES]
    if arguments.fault:
        text = sources[0].read_text()
        if text.count(FAULT_FROM) != 1:
            stop(f"fault pattern '{FAULT_FROM}' not found once in {sources[0].name}")
        broken = build / "rgr_clock_div.sv"
        broken.write_text(text.replace(FAULT_FROM, FAULT_TO))
        sources[0] = broken
        print(f"divider: fault run, {broken} restarts the count on every div_sync")

    # Compile and run
    image = build / "divider_bench.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-I", str(build), "-o", str(image),
               "-s", "divider_bench", str(BENCH)] + [str(path) for path in sources + cell_files(sources)]
    print("divider: " + " ".join(command))
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"iverilog did not run: {error}")
    for line in (compiled.stdout + compiled.stderr).splitlines():
        print(f"  {line}")
    if compiled.returncode != 0:
        stop(f"iverilog exited with {compiled.returncode}")

    verdict = None
    try:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=build)
        for line in process.stdout:
            print(line, end="", flush=True)
            match = re.match(r"divider check: (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
        status = process.wait(timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"vvp did not finish: {error}")

    if verdict == "PASS" and status == 0:
        sys.exit(PASS)
    if verdict == "FAIL":
        sys.exit(FAIL)
    stop(f"the bench gave no verdict (vvp exit status {status})")


if __name__ == "__main__":
    main()
