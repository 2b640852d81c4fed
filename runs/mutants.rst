Mutant survivors and their tests
================================

The ``mutants`` check of ``signoff`` draws 30 mutants over all modules and 20
in control logic, and the bench must catch 26 and 14 of them. It passed on
every commit it ran on, and each survivor it named got a better test or is
listed here as one that no port can show.

======================================================== =========== ======================================================================================
Survivor (file, mutant)                                  Seen on     Answer
======================================================== =========== ======================================================================================
``tse_cipher``: ``discard`` stuck at 1                   ``be75a8c`` ``tlast`` run: idle cycles among the dropped beats of a late ``pay_tlast``
``tse_apb_regs``: ``cmd_commit_q`` hold path at 0        ``be75a8c`` ``rekey`` run: commits held back by an open lookup, and ``CLEAR_ERRORS``-only commands
``tse_egress``: ``egr_tvalid`` without its reset gate    ``0faec6e`` core reset run: ``rst_n`` falls between edges with a beat waiting
``tse_req_intake``: bit 16 of the zero-length test       ``0faec6e`` ``lengths`` and ``aba`` runs: a message of exactly 65,536 bytes at every MTU code
``tse_req_intake``: ``esn_q[56]`` in the upper increment ``0faec6e`` ``lengths`` run: an ESN that carries out of bit 47
``tse_keystream``: a round unit's clock-gate enable      both        none, the gate only opens more often, which no port shows
``tse_clock_gate``: ``SE`` of the tag FIFO gate inverted ``0faec6e`` none, in function the gate is then always open
``tse_segmenter``: descriptor load enable stuck at 1     ``4b43f87`` none, the descriptor registers then load in every cycle, and no unit reads them outside the valid cycle
======================================================== =========== ======================================================================================

Each new case was run against a copy of the RTL with its mutant applied by
hand and failed there, and all twelve bench runs pass on the real RTL. The
``discard`` mutant cannot change any output on ``be75a8c``, where the payload
register loads only on a transfer. It became visible once the register loads
on every ready cycle, and the idle-cycle cases catch it there.

The run of the check on commit ``a22d229`` (the bench with these cases)
caught 28 of the 30 mutants over all modules and 19 of the 20 in control
logic. It still lists the bit-16 mutant, now as survivor 25 in the logic of
``u_req_intake.round_up_q``. The intake computes the round-up bit once for
each of the five MTU codes, and the drawn mutant sits in a copy that the new
65,536-byte message at MTU 4,096 does not use. The run's other survivors are
the two clock-gate enables above.

The bench now sends a 65,536-byte message at every MTU code. Codes 1 and 2 are
in the ``lengths`` run beside the message at code 5, and codes 3 and 4 are in
the ``aba`` run. Each of these messages takes about 30,000 cycles at the rate
of the round units, and all five in one run would bring it close to its limit
of three seconds.

The mutant was applied by hand to a copy of the RTL of ``fc9290a``, with
``length_q[16]`` held at 0 in the zero test of one copy at a time, and ran
``lengths`` and ``aba`` on it. The run that holds the copy's 65,536-byte
message fails in every case. Its last packet comes without AckReq and is
followed by a packet that the vectors do not have. All twelve runs pass on the
unchanged RTL.

==== ======== ===================== =====================
Copy MTU code ``lengths`` run       ``aba`` run
==== ======== ===================== =====================
0    1        fail, 12 errors       pass
1    2        fail, 9 errors        pass
2    3        pass                  fail, 12 errors
3    4        pass                  fail, 9 errors
4    5        fail, 12 errors       pass
==== ======== ===================== =====================

The ``mutants`` check on ``8750b82`` (this bench, and the RTL of the first
full pass) caught 29 of the 30 mutants over all modules and 19 of the 20 in
control logic, and no longer lists the bit-16 mutant. Its two survivors are
the clock-gate rows of the table: survivor 6 inverts ``SE`` of the tag FIFO's
gate and survivor 110 holds ``start_ready`` of round unit 0 at 0 in that
unit's gate enable.

On the frozen RTL (the CI run of ``7b576af``) the check caught 29 of 30
over all modules and all 20 in control logic, and named survivor 6 alone.

Clock-gate survivors
--------------------

Both only keep a gate open longer, so no port shows them. A bench check that
watches the outputs of the five gates caught both in all twelve runs: a round
unit's gate must close 15 edges after its last offer, the other gates at the
edge after their last work, and no gate may pulse in the 64 cycles after the
block drains. Survivor 6 failed with "tag mask FIFO clock gate still open 2
edges after its last work (limit 1)" and survivor 110 with "round unit 0
clock gate still open 16 edges after its last work (limit 15)". The check
reaches inside the design, which the ``design`` check of ``signoff`` refuses
for the bench (``bench/inside``, 15 places), and the netlist benches of
``gatesim`` and ``mutants`` do not keep those names. It is therefore not in
the bench, and the two survivors stay open. Clock-gate activity would show in
a power figure, which no check here compares between runs.

Survivor 6 at the ports
-----------------------

With ``SE`` inverted, the tag mask FIFO's gate passes every edge in
function mode. The FIFO's storage writes the entry at its write pointer on
each edge of the gated clock while it is not full, whether or not a result
is pushed. Without the gate, an edge with no push therefore writes the free
entry that the write pointer names. That entry is not readable until a push
writes it again and moves the pointer, and ``tag_valid`` stays low while the
FIFO is empty, so the words at the ports are the same. The only change is
clock activity, which no port shows. This rests on a reading of
``tse_fifo`` and ``tse_keystream``, not on a search over bench runs: no
bench run was found or written that shows the mutant at the ports, and the
design is not changed for it. It stays listed here as a survivor, and the
``mutants`` check of SR3 passed with 29 of 30 caught.

