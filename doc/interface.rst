Sopot-TSE interface
===================

Sopot-TSE takes SEND and RDMA WRITE work requests, cuts each message into
RoCEv2 packets, encrypts the payload with AES-256-GCM and sends every packet
with its headers, tag and ICRC. This page gives what is seen at the ports and
in the registers, fully enough to write a testbench from. The block is one
macro with two clocks, ``clk`` (core, 941 ps) and ``pclk`` (APB, 5 ns), which
are asynchronous to each other.

Ports
-----

============================ ===== ====== ==========================================
Port                         Dir   Clock  Use
============================ ===== ====== ==========================================
``clk``                      in    --     core clock
``rst_n``                    in    async  core reset, active low
``pclk``                     in    --     APB clock
``presetn``                  in    async  APB reset, active low
``req_valid``                in    clk    work request valid
``req_ready``                out   clk    work request ready
``req_data[511:0]``          in    clk    work request, packed as below
``pay_tvalid``               in    clk    payload AXI4-Stream valid
``pay_tready``               out   clk    payload ready
``pay_tdata[127:0]``         in    clk    payload bytes
``pay_tkeep[15:0]``          in    clk    ignored, the request length decides
``pay_tlast``                in    clk    last beat of a message's payload
``egr_tvalid``               out   clk    egress AXI4-Stream valid
``egr_tready``               in    clk    egress ready
``egr_tdata[127:0]``         out   clk    packet bytes
``egr_tkeep[15:0]``          out   clk    byte qualifiers, low bytes are null
``egr_tlast``                out   clk    last beat of a packet
``apb_psel``                 in    pclk   APB select
``apb_penable``              in    pclk   APB enable
``apb_pwrite``               in    pclk   APB write
``apb_paddr[11:0]``          in    pclk   APB byte address
``apb_pwdata[31:0]``         in    pclk   APB write data
``apb_prdata[31:0]``         out   pclk   APB read data
``apb_pready``               out   pclk   APB ready
``apb_pslverr``              out   pclk   APB error
``scan_en``                  in    --     scan shift enable, low in function
``test_mode``                in    --     high through all of test, low in function
``scan_in[7:0]``             in    --     scan chain inputs
``scan_out[7:0]``            out   --     scan chain outputs
============================ ===== ====== ==========================================

All data ports are registered at the boundary. Byte ``k`` of a stream beat is
``tdata[8k+7:8k]``, and byte 0 goes first on the wire. Multi-byte header fields
are sent most significant byte first, as the protocols define them.

Work requests
-------------

A request is taken when ``req_valid`` and ``req_ready`` are both high at a
rising edge of ``clk``. ``req_valid`` may fall before that, and the request is
then not taken. Reserved bits should be zero and are ignored.

=============== ===== ======================================================
Bits            Width Field
=============== ===== ======================================================
``[7:0]``       8     queue pair index, selects a row of the queue-pair tables
``[8]``         1     opcode: 0 SEND, 1 RDMA WRITE
``[9]``         1     solicited event, sent in the SE bit of a SEND's last packet
``[15:10]``     6     reserved
``[47:16]``     32    message length L in bytes
``[111:48]``    64    remote virtual address (RDMA WRITE)
``[143:112]``   32    R_Key (RDMA WRITE)
``[159:144]``   16    partition key (BTH P_Key)
``[175:160]``   16    UDP source port
``[191:176]``   16    UDP destination port
``[199:192]``   8     IPv6 traffic class
``[219:200]``   20    IPv6 flow label
``[223:220]``   4     reserved
``[231:224]``   8     IPv6 hop limit
``[359:232]``   128   IPv6 source address
``[487:360]``   128   IPv6 destination address
``[511:488]``   24    reserved
=============== ===== ======================================================

The block fills in the IPv6 version (6), payload length and next header (17),
the UDP length and a UDP checksum of zero, and the whole BTH and RETH.
SEND carries no RETH. For a send the address and R_Key fields are ignored.

Segmentation
------------

