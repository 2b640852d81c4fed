T9: hold by threshold-voltage swaps, and the closing run
=========================================================

SR4 on T8 left one miss: hold at FF on seven SRAM write-data pins, worst
-3.3 ps, because T8's ECO could not finish its route. This record covers
the trials of a new ECO on T8's detailed route, and T9 with its sign-off
run SR5, the closing run of the flow.

ECO trials on T8's detailed route
---------------------------------

The trials ran in scratch copies of T8's build at 12 threads, with the flow
of ``31c5c6d`` and the working copy just before it. T8's detailed route and
SPEF were the inputs, so a change of the ECO stage alone could be judged.

First, the ECO stage read T8's route the way sign-off does. With the SPEF
read before the SDC, its worst hold path was the one that SR4 reported, to
the picosecond::

    slack -3.316361 end u_qp_tables.u_hkey_sram.u_macro/wd_in[102]

Sign-off's figure was -0.003316 ns. The stage's hold margin went from 1 ps
to 4 ps, and the stage then found 19 endpoints under it (nine under 1 ps).

Route attempts in new sessions. The buffer repair added 6 slew buffers and
19 delay cells (48 nets). Each route attempt now starts from the placed
database in a new session. The first one stopped on DRT-1231 after 10
minutes, on the same SI pin as in T8, 13 um from the nearest new cell::

    [ERROR DRT-1231] Pin u_keystream.u_tag_fifo.storage_q\[3\]\[31\]$_DFFE_PP_/SI does not have access point
    eco_route: DRT-1231, 4 nets for the next attempt

The second attempt destroyed those four nets as well, passed the point of
the stop and ended its first pass with 275 violations, where T8's
same-session retry had reported 28,605. It was stopped in its second pass,
so that its 34 GB would not meet T9's detailed route on the same machine.
Whether it would have converged is not known.

Swaps. The flavours of a kit cell share the footprint and the pin shapes
(the LEF macros of ``INVx1`` in LVT and RVT differ only in the threshold
implant layers of the obstruction), so an LVT-to-RVT swap needs no new
wire. The stage now swaps first, one cell per short path and round,
reading the SPEF again after each round, because a swap drops the
parasitics of the cell's nets. Two earlier versions failed. One read the
path objects after a swap and crashed in OpenSTA (an assertion in
``Properties::getProperty``), and one without the re-read left the swapped
cells' nets on wire-load models, where setup read -684 ps, and was stopped
in its buffer repair. With the re-read:

    eco: swap round 1, 19 cells, 0 undone, hold 0.9 ps
    eco: swap round 2, 5 cells, 0 undone, hold 3.7 ps
    eco: swap round 3, 1 cells, 0 undone, hold 4.1 ps
    eco: after the swaps hold 4.1 ps, setup 18.7 ps, 0 slew and 0 capacitance misses
    eco: 0 nets changed

The 25 swapped cells are address, write-data and read-data inverters of
``u_hkey_sram`` and the registers beside them, four ``AO21`` gates and four
registers of the request intake, read-data registers of the key SRAMs, and
registers in GHASH and the segmenter. With no net changed, the route step kept T8's wires and SPEF, and
its reading in a new session gave +18.65 ps of setup and +4.11 ps of hold.

=========================== ============== ================ ==============
ECO on T8's route           cells added    nets rerouted    hold, worst
=========================== ============== ================ ==============
T8, buffers (ce314fc)       15             28, then all     +0.7 ps, 136 markers
trial, buffers, new session 25             48               not finished
trial, swaps (31c5c6d)      0 (25 swaps)   0                +4.1 ps
=========================== ============== ================ ==============

T9 and SR5
----------

T9 started in a clean clone of ``32b36b5`` with an empty build folder, as
``make route THREADS=12`` (synthesis to detailed route, 2 hours 43
minutes). Its stages up to detailed route have the same inputs as T8's, and
their databases came out bit for bit equal to T8's (the MD5 sums of
``1_synth.v``, ``5_place.odb``, ``6_cts.odb``, ``7_grt.odb`` and
``7_route.odb`` match), so the ECO trials above predicted its ECO exactly.
The clone was then brought to ``770a85e`` (the new ECO and bench), whose
stage inputs up to detailed route are unchanged, and ``make views
THREADS=12`` ran the ECO, fill, GDS and views in 24 minutes:

    eco: swap round 3, 1 cells, 0 undone, hold 4.1 ps
    eco: after the swaps hold 4.1 ps, setup 18.7 ps, 0 slew and 0 capacitance misses
    eco_route: no net changed
    8_eco: WNS 18.7 ps, TNS 0 ps at ss

