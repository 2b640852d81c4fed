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
