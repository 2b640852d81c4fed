T2: first detailed placement
============================

A placement of the whole block through ``repair_design``, ``repair_timing``
and detailed placement, with scan flops and clock gates in place and ideal
clocks. Note that its netlist came from an intermediate RTL state: synthesis
read the working tree between commits ``ea0c5b5`` and the next RTL commit,
while the first timing changes of T3 (registered egress boundary, registered
descriptor hand-off) were being made. It is kept because it decided two flow
changes, not as a figure of any commit.

The first attempt stopped in its own check::

    Error: place.tcl, 22 12176 supply pins unconnected, first load_slew27035/VDD

The buffers that repair adds join no supply net until ``global_connect`` runs,
so the place stage now calls it after legalization. The rerun gave:

================= ======================= ====================================
Figure            After ``repair_design`` After detailed placement
================= ======================= ====================================
WNS at SS         -643.0 ps               -18.8 ps
TNS at SS         -482.8 ns               -0.55 ns
Failing endpoints 2,919                   58 (at the end of ``repair_timing``)
================= ======================= ====================================

The design holds 89,406 placed cells (LVT 84,477, RVT 1,731, SLVT 3,198, an
SLVT share of 3.6%) in 18,627 um2, 54% of the core. The context-file port
script read, at SS on the placed database:

==== ========= ===================================================
Port Slack     Worst path
==== ========= ===================================================
W0   -7.4 ps   ``u_egress.beat_variant_q`` to ``icrc_q``
W1   81.0 ps   ``u_keystream.unit_ready_q`` to ``counter_q``
W2   1.7 ps    ``u_ghash.step_q`` to ``ghash_q``
R0   277.9 ps  ``pay_len_q`` to ``u_cipher.ct_data``
R1   171.1 ps  ``u_keystream.counter_sel`` to ``counter_q``
R2   15.8 ps   ``u_ghash.done_sel`` to ``ghash_q``
R3   13.5 ps   ``u_egress.r3_sel`` to ``icrc_q``
==== ========= ===================================================

The floorplan check failed on the globally placed DEF with 312 cells inside
the SRAM halos, since the global placer ignores the halo blockages, and on the
placed DEF it lost the chains where repair had buffered a chain net. The gpl
stage now legalizes before it writes its database, and the check follows a
chain through buffers and inverters. ``signoff --early`` passed on this
database (lock, placement, exceptions, constrained and sdc).
