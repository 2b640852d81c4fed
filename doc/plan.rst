Sopot-TSE plan
==============

Sopot-TSE is the transmit segmenter of an encrypted RoCEv2 NIC. It takes
SEND and RDMA WRITE work requests, cuts each message into packets of the
queue pair's path MTU, encrypts each packet's payload with AES-256-GCM and
sends it with its headers, tag and ICRC. It is one flat hard macro,
``sopot_tse``, in ASAP7 with a core clock of 941 ps (1.0625 GHz) and five
SRAM macros. The NIC carries twelve slices behind its 200 Gb/s port, so each
slice must carry 16.7 Gb/s, or one 4,096-byte packet in at most 2,089 cycles.
What the ports and registers do is specified in the interface document; this
page is the design behind it.

Data flow
---------

A request is registered at the north edge and its queue pair reads all five
tables in one cycle. Intake computes the packet count
``N = max(1, ceil(L / MTU))``, writes ``ESN + N`` back and hands the message to
the segmenter. The next lookup waits for that write-back, six cycles a
message, so no ESN is ever handed out twice whatever the order of queue
pairs.

The segmenter issues packets in order. For each one it allocates a context
entry, builds the 60- or 76-byte header and hands out three descriptors: the
keystream scheduler gets the key, the entry and the block count, GHASH gets
the entry and the hash subkey, and the cipher stage gets the entry and the
payload beat count.

