T8: closing the sign-off misses of SR3
======================================

SR3 on T7 left three classes open: setup at SS (-7.3 ps), slew (325.3 ps
against 320 ps) and static IR drop (3.65% on VDD, 3.31% on VSS). The ICRC
bank also sat 30.7 um from egress. Each was read on T7's databases before
anything was changed, and T8 is the full pass with every fix below, on the
frozen RTL.

Setup and slew: what T7's databases showed
------------------------------------------

The four failing endpoints had the same cells and placement from global
route to the final database. The ECO added 15 cells, none on these paths,
and resized or moved none of the existing 102,086. Every picosecond of the
loss was parasitic. Read on T7's stages at SS in func (ps):

=============================== ====== ====== ====== =========== ===========
Endpoint                        grt    route  ECO    grt->route  route->ECO
=============================== ====== ====== ====== =========== ===========
u_egress.beat_data_q[70]        41.1   2.0    -7.3   -39.0       -9.4
g_unit[1].done_block[27]        34.6   0.8    -6.2   -33.8       -7.0
g_unit[1].done_block[120]       32.3   5.8    -2.7   -26.5       -8.4
u_ghash.x_q[113]                35.0   12.4   -2.0   -22.6       -14.3
=============================== ====== ====== ====== =========== ===========

The two-pin nets on these paths route within 0.3 to 2.4 um of their
Manhattan length, so nothing detoured. The global-route estimate was simply
low: the kit's estimates give 0.17 fF/um on M5 and M6, and extraction read
0.19 to 0.23 fF/um on these nets, 54 to 75% of it coupling. Over every
endpoint within 50 ps of failing, global to detailed route lost 26 ps at
the 99th percentile and 39 ps at most. The ECO's full reroute then moved
coupling on untouched nets both ways (240 of 519 such endpoints gained), a
99th-percentile loss of 13 ps. One net (``_45494_``) kept its wire and
still went from 5.5 to 7.2 fF of coupling.

The slew misses were four nets that repair never touched, because each sat
just under 320 ps: at global route they read 300 to 316 ps, at route 315 to
320 ps, and the reroute added up to 0.6 fF each.

=============================== ======================== ======= ====== ==================
Net                             Driver                   Fanout  um     grt / route / ECO
=============================== ======================== ======= ====== ==================
u_egress.beat_data_q[76]        u_egress.g80 INVx1       8       93     312 / 318 / 325
u_egress.beat_data_q[81]        u_egress.g85 INVx1       12      83     316 / 318 / 323
ct_data[56]                     u_cipher.g337 INVx1      3       121    300 / 315 / 323
_04245_ (ct_mem SI)             counter_q[0][36] QN      2       124    301 / 320 / 320
=============================== ======================== ======= ====== ==================

Seven of the ECO's twelve slew buffers were HB1xp67 delay cells, because
the stage made the delay cells free before its slew repair.

Fixes in the flow:

- Global-route repair reads M2 to M7 with a fifth more capacitance than the
  kit's estimates, and keeps its 35 ps setup margin.
- The clock-tree stage repairs setup to a 20 ps margin (0 before).
- Every repair keeps slews 10% under the limit, from placement on.
- Delay cells are made free only for hold repair.
- The ECO destroys only the wires of changed nets. On DRT-1231 it adds the
  nets of the named cell and routes again; a full reroute is the last
  resort.

The router's timing-driven setting was not used: ``-critical_nets_percentage``
acts only in congestion iterations, T7 had no overflow, and the nets had no
detour. Non-default rules on the worst nets were not tried.

Static IR drop
--------------

The plan's power-grid section gives the diagnosis and the step-by-step
estimates on T7's placement. In short, the 8 um channels beside the SRAMs
had no M5 strap at a 10.8 um pitch, so their cells, the SRAM clock buffers
among them, were fed along 10 um of M1 and M2 rail. Each SRAM column also
reached M8 through one or two M5 straps. The grid now has core M5 straps at
5.4 um, an M8 and M9 mesh at 10.8 um on the same feed points, and dense M5,
M6 and M7 straps over each SRAM.

The sign-off ``ir`` check accepts a routed database and no earlier one (on
the clock-tree database it stopped with "extraction found no routed net").
Run alone on T8's routed database (``--only ir -D stage=7_route``, 3 jobs),
it read:

====== ============================= ============================= =========
Rail   SR3 (T7)                      T8 route                      Limit
====== ============================= ============================= =========
VDD    3.65% (25.5 mV, ESN SRAM)     1.93% (13.5 mV)               3%
VSS    3.31% (23.2 mV, QPCFG SRAM)   1.78% (12.5 mV)               3%
====== ============================= ============================= =========

The worst point is now the key_lo SRAM's clock buffer at the mouth of its
channel (55.8, 86.1 um), where the trial on T7's placement also put it. The
trial had predicted about 11 mV after scaling.

ICRC bank
---------

The ICRC bank's 128 flops are set down as a fixed array on the west side of
egress (8 columns), as the counter bank is beside its scheduler. The first
try anchored it on egress's cells in the first placement, which ignores the
pins: that placement had egress at x = 89 um, 78 um from where it ends up,
so the run was stopped in its placement and the array is now anchored on
the egress pins.

