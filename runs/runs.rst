Runs
====

One row per run of the flow and per stage of the first full pass. WNS and
TNS are setup at SS: with ideal clocks up to placement, with the tree and the
flow's wire estimates at the clock and global-route stages, and on the
extracted SPEF after detailed routing. Hold is the worst hold slack after the
stage's repair.

===== ========= ======== ======== ========= ====== ======== ====== ========= ========
Run   Commit    Stage    WNS ps   TNS ns    Hold   Overflow DRC    Area um2  Cells
===== ========= ======== ======== ========= ====== ======== ====== ========= ========
T1    0decd08   gpl      -912.6   -1,554    n/a    n/a      n/a    16,241    81,505
T2    (working) place    -18.8    -0.55     n/a    n/a      n/a    18,627    89,406
T2b   (working) cts      failed   n/a       -93.2  n/a      n/a    n/a       101,516
T3    0faec6e   place    -0.3     -0.0003   n/a    n/a      n/a    18,476    89,053
T4    (scratch) cts      n/a      n/a       n/a    n/a      n/a    n/a       n/a
T5    4900c23   place    -1.6     -0.003    n/a    n/a      n/a    18,760    90,242
T5    4900c23   cts      -0.2     0.000     -2.2   n/a      n/a    19,448    n/a
T5    4900c23   grt      +0.4     0         n/a    0        n/a    19,463    n/a
T5    4900c23   route    -32.5    -1.246    +2.0   n/a      1      19,463    95,269
T6    694c6b9   place    -1.5     -0.005    n/a    n/a      n/a    18,746    91,508
T6    694c6b9   cts      -1.2     -0.005    n/a    n/a      n/a    19,455    n/a
T6    694c6b9   grt      +18.3    0         n/a    0        n/a    19,489    n/a
T6    694c6b9   route    +16.2    0         -3.5   n/a      1      19,489    96,876
T6b   (scratch) place    -2.3     -0.009    n/a    n/a      n/a    18,775    n/a
T7    f1ddf22   place    -1.5     -0.002    n/a    n/a      n/a    18,766    91,604
T7    f1ddf22   cts      -0.5     -0.001    n/a    n/a      n/a    19,417    n/a
T7    f1ddf22   grt      +16.7    0         n/a    0        n/a    19,458    n/a
T7    f1ddf22   route    +0.8     0         n/a    n/a      0      19,458    n/a
T7    860a1b9   eco      -7.3     -0.018    +1.5   n/a      0      19,460    96,619
T8    a958ab2   place    -2.6     -0.022    n/a    n/a      n/a    18,816    92,462
T8    a958ab2   cts      +15.1    0         +10.0  n/a      n/a    19,500    n/a
T8    a958ab2   grt      +4.1     0         +5.1   0        n/a    19,606    n/a
T8    a958ab2   route    +18.7    0         -4.7   n/a      0      19,606    n/a
T8    ce314fc   eco      +20.8    0         +0.7   n/a      136    19,607    n/a
T8    5b2b9d8   markers  stopped  n/a       n/a    n/a      n/a    n/a       n/a
T8    42866ef   final    +18.7    0         -3.3   n/a      0      19,606    n/a
T9    32b36b5   route    +18.7    0         -4.7   n/a      0      19,606    n/a
T9    9063ea2   eco      +18.7    0         +4.1   n/a      0      19,606    n/a
T9    9063ea2   final    +18.7    0         +4.1   n/a      0      19,606    98,139
T10   22d5776   final    +18.7    0         +4.1   n/a      0      19,606    98,139
T11   (working) graft    +18.7    0         n/a    n/a      n/a    19,615    98,231
T11   (working) route    +11.4    0         -0.02  n/a      0      19,615    98,231
T11   (working) swap     +11.4    0         +4.1   n/a      0      19,615    98,231
T11   (working) final    +11.4    0         +4.1   n/a      0      19,615    98,231
T12   568f403   final    +18.7    0         +4.1   n/a      0      19,606    98,139
T12   568f403   ack      +11.4    0         +4.1   n/a      0      19,615    98,231
T13   (working) place    -8.5     -0.027    n/a    n/a      n/a    18,061    84,194
T13   (working) cts      +18.3    0         n/a    n/a      n/a    n/a       n/a
T13   (working) grt      +9.5     0         n/a    0        n/a    18,794    n/a
T13   (working) route    +28.3    0         +1.4   n/a      0      18,794    n/a
T13   (working) eco      stopped  n/a       n/a    n/a      n/a    n/a       n/a
T13p  (scratch) vt       +9.4     0         n/a    n/a      0      18,794    88,676
T14   7945b97   route    +28.3    0         +1.4   n/a      0      18,794    n/a
T14   7945b97   eco      +11.8    0         -25.1  n/a      0      n/a       n/a
T15   cd60b22   eco      +19.3    0         +3.8   n/a      0      n/a       n/a
T15   2916e97   vt       +20.0    0         n/a    n/a      0      n/a       88,686
T16   ec87713   cts      +19.2    0         n/a    n/a      n/a    n/a       n/a
T16   ec87713   grt      +16.0    0         n/a    0        n/a    18,814    n/a
T16   ec87713   route    n/a      n/a       n/a    n/a      0      18,814    n/a
T17   0198337   cts      +19.2    0         n/a    n/a      n/a    n/a       n/a
T17   0198337   grt      +16.0    0         n/a    0        n/a    18,814    n/a
T17   0198337   route    +26.3    0         n/a    n/a      0      18,814    n/a
T17   0198337   eco      +26.0    0         +2.3   n/a      0      n/a       n/a
T17   0198337   vt       +15.8    0         n/a    n/a      0      n/a       88,876
===== ========= ======== ======== ========= ====== ======== ====== ========= ========