The keystream scheduler issues one 128-bit counter block at a time to the
next round unit. The first block of a packet is J0 (salt, ESN, then 32'd1),
whose result is the tag mask. Payload blocks use 32'd2 upward. Each round
unit runs one AES round per cycle and takes a new block every 14 cycles, and
it expands the key on the fly, so consecutive blocks can belong to different
keys without a bubble.

Payload beats enter at the west edge. The cipher stage XORs each beat with
the head of the keystream FIFO and passes the ciphertext to egress and to the
GHASH FIFO. It takes a beat only when keystream, egress space and GHASH space
are all there, and takes a packet's first beat only once egress has sent that
packet's headers. Every ciphertext byte then leaves at most five cycles after
its payload beat was taken.

GHASH multiplies by H one 32-bit digit per cycle, four cycles a block, over
the AAD blocks, the ciphertext blocks and the length block, with no idle
cycle at a block or packet boundary. Egress sends the header beats, the
ciphertext, the tag (the final GHASH value XOR the tag mask) and the ICRC,
then frees the context entry.

Cycle budget
------------

A 4,096-byte packet needs 257 AES blocks (J0 and 256 payload blocks). With
``ROUND_UNITS`` units of 14 cycles a block it takes
``257 * 14 / ROUND_UNITS`` cycles, which is 1,799 with two units against the
target of ``3,600 / ROUND_UNITS`` = 1,800. That leaves one cycle a packet, so
no round unit may ever wait for a key, an issue slot or FIFO space in steady
state. GHASH needs 5 + 256 + 1 = 262 blocks, or 1,048 cycles, for the same
packet with a RETH, so it is 58% busy with two units and 87% with three.

============= ============== ============ =================
Round units   Cycles/packet  Gb/s/slice   Share of 16.7
============= ============== ============ =================
1             3,598          10.3         too slow
2             1,799          20.7         1.24
3             1,200          31.0         1.86
============= ============== ============ =================

Units
-----

======================= ================================================= ======== ========
Module                  Function                                          Planned  Measured
======================= ================================================= ======== ========
``tse_req_intake``      request skid, table lookup, ESN write-back         2,500    7,370
``tse_segmenter``       packets, context allocation, header store          4,000    7,515
``tse_keystream``       counter issue, keystream and tag-mask FIFOs        3,000    10,447
``tse_aes_round``       AES-256 round unit with key expansion (each)       9,000    10,100
``tse_cipher``          payload register, XOR, message framing             1,500    1,696
``tse_ghash``           digit-serial GHASH and its input FIFO              10,000   16,976
``tse_ctx_file``        four packet contexts, four read and three write    5,000    5,666
``tse_egress``          output framing, tag and ICRC (``tse_icrc``)        3,500    6,120
``tse_apb_regs``        APB slave, staging, command handshake              3,500    2,436
``tse_qp_tables``       tables, commit, crossing, error bits, wrappers     1,100    3,436
whole block                                                               52,000   81,505
======================= ================================================= ======== ========

The measured counts are those of the trial synthesis (run T1). The planned
size of about 52,000 cells was an estimate made before any RTL existed, and
the block is about 80,000 cells at synthesis with two round units, so that is
the size this plan now carries. The GHASH input and descriptor FIFOs, the
keystream FIFO with its key registers and the 512-bit request skid make up
most of the difference. A third round unit would add about 10,100 cells and
move further from the planned size, so ``ROUND_UNITS`` is 2.

Packet context file
-------------------

Four entries, one per packet in flight, each holding the counter block
(128 bits), the running GHASH value (128), the running ICRC (32) and the byte
counts (AAD length, payload length, bytes sent). Every port owns fixed fields,
so a field's write mux has only the ports that write it.

====== ============================================= ==========================================
Port   Owner                                         Fields
====== ============================================= ==========================================
W0     segmenter (allocation) and egress             all at allocation, then ICRC and bytes sent
W1     keystream scheduler                           counter block
W2     GHASH                                         running GHASH
R0     cipher stage                                  byte counts
R1     keystream scheduler                           counter block
R2     GHASH                                         running GHASH, byte counts
R3     egress                                        running GHASH, ICRC, byte counts
====== ============================================= ==========================================

Reads are combinational AND-OR gates of the four entries under a one-hot
select that comes straight from a register in the reading unit, so a write is
seen on every port in the next cycle with no bypass and no timing exception.
Allocation and egress share W0, and egress wins a clash while allocation
waits a cycle. An entry is allocated only when free and freed after its last
egress beat, so two ports never write one field of one entry in the same
cycle, which an assertion in the context file checks.

The GHASH step is the loop that sets the clock: the entry's GHASH register,
the R2 read gate, the 32-by-128 digit product with its reduction, and the W2
write mux, every cycle. The product uses Horner's rule from the highest-degree digit.
The partial product stays in the entry's GHASH field, the operand
``A = Y xor X`` is held in a local register after its first digit, and the
first digit is taken straight from the read.

Memories
--------

============== =============== ================================
Instance       Macro           Contents
============== =============== ================================
u_key_lo_sram  fakeram_256x128 key bits 127:0
u_key_hi_sram  fakeram_256x128 key bits 255:128
u_hkey_sram    fakeram_256x128 hash subkey H = AES(K, 0)
u_esn_sram     fakeram_256x64  extended sequence number
u_qpcfg_sram   fakeram_256x64  salt, destination QP, MTU code
============== =============== ================================

Each macro is single-ported and clocked by ``clk`` behind a wrapper that
registers its inputs and its read data, so a read takes three cycles. The
Liberty views of the macros are typical only (a clock-to-output of 218 ps),
so every figure that rests on them is an estimate and carries a 10% derate.

Clocks, resets and modes
------------------------

======== ======== ============================= ===========================================
Clock    Port     Period                        Domain
======== ======== ============================= ===========================================
``clk``  ``clk``  941 ps (10 ns in shift)       everything but the APB slave
``pclk`` ``pclk`` 5 ns (10 ns in shift)         APB slave and its half of the crossings
======== ======== ============================= ===========================================

The two clocks are asynchronous. Commands cross from ``pclk`` to ``clk`` as a
request level through a two-flop synchronizer, with the staging registers
held stable while the request is up (a qualified crossing), and the
acknowledge, the core's error bits and the core's reset state come back
through two-flop synchronizers. Both resets are asserted asynchronously and
released through ``tse_reset_sync``. Other flops use synchronous reset or
none, because ASAP7 has no scan flop with an asynchronous reset. Every ready
output is ANDed with its domain's reset, and every clock gate is forced open
while its domain is in reset.

The modes are ``func`` and ``shift``. Shift runs both clock pins at 100 MHz
with ``scan_en`` high and ``test_mode`` high, which bypasses the reset
synchronizers. There are eight chains of balanced length, with a lockup latch
where a chain passes from ``pclk`` flops to ``clk`` flops. Clock gates are
the kit's ICG cells behind ``tse_clock_gate``, one per round unit, one for
GHASH and one for the keystream FIFO, with SE tied to ``scan_en``.

Boundaries in the RTL
---------------------

The north boundary is a two-entry skid buffer whose ready comes from a flop.
The west boundary is a single register, because the cipher stage raises
``pay_tready`` only when the beat it takes can be encrypted in the cycle it
arrives, so a second entry would never fill. The east boundary holds two data
registers that are written only when free and an output mux selected by a
registered pointer, so that ``egr_tready`` reaches only a few flops. Each
ready and valid output is ANDed with a separate copy of the core reset
(``port_rst_n`` of the reset synchronizer), which drives only those gates.
It is a third stage behind the synchronizer's second, so the ports open one
cycle after the core leaves reset and the first stage feeds a single flop.

The segmenter keeps two header slots, one per packet in preparation, each read
by egress as sent and by GHASH with the variant fields set to ones. A slot is
reused once both have read it. Descriptors to the keystream scheduler, GHASH
and the cipher stage leave the segmenter from registers. The synchronizers of
the command crossing are not reset, so that each side keeps following the
other through its own reset.

Floorplan
---------

The outline was sized once, at RTL freeze, from the frozen netlist: a
starting utilization of 53% (standard cells and SRAMs with their 2 um halos
over the core area) in a 1.25:1 rectangle with the long side east-west gave
a core of 207.684 x 166.32 um and a die of 36,176 um2. The flow now takes
these figures as fixed, so a later netlist change moves utilization and not
the outline, and the floorplan check reports the utilization that results.
The SRAMs stand in one
row against the south edge, near the APB pins that load them. The two 256x64
macros stack in one column with both halos (4.05 um) between them, so the
stacked column is 88 um tall and the others 84 um. The gap is needed because
the upper macro's lowest pin lies 48 nm above its bottom edge, where no wire
can reach it next to an abutting macro's blockage. The pins of
each macro are on one side edge on M4, so the macros stay R0 or MY with each
pin edge facing a channel of about 8 um that holds its wrapper's registers.

The logic follows the data from west to east above the SRAM row: payload
input and cipher stage at the west edge, then the keystream FIFO and round
units, then GHASH with the context file, then egress at the east edge.
Request intake and the segmenter run along the north edge, where the 514
request pins are spread. Payload pins are on the west edge and egress pins on
the east edge, both above the SRAM row. APB, clocks, resets and scan pins are
on the south edge.

The plan puts each field bank of the context file beside its main user: the
GHASH bank beside GHASH, the counter bank beside the keystream scheduler and
the ICRC bank beside egress. The global placer of this flow stops on any
region (T4 in the runs record). Timing alone keeps the GHASH bank near
GHASH, but it left the counter bank between the scheduler and the segmenter,
which both write it (43.5 um from the scheduler in T6), and the ICRC bank
between egress and the segmenter's allocation (30.7 um from egress in T7).
The flops of these two banks are therefore set down as fixed arrays before
the timing-driven placement, with every other row left for the write
multiplexers: the counter bank's 512 flops in 12 columns beside the
scheduler, and the ICRC bank's 128 flops in 8 columns on the west side of
egress, which faces the context file. The timing-driven placement then
brings their logic to them. The floorplan check reports each bank's
distance from its user's cells after placement.

Clock tree
----------

The clock enters at the middle of the south edge, between the second and
third SRAM columns. The buffers that the port feeds are moved next to the
pin, because the port's own driver (a BUFx4, set by the specification) would
otherwise take about 50 ps into the trunk wire. The tree is built of LVT
buffers from BUFx4 to BUFx16f, on M4 to M7. The five clock gates are the
kit's LVT ICG of twice the drive, and the tree builder balances their
branches against the ungated flops. The SRAM clock pins are taken off the
net before the tree is built and each gets a buffer of its own, fed from the
net ahead of its nearest leaf buffer, so an SRAM is clocked at the flops'
latency instead of on a macro tree of its own, which arrived 100 ps early
and cost 10,000 hold buffers on the SRAM pins in the first trial.

Insertion delay is read by an own check at SS, TT and FF, to every flop
and SRAM clock pin, and must stay under 350 ps. With estimated wires the
tree reads 259 to 335 ps at SS, which leaves 15 ps for routing instead of
the 50 ps aimed at.

Power grid
----------

The grid has M1 and M2 rails under every row, M5 and M6 straps, M7 straps
that tie M6 to M8, and the main mesh on M8 and M9, whose straps are the
block's supply pins. Signals stay on M1 to M7.

============ ============================= ================ =============
Layer        Strap width (um)              Pitch per rail   Over SRAMs
============ ============================= ================ =============
M1, M2       0.018 (rails)                 0.54             no
M5           0.12                          5.4              2.16
M6           0.288                         10.8             2.16
M7           0.544                         21.6             4.32
M8, M9       1.6                           10.8             10.8
============ ============================= ================ =============

M6 reaches M8 through the M7 straps. A via stack straight from M5 to M8
would need M6 and M7 pads as tall as the M8 strap, and the kit allows M6 no
wider than 0.64 um across its direction. M7 straps are held to the same
limit, and their width must be an odd multiple of 32 nm. The vias above M5
are spread to 80 nm (114 nm between M8 and M9) to meet the kit's via
spacing.

The IR-drop analysis assumes that the chip feeds the block from a grid
above it whose straps run 43.2 um apart in both directions, with a via stack
down to the block's M9 strap of the same rail wherever two of them cross.
That gives 20 feed points per rail, where every fourth M8 strap of that
rail crosses every fourth M9 strap, with the VSS points between the VDD points. Feeding every strap
along its whole length would read a drop that no chip delivers. The SRAMs
count at the specification's estimates (3.0 mW for a 256x128 macro, 1.8 mW
for a 256x64 macro). Note that sign-off adds these to the power that the
SRAM Liberty views already give (about 3.0 mW each at the workload's
activity), so its IR analysis draws 6.0 and 4.8 mW from the macros, against
estimates of 3.0 and 1.8 mW. The grid is sized for the higher figures.

