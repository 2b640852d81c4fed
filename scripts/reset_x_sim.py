#!/usr/bin/env python3
"""Four-state reset simulation of the top in Icarus Verilog.

Icarus reads the RTL as it stands (packages included), so the design's own
logic is simulated at RTL with no netlist step. Every flop starts at X, which
holds only while no RTL variable has an initial value, so that is checked first.
"""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/reset_x_tb.sv"
BENCH_TOP = "reset_x_tb"
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"
TIMEOUT_SECONDS = 60

INITIAL_VALUE = re.compile(r"^\s*(initial\b|(var\s+)?(logic|reg)\b[^;]*=)", re.M)
UNKNOWN = re.compile(r"^reset_x: X on (\S+) at (\S+ ns)", re.M)
PASSED = re.compile(r"^reset_x: PASS", re.M)
FAILED = re.compile(r"^reset_x: FAIL", re.M)


def rtl_list(design, case):
    files = [ROOT / name for name in design["files"]]

    # A case directory holds replacements for RTL files of the same name.
    if case:
        replacements = {path.name: path.absolute() for path in sorted(case.glob("*.sv"))}
        if not replacements:
            raise SystemExit(f"reset_x: no .sv files in {case}")
        unused = set(replacements) - {path.name for path in files}
        if unused:
            raise SystemExit(f"reset_x: {', '.join(sorted(unused))} replaces no RTL file")
        files = [replacements.get(path.name, path) for path in files]

    return files


def shown(path):
    return os.path.relpath(path, ROOT)


def initial_values(files):
    found = []
    for path in files:
        text = path.read_text()
        for match in INITIAL_VALUE.finditer(text):
            line = text.count("\n", 0, match.start()) + 1
            found.append(f"{shown(path)}:{line}")
    return found


def run(command, log):
    command = [shown(part) if isinstance(part, Path) else part for part in command]
    print(" ".join(command))
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIMEOUT_SECONDS} s\n")
        return None
    except OSError as error:
        log.write_text(f"{error}\n")
        return None
    log.write_text(result.stdout + result.stderr)
    return result


def show_tail(log, lines=20):
    print("\n".join(log.read_text().splitlines()[-lines:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=ROOT / "design.json", type=Path)
    parser.add_argument("--build", default=ROOT / "build/reset_x", type=Path)
    parser.add_argument("--case", type=Path, help="directory of replacement RTL files")
    parser.add_argument("--expect-x", metavar="OUTPUT",
                        help="pass only if this output is reported unknown")
    args = parser.parse_args()
    args.build = args.build.absolute()

    design = json.loads(args.design.read_text())
    rtl = rtl_list(design, args.case)
    models = [ROOT / "tb/models" / f"{macro}.sv" for macro in design["macros"]]
    sources = rtl + models + [ROOT / CLOCK_GATE_MODEL, ROOT / BENCH]
    name = args.case.name if args.case else design["top"]
    args.build.mkdir(parents=True, exist_ok=True)
    image = args.build / f"{name}.vvp"
    image.unlink(missing_ok=True)

    preset = initial_values(rtl)
    if preset:
        print(f"reset_x: FAIL RTL gives initial values, which hide X: {', '.join(preset)}")
        return 1

    # Compile
    # Concurrent assertions are not supported by Icarus and are left out.
    compile_log = args.build / f"{name}.compile.log"
    result = run(["iverilog", "-g2012", "-gsupported-assertions", "-s", BENCH_TOP,
                  "-o", image] + sources, compile_log)
    if result is None or result.returncode != 0 or not image.exists():
        print(f"reset_x: FAIL iverilog could not compile, see {shown(compile_log)}")
        show_tail(compile_log)
        return 1

    # Simulate
    sim_log = args.build / f"{name}.sim.log"
    result = run(["vvp", "-n", image], sim_log)
    if result is None:
        print(f"reset_x: FAIL vvp did not run to the end, see {shown(sim_log)}")
        show_tail(sim_log)
        return 1
    output = sim_log.read_text()
    print("\n".join(line for line in output.splitlines() if line.startswith("reset_x:")))

    unknown = [match.group(1) for match in UNKNOWN.finditer(output)]
    passed = PASSED.search(output) and result.returncode == 0

    if not passed and not FAILED.search(output):
        print(f"reset_x: FAIL the testbench gave no result, see {shown(sim_log)}")
        show_tail(sim_log)
        return 1

    if args.expect_x:
        if args.expect_x in unknown:
            print(f"reset_x: {args.expect_x} reported unknown as expected")
            return 0
        print(f"reset_x: FAIL {args.expect_x} was expected to be reported unknown")
        return 1

    return 0 if passed and not unknown else 1

if __name__ == "__main__":
    sys.exit(main())
