T11: release 1.1 as an ECO on the 1.0 database
===============================================

T11 is the first build of the acknowledge-interval ECO (``make ack-finish``,
12 threads for the route) on T10's routed, repaired and unfilled database
(``8_eco``, the 1.0 release database before fill), and SR7 is its sign-off
run with ``signoff/sopot_tse_ack.toml``. It ran in the working checkout with
T10's 1.0 build folder, not from an empty build folder, so it is a
development run and not the closing run of 1.1.

The cone
--------

The patched RTL synthesised to 84,610 cells (1.0: 84,652), with the same
12,594 register names as 1.0 plus seven new ones. ABC restructured logic far
from the change, so the two netlists differ in gates everywhere and only the
changed registers' cones can be taken over. ``eco/ack_interval.registers``
lists the 13 registers whose next state the patch adds or changes, and
``flow/ack_cone.py`` walked their D inputs back to registers, SRAM outputs
and ports:

================== ===== ========= ======= ===================================================
Unit               Gates Registers Removed What
================== ===== ========= ======= ===================================================
``u_apb_regs``     48    2         8       staging bits, and the read mux of ``PRDATA[28:27]``
                                           with its own copy of the address decode
``u_apb_reset_sync`` 4   0         0       a copy of the reset select that the read mux uses
``u_qp_tables``    16    2         6       write data of bits 60:59 and their read registers
``u_req_intake``   6     2         0       the lookup field
``u_segmenter``    29    1         4       AckReq from the PSN and the last-packet compare,
                                           and byte 56 bit 7 of both header slots
total              103   7         18
================== ===== ========= ======= ===================================================

The removed cells are the old next-state gates of the six changed registers
(``PRDATA[28:27]``, ``wdata_q[60:59]`` and ``slot_q[*][455]``), two of them
the tie cells that fed zero into ``wdata_q[60:59]``. The graft's own guards
were seen to fail on bad inputs: a registers file that names a register
which the netlist lacks stops ``ack_cone.py`` (``register
u_segmenter.ack_req matches 0 flops``), and one that leaves ``ack_req_q``
out stops the graft (``1 registers of the patched netlist are neither in 1.0
nor changed, first u_segmenter.ack_req_q$_DFFE_PP_``).

Hookup
------

Each new register took the leaf clock net of the nearest ungated register of
its clock and a place in a scan chain that was still at its shortest:

================================= ===== ======================================== ======================
Register                          Chain Ahead of                                 Clock leaf
================================= ===== ======================================== ======================
``stage_ack_interval[0]``         0     ``scan_lockup_0``                        ``clknet_leaf_16_pclk``
``stage_ack_interval[1]``         0     ``scan_lockup_0``                        ``clknet_leaf_16_pclk``
``u_qpcfg_sram.rdata[59]``        3     ``u_qpcfg_sram.addr_q[4]``               ``clknet_leaf_322_clk_regs``
``u_qpcfg_sram.rdata[60]``        2     ``u_req_intake.msg_dqp[12]``             ``clknet_leaf_322_clk_regs``
``msg_ack_interval[0]``           7     ``u_ctx_file.icrc_q[0][6]``              ``clknet_leaf_338_clk_regs``
``msg_ack_interval[1]``           4     ``u_ctx_file.ghash_q[2][92]``            ``clknet_leaf_337_clk_regs``
``ack_req_q``                     6     ``u_egress.beat_keep_q[12]``             ``clknet_leaf_150_clk_regs``
================================= ===== ======================================== ======================

The chains went from 1,574 or 1,575 flops to 1,576 on chain 0 and 1,575 on
the others. A first version took the nearest 1.0 register's leaf net without
looking for a clock gate, and put ``rdata[60]`` and ``msg_ack_interval[1]``
on leaves of the GHASH gated clock. The graft now follows each leaf up to
its clock port and skips any that passes a gate.

Repair and route
----------------

With the 1.0 cells and nets marked dont_touch, the graft's repair found no
slew, setup or hold miss on the estimated wires (setup +18.7 ps at SS, the
1.0 figure), so it added no cell, and 237 nets lost their wires: the cones'
103 nets and 13 register inputs, the 1.0 nets that the cones read, the
scan and clock nets of the hookup and the inputs of the removed gates.

