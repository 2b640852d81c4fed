T1: trial synthesis and global placement
========================================

The first synthesis of the whole block, with two round units, at commit
``be75a8c`` (RTL) and ``0decd08`` (flow). Yosys mapped it to the ASAP7 LVT
and RVT libraries at SS, with hierarchy kept for the per-unit count.

================================== ============ =======
Unit                               Cells        Planned
================================== ============ =======
``u_keystream`` with 2 round units 30,647       21,000
of which each ``tse_aes_round``    about 10,100 9,000
``u_ghash``                        16,976       10,000
``u_segmenter``                    7,515        4,000
``u_req_intake``                   7,370        2,500
``u_egress`` with ``tse_icrc``     6,120        3,500
``u_ctx_file``                     5,666        5,000
``u_qp_tables`` with wrappers      3,436        1,100
``u_apb_regs``                     2,436        3,500
``u_cipher``                       1,696        1,500
whole block                        81,505       52,000
================================== ============ =======

The netlist holds 12,076 flops and 16,241 um2 of cells and macros, of which
about 10,730 um2 is standard cells.

Round units
-----------

The sizing rule takes two or three round units, whichever places nearer
52,000 cells. Two units already synthesize to 81,505 cells, and a third
would add about 10,100 more, so ``ROUND_UNITS`` stays at 2. The count is far
from the planned 52,000 in both cases, so the planned size in the documents
is corrected to the measured one and nothing is cut or padded. The
difference lies mostly in the GHASH unit (its 8-block input FIFO, the
descriptor FIFO that holds four hash subkeys, and the 32-by-128 digit
product), in the keystream FIFO and key registers, and in the 512-bit request
skid of intake. The locked ceiling of 104,000 cells (156,000 at synthesis)
holds with room.

Floorplan and global placement
------------------------------

At 53% the core came out 206.71 x 165.24 um (die 211.03 x 169.56 um, 1.25:1).
Scan replacement swapped 12,076 flops (567 on ``pclk``) and stitching made
eight chains of 1,509 to 1,510 flops with one lockup latch. Timing-driven
global placement took 19.6 minutes on four threads.

The timing report after global placement read a WNS of -17.9 ns, which only
says that the high-fanout nets were not yet buffered. After ``repair_design``
on the same placement the WNS was -912.6 ps and the TNS -1,554 ns over 4,847
endpoints. The worst families were:

======== ====================================================================
Slack    Path
======== ====================================================================
-912.6   ``u_egress.is_icrc`` to the GHASH descriptor FIFO, through the
         context file's W0 arbitration and the segmenter's allocation
-834.8   the same start to ``u_keystream.next_key_q``
-760.6   ``egr_tready`` to the egress skid registers
-684.9   the round unit's ``start_ready`` to ``u_keystream.head_key_q``
======== ====================================================================

Each is a handshake that crosses units combinationally and ends in the load
enable of a register 128 to 512 bits wide, which the resizer then buffers as
long chains. The fix is in the RTL: registered descriptor hand-off, a
boundary stage in which ``egr_tready`` reaches only a few flops, and load
enables computed a cycle ahead. The global-placement picture showed 310 cells
inside the SRAM halos, so the floorplan now puts hard placement blockages over
the halos.
