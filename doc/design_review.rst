Design review
=============

The table holds the faults found in the plan before design work began
(R1 to R12), in a second reading of it (S1 to S4), and by the reset sweeps
of the bench (S5). The plan of release 1.1 was read on its own, and its
faults (E1 to E5) are in the section "Release 1.1 review" below. Each row gives the case
that broke the plan, the fix that the plan and the specification now carry,
and the test or run that covers it. Bench runs are named by their plusargs,
as the design description lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A router lowers the hop limit of a 4,096-byte SEND from 64 to 63.
       With the IPv6 header authenticated as sent, the receiver's tag
       differs and every routed packet fails.
     - high
     - The AAD is the header with the ICRC's variant fields set to ones
       (traffic class, flow label, hop limit, UDP checksum, resv8a).
     - model test ``test_variant_fields``; bench ``+test=variant``
   * - R2
     - A 1,001-byte SEND went out with PadCnt 0 and the ICRC at a byte
       offset that is not a multiple of 4, which a receiver drops.
     - high
     - ``(-Lp) mod 4`` zero bytes follow the ciphertext, PadCnt gives
       their number, and they count in the IPv6 and UDP lengths and the
       ICRC but not in GCM.
     - model tests of L mod 4; bench ``+test=lengths``
   * - R3
     - Requests on QP 7, 9 and 7 in consecutive cycles. The third read the
       ESN before the first's write-back and reused PSNs and nonces.
     - high
     - The next lookup waits for the ESN write-back. There is no bypass.
     - bench ``+test=aba`` and its no-reuse assertion
   * - R4
     - The ICRC was computed without the eight bytes of ones that stand in
       for the LRH, and a model checked only against a plain CRC-32 agreed
       with the wrong RTL.
     - medium
     - The running ICRC starts from the state after those bytes, and the
       model computes it from the RoCEv2 definition.
     - model test ``test_icrc_definition``
   * - R5
     - With payload packed behind 60 or 76 header bytes, 12 bytes of every
       beat waited seven cycles for the next beat.
     - high
     - Ciphertext stays on beat boundaries. The last header beat has four
       null bytes and a partial last ciphertext beat leaves at once.
     - bench latency assertion in every run
   * - R6
     - A core reset with three blocks in the keystream FIFO. The FIFO's clock
       gate was closed, so its pointers survived the reset.
     - high
     - Every clock gate is open while its domain is in reset, and the
       minimum reset length covers the gate's latch.
     - bench ``+test=resets +reset=core`` and ``+reset=both``
   * - R7
     - A rekey by 16 single APB writes during traffic. A SEND in between used
       the old key with the new ESN and repeated a nonce.
     - high
     - Rows are staged on the APB side and committed whole, and the core
       writes all five tables at one address in one cycle.
     - bench ``+test=rekey``
   * - R8
     - A zero-length SEND gave zero packets, and a WRITE whose payload had an
       early ``pay_tlast`` shifted every later message by one beat.
     - high
     - A message is ``max(1, ceil(L / MTU))`` packets and its length decides
       where it ends. Early and late ``pay_tlast`` set sticky errors.
     - bench ``+test=tlast`` and ``+test=lengths``
   * - R9
     - ``rst_n`` falls just before an edge with ``req_valid`` and
       ``req_ready`` high. The ready flop resets synchronously and the
       request was taken and lost.
     - medium
     - Every ready output is ANDed with its domain's asynchronously asserted
       reset.
     - bench ``+test=resets`` with ``+reset=core``, ``apb`` and ``both`` (reset at every phase of a transfer)
   * - R10
     - The locked cell ceiling of 104,000 lets synthesis hold 156,000 cells.
     - medium
     - None. The ceiling stays, and the size is held by the sizing rule of
       R11 and reported as placed cells.
     - cell counts per unit in the runs table
   * - R11
     - Choosing the round units by the nearest cell count picked one unit,
       which carries half of a slice's share of the port.
     - high
     - ``ROUND_UNITS`` is 2 or 3, whichever places nearer 52,000 cells.
     - trial synthesis record in the runs folder; workload throughput
   * - R12
     - The flop allowance of 80 ps held only for SLVT flops.
     - medium
     - LVT is named first, so flops and clock buffers are LVT. The budget
       is 105 to 120 ps for the flop.
     - SLVT share and placed timing at SS in the runs folder; insertion
       delay at SS, TT and FF on the final database, in every
       ``make signoff`` (T10 in SR6, the closing run)
   * - S1
     - An RDMA WRITE needs a 32-bit R_Key in its RETH and nothing supplied
       one, so a responder would refuse every WRITE.
     - high
     - The request carries the R_Key. The block generates the IPv6 payload
       length and next header, the UDP length and checksum, which frees the
       bits.
     - model segmentation tests; bench ``+test=lengths`` (WRITE packets)
   * - S2
     - A commit of a new row for QP 5 lands between a lookup's ESN read and
       its write-back, which then replaces the committed ESN 0 with 103.
     - high
     - The lookup and its write-back are one operation, and a commit waits
       until it is done.
     - bench ``+test=rekey``
   * - S3
     - An APB reset alone clears a toggle request, which the core then sees
       as a new command and replays the last commit.
     - high
     - The command crossing is a level handshake. The core acts only on a
       request that it has seen low since its reset, and reset drives the
       request to its idle level.
     - bench ``+test=resets +reset=command`` (APB reset in each cycle of a command)
   * - S4
     - Packet B's first payload beat is taken right after A's last, while
       egress still owes A's tag and ICRC and B's headers, so B's ciphertext
       leaves about 14 cycles later.
     - high
     - The first payload beat of a packet is taken only once its header
       beats have been sent. The keystream FIFO covers the wait.
     - bench latency assertion; workload throughput
   * - S5
     - A core reset falls in a commit after the core's acknowledge has
       crossed back but while ``STATUS.BUSY`` is still set. The row has landed, and ``ERROR.ABORTED`` stays clear.
       The specification said that a core reset sets ``ABORTED`` when it
       meets a command in flight, and did not say whether the command is
       still in flight at that point.
     - medium
     - The specification now says that a command is in flight until the
       core's acknowledge reaches the APB side, which is what the RTL
       does. After a core reset, a clear ``ABORTED`` then always means
       that the row was written. Setting ``ABORTED`` whenever ``BUSY`` is
       set would report written rows as aborted, and a second commit of
       such a row after traffic resumed would rewind its ESN. The RTL is
       unchanged.
     - ``+test=resets +reset=core`` (commit sweep: a clear ``ABORTED``
       needs the new row, a set one needs a reset while ``BUSY`` was
       set). ``make abort-while-busy`` runs the same sweep under the
       reading that was not taken and fails on the RTL for resets after
       the acknowledge has crossed back, as expected; it is not an own
       check

