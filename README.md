# Sopot-TSE

Sopot-TSE is the encrypted RDMA transmit segmenter of a confidential-computing
datacenter NIC, built as one flat ASAP7 hard macro with a 941 ps core clock.
It takes SEND and RDMA WRITE work requests on a 512-bit valid/ready
interface, cuts each message into RoCEv2 packets of the queue pair's path MTU,
encrypts the payload with AES-256-GCM (two round units, a GHASH unit taking
one 32-bit digit a cycle) and sends each packet with its headers, tag and ICRC
on a 128-bit AXI4-Stream. Five SRAMs, loaded over APB, hold the keys, hash
subkeys, sequence numbers and queue-pair settings of 256 queue pairs.

![Placed layout](runs/layout.png)

The picture is the placed block of run T3 (211 x 170 um). The five SRAMs stand
in one row on the south edge. Cells are coloured by unit: the keystream
scheduler with its two round units (olive) on the west, the cipher stage (red)
beside it, GHASH (grey) in the middle and east, egress (pink) on the east edge,
request intake (dark blue) and the segmenter (dark olive) along the north
edge, the context file (brown) between its users, and the table wrappers
(cyan) in the SRAM channels.

The block is not signed off. The trial netlist is placed at the clock
target; the clock tree, routing, GDS and the whole sign-off run are still to
come, and no sign-off figure beyond the checks named below exists yet.

## Targets and results

Figures come from commit `0faec6e` unless the run says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | WNS -0.3 ps after detailed placement, ideal clocks | T3 |
| Throughput, 4,096-byte packets | 3,600 / round units cycles | 1,799 cycles with 2 units | bench workload |
| Round units | 2 or 3 | 2 | T1 |
| Payload to ciphertext latency | at most 5 cycles | at most 4 cycles | bench, every run |
| Context-file ports at SS | positive slack on all seven | 1.9 ps or more, ideal clocks | T3 |
| Placed standard cells | about 52,000 planned | 89,053 (83,366 at synthesis) | T3 |
| SLVT share | at most 25% | 0.5% | T3 |
| Utilization at floorplan | 53% | 53.0% | T3 |
| Aspect ratio | 1.25:1, long side east-west | core 207.1 x 165.8 um | T3 |
| Scan | full scan, eight chains | eight chains of 1,575 or 1,576 flops | T3 |
| Clock insertion delay | at most 350 ps | not built yet | |
| Hold at SS and FF | no violation | not measured yet | |
| Static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

Checks of the `signoff` command that pass on this commit: lock, design, bench
(twelve runs), coverage (90% of lines and branches) and mutants, and the early
run (lock, placement taps, sdc, constrained, exceptions) on the globally
placed database. The bench's mutants that survive are listed in the runs
records with the tests that answer them.

The runs are listed in [runs/runs.rst](runs/runs.rst).

## Using it

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest
and the `cryptography` package. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): model tests, own-check tests, the four-state reset simulation, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, the floorplan check and `signoff --early`, about 45 minutes on eight threads |
| `make place` | synthesis, floorplan, scan, global and detailed placement into `build/sopot_tse` |
| `make vectors` | regenerates the bench vectors in `tests/cases/bench` from the model |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sopot_tse` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model tests, tests of the own checks and their cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one script per stage |
| `scripts/` | own checks: SLVT share, floorplan targets, context-file port slack |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
