#!/usr/bin/env python3
"""Clock and enable-mux power of each register group that a synthesis gate could take."""
import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_netlist(path):
    """Master and pin nets of every instance of a flat Verilog netlist."""
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def read_power(path):
    power = {}
    with open(path) as file:
        file.readline()
        for line in file:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (float(internal), float(switching), float(leakage), float(total))
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of 1.1")
    parser.add_argument("--power", required=True, help="per-instance power of 1.1's workload run")
    parser.add_argument("--groups", required=True, help="gated synthesis netlist that names the groups")
    parser.add_argument("--activity", required=True, help="open cycles of each gate in the workload")
    parser.add_argument("--slack", required=True, help="setup slack of 1.1's register inputs at SS")
    parser.add_argument("--margin", type=float, default=60.0, help="ps of setup slack a group needs")
    parser.add_argument("--master", default="ICGx2_ASAP7_75t_L")
    args = parser.parse_args()

    final = read_netlist(args.netlist)
    power = read_power(args.power)
    drivers = {}
    loads = collections.Counter()
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net] += 1

    gated = read_netlist(args.groups)
    members = collections.defaultdict(list)
    gate_of_net = {pins["GCLK"]: name for name, (master, pins) in gated.items() if master == args.master}
    for name, (master, pins) in gated.items():
        if master.startswith(("DFF", "SDF")) and pins.get("CLK") in gate_of_net:
            members[gate_of_net[pins["CLK"]]].append(name)

    idle = {}
    for line in open(args.activity).read().splitlines()[1:]:
        gate, flops, opened, cycles, fraction = line.split("\t")
        idle[gate] = float(fraction)
    slack = {}
    for line in open(args.slack).read().splitlines()[1:]:
        register, pin, value = line.split("\t")
        if pin == "D":
            slack[register.replace("\\", "")] = float(value)

    rows = []
    for gate, flops in sorted(members.items()):
        missing = [flop for flop in flops if flop not in final or flop not in power]
        if missing:
            sys.exit(f"gating_candidates: FAIL, {len(missing)} registers of {gate} not in 1.1, first {missing[0]}")
        if gate not in idle:
            sys.exit(f"gating_candidates: FAIL, no workload count for {gate}")
        flop_mw = sum(power[flop][0] for flop in flops) * 1e3
        # Leaf buffer power, shared among the leaf's sinks
        leaf_mw = 0.0
        mux_mw = 0.0
        for flop in flops:
            pins = final[flop][1]
            leaf = drivers.get(pins["CLK"])
            if leaf in power:
                leaf_mw += power[leaf][3] / max(loads[pins["CLK"]], 1) * 1e3
            # The recirculating mux is merged into the next-state gate, whose
            # power counts here where that gate feeds this flop alone.
            source = drivers.get(pins.get("D"))
            if source in power and loads[pins["D"]] == 1 and not final[source][0].startswith(("SDF", "DFF")):
                mux_mw += power[source][3] * 1e3
        worst = min(slack.get(flop, float("inf")) for flop in flops)
        rows.append((gate, flops[0].split(".")[0], len(flops), worst, idle[gate], flop_mw, leaf_mw, mux_mw))

    print(f"{'gate':<40} {'flops':>5} {'slack':>7} {'idle':>6} {'flops':>7} {'leaf':>7} {'mux':>7} {'saving':>7}  status")
    totals = collections.Counter()
    for gate, unit, count, worst, fraction, flop_mw, leaf_mw, mux_mw in rows:
        saving = fraction * (flop_mw + leaf_mw)
        status = "gated" if worst >= args.margin else "kept, slack"
        if status == "gated":
            totals["flops"] += count
            totals["clock"] += flop_mw + leaf_mw
            totals["mux"] += mux_mw
            totals["saving"] += saving
        print(f"{gate:<40} {count:>5} {worst:>7.1f} {fraction:>6.3f} {flop_mw:>7.3f} {leaf_mw:>7.3f} {mux_mw:>7.3f} "
              f"{saving:>7.3f}  {status}")
    print(f"gated groups: {totals['flops']} flops, clock power {totals['clock']:.3f} mW, "
          f"next-state gates alone on a flop {totals['mux']:.3f} mW, clock saving {totals['saving']:.3f} mW")


if __name__ == "__main__":
    main()