Release 1.1 review
------------------

The release 1.1 plan (the acknowledge-request interval, made as an ECO on
the 1.0 database) was read once more against the requirements, the 1.0
interface and the 1.0 plan. The function held in every case worked through
it (PSN wrap, one-packet and zero-length messages, a commit or a rekey in
traffic, each reset alone). The faults were in the ECO and in compatibility.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Size goals taken from the patch's synthesis alone count no scan
       hookup, no clock sinks and no repair. At least seven new flops each
       reroute a 1.0 scan net and lengthen a leaf clock net, so the ECO
       would fail its own goals, which could not then be relaxed.
     - medium
     - The goals are set before the first detailed route from the cones,
       the scan and clock hookup and a repair allowance, derived in the
       plan (section "Size of the ECO"), and no 1.0 cell may move.
     - ``[[goal]]`` and ``[frozen]`` placement in the 1.1 sign-off run
   * - E2
     - The interval bits cross from the SRAM row on the south edge to
       intake on the north edge as one unbuffered net, and each new scan
       hop is a short flop-to-flop path, which needed threshold-voltage
       swaps for hold in 1.0.
     - medium
     - The ECO repairs slew, setup and hold on the new nets with every 1.0
       cell locked and dont_touch, and the two pclk staging flops go on
       chain 0 ahead of its lockup latch.
     - setup, hold and slew in the 1.1 sign-off run; scan shift simulation
       of the 1.1 netlist
   * - E3
     - The final 1.0 database has filler in every free site, so no new cell
       fits without removing filler, which the frozen placement check then
       counts as moved.
     - medium
     - The ECO starts from the routed, repaired database before fill
       (``8_eco``) and fills again, and ``[frozen]`` compares against that
       database.
     - ``[frozen]`` placement in the 1.1 sign-off run
   * - E4
     - The 1.0 specification gives ``ID`` as one value, so a 1.0 driver that
       compares the whole word would refuse a 1.1 block that behaves as 1.0
       at code 0.
     - medium
     - ``ID`` stays 0x54534501. A driver finds the field by writing 3 to
       ``ACK_INTERVAL`` and reading ``QPCFG`` back, since 1.0 reads those
       bits as zero.
     - bench ``+test=ack`` (``ID`` and ``QPCFG`` read back)
   * - E5
     - With the specification change only inside the patch, the tree
       handed over beside the 1.1 views would describe 1.0 alone.
     - low
     - The interface specification in the tree describes 1.1 and names the
       1.0 behaviour (section "Releases"), and the patch holds the RTL,
       model, bench and vectors.
     - *Sopot-TSE interface*; the README's release section

