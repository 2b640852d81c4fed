Sopot-TSE integration notes
===========================

Sopot-TSE is one flat hard macro, ``sopot_tse``, that sits in the NIC
between the queue-pair scheduler (north), the DMA engine (west), the port
scheduler (east) and the control processor (south). It runs on the core
clock ``clk`` (941 ps) and the APB clock ``pclk`` (5 ns), and every data port
is registered inside the block. The ports and registers themselves are
specified in *Sopot-TSE interface*. These notes give what the chip needs to
place, time, power and test the block.

The figures come from run T9, read on its final database and on the views
that ``make views`` wrote from it, unless a table says otherwise. The
closing run T10, signed off in SR6, rebuilt that database and those views
bit for bit, so they are the release's figures too, and so did the closing
run T12 (SR8) that built 1.1 after it. T9's
layout is T8's detailed route, bit for bit, with 25 cells swapped from LVT
to RVT by the ECO and no wire changed, so the outline, pin, grid and clock
tree tables carry T8's measurements and name T8. Each table
names the run behind it, and the tables are renewed from every full run.
Figures that rest on the SRAM models, which are abstract and typical only,
are marked as estimates.

Views
-----

``make views`` writes the hand-off views from the final database:

=============================== ===================================================
View                            Contents
=============================== ===================================================
``sopot_tse.lef``               abstract with pins, supply pins and obstructions
``sopot_tse_ss.lib``            timing model at SS (0.63 V, 100 C)
``sopot_tse_ff.lib``            timing model at FF (0.77 V, 0 C)
``sopot_tse.gds``               layout
``sopot_tse.v``                 netlist without supply pins or physical cells
``sopot_tse_pg.v``              netlist with supply pins and physical cells, for LVS
``sopot_tse.sdc``               functional constraints of the block
``sopot_tse_ss.spef``           extracted parasitics, SS
``sopot_tse_ff.spef``           extracted parasitics, FF
=============================== ===================================================

Each timing model is written in a session of its own with only that
corner's libraries, and without the port drivers of the block's constraints,
so the chip's own drivers are not counted twice. There is no TT model. The
extraction rules of the kit hold one process corner, so both SPEF files carry
the same RC. A session with both corners loaded would give the FF model the
SS clock latency and hide hold misses in the chip, so the view check holds
every FF clock-to-output value to at most 0.75 of the SS value at the same
load. In the committed views of 1.0 and of 1.1 they are 0.50 to 0.64. The
models list ``VDD`` and ``VSS`` as inputs with no arcs and
no capacitance. Every LEF and Liberty file begins with a comment that names
the make target that wrote it, and two builds from one database give equal
files. The LEF and both Liberty files are also kept in the repository, in
the ``views`` folder.

Outline and pins
----------------

The die is a rectangle with its origin at the lower left corner. The core
sits inside it with a margin of 2.16 um on every side. Four of the five
SRAMs stand in one row on the south edge of the core, and ``u_qpcfg_sram``
is stacked on ``u_esn_sram`` at the east end of the row.

================================ ====================== =======
Item                             Size                   Run
================================ ====================== =======
die                              212.004 x 170.640 um   T8
die area                         36,176.4 um2           T8
core                             207.684 x 166.320 um   T8
core area                        34,542 um2             T8
top of the SRAM row              90.24 um (stacked)     T8
================================ ====================== =======

Every signal pin is a 0.024 um wide shape that reaches 0.084 um into the
die from its edge. Pins along one edge are at least 0.096 um apart (two
routing tracks). Payload and egress pins stand above the SRAM row.

======= ======================================= ===== ===== ============================
Edge    Ports                                   Pins  Layer Span along the edge (T8)
======= ======================================= ===== ===== ============================
north   ``req_*``                               514   M5    x 1.980 to 208.668 um
west    ``pay_*``                               147   M4    y 99.900 to 166.476 um
east    ``egr_*``                               147   M4    y 127.644 to 166.524 um
south   ``apb_*``, ``clk``, ``pclk``,           103   M5    x 19.932 to 168.924 um
        ``rst_n``, ``presetn``, ``scan_*``,
        ``test_mode``
======= ======================================= ===== ===== ============================

