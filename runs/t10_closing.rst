T10: the closing run
====================

T10 is the flow run by one ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of ``22d5776`` with an empty build
folder. SR6 is its sign-off run.

The run took 3 h 44 min (04:40 to 08:24 on this machine, with the short
bench trials below beside it up to global route). Its ``signoff run`` ended
with::

    PASS  routing      6 of 6 items passed, 3173 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sopot_tse: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check of the same make command passed (``own checks
passed``, make's exit status 0). The block is signed off at ``22d5776``.

Every database from synthesis to the filled GDS database has the same MD5
sum as T9's, which was built in two make commands from the same inputs
(``9_finish.odb`` 52090f78fd88 in both), and the LEF and both Liberty views
that ``make views`` wrote are byte for byte the committed ones, so
``rebuilt`` passed. The ECO made the same 25 threshold-voltage swaps, in
rounds of 19, 5 and 1 cells, and rerouted no net.

========================= ================ =======================================
Stage                     Ended            Note
========================= ================ =======================================
synthesis                 04:43
floorplan, scan           04:45, 04:48
global placement          05:04
placement, clock tree     05:13, 05:24
global route              05:43
detailed route            07:10            peak 33.3 GB, 0 violations
ECO and its route         07:18, 07:20     25 swaps, hold -4.7 to +4.1 ps
fill, GDS, views          07:23 to 07:29
``signoff run`` -j 12     08:24            SIGNOFF PASS, 29 checks
========================= ================ =======================================

SR6's figures are SR5's except for two that do not rest on the layout: the
RTL simulation time, and the control-logic mutant score, 19 of 20 (95%,
against a bar of 70%) with survivor 103 where SR5 caught 20 of 20. That
survivor is explained in :doc:`mutants`. ``--record`` wrote
``runs/signoff.csv`` again, and it is the same file as SR5's.

============================== ============ ============
Figure                         SR5 (T9)     SR6 (T10)
============================== ============ ============
setup, func SS                 +18.7 ps     +18.7 ps
setup, func TT / FF            +145.9 ps,   +145.9 ps,
                               +207.8 ps    +207.8 ps
setup, shift SS                +163.9 ps    +163.9 ps
hold, worst (SS and FF)        +4.1 ps      +4.1 ps
IR drop (VDD)                  1.89%        1.89%
power (workload, TT)           72.26 mW     72.26 mW
mutants, all / control         29 of 30,    29 of 30,
                               20 of 20     19 of 20
============================== ============ ============

The README had given SR5's func setup at TT and FF as +164.2 and +223.4
ps. Those figures do not appear in SR5's report, whose ``setup_slack_func_TT``
and ``setup_slack_func_FF`` are 0.145902 and 0.207787 ns, and the README now
quotes those.

Release run SR6r
----------------

With SR6 signed off, ``signoff run signoff/sopot_tse.toml --release -j 12``
ran on T10's final database in the same clone, brought to ``fa1876b`` (the
specification change and the bench build change below).
It printed::

    PASS  routing      6 of 6 items passed, 2101 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sopot_tse: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are SR6's, so the record check passed. It took 35 minutes
against SR5r's 56, mostly because the bench, coverage and mutants models
now compile faster (bench 287 s, against 2,078 s in SR6). Gate-level
simulation of the new bench on both netlists passed 24 of 24 runs. The
mutants check named survivors 6 and 103, as SR6 did. Release 1.0 is this
commit and database.

Command in flight at a core reset (design review S5)
----------------------------------------------------

SR5's own checks failed only on ``make abort-while-busy``, the bench's
core-reset sweep held to the reading that a commit is in flight for as long
as ``STATUS.BUSY`` is set::

    ERROR resets/core cycle 11650 (10962763): ERROR.ABORTED clear after core reset in clk cycle 4 of the commit, which fell while BUSY was set

In clk cycles 4 to 25 of a commit the core has written the row and its
acknowledge has crossed back, and the APB side is closing the handshake.
A core reset there clears ``BUSY`` without ``ABORTED``. The specification
did not say whether the command is still in flight at that point.

It is settled in the specification (*Sopot-TSE interface*, Command
handshake): a command is in flight until the core's acknowledge reaches the
APB side. After a core reset, ``BUSY`` and ``ABORTED`` both clear then
always mean that the row was written, and ``ABORTED`` set means that it
may or may not have been. The other reading would report written rows as
aborted, and a driver that commits such a row again after traffic has
resumed rewinds its ESN and repeats nonces. The RTL is unchanged.

The ``+test=resets +reset=core`` run checks the settled reading in every
clk cycle of the commit: a clear ``ABORTED`` needs the new row, and a set
one needs a reset that fell while ``BUSY`` was set. ``make
abort-while-busy`` still runs the other reading and still fails, at clk
cycles 4 to 25 as before. It is kept to show the difference and is no
longer an own check, so ``make signoff`` does not run it, and the pending
list is empty.

Bench build time
----------------

The landing of ``26add84`` passed CI in 1,492 s against the aim of 20
minutes. The runs of the bench take about 6 s together, so nearly all of the
bench, coverage and mutants checks is the C++ compile of the Verilator
model, which each of them builds on its own. The model's largest file held
one function of 147,798 lines, the main initial block with every task
inlined into it. The compiler spent more than 11 minutes of one core on it
(the build was stopped there). Counting the inlined copies in that file
gave 593 APB transfers, 407 of them through ``apb_write``. Most came from
``stage_row``, whose short loops over the key and hash-subkey words were
unrolled, so each of its 39 inlined copies carried up to 18 copies of the
transfer.

``stage_row`` now collects the addresses and values of a row and writes
them in one loop whose count is only known at run time. The writes, their
order and their timing are the same. The function fell to 97,848 lines
(281 APB transfers), and on this machine, beside T10's placement:

================================= ======================= ==========================
``signoff run --only``            Before                  After
================================= ======================= ==========================
lock, design, bench (-j 4)        over 11 min, stopped    260 s, 16 of 16 runs pass
mutants (-j 3)                    1,114 s in CI (-j 4)    642 s, 29 of 30 and 20 of
                                                          20 caught, survivor 6
coverage (-j 3)                   838 s in CI (-j 4)      294 s, lines 100%,
                                                          branches 99.4%
gatesim on T9 (-j 3)              not measured            854 s, 24 of 24 runs pass
================================= ======================= ==========================

The "before" figures of mutants and coverage are from the CI run of
``22e4f6b``, which shared the machine with other runs, so the comparison is
rough. The gate-level check ran on T9's synthesized and final netlists,
which T10 reproduces (see above).

Two other changes were tried and dropped. Marking the tasks
``no_inline_task`` stops Verilator (``IMPURE``: the tasks read the bench's
own variables). Running each test in an initial block of its own split the
model into smaller functions, but Verilator's function splitting then left
a fork's synchronization variable and a trigger's previous value undeclared
in the C++ (``__Vfork_3__sync``, ``__Vtrigprevexpr_...``), and the build
failed.

``.ci/run`` then ran in a clean clone of ``9e510e4`` with an empty HOME and
nothing else on the machine, and passed in 23 min 56 s (the landing of
``26add84`` took 1,492 s). The three function runs ended within 9 minutes
(bench 251 s, coverage 282 s, mutants 498 s), so the flow through global
placement is now the longest step: synthesis, floorplan and scan took 6
minutes, global placement 14.6 (it places twice), and ``signoff --early``
2.5. That is still over the aim of 20 minutes. Shortening global placement
would change the placement of the signed-off database, so it was left as it
is, and CI's time stays above its aim.
