..
   ----------------------------------------------------------------------------
   ci_time.rst -- where the time of make test goes, and the lanes
   ----------------------------------------------------------------------------

==================
Time of make test
==================

1 Parts
=======

``make test`` ran its parts one after the other, and ``.ci/run`` took about 25 minutes on a
clean clone at 8 sign-off jobs. Each part was timed on its own here, at 4 threads (sign-off
``-j 4``, ``THREADS=4``), on a clean build folder. The times are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Part
     - Time (s)
     - Note
   * - ``asd_top`` function checks
     - 795
     - mutants 791, coverage 201, bench 160, side by side
   * - ``asd_factor`` function checks
     - 372
     - mutants 370, coverage 223, bench 207
   * - ``asd_bank`` function checks
     - 345
     - mutants 343, coverage 215, bench 208
   * - ``make ci-flow``
     - 23
     - bank synthesis to scan stitch, flow checks, equivalence
   * - ``make check-bad-cases``
     - 3
     -
   * - ``make check-floorplan-asd_bank``
     - 8
     - with detailed placement
   * - ``asd_bank`` early checks
     - 57
     -
   * - ``make synth-asd_factor``, ``synth-asd_top``
     - 11, 17
     -
   * - ``asd_factor`` early checks
     - 63
     -
   * - ``asd_top`` early checks
     - 109
     -
   * - Sum
     - 1,803
     - 30.1 minutes at 4 threads

The three mutants checks take 83% of the sum. Each starts with a part that more jobs do not
shorten: the mutated RTL is written and the testbench is built and run without a mutant, which
took 4.6 minutes at the top and 3.7 at each partition. Only the mutant runs and proofs after it
(8.6, 2.0 and 2.5 minutes at 4 jobs) spread over the jobs. Run one after the other, the
three checks pay that prefix three times in a row, so 8 jobs against 4 saved little. The flow
and early checks together take under 5 minutes.

2 Lanes
=======

``make test`` ran three lanes side by side at pinned thread counts, about 12 threads in
all, until the module proofs joined as a fourth lane (section 3). The lanes and the times that the parts above give for them are listed in the following
table. The lane times at full thread counts are estimates (prefix plus the mutant runs scaled
by 4 over the job count), because no run here used more than 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 14 48 10 28

   * - Lane
     - Steps
     - Jobs
     - Estimate (min)
   * - ``test-top``
     - ``asd_top`` function checks
     - 6
     - 4.6 + 8.6 x 4/6 = 10.3
   * - ``test-bank``
     - ``asd_bank`` function checks, ci-flow, bad cases, floorplan check, bank early checks,
       top synthesis and early checks
     - 3
     - 3.7 + 2.0 x 4/3 + 3.6 = 10.0
   * - ``test-factor``
     - ``asd_factor`` function checks, synthesis, early checks
     - 3
     - 3.7 + 2.5 x 4/3 + 1.2 = 8.2

No check was dropped. Every lane runs all of its steps and fails at its end if any step
failed. The thread counts are ``TEST_JOBS_asd_top``, ``TEST_JOBS_asd_bank`` and
``TEST_JOBS_asd_factor`` in the Makefile, and the equivalence check of ``ci-flow`` is pinned to
``EQUIV_THREADS`` (4), where it had taken the checker's default before.

The lanes were run once whole at a quarter of their thread counts, to fit the 4 threads
allowed here: ``make test THREADS=1 TEST_JOBS_asd_top=2 TEST_JOBS_asd_bank=1
TEST_JOBS_asd_factor=1 PLACE_THREADS_asd_bank=1 EQUIV_THREADS=1`` on a clean build folder, with
the top's synthesis and early checks still in the factorization lane. It took 29.9 minutes,
against 30.1 minutes for the parts one after the other at 4 threads, so at equal threads the
lanes only keep pace. Every step ran in every lane, and every check passed but ``lock``, which
failed in each sign-off run because this checkout's ``signoff/asd_top.limits.toml`` predates
the locked copy. The longest lane was the factorization lane, whose mutants check took
1,299 s at one job.

3 Whole runs
============

``.ci/run`` ran whole on a clean clone of commit faaf5b0, with only PATH and an empty HOME, from
06:01 to 06:20 UTC on 23 December 2026, with no other job on the machine: 19 min 7 s, exit 0.

``.ci/run`` ran whole on a clean clone of commit 4d81a23, started with ``env -i`` so that only
PATH and an empty HOME were set, from 03:28 to 03:50 UTC on 23 December 2026: 22 min 28 s, exit 0.
It ran beside the whole sign-off pass of the same commit, which held eight cores, and its
factorization lane now also builds the ECO's sources and runs the sign-off's lock, design and
bench checks on signoff/asd_top_eco.toml.

``.ci/run`` ran whole on a clean clone of commit 634704f the same way, from 00:06 to 00:25 UTC on
23 December 2026: 19 min 28 s, exit 0, with the same 53 targets of the module proofs.

``.ci/run`` ran whole on a clean clone of commit 28e78fc, started with ``env -i`` so that only
PATH and an empty HOME were set, from 22:58 to 23:17 UTC on 22 December 2026: 18 min 32 s, exit 0,
with no other job on the machine. The module proofs now run as a fourth lane at three jobs, 15
threads in all with the other lanes, and their list grew to 53 targets. Their lane was the
longest, from the start of the run to its end, and every proof passed and every control failed
as it must. The top's mutants check took 602 s in its own lane.

``.ci/run`` ran whole on a clean clone of commit 80fc448, started with ``env -i`` so that only
PATH and an empty HOME were set, from 18:46 to 19:05 UTC on 22 December 2026: 18 min 33 s, exit 0.
The top's lane now ends with ``make module-proofs`` at two jobs, whose 11 proofs passed and 12
controls failed as they must; its longest proof, the controller's guarantee of ``asd_top`` 24,
took 363 s there against 69 s alone. The clone of commit 2ef24a7, before the module proofs
joined, took 12 min 35 s the same way.

``.ci/run`` ran whole on a clean clone of commit 8b9ecee, with an empty HOME and a build folder of
its own, from 02:32 to 02:43 UTC on 22 December 2026: 11 min 10 s, exit 0, with no other job on the
machine. The lanes ran at their pinned thread counts, about 12 in all. An earlier whole run, on a
clean clone of commit 35587e3, took 16 min 48 s. How much other jobs on the machine would take
from the lanes was not measured.
