..
   ----------------------------------------------------------------------------
   reset_pulse_case.rst -- one-edge reset pulses on release 1.2 and the ECO
   ----------------------------------------------------------------------------

===========================
Reset pulses of one edge
===========================

The reset stretch ECO (eco/reset_stretch) makes the end flops of the core reset take the
synchronizer output and the stage after it together. A low level on ``rst_n`` sampled by k
rising edges of ``clk`` then resets every unit of the core for k + 1 cycles, entering reset
3 edges after the fall instead of 4 and leaving it 4 edges after the rise as before. A pulse
of one edge on ``presetn`` resets the APB logic for its one full cycle.

The ECO's bench checks this with a sequence of reset pulses that the run
``+test=reset_transfer +seed=5 +pulse`` makes after its own part. eco/reset_stretch/bench.patch
adds the sequence and the ``+pulse`` plusarg, and eco/reset_stretch/design.patch adds
``+pulse`` to that run's plusargs entry. ``make eco-sources`` applies both to the copies in
build/eco/src. The released tb/ and design.json are unchanged. The bench sees the block at its
ports only.

1 Sequence
==========

The own part of reset_transfer runs first, unchanged, with its own record times
(tests/cases/cycles/reset_transfer_5.hex). The sequence then decodes the same backtoback case
(two codewords, default CONFIG) four times with the input and output streams at full rate.
CONFIG is first written to 32'h0000_13FF, whose budget of 255 acts as 160, so that an APB
reset shows in CONFIG without changing the decoding. Each core pulse is low for exactly one
``clk`` edge, and the next pass offers its first beat in the cycle in which the core logic
enters reset (3 edges after the fall). The passes are listed in the following table.

======  ==================================================================================
Pass    Content and checks
======  ==================================================================================
1       reference pass: both records checked, and the cycle of every input and output
        beat taken at the ports logged from the pass's first beat
2       pulse placed so that the 64th DECIDE beat of the bank exchange, at cycle 1353,
        is on the exchange in the cycle that ends on the fourth edge after the fall, the
        one reset cycle that a core without the stretch gives. A DECODED read follows at
        once (0, with pslverr 0 or 1), and once STATUS[0] is clear it must read 0 with
        pslverr 0.
3       pulse placed the same way on the first conversion start of the expansion unit,
        at cycle 3287
4       decoded whole: every beat against the expected stream, exactly 272 beats in 2
        records, each record ending on the cycle of pass 1, and DECODED, FAILED, FRAMING
        and CORRECTED at the end. The APB pulses are made during this pass.
======  ==================================================================================

Passes 2 and 3 must repeat pass 1 beat for beat at the ports up to the aimed cycle, or the
run fails. The three ``presetn`` pulses of pass 4 are listed in the following table. Each
follows a CONFIG write of 32'h0000_13FF.

=================================  ===============================================================
Pulse                              Expected outcome
=================================  ===============================================================
during a DECODED read's waits      pready low in the APB reset cycle. The read completes
                                   afterwards with pslverr 0 and the count, and a CONFIG read
                                   right after it returns 32'h0000_13A0 with no wait state.
before a setup in the reset cycle  32'h0000_13A0, pslverr 0, one wait state
before a setup in the next cycle   32'h0000_13A0, pslverr 0, no wait state
=================================  ===============================================================

The records of the sequence are not held to a file of tests/cases/cycles. Before the
sequence starts, every timed record of the own part must have ended, and later records are
held to the reference pass only.

2 Pulse placement
=================

The aimed events are inside the block, so their cycles are constants of the bench
(``PULSE_DECIDE_CYCLE`` 1353 and ``PULSE_CONVERT_CYCLE`` 3287, counted from the pass's
first beat). They were measured on the RTL of release 1.2 with a copy of the ECO's bench,
not committed, that adds probes on ``xi_valid``/``xi_op`` of the top and on
``u_factor.u_expand.convert_start`` during the reference pass. Its lines were::

   PROBE DECIDE 64 at cycle 1353
   PROBE first conversion start at cycle 3287

The values are those the earlier version of the sequence measured in its own run
(``+test=reset_pulse +seed=8``) on both release 1.2 and the ECO. A change of the design that
moves either event leaves the constants stale, and the run cannot see this. The values must
then be measured again in the same way.

3 Checks at the ports
=====================

