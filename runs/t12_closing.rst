T12: the closing run of releases 1.0 and 1.1
=============================================

T12 is the flow run by one ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of ``568f403`` with an empty build
folder. It builds release 1.0, then the 1.1 ECO on the 1.0 database, and
signs off both: SR8 is its sign-off run on ``signoff/sopot_tse.toml`` and
SR9 its run on ``signoff/sopot_tse_ack.toml``, each at 7 jobs, side by side.
SR9r is the 1.1 release run on T12's databases in the same clone.

The run took 5 h 33 min (19:39 to 01:13 on this machine, with nothing else
running). Make's exit status was 0, and its two ``signoff run`` commands
ended with::

    SIGNOFF PASS sopot_tse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS sopot_tse_ack: 29 passed; not applicable: lock, antenna, levels, faults, record

and both sets of own checks printed ``own checks passed`` and ``ECO own
checks passed``. Both configurations passed at ``568f403``, and with the release run below,
release 1.1 is signed off at that commit.

The ``lock`` check was not applicable in SR8 and SR9 (``there is no
../shared/lock, so nothing was compared``): the clone stood in a folder with
no copy of the locked limits beside it, unlike T10's. With the locked limits
placed there after SR8 had ended, ``signoff run --only lock`` passed on both
configurations in the same clone (2 of 2 and 1 of 1 items), and the release
run SR9r below compared them as well. The limits file in the clone is the
one in ``568f403``, which ``signoff lock`` passed in the working checkout
before the run. ``record`` is not applicable with ``--record``, which wrote
both configurations' rows of ``runs/signoff.csv`` and left the file as
committed.

Databases
---------

Every 1.0 database from synthesis to the filled one has the same MD5 sum as
T10's (``7_route.odb`` 988808f0405d, ``8_eco.odb`` 725c6f79151b,
``9_finish.odb`` 52090f78fd88), and the 1.0 LEF and both Liberty views are
byte for byte the committed ones. The ECO's cone file, its grafted and
placed database (``8_eco_placed.odb`` ad6203f3e08c) and its routed database
(``8_eco.odb`` f4f249bc64be) have the same MD5 sums as T11's, which was built
in the working checkout on T10's database. So do the swapped database (one LVT to RVT swap,
``8_ack_swapped.odb`` 00fc28b59d11) and the filled one (``9_finish.odb``
83ebac9856ab), and the 1.1 LEF and both Liberty views are byte for byte the
committed ones in ``views/sopot_tse_ack``. The GDS files of both releases
differ from T10's and T11's only in the creation dates of the BGNLIB and
BGNSTR records (178 records in each, read record by record).

The ECO route started with the four signal nets of
``u_keystream.u_tag_fifo.storage_q[3][31]`` unrouted as well
(``eco/ack_route_extra_nets.txt``). Those are the nets that T11's first
attempt named when it stopped on DRT-1231 at that flop's SI pin, so T12's
first attempt had the inputs of T11's second. It routed clean with the same
1,144 markers after the first pass and none after the fifth, and took 42
minutes against T11's 35, with the 1.0 fill and views beside it for its
first minutes.

Timeline
--------

The run started at 19:39 on this machine with nothing else running.

========================== ================ ==============================================
Stage                      Ended            Note
========================== ================ ==============================================
1.0 synthesis              19:42            1.1 synthesis beside it, ended 19:42
floorplan, scan            19:44, 19:47
global placement           20:03
placement, clock tree      20:12, 20:25
global route               20:46
detailed route             22:22            peak 33.3 GB, 0 violations
1.0 ECO and its route      22:38            no net changed
1.0 fill, GDS, views       22:45 to 22:54   beside the ECO's graft and route
ECO graft                  22:47            110 cells in, 18 out, 237 nets unrouted
ECO route                  23:46            one attempt, 0 markers, peak 33.0 GB
ECO swaps, fill, GDS, views  23:49 to 00:02  one swap, hold +4.1 ps
SR8, ``-j 7``              00:49            SIGNOFF PASS, 28 checks, 63 min
SR9, ``-j 7``              01:12            SIGNOFF PASS, 29 checks, 72 min
own checks of both         01:13            passed, beside SR8 and SR9
========================== ================ ==============================================