The abstract obstructs M1 to M9 over the whole outline, so the chip's
router may not cross the block and reaches each pin from outside the die,
on the pin's own layer. Inside the die the block keeps these distances from
its edge, measured to the edge of the metal with vias included (T8):

====================================== ==============
Shape                                  Nearest edge
====================================== ==============
standard cells and SRAMs               2.16 um
supply straps, M1 to M9                1.84 um
signal wires that do not reach a pin   0.12 um
wires to the pins (M2 to M5)           0 um
====================================== ==============

The nearest supply shapes are the last ``VSS`` strap on M9 and the east
ends of the ``VSS`` straps on M8, 1.84 um from the east edge, and every other
strap keeps at least 2.14 um. In T8 the router also took 82 signal nets into
the margin below the core along the south edge, between x = 17.9 and
144.6 um, and the nearest of them comes within 0.12 um of that edge. All
these shapes stay inside the die and under the abstract's obstruction.

The block therefore needs no halo beyond its die, and a neighbour may abut
an edge as far as the block's own shapes are concerned. Along the pin spans of
the table above, though, the abutting block must leave a routing channel
wide enough for the wires to the pins. The west edge below 99.9 um and the
east edge below 127.6 um carry no pins.

Clocks
------

================ ======== ========================= ======================================
Pin              Period   Position (T8)             Domain
================ ======== ========================= ======================================
``clk``          941 ps   south edge, x 104.988 um  everything but the APB slave
``pclk``         5 ns     south edge, x 107.004 um  APB slave and its half of the crossings
================ ======== ========================= ======================================

The two clocks are asynchronous, and every crossing between them is inside
the block. The block was timed with a BUFx4 driving each clock pin, a BUFx2
driving every other input and 5 fF on every output.

The core clock tree must reach every flop and SRAM within 350 ps of
insertion delay, the same cap as the DMA and port-scheduler blocks, so the
budgets hold across the boundary without extra skew margin. The own check
of insertion delay measures the tree from the ``clk`` pin to every flop and SRAM clock pin,
without the OCV derate, on the extracted wires of the last routing stage.
That is normally the ECO, and T9's ECO changed no wire, so the check read
the detailed route's wires. On T9's final database it reads (ps):

======== ============= ====== ====== ============= ====== ====== ========
Corner   Flops min     mean   max    SRAMs min     mean   max    Spread
======== ============= ====== ====== ============= ====== ====== ========
SS       238.7         268.2  292.9  250.7         259.5  268.9  54.2
TT       181.2         206.9  227.5  190.4         197.8  207.1  46.3
FF       149.4         173.5  193.4  157.2         164.0  173.7  43.9
======== ============= ====== ====== ============= ====== ====== ========

The SRAM columns are estimates, because the macros' only Liberty view is
typical and sets their clock pin load at every corner. The check does not
cover ``pclk``. The timing models carry both trees as clock tree paths of
their clock pins, with these ranges in T8:

======== ================== ==================
Corner   ``clk`` (ps)       ``pclk`` (ps)
======== ================== ==================
SS       210.7 to 291.5     85.7 to 124.8
FF       135.1 to 197.2     53.0 to 88.2
======== ================== ==================

Port budgets
~~~~~~~~~~~~

The neighbours exchange data with the block flop to flop. Each interface has
a budget outside the block, which applies to its inputs and its outputs
alike:

============ ============== ============= ================
Interface    Ports          Clock         Budget outside
============ ============== ============= ================
requests     ``req_*``      ``clk``       380 ps
payload      ``pay_*``      ``clk``       420 ps
egress       ``egr_*``      ``clk``       500 ps
APB          ``apb_*``      ``pclk``      2.5 ns
============ ============== ============= ================

The scan ends have budgets of their own, given under Test below.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The block's constraints give every input and output
delay against the clock pin of the one register whose arrival lies nearest
the mean of all registers of that clock at every corner, and sign-off times
the ports the same way with the same budgets. For an input, the
neighbour's launch (its own clock arrival, clock-to-output and wire) must end
within the budget after the clock reaches that register. For an output, the
wire and the neighbour's setup must fit in the budget. A chip tree that
brings the neighbour's clock to its flops at the block's mean arrival, which
was 268.2 ps after the ``clk`` pin at SS in T8, leaves the neighbour the
whole budget.

Interface timing
----------------

