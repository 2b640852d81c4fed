Runs
====

One row per run of the flow. WNS and TNS are setup at SS with ideal clocks
before the tree is built. Hold, overflow and DRC come with routing, which no
run has reached yet.

===== ========= ======== ======== ========= ====== ======== ====== ========= ========
Run   Commit    Stage    WNS ps   TNS ns    Hold   Overflow DRC    Area um2  Cells
===== ========= ======== ======== ========= ====== ======== ====== ========= ========
T1    0decd08   gpl      -912.6   -1,554    n/a    n/a      n/a    16,241    81,505
T2    (working) place    -18.8    -0.55     n/a    n/a      n/a    18,627    89,406
T2b   (working) cts      failed   n/a       -93.2  n/a      n/a    n/a       101,516
T3    0faec6e   place    -0.3     -0.0003   n/a    n/a      n/a    18,476    89,053
===== ========= ======== ======== ========= ====== ======== ====== ========= ========

T1 reads its WNS after ``repair_design`` on the global placement; its cell
count and area are the synthesized netlist's. T2 and T2b ran on an
uncommitted RTL state, as their records say. T2b's hold figure is the worst
hold slack at FF before hold repair.

Records: :doc:`t1_trial_synthesis`, :doc:`t2_first_placement`,
:doc:`t2b_clock_tree_trial`, :doc:`t3_placement`. Mutant survivors and the tests that answer them:
:doc:`mutants`.

``layout.png`` is drawn by ``flow/image.py`` from the T3 placed DEF, and
``t3_worst_paths.txt`` and ``t3_ctx_port_slack.txt`` are excerpts of
``report_checks`` and ``scripts/ctx_port_slack.tcl`` on the T3 database.
