# Sopot-TSE

Sopot-TSE is the encrypted RDMA transmit segmenter of a confidential-computing
datacenter NIC, built as one flat ASAP7 hard macro with a 941 ps core clock.
It takes SEND and RDMA WRITE work requests on a 512-bit valid/ready
interface, cuts each message into RoCEv2 packets of the queue pair's path MTU,
encrypts the payload with AES-256-GCM (two round units, a GHASH unit taking
one 32-bit digit a cycle) and sends each packet with its headers, tag and ICRC
on a 128-bit AXI4-Stream. Five SRAMs, loaded over APB, hold the keys, hash
subkeys, sequence numbers and queue-pair settings of 256 queue pairs.

![Routed layout](runs/routed.png)

The picture is the final routed block of runs T9 and T10 (212 x 171 um), drawn by
`make picture`: the standard cells coloured by unit, the five SRAMs in one
row on the south edge, the signal pins on their edges and the M8 and M9
supply mesh.

Release 1.0 of the block is signed off. Run T10, one `make signoff THREADS=12
SIGNOFF_ARGS=--record` in a clean clone of `22d5776` with an empty build
folder, built the flow to GDS with the ECO and the hand-off views, and its
sign-off run SR6 printed SIGNOFF PASS with 29 checks passed (setup +18.7 ps
at SS, hold +4.1 ps at SS and FF, static IR drop 1.89%, slew, DRC, LVS,
gate-level simulation, equivalence and mutants among them). Every own check
of the same command passed. T10's databases are bit for bit those of T9, the
run before it, and its views are the committed ones. The record is
[runs/t10_closing.rst](runs/t10_closing.rst), and the pending list is empty.

Before T10, one question was open (design review S5): whether a commit is
still in flight when a core reset falls after the core's acknowledge has
crossed back. The specification now says that it is not, which is what the
RTL does. A core reset in the first three `pclk` cycles after the `COMMAND`
write (at the rated clocks) may set `ERROR.ABORTED` whether or not the row was written, and a later
one while `STATUS.BUSY` is set leaves `ABORTED` clear with the row written.
A clear `ABORTED` after a core reset therefore means that the row was
written, unless an APB reset followed. The bench's commit sweep fails a
commit that is lost without `ABORTED` and an `ABORTED` after a reset that fell
once `BUSY` had cleared. It does not fail a set `ABORTED` over a written row.
`make abort-while-busy` runs the stricter reading (`ABORTED` for every core
reset while `BUSY` is set) and fails, and it is not an own check.