The timing models give each synchronous port a setup and a hold arc, or a
clock-to-output arc, to its clock pin. Every arc is counted at the block's
clock pin, so the insertion delay is inside it. A setup of -13.9 ps means
that the data may reach the pin 13.9 ps after the edge reaches ``clk``. The
table gives the worst arc of each interface in ps, which is the largest setup
and hold over its inputs and the longest and shortest clock-to-output over
its outputs at a load of 5 fF. The models are those that ``make views``
wrote from T9's final database. They differ from T8's in one table value
of one arc, the hold of ``scan_in[3]``, by 0.007 ps at SS and 0.005 ps at
FF.

============ ======== ======= ======= =================== ===================
Interface    Corner   Setup   Hold    Clock-to-output max Clock-to-output min
============ ======== ======= ======= =================== ===================
requests     SS       41.8    176.1   536.9               532.3
payload      SS       -13.9   163.3   683.6               679.9
egress       SS       59.9    137.8   619.4               445.3
APB          SS       633.7   29.9    355.4               267.4
requests     FF       -25.1   121.1   321.3               318.8
payload      FF       -41.6   119.9   434.5               429.3
egress       FF       -4.9    112.2   365.0               267.6
APB          FF       331.9   35.4    191.7               155.8
============ ======== ======= ======= =================== ===================

Requests and payload have one output each (``req_ready``, ``pay_tready``)
and egress has one input (``egr_tready``). ``pay_tkeep`` and the reserved
request bits (``req_data[15:10]``, ``[223:220]`` and ``[511:488]``) have no
arcs, because nothing inside reads them.

Power
-----

The block's supply pins are the straps of its top two metals. Each strap is
1.6 um wide, and the straps of one rail are 10.8 um apart (T8):

======= ====== ===== =========== ====== ==========================
Pin     Use    Layer Direction   Straps Centres
======= ====== ===== =========== ====== ==========================
``VDD`` power  M9    vertical    19     x = 7.36 + 10.8 k um
``VDD`` power  M8    horizontal  15     y = 7.36 + 10.8 k um
``VSS`` ground M9    vertical    20     x = 4.16 + 10.8 k um
``VSS`` ground M8    horizontal  16     y = 4.16 + 10.8 k um
======= ====== ===== =========== ====== ==========================

The M9 straps run from y = 2.151 to 168.489 um. The M8 straps start at
x = 2.16 um and end at 209.844 um for ``VDD`` and at 210.16 um for ``VSS``,
because the last ``VSS`` strap on M9 (x = 209.36 um) reaches 0.316 um past
the core.

The IR-drop figure assumes that the chip feeds the block from a grid above
it whose straps run 43.2 um apart in both directions, with a via stack down
to the block's M9 strap of the same rail wherever two of them cross. That
gives 20 feed points per rail, each on a crossing of the block's M8 and M9
straps of that rail (every fourth strap in each direction), with the VSS
points between the VDD points. The drop below holds only for a chip grid
that reaches the block at these points or more.

====== ===== ==================================== ==============================
Rail   Layer x (um)                               y (um)
====== ===== ==================================== ==============================
VDD    M9    7.36, 50.56, 93.76, 136.96, 180.16   28.96, 72.16, 115.36, 158.56
VSS    M9    25.76, 68.96, 112.16, 155.36, 198.56 25.76, 68.96, 112.16, 155.36
====== ===== ==================================== ==============================

