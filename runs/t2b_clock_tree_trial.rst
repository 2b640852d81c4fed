T2b: clock tree trial on the T2 placement
=========================================

A first try of the clock-tree stage (``flow/cts.tcl``) on the T2 database, in a
scratch folder, to find the stage's faults before the whole pass. It decided
two changes and left three findings for the clock-tree work.

The first attempt stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

The stage now passes ``-dont_use_dummy_load`` and runs ``global_connect``
before its supply check. The second attempt built the tree and repaired
setup, then ended without a message after legalizing the hold buffers, so no
6_cts database was written. What it showed:

- The tree builder still found "Clock net clk for macros has 5 sinks", so the
  SRAM clock pins were not taken off the net as the stage intends, and the
  macros got a tree of their own.
- Hold repair at FF found 4,873 endpoints with hold violations (WNS -93.2 ps,
  the worst at ``u_hkey_sram.u_macro/wd_in[126]``) and inserted 10,161 hold
  buffers, which raised the cell area by 3.9%. Most sit on the SRAM data and
  address pins, whose 50 ps hold need meets a macro clock that arrives early.
- Setup repair after the tree ended with 0 failing endpoints at SS.

The SRAM clock hand-over and the hold budget at the macro pins are the next
work on the clock stage.