Where the drop came from
~~~~~~~~~~~~~~~~~~~~~~~~

SR3 read 25.5 mV on VDD (3.65%) at the ESN SRAM and 24 mV at the cells
beside the SRAM channels, against 21 mV (3% of 0.7 V). Each SRAM draws its
current through 56 M4 stripes per rail, and a 256x64 column carries two of
them (13.7 mA at sign-off's power). In the old grid that current reached M8
through one or two M5 straps per macro (10.8 um pitch, 3.9 ohm/um) and then
the M6 and M7 straps, 21.6 um apart. The 8 um channels beside the SRAMs had
no M5 strap of their own at that pitch, so their cells, among them the SRAM
clock buffers, were fed along about 10 um of M1 and M2 rail (about 46 ohm/um
for the M2 rail alone).

The changes were judged one at a time with OpenROAD's grid analysis on T7's
final placement, with T7's instance powers (SR3) and one feed point every
43 um per rail. This setup read 19.3 mV for the old grid where sign-off
read 25.5 mV, so the figures below compare grids and are not sign-off
figures.

================================================== ============== =========
Grid                                               Worst VDD (mV) Change
================================================== ============== =========
old grid (T7)                                      19.3
M8 and M9 straps at 10.8 um instead of 21.6 um     17.9           -1.4
and dense M5, M6, M7 over each SRAM                17.0           -0.9
and core M5 straps at 5.4 um                       8.3            -8.7
(not taken) and core M7 at 10.8 um                 6.7            -1.6
================================================== ============== =========

The core M5 pitch gave most of the gain, because it puts a strap of each
rail in every channel and close to every row end at a halo. The last row
would take another 7% of the M7 tracks for 1.6 mV, so it is not taken.
Scaled by the ratio of the two analyses (25.5 / 19.3), the chosen grid
should read about 11 mV (1.6%) at sign-off, with VSS (7.0 mV here) below
it. The worst points are now the SRAM clock buffers at the channel mouths.

Timing budget at SS
-------------------

============================================ ==========
Item                                         ps
============================================ ==========
period                                       941
setup uncertainty                            30
5% late derate on the data path              about 45
LVT scan flop clock-to-output and setup      105 to 120
logic and wire                               about 750
============================================ ==========

The GHASH digit step and the AES round are each expected at 500 to 650 ps
before routing. Placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, must come within 5% of the period (-47 ps) before routing
starts, and long paths are cut in the RTL until it does. SLVT cells are used
only where timing needs them and are held under 25% of the cells.

Port budgets count from the mean clock arrival at the port registers: 380 ps
for requests, 420 ps for payload, 500 ps for egress and 2.5 ns for APB, both
for inputs and for outputs. Every data port is registered at the boundary and
every ready is driven by a flop through a skid buffer, so no logic stands
outside the first and last register.

Timing closure
--------------

Each stage repairs against the best parasitics it has: placement estimates
up to the clock tree, global-route estimates after global routing, and the
extracted SPEF after detailed routing. Slews are held 10% under their limit
(288 ps against 320 ps) in every repair, from placement on, because in T7
four nets that sat just under the limit at global route came out of the
router at 320 to 325 ps.

Detailed routing costs slack that the global route does not show. In T7 the
endpoints within 50 ps of failing lost 26 ps at the 99th percentile and
39 ps at most, with the same cells and no detour on the worst nets. The loss
was wire capacitance: extraction read 0.19 to 0.23 fF/um on M4 to M6, where
the kit's estimates give 0.17. The global-route stage therefore repairs with
the estimates of M2 to M7 raised by a fifth and a setup margin of 35 ps, and
the clock-tree stage already repairs to 20 ps, so that global routing starts
with slack in hand.

After detailed routing, the ECO stage reads the route stage's SPEF and then
the SDC, so that the port budgets take the same reference register as
sign-off. Its reading of T8's routed database agreed with sign-off's to
0.1 ps on the worst hold path (-3.32 ps at ``u_hkey_sram`` ``wd_in[102]`` at
FF). Hold is mended first by threshold-voltage swaps, which need no new
wire, because the flavours of a cell share its footprint and pin shapes. A
cell on a path with less than 4 ps of hold slack takes its next slower
flavour (SLVT to LVT, LVT to RVT) if it has 40 ps of setup slack, one cell
per path at a time, nearest the endpoint first. A swap drops the SPEF of the
cell's nets, so the SPEF is read again after each round, and a swap is
undone if the cell is left with less than 15 ps of setup slack, a slew over
288 ps, or a flop whose own inputs lose hold slack. On T8's routed database
three rounds swapped 25 cells (SRAM address and write-data inverters, the
registers that drive them, and scan sources) and brought hold from -3.3 ps
to +4.1 ps with setup unchanged at +18.7 ps, so no cell was added.

Where a miss is left after the swaps, the stage repairs slew, setup (10 ps
margin) and hold (4 ps margin) with buffers and sizing, with every unchanged
cell locked. Only the nets of new, resized or moved cells lose their wires,
and the stage writes the placed database (8_eco_placed) with the list of
those nets.

The ECO's detailed route then runs in a session of its own for each attempt,
always from the placed database. An attempt that stops on a pin without an
access point (DRT-1231) adds every net of that pin's cell to a list, and one
that ends with router markers adds the nets of the markers. The next attempt
destroys the wires of the listed nets as well and routes again. The fourth
attempt routes every net again on the ECO's guides, and only a clean route
is written. In T8 the stop came on a flop's SI pin 13 um from the nearest
new cell, and the second attempt ran in the same session as the first. It
started from the first attempt's markers, grew to 28,605 violations in its
first pass and ended with 136 markers, which a later stage in a new session
could not repair because it stopped on DRT-1231 again. A new session per
attempt keeps one attempt's state out of the next. In T7 a full reroute
moved coupling capacitance on untouched nets and turned +0.8 ps into
-7.3 ps, which is why it comes last. With no change, the routed database
and its SPEF stand.

Release 1.1: acknowledge-request interval
-----------------------------------------

Release 1.0 asks the responder for an acknowledgement (BTH AckReq) only on
the last packet of a message. A 1 MiB RDMA WRITE at a 4,096-byte MTU is 256
packets, so the requester holds its retransmit state for the whole message
before the first acknowledgement can come back. Release 1.1 lets each queue
pair ask every 4, 16 or 64 PSNs as well (``QPCFG.ACK_INTERVAL``, see
*Sopot-TSE interface*, sections "Packet format" and "APB registers"). The
block was placed and routed when the change came, and its neighbours are
built against its LEF and Liberty, so 1.1 is an ECO on the 1.0 database and
not a new run of the flow.

The two interval bits take the path of the row's other lookup fields:

============================== ========================= ==========================================
Register                       Clock, place              Loads
============================== ========================= ==========================================
``stage_ack_interval[1:0]``    pclk, APB slave           ``QPCFG`` write, held like every staging
                                                         register while a command is in flight
``wdata_q[60:59]``             clk, qpcfg SRAM wrapper   on a commit with ``ROW_MASK`` bit 4, as in
                                                         1.0 (where they loaded zero)
``rdata[60:59]``               clk, qpcfg SRAM wrapper   on every table read, beside the other
                                                         read-data registers
``msg_ack_interval[1:0]``      clk, request intake       with the row's other lookup fields
``ack_req_q``                  clk, segmenter            in PLAN, beside ``last_q``, from the
                                                         packet's ESN and the code
============================== ========================= ==========================================

Header byte 56 bit 7 then comes from ``ack_req_q`` instead of ``last_q``.
The AckReq decision is made where the packet's PSN is formed and is stored
with the other header fields, so the header-pick path into egress, which
was among the worst paths at SS, gains no logic. The read-data registers of
bits 60:59, which 1.0 left out because nothing read them, come back beside
the SRAM, and from there the bits cross the block to intake with one
register stage, as the other lookup fields do.

ECO
~~~

The 1.0 RTL, flow scripts and configuration stay as they are, and ``make
finish`` still builds the 1.0 database bit for bit. The RTL, model, bench
and vector changes are one patch, ``eco/ack_interval.patch``, which make
applies to a copy of the tree in ``build/sopot_tse_ack/tree``. The interface
specification in the tree describes 1.1.

The ECO stage works on the 1.0 database after its timing ECO and before
fill (``8_eco``), since the filled one has no free site:

#. The patched RTL is synthesised with the 1.0 synthesis script. Register
   names are the same in both netlists, and gate names are not.
#. For each register that the patch adds or changes
   (``eco/ack_interval.registers``), the fan-in cone of its D input is
   taken from the patched netlist back to registers, SRAM outputs and
   ports (``flow/ack_cone.py``). A port is read behind its input buffer,
   as the 1.0 logic reads it.
#. The cones are copied into the database with new names
   (``eco_g``), the new registers become scan flops, and the changed
   registers' D pins move to the copied logic. Gates left driving nothing
   are removed, back through their inputs.
#. Each new cell starts at the mean of the cells it connects to, and the
   legalizer places the new cells with every 1.0 cell locked.
#. Each new register takes the leaf clock net of the nearest ungated 1.0
   register of its clock, and joins a scan chain just ahead of a 1.0
   register of that clock, on a chain that is still at its shortest. The
   two pclk staging registers go on chain 0 just ahead of its lockup latch.
#. Timing is repaired with every 1.0 cell and net marked dont_touch, so
   only new cells are sized and only nets that reach new cells are
   buffered. The 1.0 nets keep their extracted parasitics and the new ones
   are estimated from placement.
#. The nets whose pins changed lose their wires and are routed again by the
   1.0 ECO's route script, then the block is filled and streamed by the 1.0
   finish scripts.

Size of the ECO
~~~~~~~~~~~~~~~

The sign-off configuration of 1.1 (``signoff/sopot_tse_ack.toml``) bounds
the ECO's size. The bounds were set from the patched netlist's cones and the
graft's counts while the ECO's first detailed route ran, before any routed
figure had been read:

====================== ===== ================================================================
Figure                 Bound Derivation
====================== ===== ================================================================
cells moved            0     every 1.0 cell is locked
cells resized          0     every 1.0 cell is dont_touch
cells added            145   103 cone gates and 7 registers, and five repair buffers for
                             each new register (35), the most that hold repair at an SRAM
                             pin needs in this kit
cells removed          18    the next-state gates of the six changed registers (16 gates
                             and 2 tie cells), which nothing else reads
nets rerouted          400   the graft's 237 nets, two for each repair buffer of the
                             allowance (70) and the nets of a cell whose pin the router
                             finds without access (four a time, up to three times), 319 in
                             all, with the rest for nets that the router moves beside them
====================== ===== ================================================================

The graft's 237 nets are the cones' 103 nets and 13 register inputs, the
1.0 nets that the cones read, the scan and clock nets of the hookup, and
the inputs of the removed gates. Each new register adds two scan nets (its
own output, and the predecessor's output that now reaches it) and one leaf
clock net.

Release 1.2: power recovery
---------------------------

Release 1.2 is the 1.1 RTL implemented again from synthesis, with clock
gates, for less power in the same abstract. The outline, pins and their
order, the SRAM places, the power grid and the context-file bank rule are
1.1's. The pins come from a DEF of 1.1's final database
(``views/sopot_tse_ack/sopot_tse_pins.def``, written by
``scripts/pin_def.py``) and are placed before the first global placement,
so the new placement does not move them. The 1.0 and 1.1 builds read none
of 1.2's files: its settings are in ``flow/lp_setup.tcl``, its own stage
scripts are ``flow/lp_synth.tcl`` and ``flow/lp_gpl.tcl``, and 1.1's tree is
copied from the fixed list ``eco/ack_tree.files``, which holds the files of
1.1's closing run.

Clock gates
~~~~~~~~~~~

Synthesis runs Yosys's ``clockgate`` before flop mapping, so that registers
that load under one enable share an ICGx2 (LVT) instead of each having a
recirculating mux. A gate needs at least 8 flops. Its test input is tied to
``scan_en``, so every flop shifts. The following keep their muxes and the
free clock:

- registers behind an RTL gate (GHASH, the round units and the keystream
  FIFOs), since a second gate in series breaks the insertion cap,
- the request skid, the payload boundary register, the egress skid and the
  APB unit, which sit on port paths whose budgets count from the mean clock
  arrival,
- the groups whose data inputs had less than 60 ps of setup slack at SS in
  1.1. The gate sees the clock one gate delay (43 to 83 ps at SS) ahead of
  its flops, and its enable must settle before that, so 60 ps covers the
  gate's delay less the mux that it replaces. These are the context file's
  ICRC fields (33 to 35 ps), the segmenter's two packet slots (11 and 28
  ps) and its AAD block (56 ps), and the ICRC result register (38 ps).

With these rules the synthesis has 34 gates over 3,744 flops, and 77,343
cells against 84,610 for 1.1.

Clock tree, scan order and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each synthesis gate gets a tree of its own from the tree builder, as the
RTL's gates do, and takes the place of a branch buffer in the free tree.
Copies of the gates by cluster or by leaf were tried in T13 and came out
later, or with too many gates, so they were dropped. The builder lays each
gate's tree out as an H-tree over the bounding box of the gate's flops, and
where those lie in groups far apart its leaf buffers land between them: in
T15, 180 clock pins had more than 60 ps of slew at TT, the sign-off bar, up
to 147.9 ps (runs record, T15). So the stage then deals each gated tree's
flops out again to the nearest of that tree's leaves, at most 24 per leaf,
and moves each leaf to the middle of its flops, since every leaf under one
gate carries the same clock. The clock-tree stage then cuts the scan chains again so that the flops of each leaf follow one
another, because a scan input fed from the same leaf never needed a hold
buffer in 1.1. The lockup latch, moved beside the last pclk flop of its
chain, takes that flop's clock leaf (T15 left it on a leaf 190 um away).
After the detailed route and the timing ECO, cells with at
least 60 ps of setup slack at SS move to their next slower flavour, as
long as they keep 20 ps, and a round that takes the worst slack under
10 ps is undone. Clock-tree cells, gates and flops keep their flavour.

Power goal
~~~~~~~~~~

The breakdown of 1.1 is in the runs record's power breakdown. The gated
groups' flops and their share of the leaf buffers draw 8.29 mW in the
workload, and the gates' idle fractions there give 7.68 mW of saving. Of
that, 85% is counted, because the flop figure includes the data pins'
internal power and every gate's clock pin still toggles, and the 34 gates
add about 0.1 mW when open. So the goal is:

.. math::

   P \le 72.27 - 0.85 \times 7.68 + 0.1 = 65.84 \;\text{mW}

rounded up to 66.0 mW, which is 8.7% below 1.1 and under the bar of
68.7 mW. The aim stays 65.0 mW. Area and cell count are bounded by 1.1's
(13,837.4 um\ :sup:`2` and 98,231 cells).

Leakage is judged at SS apart from the power goal, because at TT the block
leaks 0.79 mW of the 72.27. At SS 1.1 leaks 1.8875 mW, of which 0.6445 mW
is the SRAMs' typical view, so 30% less (1.321 mW) asks the standard cells
to drop from 1.243 to 0.677 mW. An SLVT cell leaks about 69 nW at SS, an
LVT one 10.7 nW and an RVT one 2.2 nW, so this comes from threshold-voltage
swaps after the detailed route, on cells with setup slack to spare.
