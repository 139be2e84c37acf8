..
   ----------------------------------------------------------------------------
   top_faults.rst -- STATUS[1] and counter read faults, before and after
   ----------------------------------------------------------------------------

==========================================================
Top faults: STATUS[1] after a write, a read across a reset
==========================================================

Two faults of the top's APB side were mended in commits 21a114a (rtl/asd_config_cdc.sv) and
4676558 (rtl/asd_counters.sv). Their parent ac28144 holds the RTL before both mends, and no other
file of rtl/ differs between ac28144 and the mended branch. The testbench gains one sequence for
each fault. Each fails on ac28144 and passes on the mended RTL in both simulators.

The sign-off allows at most twelve bench runs, and design.json already had twelve. A first try
with two new entries failed the design group (``fail bench/runs: 14 runs (at most 12)``). Each
sequence therefore follows the own part of an existing run and is switched on by a plusarg in that
run's entry, as ``+pulse`` is in reset_transfer. The entries are listed in the following table.

=========================================  =======================================  ==========================
Entry in design.json                       Sequence                                 Record times
=========================================  =======================================  ==========================
``+test=budget +seed=7 +status_poll``      STATUS polled after each CONFIG write    budget_7_status_poll.hex
``+test=rst_core +seed=3 +reset_sweep``    FAILED read across a core reset, swept   rst_core_3_reset_sweep.hex
=========================================  =======================================  ==========================

The bench prints ``PART NAME`` where a sequence starts and holds its records to
tests/cases/cycles/TEST_SEED_PART.hex, so a run without the plusarg keeps its own file. The
partitions' design descriptions (designs/asd_bank.json, designs/asd_factor.json) keep the entries
without the plusargs.

1 STATUS[1] right after a CONFIG write
======================================

``config_update`` is high in the ``pclk`` cycle after a write's access phase, and ``pending_q``
is set only at the end of that cycle. A STATUS read whose setup phase falls on that edge read 0,
where section 6.4 of the interface gives the transfer as pending from the write on. The core takes
the value 2 ``pclk`` periods and 3 to 4 ``clk`` cycles after the access phase, so a frame started
on that STATUS read is decoded under the old value. No existing run saw it, because
``program_config`` leaves one idle edge between the write and the read, by which ``pending_q``
is set. The mend adds ``config_update`` to the pending flag.

``+status_poll`` sends the budget case once more after the budget run's own part, with input gaps
off and each frame from idle. Before each frame its CONFIG value is written, and STATUS is read
back to back from the edge after the access phase until STATUS[1] clears. Every read before that
must read 32'h2, the first one included, and the frame is offered on the edge that completes the
read of 0. Its output beats are checked against the case, which the reference model decoded under
the frame's own value. 9 of the 13 writes change the value. Frame 0 fails at 32'h0000_1264 and
decodes at the default (specification, section 5.3), so a frame 0 decoded under the old value
leaves 136 beats where one failure beat is expected.

The lines of the Verilator run on ac28144 are given below. The output stream is out of step after
the first frame, so the run ends at the watchdog.

::

   BENCH ERROR 39958.217 ns: STATUS read set up right after the CONFIG write of 00001264 reads 00000000, no transfer pending
   CONFIG 00001264 written, STATUS[1] set in 0 back-to-back reads
   BENCH ERROR 45889.858 ns: output beat 1633 (record 13 beat 0): expected last 1 status 01 data 0000000000, got last 0 status 44 data 4df0f0385f
   BENCH ERROR 45889.858 ns: record 0 ends at cycle 37790, expected at 35251 (late)
   BENCH ERROR 96904.542 ns: watchdog: no transfer for 30000 clk cycles (input beat 680 of 1768, output beat 2043, record 17)
   SUMMARY test=budget case=budget beats 2043 records 17 errors 149 assertion failures 0
   BENCH FAIL

The lines of the sign-off's run on the mended RTL are given below. All 13 writes read STATUS[1]
set in 3 back-to-back reads.

::

   CONFIG 00001264 written, STATUS[1] set in 3 back-to-back reads
   CONFIG 9 of 13 frames follow a write that changed the value
   SUMMARY test=budget case=budget beats 3266 records 26 errors 0 assertion failures 0
   BENCH PASS

2 Counter read across a core reset
==================================

``snapshot_ack`` and ``snapshot_data`` were cleared by the core reset. When the units entered
reset after the APB side's synchronizer had sampled the raised acknowledge, but before the APB
side took the word, the word was cleared under that acknowledge. STATUS[0] reached the APB side
only after it had taken the word, so the read ended with pslverr 0 and prdata 0 while the core was
still in reset (design review, row E3). The mend keeps both registers out of the core reset and
captures only while the core is out of reset, so the word holds until the request falls.

``+reset_sweep`` loads the short_frames case after the rst_core run's own part. Two short frames
answered by framing failures leave FAILED at 2, which a read confirms. The sweep then starts a
FAILED read in each of 100 steps and drops ``rst_n`` for 30 ``clk`` cycles at k times a third of
the ``clk`` period (1.204 ns as simulated) after the read's setup edge, for k = 0 to 99, which
spans four ``pclk`` periods. After each reset the case is sent again and FAILED is read back. The
read must end with pslverr 1 and prdata 0, or with pslverr 0 and the count held before the reset.
A fall that would lie within 20 ps of a ``clk`` edge is moved 50 ps later, so that both
simulators sample it on the same edge, which moved two offsets (18.913 and 26.538 ns). The first
``clk`` edge after the setup edge lay 0.001 to 1.197 ns after it over the steps.

