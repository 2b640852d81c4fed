T13: release 1.2, first pass
============================

T13 is the first implementation of release 1.2 in the working checkout, at
8 threads up to placement and 12 from the clock tree on. Synthesis gates
3,744 flops under 34 ICGx2 gates (``flow/lp_synth.tcl``), and the netlist
has 77,343 cells against 84,610 for 1.1, because the recirculating muxes are
gone. Global placement takes 1.1's pins from the pin DEF before it places
anything, and the counter bank of the context file is moved back to 1.1's
origin (it had landed 6.0 um east and 0.8 um north, since 1.0's rule
anchors it on the keystream's first placement). The ICRC bank came out at
1.1's place by the same rule. ``make lp-floorplan-check`` passed (51.2%
utilization, eight chains of 1,575 or 1,576 flops), and ``signoff run
--early`` on the placed database passed its lock, placement, constrained,
exceptions and sdc checks.

Placement
---------

========================= ========= ========= ======= ========= =========
Placement                 WNS ps    TNS ns    Cells   SLVT      Area um2
========================= ========= ========= ======= ========= =========
1.0 (T10)                 -2.7      -0.022    92,462  n/a       18,816
1.2, gates copied by      -8.8      -0.028    84,440  0.8%      18,139
cluster (trial A)
1.2, gates as synthesised -8.5      -0.027    84,194  0.8%      18,061
(trial D, kept)
========================= ========= ========= ======= ========= =========

The worst paths at placement are GHASH's ``x_q`` loads, which no gate
touches, and the clock-tree stage repairs them as in 1.0.

Clock tree and the gates
------------------------

The insertion delay is read at SS on each stage's placement estimates
(``scripts/clock_insertion.tcl``), split by where each flop's clock comes
from: the free tree, a synthesis gate, or one of the RTL's gates. On 1.0's
clock-tree database the same reading gives 257 to 300 ps (free flops 282.8
ps mean, RTL-gated 280.6 ps).

=============================== ====== ============== ============== ============== ===========
Trial                           Gates  Free (mean,    Synthesis      RTL gates      Over 350 ps
                                       max)           gates          (mean, max)
=============================== ====== ============== ============== ============== ===========
A: gates copied at placement,   245    332.9, 350.6   350.8, 390.6   323.4, 354.7   2,645
each over at most 20 flops
B: A with each gate raised a    245    n/a            max 406.4      n/a            2,411
level and its buffer removed
C: A's placement, a gate for    1,229  288.3, 355.2   325.8, 415.2   285.1, 300.5   676 gated
each leaf and group
C': C on D's placement          867    286.0, 353.7   304.4, 353.0   295.7, 320.8   18 gated
D: gates as synthesised, each   34     315.7, 335.4   308.2, 340.7   304.2, 326.0   none
with a tree of its own
=============================== ====== ============== ============== ============== ===========

