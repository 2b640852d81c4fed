#!/usr/bin/env python3
"""Workload power of a sign-off run, split by cell kind and by unit."""
import argparse
import collections
import json
import re
import sys

FLOW_PREFIXES = ("clkbuf", "hold", "load", "wire", "rebuffer", "input", "output", "clone",
                 "delaybuf", "split", "scan_out_buffer", "scan_lockup")


def kind(name, master):
    if master.startswith("fakeram"):
        return "SRAM"
    if name.startswith("clkbuf") or master.startswith("ICG"):
        return "clock tree and gates"
    if master.startswith(("SDF", "DFF", "DLL", "ASYNC")):
        return "flops and latches"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold buffers"
    if master.startswith(("BUF", "INV")) and name.startswith(FLOW_PREFIXES):
        return "repair buffers"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    return "logic"


def unit(name, cell_kind):
    # Clock buffers behind a gate carry the gated net's name, dots and all
    if name.startswith(FLOW_PREFIXES):
        return f"flow: {cell_kind}"
    if "." not in name:
        return "top level"
    return name.split(".", 1)[0]


def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: FAIL, unexpected header in {path}: {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: FAIL, line {number} of {path} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_breakdown: FAIL, line {number} of {path} is not numeric")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"power_breakdown: FAIL, no instances in {path}")
    return rows


def table(title, totals, counts, order=None):
    keys = order or sorted(totals, key=lambda key: -totals[key][3])
    lines = [title, "", f"{'':<28} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}"]
    for key in keys:
        internal, switching, leakage, total = (value * 1e3 for value in totals[key])
        lines.append(f"{key:<28} {counts[key]:>8} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {total:>8.3f}")
    grand = [sum(totals[key][index] for key in keys) * 1e3 for index in range(4)]
    lines.append(f"{'sum':<28} {sum(counts[key] for key in keys):>8} {grand[0]:>9.3f} {grand[1]:>9.3f} "
                 f"{grand[2]:>8.3f} {grand[3]:>8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of the run, with report.json and power/instances.tsv")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"power_breakdown: FAIL, report.json has no {', '.join(missing)}")
    rows = read_instances(f"{args.run}/power/instances.tsv")

    by_kind = collections.defaultdict(lambda: [0.0] * 4)
    by_unit = collections.defaultdict(lambda: [0.0] * 4)
    kind_counts = collections.Counter()
    unit_counts = collections.Counter()
    for name, master, *values in rows:
        cell_kind = kind(name, master)
        for totals, counts, key in ((by_kind, kind_counts, cell_kind), (by_unit, unit_counts, unit(name, cell_kind))):
            counts[key] += 1
            for index, value in enumerate(values):
                totals[key][index] += value

    lines = ["Figures of the run (mW)", ""]
    lines += [f"{name:<24} {figures[name]:>8.3f}" for name in names]
    instance_sum = sum(row[5] for row in rows) * 1e3
    lines += ["", f"per-instance sum {instance_sum:.3f} mW, so {figures['power_mw'] - instance_sum:.3f} mW of the"
              " total is outside the instance rows (the SRAM estimates of power.macro_mw)", ""]
    lines += table("By cell kind (mW)", by_kind, kind_counts)
    lines += [""]
    lines += table("By unit (mW)", by_unit, unit_counts)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