The field itself is covered by the patched bench's run ``+test=ack``: each
code on messages of 1, 3, 4, 17 and 70 packets and a zero-length one, PSNs
that wrap at 2^24 inside a message, a commit that changes the code during
traffic on the same queue pair and on another, a core reset in mid-traffic
with codes set, and ``QPCFG`` and ``ID`` read back. To stay within twelve
runs, the patched bench runs the ``tlast`` cases inside its ``contexts`` run.

The 1.1 sign-off run that covers E1 to E3 and the patched bench's runs is
SR9, in the closing run T12 at ``568f403`` (one ``make signoff`` from an
empty build folder), and the release run SR9r on the same database passed
with them.

Release 1.2 review
------------------

The release 1.2 plan (power recovery, a new implementation of the 1.1 RTL
in the same abstract) was read against the requirements, the 1.1 build and
its records, and the kit's Liberty. The abstract, function and limits that
1.2 keeps held in every case read. The faults were in where clock gates may
go, in how the power goal was set, and in keeping the earlier builds intact.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A synthesis gate on registers that are already behind an RTL gate
       (round units, GHASH, keystream and tag FIFOs) adds 43 to 83 ps at
       SS on top of 1.1's latest sink at 292.9 ps, so sinks land near 335
       to 375 ps against the 350 ps cap, and such a gate sees the clock
       levels before its flops.
     - high
     - Only registers on a unit's own free clock are gated. The plan
       copied each gate by location to drive one leaf cluster of at most 20
       flops; T13 tried that (trials A to C in its record) and it missed
       the cap by up to 65 ps, so as built each of the 34 synthesis gates
       stays whole and gets a clock tree of its own under it (trial D,
       262 to 341 ps at SS at the clock-tree stage). Where a gate's flops
       lie in groups far apart, its tree's leaves landed between them (T15:
       180 clock pins over the 60 ps slew bar at TT), so the stage deals
       each gated tree's flops out again to its nearest leaf.
     - T13's clock-tree trials; the insertion-delay own check at SS, TT
       and FF and the clocks check (clock-pin slew) of the 1.2 sign-off
       run
   * - P2
     - A goal of 65.0 mW fixed ahead of the breakdown needs 7.27 mW from
       clock gating alone, because leakage at TT is under 1 mW and the hold
       buffers switch little.
     - medium
     - The breakdown of 1.1 comes first and the goal is derived from the
       gated groups' clock power and idle fractions in the workload (66.0
       mW, the plan's section "Power goal"). Threshold-voltage swaps count
       only toward the leakage at SS.
     - the breakdown record; ``power_mw`` goal in the 1.2 sign-off run;
       the own SS leakage check
   * - P3
     - The skid buffers load each entry under one registered enable, so
       they pass the slack rule, but a late gated branch next to their free
       valid and ready flops breaks the port skew the clocks check holds
       and needs hold buffers at FF on every request input.
     - medium
     - The request skid, the payload boundary register, the egress skid
       and the APB unit keep the free clock.
     - clocks and slack in the 1.2 sign-off run; the hold-buffer count in
       its record
   * - P4
     - Downsizing a routed cell makes it narrower, which moves its pins and
       needs legalisation and a reroute, 35 to 42 minutes an attempt in
       1.1.
     - medium
     - After the detailed route only threshold-voltage swaps, which keep
       the footprint and the pins, are made for power. Timing repair sizes
       cells up to global route, and the routed ECO only where a miss
       outlasts its swaps, as in 1.0. Downsizing for power at the
       clock-tree stage (``repair_timing -recover_power``) did not finish
       in T13 and is not in the flow.
     - placement and routing checks of the 1.2 sign-off run
   * - P5
     - The 1.1 tree copied whole folders and every 1.0 stage hashes the
       common setup, so new 1.2 files or a changed setup would rebuild 1.0
       and 1.1 and could move their databases.
     - medium
     - 1.2's settings are in ``flow/lp_setup.tcl``, its stage scripts have
       names of their own, and 1.1's tree is copied from the fixed list
       ``eco/ack_tree.files``, which holds the files of 1.1's closing run.
     - the diff against ``568f403`` in the 1.2 record

