#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or final netlist."""
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
SHIFT_PERIOD_NS = 10
FLAVOURS = ("LVT", "RVT", "SLVT")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "presetn")

SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^DLL|^DHL")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
"""

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [{msb}:0] scan_in = 0;
  wire [{msb}:0] scan_out;
  reg [{msb}:0] pattern [0:{last}];
  integer cycle;
  integer file;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern}", pattern);
    file = $fopen("{trace}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{sample};
      $fdisplay(file, "%b", scan_out);
      #{rest};
      clk = 1'b1;
      pclk = 1'b1;
      #{half};
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


class ScanError(Exception):
    pass


# Netlist

class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.text = open(path).read()
        self.modules = {}
        tokens = [token for token in TOKEN.findall(self.text) if not token.startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self._module(tokens, position + 1)
            else:
                position += 1
        if not self.modules:
            raise ScanError(f"no module in {path}")
        self.top = top or list(self.modules)[-1]
        if self.top not in self.modules:
            raise ScanError(f"no module {self.top} in {path}")
        self.ports, self.instances, aliases = self.modules[self.top]
        self.alias = {}
        for left, right in aliases:
            self.alias[self.net(left)] = self.net(right)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _module(self, tokens, position):
        name = tokens[position]
        ports = {}
        instances = []
        aliases = []
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                if word in ("input", "output", "inout"):
                    width = range(0)
                    if declaration and declaration[0] == "[":
                        msb, lsb = int(declaration[1]), int(declaration[3])
                        width = range(min(msb, lsb), max(msb, lsb) + 1)
                        declaration = declaration[5:]
                    for port in declaration:
                        if port not in (",", "wire"):
                            ports[port] = (word, width)
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                aliases.append(("".join(tokens[position + 1:equal]), "".join(tokens[equal + 1:end])))
                position = end + 1
            elif word == ";":
                position += 1
            else:
                position = self._instance(tokens, position, instances)
        self.modules[name] = (ports, instances, aliases)
        return position + 1

    @staticmethod
    def _instance(tokens, position, instances):
        master = tokens[position]
        position += 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
                if depth == 0:
                    break
        name = tokens[position]
        position += 1
        if tokens[position] != "(":
            raise ScanError(f"cannot read instance {name} of {master}")
        pins = {}
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                position += 2
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
                expression = tokens[start:position - 1]
                if expression and "{" not in expression:
                    pins[pin] = "".join(expression)
            else:
                position += 1
        instances.append(Instance(master, name.lstrip("\\"), pins))
        return tokens.index(";", position) + 1


class Graph:
    """Loads and drivers of every net of the top module."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        for instance in netlist.instances:
            pins = directions.get(instance.master, {})
            for pin, net in instance.pins.items():
                net = netlist.net(net)
                if pins.get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def scan_sinks(self, net):
        """Scan inputs, lockup latches and scan outputs behind a net, through buffers and inverters."""
        sinks = []
        pending = [(self.netlist.net(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                sinks.append(("port", int(match.group(1)), inversions))
            for instance, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    sinks.append(("flop", instance, inversions))
                elif LATCH.match(instance.master) and pin == "D":
                    sinks.append(("latch", instance, inversions))
                elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                    output = instance.pins.get("Y")
                    if output:
                        pending.append((self.netlist.net(output), inversions + bool(INVERTER.match(instance.master))))
        return sinks


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = 0
        self.inversions = 0
        self.error = None


def trace_chains(graph, chains):
    """Follows each chain from scan_in through SI and QN pins and lockup latches to its scan_out."""
    owner = {}
    result = []
    for index in range(chains):
        chain = Chain(index)
        result.append(chain)
        net = f"scan_in[{index}]"
        last = "scan_in"
        while chain.error is None:
            sinks = graph.scan_sinks(net)
            position = len(chain.flops)
            if not sinks:
                chain.error = (f"breaks after position {position} ({last}): nothing there reaches "
                               f"a scan input, a lockup latch or a scan_out")
                break
            if len(sinks) > 1:
                names = ", ".join(describe(sink) for sink in sinks[:3])
                chain.error = f"forks after position {position} ({last}) into {names}"
                break
            kind, target, inversions = sinks[0]
            chain.inversions += inversions
            if kind == "port":
                if target != index:
                    chain.error = f"reaches scan_out[{target}] after position {position} ({last})"
                break
            if id(target) in owner:
                other = owner[id(target)]
                where = "itself" if other == index else f"chain {other}"
                chain.error = f"runs into {target.name}, already on {where}, after position {position}"
                break
            owner[id(target)] = index
            # A lockup latch holds its bit for half a cycle and adds no shift cycle
            if kind == "latch":
                chain.latches += 1
                net = target.pins.get("Q", "")
            else:
                chain.flops.append(target)
                chain.inversions += 1
                net = target.pins.get("QN", "")
            last = target.name
    return result, owner


def describe(sink):
    kind, target, _ = sink
    if kind == "port":
        return f"scan_out[{target}]"
    return f"{target.name} ({kind})"


def trace_back(graph, index):
    """Counts scan flops back from scan_out through QN and SI, to find the far side of a break."""
    count = 0
    net = graph.netlist.net(f"scan_out[{index}]")
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in graph.driver:
            return count, f"{net}, which has no driver"
        instance, _ = graph.driver[net]
        if SCAN_FLOP.match(instance.master):
            count += 1
            net = graph.netlist.net(instance.pins.get("SI", ""))
        elif LATCH.match(instance.master):
            net = graph.netlist.net(instance.pins.get("D", ""))
        elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = graph.netlist.net(instance.pins.get("A", ""))
        else:
            return count, f"{instance.name} ({instance.master})"
    return count, f"a loop at {net}"


# Cell models

def run(command, log, cwd=None, environment=None):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                env={**os.environ, **(environment or {})}).returncode
    if status:
        tail = open(log).read().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed with status {status}, see {log}:\n" + "\n".join(tail))


def kit_libraries():
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in FLAVOURS:
        files += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*")))
    if not files:
        raise ScanError(f"no ASAP7 Liberty under {library}")
    return files


def module_ports(text):
    directions = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        pins = {}
        for direction, pin in re.findall(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body):
            pins[pin] = direction
        directions[name] = pins
    return directions


def build_models(netlist, work):
    """Kit cells from Liberty, the rest by hand or from tb/models."""
    kit = os.path.join(work, "kit_cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in kit_libraries())
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {kit}"], os.path.join(work, "yosys.log"))
    directions = module_ports(open(kit).read())

    files = [kit]
    extra = []
    connected = {}
    for instance in netlist.instances:
        connected[instance.master] = connected.get(instance.master, False) or bool(instance.pins)
    for master in sorted(connected):
        if master in directions:
            continue
        model = os.path.join(ROOT, "tb", "models", master + ".sv")
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif os.path.exists(model):
            files.append(model)
            directions.update(module_ports(open(model).read()))
        elif not connected[master]:
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise ScanError(f"no simulation model for {master}")
    extra_file = os.path.join(work, "other_cells.v")
    with open(extra_file, "w") as output:
        output.write("\n".join(extra))
    directions.update(module_ports(open(extra_file).read()))
    return files + [extra_file], directions


# Simulation

def write_testbench(netlist, work, cycles):
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in ("clk", "pclk", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in HELD_HIGH:
            value = "1'b1" if not width else "{%d{1'b1}}" % len(width)
        else:
            value = "1'b0" if not width else "{%d{1'b0}}" % len(width)
        connections.append(f"    .{port}({value})")
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as output:
        output.write(TESTBENCH.format(msb=CHAINS - 1, last=cycles - 1, top=netlist.top,
                                      connections=",\n".join(connections),
                                      pattern="pattern.txt", trace="scan_out.txt",
                                      sample=SHIFT_PERIOD_NS // 2 - 1, rest=1, half=SHIFT_PERIOD_NS // 2))
    return path


def simulate(simulator, sources, work, threads):
    trace = os.path.join(work, "scan_out.txt")
    if os.path.exists(trace):
        os.remove(trace)
    if simulator == "icarus":
        run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
            os.path.join(work, "compile.log"), cwd=work)
        run(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "simulate.log"), cwd=work)
    else:
        # Each build starts from an empty folder, because one rebuild in a used
        # folder stopped at the link with two of its objects missing.
        shutil.rmtree(os.path.join(work, "obj_dir"), ignore_errors=True)

        # The shift runs in about a second, so the C++ is built without optimization to save minutes
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
             "--top-module", "scan_shift_tb", "-j", str(threads), "--Mdir", "obj_dir"] + sources,
            os.path.join(work, "compile.log"), cwd=work)
        run([os.path.join(work, "obj_dir", "Vscan_shift_tb")], os.path.join(work, "simulate.log"), cwd=work)
    if not os.path.exists(trace):
        raise ScanError("the simulation wrote no scan_out trace")
    return [line.strip()[::-1] for line in open(trace) if line.strip()]


def check_shift(chain, pattern, outputs):
    """The cycle at which scan_out first shows the wrong bit, with what it shows instead, or None."""
    length = len(chain.flops)
    polarity = chain.inversions % 2
    # scan_out is sampled just before each rising edge, so the bit driven in cycle n is due in cycle n + length
    shown = "".join(row[chain.index] for row in outputs)
    expected = {flip: "".join(str(bits[chain.index] ^ flip) for bits in pattern) for flip in (0, 1)}
    if shown[length:] == expected[polarity][:len(shown) - length]:
        return None
    cycle = next(cycle for cycle in range(length, len(shown))
                 if shown[cycle] != expected[polarity][cycle - length])
    found = "the pattern never comes out"
    for delay in range(1, len(shown) - len(pattern) // 4):
        for flip in (0, 1):
            if shown[delay:] == expected[flip][:len(shown) - delay]:
                found = f"the pattern comes out{' inverted' if flip != polarity else ''} after {delay} cycles"
                break
        else:
            continue
        break
    return cycle, shown[cycle], found


# Bad input

def break_chain(netlist, chains, request, work):
    """A copy of the netlist with the SI pin of one flop moved onto that flop's own D net."""
    index, position = (int(value) for value in request.split(":"))
    chain = chains[index]
    if not 1 <= position <= len(chain.flops):
        raise ScanError(f"chain {index} has no position {position}")
    flop = chain.flops[position - 1]
    pattern = re.compile(r"(\s\\?" + re.escape(flop.name) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + flop.pins["D"] + match.group(3), netlist.text, count=1)
    if count != 1:
        raise ScanError(f"cannot find the SI pin of {flop.name} in {netlist.path}")
    path = os.path.join(work, "broken_" + os.path.basename(netlist.path))
    with open(path, "w") as output:
        output.write(text)
    print(f"moved SI of chain {index} position {position} ({flop.name}) from {flop.pins['SI']} to {flop.pins['D']}")
    return path


def cut_gate(netlist, name, work):
    """A copy of the netlist with one clock gate's test input tied low."""
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SE\()([^()]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), netlist.text, count=1)
    if count != 1:
        raise ScanError(f"cannot find the SE pin of clock gate {name} in {netlist.path}")
    path = os.path.join(work, "cut_" + os.path.basename(netlist.path))
    with open(path, "w") as output:
        output.write(text)
    print(f"tied SE of clock gate {name} low")
    return path


def write_netlist(database, work):
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    run(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(ROOT, "scripts", "write_netlist.tcl")],
        os.path.join(work, "write_netlist.log"), environment={"NETLIST_DB": database, "NETLIST_OUT": netlist})
    if not os.path.exists(netlist):
        raise ScanError(f"openroad wrote no netlist from {database}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD_DIR", "build/sopot_tse"), "scan_sim"))
    parser.add_argument("--top", help="top module (default: the last one in the netlist)")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", metavar="CHAIN:POSITION",
                        help="simulate a copy whose flop at POSITION of CHAIN has its SI on its own D net")
    parser.add_argument("--cut-gate", metavar="INSTANCE",
                        help="simulate a copy whose clock gate INSTANCE has its test input tied low")
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        failures = scan_shift(args, work)
    except (ScanError, OSError) as error:
        print(f"FAIL {error}")
        failures = 1
    print(f"run time {time.time() - start:.0f} s")
    print("scan_shift_sim: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def scan_shift(args, work):
    design = os.path.abspath(args.design)
    if design.endswith(".odb"):
        design = write_netlist(design, work)
    netlist = Netlist(design, args.top)
    sources, directions = build_models(netlist, work)
    chains, owner = trace_chains(Graph(netlist, directions), CHAINS)

    if args.break_chain:
        if any(chain.error for chain in chains):
            raise ScanError("the netlist to be broken has broken chains already")
        design = break_chain(netlist, chains, args.break_chain, work)
        netlist = Netlist(design, args.top)
        chains, owner = trace_chains(Graph(netlist, directions), CHAINS)
    if args.cut_gate:
        design = cut_gate(netlist, args.cut_gate, work)
        netlist = Netlist(design, args.top)
        chains, owner = trace_chains(Graph(netlist, directions), CHAINS)

    # Structure
    failures = 0
    graph = Graph(netlist, directions)
    print(f"{netlist.top}: {len(netlist.instances)} instances")
    print("chain  flops  lockups  inversions")
    for chain in chains:
        flops = "open" if chain.error else len(chain.flops)
        print(f"{chain.index:5}  {flops:>5}  {chain.latches:7}  {chain.inversions:10}")
    for chain in chains:
        if chain.error:
            failures += 1
            back, stop = trace_back(graph, chain.index)
            print(f"FAIL chain {chain.index} {chain.error}")
            print(f"     from scan_out[{chain.index}] back, {back} scan flops lead to {stop}")
    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.master)]
    orphans = [flop for flop in scan_flops if id(flop) not in owner]
    if orphans:
        failures += 1
        print(f"FAIL {len(orphans)} of {len(scan_flops)} scan flops are on no chain, first {orphans[0].name}")
    # A synchronizer pair is never split between chains, so lengths may differ by two
    lengths = [len(chain.flops) for chain in chains if not chain.error]
    if lengths and max(lengths) - min(lengths) > 2:
        failures += 1
        print(f"FAIL chain lengths {min(lengths)} to {max(lengths)} are not balanced")

    # Shift
    intact = [chain for chain in chains if not chain.error]
    if not intact:
        raise ScanError("no intact chain to simulate")
    longest = max(len(chain.flops) for chain in intact)
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as output:
        for bits in pattern:
            output.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    testbench = write_testbench(netlist, work, cycles)
    simulated = time.time()
    outputs = simulate(args.simulator, [testbench, design] + sources, work, args.threads)
    print(f"{args.simulator}: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, built and run in {time.time() - simulated:.0f} s")
    if len(outputs) != cycles:
        raise ScanError(f"the simulation stopped after {len(outputs)} of {cycles} cycles")
    for chain in intact:
        wrong = check_shift(chain, pattern, outputs)
        if wrong:
            failures += 1
            cycle, value, found = wrong
            print(f"FAIL chain {chain.index}: scan_out[{chain.index}] is {value} at cycle {cycle}, "
                  f"where bit {cycle - len(chain.flops)} of the pattern was due, and {found}")
        else:
            print(f"chain {chain.index}: scan_out[{chain.index}] shows the pattern after {len(chain.flops)} cycles")
    return failures


if __name__ == "__main__":
    sys.exit(main())