T8's ECO
--------

T8 reached detailed route with +18.7 ps of setup at SS on the extracted
wires (T7: +0.8 ps), no marker, and hold at -4.7 ps on the ``scan_in[2]``
input path. The ECO stage found no setup endpoint under its 10 ps margin,
six nets over 288 ps of slew (six buffers) and nine hold endpoints (nine
delay cells), so 28 nets changed.

The incremental route stopped after 10.5 minutes on DRT-1231, at a pin that
the ECO had not touched::

    [ERROR DRT-1231] Pin u_keystream.u_tag_fifo.storage_q\[3\]\[31\]$_DFFE_PP_/SI does not have access point

In the first try the stage looked the cell up under its unescaped name,
found no net to add and fell back to a full reroute. That try was stopped,
the lookup fixed (``ce314fc``), and the stage run again. The second time it
added the cell's four data nets and routed again:

    eco: route attempt 1 stopped on DRT-1231, 4 more nets

The router's first pass then reported 28,605 violations, as many as the
full route of T8 (28,406), so the second attempt came to a full detailed
route in practice, about an hour at 12 threads. Why a route after an
aborted one starts from so many violations was not found out. The sign-off
command's notes on closing (``signoff help closing``, asap7) report that
destroying the named nets was enough for a 40-buffer patch, but here it
cost as much as the full reroute that it was meant to avoid.

The ECO's own final reading was +20.8 ps of setup and +0.7 ps of hold, but
its route ended with 136 markers that fifteen passes did not clear, most of
them clock and signal wires against the M1 and M2 rails (68 shorts, 42
spacing). A marker repair stage was added (``5b2b9d8``): it takes every net
that a marker names, 73 here with 20 clock nets, destroys their wires and
routes again. On T8 it stopped on DRT-1231 as well, at the same SI pin and at
an SE pin of the GHASH bank:

    [ERROR DRT-1231] Pin u_ctx_file.ghash_q\[2\]\[124\]$_SDFFE_PP0P_/SE does not have access point

With no time left in this pass for a full reroute and a sign-off run after
it, T8 was finished from its detailed route, without the ECO
(``FINISH_FROM=7_route``, with the finish, GDS and view steps run by hand in
the clone, because make would have run the marker stage again). That
database has no marker, +18.7 ps of setup at SS and -4.7 ps of hold on the
``scan_in[2]`` input path by the flow's reading. SR4 judges it.

What is still open:

- The ECO's route after a DRT-1231 stop. Both the ECO and the marker
  repair found pins without access after a patch of 15 cells, and the
  route after the stop started from as many violations as a full route.
  The next pass should place the ECO's cells with padding beside flops, or
  route fully after the patch, and find why clock wires met the rails.
- Hold on the input path, which only the ECO repairs.

SR4 on T8
---------

SR4 ran ``signoff run`` at 12 jobs with ``--record`` on T8's final database
(the detailed route with fill), with the configuration of ``42866ef``::

    PASS  electrical   13 of 13 items passed, 1821 s
    OPEN  slack        40 of 42 items passed, 1824 s
            fail hold/func/FF: -0.003316 ns (at least 0), u_qp_tables.u_hkey_sram.wdata_q[102]$_DFFE_PP_/QN to u_qp_tables.u_hkey_sram.u_macro/wd_in[102]; 7 of 25752 endpoints miss, by 0.009607 ns in all
    PASS  drc          3 of 3 items passed, 2437 s
    PASS  ir           2 of 2 items passed, 2805 s
    PASS  routing      6 of 6 items passed, 2936 s
    SIGNOFF OPEN sopot_tse (not signed off): 28 passed; open: slack

=============================== =================== ======================
Class                           SR3 (T7 with ECO)   SR4 (T8 without ECO)
=============================== =================== ======================
setup at SS, worst              -7.3 ps             +18.7 ps
hold, worst                     +1.5 ps             -3.3 ps (FF, 7 pins)
slew, worst pin                 325.3 ps            under 320 ps
static IR drop, worst rail      3.65% (VDD)         1.89%
power                           71.85 mW            72.26 mW
router markers                  0                   0
DRC beyond the stock rules      none                none
context-file ports, worst       +8.9 ps             +18.7 ps
=============================== =================== ======================

Setup, slew and IR drop are closed. The only miss is hold on seven SRAM
write-data pins at FF, which the ECO repairs but whose route T8 could not
finish. The own checks on the same database passed: insertion delay 238.7
to 292.9 ps at SS, 181.2 to 227.5 at TT and 149.4 to 193.4 at FF; every
context-file port positive (W2 and R2 +18.7 ps); SLVT 4.2%; scan shift
through all eight chains; four-state reset; floorplan and scan targets
(utilization 53.0%, counter bank 10.3 um, GHASH bank 10.2 um and ICRC bank
23.9 um from their users); and the views check. They ran by hand with the
same commands as ``make own-checks``, reading the detailed route's SPEF,
because make would have run the marker stage again. The closing run that
the flow asks for, one ``make signoff`` from a clean checkout, has not run:
this one finished by hand from the detailed route. The hold buffer count of
the final netlist is 3,963 (3,888 after the clock tree, 75 at global route).
