T18: make signoff as one command for release 1.2
=================================================

T18 ran ``make signoff THREADS=4 SIGNOFF_JOBS=9`` in a fresh clone whose
build folder was T17's, kept on the machine. No stage ran again:
the flow's stamps matched, so the command ran ``make earlier-inputs``, then
``signoff run signoff/sopot_tse_lp.toml`` on T17's final database beside
``make lp-own-checks``. It ran twice, because the first attempt's own checks
failed in a check's own build.

========= ========= ============ ===============================================
Attempt   Commit    Wall clock   Result
========= ========= ============ ===============================================
T18a      d7e1b12   57 min 47 s  sign-off run SR12: SIGNOFF PASS, 31 checks
                                 passed; own checks failed (scan shift bad
                                 case did not build)
T18b      ac2adfa   52 min 32 s  sign-off run SR13: SIGNOFF PASS, 31 checks
                                 passed; every own check passed; make exited 0
========= ========= ============ ===============================================

Both sign-off runs gave the figures of 1.2's row in ``runs/signoff.csv``
(record check 18 of 18): 63.687 mW, setup +15.8 ps, hold +3.4 ps, cell area
13,037 um2, 77,338 cells at synthesis. The largest process took 12.5 GB.

Rebuilding the 1.2 flow in a fresh clone
----------------------------------------

In a clone of ``47b61ba`` beside T17's build folder, ``make -n lp-views``
listed the whole 1.2 flow from synthesis. make's debug output gave the
cause::

    Prerequisite 'scripts/ack_design.py' is newer than target 'build/sopot_tse_ack/design.json'.
    Prerequisite 'build/sopot_tse_ack/design.json' is newer than target 'build/sopot_tse_lp/1_synth.v'.

The build's copy of the patched tree's ``design.json`` depended on its
script by date, and 1.2's synthesis on that copy by date, so a fresh
checkout started 1.2 again. ``d7e1b12`` remakes the copy from a content stamp
of its source and script, writes it only when it changes, and lets 1.2's
synthesis read it through a content stamp. ``make -n lp-views`` in the same
clone then listed only that copy, and ``make signoff`` ran no stage.

The views that ``make -n`` listed again after T17 came from the rule
``9_finish.odb: 9_finish.gds`` with no recipe: ``make -n`` takes such a
target as remade, while ``make`` reads its date again and remakes nothing
(tried on a three-rule makefile with GNU Make 4.4.1). The views of 1.1 and
1.2 now follow the final GDS, which the finish stage writes last. T17's
record blamed the copied tree's dates, which was wrong.

Scan shift bad case
-------------------

In T18a, the cut-gate case of ``lp-own-checks`` (the scan shift with
``u_req_intake.clock_gate_3``'s test input tied low, which must fail by its
shift) stopped at Verilator's link, in the work folder that T17 had used::

    ar: Vscan_shift_tb.o: No such file or directory
    /usr/bin/ld: cannot find Vscan_shift_tb__ALL.a: No such file or directory
    scan_shift_sim: FAIL

The make rule found no "pattern never comes out" line and failed the own
checks, as it should for a check that did not judge the shift. The same
command, run again by hand in the same folder with the same script, built
and failed by its shift (chains 0 to 4 never show the pattern), so the fault
did not repeat, and its cause is not known. ``ac2adfa`` makes
``scripts/scan_shift_sim.py`` empty Verilator's folder before each build.
In T18b the case failed by its shift on chains 0 to 4, and the final
netlist's shift passed on all eight chains.

Mutants with the second bench
-----------------------------

SR12 and SR13 ran without ``--release``, so the second bench of idle checks
counted. Both caught 30 of 30 mutants over all modules and 20 of 20 in
control logic (three and one drawn mutants were proven equivalent).
Mutant 7, ``scan_en`` inverted at the test input of
``u_keystream.u_tag_clock_gate``, was caught by the second bench's
``+test=stalls +seed=1`` run. The descriptor-load mutant that survived in
SR11r (``state_q == SEG_WRITE`` held at 1) was not drawn. In the release
run SR11r only the design's own bench counts, and there both survive; that
bench is the locked one.

CI at 0d010de
-------------

``0d010de`` moves CI's coverage and mutants from 1.0's configuration to
1.2's and drops 1.1's lock, design and bench run, which read the same tree
and bench as 1.2's. ``.ci/run`` in a clean clone of it, with an empty HOME
and nothing else running, passed in 21 min 29 s.

======================================== ======== =====================
Part                                     Ended    Took
======================================== ======== =====================
1.2 synthesis                            05:14:12 2 min 26 s
floorplan and scan                       05:17:51 3 min 39 s
global placement                         05:31:19 13 min 28 s
floorplan check and ``signoff --early``  05:33:12 1 min 53 s
function checks (1.2 mutants 1,015 s,    05:28:47 17 min
coverage 833 s, 1.2 bench 398 s, 1.0
bench 223 s)
======================================== ======== =====================

The synthesis netlist and the global placement database were bit for bit
T17's, which ran at 12 threads against CI's 8, and T17's global placement
took 13 min 44 s. The flow bounds CI, and more threads do not shorten it.

Release run at 2a7c7a3
----------------------

SR14r is ``signoff run signoff/sopot_tse_lp.toml --release -j 12`` on T17's
final database at ``2a7c7a3``, in the same clone with the locked limits
beside it. It printed SIGNOFF PASS with 31 checks passed in 35 min 31 s, with
SR11r's figures (record 18 of 18). Its mutants check counted the design's
bench alone, caught 29 of 30 over all modules and 20 of 20 in control logic,
and named survivor 7 (``scan_en`` inverted at the tag gate's ``SE``), the
same as SR11r. The descriptor mutant was not drawn. The excerpt is
``runs/sr14r_release.txt``.

Not run
-------

- No ``--release`` run at ``ac2adfa``; SR14r ran at ``2a7c7a3``, whose
  changes since ``ac2adfa`` are records, documents and CI.
- ``make signoff-earlier`` (1.0 and 1.1) was not run; ``make
  earlier-inputs`` passed in both attempts (135 files, none differs from
  ``568f403``).
