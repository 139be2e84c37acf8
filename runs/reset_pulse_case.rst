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
of one edge on ``presetn`` resets the APB logic for its one full cycle. The run
``+test=reset_pulse +seed=8`` of the ECO's bench checks this at the ports and at the reset
pins of the units. It is added by eco/reset_stretch/bench.patch, which ``make eco-sources``
applies to the copy of tb/ in build/eco/src. The released tb/ is unchanged.

1 Case
======

The run decodes the backtoback case (two codewords, default CONFIG) four times with the
input and output streams at full rate. CONFIG is first written to 32'h0000_13FF, whose
budget of 255 acts as 160, so that an APB reset shows in CONFIG without changing the decoding.
Each core pulse is low for exactly one ``clk`` edge, and the next pass offers its first beat
in the cycle in which the core logic enters reset (3 edges after the fall), the first cycle
in which the specification keeps a beat out of the dropped traffic. The passes are listed in
the following table.

======  ==================================================================================
Pass    Content and checks
======  ==================================================================================
1       reference pass: both records checked, and every PASS and DECIDE beat on the bank
        exchange (``xi_valid``, ``xi_op`` of the top) and every conversion start of the
        expansion unit (``u_factor.u_expand.convert_start``) logged with its cycle from the
        pass's first beat. The 64th DECIDE beat lies at cycle 1353, the first conversion
        start at cycle 3287.
2       pulse placed so that the DECIDE beat of cycle 1353 is on the exchange in the cycle
        that ends on the fourth edge after the fall, the one reset cycle that a core
        without the stretch gives. A DECODED read follows at once (0, with pslverr 0 or
        1), and once STATUS[0] is clear it must read 0 with pslverr 0.
3       pulse placed the same way on the conversion start of cycle 3287
4       decoded whole: every beat against the expected stream, exactly 272 beats in 2
        records, each record ending on the cycle of pass 1, and DECODED, FAILED, FRAMING
        and CORRECTED at the end. The APB pulses are made during this pass.
======  ==================================================================================

Passes 2 and 3 must repeat pass 1 event for event up to the aimed cycle, or the run fails,
so a pulse never lands elsewhere unnoticed. The three ``presetn`` pulses of pass 4 are listed
in the following table. Each follows a CONFIG write of 32'h0000_13FF.

=================================  ===============================================================
Pulse                              Expected outcome
=================================  ===============================================================
during a DECODED read's waits      pready low in the APB reset cycle. The read completes
                                   afterwards with pslverr 0 and the count, and a CONFIG read
                                   right after it returns 32'h0000_13A0 with no wait state.
before a setup in the reset cycle  32'h0000_13A0, pslverr 0, one wait state
before a setup in the next cycle   32'h0000_13A0, pslverr 0, no wait state
=================================  ===============================================================

2 Checks added to the testbench
================================

tb/asd_tb.sv passes the reset pins of ``u_bank0`` to ``u_bank3`` and ``u_factor`` and the
top's own unit reset (``reset_top_n``) to tb/asd_tb_checks.sv by hierarchical reference. For
every reset that starts after the bench is armed, in every run, the checks assert that the reset lasts at least two
cycles, that it lasts k + 1 cycles for ``rst_n`` sampled low by k edges, and that it is first
sampled low on the fourth edge after the fall. The handshake checks now follow the same
latencies: ``cw_valid`` must be low from the fourth edge after the fall of ``rst_n`` to the
fourth after its rise, ``sym_ready`` to the fifth, and ``pready`` from the third edge after
the fall of ``presetn`` to the second after its rise. These windows hold for a pulse as for a
long reset, where the earlier checks covered long resets only. The frame and record order
check and the backpressure check start over across the whole span from the fall to the end of
the reset, because transfers made before the logic enters reset belong to the dropped
traffic.

3 Commands
==========

