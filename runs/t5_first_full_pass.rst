T5 and SR1: first full pass and first whole sign-off run
========================================================

T5 took the RTL of commit ``4900c23`` (egress beat kind reset, GHASH digit
assertions) through every stage of the flow, in ``build/sopot_tse`` at 6 to
12 threads. SR1 is ``signoff run signoff/sopot_tse.toml -j 12 --record`` on
its GDS and database, with the configuration of ``146a0ae``. The ECO stage
did not finish inside this pass, so the finish stage ran on the routed
database (``FINISH_FROM=7_route``), and SR1 judges a layout with no ECO.

Flow stages
-----------

============ ================== ========== =========== ========== ========= ===========
Stage        WNS at SS ps       TNS ns     Hold        Overflow   DRC       Area um2
============ ================== ========== =========== ========== ========= ===========
place        -1.6 (ideal)       -0.003     n/a         n/a        n/a       18,760
cts          -0.2               0.000      -2.2 ps     n/a        n/a       19,448
grt          +0.4               0          repaired    0          n/a       19,463
route        -32.5 (extracted)  -1.246     +2.0 ps FF  n/a        1         19,463
============ ================== ========== =========== ========== ========= ===========

The stage reports read the flow's own estimates up to global route and the
extracted SPEF after detailed route. The hold column is the worst hold slack
after each stage's repair: the clock stage left one scan path at -2.2 ps,
and SR1 reads +2.0 ps at FF in function. Detailed routing took 72 minutes on 12
threads (peak 32 GB) and left one marker::

    violation type: Metal Spacing
        srcs: inst:u_qp_tables.u_esn_sram.u_macro net:u_qp_tables.u_qpcfg_sram.macro_rdata\[0\]
        bbox = (144.4500, 44.1600) - (144.4740, 44.2080) on Layer M4

Placement ended with 90,242 cells (SLVT 0.5%), the final netlist has 95,269
standard cells (SLVT 0.9%) and 580,906 um of signal wire.

Clock tree
----------

Insertion delay to every flop and SRAM clock pin on the routed database, read
by ``scripts/clock_insertion.tcl`` with the route stage's SPEF:

====== ============ =========== =========== =========== ===========
Corner Sinks        Min ps      Mean ps     Max ps      Spread ps
====== ============ =========== =========== =========== ===========
SS     12,048       223.3       254.2       280.3       57.0
TT     12,048       168.7       196.2       218.6       49.8
FF     12,048       138.9       164.2       184.7       45.8
====== ============ =========== =========== =========== ===========

The SRAMs sit 237 to 270 ps at SS, inside the flops' range. The ``clocks``
check of SR1 passed, which holds the port registers near the mean arrival.

Context-file ports
------------------

``scripts/ctx_port_slack.tcl`` on the routed database at SS fails::

    W0 worst setup slack   -32.5 ps, u_egress.r3_sel[0]$_SDFFE_PN1P_/QN to u_ctx_file.icrc_q[0][12]$_DFFE_PP_/D
    W1 worst setup slack   262.6 ps
    W2 worst setup slack    -4.1 ps, u_ghash.done_sel[3]$_SDFFE_PN0P_/QN to u_ctx_file.ghash_q[1][114]$_SDFFE_PP0P_/D
    R0 worst setup slack   191.9 ps
    R1 worst setup slack    62.8 ps
    R2 worst setup slack    -4.1 ps
    R3 worst setup slack   -32.5 ps
    ctx_port_slack: FAIL, negative setup slack on W0, W2, R2, R3

The ICRC path runs from the egress entry select through R3 and the CRC of a
beat into the ICRC bank, and it is the worst path of the block. The ECO
stage's repair took it to +0.006 ps on the same parasitics, but its
detailed route did not finish in this pass.

SR1 by class
-----------

SR1 passed 17 checks: lock, size, placement, design, lvs, grid, bench,
macros, parasitics, corners, coverage, mutants, constrained, clocks,
exceptions, sdc and goals. Antenna is not applicable (the kit has no antenna
rules). What failed, with the cause and the next fix:

