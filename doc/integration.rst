.. ----------------------------------------------------------------------------
.. integration.rst -- datasheet of asd_top as a hardened block
.. ----------------------------------------------------------------------------

=================================
Bafoussam-ASD integration notes
=================================

1 Design
========

``asd_top`` is the Bafoussam-ASD decoder as one hardened block, built in ASAP7 in two speed
grades from one RTL (release 1.5). The 830 MHz grade serves lanes of 106.25 Gb/s, and the 900 MHz
grade lanes of up to 115.2 Gb/s. It takes the RS(544,514) codewords that one lane's hard-decision decoder flags
and returns the corrected codeword or a failure record. The parent DSP holds eight copies, one for
each lane. Inside the block are four placements of the interpolation bank ``asd_bank``,
the factorization partition ``asd_factor`` and 21 SRAMs, at 18 coefficient lanes. Its ports,
registers and their behaviour are given in doc/interface.rst, and the algorithm in
doc/specification.rst.

The main figures of one copy are given in the following table.

==============================  ===========================================  ==============================
Figure                          Value                                        Source
==============================  ===========================================  ==============================
Core clock ``clk``              830 MHz (1,204.8 ps)                         constraints/asd_top.sdc
Core clock, 900 MHz grade       900 MHz (1,111.1 ps)                         section 11
APB clock ``pclk``              100 MHz (10 ns)                              constraints/asd_top.sdc
Supply                          one domain, 0.70 V nominal                   section 6.1
Throughput                      2,584 cycles per codeword (3.11 us)          sign-off bench, test=workload
Throughput, 900 MHz grade       2,584 cycles per codeword (2.87 us)          section 11
Power at TT, workload           158.6 mW                                     section 6.5
Outline and pins                generated from the routed top                section 2
==============================  ===========================================  ==============================

Every level of both grades gave SIGNOFF PASS in one pass from a clean checkout of commit 7a8a374,
``make signoff`` and then ``make signoff-900`` (runs/top_release_15.rst), and every own check that
they run afterwards passed. Unless another run is named, the figures in this document come from
that pass and from the layouts that it built. They belong to the 830 MHz grade unless they name
the 900 MHz grade, and section 11 gives the 900 MHz grade.

2 Outline and pins
==================

The outline and pins in this section are generated from one routed layout of the top by ``make
pin-table``, which must run again after any change of the top's floorplan (section 10).

.. include:: generated/asd_top_pins.rst
   :start-after: .. part source
   :end-before: .. end source

2.1 Outline
-----------

.. include:: generated/asd_top_pins.rst
   :start-after: .. part outline
   :end-before: .. end outline

2.2 Pins by side and layer
--------------------------

.. include:: generated/asd_top_pins.rst
   :start-after: .. part sides
   :end-before: .. end sides

2.3 Ports
---------

.. include:: generated/asd_top_pins.rst
   :start-after: .. part ports
   :end-before: .. end ports

2.4 Pin positions
-----------------

.. include:: generated/asd_top_pins.rst
   :start-after: .. part pins
   :end-before: .. end pins

2.5 Orientations
----------------

The block may be placed in R0, MX, MY and R180. A quarter turn would lay its M4 pins and its M9
straps across the preferred directions of those layers, so R90, R270 and their mirrors are not
allowed. The abstract has no SYMMETRY statement. The top places its own partitions, whose
abstracts have none either, in all four of these orientations.

.. include:: generated/asd_top_pins.rst
   :start-after: .. part orientations
   :end-before: .. end orientations

The IR figures of section 6 hold for R0 only (section 6.3).

3 Clocks
========

