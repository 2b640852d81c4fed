T4: clock tree and context-file bank trials on the T3 placement
===============================================================

These trials ran on the T3 placed database (commit 0faec6e) in scratch
folders, to settle the clock stage and the placement of the context file's
field banks before the first full pass. Insertion delay is read by
``scripts/clock_insertion.tcl`` at SS with estimated wires, without the OCV
derate.

Clock tree
----------

The clock stage of session one (T2b) left the SRAM clock pins disconnected
before the tree, but the builder still reported a macro tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.

Those five sinks are the five clock gates, not the SRAMs. The builder puts
the gates on a tree of their own and pads the register tree with delay
buffers to match the gated branches. A run of that stage to its end showed
an insertion delay from 321 to 407 ps, and the five SRAMs, each hung on the
nearest flop's leaf net, were the latest sinks::

    flop    11636 sinks  min  320.8  mean  345.0  max  407.3 ps
    sram        5 sinks  min  366.5  mean  382.4  max  407.3 ps
    clock_insertion: FAIL at ss, 3751 sinks over 350.0 ps or unclocked

That run is the insertion script's failing case. Reading the latest path
showed three causes: the clock port's BUFx4 driver took 49 ps into 23 fF of
trunk wire, the register tree had 85 ps of balancing buffers ahead of its
first branch, and each SRAM pin loaded a flop's leaf net. The stage now
moves the buffers that the port feeds next to the pin, gives every SRAM a
buffer of its own fed from the net ahead of its nearest leaf buffer, and
swaps the clock gates to the LVT ICG of twice the drive. Then:

=========  ============================  =========  ========  ==========
Trial      Tree builder options          Min ps     Max ps    Spread ps
=========  ============================  =========  ========  ==========
before     stock, SRAMs on flop leaves   320.8      407.3     86.5
A          stock                         259.4      335.2     75.8
B          cluster size 40, 80 um        220.7      339.9     119.2
C          ``-balance_levels``           259.4      335.2     75.8
=========  ============================  =========  ========  ==========

Larger clusters (B) cut the mean by 20 ps but spread the sinks further, and
``-balance_levels`` changed nothing here. The stage keeps the stock options
(A). Its port now reads 8.8 ps instead of 49 ps. The latest sinks are in the
request intake at the north edge, farthest from the root. The 15 ps left to
the cap at this stage is less than the plan's 50 ps allowance for routing,
so the routed figure is what decides.

Context-file banks
------------------

Three tries to hold each field bank beside its user by a region failed:

- Regions given to the detailed placer only, after global placement, with
  boxes centred on the users' cells. The flops moved into their boxes but
  their write muxes stayed behind. Repair then added 5,565 buffers (+5.5%
  area) and the placed WNS at SS fell from -0.3 ps to -143 ps. The port slack
  script failed on this database, which is its failing case::

      W0 worst setup slack  -143.0 ps, u_ctx_file.icrc_q[1][14]$_DFFE_PP_/QN to u_ctx_file.icrc_q[1][46]$_DFFE_PP_/D
      W2 worst setup slack   -89.9 ps, u_ghash.done_sel[3]$_SDFFE_PN0P_/QN to u_ctx_file.ghash_q[1][242]$_SDFFCE_PP0P_/D
      ctx_port_slack: FAIL, negative setup slack on W0, W2, R2, R3

- Regions before the timing-driven global placement, once with boxes centred
  on the users after the first placement pass and once with fixed boxes of
  about 50 um along the data flow (``flow/banks.tcl``). The global placer
  stopped both times at its first iteration::

      [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

The flow therefore places the banks by timing alone, as in T3, where the
GHASH bank sat 10 um from GHASH and the ICRC bank beside egress. The region
script stays in the flow behind ``BANK_REGIONS`` and is off. The constraint
that the plan asks for is open.

GHASH digit assertions
----------------------

Two assertions in ``tse_ghash`` hold its schedule: a block takes a digit in
each of its four cycles (``digit_every_cycle``), and a held block starts in
the cycle after the last digit (``held_block_starts_next``). Each was seen to
fire on a hand-made mutant of a scratch copy of the RTL, in the workload run::

    [369000] %Error: tse_ghash.sv:402: Assertion failed in sopot_tse_tb.dut.u_ghash.digit_every_cycle: 'assert' failed.
    [371000] %Error: tse_ghash.sv:407: Assertion failed in sopot_tse_tb.dut.u_ghash.held_block_starts_next: 'assert' failed.

The first mutant drops the write-back in the third digit cycle, the second
adds an idle cycle after every block.