The message's queue pair row gives the path MTU. Its code selects 256 (1),
512 (2), 1,024 (3), 2,048 (4) or 4,096 (5) bytes. A reserved code (0, 6 or 7)
is used as 256 bytes and sets ``ERROR.MTU``. A message of length L becomes
``N = max(1, ceil(L / MTU))`` packets. Packet ``k`` carries message bytes
``k*MTU`` up to ``min((k+1)*MTU, L)``, so a zero-length message is one packet
with an empty payload.

The row's extended sequence number E (ESN) numbers the packets. Packet ``k``
has ESN ``E + k``, its PSN is ``(E + k) mod 2^24``, and the row holds
``E + N`` once the message has been looked up, both sums modulo 2^64.
Messages are sent in the order
of their requests, and the packets of a message in order.

============ ===================== =========================
Packets      SEND opcode           RDMA WRITE opcode
============ ===================== =========================
only (N = 1) 0x04 SEND Only        0x0A RDMA WRITE Only
first        0x00 SEND First       0x06 RDMA WRITE First
middle       0x01 SEND Middle      0x07 RDMA WRITE Middle
last         0x02 SEND Last        0x08 RDMA WRITE Last
============ ===================== =========================

Packet format
-------------

Each packet is an IPv6 header, a UDP header, a BTH, a RETH on the first or
only packet of an RDMA WRITE, the ciphertext, zero pad bytes, the 16-byte GCM
tag and the 4-byte ICRC. The headers are 60 bytes, or 76 with a RETH.

========== ====== =====================================================
Byte       Size   Content
========== ====== =====================================================
0          1      0x60 OR traffic class bits 7:4
1          1      traffic class bits 3:0, then flow label bits 19:16
2          2      flow label bits 15:0
4          2      payload length: 8 + 12 + 16 (RETH) + Lp + pad + 16 + 4
6          1      next header, 17
7          1      hop limit
8          16     source address
24         16     destination address
40         2      UDP source port
42         2      UDP destination port
44         2      UDP length, equal to the IPv6 payload length
46         2      UDP checksum, zero
48         1      BTH opcode
49         1      SE (bit 7), MigReq 0 (bit 6), PadCnt (bits 5:4), TVer 0
50         2      P_Key
52         1      resv8a, zero
53         3      destination queue pair, from the queue-pair row
56         1      AckReq (bit 7), see below
57         3      PSN
60         8      RETH virtual address, the request's address
68         4      RETH R_Key
72         4      RETH DMA length, the message length L
========== ====== =====================================================

``Lp`` is the packet's payload length and ``pad = (-Lp) mod 4``. SE is set
only on the last or only packet of a SEND whose request has bit 9 set.

AckReq is set on the last or only packet of every message. The row's
acknowledge interval code c (``QPCFG.ACK_INTERVAL``) sets it on more packets:
with c from 1 to 3, every packet whose 24-bit PSN has its low 2c bits all
ones also has AckReq, so the responder is asked for an acknowledgement every
4, 16 or 64 PSNs. The test is on the PSN itself, so it carries on across
messages and across the wrap at 2^24. Code 0 gives AckReq on the last or only
packet alone, which is the behaviour of release 1.0. For example, a 17-packet
message from PSN 0x000005 at code 1 has AckReq on PSNs 0x000007, 0x00000B,
0x00000F, 0x000013 and on its last packet, PSN 0x000015. AckReq is part of the
header as sent, so it is covered by the AAD and by the ICRC.

Encryption follows "Recommendation for Block Cipher Modes of Operation:
Galois/Counter Mode (GCM) and GMAC" with a 96-bit IV made of the row's 32-bit
salt followed by the packet's 64-bit ESN, both most significant byte first.
The plaintext is the packet's payload bytes (the pad is not encrypted and not
authenticated). The additional authenticated data is the header as sent, with
every variant field set to ones: the IPv6 traffic class, flow label and hop
limit, the UDP checksum and the BTH resv8a byte. A router that changes those
fields therefore leaves the tag valid. The tag is the full 16 bytes.

The ICRC follows the RoCEv2 annex of the InfiniBand Architecture
Specification. It is the CRC-32 of Ethernet (reflected polynomial 0xEDB88320,
initial value all ones, final inversion) over eight bytes of 0xFF, which stand
in for the InfiniBand LRH, followed by every packet byte before the ICRC with
the same variant fields set to ones. The 32-bit result is sent least
significant byte first, so it equals ``zlib.crc32`` of that byte string
written little-endian.