The static drop allowed inside the block is 3% per rail, from those feed
points to the cells, and the chip's own grid drop adds to it. The drop and
the power are estimates, because the SRAMs count at the specification's
figures (3.0 mW for a 256x128 macro and 1.8 mW for a 256x64 macro). Note
that sign-off adds these figures to the power that the SRAM Liberty views
already give (about 3.0 mW per macro at the workload's activity), so its
power and its IR analysis draw 6.0 mW from each 256x128 macro and 4.8 mW
from each 256x64 macro.

============================= ================================================ ========
Figure                        Value                                            Run
============================= ================================================ ========
power, workload activity      71.85 mW                                         SR3
static drop, VDD              1.93% (13.5 mV at ``clkbuf_sram_u_key_lo_sram``) T8 route
static drop, VSS              1.78% (12.5 mV at ``clkbuf_sram_u_key_lo_sram``) T8 route
============================= ================================================ ========

The drop figures come from the sign-off ``ir`` check run alone on T8's routed
database. Both rails peak at the clock buffer of the ``u_key_lo_sram`` macro,
at (55.8, 86.1 um) on VDD and (55.8, 85.9 um) on VSS, where the channel
beside that SRAM opens.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are independent and active low. Both
are asserted asynchronously and released through the block's own
synchronizers, so they need not be synchronous to either clock. Each must
be held low for at least 40 ns and for eight cycles of each clock, while
both clocks run, and neither clock may run faster than its rated frequency.
While the core is in reset, ``req_ready``, ``pay_tready`` and ``egr_tvalid``
are low, and ``apb_pready`` is low while the APB side is. ``req_ready`` rises
within eight ``clk`` cycles of ``rst_n`` rising, ``pay_tready`` rises once
the first packet's headers have been sent, and the APB slave answers within
eight ``pclk`` cycles of ``presetn`` rising.

=================== ==============================================================
Reset               Effect
=================== ==============================================================
``rst_n``           Drops every message and packet in flight. A packet that was
                    partly sent ends without ``egr_tlast``. Clears the core's
                    error bits. A command in flight (see below) is abandoned
                    and sets ``ERROR.ABORTED``. The queue-pair tables keep their rows and
                    sequence numbers.
``presetn``         Resets the APB slave's own state (``ERROR.ABORTED``, the
                    command request and the read data). Staging registers keep
                    their values, a command in flight is carried out whole or not
                    at all, and traffic goes on untouched.
both                Both of the above. The tables keep their rows.
=================== ==============================================================

After a core reset the port scheduler must discard the partial packet, or
be reset with the core. The DMA engine must restart its payload stream at a
message boundary, because the first beat after the reset belongs to the
first message taken after it. The full rules are in *Sopot-TSE interface*,
section Resets.

A commit is in flight only until the core's acknowledge reaches the APB
side. A core reset in the first three ``pclk`` cycles after the ``COMMAND``
write (at the rated clocks) may set ``ERROR.ABORTED`` even though the row was written, because the
core writes the row as it raises the acknowledge. A core reset that falls
later, while ``STATUS.BUSY`` is still set, leaves ``ABORTED`` clear, and the
new row is in the tables. Driver software that reads ``BUSY`` and
``ABORTED`` clear after a core reset can therefore take the commit as done,
unless an APB reset came after the core reset. With ``ABORTED`` set, and
after an APB reset for every commit not seen to end with ``ABORTED`` clear,
it commits the row again before traffic on that queue pair resumes.

Egress stream
-------------

A packet's bytes are not packed. The port scheduler must drop null bytes
(``egr_tkeep`` low) before it puts the packet on the wire. The data of a
null byte is zero, and null bytes appear in exactly three beats:

================================ ======================================== ====================
Beat                             ``egr_tkeep``                            Null bytes
================================ ======================================== ====================
last header beat                 0x0FFF                                   top four
last ciphertext beat, when       low ``ceil((Lp mod 16) / 4) * 4`` bits   rest of the beat
``Lp`` is not a multiple of 16   set
ICRC beat (``egr_tlast``)        0x000F                                   top twelve
================================ ======================================== ====================

The header beats carry 60 or 76 bytes, so the last one is 12 bytes past a
beat boundary. ``Lp`` is the packet's payload length. The IPv6 payload length
and the UDP length in each header count the pad, the tag and the ICRC but
no null byte.

Payload stream
--------------

The DMA engine sends each message's payload in request order, 16 bytes a
beat, with ``pay_tlast`` on the last beat and no beats for a zero-length
message. ``pay_tkeep`` is ignored. ``pay_tready`` may drop for a cycle or
more between beats, because the block takes a packet's first beat only after
that packet's headers have left, so that every payload byte leaves egress
within five cycles.

The block trusts the request's length. A stream that ends early or late is
resynchronized at the next ``pay_tlast``:

==================================== ========================================== ========================
Stream                               Block                                      Flag
==================================== ========================================== ========================
``pay_tlast`` before the last beat   ends the message, takes the missing bytes  ``ERROR.EARLY_TLAST``
                                     as zero plaintext and sends them encrypted
no ``pay_tlast`` on the last beat    drops every beat up to and including the   ``ERROR.LATE_TLAST``
                                     next ``pay_tlast``
