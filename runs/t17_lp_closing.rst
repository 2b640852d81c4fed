T16 and T17: release 1.2 with the clock-tree fix
=================================================

T16 ran the flow of ``ec87713`` (the leaf regrouping of gated trees and the
lockup latch's new leaf) in T14's clone, from T14's placement, with
``make lp-finish lp-views THREADS=12``. Its clock tree gave the same
figures as the probe on T15's placement (39 gated trees, 4,075 sinks moved,
farthest sink 134.6 um before and 36.9 um after; 2,566 hold buffers; WNS
+19.2 ps at SS), its global route had no overflow and +16.0 ps, and its
detailed route ended with 0 markers. The machine was then replaced while its
ECO ran, and every T16 database and report was lost, so nothing after the
detailed route was read.

T17 is the same flow from an empty build folder: ``make lp-finish lp-views
THREADS=12`` in a clean clone of ``0198337`` (whose stage inputs are
``ec87713``'s), started at 20:56. Its views were committed as ``da984ad``.
The clone was then brought to the commit that holds them and the record
row for the release run. Those commits add only views, records and
documents, so no stage input changed; make was not run there (``make -n
lp-views`` lists the views again; the cause is in the record of T18).

Stages
------

========================= ======== ==============================================
Stage                     Ended    What it gave
========================= ======== ==============================================
synthesis to placement    21:21    as T14 and T16 (same inputs, 12 threads)
clock tree                21:28    39 gated trees, 4,075 sinks moved, farthest
                                   sink 36.9 um; 8 chains of 12,601 flops,
                                   11,663 links within a leaf; 2,566 hold
                                   buffers; WNS +19.2 ps at SS (T16's figures)
global route              21:43    0 overflow, WNS +16.0 ps, 752,671 um,
                                   18,814 um2 (T16's figures)
detailed route            23:03    0 markers, 1 h 14 min at 12 threads, peak
                                   31.5 GB; WNS +26.3 ps on its own extraction
ECO, placement part       23:16    64 threshold-voltage swaps for hold, 5 slew
                                   buffers on 6 nets, 2 hold buffers; 12
                                   changed nets, 11 seeded nets all found
ECO route, attempt 1      00:04    clean in 42 min (peak 31.5 GB); setup
                                   +26.0 ps at SS, hold +2.3 ps at FF in its
                                   own reading
leakage swaps             00:17    64,512 swaps; cells R 68,325, L 24,991,
                                   SL 1,032; setup +15.8 ps at SS
fill and GDS              00:20    498,068 fillers
views                     00:28    LEF byte for byte T15's; SS and FF Liberty
========================= ======== ==============================================

The detailed route took 1 h 14 min against T14's 1 h 44 min, on the same
thread count; the ECO route routed in its first attempt.

The leakage swaps stopped at +15.8 ps after their last step (from 60 ps of
slack), against +20.0 ps in T15; the earlier steps ended at +20.0 to
+20.2 ps.

Own checks
----------

``make lp-own-checks THREADS=4`` in the clone, beside the record run, passed
every check, and each bad case failed as it must:

================================ ==================================================
Check                            T17
================================ ==================================================
insertion delay, SS (bar 350 ps) flops 253.3 to 329.0 ps, SRAMs 305.6 to 325.3 ps
insertion delay, TT              flops 191.2 to 254.0 ps, SRAMs 233.8 to 251.0 ps
insertion delay, FF              flops 156.8 to 214.4 ps, SRAMs 194.5 to 210.6 ps
context-file ports at SS         every port positive, worst W0 +15.8 ps
SLVT share                       1.2%
scan shift                       eight chains of 1,575 or 1,576 flops; with
                                 ``u_req_intake.clock_gate_3``'s test input cut,
                                 chains 0 to 3 fail
leakage at SS                    1.2651 mW (bar 1.321 mW; 1.1: 1.8875 mW, so 33.0%
                                 less)
four-state reset, floorplan,     passed
views
================================ ==================================================

The most insertion delay at SS, 329.0 ps, is 18.1 ps under the clock-tree
stage's estimate of 347.1 ps, as in T15 (340.7 to 328.7 ps).

``make earlier-inputs`` in the clone: 134 input files of the 1.0 and 1.1
builds, none differs from ``568f403``.

Views
-----

The LEF is byte for byte T15's (and 1.1's). The Liberty moved with the new
tree (``scripts/lib_arcs.py``, at 5 fF, worst arc of each interface):

============ ================= ================= ================= =================
Interface    SS setup          SS hold           SS clock-to-out   FF hold
             T15 / T17 ps      T15 / T17 ps      max T15 / T17 ps  T15 / T17 ps
============ ================= ================= ================= =================
requests     28.0 / 32.8       188.5 / 183.8     691.6 / 681.2     138.7 / 137.0
payload      -10.6 / -6.6      189.6 / 188.7     717.6 / 721.1     137.3 / 139.0
egress       26.5 / 20.4       128.1 / 173.6     668.8 / 670.8     118.4 / 136.4
APB          887.6 / 861.4     28.0 / 35.4       380.5 / 392.0     43.2 / 47.8
scan         55.0 / 54.3       199.1 / 207.0     679.3 / 685.4     127.9 / 140.1
============ ================= ================= ================= =================

So T15's committed views would have failed the ``rebuilt`` check of a run
on this flow, and T17's replace them.

Record run
----------

``signoff run signoff/sopot_tse_lp.toml --only design,bench,size,placement,
routing,power,slack,sdc,constrained,exceptions,corners,parasitics,goals
--record -j 10`` on T17's final database, in the clone at ``0198337`` beside
the own checks, wrote 1.2's 16 figures to ``runs/signoff.csv`` (a release
run compares with the record, and the tool refuses ``--record`` together
with ``--release``). SIGNOFF PARTIAL, 13 checks passed, in 28 min:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 651 s
   PASS  power        4 of 4 items passed, 773 s
   PASS  routing      6 of 6 items passed, 1232 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... synth_cells=77338 cell_area_um2=13037 wire_length_um=5.8977e+05
   power_mw=63.687 setup_slack_ns=0.015786 hold_slack_ns=0.003357 timed_endpoints=51784

Release run (SR11r)
-------------------

The clone was then brought to ``d3212fc`` (the views and the record row),
with the locked limits beside it,
and ``signoff run signoff/sopot_tse_lp.toml --release -j 12`` judged T17's
final database in 42 min: SIGNOFF PASS, 31 checks passed, antenna (the kit
has no antenna rules), levels and faults not applicable.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  clocks       16 of 16 items passed, 2331 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sopot_tse_lp: 31 passed; not applicable: antenna, levels, faults

============================== =========================================================
Item                           SR11r
============================== =========================================================
setup, func                    +15.8 ps at SS (``u_egress.beat_data_q[81]`` to
                               ``u_ctx_file.icrc_q[1][13]``), +174.2 at TT, +236.0 at FF
setup, shift                   +340.5 ps at SS
hold                           +3.4 ps at FF (``scan_in[3]`` to a scan input), +7.0 at SS
slew (bar 320 ps)              worst 311.5 ps at FF, 294.1 at SS, 0 pins over
clock-pin slew at TT (bar 60)  38.0 ps, 0 of 12,607 pins over (T15: 196.1 ps, 180 over)
port skew, clk (bar 47.05 ps)  27.0 ps at SS
static IR drop                 1.65% on VDD, 1.58% on VSS
power in the workload at TT    63.69 mW: clock 9.03, sequential 10.86, combinational
                               16.26, macro 27.54, leakage 0.71 (goal 66.0)
cell area, placed cells        13,037 um2 (goal 13,837), 88,871 (goal 98,231)
DRC                            0 judged; 40,115 markers in 17 stock rules
LVS                            passed, 0 of 90,106 nets open
mutants                        29 of 30 and 19 of 20 caught
coverage                       lines 100%, branches 99.4%
============================== =========================================================

Two mutants survived and have no answering test yet: an inverted
``scan_en`` at the SE pin of ``u_keystream.u_tag_clock_gate.u_icg``
(``tse_clock_gate.sv``), and ``state_q == SEG_WRITE`` held at 1 in the
logic of ``u_segmenter.desc_beats_q`` (``tse_segmenter.sv``). They are open.

Not run on T17: ``make signoff`` as one command. Its parts ran one by one
in the clone (earlier-inputs, the flow, the views, the own checks and
sign-off), the record row from a run of its own, because the tool writes a
record only outside a release run. The ECO route's own hold reading at FF
(+2.3 ps) came with the resizer's RSZ-0064 warning (not every hold check
repaired within its margin); sign-off reads +3.4 ps.