The views were committed (``9063ea2``), the clone brought to that commit,
and ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran there. With every
stage up to date it ran SR5 and the own checks side by side. The closing
run is therefore two make commands in one clone and one build folder, not
one, because the committed views that the rebuilt check compares must come
from the database that is judged. Before that, a ``make -n signoff`` started
a sign-off run by mistake (make runs a recipe line that calls ``$(MAKE)``
even under ``-n``); it was stopped after 30 minutes and its folder removed.

SR5 ran at 12 jobs with ``--record`` and took 61 minutes::

    PASS  slack        42 of 42 items passed, 1464 s
    PASS  electrical   13 of 13 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 2956 s
    PASS  mutants      2 of 2 items passed, 3040 s
    PASS  ir           2 of 2 items passed, 3252 s
    SIGNOFF PASS sopot_tse: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst hold paths are a GHASH scan path at SS (+4.1 ps, ``x_q[54]`` to
the SI pin of ``ghash_q[3][113]``) and the chip enable of ``u_hkey_sram``
at FF (+4.1 ps), and the ECO's own final reading gave +4.11 ps, so the
stage and sign-off agree to 0.02 ps on hold and exactly on setup
(+18.65 ps).

=============================== ==================== ====================
Class                           SR4 (T8, no ECO)     SR5 (T9, swaps)
=============================== ==================== ====================
setup at SS, worst              +18.7 ps             +18.7 ps
hold, worst                     -3.3 ps (FF, 7 pins) +4.1 ps
slew, worst pin                 under 320 ps         303.4 ps
static IR drop, worst rail      1.89%                1.89%
power                           72.26 mW             72.26 mW
DRC beyond the stock rules      none                 none
context-file ports, worst       +18.7 ps             +18.7 ps
verdict                         OPEN (slack)         PASS
=============================== ==================== ====================

The own checks of the same ``make signoff`` passed on T9's final database:
insertion delay 238.7 to 292.9 ps at SS, 181.2 to 227.5 at TT and 149.4 to
193.4 at FF; every context-file port positive (W2 and R2 +18.7 ps); SLVT
4.2%; scan shift through all eight chains; four-state reset; floorplan and
scan targets; and the views check. One own check failed, as it was meant
to: ``make abort-while-busy``, the bench's core-reset sweep held to the
reading that a commit is in flight while ``STATUS.BUSY`` is set::

    ERROR resets/core cycle 11650 (10962763): ERROR.ABORTED clear after core reset in clk cycle 4 of the commit, which fell while BUSY was set
    BENCH FAIL resets/core: 12 errors

The RTL sets ``ABORTED`` only while its request is up. Once the core's
acknowledge has crossed back, the row is written and the request drops, but
``BUSY`` stays set until the acknowledge falls again, so a core reset in
clk cycles 4 to 25 clears ``BUSY`` without ``ABORTED``. The specification
does not say whether the command is still in flight there. Reporting a
written row as aborted would invite software to commit it again, which
rewinds the ESN, so the RTL's behaviour may be the one that the
specification should state. That choice is open (design review S5), and
until it is made the block is not signed off. The RTL stays frozen.

What was not run: the ECO's buffer path had nothing to do on T9, because
the swaps left no miss. Its only test is the trial above, whose second route
attempt in a new session was stopped in its second pass, so whether that
path converges is not known, and its full reroute fallback has never run.

Release run
-----------

``signoff run signoff/sopot_tse.toml --release`` ran at 12 jobs on T9's
final database in the same clone, at ``4726455`` (SR5's figures committed),
and took 56 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sopot_tse: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks were not run again beside it. Release 1.0 is not signed
off, because ``make abort-while-busy`` fails and stands in the pending list.
