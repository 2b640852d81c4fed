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
``tse_req_intake``: bit 16 of the zero-length test       ``0faec6e`` ``lengths`` run: a message of exactly 65,536 bytes
``tse_req_intake``: ``esn_q[56]`` in the upper increment ``0faec6e`` ``lengths`` run: an ESN that carries out of bit 47
``tse_keystream``: a round unit's clock-gate enable      both        none, the gate only opens more often, which no port shows
``tse_clock_gate``: ``SE`` of the tag FIFO gate inverted ``0faec6e`` none, in function the gate is then always open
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
65,536-byte message at MTU 4,096 does not use. It stays open until the bench
sends a 65,536-byte message at every MTU code. The run's other survivors are
the two clock-gate enables above.
