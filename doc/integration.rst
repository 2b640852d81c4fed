Sopot-TSE integration notes
===========================

These notes are for the team that places Sopot-TSE in the NIC beside the DMA
engine, the port scheduler and the control processor. The ports and registers
themselves are specified in the interface document.

Neighbours
----------

The work requests come from the queue-pair scheduler on the north edge, the
payload from the DMA engine on the west edge, and the packets leave to the
port scheduler on the east edge. Every data port is registered inside the
block, and each ready or valid output comes straight from a flop. The
neighbours exchange data with the block flop to flop within these budgets,
counted from the mean clock arrival at the block's port registers:

============ ============== =================
Interface    Budget outside Clock
============ ============== =================
requests     380 ps         ``clk``
payload      420 ps         ``clk``
egress       500 ps         ``clk``
APB          2.5 ns         ``pclk``
============ ============== =================

The block's core clock tree must reach every flop and SRAM within 350 ps of
insertion delay, the same cap as the DMA and port-scheduler blocks, so that
the budgets hold across the boundary without extra skew margin. The tree is
not built yet, so this is a target and not a measured figure.

Egress stream
-------------

A packet's bytes are not packed. The port scheduler must drop null bytes
(``egr_tkeep`` low) before it puts the packet on the wire. They appear in
exactly three places:

- the last header beat, whose top four bytes are null (60 or 76 header bytes
  are 12 bytes past a beat boundary),
- the last ciphertext beat when the payload length is not a multiple of 16,
  after the ciphertext and its zero pad,
- the ICRC beat, whose top twelve bytes are null.

``egr_tlast`` marks the ICRC beat. The IPv6 payload length and UDP length in
each header count the pad, the tag and the ICRC but no null byte.

Payload stream
--------------

The DMA engine sends each message's payload in request order, 16 bytes a
beat, with ``pay_tlast`` on the last beat and no beats for a zero-length
message. The block trusts the request's length: a stream that ends early or
late is resynchronized at the next ``pay_tlast`` and flagged in ``ERROR``.
``pay_tready`` may drop for a cycle or more between beats, because the block
takes a packet's first beat only after that packet's headers have left, so
that every payload byte leaves egress within five cycles.

Resets
------

``rst_n`` and ``presetn`` are independent. A core reset drops the packets in
flight, and a packet that was partly sent ends without ``egr_tlast``, so the
port scheduler must be reset with the core or discard its partial packet.
The DMA engine must restart its payload stream at a message boundary after a
core reset. The queue-pair tables keep their rows through either reset, and
their sequence numbers keep their last written-back values. Each reset must be
held low for at least 40 ns with both clocks running.

Loading the tables
------------------

Software loads a queue pair's row by writing the staging registers and one
``COMMAND.COMMIT``, then polls ``STATUS.BUSY``. A rekey during traffic is one
commit of the whole row (mask 0x1F) with a fresh ESN and salt. Software must
never commit a key with an ESN that was already used under it, because the
block derives each nonce from the salt and the ESN alone.

Test
----

Scan shift runs both clock pins at 100 MHz with ``scan_en`` and ``test_mode``
high. The eight chains start on ``scan_in[7:0]`` and end on
``scan_out[7:0]``. The chip's test controller must hold ``scan_en`` and
``test_mode`` low in function.

Power
-----

The block's supply pins are the M8 and M9 straps of its mesh. The static
drop target of 3% per rail is for this level alone, so the chip's own grid
drop adds to it.