==================================== ========================================== ========================

In both cases the next message starts with the beat after that
``pay_tlast``. A message sent this way carries a valid tag and ICRC over the
wrong payload, so the receiver cannot tell, and software learns of it only
from ``ERROR``. A missing ``pay_tlast`` also drops the beats of the message
that follows, so the DMA engine must mark the last beat of every message.

Loading the tables
------------------

Software loads a queue pair's row by writing the staging registers and one
``COMMAND.COMMIT``, then polls ``STATUS.BUSY``. A rekey during traffic is one
commit of the whole row (mask 0x1F) with a fresh ESN and salt. Software must
never commit a key with an ESN that was already used under it, because the
block derives each nonce from the salt and the ESN alone.

Release 1.1
-----------

Release 1.1 adds the acknowledge-request interval (``QPCFG.ACK_INTERVAL``,
see *Sopot-TSE interface*, sections "Packet format" and "Releases"). It is an
ECO on the 1.0 database, so the block keeps its outline, pins, SRAMs, grid
and clock tree, and a chip built against the 1.0 LEF takes 1.1 without a
change to its floorplan. Its views are in ``views/sopot_tse_ack`` and are
written by ``make ack-views`` into ``build/sopot_tse_ack/views``.
The 1.1 figures below come from run T11 and its sign-off run SR7. The
closing run T12 at ``568f403`` rebuilt the 1.0 database and then the ECO from
an empty build folder, and its 1.1 database and views are T11's bit for bit,
so T12's sign-off run SR9 and the release run SR9r stand behind these
figures too.

=============================== ===============================================================
Item                            Change from 1.0
=============================== ===============================================================
ports                           none: the same names, directions, pin shapes, layers and
                                order, which the 1.1 sign-off run compares with 1.0's
register map                    ``QPCFG`` bits 28:27 are ``ACK_INTERVAL``, read back as
                                written. ``ID`` is unchanged (0x54534501), and a driver tells
                                the releases apart by writing 3 to the field and reading it
                                back. With the field at 0 the block sends exactly what 1.0
                                sends
Liberty                         the same 1,524 arcs on the same pins, with the values of the
                                1.1 database and its own extraction (table below)
clock tree                      seven new registers on existing leaf nets, and no new clock
                                cell
scan                            the same eight chains with seven more flops: chain 0 holds
                                1,576 (the two new ``pclk`` flops just ahead of its lockup
                                latch), the others 1,575
=============================== ===============================================================

The bits of the interval travel with the other fields of the queue pair's
row, and AckReq is worked out when each packet's PSN is formed, so no new
path reaches a port register. Software that never writes bits 28:27 sees the
1.0 block.

The table gives how far the worst arc of each interface moved from the 1.0
model to the 1.1 model, in ps, read at the 5.76 fF point of the output
tables. Only the APB arcs move by more than 1 ps, because the ECO's new read
and write logic sits on the APB registers and its wires pass beside them.
The largest single change is the hold of ``apb_pwrite`` at SS, from -69.2 to
-23.8 ps, and the largest on an output is ``apb_prdata[24]``, 44 ps later at
SS, both well inside the 2.5 ns APB budget.

============ ======== ======= ======= =================== ===================
Interface    Corner   Setup   Hold    Clock-to-output max Clock-to-output min
============ ======== ======= ======= =================== ===================
requests     SS       +0.1    +0.7    0.0                 0.0
payload      SS       +0.1    -0.1    0.0                 0.0
egress       SS       0.0     -0.1    0.0                 -0.1
APB          SS       +8.3    +0.5    +18.1               +0.4
requests     FF       0.0     +0.7    0.0                 0.0
payload      FF       +0.1    0.0     0.0                 0.0
egress       FF       0.0     -0.1    -0.1                -0.1
APB          FF       +9.3    +0.4    +9.4                +0.4
============ ======== ======= ======= =================== ===================

The ECO's views are written by the 1.0 view script, so their first line
names ``make views`` as the writer. The 1.1 LEF equals the 1.0 LEF.

Test
----

The block has full scan with eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. In T8 each chain holds 1,574 or 1,575 flops. Chain 0
starts on ``pclk`` flops and passes to ``clk`` flops through one lockup
latch, and every chain ends on ``clk`` flops.

