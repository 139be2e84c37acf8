..
   ----------------------------------------------------------------------------
   top_synthesis_constraints.rst -- test-mode bypass paths in the top's SDC
   ----------------------------------------------------------------------------

====================================
Top: constraints of the bypass paths
====================================

The first synthesis of the top, with the partitions as black boxes,
estimated clk missed by 2,906 ps and pclk by 4,428 ps, its latest path
running from test_mode to the reset pipeline register
``core_reset_stage_n``. Three constraints caused it, each fixed in ``constraints/asd_top.sdc``.

* scan_en and test_mode had an input delay on pclk as well as on clk. The
  pclk one, at 4 ns, met the 1,204.8 ps bound of the pclk to clk crossing.
  They are now timed on clk alone, and into pclk registers they fall under
  that bound.
* test_mode selects the reset bypass, whose paths end in both domains and
  at pready. It only changes between modes, with the clocks stopped, so the
  flow's constraints do not time it (a false path in the flow alone).
  Sign-off holds it by case analysis in each mode, where that false path
  would match nothing.
* The bound on the asynchronous resets applied to every path from rst_n and
  presetn, including the test-mode bypass to pready, which has a 5 ns output
  budget. The bound now ends at register data pins only.

The table below gives the estimate after each step, on the same RTL.

===============================================  ==============================
Step                                             Synthesis estimate           
===============================================  ==============================
First constraints                                clk missed by 2,906 ps
scan_en and test_mode on clk only                pclk missed by 4,337 ps
test_mode false in the flow                      pclk missed by 3,840 ps
Reset bound to register data pins                clk missed by 44 ps
===============================================  ==============================

The last 44 ps is the reset path from rst_n through the bypass to the reset
pipeline, which the estimate times with its clock-tree allowance. It was not
seen after placement.