T1 reads its WNS after ``repair_design`` on the global placement; its cell
count and area are the synthesized netlist's. T2 and T2b ran on an
uncommitted RTL state, as their records say. T2b's hold figure is the worst
hold slack at FF before hold repair.

T13's ECO row was stopped for memory in its route session. T13p is T13's
routed database copied as the ECO's output into a scratch folder, with the
leakage swaps, fill, views and own checks run on it; its WNS is the swap
stage's on the routed SPEF and its cells are the final netlist's without
fill and taps. T14's rows are bit for bit T13's up to the detailed route,
and its ECO route stopped twice on DRT-1231 and routed clean in the third
attempt; the ECO row's hold is the ECO route's own reading at FF, with scan
enable free. T14's fill stage then stopped on an overlap that the ECO's
upsize of one output buffer left.
T15 continues T14's databases from the detailed route with the ECO of
``cd60b22``; its ECO route routed clean in the first attempt, with T14's
12 nets routed again, and its ECO row's hold is that route's own reading at
FF. The vt row is the leakage swaps on the ECO's SPEF; its cells are the
final netlist's without fill and taps.
T16 ran the clock-tree fix of ``ec87713`` on T14's placement; the machine
was replaced during its ECO and its databases were lost, so its route row
has no timing read. T17 is the same flow from an empty build folder in a
clean clone of ``0198337``; its rows up to global route equal T16's, and its
ECO row's hold is the ECO route's own reading at FF. Its vt row's cells are
the final netlist's without fill and taps. The record is
``runs/t17_lp_closing.rst``. T18 has no row: it ran ``make signoff`` on
T17's build folder, and no stage ran again (``runs/t18_make_signoff.rst``).

T4 is a set of clock-tree and region trials on the T3 placement, with no
database kept. T5 ran the flow scripts of ``8e4fd6e`` on the RTL of
``4900c23``; its ECO stage did not finish, so its GDS is the routed database
with fill. The route row's hold is SR1's worst function hold at FF, and its
cell count is the final netlist's standard cells without fill and taps.

Sign-off runs:

===== ========= ========== ========================================================================
Run   Config    Database   Verdict
===== ========= ========== ========================================================================
SR1   146a0ae   T5 route   FAIL: 17 checks passed; gatesim, equiv, rtl, structure, crossings,
                           routing, power, ir, drc, slack and electrical failed
SR2   f1ddf22   T6 route   stopped at 62 minutes for memory: 16 checks passed, gatesim and power
                           passed their items, slack (hold -3.5 ps) and electrical (328 ps slew)
                           open; drc, routing, ir and clocks not reached
SR3   d484987   T7 eco     FAIL: 23 checks passed; routing and drc failed only on their stale
                           pending rows; slack (setup -7.3 ps), electrical (325 ps slew) and
                           ir (3.65% on VDD) open
SR4   42866ef   T8 route   OPEN: 28 checks passed, among them ir (1.89%), electrical, routing
                           and drc; slack open on hold (-3.3 ps at FF on 7 SRAM write-data pins)
