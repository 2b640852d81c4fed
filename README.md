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

The block is not signed off. The trial netlist is placed; clock tree,
routing and the whole sign-off run are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | placed WNS see runs table | T2 |
| Throughput, 4,096-byte packets | 3,600 / round units cycles | 1,799 cycles with 2 units | bench workload, `ea0c5b5` |
| Round units | 2 or 3 | 2 | T1 |
| Payload to ciphertext latency | at most 5 cycles | at most 4 cycles | bench, every run |
| Placed standard cells | about 52,000 planned | 81,505 synthesized | T1 |
| SLVT share | at most 25% | 0% at synthesis | T1 |
| Utilization at floorplan | 53% | 53.0% | T1 |
| Aspect ratio | 1.25:1, long side east-west | 206.71 x 165.24 um core | T1 |
| Clock insertion delay | at most 350 ps | not built yet | |
| Static IR drop | at most 3% per rail | not run yet | |
| Context-file port slack at SS | positive on every port | not run yet | |
| Scan | eight chains | eight chains of 1,509 to 1,510 flops | T1 |

The runs are listed in [runs/runs.rst](runs/runs.rst).

## Using it

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest
and the `cryptography` package. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, flow-script tests, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, the floorplan check and `signoff --early` |
| `make place` | synthesis, floorplan, scan, global and detailed placement into `build/sopot_tse` |
| `make vectors` | regenerates the bench vectors in `tests/cases/bench` from the model |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sopot_tse` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model tests, flow-script tests and their cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one script per stage |
| `scripts/` | own checks: SLVT share, floorplan targets, context-file port slack |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the runs table and a record of each run that decided something |
