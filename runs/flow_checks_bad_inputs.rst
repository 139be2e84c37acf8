..
   ----------------------------------------------------------------------------
   flow_checks_bad_inputs.rst -- the flow's checks on inputs that must fail
   ----------------------------------------------------------------------------

=====================================
Flow checks seen to fail on bad input
=====================================

Both checks that the flow adds were run on inputs built to fail, with
``make check-bad-cases``.

The layout checks (``flow/lib/ci_checks.tcl``) read a copy of the stitched
bank in which ``tests/cases/ci_checks_bad/break_layout.tcl`` had pushed a
register file off the die, turned it R90 and left it unfixed, and taken one
inverter off VDD. The constraints were
``tests/cases/ci_checks_bad/asd_bank.sdc``, which names a missing port and
removes the output delay of ``xo_valid``. Every fault was reported, and the
run ended with an error::

  fault    constraint matches no ports: xo_pivot_row
  fault    1 unconstrained endpoints, listed in .../broken.check_setup.rpt
  fault    macro u_mem0.u_macro is not fixed (PLACED)
  fault    macro u_mem0.u_macro lies outside the core
  fault    macro u_mem0.u_macro has orientation R90
  fault    supply pin _14335_/VDD is not on a POWER net

The first try showed no unconstrained endpoint, because
``unset_output_delay`` without ``-clock`` removed nothing (the timer warned
that no such delay was set). The bad constraint file now names the clock.

The floorplan check (``scripts/check_floorplan.py``) read
``tests/cases/floorplan_bad/asd_bank.def`` and its ``setup.tcl``. It found
all twelve planted faults (utilization and its setting, an R0 register file,
a missing keep-out, a cell inside one, a pin on the north edge, a pin and a
routing setting on M7, an unswapped flop and three missing chains) and
exited 1.

On the placed bank the same check passes. At global placement it reports
cells inside the macro keep-outs, which is expected before legalization, so
it is run on the detailed placement only.
