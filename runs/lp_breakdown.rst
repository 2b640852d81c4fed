Power breakdown of release 1.1
==============================

This is the starting point of release 1.2. Every figure below was read
from T12, the closing run of 1.1 at 568f403: its final database
(``build/sopot_tse_ack/9_finish.odb``), the per-instance power of its
sign-off run SR9 (``build/signoff/ack/power/instances.tsv``, the workload
run ``+test=workload`` at TT in mode func) and its SS parasitics. The
scripts and the commands that remake each table are in the ``lp-breakdown``
target of the Makefile.

Power by group
--------------

The sign-off command's own figures for SR9, in mW:

======================== =======
Figure                   mW
======================== =======
power_mw                 72.271
clock_power_mw           11.648
sequential_power_mw      15.404
combinational_power_mw   17.681
macro_power_mw           27.538
internal_power_mw        43.512
switching_power_mw       15.352
leakage_power_mw          0.807
======================== =======

The instance rows add up to 59.671 mW. The other 12.600 mW are the SRAM
estimates of the limits (``power.macro_mw``), which no implementation
moves. The macro figure is those 12.6 mW plus 14.94 mW that the SRAMs'
Liberty charges for their own pins, almost all of it 1.345 pJ on each edge
of every SRAM clock (``scripts/power_breakdown.py``):

===================== ====== ======== ========= ======= =======
Cell kind             Cells  Internal Switching Leakage Total
===================== ====== ======== ========= ======= =======
Flops and latches     12,607 14.836   0.535     0.032   15.404
SRAMs (Liberty)       5      14.293   0.000     0.644   14.938
Logic                 72,212 6.356    6.606     0.087   13.049
Clock tree and gates  854    6.179    5.399     0.005   11.583
Repair buffers        8,595  1.745    2.729     0.038   4.512
Hold buffers          3,963  0.102    0.083     0.000   0.185
===================== ====== ======== ========= ======= =======

By unit, with the cells that the flow added counted apart:

======================= ====== =======
Unit                    Cells  Total
======================= ====== =======
u_qp_tables (5 SRAMs)   4,457  16.414
u_keystream             30,849 13.168
flow: clock tree        849    11.573
u_ghash                 17,001 4.679
flow: repair buffers    8,595  4.512
u_req_intake            7,427  2.624
u_segmenter             8,544  2.232
u_ctx_file              5,907  1.988
u_egress                6,235  1.361
u_cipher                1,890  0.785
flow: hold buffers      3,963  0.185
u_apb_regs              2,488  0.146
======================= ====== =======

About 7,500 flops on clk run on the free tree (1.33 uW each in the
workload), and the free tree's 492 buffers draw 7.99 mW. The flops behind
the RTL's gates (GHASH, the round units and the keystream FIFOs) draw 5.0 mW
and their branches 3.4 mW.

Hold buffers
------------

All 3,963 hold buffers are HB4xp67 (RVT), named ``hold*``. Followed forward
to the first pin that is not a hold buffer (``scripts/hold_buffers.tcl``),
2,927 of them end at a flop's scan input, 1,083 at an ordinary buffer, 13
at other logic, one at an SRAM address and one at a data input. Followed on
through ordinary buffers too, 2,946 end at scan inputs, 536 at SRAM inputs
(491 at ``wd_in``) and 558 at logic. So most of them repair the scan path
between neighbouring flops on different clock leaves, not the SRAM inputs.
Their power is 0.185 mW, and their area counts more than their power.

Leakage at SS
-------------

``scripts/leakage_ss.tcl`` reads the SS Liberty (100 C, 0.63 V) and sums
each cell's leakage with OpenSTA's default pin probabilities, since no
activity is read:

========================= ====== =======
Split                     Cells  mW
========================= ====== =======
LVT                       88,213 0.9416
SRAM macros               5      0.6445
SLVT                      4,156  0.2887
RVT                       5,862  0.0127
Total                     98,236 1.8875
========================= ====== =======

The same script gives 0.7889 mW at TT. The SRAMs have only a typical view
(25 C, 0.7 V), so their 0.6445 mW is the same at every corner and is low
for 100 C. The 1.2 goal of 30% less is at most 1.321 mW, so the standard
cells must drop from 1.243 mW to 0.677 mW. An SLVT cell leaks 69 nW at SS,
an LVT one 10.7 nW and an RVT one 2.2 nW, so the threshold-voltage swaps
after routing carry this figure.

