T14: release 1.2 from a clean clone
===================================

T14 is ``make signoff THREADS=12`` in a clean clone of ``7945b97`` with an
empty build folder, started at 14:16 on this machine. It was run to write
the 1.2 views at one pinned thread count from an empty folder, so that the
committed views are the ones a closing run rebuilds. It could not be a
closing run itself, because no 1.2 views were committed, so its ``rebuilt``
check would fail. A few commits were pulled into the clone while it ran
(the scan-cut check, the picture script); none of them is an input of a
stage that had not yet run, except the own checks, which it did not reach.

Stages
------

========================= ======== ==============================================
Stage                     Ended    Note
========================= ======== ==============================================
synthesis                 14:19    ``1_synth.v`` bit for bit T13's
floorplan, scan           14:21,   bit for bit T13's (T13 ran them at 8 threads)
                          14:24
global placement, place   14:38,   bit for bit T13's (8 threads there)
                          14:44
clock tree, global route  14:53,   bit for bit T13's (12 threads in both)
                          15:07
detailed route            16:51    1 h 44 min, bit for bit T13's (0 markers)
ECO, placement part       17:02    67 swaps, 1 hold buffer, 8 slew buffers, one
                                   upsize; 18 nets changed
ECO route, attempt 1      17:56    stopped on DRT-1231 at the SI pin of
                                   ``u_segmenter.header_beats[44]``
ECO route, attempt 2      18:54    the 4 nets of that flop routed again; stopped
                                   on DRT-1231 at the SI pins of
                                   ``u_qp_tables.u_key_hi_sram.rdata[38]`` and
                                   ``u_ghash.ct_mem[6][100]``
ECO route, attempt 3      19:53    12 nets routed again; 0 markers (passes left
                                   485, 300, 275, 4 and 0); setup +11.8 ps at
                                   SS, hold -25.1 ps at FF (below)
leakage swaps             20:05    64,041 swaps, setup +14.8 to +15.8 ps at SS
fill                      20:07    failed: DPL-0033, ``output17537`` overlaps
                                   ``output17496`` (below)
========================= ======== ==============================================

So every 1.2 database up to the detailed route rebuilds bit for bit from an
empty folder at 12 threads, and T13's databases, built at 8 threads up to
placement, are the same: the thread count does not move those stages.

The ECO route
-------------

1.0's ECO route reroutes the changed nets in a fresh session per attempt
and, when the router stops on DRT-1231 (a pin without an access point),
routes that cell's nets again in the next attempt; the fourth attempt is a
full reroute. In T12, 1.0's ECO changed no net, and 1.1's first attempt,
seeded with the four nets of T11's stop, routed clean. On 1.2 each attempt
took about an hour at 12 threads and 31 GB, and its first optimization pass
left 426 and 454 markers for 18 changed nets (T12's 1.1 ECO route: 1,144 for
237 changed nets, then 121). Every pin named so far is the scan input (SI)
of an SDFHx1 flop, at 7.7, 1.4 and 8.7 um from the nearest of the 77 cells
that the ECO added, swapped or resized (read from the instance lists of the
routed and the ECO-placed databases; no existing cell moved). 1.2 is the
only release whose chains were cut again after the clock tree
(``flow/lp_scan_order.tcl``), which rewires those scan inputs after
placement. That is a lead, not a traced cause.

The 12 nets, in the order the attempts wrote them, are now in
``eco/lp_route_extra_nets.txt`` and seed 1.2's ECO route, so a later run's
first attempt is T14's third, as 1.1's ECO route is seeded with T11's stop.
The cause of the stops is not found.

Hold after the ECO
------------------

The ECO route's own reading of its database (``reports/8_eco_timing.txt``:
the ECO's SPEF, the function SDC with scan enable free, both corners) gives
setup +11.8 ps at SS and hold -25.1 ps at FF, on the scan link from
``u_req_intake.msg_esn[19]`` to ``u_qp_tables.u_esn_sram.rdata[26]``, a
flop-to-flop SI link with no cell between and 49 ps of clock skew at FF
(launch 141.9 ps, capture 191.1). The ECO's placement part, on the same
database with the route stage's SPEF, read the worst hold as -5.6 ps on
another SI link and repaired it to +4.0 ps, and the route stage read +1.4 ps.
Which reading sign-off agrees with is not yet known: the flow does not
repair hold after the ECO route, and the leakage swaps after it only slow
data cells, which can only add hold slack. If sign-off's shift mode sees
the same link, it fails ``slack`` on hold.

The fill stage's placement check
--------------------------------

The fill stage stopped on its placement check: ``output17537``, the output
buffer of ``egr_tdata[24]``, overlaps its neighbour ``output17496``. The
ECO's setup repair had sized it up from BUFx2 to BUFx3 (``RSZ-0051``, one
cell up) to mend the one setup miss on ``egr_tdata[24]``, and the ECO's
legalisation moved only the 9 cells it added, so the wider cell stayed on
top of its neighbour. The router then routed it with no marker. In 1.0 and
1.1 the ECO sized nothing up, which is why their runs never met this. So
``make signoff`` in T14 ended with make's error after the fill stage, and
no 1.2 views or sign-off run came out of it. 1.0's ``flow/eco.tcl`` is an
input of the 1.0 and 1.1 builds and stays as it is; the fix belongs in a
1.2 step of its own. Such a fix changes the ECO's placement, so the seeded
nets of ``eco/lp_route_extra_nets.txt`` must be derived again with it.

What this leaves
----------------

The 1.2 stages after the ECO route (threshold-voltage swaps, fill, views)
and every own check ran on a preview of T13's routed database without the
ECO (T13's record): they passed, with the leakage at SS 1.2774 mW against
the bar of 1.321. The sign-off command has not yet run on a final 1.2
database.