In trial A the tree builder took every copy as a sink, clocked it at the
flops' own latency behind delay buffers, and put a buffer under it, so the
gated flops came a gate and a buffer late and the rest of the tree was
pulled after them. Raising the gates a level (B) left them on the delay
buffers and made the drive of the gate alone too weak. Gates at the leaves
(C) match the free flops only where a leaf holds many flops of one group
(the free flops over 350 ps in C and C' were not counted);
most leaves mix groups, so C needed 867 to 1,229 gates, each with a clock
pin that toggles every cycle, and still missed the cap. D builds a tree
under each of the 34 gates, as 1.0 did for the RTL's gates, and stays
within the cap at every sink with 9 ps to spare at the clock-tree stage,
where 1.0 had 50. Its gates also stop the buffers of their trees, which A
and C did not. D is kept, and the scripts of A to C were removed. The
plan's figure of about 300 ps at the clock-tree stage is not met (341 ps).

Scan order by leaf
------------------

``flow/lp_scan_order.tcl`` cuts the chains again after the tree, so that
the flops of each leaf follow one another. In 1.1, no scan input fed from
a flop on the same leaf had a hold buffer, and 43% of those fed from
another leaf did (2,931 of 6,869). On 1.0's clock-tree database the new
order gives 11,847 links within a leaf and 738 across, and the scan shift
simulation passed through all eight chains of the reordered netlist
(``scripts/scan_shift_sim.py``, 221 s). On trial D it gives 11,663 links
within a leaf and 929 across. In trial A the hold repair of the clock-tree
stage inserted 1,782 buffers, where 1.0's inserted 3,888.

Clock tree and global route of trial D
--------------------------------------

With the chains cut by leaf, the clock-tree stage's hold repair inserted
2,513 buffers (1.0: 3,888) and left setup at +18.3 ps. The insertion delay
on the stage's estimates is 262.3 to 340.7 ps at SS (flops) and 315.2 to
337.9 ps (SRAMs), so every sink is within the cap (``scripts/clock_insertion.tcl``
PASS). Global route had no overflow (23.0% of the resources used, 42.2% on
M2), and its repair left setup at +9.5 ps and TNS 0 at SS, with 371 buffers,
2,966 cells moved to a faster flavour and 43 hold buffers.

The CI run in a clean clone of ``eedb933`` rebuilt the synthesis, floorplan,
scan and global placement databases bit for bit (MD5 equal to T13's).

Detailed route of trial D
-------------------------

The detailed route (12 threads, 1 h 52 min) ended with no violation after
its optimization passes (26,445, 3,689, 2,724 and then 6 before 0). On the
route stage's own extraction, setup at SS is +28.3 ps with TNS 0, and the
worst hold slack over the loaded corners is +1.44 ps, before 1.0's timing
ECO, which T13 has not run yet. Design area is 18,794 um2 (1.0 at route:
19,458).

Power of the routed database
----------------------------

``signoff run --only power`` on a copy of the configuration that names the
detailed route's database (``7_route``, before ECO, leakage swaps and
fill) passed in 734 s at 12 jobs. The figures, in mW, against 1.1's SR9:

============= ====== =====
Figure        1.1    T13
============= ====== =====
power         72.27  64.83
clock         11.65  9.01
sequential    15.40  10.88
combinational 17.68  17.40
macro         27.54  27.54
leakage       0.81   0.80
============= ====== =====

That is under the goal of 66.0 mW and the plan's aim of 65.0 mW, on a
database that is not final, so it is not a sign-off figure.

Leakage swaps, tried on 1.0's routed database
---------------------------------------------

``flow/lp_vt_swap.tcl`` was first run on a copy of T12's 1.0 ECO database
(``8_eco``, with its SPEF), at 3 threads in 23 minutes. It moved logic,
buffers and hold cells off the clock network to their next slower flavour
in rounds from 400 ps of setup slack down to 60 ps, and undid a swap where
the cell's slack fell under 20 ps or its output slew over 288 ps:

========= ====== ====== ============
From      Swaps  Undone Setup after
========= ====== ====== ============
400 ps    20,785 33     +19.1 ps
250 ps    16,934 43     +20.3 ps
160 ps    14,088 90     +20.9 ps
110 ps    12,743 365    +20.0 ps
80 ps     6,781  633    +14.6 ps
60 ps     3,205  815    +15.2 ps
========= ====== ====== ============

71,185 cells stayed swapped, which leaves 75,783 RVT, 26,312 LVT (flops,
clock cells and gates among them) and 1,521 SLVT cells, and setup at SS
went from +18.7 to +15.2 ps, because a swapped cell's input load slows the
other paths through its driver. ``scripts/leakage_ss.tcl`` then read 1.2783
mW at SS against 1.8875 mW for 1.1, 32% less, with the SRAMs' 0.6445 mW
unchanged.

Downsizing
----------

Downsizing at the clock-tree stage with ``repair_timing -recover_power
100`` had not finished its first iteration after 10 minutes on 85,000
cells, a slowness that OpenROAD's issue tracker also reports, so it was
stopped and T13 has no downsizing.

Later stages on a preview
-------------------------

1.0's timing ECO was started on T13's routed database at 3 threads beside
T14's flow. Its placement part made 67 threshold-voltage swaps, one hold
buffer (hold at FF had been -5.6 ps on ``u_req_intake.packets_for_mtu_q[3][12]``'s
scan input), 8 slew buffers on 7 nets and one upsize, so 18 nets changed.
Its route session had reached 20% of the first pass at 22 GB after 16
minutes, while T14's detailed route was about to start and needs 32 GB of
the machine's 47, so it was stopped. T14 runs the ECO at 12 threads.

To try the stages after the ECO before T14 reaches them, the routed
database and its SPEF were copied into a scratch folder as the ECO's
output (``build/lp_preview``, not a sign-off database) and ``make lp-vt
lp-finish lp-views lp-own-checks`` ran there at 3 threads:

* ``flow/lp_vt_swap.tcl`` swapped 64,036 of 74,759 candidate cells in 12
  minutes (rounds from 400 ps: 17,777, 14,592, 13,966, 11,999, 6,063 and
  2,458 swaps, 1,553 undone), and setup at SS went from +8.4 to +9.4 ps on
  the routed SPEF. The final netlist is 1.3% SLVT (1,125 cells).
* Fill, GDS and the three views were written without error.
* Every own check passed: insertion delay 245.3 to 328.2 ps at SS, 185.9
  to 255.6 at TT and 153.5 to 219.2 at FF (flops and SRAMs); context-file
  ports +20.0 ps or more at SS; scan shift through all eight chains; leakage
  at SS 1.2774 mW against the bar of 1.321 (32.3% under 1.1's 1.8875);
  four-state reset; floorplan (51.2%, chains of 1,575 or 1,576 flops); and
  the views against the floorplan, the ports table and each other (FF
  clock-to-output 0.47 to 0.63 of SS).

The bad case of the scan check, the shift with ``u_req_intake.clock_gate_3``'s
test input tied low, failed as it must, but its report also said that all
12,601 scan flops were on no chain: the script traced the chains on the
netlist before the cut and looked the flops up in the netlist after it. So
the case failed by structure as well as by shift, and would have failed with
a cut that changed nothing. ``scripts/scan_shift_sim.py`` now traces the
chains again on the cut netlist, ``make lp-own-checks`` asks the case to
fail by a chain whose pattern never comes out and by nothing else, and the
test of the case fails on the old script. Run again on the preview, the
case failed on chains 0 to 3 and the
other four shifted, with no structural failure.

``make lp-picture`` on the preview marked the 34 gates in 1.1's ECO red,
which reads as egress; ``flow/lp_picture.py`` now draws them in black under
a legend of their own, without changing ``flow/block_picture.py``, which the
1.0 and 1.1 pictures read.