The block has two clocks, which have no phase or frequency relation to each other. Every signal
that crosses between them passes a two-flop synchronizer, multi-bit values cross only as held data
under a request and acknowledge handshake, and the block bounds each crossing inside itself by one
core period (1,204.8 ps at 830 MHz, 1,111.1 ps at 900 MHz). The parent must treat the two clocks as asynchronous. The clocks are listed in the
following table, with the mean insertion delay from the pin to the block's port registers at each
corner (figures ``clock_arrival`` of the top's release run of 1.2 on that build).

=========  =============  ==========  ==================================  ========================
Clock      Functional     Scan shift  Clocks                              Insertion SS / TT / FF
=========  =============  ==========  ==================================  ========================
``clk``    830, 900 MHz   100 MHz     datapath, buffers, both partitions  483.4 / 346.9 / 268.9 ps
``pclk``   100 MHz        100 MHz     APB register file, scan chain 8     78.7 / 56.1 / 43.5 ps
=========  =============  ==========  ==================================  ========================

The port budgets of section 5 count from the mean clock arrival at the block's port registers, not
from the clock pin. The parent's tree must therefore reach the ``clk`` and ``pclk`` pins earlier
than its own registers by the insertion delay, which the timing views carry as clock tree path arcs
of both pins. The top balances its own partitions in the same way (flow/asd_top/clock.tcl). The
port registers of ``clk`` lie within 10.4 ps of their mean at SS, and those of ``pclk`` within
0.5 ps (the same run, ``port_skew`` items of its ``slack`` check). The insertion delays and the
port skew are those of the 830 MHz grade's layout. In the 900 MHz grade the mean clock latency of
the top's registers at SS is 451.6 ps and its port registers of ``clk`` lie within 31.7 ps of their
mean (its run of signoff/asd_top_900.toml, section 11).

4 Resets
========

4.1 Reset ports
---------------

``rst_n`` and ``presetn`` are asynchronous and active low, and each is synchronized in its own
domain. Every functional flop resets synchronously, so a reset takes effect only while its clock
runs. A low level that a rising edge of the port's clock samples resets the whole domain, and
in the core every unit stays in reset for at least two cycles (doc/interface.rst, section 3.2).
The latency
of each port is given in the following table, in rising edges of its clock. doc/interface.rst,
sections 3 and 8, gives the full behaviour.

=========  ======  ==============  ==============  ======================================
Port       Clock   Enters reset    Leaves reset    Logic reset
=========  ======  ==============  ==============  ======================================
rst_n      clk     3 edges         4 edges         core logic, partitions, counters
presetn    pclk    2 edges         2 edges         APB register file, CONFIG
=========  ======  ==============  ==============  ======================================

4.2 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other running. The outcome of each reset applied alone is given in
the following table.

=====================  ==========================================  ==========================================
Item                   rst_n alone                                 presetn alone
=====================  ==========================================  ==========================================
Codewords in flight    dropped, with no record sent for them       unaffected
sym_ready, cw_valid    low from the cycle the core enters reset    unaffected
Core configuration     taken again from CONFIG after the reset     defaults sent to the core and taken
CONFIG register        kept                                        returns to 32'h0000_13A0
Counters               cleared                                     kept
APB transfers          complete, counter reads as                  pready low during the reset
                       doc/interface.rst, section 6.6, gives
=====================  ==========================================  ==========================================

4.3 Power-up sequence
---------------------

The sign-off testbench starts every run with the following sequence (tb/asd_tb.sv, task
``start_reset``), which is the one that has been verified.

1. Hold ``rst_n`` and ``presetn`` low while the supply comes up and the clocks start.
2. Keep both low for 24 cycles of ``clk`` and then 4 cycles of ``pclk``. The design's assertions
   arm only after their reset has been low for twelve cycles, so a shorter reset leaves them off in
   simulation.
3. Release ``presetn``, then ``rst_n`` at the next ``clk`` edge.
4. Wait until STATUS reads 0, which shows the core out of reset and no configuration transfer
   pending. ``sym_ready`` rises when the configuration reaches the core, at most 5 ``pclk`` periods
   and 5 ``clk`` cycles after the core leaves reset (doc/interface.rst, section 7.1).

Until the reset has reached the logic, 3 ``clk`` edges and 2 ``pclk`` edges after the clocks start,
``sym_ready``, ``cw_valid`` and ``pready`` come from flops that hold no defined value, so the
parent must not act on them in that time. ``sym_ready`` stays low until both domains are out of
reset, because the core waits for a configuration from the APB side.

5 Port budgets
==============

The budgets below are those of constraints/asd_top.sdc, which the flow and the sign-off command
both read. An input's figure is the part of the period that the parent may use from its clock edge
to the block's pin, and an output's figure the part that the parent needs from the block's pin to
its own register. Both count from the mean clock arrival at the block's port registers (section 3).
The functional budgets of both grades are given in the following table. The symbol and codeword
streams keep their budgets in ps, and the scan ports keep their share of the period.

=========================================  ======  ==========  ======  ==========  ======  =======
Ports                                      Clock   830 MHz     Share   900 MHz     Share   Minimum
=========================================  ======  ==========  ======  ==========  ======  =======
sym_valid, sym_last, sym_data (in)         clk     540.0 ps    44.8%   540.0 ps    48.6%   0 ps
sym_ready (out)                            clk     540.0 ps    44.8%   540.0 ps    48.6%   0 ps
cw_valid, cw_last, cw_data (out)           clk     480.0 ps    39.8%   480.0 ps    43.2%   0 ps
cw_ready (in)                              clk     480.0 ps    39.8%   480.0 ps    43.2%   0 ps
psel, penable, pwrite, paddr, pwdata (in)  pclk    5,000 ps    50%     5,000 ps    50%     0 ps
prdata, pready, pslverr (out)              pclk    5,000 ps    50%     5,000 ps    50%     0 ps
scan_in[7:0], scan_out[7:0]                clk     481.9 ps    40%     444.4 ps    40%     0 ps
scan_in[8], scan_out[8]                    pclk    4,000 ps    40%     4,000 ps    40%     0 ps
scan_en, test_mode (in)                    clk     0 ps        0%      0 ps        0%      0 ps
=========================================  ======  ==========  ======  ==========  ======  =======

In the shift mode both clocks run at 10 ns in both grades. The symbol stream then keeps 45%
(4,500 ps) outside the block, the codeword stream and the scan ports 40% (4,000 ps), and APB 50%
(5,000 ps).

The minimum delays of 0 ps mean that the parent must not change an input before the block's clock
edge, and that the parent's own paths must cover the hold time of the registers that take the
block's outputs. ``scan_en`` and ``test_mode`` are static within a mode, and the block gives their
buffer trees the whole period. ``rst_n`` and ``presetn`` have no budget, because inside the block
each of their paths is bounded by one core period with no hold check.

Every input was timed as driven by a BUFx4_ASAP7_75t_R and every output with a load of 5 fF, in the
flow and at sign-off (signoff/asd_top.toml). The timing views are written without the driving cell
and take other drivers and loads from their tables.

The symbol stream has the least margin at the block's ports. In the flat timing of the pass of
commit 7a8a374 the worst path at a port of the top starts at ``sym_valid`` and meets its 540.0 ps
budget by 104.3 ps at SS (``make flat-timing``, session func.ss). This is the 830 MHz grade's
margin. At 900 MHz the same budget leaves 93.7 ps less of the period inside the block, and the
grade's worst port path has 98.9 ps (section 11).

6 Power
=======

6.1 Supply
----------

The block has one supply domain with the rails VDD and VSS. The supply is 0.70 V at TT, the
voltage of the kit's typical library and of the IR analysis, and the corners of section 9 run at
0.63 V (SS) and 0.77 V (FF). The block has no supply pins at its edges. The parent feeds it from
bumps over the block, which land on the top's M9 straps. The abstract's VDD and VSS pins carry the
shapes of the whole grid.

6.2 Grid and mesh
-----------------

The M1 and M2 rails of the top's cells are strapped by M5 and M6 at a pitch of 2.7 um. M7 straps
every 10 um land on the partitions' M6 supply pins, and the M8 and M9 mesh above carries the bumps'
current (flow/asd_top/grid.tcl).

.. include:: generated/asd_top_pins.rst
   :start-after: .. part mesh
   :end-before: .. end mesh

6.3 Bump pattern
----------------

.. include:: generated/asd_top_pins.rst
   :start-after: .. part bumps
   :end-before: .. end bumps

The IR analysis gives each pad a source point every 2 um along each strap under it
(scripts/bump_sources.py, which writes the ``[power]`` sources of signoff/asd_top.toml). The parent
must land its bumps on the block in this pattern for the figures of section 6.4 to hold. Each rail
has an M9 strap every 10 um, so a 16 um pad covers at least one strap of its own rail wherever it
lands, but a mirrored copy or a shifted bump array has not been analysed.

6.4 IR drop and the parent's share
----------------------------------

The specification shares a static drop of 2% between the levels, at most 1.5% in the top to the
partitions' pins and at most 0.5% inside each partition. The drops of the sign-off runs and
their sum along the worst path are given in the following table, with what is left of the 2% for
the parent.

==============================  =========  =========  ==========  ======================================
Level                           Share      VDD        VSS         Source
==============================  =========  =========  ==========  ======================================
asd_top, to the partition pins  1.5%       0.880%     0.547%      top's run
asd_bank                        0.5%       0.437%     0.446%      bank's run
asd_factor                      0.5%       0.242%     0.260%      factorization's run
Top and worst partition         2.0%       1.318%     0.993%      ``make check-ir-split``, with asd_bank
Left for the parent             \-         0.682%     1.007%      2% less the line above
==============================  =========  =========  ==========  ======================================

These are the 830 MHz grade's drops, analysed with the SRAM powers of that grade. The 900 MHz
grade keeps the same shares and analyses its drops with SRAM powers scaled by 900/830 (the
specification, section 14). Its drops are 0.483% in a bank, 0.269% in the factorization
partition and 0.955% at the top on VDD, 1.428% on VDD and 1.076% on VSS summed (section 11).

The parent may therefore spend 0.68% of the supply (4.8 mV of 0.70 V) between its supply and the
block's M9 straps, a figure set by VDD. It is a measured margin and not a budgeted one, because the
specification's shares already give the whole 2% to the block's two levels. Any growth of the
block's drop within its shares, such as after the floorplan rework, comes out of the parent's part.
The top's worst points lie over ``u_bank3`` for VDD and over ``u_bank1`` for VSS, both at x =
200.4 um.

6.5 Power
---------

The sign-off runs of the 830 MHz grade report the power of each level on the workload at TT, given
in the following table. The bank's figure comes from its own run and is counted once for each of the
four placements. The memories have typical views only, so their share is an estimate (section 9.3).

==============================  =========  ===============================================
Level                           Power      Source
==============================  =========  ===============================================
asd_top, own cells and SRAMs    21.3 mW    block less the lines below
asd_bank, four placements       112.7 mW   4 x 28.18 mW, bank's run
asd_factor                      24.6 mW    factorization's run
Block                           158.6 mW   top's run
==============================  =========  ===============================================

The 900 MHz grade takes 172.0 mW at TT on the workload at 1,111.1 ps, 8.4% more than the 830 MHz
grade, with the same leakage (section 11).

7 Routing layers and keep-outs
==============================

The top routes signals on M2 to M7 and the partitions on M2 to M6. No signal wire of the top lies
on M1, M8 or M9 (the top's sign-off run, wire length by layer). The use of each layer and what the
parent may place on it over the block are given in the following table.

========  ============================================  ===============================
Layer     Use in the block                              Parent over the block
========  ============================================  ===============================
M1        cell rails                                    nothing
M2        cell rails, signals                           nothing
M3, M4    signals                                       nothing
M5, M6    signals, supply straps every 2.7 um           nothing
M7        signals, supply straps every 10 um            nothing
M8        supply mesh                                   nothing
M9        supply mesh, bump landing                     bumps of section 6.3 only
========  ============================================  ===============================

The abstract LEF obstructs every layer from M1 to M9 over the whole outline, so the parent routes
around the block and reaches its pins from outside the edges on the pins' own layers. The block
sets no halo. The top keeps 0.54 um around its own partitions (flow/asd_top/setup.tcl), and no
other value has been tried.

8 Test
======

8.1 Modes
---------

The values that ``scan_en`` and ``test_mode`` take in each mode are given in the following table.

================  ==========  ============  ====================================
Mode              scan_en     test_mode     Clocks
================  ==========  ============  ====================================
Functional        0           0             clk 830 or 900 MHz, pclk 100 MHz
Scan shift        1           1             both at 100 MHz
Scan capture      0           1             timed at 100 MHz only
================  ==========  ============  ====================================

``test_mode`` must change only between modes, with both clocks stopped. It makes each reset port
drive its logic directly past the synchronizer, whose flops are kept out of the chains, so both
resets must be held high while the chains shift. ``scan_en`` opens every clock gate and has a
buffer tree of its own.

8.2 Chains
----------

The block has nine chains. Chains 0 to 7 run on ``clk`` through the partitions' own chains, and
chain 8 holds the ``pclk`` flops. Every scan flop is an SDFHx1, which has only an inverting output,
so the data inverts at every flop. ``make check-scan`` traces every chain of the placed netlists and
shifts a pattern through it in simulation.

.. include:: generated/asd_top_pins.rst
   :start-after: .. part chains
   :end-before: .. end chains

8.3 Shift timing
----------------

The sign-off mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1, where a clock gate passes no
edge to the timer. The scan paths between gated registers were therefore timed flat on the final
parasitics with ``scan_en`` free and ``test_mode`` at 1, and every path from ``scan_en`` met by
157.4 ps of setup and 49.2 ps of hold (``make flat-timing`` in the sign-off pass of commit 7a8a374,
sessions ``shift_free``, on the 830 MHz grade's layout). Capture with ``test_mode`` high was timed
at the shift clock only, and at-speed capture has not been timed.

9 Timing views
==============

9.1 Views and corners
---------------------

``make abstract-asd_top`` writes the abstract LEF and one Liberty view for each corner from the
routed database and its extracted parasitics. Each view is written in a session of its own, from the
flow mode of constraints/asd_top.sdc, in which ``scan_en`` is free and ``test_mode`` is cut. The
corners are given in the following table. The kit has one extraction rule set, so one SPEF serves
every corner.

=======  ===================================  =========  ===========  ===========================
Corner   View                                 Supply     Temperature  Use
=======  ===================================  =========  ===========  ===========================
SS       build/asd_top/asd_top_ss.lib         0.63 V     100 C        setup
TT       build/asd_top/asd_top_tt.lib         0.70 V     25 C         power, clock slew
FF       build/asd_top/asd_top_ff.lib         0.77 V     0 C          hold
=======  ===================================  =========  ===========  ===========================

The views that flow/lib/abstract.tcl writes from the routed layout carry clock tree path
arcs on ``clk`` and ``pclk``, setup and hold arcs at the synchronous inputs and clock-to-output
arcs at the outputs. ``rst_n`` and ``presetn`` have a setup arc only, and the parent gives them the exceptions of
section 9.5. ``pready``
also has an arc from ``presetn`` through the test-mode reset bypass, which exists only with
``test_mode`` high. The views leave out the block's exceptions that are given with ``-through`` or
``-to``, so they may be tighter than the block.

9.2 Derates and uncertainty
---------------------------

The derates and the uncertainty of the block's timing are given in the following table
(constraints/asd_top.sdc).

==============================  ============  ============  ====================================
Item                            Setup         Hold          Applies to
==============================  ============  ============  ====================================
OCV derate                      1.05 late     0.95 early    every cell and net delay
Memory derate                   1.10 late     0.90 early    cell delays of the four SRAM kinds
Uncertainty                     36 ps         8 ps          clk and pclk
Slew limit                      280 ps        \-            in the flow, 320 ps at sign-off
==============================  ============  ============  ====================================

9.3 What rests on typical-only memory views
-------------------------------------------

The four SRAM kinds (``fakeram_256x128``, ``fakeregfile_32x46``, ``fakeregfile_128x64`` and
``fakeram_256x64``) have one Liberty view, at 0.70 V and 25 C, which every corner uses under the
10% derate. The following figures therefore rest on it and are estimates.

* Every setup and hold margin at the pins of the 21 SRAMs, at all three corners, and the timing
  views of the partitions and the top where a path passes a memory.
* The power of section 6.5 and the IR drops of section 6.4, in so far as they include the memories.
* The clock tree at the memories, whose leaf buffers were sized for the 25 fF clock pins of that
  view (runs/memory_clock_leaf.rst).

The memories also have no GDS of their own and stay empty cells in the block's GDS, so the parent
must merge the memory layouts before its own checks.

9.4 Limits of the views
-----------------------

Each of the top's views is written in a session of its own, with the partitions' views of the same
corner (flow/lib/abstract.tcl reads ``PARTITION_LIBS_SS``, ``_TT`` or ``_FF``), so the FF view times
the paths inside the partitions at FF. The log of the FF view reads the partitions' FF Liberty only
(build/asd_top/abstract_ff.log). The views leave out the exceptions named in section 9.1, and the
SRAM arcs inside them rest on typical views (section 9.3).

9.5 Exceptions for the parent
-----------------------------

The views leave out the exceptions of constraints/asd_top.sdc, so the parent must repeat those that
act on paths through the block's ports. They are given in the following table, in the flow mode
from which the views are written.

========================================  ==============  ==========================================
Exception of the block                    Ports           Paths
========================================  ==============  ==========================================
``set_max_delay``, resets to registers    rst_n, presetn  reset synchronizers, test-mode bypass
``set_false_path -hold``, from resets     rst_n, presetn  as above
``set_max_delay``, between the clocks     scan_en         into the ``pclk`` registers, and inside
``set_false_path -hold``, between clocks  scan_en         as above
``set_false_path``, from ``test_mode``    test_mode       every path of the port
========================================  ==============  ==========================================

Both maximum delays are one core period and ignore clock latency. The period is 1,204.8 ps in
the 830 MHz grade and 1,111.1 ps in the 900 MHz grade.

The parent's lines for an instance ``u_decoder`` whose ``clk`` and ``pclk`` pins are on parent
clocks of the same names are given below. They serve a parent that reads the views and one that
times the block flat from its netlists and SPEF. ``make check-parent-views`` times its parent with
tests/parent_views/asd_parent.sdc, and fails unless that file holds each of these lines exactly.

::

    set_max_delay 1204.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay 1204.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay 1204.8 -ignore_clock_latency -through [get_pins {u_decoder/rst_n u_decoder/presetn}]
    set_false_path -hold -through [get_pins {u_decoder/rst_n u_decoder/presetn}]
    set_false_path -through [get_pins u_decoder/test_mode]

These lines are those of the 830 MHz grade. In the three ``set_max_delay`` lines, a parent of
the 900 MHz grade writes 1111.1 in place of 1204.8 (section 11.1). The crossing lines also bound
the parent's own paths between the two clocks. The parent must not declare the clocks asynchronous with
``set_clock_groups``, which would cut the bounded paths. Each reset bound runs from the parent's
launch register to the block's register without clock latency, as the block's own bound does from
its pin. In the functional and shift modes the parent holds ``scan_en`` and ``test_mode`` with
``set_case_analysis`` on the instance's pins, which on the views removes only the checks of those
two ports.

The views cannot carry the reset bound. Their setup arc at ``rst_n`` and ``presetn`` has the clock
insertion delay taken off, which the bound ignores, so on the views the reset paths come out looser
than in the block by about that delay (section 9.6). The parent must time its reset paths into the
block flat, or hold them to the bound less the insertion delay of section 3.

9.6 Views read by a parent
--------------------------

``make check-parent-views`` times a parent with a register on every port bit of the block, once on
the views and once with the block flat from its netlists and SPEF, at SS for setup and FF for hold.
The flat parent carries the wires of the block's port nets as its own. ``VIEW_DIR`` names the build
of the views, whose final.v and final.spef the flat side reads, so the same target times the
release or the ECO. A port fails where its slack on the views exceeds its flat slack by more than
5 ps, unless a cause found on its flat path covers the excess to within 1 ps
(runs/parent_views.rst). On the views of release 1.5 the check passed with 0 faults. The views
carry the block's derate in their setup and hold arcs, and the parent's own derate scales their
delay arcs, so the parent derates the instance's cells (``-cell_delay``) but not its checks
(``-cell_check``).

Two effects remain that the views cannot hold. The margins that a parent which times the block on
its views must keep at the ports concerned are given in the following table. Each is the largest
excess of view slack over flat slack that the check found on the 830 MHz grade's views of release
1.5, in the whole pass of commit 7a8a374.

===========================  ==========  =========  ===============================================
Ports                        Corner      Margin     Cause
===========================  ==========  =========  ===============================================
rst_n                        SS setup    507.0 ps   bound that ignores clock latency (section 9.5)
presetn                      SS setup    59.0 ps    bound that ignores clock latency (section 9.5)
paddr                        SS setup    25.5 ps    inputs switching together at the decoder
paddr                        FF hold     13.8 ps    inputs switching together at the decoder
===========================  ==========  =========  ===============================================

A reset margin is mostly the early clock arrival at the register that ends the worst reset path
(496.5 ps behind ``rst_n``, 59.3 ps behind ``presetn``), which the view's setup arc takes off. The
``paddr`` margins apply where the parent launches the address bits from registers on one ``pclk``
edge, which the timer counts as switching together at the block's OR gates, while each view arc
is characterized one port at a time. Every other port needs no margin beyond the check's 5 ps.

10 Rebuilding the views
=======================

Every view is built in build/ from a clean checkout by the make targets in the following table, run
in this order.

=========================  ====================================================================
Target                     Result
=========================  ====================================================================
make route-asd_top         every level routed, with the partitions' abstracts on the way
make bump-sources          IR source points in signoff/asd_top.toml, from the top's final.def
make signoff               GDS of every level, the sign-off run of each, then ``make checks``
make abstract-asd_top      build/asd_top/asd_top.lef and asd_top_ss/tt/ff.lib
make handoff               the block's views collected under build/handoff/
make pin-table             doc/generated/asd_top_pins.rst, from the top's final.def
=========================  ====================================================================

``make bump-sources`` must follow any change of the top's outline or mesh and precede the top's
sign-off run, because ``make signoff`` does not run it and the sources it writes are committed.
``make pin-table`` names the build by the checkout's commit, and ``DOC_BUILD_LABEL`` sets another
name. ``make signoff`` was run end to end from a clean checkout of commit 7a8a374
(runs/top_release_15.rst).

Besides the views of section 9, the parent takes the files of the same build that are given in the
following table.

=========================================  ==========================================================
File                                       Content
=========================================  ==========================================================
build/asd_top/final.gds                    layout, with the partitions' GDS merged in
build/asd_top/final.v                      netlist without taps and fillers, partitions as cells
build/asd_bank/final.v                     netlist of the bank
build/asd_factor/final.v                   netlist of the factorization partition
build/asd_top/final.spef                   parasitics of the top's own nets
constraints/asd_top.sdc                    the block's constraints, with its func and shift modes
=========================================  ==========================================================

11 The 900 MHz grade
====================

The 900 MHz grade is the same block at a core clock of 900 MHz, for lanes of up to 115.2 Gb/s
(the specification, section 14). It keeps the outline, pins and pin order of section 2, so it drops
into the parent's placements of the 830 MHz grade unchanged. The orientations of section 2.5, the
bump pattern of section 6.3 and the layer use of section 7 stay as they are. Both grades' tops
keep the footprint of flow/asd_top/footprint.def. The figures of both grades are given in the
following table.

=======================================  ============================  ============================
Figure                                   830 MHz grade                 900 MHz grade
=======================================  ============================  ============================
Core clock ``clk``                       830 MHz (1,204.8 ps)          900 MHz (1,111.1 ps)
Lane rate                                106.25 Gb/s                   up to 115.2 Gb/s
Symbol and codeword stream budgets       540.0 and 480.0 ps            540.0 and 480.0 ps
Core scan ports in func                  481.9 ps (40%)                444.4 ps (40%)
Crossing and reset bounds                1,204.8 ps                    1,111.1 ps
Codeword at full rate, 136 cycles        163.9 ns                      151.1 ns
Throughput, 2,584 cycles per codeword    3.11 us                       2.87 us
Outline and pins                         section 2                     section 2, kept
Setup slack at SS, top                   +104.9 ps                     +98.1 ps
Hold slack at FF, top                    +13.0 ps                      +13.7 ps
Flat timing, worst setup and hold        +72.9 and +10.7 ps            +43.9 and +12.3 ps
Flat margin at the top's ports, setup    +104.3 ps                     +98.9 ps
Power at TT, workload                    158.6 mW                      172.0 mW
Leakage at TT, bank / factor / top run   0.52 / 0.39 / 0.26 mW         0.52 / 0.39 / 0.27 mW
SLVT share, each level                   0%                            0%
Static IR, top and worst partition       1.32% (VDD), 0.99% (VSS)      1.43% (VDD), 1.08% (VSS)
Left of the 2% for the parent            0.68%                         0.57%
View margin at ``rst_n``, SS setup       507.0 ps                      397.6 ps
=======================================  ============================  ============================

The figures of both grades come from the pass of commit 7a8a374: slack, power and leakage from
the whole sign-off runs of each grade's configurations, and the flat timing, the IR split, the SLVT
share and the view margins from the own checks of the same pass (sections 9.6 and 11.2). The grade
uses no SLVT cell, so its leakage is that of the 830 MHz grade. The throughput in cycles holds for
both grades, because the sign-off bench counts cycles and both grades build from the RTL of rtl/.

The 900 MHz grade's timing views and hand-off files come from its own routed layout in
build/g900. Its pins are those of section 2, so the pin tables there hold for it. ``make handoff`` collects its views,
netlists, SPEF, GDS and patched constraints under grade_900/ in build/handoff, each row of
MANIFEST.csv naming the grade. Its parent uses the exceptions of section 11.1.

11.1 Exceptions for the parent
------------------------------

A parent of the 900 MHz grade repeats the exceptions of section 9.5, with the grade's core period
of 1,111.1 ps as the bound of the three ``set_max_delay`` lines. The parent's lines for an
instance ``u_decoder`` whose ``clk`` and ``pclk`` pins are on parent clocks of the same names are
given below. ``make grade-parent-views`` times the parent on the grade's views and flat, with the
grade's patched copy of tests/parent_views/asd_parent.sdc, and fails unless that copy holds each
of these lines exactly.

::

    set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay 1111.1 -ignore_clock_latency -through [get_pins {u_decoder/rst_n u_decoder/presetn}]
    set_false_path -hold -through [get_pins {u_decoder/rst_n u_decoder/presetn}]
    set_false_path -through [get_pins u_decoder/test_mode]

The rest of section 9.5 holds for the grade as written, including the reset paths, which the
parent must time flat or hold to the bound less the insertion delay.

11.2 Views read by a parent
---------------------------

``make grade-parent-views``, within the grade's whole pass (commit 7a8a374), timed the parent of
section 9.6 on the grade's views and flat, and passed with 0 faults. Every port over 5 ps was
within the share of a cause found on its flat path, and no port was pessimistic by more than
5 ps. The margins that a parent which times the grade on its views must keep are given in the
following table, each the largest excess of view slack over flat slack in that run.

===========================  ==========  =========  ===============================================
Ports                        Corner      Margin     Cause
===========================  ==========  =========  ===============================================
rst_n                        SS setup    397.6 ps   bound that ignores clock latency (section 11.1)
presetn                      SS setup    57.2 ps    bound that ignores clock latency (section 11.1)
paddr                        SS setup    26.3 ps    inputs switching together
paddr                        FF hold     11.6 ps    inputs switching together
penable                      FF hold     5.5 ps     inputs switching together
===========================  ==========  =========  ===============================================

Every other port needs no margin beyond the check's 5 ps.