Egress framing
--------------

A packet leaves as beats of 16 bytes in this order, and ``egr_tlast`` is high
on its ICRC beat alone:

============= ============================== ==================================
Beats         ``egr_tkeep``                  Content
============= ============================== ==================================
4 or 5        0xFFFF, last one 0x0FFF        headers, 60 or 76 bytes
ceil(Lp/16)   0xFFFF, last one partial       ciphertext and pad
1             0xFFFF                         tag
1             0x000F                         ICRC
============= ============================== ==================================

The last header beat carries 12 bytes and four null bytes (``egr_tkeep`` low,
AXI4-Stream null bytes), because the ciphertext is kept on beat boundaries so
that no payload byte waits for the next payload beat. The last ciphertext beat
carries ``Lp mod 16`` bytes plus the pad when ``Lp`` is not a multiple of 16,
so its ``egr_tkeep`` has the low ``ceil((Lp mod 16) / 4) * 4`` bits set. A
packet with an empty payload has no ciphertext beats. Null bytes are only ever
in those two beats and in the ICRC beat. The downstream block must drop null
bytes, as AXI4-Stream allows. The data of a null byte is zero.

A payload beat leaves egress, as ciphertext, at most five ``clk`` cycles after
it was taken at ``pay_tdata`` while ``egr_tready`` stays high. To keep that
bound, the block takes the first payload beat of a packet only once that
packet's header beats have been sent.

Payload
-------

The payload of each message follows the work requests in order as
``ceil(L / 16)`` beats, 16 message bytes a beat, with ``pay_tlast`` on the last
one. A zero-length message has no beats. ``pay_tkeep`` is not used, and bytes
past L in the last beat are ignored.

The request length decides where a message ends. A ``pay_tlast`` before the
last expected beat ends the stream early, the missing bytes are taken as
zero plaintext (so they leave encrypted like any other payload byte) and
``ERROR.EARLY_TLAST`` is set. If the expected last beat has no
``pay_tlast``, the beats that follow up to and including the next
``pay_tlast`` are taken and dropped as they arrive, whether or not another
message follows, and ``ERROR.LATE_TLAST`` is set. In both cases the
next message starts with the beat after that ``pay_tlast``.

APB registers
-------------

The APB slave answers in the access phase with no wait state
(``apb_pready`` high). Registers are 32 bits at word addresses, and byte
strobes are not supported. An access to an unmapped or unaligned address, a write to a
read-only register, and any write to a staging register or ``COMMAND`` while
``STATUS.BUSY`` is set get ``apb_pslverr`` and change nothing. A ``COMMAND``
write with neither bit set does nothing, and gets ``apb_pslverr`` only while
``BUSY`` is set. With both bits set, the row is committed and the errors are
cleared in one handshake. Reserved register bits read as zero. The counts of
``pclk`` cycles in this section hold with ``clk`` at its rated frequency, and
a slower ``clk`` lengthens them.

======= ============ ====== ===================================================
Offset  Name         Access Content
======= ============ ====== ===================================================
0x000   ``ID``       RO     0x54534501
0x004   ``STATUS``   RO     bit 0 BUSY, bit 1 CORE_RESET (core in reset)
0x008   ``ERROR``    RW1C   sticky errors, below
0x010   ``ROW_QP``   RW     bits 7:0, the queue pair that a commit writes
0x014   ``ROW_MASK`` RW     bits 4:0, which tables a commit writes, below
0x018   ``COMMAND``  WO     bit 0 COMMIT, bit 1 CLEAR_ERRORS, reads as 0
0x020   ``KEY0-7``   WO     ``KEYi`` holds key bits ``32i+31:32i``, reads as 0
0x040   ``HKEY0-3``  WO     ``HKEYi`` holds hash subkey bits ``32i+31:32i``
0x050   ``ESN_LO``   RW     ESN bits 31:0
0x054   ``ESN_HI``   RW     ESN bits 63:32
0x058   ``SALT``     RW     the 32-bit salt of the IV
0x05C   ``QPCFG``    RW     bits 23:0 destination QP, bits 26:24 MTU code,
                            bits 28:27 ``ACK_INTERVAL``