The first route attempt stopped on DRT-1231 at the SI pin of
``u_keystream.u_tag_fifo.storage_q[3][31]``, which is more than 5 um from
every new cell, as T8's ECO did. The second attempt, with that cell's four
nets unrouted as well, routed clean. In the working build the second attempt
was first killed for memory, with a sign-off run beside it, and ran again
alone. Each attempt takes 20 to 35 minutes, most of it in the router's first
pass over the whole block, so the route is the ECO's longest step.

Timing
------

A first sign-off run on an earlier copy of the same database found one hold
miss of 0.02 ps at FF, in function and in shift, on the new scan hop from
``msg_ack_interval[0]`` to ``u_ctx_file.icrc_q[0][6]``. The launching
register sits on a leaf that is 55 ps earlier than the capturing one, and
the hop has 6 ps of wire. That is the case that design review E2 foresaw.
The estimates in the graft had left it above the 4 ps margin. ``flow/ack_swap.tcl``
now swaps the ECO's own cells on the routed database, as the 1.0 ECO does,
and it took that register from LVT to RVT, which raised the hold slack to
+4.1 ps with no new wire. Taking the scan successor's own leaf net for a new
register would avoid the skew in the first place, and is left for a later
change because it would move the route.

Sign-off run SR7
----------------

SR7 ran ``signoff run signoff/sopot_tse_ack.toml -j 12 --out
build/signoff/ack --record`` on T11's final database, with the flow and
configuration of ``0bf8666`` and the 1.1 views that this record's commit
adds. It printed SIGNOFF PASS with 30 checks passed in 51 minutes, and
``make ack-own-checks`` passed beside it.

=============================== ======================= =======================
Figure                          1.0 (SR6)               1.1 (SR7)
=============================== ======================= =======================
setup, func at SS               +18.7 ps                +11.4 ps
setup, func at TT and FF        +145.9 and +207.8 ps    +164.2 and +223.8 ps
setup, shift at SS              +163.9 ps               +149.5 ps
hold, worst                     +4.1 ps                 +4.1 ps (FF), +4.9 ps (SS)
slew, worst                     303.4 ps                303.4 ps
static IR drop, VDD and VSS     1.89% and 1.77%         1.89% and 1.77%
power in the workload run       72.26 mW                72.27 mW
synthesised cells               84,652                  84,605
DRC markers in stock rules      39,347                  39,360
coverage, lines and branches    100% and 99.4%          100% and 99.4%
mutants, all and control        96.7% and 95.0%         100% and 95.0%
cells added and removed         n/a                     110 and 18 (at most 145 and 18)
cells moved and resized         n/a                     0 and 0
nets rerouted                   n/a                     312 (at most 400)
=============================== ======================= =======================

The worst setup path at SS moved from the header slots' 1.0 path to
``aad_pending_q[0]`` into ``slot_q[0][384]``, a 1.0 path beside the
segmenter's new cells, which lost 7.3 ps to the rerouted wires around it.
The context-file ports kept positive slack (W2 and R2 +18.0 ps, 1.0 +18.7).
Insertion delay stayed within 238.5 to 292.9 ps at SS, the SLVT share at
4.2%, and each of the eight chains shifted through in simulation of the 1.1
netlist. The four-state reset simulation of the patched RTL passed, as did
the floorplan and view checks on the 1.1 database.

The mutants check drew survivor 103 (the descriptor load enable stuck at 1)
in its control draw on the patched RTL and passed with 19 of 20. The idle
checks of the second bench find no ``tse_segmenter`` in the check's flat
netlist (``runs/mutants.rst``), so they could not catch it there.

What was not run: the closing run of 1.1 (one ``make signoff`` from an empty
build folder, building 1.0 and then the ECO), and the release run on the
1.1 configuration. CI with the 1.1 checks passed in 25 min 10 s in a clean
clone of ``11ba00c`` with an empty HOME and nothing else running (the 1.1
bench 16 of 16), against an aim of 20 minutes.