Reset cases
-----------

The requirements ask for each reset to be tested in the cases below. Each
maps to a bench run, named by its plusargs. Every reset in the bench is held
for exactly the minimum length of 40 ns, and sign-off's gate-level check
repeats every run on the synthesized and the final netlist from three random
start states and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Run
     - What is checked
   * - core reset alone, in mid-traffic
     - ``+test=resets +reset=core``
     - the reset falls between ``clk`` edges with the FIFOs partly full and
       a beat waiting on egress. ``egr_tvalid`` drops with ``rst_n``, and
       the first packet after the reset is checked against the model
   * - APB reset alone, in mid-traffic
     - ``+test=resets +reset=apb``
     - staging registers and the core's error bits survive, and traffic
       goes on untouched
   * - both resets together
     - ``+test=resets +reset=both``
     - requests, payload and an APB read wait through both resets, then
       traffic and the tables resume
   * - an access in the first cycle after each reset ends
     - ``+reset=core``, ``+reset=both``, ``+reset=command``
     - a request offered all through the reset is taken once ``req_ready``
       rises, within eight ``clk`` cycles. The first STATUS read after an
       APB reset gets no ``apb_pslverr``, and ``apb_pready`` answers within
       eight ``pclk`` cycles
   * - a reset at every phase of a transfer on each port
     - ``+reset=core`` (eight phases of a ``clk`` cycle with a request
       waiting), ``+reset=apb`` (eight phases across the setup and access
       phases of a read)
     - no port takes a transfer at the first edge of its reset
   * - the APB reset in each cycle of a transfer between the clocks
     - ``+test=resets +reset=command``
     - the APB reset falls in each ``pclk`` cycle of a commit's handshake.
       The commit lands whole or not at all and is never replayed
   * - the core reset in each cycle of a transfer between the clocks
     - ``+test=resets +reset=core`` (commit sweep)
     - the core reset falls in every ``clk`` cycle from 4 before the
       ``COMMIT`` write to 4 after the longest span measured (42 to 43
       cycles). The row is the whole old one or the whole new one, a lost
       commit sets ``ABORTED``, a commit that ended before the reset keeps
       ``ABORTED`` clear, and the row never lands after ``BUSY`` clears
   * - both resets in each cycle of a transfer between the clocks
     - ``+test=resets +reset=both`` (commit sweep)
     - both resets fall together in every ``pclk`` cycle from 2 before the
       ``COMMIT`` write to 2 after its span (9 cycles). A ``COMMIT`` whose
       setup phase fell inside the APB reset is refused, and the row is
       whole
   * - from a random start state
     - every run above, in sign-off's gate-level check
     - three random starts and all ones, on both netlists. The four-state
       simulation (``make reset-x``) also starts every flop unknown and
       checks that no control output is unknown after reset

The core-reset sweep found one case that the specification left open
(S5 above). The specification now settles it, and the sweep checks the
settled reading.