======= ============ ====== ===================================================

The key is the 256-bit AES key read as one number, so its first byte is bit
255:248. The hash subkey is H = AES(K, 0) as one 128-bit number, first byte in
bits 127:120. Software computes H, since the block never encrypts the zero
block. Key and hash subkey staging registers read as zero, so that no key
leaves the block.

============ ================================================================
``ROW_MASK`` Table written by a commit
============ ================================================================
bit 0        key bits 127:0
bit 1        key bits 255:128
bit 2        hash subkey
bit 3        ESN
bit 4        salt, destination QP, MTU code and acknowledge interval
============ ================================================================

============ ==================== ===========================================
``ERROR``    Name                 Set when
============ ==================== ===========================================
bit 0        ``EARLY_TLAST``      ``pay_tlast`` came before the last beat
bit 1        ``LATE_TLAST``       the last beat came without ``pay_tlast``
bit 2        ``MTU``              a row with a reserved MTU code was used
bit 3        ``ABORTED``          a core reset met a command in flight
                                  (see the command handshake)
============ ==================== ===========================================

Bits 0 to 2 are kept in the core and reach ``ERROR`` through synchronizers.
Each appears at most four ``pclk`` cycles after the payload beat that raised
it, or, for ``MTU``, after the lookup, which comes before the message's first
header beat leaves. They are cleared by
``COMMAND.CLEAR_ERRORS``, not by writing ``ERROR``. Bit 3 is kept on the APB
side and cleared by writing 1 to it.

Loading a queue-pair row
~~~~~~~~~~~~~~~~~~~~~~~~

Software writes the staging registers (``ROW_QP``, ``ROW_MASK``, ``KEY0-7``,
``HKEY0-3``, ``ESN_LO``, ``ESN_HI``, ``SALT`` and ``QPCFG``), then writes 1 to
``COMMAND.COMMIT``. The core writes every table that the mask selects,
all at that queue pair's address and in one ``clk`` cycle, so a request sees
either the whole old row or the whole new one. ``STATUS.BUSY`` is set from the
``COMMAND`` write until the handshake below is idle again. While the core is
out of reset, ``BUSY`` falls at most ten ``pclk`` cycles after the ``COMMAND``
write, and ``ERROR`` shows the effect of ``CLEAR_ERRORS`` by then. Staging
registers are not reset, so software writes every field that the mask
selects before each commit. A rekey during
traffic is one commit with the mask 0x1F, with a fresh ESN and salt.

The row is read once, when a message is looked up, so a commit that changes
``ACK_INTERVAL`` applies from the next message looked up after it. The
messages already looked up keep the code they were read with.

Command handshake
~~~~~~~~~~~~~~~~~

A ``COMMAND`` written while the core is in reset sets ``ERROR.ABORTED``, and
one written in the first three ``pclk`` cycles after ``rst_n`` rises may set
it. With ``ABORTED`` set, the command was carried out whole or not at all.

``COMMAND`` raises a request level that crosses to the core through a
two-flop synchronizer. The core carries out the command once and raises an
acknowledge level, which crosses back. The APB side then drops its request,
the core drops its acknowledge, and ``STATUS.BUSY`` falls once both are low
on the APB side. The staging registers cannot change while ``BUSY`` is set,
so the core reads them as they stood at the ``COMMAND`` write. The core acts
only on a request that it has first seen low since its own reset, so a
request is never carried out twice.

A command is in flight from the ``COMMAND`` write until the core's
acknowledge reaches the APB side, and a core reset that meets a command in
flight sets ``ERROR.ABORTED``. The core writes the row in the cycle in which
it raises the acknowledge, and its reset clears the acknowledge, so a core
reset in the first three ``pclk`` cycles after the ``COMMAND`` write may set
``ABORTED`` whether or not the row was written. A later core reset while
``BUSY`` is set only ends the handshake: ``BUSY`` falls, ``ABORTED`` stays
clear and the row is written.

After a core reset, ``BUSY`` clear with ``ABORTED`` clear means that the row
was written, unless an APB reset followed it. With ``ABORTED`` set, the row
was either wholly written or not at all, and software writes it again before
traffic on that queue pair resumes. After an APB reset, software writes again
every row whose commit it did not see end with ``ABORTED`` clear.