Register groups that a gate can take
------------------------------------

The groups are those of a trial synthesis with Yosys's ``clockgate`` on
every unit whose registers load on the free clock, with at least 8 flops to
a gate. ``scripts/gate_activity.py`` runs the workload on the gated netlist
before mapping, with a gate model that counts the cycles in which its latch
is open. ``scripts/gating_candidates.py`` takes from SR9 each group's flop
power (internal, which is mostly the clock pin's) and its share of the leaf
buffers that clock it, and from the SS timing of T12 the worst setup slack
at the group's data inputs. The saving is the idle fraction times the flop
and leaf power.

========================== ===== ======= ===== ===== ===== ======= ============
Gate                       Flops Slack   Idle  Flops Leaf  Saving  Decision
========================== ===== ======= ===== ===== ===== ======= ============
req_intake 3 (message)     509   70.7    1.000 0.676 0.456 1.131   gated
keystream 0 (issue key)    384   73.1    0.831 0.509 0.359 0.721   gated
keystream 1 (key bank 1)   256   247.5   0.999 0.340 0.209 0.549   gated
keystream 2 (key bank 0)   256   99.9    0.899 0.340 0.209 0.494   gated
ctx_file 2, 3, 4, 11       4x139 136-237 1.000 0.733 0.460 1.193   gated
SRAM wrappers (10 gates)   1,021 132-472 1.000 1.354 0.930 2.284   gated
segmenter 1 (beats)        125   234.9   1.000 0.166 0.111 0.277   gated
egress 2 (beat data)       128   73.8    0.859 0.169 0.109 0.239   gated
segmenter 2 (alloc)        102   157.2   0.828 0.136 0.089 0.187   gated
req_intake 1, 2            125   119-194 1.000 0.165 0.111 0.277   gated
cipher 0 (ciphertext)      133   140.1   0.138 0.196 0.131 0.045   gated
other gated groups (10)    149   119-424 0-1   0.198 0.125 0.280   gated
segmenter 4 (slot 0)       537   11.4    0.425 0.753 0.445 0.509   kept, slack
segmenter 5 (slot 1)       537   28.1    0.494 0.736 0.445 0.583   kept, slack
segmenter 3 (AAD block)    129   56.2    0.998 0.169 0.109 0.277   kept, slack
ctx_file 0, 1, 6, 9 (ICRC) 4x32  33-35   0.965 0.160 0.108 0.258   kept, slack
egress 1 (ICRC final)      32    37.5    1.000 0.039 0.026 0.065   kept, slack
========================== ===== ======= ===== ===== ===== ======= ============

Slack is in ps at SS, power in mW at TT. A gate's enable must settle before
the clock reaches the gate, one gate delay and more ahead of the flops, so a
group whose data inputs had less than 60 ps in 1.1 keeps its muxes. The
recirculating muxes were merged into the next-state logic by ABC, and the
next-state cells that feed a gated flop alone draw only 0.033 mW in all, so
the muxes are left out of the goal. The kept groups are the context file's
ICRC fields, the segmenter's two packet slots and its AAD block, and the
ICRC result register.

The request skid (1,024 flops), the payload boundary register (129), the
egress skid and the APB unit stay ungated by rule, as do the registers
behind the RTL's gates. The SRAMs' own clock pins draw 14.29 mW in the
Liberty while their enables are high in 0.06 to 0.11% of cycles, but a gate
on an SRAM clock changes a macro input that the equivalence checks compare,
and a real SRAM gates that clock inside on its enable, so the saving would
be the model's and is not taken.

Power goal
----------

The gated groups hold 3,744 flops whose clock draws 8.29 mW, and their idle
fractions give a saving of 7.68 mW. Of that, 85% is counted, because the
flop figure includes the data pins' internal power and each gate's clock
pin still toggles; the 34 gates add about 0.1 mW when open (2.8 uW each,
from the RTL's gates in SR9). So::

    72.27 - 0.85 x 7.68 + 0.1 = 65.84 mW

and the goal is set at 66.0 mW, below the bar of 68.7 mW, with the plan
still aiming at 65.0 mW. The leakage at SS counts apart, as above.
