..
   ===========================================================================
   signoff-13.rst : make signoff from an empty build folder at 7085ca9
   ===========================================================================

signoff-13: make signoff from an empty build folder at 7085ca9
===============================================================

``make signoff`` (scripts/signoff.sh --record) in a clean clone of commit
7085ca9 with an empty build folder, started at 17:59 UTC: the cell list,
the partition to GDS and its views, the partition's sign-off beside the
top's layout, the top to GDS, the top's sign-off beside the own checks, and
the hand-off. Layout stages on 4 threads (partition) and 6 (top), sign-off
with 8 jobs. It is the first closing run with the fix stage's hold repair
(commit ff6a3f9), its repair_design held to rounds with a violation
(commit 77ef93c) and the top's views with derates (commit a0866fc).

Beside it, a second top was placed and its tree built from this run's
partition views (run top-clock-3), the partition was signed off with
``--release`` in an output folder of its own (19:54 to 20:18 UTC), one CI
run ran (20:24 to 20:44 UTC), and from 21:22 UTC a third top was built on
this run's partition views with 9 threads (section 4).

Both levels read SIGNOFF PASS: the partition with 27 checks (28 with
``--release``), the top with 28. Scan shift, four-state, flat timing and clock
slew pass in the run, and so does the hand-off. The run ended at 23:47 UTC
with ``signoff steps: 10 passed, 0 failed`` and ``wall time: 5 h 47 min``.

1. Partition
------------

The cell list and the partition's layout, views and GDS ran from 17:59 to
19:33 UTC, and its sign-off from 19:33 to 19:53: SIGNOFF PASS, 27 checks
passing (not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record). With ``--release``: SIGNOFF PASS, 28 checks. Its figures are those
of signoff-11 and signoff-12:

.. code-block:: text

   slack        setup +25.0 ps at SS; hold +25.1 ps (SS), +14.4 ps (TT), +6.1 ps (FF)
   clocks       mean register arrival 283.0 / 212.6 / 172.8 ps (SS / TT / FF);
                port-register skew 34.5 ps; clock-pin slew 58.0 ps
   ir           0.95% (6.65 mV)
   power        83.4 mW on the workload window; 273,272 um of wire; 54,234 placed cells
   design       6,818.4 um2 of cells, 52.6% of the core; 29,169 timed endpoints
   bench        mutants 93.3%, control mutants 75.0%; lines 100%, branches 97.6%

2. Top
------

The top's layout ran from 19:33 to 22:19 UTC. Its tree stage is described
in run top-clock-3 (2,172 hold buffers; registers at 734.7 ps at SS on
estimated wires). The global route has no overflow (worst setup estimate
-74.2 ps, hold +9.2 ps). The detailed route took 19 min on 6 threads and
left 2 M6 short markers against g_part[2]'s obstruction. The ECO stopped
after its third round, which was no better than the second:

.. code-block:: text

   eco round 1, extracted   setup SS    -6.5 ps  hold SS    19.1 ps  hold FF    -1.3 ps  slew 1  load 0
   eco round 2, extracted   setup SS     1.9 ps  hold SS    19.7 ps  hold FF    -0.4 ps  slew 0  load 0
   eco round 3, extracted   setup SS    -1.4 ps  hold SS    20.2 ps  hold FF    -1.4 ps  slew 0  load 0
   eco: the result is 5_3_eco_round2 (merit -0.4)
   fix round 1, extracted   setup SS     5.1 ps  hold SS    19.7 ps  hold FF     9.4 ps  slew 0  load 0
   fix: the result is 5_4_fix_round1 (merit 0.0)

These are signoff-12's figures, round for round: the ECO's second round
left u_drain.u_fifo.read_ptr[3] at -0.4 ps of hold at FF, and the fix
stage's hold repair mended it with 3 cells changed and 6 nets routed again.
The fix stage's route left 2 M6 markers, as in signoff-12. The floorplan
check passes.

Sign-off (22:15 to 23:06 UTC, beside the own checks): SIGNOFF PASS, 28
checks passing; not applicable: lock, frozen, antenna, rebuilt, faults,
record. Its figures, read from its report, equal signoff-12's:

.. code-block:: text

   slack        setup +5.2 ps at SS; hold +19.7 ps (SS), +10.0 ps (TT), +9.4 ps (FF);
                shift setup +163.2 ps
   clocks       port-register skew 29.2 ps at worst (limit 47.15 ps); mean register
                arrival 694.5 / 527.7 / 429.9 ps (SS / TT / FF); clock-pin slew 46.4 ps
   ir           0.8396% (5.88 mV) of VDD (limit 1.5%)
   routing      0 router violations, 0 DRC violations; lvs passes
   power        516.6 mW on the workload window; 518,733 um of wire; 34,115 placed cells
   bench        mutants 93.3%, control mutants 100%; lines 99.6%, branches 98.5%

3. Own checks and hand-off
--------------------------

Scan shift (22:19 to 22:53 UTC) and four-state (to 23:14) pass. Flat
timing (to 23:25) passes:

.. code-block:: text

   func   SS     setup           6.1
   func   SS     hold           19.7
   func   FF     hold            4.8
   shift  SS     setup         163.2
   FLAT TIMING PASS: setup at SS, hold at SS and FF, func and shift

The clock slew check (23:25 to 23:44 UTC) passes with nothing to measure:
no SDC sets a clock-path max transition. The hand-off ended at 23:47 UTC and
passed.

4. Top on 9 threads
-------------------

A top built from synthesis on this run's partition views, at commit
80ee3d1 (the top on 9 threads), came out with the same placed and routed
databases (3_place.odb, 4_cts.odb, 5_1_grt.odb and 5_2_route.odb of equal
size) and the same first ECO round. Its stages were faster: placement
7 min against 10, global route 20 min against 28, detailed route 13.8 min
against 19.4. Its ECO was paused at 22:50 UTC so as not to slow this run's
sign-off, and it was not finished.

Not run: the top's sign-off with ``--release``.