The sign-off runs and both sets of own checks waited for the ECO route, as
``make signoff`` orders them, because the route holds 30 to 33 GB of the
machine's 47 and a sign-off run beside it was once killed for memory. Up to
the ECO route the run took 4 h 7 min against T10's 2 h 51 min for the 1.0
part alone: the 1.0 detailed route took 96 minutes against T10's 82. The
commit that set this order estimated the whole run at four and a half
hours, and it took 5 h 33 min.

With both sign-off runs, both sets of own checks and the ECO views side by
side, the machine held at most 39.7 GB (at 00:40, sampled every 10 s).

SR8's figures are SR6's except two that do not rest on the layout: the RTL
simulation time, and the mutants score over all modules, 30 of 30 where SR6
caught 29 (the idle-check bench catches survivor 6). SR9's figures are SR7's
except the RTL simulation time. The control-logic draw named survivor 103 in
both, 19 of 20 (95%, against a bar of 70%), as :doc:`mutants` explains.

============================== ============ ============ ============ ============
Figure                         SR6 (T10)    SR8 (T12)    SR7 (T11)    SR9 (T12)
============================== ============ ============ ============ ============
setup, func SS                 +18.7 ps     +18.7 ps     +11.4 ps     +11.4 ps
setup, func TT                 +145.9 ps    +145.9 ps    +164.2 ps    +164.2 ps
setup, func FF                 +207.8 ps    +207.8 ps    +223.8 ps    +223.8 ps
setup, shift SS                +163.9 ps    +163.9 ps    +149.5 ps    +149.5 ps
hold, worst                    +4.1 ps      +4.1 ps      +4.1 ps      +4.1 ps
IR drop (VDD)                  1.89%        1.89%        1.89%        1.89%
power (workload, TT)           72.26 mW     72.26 mW     72.27 mW     72.27 mW
mutants, all / control         29 of 30,    30 of 30,    30 of 30,    30 of 30,
                               19 of 20     19 of 20     19 of 20     19 of 20
============================== ============ ============ ============ ============

The own checks gave T10's and T11's readings: insertion delay 238.7 to 292.9
ps at SS in 1.0 and 238.5 to 292.9 ps in 1.1, SLVT 4.2% in both, every
context-file port with positive slack at SS, and all eight chains shifted
through in simulation of each final netlist.

Release run SR9r
----------------

SR9r, ``signoff run signoff/sopot_tse_ack.toml --release -j 10 --out
build/signoff/ack_release`` in the same clone, started at 00:54 with the
locked limits in place, beside the end of SR9. It printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 495 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sopot_tse_ack: 31 passed; not applicable: antenna, levels, faults

in 49 minutes. Its figures are SR9's, so the record check passed. A first
start at 00:47 was stopped after seven minutes, because its ``lock`` check
had found no locked limits to compare.

View check added after T12
--------------------------

After T12 the view check gained one part: every clock-to-output value of the
FF timing model must be at most 0.75 of the SS model's value at the same
load. A model written in a session with both corners loaded would carry the
SS clock latency and hide hold misses in the chip. The views are written one
corner a session, so the part guards the flow rather than changing it. T12
did not run it. It was run afterwards on T12's views of both releases in
the same clone, with the script of the commit that adds it and the commands
that ``make check-views`` and ``make ack-own-checks`` now give (T12's views
equal the committed ones):

=========== ================================= ===================================
Release     SS model given as the FF model    SS and FF models
=========== ================================= ===================================
1.0         bad case caught                   PASS, 0.50 to 0.64 over 380 arcs
1.1         bad case caught                   PASS, 0.50 to 0.64 over 380 arcs
=========== ================================= ===================================

The rest of the view check (LEF, GDS and both Liberty files against the
final DEF and the ports table) passed again in the same runs. A Liberty file
cut short fails the part with "unbalanced braces".