Where requests meet
-------------------

=============================================== =============================================
Case                                            Outcome
=============================================== =============================================
two requests on one queue pair, back to back    the second waits for the first's ESN
                                                write-back, and its PSNs follow on
a commit and a lookup of the same queue pair    the lookup and its ESN write-back are one
                                                operation: the commit lands before the read
                                                (the message uses the new row) or after the
                                                write-back (the committed ESN replaces the
                                                written-back one)
a commit while a commit is in flight            refused with ``apb_pslverr``
``CLEAR_ERRORS`` and an error event together    the event wins, the bit stays set
two units writing one context entry             never on one field, by construction. A
                                                write is seen by every reader the next cycle
packet allocation and egress on one write port  egress goes first, allocation waits a cycle
=============================================== =============================================

Resets
------

Both resets are asserted asynchronously and released synchronously to their
own clock. Each must be held low for at least 40 ns and for eight cycles of
each clock, while both clocks run, which covers the two-flop reset
synchronizers, the clock gates' latches and the other domain's view of the
reset. Either clock may run slower than its rated frequency, but never
faster.

No port accepts a transfer while the
logic behind it is in reset: ``req_ready`` and ``pay_tready`` are low
whenever the core is in reset, and ``apb_pready`` is low whenever the APB side
is. ``egr_tvalid`` is low while the core is in reset.

============================ ============================================================
Reset                        Effect
============================ ============================================================
``rst_n`` alone              Drops every message and packet in flight, including a packet
                             partly sent on egress, which then ends without
                             ``egr_tlast``. Clears the core's error bits. The queue-pair
                             tables keep their rows and ESNs. A row's ESN counts every
                             message that was looked up before the reset, whether or
                             not it was sent. Lookups follow request order, so these
                             are the first messages taken. A command in flight is
                             abandoned, sets ``ERROR.ABORTED`` and clears ``BUSY``. The row
                             is then either wholly written or not at all. The payload
                             stream starts afresh: the first beat after the reset belongs
                             to the first message taken after it.
``presetn`` alone            Resets the APB slave's own state: ``ERROR.ABORTED``,
                             the request level and the read data. Staging registers keep
                             their values. A command in flight is carried out whole or not
                             at all, and ``BUSY`` stays set until the handshake is idle.
                             Traffic goes on untouched.
both                         Both of the above. The tables keep their rows.
============================ ============================================================

The first transfer on each port may come in the first cycle after its reset
is released, as seen through the synchronizer: ``req_ready`` rises within
eight ``clk`` cycles of ``rst_n`` rising, ``pay_tready`` rises once the first
packet's headers have been sent, and ``apb_pready`` answers a transfer within
eight ``pclk`` cycles of ``presetn`` rising. An APB transfer that ``presetn``
cuts, or whose setup phase comes before the second ``pclk`` edge after
``presetn`` rises, completes with ``apb_pslverr`` and changes nothing. With
both resets together and a command in flight,
``ERROR.ABORTED`` may read either value afterwards.

Releases
--------

Release 1.1 adds ``QPCFG.ACK_INTERVAL`` and nothing else. Its ports, its
other registers and its behaviour at code 0 are those of release 1.0. ``ID``
reads 0x54534501 in both, because a driver for 1.0 compares the whole word.
A driver tells the releases apart by writing 3 to ``ACK_INTERVAL`` and
reading ``QPCFG`` back: release 1.0 reads bits 28:27 as zero. Bits 31:29 of
``QPCFG`` are reserved in both.

Release 1.2 is release 1.1's RTL implemented again for less power, with the
same ports, registers and behaviour. Release 1.0 is signed off at commit
``fa1876b``, release 1.1 at commit ``568f403`` and release 1.2 at commit
``d3212fc``, each by its configuration's release run (the README names the
runs).

Test mode
---------

``test_mode`` is high through all of test and makes each reset synchronizer
pass its pin straight through. ``scan_en`` high shifts the eight scan chains
from ``scan_in`` to ``scan_out`` at up to 100 MHz on both clock pins. In
function both are held low.