tb/asd_tb_checks.sv holds the handshake windows for every reset after the bench is armed, in
every run: ``cw_valid`` must be low from the fourth edge after the fall of ``rst_n`` to the
fourth after its rise, ``sym_ready`` to the fifth, and ``pready`` from the third edge after the
fall of ``presetn`` to the second after its rise. These windows hold for a pulse as for a long
reset. The frame and record order check and the backpressure check start over across the
whole span from the fall to the end of the reset, because transfers made before the logic
enters reset belong to the dropped traffic.

4 Changes for the sign-off's bench rules
=========================================

The first version added a thirteenth run (``+test=reset_pulse +seed=8``) and read six unit
resets and two exchange signals of the block by hierarchical reference. The sign-off of the
ECO rejected it::

   FAIL  design  fail bench/runs: 13 runs (at most 12)
                 fail bench/inside: 11 places where the bench reaches inside the design: ...
   ERROR power / ir / gatesim: the bench does not build: asd_tb.sv:149: Can't find definition
         of 'reset_top_n' in dotted variable/method: 'dut.reset_top_n'

The sign-off allows at most 12 runs, and the released design description has 12. No released
run is dropped or replaced. The sequence was folded into reset_transfer, whose case is already
backtoback. The changes are listed in the following table.

=====================================  ========================================  ========================================
Item                                   First version                             Now
=====================================  ========================================  ========================================
runs of the ECO's bench                13                                        12
where the sequence runs                own run ``reset_pulse``, seed 8           after reset_transfer, seed 5, ``+pulse``
pulse placement                        from probes in the reference pass         constants measured on release 1.2
aim check of passes 2 and 3            exchange beats and conversion starts      input and output beats at the ports
unit reset entry and length            asserted at six unit reset pins           not checked
references into the block              11                                        0
=====================================  ========================================  ========================================

5 Commands
==========