Release 1.0 is signed off at commit `fa1876b`. `signoff run
signoff/sopot_tse.toml --release -j 12` on T10's final database, with the
configuration, bench and records of that commit, printed SIGNOFF PASS with
30 checks passed, the record check among them (its 18 figures within 2% of
SR6's), in 35 minutes. The views in `views/` are T10's. The commits after
`fa1876b` up to `9f15cc8` change only records and documents. Later commits
add release 1.1 and a second bench for the idle checks, and leave the 1.0
RTL and flow as they are.

Release 1.1 adds a per-queue-pair acknowledge-request interval
(`QPCFG.ACK_INTERVAL`: AckReq every 4, 16 or 64 PSNs as well as on the last
packet of each message). It is made as an ECO on the 1.0 database, so the
floorplan, pins, SRAMs, clock tree and every 1.0 cell stay where they are
and `make finish` still builds the 1.0 database bit for bit. The RTL, model,
bench and vector changes are one patch, `eco/ack_interval.patch`, which
make applies to a copy of the tree in the build folder. The ECO stage grafts
the changed registers' fan-in cones from the patched RTL's synthesis into
the routed, unfilled 1.0 database, and `signoff/sopot_tse_ack.toml` signs it
off with the same limits, a `[frozen]` table against that database and
goals on the ECO's size. The interface specification in `doc/` describes
1.1, whose code 0 is the 1.0 behaviour.

Release 1.1 is signed off at commit `568f403`. Run T12, one `make signoff
THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of `568f403` with an
empty build folder, built 1.0 again (every database bit for bit T10's), then
the ECO on it (every database bit for bit T11's, the ECO's first build in the
working checkout), and both of its sign-off runs printed SIGNOFF PASS: SR8 on
`signoff/sopot_tse.toml` with 28 checks passed, and SR9 on
`signoff/sopot_tse_ack.toml` with 29, the `[frozen]` table and the
ECO's size goals among them (110 cells added against a bound of 145, 18
removed against 18, none moved or resized, 312 nets rerouted against 400).
Every own check of both databases and of both RTLs passed. The run took
5 h 33 min. The `lock` check was not applicable in SR8 and SR9, because the
clone had no copy of the locked limits beside it; `signoff run --only lock`
then passed on both configurations in the same clone. The release run SR9r,
`signoff run signoff/sopot_tse_ack.toml --release -j 10` on T12's 1.1
database in the same clone with the locked limits in place, printed SIGNOFF
PASS with 31 checks passed, the lock and record checks among them, in 49
minutes. The
records are [runs/t11_ack_eco.rst](runs/t11_ack_eco.rst) (the ECO) and
[runs/t12_closing.rst](runs/t12_closing.rst) (the closing and release runs),
and the pending list is empty. The commits after `568f403` change only
records and documents.

The 110 added cells are 103 gates and 7 registers, and the ECO swapped one
of its own registers from LVT to RVT for hold.

Release 1.2 implements the 1.1 RTL again from synthesis, for less power
with the same abstract: 1.1's outline, pins, pin order, SRAM places, power
grid and context-file banks, and the same function, constraints and limits.
Synthesis puts 34 clock gates over 3,744 flops whose registers load under a
shared enable, in place of their recirculating muxes; each gate gets a clock
tree of its own, whose flops are dealt out again to their nearest leaf, and
the scan chains are cut again by clock leaf after the tree. Cells with setup
slack to spare are swapped to slower threshold-voltage flavours after the
route. The power breakdown of 1.1 that sets its goal is
[runs/lp_breakdown.rst](runs/lp_breakdown.rst): `signoff/sopot_tse_lp.toml`
asks for at most 66.0 mW in the workload, with cell area and cell count at
most 1.1's, and the leakage at SS (an own check) must be 30% under 1.1's
1.8875 mW. The runs that shaped it are T13 to T16 (records in `runs/`).

Release 1.2 is signed off. Run T17, `make lp-finish lp-views THREADS=12` in a
clean clone of `0198337` with an empty build folder
([runs/t17_lp_closing.rst](runs/t17_lp_closing.rst)), routed with no marker
and its ECO route clean in the first attempt. Every own check passed
(insertion delay at most 329.0 ps at SS, leakage at SS 1.2651 mW, 33.0%
under 1.1's), and its views are the committed ones (`da984ad`). A sign-off
run with `--only` and `--record` (SR11) wrote 1.2's row to
`runs/signoff.csv`, and the release run SR11r, `signoff run
signoff/sopot_tse_lp.toml --release -j 12` on T17's final database in the
same clone at `d3212fc` with the locked limits beside it, printed SIGNOFF
PASS with 31 checks passed, rebuilt, lock, clocks and record among them, in
42 minutes: 63.69 mW in the workload, setup +15.8 ps and hold +3.4 ps,
clock-pin slew at most 38.0 ps at TT. The pending list is empty. Later, run
T18 ran `make signoff` as one command at `ac2adfa` in a fresh clone beside
T17's build folder. No stage ran again, its sign-off run SR13 printed SIGNOFF
PASS with 31 checks passed and SR11's figures, and every own check passed,
in 52 minutes ([runs/t18_make_signoff.rst](runs/t18_make_signoff.rst)). The
commits after `d3212fc` change records, documents, make's dependency rules,
an own check's build folder and CI, and no stage input. The release run
SR14r at `2a7c7a3`, on the same database with the locked limits beside it,
again printed SIGNOFF PASS with 31 checks passed and SR11r's figures, in
36 minutes ([runs/sr14r_release.txt](runs/sr14r_release.txt)).

![Release 1.2 with its clock gates](runs/lp_routed.png)

The picture is T17's final block, drawn by `make lp-picture`, with the 34
synthesis clock gates in black.

The 1.0 and 1.1 builds read none of 1.2's files: 1.2's settings are in
`flow/lp_setup.tcl`, its scripts are named `lp_*`, and 1.1's patched tree is
copied from the fixed file list `eco/ack_tree.files`, which holds the files
of 1.1's closing run. Since `568f403`, the inputs of the 1.0 and 1.1 stages
(RTL, flow scripts, constraints, the patch and the copied tree) are
unchanged, so T12's databases stand for both releases.

![Release 1.1 with the ECO's cells](runs/ack_routed.png)

The picture is T11's final block, drawn by `make ack-picture`, with the
ECO's 110 cells ringed in red.

## Targets and results

Figures for 1.0 come from run T10 (RTL `9d2df18`, flow and configuration of
`22d5776`, 12 threads, in a clean clone with an empty build folder) and its
sign-off run SR6 (12 jobs), unless the run column says otherwise. T10 is bit
for bit T9, so the figures that earlier records quote for T9 and SR5 are the
same. The last column gives release 1.1 from T11 and its sign-off run SR7
(12 jobs), with the own checks of `make ack-own-checks` on T11's database.
T12's 1.1 database is T11's bit for bit, and its sign-off run SR9 and own
checks gave the same figures. The 1.2 column is T17's final database, its
release run SR11r (12 jobs) and `make lp-own-checks`.

| Target | Specification | 1.0 measured | Run | 1.1 measured (T11, SR7) | 1.2 measured (T17, SR11r) |
|---|---|---|---|---|---|
| Core clock at SS with OCV | 941 ps | met, +18.7 ps worst (func; shift +163.9 ps; func at TT +145.9 ps, at FF +207.8 ps) | SR6 | met, +11.4 ps worst (func; shift +149.5 ps; func at TT +164.2 ps, at FF +223.8 ps) | met, +15.8 ps worst (func; shift +340.5 ps; func at TT +174.2 ps, at FF +236.0 ps) |
| Hold at SS and FF | no violation | met, +4.1 ps worst at SS and FF in func and shift (SR4 on T8: -3.3 ps); 3,963 hold buffers, and 25 cells swapped from LVT to RVT by the ECO | SR6, T10 | met, +4.1 ps worst at FF in func and shift, +4.9 ps at SS; one ECO register swapped to RVT | met, +3.4 ps worst at FF (func and shift), +7.0 ps at SS; 2,566 hold buffers at the clock-tree stage (1.0: 3,888), 64 ECO swaps and 2 ECO hold buffers |
| Slew | 320 ps | met on every pin at every corner and mode, worst 303.4 ps at SS | SR6 | met, worst 303.4 ps at SS | met, worst 311.5 ps at FF, 294.1 ps at SS; clock pins at most 38.0 ps at TT (bar 60) |
| Throughput, 4,096-byte packets | 3,600 / round units cycles | 1,799 cycles with 2 units | bench workload, SR6 goals | 1,799 cycles | 1,799 cycles |
| Round units | 2 or 3 | 2 | T1 | 2 | 2 |
| Payload to ciphertext latency | at most 5 cycles | at most 4 cycles | bench, every run | at most 4 cycles | at most 4 cycles (bench) |
| Context-file ports at SS | positive slack on all seven | W2 and R2 +18.7 ps, W0 and R3 +33.3 ps, the others +129.5 ps or more | T10 final, own check | W2 and R2 +18.0 ps, W0 and R3 +33.3 ps, the others +129.5 ps or more | every port positive, worst W0 +15.8 ps, W2 and R3 +20.3 ps |
| Clock insertion delay | at most 350 ps | 238.7 to 292.9 ps at SS, 181.2 to 227.5 at TT, 149.4 to 193.4 at FF (flops and SRAMs) | T10 final, own check | 238.5 to 292.9 ps at SS, 181.1 to 227.4 at TT, 149.3 to 193.4 at FF | 253.3 to 329.0 ps at SS, 191.2 to 254.0 at TT, 156.8 to 214.4 at FF (flops and SRAMs) |
| Placed standard cells | about 52,000 planned | 92,462 placed, 98,139 in the final database with the tree and repair (84,652 at synthesis) | T10 | 98,231 in the final database (110 added, 18 removed by the ECO) | 88,871 in the final database (77,338 at synthesis) |
| SLVT share | at most 25% | 4.2% of the final netlist (LVT 88,122, RVT 5,861, SLVT 4,156) | T10 final, own check | 4.2% (LVT 88,213, RVT 5,862, SLVT 4,156) | 1.2% after the leakage swaps (RVT 68,325, LVT 24,991, SLVT 1,032) |
| Outline | die at most 36,360 um2 | core 207.7 x 166.3 um, die 36,176 um2, held fixed since RTL freeze | T10 | unchanged (frozen) | 1.1's, from its pin DEF (frozen check) |
| Utilization at floorplan | 53% | 53.0% | T10, floorplan check | unchanged (frozen) | 51.2% |
| Scan | full scan, eight chains | eight chains of 1,574 or 1,575 flops, each shifted through in simulation of the final netlist | T10 final, own check | chain 0 of 1,576 flops and seven of 1,575, each shifted through in simulation | eight chains of 1,575 or 1,576 flops, cut again by clock leaf (11,663 of 12,592 links within a leaf), each shifted through in simulation of the final netlist; with `u_req_intake.clock_gate_3`'s test input cut, chains 0 to 3 fail |
| Signals on M1 to M7 | only | M2 to M7 for signals, M4 to M7 for the clock | T10 | unchanged | M2 to M7, no overflow at global route |
| Static IR drop | at most 3% per rail | 1.89% on VDD (13.2 mV) and 1.77% on VSS (12.4 mV), SRAMs at the estimates added to their Liberty power | SR6 | 1.89% on VDD (13.2 mV) and 1.77% on VSS (12.4 mV), estimates | 1.65% on VDD (11.5 mV) and 1.58% on VSS (11.0 mV), estimates |
| Power | none stated | 72.26 mW in the workload run at TT (SRAMs at the estimates, added to their Liberty power) | SR6 | 72.27 mW in the workload run at TT (estimate) | 63.69 mW in the workload run at TT (clock 9.03, sequential 10.86, combinational 16.26, macro 27.54, leakage 0.71 mW; goal 66.0). Leakage at SS 100 C 1.2651 mW against 1.1's 1.8875 (33.0% less; own check, bar 1.321) |
| Router markers | none | 0 on the final database | SR6 | 0 | 0 |
| DRC | no error beyond a stock block's | none beyond the stock rules (39,347 markers in 18 rules that stock blocks break too, on 80 of 396 windows) | SR6 | none beyond the stock rules (39,360 markers in the same 18 rules) | none beyond the stock rules (40,115 markers in 17 rules, on 80 of 396 windows) |
| LVS | clean | passed (metal traced to pins, SRAMs as black boxes) | SR6 | passed | passed |
| Context-file banks | beside their users | counter 10.3 um from its scheduler and ICRC 23.9 um from egress (fixed arrays), GHASH 10.2 um from GHASH | T10 placed, floorplan check | unchanged (frozen placement) | counter bank at 1.1's origin, ICRC bank at 1.1's place by the same rule |
| Resets in each cycle of a commit's crossing | tested alone and together | core and both resets swept over every cycle: whole rows, no replay, `ERROR.ABORTED` as specified | bench | the same sweeps on the patched bench | the patched bench, as 1.1 |

Open points of 1.2, each written down in its run record:

- Two mutants survive in the release run SR11r (SR14r named only the
  first, and did not draw the second), where only the design's own bench
  counts: an inverted `scan_en` at the test input of
  `u_keystream.u_tag_clock_gate`, and `state_q == SEG_WRITE` held at 1 in
  the logic of `u_segmenter.desc_beats_q`. Neither changes a port, and the
  idle checks of the second bench answer them ([runs/mutants.rst](runs/mutants.rst)).
  With that bench, SR12 and SR13 caught 30 of 30 and 20 of 20, the first
  mutant among them; the second was not drawn there, and in a netlist run
  the descriptor check finds no segmenter to bind to.
- The margins are thin: setup +15.8 ps at SS after the leakage swaps (1.1:
  +11.4 ps), hold +3.4 ps at FF, and the clock-tree stage's estimate of the
  latest sink at SS (347.1 ps) is 2.9 ps under the 350 ps bar; the routed
  reading is 329.0 ps.
- The cause of the ECO route's DRT-1231 stops (T14) is not known; the 1.2
  ECO route is seeded with the nets of those stops.
- CI takes 21 min 29 s on an idle machine (measured at `0d010de`, in the
  record of T18), against an aim of 20. The flow through global placement
  is the longest part, and its global placement takes about 13.5 minutes at
  8 threads and at 12.

The RTL is frozen at the commit named in [runs/runs.rst](runs/runs.rst).
Later RTL changes need a reason from a report, a review or a failing test,
and the runs record gives it.

The runs are listed in [runs/runs.rst](runs/runs.rst), with a record of each.

## Using it

The tools are the machine's: `signoff` (the sign-off command, required),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest
and the `cryptography` package. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): model tests, own-check tests, the four-state reset simulation, `signoff` on lock, design and bench of 1.0 and of 1.2 (whose patched tree and bench 1.1 shares, so 1.1's configuration is only validated), on 1.2's coverage and on its mutants, each a run of its own side by side, and beside them release 1.2's flow through global placement, its floorplan check and `signoff --early`. 1.0's flow is no longer in CI, because both flows would take it past 30 minutes. In a clean clone of `0d010de` with an empty HOME and nothing else running, it passed in 21 min 29 s: the function checks ended after 17 min (1.2's mutants 1,015 s, coverage 833 s), and the flow after 21 min (synthesis 2 min 26 s, floorplan and scan 3 min 39 s, global placement 13 min 28 s, checks 1 min 53 s). Its synthesis netlist and global placement database were bit for bit T17's, which ran at 12 threads against CI's 8. Earlier: 27 min 9 s at `ec87713` beside T16's clock tree and global route, and 25 min 54 s at `16e613f` before 1.2 joined it |
| `make signoff` | the newest release, 1.2: first `make earlier-inputs`, then its flow from synthesis to GDS in `build/sopot_tse_lp`, its views, `signoff run signoff/sopot_tse_lp.toml` and `make lp-own-checks`, side by side. Run T18 ran it on T17's build folder in a fresh clone (no stage ran again): SIGNOFF PASS and every own check passed in 52 min 32 s. The flow itself ran from an empty build folder in T17, in parts |
| `make earlier-inputs` | fails if any input of the 1.0 and 1.1 builds differs from `568f403`, where T12 built both: every file that their stage stamps hash, read from make's rule database, every file of 1.1's copied tree, and the patch |
| `make signoff-earlier` | releases 1.0 and 1.1 as their closing run T12 built them (T12 called it `make signoff`): the 1.0 flow from synthesis to GDS, the hand-off views, then the 1.1 ECO and its views, `signoff run` on both configurations and every own check of both. The ECO's synthesis runs beside the 1.0 flow and its graft and route beside the 1.0 fill and views; the two sign-off runs (`SIGNOFF_JOBS=7` cores each) and the two sets of own checks wait for the ECO's detailed route, for memory, and then run side by side; 5 h 33 min in run T12 |
| `make finish` | the flow to the filled, routed database and its GDS in `build/sopot_tse` (synthesis, floorplan, scan, placement, clock tree, global and detailed route, ECO, fill) |
| `make views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC of the final database, into `build/sopot_tse/views` |
| `make own-checks` | insertion delay at SS, TT and FF, context-file port slack, SLVT share, scan shift through every chain, four-state reset, floorplan targets, hand-off views against the floorplan and the ports table, and the FF timing model's clock-to-output against the SS model's |
| `make abort-while-busy` | the bench's core-reset run under the reading that the specification did not take (a commit in flight for as long as `STATUS.BUSY` is set); fails on the RTL as expected and is not an own check (design review S5) |
| `make picture` | the picture above, from the final database |
| `make ack-finish` | release 1.1: the patched tree, its synthesis, the graft into the 1.0 database, route, hold swaps, fill and GDS, in `build/sopot_tse_ack` |
| `make ack-views` | the 1.1 hand-off views, into `build/sopot_tse_ack/views` |
| `make ack-own-checks` | the own checks on the 1.1 database and the patched RTL |
| `make ack-picture` | the 1.1 block with the ECO's cells marked |
| `make ack-signoff-function` | `signoff` on lock, design and bench of the 1.1 configuration. Not in `make ci`, which reads the same tree and bench through 1.2's configuration |
| `make lp-finish` | release 1.2 in `build/sopot_tse_lp`: gated synthesis of 1.1's patched tree, 1.0's floorplan and scan swap, global placement with 1.1's pins, placement, clock tree with the chains cut again by leaf, global and detailed route, 1.0's timing ECO, threshold-voltage swaps for leakage, fill and GDS. `make lp-gpl`, `lp-cts` and the other `lp-` stage targets stop earlier |
| `make lp-views`, `make lp-own-checks`, `make lp-picture` | the 1.2 hand-off views, the own checks on the 1.2 database (1.0's, plus the leakage at SS against 1.321 mW and a scan shift with one gate's test input cut, which must fail), and the block with its clock gates marked |
| `make lp-breakdown` | the power breakdown of 1.1 that set 1.2's goal, from T12's 1.1 database and sign-off run |
| `make lp-signoff-function`, `make lp-signoff-coverage`, `make lp-signoff-mutants` | validate the 1.1 and 1.2 configurations and run `signoff` on 1.2's lock, design and bench, on its coverage and on its mutants, each with the second bench where the check counts it (part of `make ci`) |
| `make vectors` | regenerates the bench vectors in `tests/cases/bench` from the model |

`build/` is a scratch folder and is never committed. A flow stage reruns
when the content of its scripts, constraints, settings or RTL changes, not
their dates (the hashes are kept in `build/sopot_tse/stamps`), so a build
folder restored into a fresh clone is reused. `make signoff
SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sopot_tse` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model tests, tests of the own checks and their cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one script per stage |
| `scripts/` | own checks: SLVT share, floorplan targets, context-file port slack, insertion delay, leakage at SS, scan shift and four-state reset simulations; and the reports of the power breakdown (power by kind and unit, hold buffers by the pins they feed, register slack, gate activity and gating candidates) |
| `signoff/` | the sign-off configurations of 1.0, 1.1 and 1.2 and the specification's limits |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
| `eco/` | the release 1.1 patch (RTL, model, bench and vectors), the list of registers it changes and the fixed list of files that its patched tree copies |
| `views/` | the committed LEF and SS and FF Liberty of 1.0, and of 1.1 in `views/sopot_tse_ack` with the pin DEF that 1.2 keeps |
