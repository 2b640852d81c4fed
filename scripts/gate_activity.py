#!/usr/bin/env python3
"""Open cycles of each synthesis clock gate in a bench run of the gated netlist."""
import argparse
import os
import re
import subprocess
import sys

COUNTING_GATE = """
module {master} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  longint cycles = 0;
  longint open_cycles = 0;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  always @(posedge CLK) begin
    cycles <= cycles + 1;
    if (enable_latch) open_cycles <= open_cycles + 1;
  end

  final $display("GATE %m %0d %0d", open_cycles, cycles);
endmodule
"""


def flops_by_gate(synth, master):
    """Flop count behind each gate of the flat synthesis netlist."""
    text = open(synth).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    gates = {}
    loads = {}
    for cell, name, body in instance.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        name = name.lstrip("\\")
        if cell == master:
            gates[pins["GCLK"].strip()] = name
        elif "CLK" in pins and cell.startswith(("DFF", "SDF")):
            loads.setdefault(pins["CLK"].strip(), []).append(name)
    return {name: loads.get(net, []) for net, name in gates.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gated netlist before mapping")
    parser.add_argument("--synth", required=True, help="flat synthesis netlist")
    parser.add_argument("--tree", required=True, help="source tree with tb/ and the bench vectors")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--master", default="ICGx2_ASAP7_75t_L")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    model = os.path.join(args.work, "counting_gate.sv")
    with open(model, "w") as file:
        file.write(COUNTING_GATE.format(master=args.master))
    sources = [model, *sorted(os.path.join(args.tree, "tb", "models", name)
                              for name in os.listdir(os.path.join(args.tree, "tb", "models"))),
               os.path.join(args.tree, "rtl", "sopot_tse_pkg.sv"), args.netlist,
               os.path.join(args.tree, "tb", "sopot_tse_tb.sv")]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "--top-module", "sopot_tse_tb", "--Mdir", os.path.join(args.work, "obj"),
             "-o", "bench", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *sources]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"gate_activity: FAIL, the bench did not build, see {args.work}/build.log")

    # The bench reads its vectors from the tree's path under the project root
    root = os.path.abspath(os.path.join(args.tree, "..", "..", ".."))
    run = subprocess.run([os.path.abspath(os.path.join(args.work, "obj", "bench")), f"+test={args.test}",
                          "+period_ns=0.941"], cwd=root, capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if "BENCH PASS" not in run.stdout:
        sys.exit(f"gate_activity: FAIL, the {args.test} run did not pass, see {args.work}/run.log")

    counts = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["GATE"]:
            path = fields[1].replace("\\", "")
            name = path.split(".dut.", 1)[1] if ".dut." in path else path
            counts[re.sub(r"^[^.]*\$sopot_tse\.", "", name)] = (int(fields[2]), int(fields[3]))
    flops = flops_by_gate(args.synth, args.master)
    if not flops:
        sys.exit(f"gate_activity: FAIL, no {args.master} in {args.synth}")
    rows = []
    missing = []
    for gate, loads in sorted(flops.items()):
        match = counts.get(gate)
        if match is None:
            missing.append(gate)
            continue
        opened, cycles = match
        rows.append((gate, len(loads), opened, cycles, 1 - opened / cycles if cycles else float("nan")))
    if missing:
        sys.exit(f"gate_activity: FAIL, {len(missing)} gates not seen in the run, first {missing[0]}")
    with open(args.out, "w") as file:
        file.write("gate\tflops\topen_cycles\tcycles\tidle_fraction\n")
        for row in rows:
            file.write("%s\t%d\t%d\t%d\t%.4f\n" % row)
    total = sum(row[1] for row in rows)
    idle = sum(row[1] * row[4] for row in rows) / total
    print(f"gate_activity: {len(rows)} gates, {total} flops, flop-weighted idle fraction {idle:.3f} in test={args.test}")


if __name__ == "__main__":
    main()