SR5   9063ea2   T9 final   PASS: 29 checks passed (setup +18.7 ps, hold +4.1 ps, ir 1.89%); own
                           checks passed except abort-while-busy (design review S5)
SR5r  4726455   T9 final   PASS with --release: 30 checks passed, figures within 2% of SR5
SR6   22d5776   T10 final  PASS: 29 checks passed, every own check passed; one ``make signoff``
                           from an empty build folder (the closing run)
SR7   (working) T11 final  PASS with ``signoff/sopot_tse_ack.toml``: 30 checks passed (setup
                           +11.4 ps, hold +4.1 ps, ir 1.89%, frozen, size goals); every own
                           check of the 1.1 database passed
SR6r  fa1876b   T10 final  PASS with --release: 30 checks passed, record within 2% of SR6; the
                           release 1.0
SR8   568f403   T12 final  PASS: 28 checks passed, lock not applicable (no lock folder beside the
                           clone); figures SR6's but mutants 30 of 30; one ``make signoff``
SR9   568f403   T12 ack    PASS with ``signoff/sopot_tse_ack.toml``: 29 checks passed, lock not
                           applicable (as SR8); figures SR7's; every own check passed
SR9r  568f403   T12 ack    PASS with --release: 31 checks passed, lock and record among them;
                           the release 1.1
SR10  2916e97   T15 final  FAIL with ``signoff/sopot_tse_lp.toml``: 28 checks passed (power
                           63.697 mW, cell area 13,018 um2, setup +20.0 ps, hold +4.2 ps); clocks
                           failed on clock-pin slew at TT (196 ps, 180 pins over 60 ps), record
                           on no 1.2 row; lock not applicable (no lock folder beside the clone)
SR11  0198337   T17 final  PARTIAL with ``--only`` and ``--record``: 13 checks passed; wrote 1.2's
                           row to ``runs/signoff.csv`` (63.687 mW, setup +15.8 ps, hold +3.4 ps)
SR11r d3212fc   T17 final  PASS with --release: 31 checks passed, rebuilt, lock, clocks (38.0 ps
                           at TT) and record among them; the release 1.2