Setup
    ``setup/func/SS: -0.032473 ns``, 106 endpoints, all on the ICRC update
    path above. Next: the ECO stage, which now reads the route stage's SPEF.
    Its first try extracted in its own session, read +120 ps, repaired
    nothing, and then saw 1.1 million markers in its detailed route, because
    extraction drops the router's patches.

Hold
    ``hold/shift/SS: -0.09843 ns``, 510 endpoints, from the APB staging
    registers into the SRAM wrappers' write-data registers. Shift timed the
    functional pclk-to-clk paths as synchronous. ``shift.sdc`` now keeps their
    function bounds, since every scan flop takes its SI in shift. The wrappers
    also load write data only with a write now.

Slew and capacitance
    ``slew/func/SS: 152 pins over; worst u_segmenter.g61/A 0.5779 ns (at
    most 0.32)``. One TIELOx1 drove 48 loads. ``port_buffers: 302 ports meet
    logic with no buffer or pad``. The place stage now repairs tie fanout and
    buffers every port.

DRC
    ``rule/M6.W.2: 76 of 'Max. vertical width of M6 : 640nm'``, on the rows of
    the M8 straps. The M5-to-M8 via stacks of the grid leave M6 pads 1.6 um
    tall. Next: M7 straps with M6-to-M7 and M7-to-M8 connections in place of
    the stack. Routing also keeps the one M4 spacing marker at the SRAM pin.

Antenna and LVS
    Antenna is not applicable. LVS passed (7 of 7). The kit has no LVS deck,
    so the check traced the GDS's metal and vias to the cells' pins, with the
    SRAMs as black boxes.

IR and power
    Both stopped: ``the workload test=workload fails on the final
    netlist``. See equivalence.

Crossings
    The entries named the registers as the RTL does (``cmd_req_q``), where
    the check names them by their output nets (``cmd_req``), and
    ``reset/rst_n`` failed: the first stage of the core reset synchronizer fed
    both second stages. The entries now use the netlist's names, and the port
    reset now follows the second stage (RTL change). Checked again on the old
    netlist, the names match, and the qualified crossing into
    ``u_hkey_sram.wdata_q`` then failed for want of an enable, which the
    wrapper change above gives.

Structure
    The lockup latch and 50 unread inputs (``pay_tkeep`` and the reserved
    request bits) were not listed. Both are now listed under ``[[allow]]``,
    and the check passes on the same netlist.

Equivalence
    ``macros: 1 of 567 macro inputs differ from the synthesised netlist:
    u_qp_tables.u_hkey_sram.u_macro/clk``. The clock stage hung that SRAM's
    clock buffer on a leaf behind GHASH's clock gate, so H is lost whenever
    GHASH idles, and ``gatesim`` failed every run on the final netlist (the
    synthesized netlist passed all twelve). The clock stage now takes only
    free branches. The ``rtl`` check also found 2,275 of 12,598 registers
    whose next state differs from the RTL, with 354 context-file registers of
    the RTL and 563 of the netlist unpaired (``u_ctx_file.counter_q[0][128]``
    has no RTL partner). That has not been diagnosed yet.

ECO, scan shift and views
-------------------------

The ECO stage's second try, reading the route stage's SPEF, repaired setup
to +0.006 ps and hold in the flow's view (13 resized cells, 8 buffers from
``repair_design``) and rerouted 58 nets. Its detailed route reroutes the
whole block and went from 455 markers after the first iteration to 244 in
the second on twelve shared threads; it had not ended when this pass was
recorded, so no figure after the ECO exists.

The scan shift simulation of the final netlist passed: every ``scan_out``
showed its chain's pattern after exactly the chain's length (1,575 or 1,576
cycles) in Verilator, built and run in 223 s.

``make views`` ran on the T5 database: LEF (145 kB), Liberty at SS and at FF
(each from a session with its corner alone, 0.6 MB), the netlist with and
without supply pins, SPEF, SDC and the GDS, in 10 minutes on two threads.