The bench was built as tests/cases/record_times.py builds it, from the project root, with the design files
of the design description, models/\*.v and the bench files::

   make eco-sources
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module asd_tb \
     --x-initial unique --x-assign unique -j 4 --Mdir OBJ -o bench -CFLAGS -O1 \
     DESIGN_FILES models/*.v build/eco/src/tb/asd_tb_checks.sv build/eco/src/tb/asd_tb.sv
   OBJ/bench +test=reset_pulse +seed=8 +period_ns=1.2048

DESIGN_FILES was rtl/\*.sv for release 1.2 and build/eco/src/rtl/\*.sv for the ECO. Every run
of build/eco/src/design.json was run the same way on the ECO build. Release 1.2 was also run
with ``+verilator+error+limit+1000`` ahead of the plusargs, so that the run goes on past
the first failed assertion and the ports can be seen.

4 Results
=========

4.1 Release 1.2
---------------

Run with the commands of section 3, the case stops at the first pulse, on the first
assertion::

   PULSE reference pass: DECIDE 64 at cycle 1353, first conversion start at cycle 3287
   [10868.000 ns] %Error: asd_tb_checks.sv:144: Assertion failed in asd_tb.checks.unnamedblk1: u_bank0 reset sampled first 5 clk edges after rst_n fell, expected 4
   %Error: build/eco/src/tb/asd_tb_checks.sv:144: Verilog $stop
   Aborting...

Run on past the assertions, every unit reset lasts one cycle at both pulses (36 failed
assertions, three for each of the six resets at each pulse), both pulses land where they were
aimed, and after the pulse on the conversion start no codeword leaves the block::

   [10869.000 ns] %Error: asd_tb_checks.sv:152: Assertion failed in asd_tb.checks.unnamedblk1: u_bank0 reset lasted 1 cycle, at least 2 are needed
   PULSE DECIDE pulse aimed at cycle 1353, 128 events before it as in the reference pass
   PULSE conversion pulse aimed at cycle 3287, 321 events before it as in the reference pass
   BENCH ERROR 51471.602 ns: watchdog: no transfer for 30000 clk cycles (input beat 272 of 272, output beat 0, record 0)
   SUMMARY test=reset_pulse case=backtoback beats 0 records 0 errors 1 assertion failures 36
   BENCH FAIL

At the ports, all 272 input beats of pass 4 are taken and no output beat follows. Copies of
the testbench with extra displays and forces, which are not committed, took the two pulses
apart on release 1.2:

* With the DECIDE pulse alone, the DECIDE beat is on ``xi_valid``/``xi_op`` in the only reset
  cycle and in ``u_bank0.in_valid``/``in_op`` in the cycle after it, so it runs after the
  reset. The next pass still decodes both codewords, each record on the cycle of the reference
  pass, and the counters are right. Nothing shows at the ports, and only the unit reset
  assertions fail.
* With the conversion pulse alone, ``convert_start`` is high in the only reset cycle of
  ``u_factor``, and the block stalls as above. ``poly_ready``, sampled every 2,000 cycles, was
  low at every sample from about 3,700 cycles after the pulse on. The same cycle also leaves
  an INIT beat in the banks' exchange registers.
  Forcing ``convert_active`` and ``convert_reading`` low after that cycle removes the stall,
  while forcing the banks' ``in_valid`` low does not, so the stall comes from the conversion.

The whole ECO bench was also run on release 1.2. rst_core and reset_transfer stop on
``sym_ready high 4 clk edges after rst_n fell``, because release 1.2 enters reset on the
fourth edge. The other ten runs pass on release 1.2 with the ECO's bench.

4.2 ECO copy
------------

The case passes, and so do the other twelve runs of the ECO's bench, record times included.
The ECO's lines of the case are::

   PULSE reference pass: DECIDE 64 at cycle 1353, first conversion start at cycle 3287
   PULSE DECODED read just after the reset pulse: 00000000 pslverr 0, 4 wait states
   PULSE DECIDE pulse aimed at cycle 1353, 128 events before it as in the reference pass
   PULSE conversion pulse aimed at cycle 3287, 321 events before it as in the reference pass
   PULSE DECODED read held across the APB reset pulse: 00000001 pslverr 0, 10 wait states
   SUMMARY test=reset_pulse case=backtoback beats 272 records 2 errors 0 assertion failures 0
   BENCH PASS

The case also passed with ``+verilator+rand+reset+1`` and ``+verilator+rand+reset+2``, and
all thirteen runs passed in the four-state simulator (tools/README.rst), 30 s for the
thirteen. The outcomes are compared in the following table.

=================================  ================================  ================================
Item                               Release 1.2                       ECO
=================================  ================================  ================================
unit resets per one-edge pulse     1 cycle, from the 4th edge        2 cycles, from the 3rd edge
DECIDE beat after the pulse        runs in the banks                 none reaches the banks
conversion after the pulse         keeps running, block stalls       not started
codewords after the pulses         none (watchdog)                   2 of 2, each on its reference
                                                                     cycle
APB pulses                         not reached                       as specified
case verdict                       BENCH FAIL                        BENCH PASS
=================================  ================================  ================================

The wall times were taken one run after the other at one thread, with the machine's load
average at 12 to 15 on its 15 cores, and varied by up to half between repeats. They are
given in the following table. A Verilator build took 103 to 210 s and is not counted.

=====================================  ===============
Runs                                   Wall time (s)
=====================================  ===============
reset_pulse on the ECO                 0.9 to 1.5
all 13 runs of the ECO's bench         14.4 to 16.3
all 12 runs of release 1.2's bench     11.4 to 13.5
=====================================  ===============

5 Not checked
=============

* The run's records are held to its own reference pass and not to a file of
  tests/cases/cycles, because record_times.py times only the runs of the released design
  description. A change that slows every pass alike is not caught by this run. A 20-cycle
  stall of the candidate port's end-of-list beat, forced in a copy of the bench, did not move
  either record, and whether the force took effect was not established. Holding ``cw_ready``
  low for 20 cycles did move record 0 and failed the run, and dropping one DECIDE beat failed
  the aim check.
* In passes 2 and 3 both buffers hold a frame at the pulse, so ``sym_ready`` is low anyway
  and the new first beat cannot be taken before the logic enters reset. The entry on the third edge
  is checked in this run only by the unit reset assertions. At the ports it is checked by the
  handshake windows in rst_core and reset_transfer.
* Only a DECIDE beat was aimed at, not a PASS beat, and only the first conversion start of a
  codeword. No pulse of two or more edges, and no pulse that falls again while the units are
  still in reset, was run. The entry and length assertions assume that the units' reset
  ends before the next fall.
* A core pulse is too short to be seen in ``pclk``. The DECODED read right after it returned
  pslverr 0, so the branch in which STATUS[0] is still set was not reached.
* The wait count of a transfer held across an APB reset is not specified. The run requires
  more than 5 wait states (the read was caught by the reset) and the right count.
* Test mode, in which the synchronizers are bypassed, was not run.
* doc/interface.rst, section 3.2, still gives 4 edges and a two-edge minimum pulse. The
  sign-off command's own bench check was not run on the ECO.