SR12  d7e1b12   T17 final  PASS: 31 checks passed, figures SR11's, mutants 30 of 30 and 20 of 20
                           with the second bench; own checks failed (a check's own build); T18a
SR13  ac2adfa   T17 final  PASS: 31 checks passed, figures SR11's; every own check passed; one
                           ``make signoff`` in 52 min 32 s (T18b)
SR14r 2a7c7a3   T17 final  PASS with --release: 31 checks passed, figures SR11r's, mutants 29 of 30
                           (survivor 7) and 20 of 20; 35 min 31 s
===== ========= ========== ========================================================================

Records: :doc:`t1_trial_synthesis`, :doc:`t2_first_placement`,
:doc:`t2b_clock_tree_trial`, :doc:`t3_placement`,
:doc:`t4_clock_tree_and_banks`, :doc:`t5_first_full_pass` (with SR1),
:doc:`t6_second_full_pass` (with the bank array trial and SR2),
:doc:`t7_third_full_pass` (with SR3), :doc:`t8_closure` (with SR4),
:doc:`t9_closing` (with the ECO trials and SR5), :doc:`t10_closing` (the
closing run with SR6, the release run SR6r and the bench build time),
:doc:`t11_ack_eco` (the 1.1 ECO with SR7), :doc:`t12_closing` (the closing
run of 1.0 and 1.1 with SR8, SR9 and the release run SR9r),
:doc:`t13_lp_first_pass` (release 1.2's first pass, with the preview
T13p), :doc:`t14_lp_full_pass` (release 1.2 from a clean clone, up to its
ECO route), :doc:`t15_lp_eco_fix` (1.2's ECO fixed, its frozen abstract, SR10
and the clock-pin slew fault), :doc:`t17_lp_closing` (T16, and T17 with
SR11 and the release run SR11r), :doc:`t18_make_signoff` (``make signoff``
for 1.2 on T17's build, with SR12, SR13 and the release run SR14r).
Mutant survivors and the tests that answer them: :doc:`mutants`.

T7 ran T6's netlist through the flow of ``f1ddf22`` and the ECO stage of
``860a1b9``; its route and ECO rows are the flow's own readings of the
extracted SPEF, and the ECO row's hold is the flow's worst over both corners.
T6 ran the frozen RTL with the flow of ``694c6b9``. Its route row's hold is
SR2's worst (SS, one input path) and its DRC count is the router's. T6b is
the counter bank array trial on T6's scan database, placed but not routed.

``layout.png`` is drawn by ``flow/image.py`` from the T3 placed DEF, and
``t3_worst_paths.txt`` and ``t3_ctx_port_slack.txt`` are excerpts of
``report_checks`` and ``scripts/ctx_port_slack.tcl`` on the T3 database.
``routed.png`` is drawn by ``flow/block_picture.py`` (``make picture``) from
the T9 final DEF, and
``sr1_worst_paths.txt`` holds the worst setup and hold paths of SR1's timing
reports. ``signoff.csv`` holds the figures of SR8 for ``sopot_tse`` and SR9 for
``sopot_tse_ack``, written by ``signoff --record`` (each recorded run
replaces its configuration's rows). Both left the committed file unchanged.

RTL freeze
----------

The RTL is frozen at ``9d2df18``. The first full pass called for three
changes after T5: the egress beat kind's reset (the four-state reset
simulation), the port reset behind the core reset's second stage (SR1,
``crossings``, ``reset/rst_n``) and the SRAM wrappers' write-data enable
(SR1 configuration on the T5 netlist, ``crossings``, qualified entry). The
bench passes on the frozen RTL. No physical run has used it yet: T5 and SR1
are of ``4900c23``, which lacks the last two changes. A later RTL change
needs a reason from a report, a review or a failing test, and this record
gives it.

T8 ran the frozen RTL in a clean clone of the flow of ``a958ab2`` at 12
threads, with the ECO stage of ``ce314fc``. Its first placement was stopped
(the ICRC array stood 78 um from egress, see its record), and the stages
from global placement on were run again. The grt row reads the global-route
estimates with M2 to M7 capacitance raised by a fifth, as the stage repairs.
With the kit's estimates the same database reads +24.5 ps (T7: +16.7 ps).
The route row's hold is the flow's worst over both corners, before the ECO.
The ECO row is the flow's reading after its route, which left 136 router
markers, and the marker repair stage stopped on DRT-1231. T8's final
database is therefore its detailed route with fill (``FINISH_FROM=7_route``,
run by hand in the clone), and SR4 judges that database. Its final row is
SR4's figures. SR4 ran ``signoff run`` at 12 jobs with ``--record`` in the
clone, and the own checks ran beside it by hand, with the same commands as
``make own-checks`` but reading the detailed route's SPEF.


T9 ran the frozen RTL in a clean clone with an empty build folder:
``make route THREADS=12`` at ``32b36b5``, then ``make views`` and ``make
signoff SIGNOFF_ARGS=--record`` at 12 threads in the same clone, brought to
``770a85e`` and ``9063ea2`` (the ECO, bench and views). Its databases up to
detailed route are bit for bit T8's, so its route row repeats T8's. The ECO
swapped 25 cells to RVT and changed no wire. Its final row is SR5's figures,
and the cell count is the final netlist's standard cells without fill.

T10 is the closing run: one ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
in a clean clone of ``22d5776`` with an empty build folder. Every database
from synthesis to the filled one is bit for bit T9's, so its row repeats
T9's final row, and its sign-off run SR6 gave SIGNOFF PASS with every own
check passing.

T12 is the closing run of both releases: one ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of ``568f403`` with an empty build
folder. Its 1.0 databases are bit for bit T10's and its ECO databases bit for
bit T11's, so its final and ack rows repeat T10's final row and T11's. SR8 and
SR9 are its two sign-off runs, side by side, and SR9r the 1.1 release run.
The record is ``runs/t12_closing.rst``.

T11 is release 1.1, the acknowledge-interval ECO, built by ``make
ack-finish`` in the working checkout on T10's 1.0 database before fill. Its
graft row reads setup on the 1.0 SPEF with the new nets estimated from
placement, its route row is the ECO route's own extraction, and its swap row
follows one threshold-voltage swap of a new register for hold. Its cell
count is the final netlist's standard cells without fill (98,139 in 1.0,
plus 110 added and 18 removed). The record is ``runs/t11_ack_eco.rst``.

T13 is release 1.2's first pass, in the working checkout: a new
implementation of 1.1's patched RTL with 34 synthesis clock gates, 1.1's
pins and the scan chains cut again by clock leaf. Its place row is trial D
of the record, whose clock-tree trials are in ``runs/t13_lp_first_pass.rst``
with the power breakdown of 1.1 in ``runs/lp_breakdown.rst``.
