T15: release 1.2's ECO fixed, and its frozen abstract
=====================================================

T15 continues T14 in T14's clone (its databases up to the detailed route
kept, commits up to ``cd60b22`` pulled) with ``make lp-eco lp-vt lp-finish
lp-views THREADS=12``, started at 20:57. It decides two faults that T14
left and one that a sign-off trial on the T13p preview found.

Fault 1: an upsized cell left overlapping
-----------------------------------------

Cause (T14's record): 1.0's ``flow/eco.tcl`` locks every placed cell before
its repair so that only the cells it adds move. Its setup repair sized
``output17537`` up from BUFx2 to BUFx3 in place, and the legaliser left the
wider cell on top of ``output17496``; the fill stage stopped on DPL-0033.

Fix: ``flow/lp_eco.tcl`` runs ``eco.tcl`` unchanged (it is an input of the
1.0 and 1.1 builds) and wraps the legaliser that it calls. Before it runs,
each locked cell whose master differs from ``eco.tcl``'s record of the
placement after the threshold-voltage swaps is set back to placed; after
it, ``check_placement`` stops the stage on any overlap.

After: ``lp_eco: 1 resized cells free to move: output17537``; the legaliser
moved it 0.27 um to the left (207.684 to 207.414 um) and the placement check
passed in the same session.

Fault 2: a split net timed on its old SPEF
------------------------------------------

Cause: T14's ECO route read hold -25.1 ps at FF on the scan link from
``u_req_intake.msg_esn[19]`` to ``u_qp_tables.u_esn_sram.rdata[26]``. Two
readings of the databases in a probe session (the function SDC with scan
enable free, as the ECO reads it) found why:

============================= ===== ======== ======== ============
Database and parasitics       Loads Cap fF   Slew ps  Hold at FF
============================= ===== ======== ======== ============
7_route, its own SPEF         4     23.3     121.8    +19.9 ps
8_eco, its own SPEF           2     2.5      20.4     -25.1 ps
============================= ===== ======== ======== ============

The ECO's ``repair_design`` put a slew buffer on the flop's output net and
moved its functional loads behind it. The net kept its name, so it kept the
route stage's SPEF, with its old 23.3 fF, in the ECO session, where nothing
estimated it again (the resizer warned ``EST-0027``: no estimated
parasitics, wire load models). The hold repair therefore saw the link at
about +19.9 ps and left it; on the net's own wire it misses by 25 ps.

Fix: before ``repair_design``, ``flow/lp_eco.tcl`` makes placement
estimates of every net and reads the route stage's SPEF over them. The
resizer then estimates again each net that it changes. In a probe on T14's
ECO database, the worst setup (+11.882 ps) and hold (+4.006 ps) readings
were the same with and without the estimate under the SPEF, so the nets that
the ECO does not touch keep their SPEF. ``est::estimate_parasitic_net`` on
a single net, the smaller change, crashed the session (signal 11 in
``computeAverageCutResistance``) when no full estimate had run before it.

After: the hold repair found 2 endpoints, the worst
``u_qp_tables.u_esn_sram.rdata[26]/SI`` at -21.9 ps, and inserted 2 hold
buffers (T14: 1 endpoint, 1 buffer); the setup repair resized 3 cells for
``egr_tdata[24]`` (+6.7 to +11.8 ps). The changed nets are T14's 18 and the
new hold buffer's net, so T14's 12 seeded nets still name the cells that
stopped its router.

Fault 3: the frozen check's start
---------------------------------

A sign-off trial on the T13p preview (a scratch copy of the configuration
pointing at ``build/lp_preview``, not committed) stopped the frozen check
with ``start.v holds no cell in sopot_tse``: the check writes a netlist of
its start and refuses an empty one, and the start was the pin-and-outline
DEF. With the five SRAMs added it ran and failed the outline, since a DEF
without rows gives a core equal to the die (0 to 212.004 um, where 1.1's
core is 2.16 to 209.844 um). ``scripts/pin_def.py`` now also keeps rows
(``--rows``) and the components of given masters (``--components``), each
seen to fail on a bad case in ``tests/test_lp_scripts.py``, and
``views/sopot_tse_ack/sopot_tse_abstract.def`` (outline, pins, rows and the
five SRAMs in place, from T12's 1.1 final DEF) is the start. The check now
keeps placement as well, so the SRAMs may not move: 5 of 5 items passed on
the preview. The pin DEF that 1.2's global placement reads is unchanged.

The same trial's timing group on the preview, which has no ECO, failed on
what the ECO mends: slew up to 357.8 ps at FF on ``clone26721/A`` (bar
320 ps; the ECO found 16 slew misses) and hold -6.35 ps at FF from
``scan_in[3]`` to ``u_req_intake.packets_for_mtu_q[3][12]/SI`` (the ECO read
-5.6 ps there and buffered it). Setup, corners and parasitics passed.

Stages
------

===================== ======= ===============================================
Stage                 Ended   What it gave
===================== ======= ===============================================
ECO placement         21:05   67 threshold-voltage swaps, 8 slew buffers on 7
                              nets, 3 cells resized for setup, 2 hold buffers;
                              19 changed nets; placement check passed
ECO route, attempt 1  22:07   clean (passes with 497, 298, 275, 1 and 0
                              markers), 52 min, peak 31.9 GB; setup +19.3 ps
                              at SS, hold +3.83 ps at FF in its own reading
Leakage swaps         22:20   64,039 swaps; cells L 26,085, R 66,951,
                              SL 1,127; setup +20.0 ps at SS
Fill and GDS          22:23   498,751 fillers
Views                 22:30   LEF byte for byte 1.1's; SS and FF Liberty
===================== ======= ===============================================

Own checks (``make lp-own-checks`` in the same clone) all passed: insertion
delay at most 328.7 ps at SS, 256.1 ps at TT and 219.2 ps at FF (bar
350 ps); every context-file port with positive setup slack at SS, worst
+20.0 ps; SLVT share 1.3% (1,127 of 88,686 cells); scan shift through all
eight chains of 1,575 or 1,576 flops, and the cut-gate bad case failing;
four-state reset; floorplan; views; SS leakage 1.2777 mW against a bar of
1.321 mW. The views of this run are committed in ``views/sopot_tse_lp/``
(``2916e97``).

Sign-off run (SR10)
-------------------

``signoff run signoff/sopot_tse_lp.toml -j 7`` in the same clone, at
``2916e97``, took 65 min: SIGNOFF FAIL, 28 checks passed; lock, antenna,
levels and faults not applicable (the clone has no lock folder beside it);
``record`` failed since ``runs/signoff.csv`` has no 1.2 row yet (it is
written by the closing run's ``--record``); and ``clocks`` failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3928 s
           fail slew/func/TT: 196.12 ps (at most 60), scan_lockup_0/CLK; 180 of 12607 pins over
           fail slew/shift/TT: 196.12 ps (at most 60), scan_lockup_0/CLK; 180 of 12607 pins over

Its figures: power 63.697 mW in the workload at TT, cell area 13,018 um2,
setup +20.0 ps, hold +4.2 ps, 51,784 timed endpoints. SR9 (1.1) read at most
30.7 ps of clock-pin slew at TT, with no pin over.

Fault 4: clock pins far from their leaf buffers
-----------------------------------------------

A probe (a scratch script, not committed) listed the 180 pins with their
leaf buffers and the places of both on T15's final database and SPEF, and
on each stage's database. Two causes, both present from the clock-tree
stage on:

- The scan reordering after the tree moves the lockup latch beside the last
  pclk flop of its chain, but left its clock pin on the pclk leaf it had:
  the latch sat at (50.9, 76.7) um and its leaf buffer at (163.6, 2.2) um,
  190 um away, 196 ps of slew.
- The tree builder lays each gate's tree out as an H-tree over the bounding
  box of the gate's flops. Where one gate's flops lie in groups far apart,
  leaf buffers land between the groups: one queue's 128 counter flops at
  x 30 to 45 um and its length flops at x 100 to 124 um share a gate, and
  ``clkbuf_4_11__f__07674_`` at (80.3, 88.3) um drove 18 counter flops up
  to 98 um away, 147.9 ps at the far pin. On T15's final database 44 tree
  buffers had a flop or latch more than 60 um from them, by cell origins
  (1.1's final database: none; only its three SRAM clock buffers measure
  over 60 um, to the macros' origins and not their pins).

Placement estimates at the clock-tree stage show the same: 253 clock pins
over 60 ps at TT on T15's clock-tree database, against 180 after route.

Fix (``071465a``): ``flow/lp_scan_order.tcl`` moves the latch's clock pin to
the pclk leaf of the flop it now sits beside. ``flow/lp_cts_leaves.tcl``,
run straight after the tree builder, deals each gated tree's flops out
again to the nearest of that tree's leaves, at most 24 flops per leaf or the
builder's largest leaf in that tree if more, starting from far-apart
centres and moving each leaf to the middle of its flops over 8 rounds; all
leaves under one gate carry the same clock. On T15's placement, the clock-
tree stage (run in a probe folder, with ``CTS_TREE_ONLY``) then gave:

============================================ ========== ==========
Clock-tree stage, placement estimates        T15        with fix
============================================ ========== ==========
clock pins over 60 ps at TT                  253        0
farthest flop from its leaf buffer           134.6 um   36.9 um
insertion delay at SS, most (bar 350 ps)     340.7 ps   347.1 ps
insertion delay at SS, mean                  309.1 ps   311.0 ps
============================================ ========== ==========

A first version kept each leaf to the builder's largest leaf in its tree
and started from the builder's groups; it left 3 pins over (a 2-leaf tree
with 21 flops in one group and 3 far off). Moving the buffers above the
leaves to the middle of what they drive as well raised the most insertion
at SS to 361.1 ps, over the bar, and was dropped.

The insertion delay at SS is 2.9 ps under its bar at this stage. In T15 the
routed reading was 12 ps below the clock-tree stage's estimate (340.7 to
328.7 ps); the next run reads it after route.