Survivor 103
------------

The CI runs of ``4b43f87`` and ``22e4f6b`` name a second survivor, in the
control draw: ``state_q == SEG_WRITE`` stuck at 1 at line 220 of
``tse_segmenter``, the load enable of the descriptor registers
(``desc_sel_q``, ``desc_beats_q``, ``desc_blocks_q``, ``desc_last_q``). On
``22e4f6b`` the check caught 29 of the 30 mutants over all modules and 19 of
the 20 in control logic, with survivor 6 in the first draw and survivor 103
in the second.

A packet is accepted in ``SEG_WRITE``, so the registers last load at the
acceptance edge in both designs, and ``desc_valid_q`` is high in the next
cycle. Each consumer takes the fields at the end of that valid cycle: the
cipher pushes them into its descriptor FIFO, the keystream unit loads its
head or next slot on the push, and GHASH writes the entry under its write
pointer and moves the pointer. With the mutant the registers load again at
that same edge and in every later cycle, but no unit reads them outside the
valid cycle, so the ports see the same words. The enable only saves loads.
This rests on a reading of ``tse_segmenter``, ``tse_cipher``,
``tse_keystream`` and ``tse_ghash``, not on a proof (the check's own proof
did not decide within its time), and the design is not changed for it.

A probe on the RTL of ``16e613f`` backs the reading by simulation, not by
proof. The design's bench was built twice with Verilator, the way the
``bench`` check builds it, once on the RTL and once on a copy with line 220
of ``tse_segmenter`` made ``if (1'b1)``, each with a module bound into
``sopot_tse`` that writes every output port at each falling edge of ``clk``
and of ``pclk``. All twelve bench runs passed on both, and the two traces of
each run were equal byte for byte (2,414 to 118,437 lines a run). The probe
reads only what the bench drives, from registers that start at zero, and it
is not in the tree.

Idle checks in a second bench
-----------------------------

Both survivors change only whether a register loads or a gate passes an edge
while its unit is idle, so they are answered with checks on exactly that. The
checks reach inside the design, which the ``design`` check of ``signoff``
refuses in the design's bench (``bench/inside`` for a ``bind`` into a kit
cell, a ``bind`` into a module and a hierarchical reference alike). They
therefore sit in ``tb/tse_idle_checks.sv`` and run in a second bench of the
same top (``[[extra_bench]]`` in both sign-off configurations: the design's
bench with the checks bound in, on the workload, stalls and core-reset
runs). ``signoff`` counts an extra bench for coverage and mutants, runs it
neither in the ``bench`` check nor at gate level, and leaves it out of the
``design`` check's reading and of a ``--release`` run.

- ``tse_gate_check`` is bound to every ``ICGx1_ASAP7_75t_R``. With
  ``scan_en`` low, a gated clock may pulse only on an edge for which the
  cell latched its enable high.
- ``tse_descriptor_check`` is bound to ``tse_segmenter``. The descriptor
  registers may change only on an edge whose state before it was
  ``SEG_WRITE``.

Each check failed on a copy of the RTL with its mutant applied by hand, in
all three runs of the second bench, and both pass on the real RTL:

====================================== ===================================================================
Mutant applied by hand                 First failure
====================================== ===================================================================
tag FIFO gate with ``SE`` inverted     ``gated clock pulsed with its enable low`` (``u_tag_clock_gate``)
descriptor load enable stuck at 1      ``descriptor registers loaded outside SEG_WRITE``
====================================== ===================================================================

The ``mutants`` check simulates a flat netlist of the mutated RTL in which
registers lose their names and only the clock gate cells and the SRAMs stay
as instances. The gate check binds to the gate cells there too, and the
check's run on the tree with the second bench caught all 30 mutants over
all modules and all 20 in control logic, survivor 6 among them (caught by the
stalls run). The descriptor check finds no ``tse_segmenter`` in that netlist,
so it acts only in the RTL runs of the coverage check. The descriptor mutant
was not drawn in that run, but the draw picks it on the same RTL in other
runs (SR5, SR6, the CI run of ``11ba00c``, and SR7 on the patched RTL), and
then it survives: the second bench, rebuilt against SR6's mutated netlist,
passed with that mutant on and failed with survivor 6 on. The CI run of
``11ba00c`` passed with 30 of 30 over all modules and 19 of 20 in control
logic, survivor 103 the only one. Only an RTL change or leaving the segmenter out of
the draw would show it, and neither is taken, so it stays a known weakness of
the check's reach, not of the bench.

At a release run the second bench does not count, and the design's bench
alone caught 29 of the 30 mutants over all modules in that draw (96.7%,
above the bar of 26).

Release 1.2
-----------

The release run SR11r on T17's database counts the design's bench alone. It
caught 29 of the 30 mutants over all modules and 19 of the 20 in control
logic, and named the two survivors above: survivor 7, ``scan_en`` inverted at
``SE`` of ``u_keystream.u_tag_clock_gate.u_icg``, and survivor 103, the
descriptor load enable (``state_q == SEG_WRITE`` held at 1, line 222 of the
patched ``tse_segmenter``). The design's bench is the locked one, so neither
gets a new case there.

SR12 and SR13 ran the same configuration without ``--release`` on the same
database (T18), so the second bench counted. Both caught 30 of 30 and 20 of
20, with three and one drawn mutants proven equivalent. Mutant 7 was caught
by the gate check in the second bench's ``+test=stalls +seed=1`` run. The
descriptor mutant was not drawn in either run.

The release run SR14r at ``2a7c7a3`` (design's bench alone) caught 29 of 30
and 20 of 20, with survivor 7 again and the descriptor mutant not drawn.
