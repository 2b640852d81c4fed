T3: placement after the RTL path cuts
=====================================

The whole flow from a clean checkout of commit ``0faec6e`` through detailed
placement (``make place THREADS=6``), in 24 minutes: synthesis 3, floorplan 2,
scan 2, global placement 14 and placement 6. It is the placed trial netlist.

T1 had shown four families of paths 685 to 913 ps short, each a handshake
crossing units combinationally into the load enable of a wide register. The
RTL changes between T1 and T3 registered the segmenter's descriptors, rebuilt
the east boundary so that ``egr_tready`` reaches only a few flops, took the
wide load enables in the keystream scheduler and the FIFOs from registered
state, split the intake's ESN write-back and skid over more cycles,
replicated the round unit's select flops, and gave the port readies and
valids a copy of the core reset of their own.

============================ =============== ==============
Figure at SS, ideal clocks   T1              T3
============================ =============== ==============
after ``repair_design``      -912.6 ps       -353.0 ps
failing endpoints then       4,847           459
after detailed placement     not run         -0.3 ps
TNS after placement          not run         -0.0003 ns
============================ =============== ==============

``repair_timing`` resized 389 cells and added 81 buffers to go from -353.0 to
+0.3 ps, and detailed placement left -0.3 ps, well within the 5% (-47 ps)
that the plan asks for before the clock tree. The worst path is the AES round
(``issue_state_q`` through S-box 4 to ``done_block``). The GHASH step into the
context file's GHASH bank has +9.7 ps, and 350 ps of it is a chain of twelve
buffers that ``repair_design`` strung on the digit select's fanout, which is
the first place to look for margin. Both paths are in ``t3_worst_paths.txt``.

The netlist holds 83,366 cells at synthesis and 89,053 placed cells in
18,476 um2 (54% of the core), with 458 SLVT cells (0.5%). Scan made eight
chains of 1,575 or 1,576 flops over 12,602 flops, with one lockup latch. The
floorplan check passed on both the global and the detailed placement. Every
context-file port has positive setup slack at this stage:

==== ========
Port Slack ps
==== ========
W0   1.9
W1   226.4
W2   9.7
R0   300.2
R1   83.5
R2   26.5
R3   1.9
==== ========

Not checked here: anything after placement (clock tree, hold, routing).