The bench was built as tests/cases/record_times.py builds it, from the project root, with the
design files of the design description, models/\*.v and the bench files::

   make eco-sources
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module asd_tb \
     --x-initial unique --x-assign unique -j 2 --Mdir OBJ -o bench -CFLAGS -O1 \
     DESIGN_FILES models/*.v build/eco/src/tb/asd_tb_checks.sv build/eco/src/tb/asd_tb.sv
   OBJ/bench +test=reset_transfer +seed=5 +pulse +period_ns=1.2048

DESIGN_FILES was rtl/\*.sv for release 1.2 and build/eco/src/rtl/\*.sv for the ECO. Every run
of build/eco/src/design.json was run the same way on the ECO build. Release 1.2 was also run
with ``+verilator+error+limit+1000`` ahead of the plusargs, so that the run goes on past the
first failed assertion. The sign-off's design and bench groups were run on the ECO with::

   signoff run signoff/asd_top_eco.toml --only design,bench -j 2 --out build/eco_try

6 Results
=========

6.1 ECO
-------

All 12 runs of the ECO's bench pass, record times included. The lines of the sequence are::

   PULSE reference pass: records end at cycles 5620 and 7148, pulses aimed at cycles 1353 and 3287
   PULSE DECODED read just after the reset pulse: 00000000 pslverr 1, 1 wait states
   PULSE DECIDE pulse aimed at cycle 1353, 272 port beats before it as in the reference pass
   PULSE conversion pulse aimed at cycle 3287, 272 port beats before it as in the reference pass
   PULSE DECODED read held across the APB reset pulse: 00000001 pslverr 0, 10 wait states
   SUMMARY test=reset_transfer case=backtoback beats 272 records 2 errors 0 assertion failures 0
   BENCH PASS

All 12 runs also pass in the four-state simulator (``make eco-case`` runs the folded run
alone, tools/README.rst), 31 s for the twelve at two threads, with the same PULSE lines. The
sign-off's design and bench groups pass::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 136 s
   pass  bench/runs                   12 runs (at most 12)
   pass  bench/inside                 0 places where the bench reaches inside the design
   pass  run/test=reset_transfer,seed=5,pulse BENCH PASS

The wall times were taken with one run after the other at one thread, with the machine's load
average near 9 on its 15 cores. They are given in the following table. A bench build took 196
to 208 s at two threads and 309 to 317 s at one, and is not counted.

=============================================  ===============
Runs                                           Wall time (s)
=============================================  ===============
reset_transfer with the sequence, ECO          2.6
all 12 runs of the ECO's bench                 16.7
reset_transfer with the sequence, release 1.2  4.3 (to the watchdog)
=============================================  ===============

6.2 Release 1.2
---------------

The ECO's reset_transfer fails on release 1.2 at the ports. Its own part stops on the first
failed assertion, because release 1.2 enters reset on the fourth edge::

   [453.000 ns] %Error: asd_tb_checks.sv:114: Assertion failed in asd_tb.checks: sym_ready high 4 clk edges after rst_n fell

Run on past the assertions, the own part fails one more window check, both pulses land where
they were aimed at the ports, and after the conversion pulse no codeword leaves the block::

   [7174.000 ns] %Error: asd_tb_checks.sv:107: Assertion failed in asd_tb.checks: cw_valid high 4 clk edges after rst_n fell
   PULSE DECIDE pulse aimed at cycle 1353, 272 port beats before it as in the reference pass
   PULSE conversion pulse aimed at cycle 3287, 272 port beats before it as in the reference pass
   BENCH ERROR 67581.122 ns: watchdog: no transfer for 30000 clk cycles (input beat 272 of 272, output beat 0, record 0)
   SUMMARY test=reset_transfer case=backtoback beats 0 records 0 errors 1 assertion failures 2
   BENCH FAIL

The sequence on its own therefore tells release 1.2 from the ECO by the stall after the
conversion pulse. No window check fails at the pulses themselves. With the first version's
probes, which were not committed, the stall was traced to the conversion: ``convert_start``
is high in the only reset cycle of ``u_factor``, and forcing ``convert_active`` and
``convert_reading`` low after that cycle removed it. The DECIDE pulse alone left nothing at
the ports on release 1.2. Its DECIDE beat ran in the banks after the one-cycle reset, and the
next pass decoded both codewords on the cycles of the reference pass.

6.3 Checks seen to fail
-----------------------

Two checks new in this version were made to fail once in a copy of the bench, not
committed, on the ECO's RTL. Shifting the origin of pass 3 by one cycle failed the aim check::

   BENCH ERROR 30969.890 ns: conversion pulse: beat 135 of 272 before cycle 3287 differs from the reference pass (cycle 235 kind 1, reference cycle 135 kind 1)

Counting one timed record more than the file holds failed the check made before the sequence::

   BENCH ERROR 16338.217 ns: 2 records ended, 3 are timed

7 Not checked
=============

* The entry of the unit resets on the third edge and their length of k + 1 cycles are no
  longer checked, because the bench cannot read the unit reset pins. At the ports, the entry
  is checked by the handshake windows of rst_core and reset_transfer, which fail on release
  1.2. The length is not checked at all. A one-cycle unit reset is seen only through the
  stall after the conversion pulse.
* The bench cannot see whether a pulse lands on the aimed DECIDE beat or conversion start.
  The aim check compares only the port beats before the aimed cycle, and in this case all of
  them are the 272 input beats. A change in the block's internal timing that leaves the input
  beats alone moves the aimed event without failing the run.
* The DECIDE pulse has no effect at the ports on release 1.2, so that half of the sequence
  does not tell the two designs apart.
* The sequence's records are held to its own reference pass, not to a file of
  tests/cases/cycles. A change that slows every pass alike is not caught by it. Its RECORD
  lines follow those of the own part, numbered from 0 again, and record_times.py would read
  them if the ``+pulse`` entry ever entered the released design description.
* In passes 2 and 3 both buffers hold a frame at the pulse, so ``sym_ready`` is low anyway
  and the new first beat cannot be taken before the logic enters reset.
* Only a DECIDE beat was aimed at, not a PASS beat, and only the first conversion start of a
  codeword. No pulse of two or more edges, and no pulse that falls again while the units are
  still in reset, was run.
* The DECODED read right after the DECIDE pulse returned pslverr 1 (STATUS[0] still set), so
  the branch in which the core has already left reset at that read is not reached. The first
  version, with seed 8 and no run before the sequence, reached that branch and not this one.
* The wait count of a transfer held across an APB reset is not specified. The run requires
  more than 5 wait states (the read was caught by the reset) and the right count.
* Test mode, in which the synchronizers are bypassed, was not run. The sequence was not run on
  the gate-level netlist, and the sign-off's groups other than design and bench were not run.
* doc/interface.rst, section 3.2, still gives 4 edges and a two-edge minimum pulse.