The outcomes by offset are given in the following table, from the Verilator runs on both RTL
versions.

===================  =======  ==================================  ==================================
Offset of the fall   Steps    ac28144                             Mended
===================  =======  ==================================  ==================================
0.000 to 5.619 ns    15       pslverr 1, prdata 0, 3 waits        pslverr 1, prdata 0, 3 waits
6.020 to 15.251 ns   24       pslverr 1, prdata 0, 4 waits        pslverr 1, prdata 0, 4 waits
15.652 to 35.719 ns  51       pslverr 0, prdata 0, 4 waits        pslverr 0, prdata 2, 4 waits
36.120 to 39.732 ns  10       pslverr 0, prdata 2, 4 waits        pslverr 0, prdata 2, 4 waits
===================  =======  ==================================  ==================================

The lines of the Verilator run on ac28144 are given below.

::

   BENCH ERROR 26029.989 ns: FAILED read with rst_n falling 15.652 ns after its setup edge ends with pslverr 0 prdata 00000000 (4 wait states), expected pslverr 1 with 0 or pslverr 0 with the count held, 00000002
   SWEEP 100 offsets: 39 error responses, 10 snapshots of the count held, 51 cleared words with pslverr 0, 0 other
   SUMMARY test=rst_core case=short_frames beats 2 records 2 errors 52 assertion failures 0
   BENCH FAIL

The lines of the sign-off's run on the mended RTL are given below.

::

   SWEEP rst_n falls 15.652 ns after the setup edge, clk 1.093 ns after it: pslverr 0 prdata 00000002, 4 wait states
   SWEEP 100 offsets: 39 error responses, 61 snapshots of the count held, 0 cleared words with pslverr 0, 0 other
   SUMMARY test=rst_core case=short_frames beats 2 records 2 errors 0 assertion failures 0
   BENCH PASS

3 Record times
==============

``python3 tests/cases/record_times.py`` wrote the record times of all twelve runs on the mended
RTL. The files of the existing runs came out unchanged, so neither mend moves an existing record.
The two sequences' files were written again with ``python3 tests/cases/record_times.py rst_core
budget`` after their record waits were moved to falling ``clk`` edges. Before this change the
script stopped at reset_transfer with ``+pulse`` (``record 0 out of order``), whose sequence
numbers its records from 0 again, and wrote no file after it. The results are given in the
following table.

==============================  =======  ================  ===================
File                            Records  Last at cycle     Change
==============================  =======  ================  ===================
the twelve existing files       \-       \-                none
budget_7_status_poll.hex        13       86,414            new
rst_core_3_reset_sweep.hex      202      37,830            new
==============================  =======  ================  ===================

4 Commands
==========

The RTL of ac28144 was laid out in build/unmended/rtl from the files of rtl/ and ``git show
ac28144:rtl/FILE`` for asd_config_cdc.sv and asd_counters.sv, with a copy of design.json whose
``files`` name that folder. The bench was built as tests/cases/record_times.py builds it and run
from the project root::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module asd_tb \
     --x-initial unique --x-assign unique -j 2 --Mdir OBJ -o bench -CFLAGS -O1 \
     build/unmended/rtl/*.sv models/*.v tb/asd_tb_checks.sv tb/asd_tb.sv
   OBJ/bench +verilator+seed+1 +test=budget +seed=7 +status_poll +period_ns=1.2048
   OBJ/bench +verilator+seed+1 +test=rst_core +seed=3 +reset_sweep +period_ns=1.2048

The mended RTL was judged by the sign-off's lock, design and bench groups::

   signoff run signoff/asd_top.toml --only lock,design,bench -j 2 --out build/signoff_bench

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 83 s

The twelve runs took 12.1 s together in that group, 3.4 s of them for budget and 1.3 s for
rst_core. The four-state runs, their commands and the wall times of each run in both simulators
are given in tools/README.rst, section 7. Both simulators gave the same log lines for both
sequences on both RTL versions.

5 Not checked
=============

* The partitions' sign-off runs neither sequence, because their design descriptions keep the
  entries without the plusargs.
* The sign-off's coverage, mutants and gatesim groups were not run. gatesim repeats both
  sequences on the netlists, where the sweep's outcome at each offset may differ.
* An error response is not checked to complete in the cycle after STATUS[0] is set, because the
  bench cannot read STATUS while the counter read waits. Only its pslverr and prdata are checked.
* The sweep does not choose the phase of ``clk`` at the setup edge. It follows from the step's
  start and covers the whole period only loosely. Only the 830 MHz period was run.
* On ac28144 the ``+status_poll`` run stops at the watchdog after five frames, so the other eight
  writes were not polled there. Whether a frame other than 0 and 1 decodes differently under the
  value before it is not known. The STATUS check fails on every write on ac28144.
* The whole bench was run in the four-state simulator on the mended RTL only. On ac28144 only the
  two runs above were run.
* The ECO patches in eco/reset_stretch do not apply to this branch in a dry run, as they did not
  at a055d95, because ac28144 wrote the reset stretch into rtl/ and tb/. ``make eco-sources`` was
  not run.
* Review row E3 and the README's list of open points were not updated here.