=============== ============================== ======================================
Pin             Function                       Shift
=============== ============================== ======================================
``scan_en``     held low                       high
``test_mode``   held low                       high, through all of test
``clk``         core clock                     tester's scan clock, up to 100 MHz
``pclk``        APB clock                      the same scan clock, in phase with ``clk``
``scan_in``     timed, 470 ps outside          2 ns outside
``scan_out``    timed, 470 ps outside          2 ns outside
=============== ============================== ======================================

``test_mode`` makes each reset synchronizer pass its pin straight through,
so ``rst_n`` and ``presetn`` must stay still while the chains shift. The
chip's test controller must hold ``scan_en`` and ``test_mode`` low in
function.

Release 1.2
-----------

Release 1.2 is meant as a drop-in for 1.1: the same function and the same
abstract, implemented again for less power. Its outline, pins, pin order
and pin layers are 1.1's, taken from a DEF of 1.1's final database
(``views/sopot_tse_ack/sopot_tse_pins.def``) and placed before anything
else, and its SRAM places, power grid, straps and feed points come from the
same floorplan script as 1.0's and 1.1's. The sign-off configuration
``signoff/sopot_tse_lp.toml`` holds the ports, pins, pin order and outline
to that DEF in its ``[frozen]`` table. The chip therefore needs no change
to its floorplan, grid or neighbours.

Inside, 34 clock gates (ICGx2, LVT) stop the clock of 3,744 flops whose
registers load under a shared enable, each gate with a tree of its own, and
the scan chains are cut again so that the flops of each clock leaf follow
one another. Scan keeps eight chains of 1,575 or 1,576 flops with the
``pclk`` flops ahead of the lockup latch on chain 0, and every gate's test
input is ``scan_en``, so shift clocks every flop. Cells with setup slack to
spare are moved to slower threshold-voltage flavours after the detailed
route, which lowers the leakage.

The figures below are read from 1.2's committed views, written by run T17
from its final database (runs record, T17), and from that run's sign-off
figures.

The LEF is byte for byte 1.1's. The Liberty arcs move, worst per interface
at 5 fF in ps, as ``scripts/lib_arcs.py`` reads them (1.1 in brackets):

============ ======== ================ ================ ================ ================
Interface    Corner   Setup            Hold             Clock-to-output  Clock-to-output
                                                        max              min
============ ======== ================ ================ ================ ================
requests     SS       32.8 (41.9)      183.8 (176.8)    681.2 (537.0)    669.2 (532.4)
payload      SS       -6.6 (-13.8)     188.7 (163.2)    721.1 (683.6)    700.7 (679.9)
egress       SS       20.4 (59.9)      173.6 (137.7)    670.8 (619.4)    508.2 (445.3)
APB          SS       861.4 (642.0)    35.4 (30.4)      392.0 (373.5)    311.4 (267.8)
requests     FF       -42.7 (-25.1)    137.0 (121.8)    396.6 (321.3)    389.8 (318.8)
payload      FF       -51.1 (-41.5)    139.0 (119.9)    409.3 (434.5)    404.5 (429.3)
egress       FF       -33.3 (-4.9)     136.4 (112.1)    413.0 (365.0)    297.9 (267.5)
APB          FF       402.9 (341.2)    47.8 (35.8)      215.0 (201.1)    184.0 (156.2)
============ ======== ================ ================ ================ ================

Over all 1,716 arc figures at SS, clock-to-output moves by +70 ps on average
(-140 to +191), setup by -1 ps (-127 to +359) and hold by +7 ps (-97 to
+111). The clock pin's latest tree path at SS is 335.3 ps against 291.4
(earliest 222.4 against 210.6). Two causes were read on an earlier
database of 1.2 (T13p): the later clock tree under the gates, and the
leakage swaps, which move port-path cells with setup slack to spare to
slower flavours. The budgets of the interface section are unchanged and 1.2
is timed against them, so a top that was closed against the budgets should
need no change (a reading, not checked at a top); a top that was timed
against 1.1's Liberty must be timed again with 1.2's.

The power of T17's final database is 63.69 mW in the workload at TT,
against 1.1's 72.27, and its leakage at SS 100 C is 1.2651 mW against
1.1's 1.8875, 33.0% less (own check).
