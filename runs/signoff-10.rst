..
   ===========================================================================
   signoff-10.rst : make signoff from an empty build folder at 2a4de55
   ===========================================================================

signoff-10: make signoff from an empty build folder at 2a4de55
===============================================================

``make signoff`` (scripts/signoff.sh --record) in a clean clone of commit
2a4de55 with an empty build folder, started at 19:09 UTC and alone on the
machine: the cell list, the partition to GDS and its views, the
partition's sign-off beside the top's layout, the top to GDS, the top's
sign-off beside the own checks, the IR check of the top's own cells, and
the hand-off. Layout stages on 4 threads (partition) and 6 (top), sign-off
with 8 jobs. It is the first ``make signoff`` with the clock slew check's
loader fix (commit 396f0fb) and with the IR check of the top's own cells
(commit 53490fa) inside the run.

The run ended in 4 h 03 min (19:09 to 23:13 UTC) with ``signoff steps:
11 passed, 0 failed``. The partition reads SIGNOFF PASS (27 checks) and the
top SIGNOFF OPEN (27 checks passing; ir open on its ``tool:`` row, the
only row of signoff/pending). Every own check passes. The top is not
signed off.

1. Partition
------------

The cell list and the partition's layout, views and GDS ran from 19:09 to
20:22 UTC, and its sign-off from 20:22 to 20:37: SIGNOFF PASS, 27 checks
passing (not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record). Setup +25.0 ps at SS, hold +6.1 ps, 83.4 mW, 273,272 um of wire,
6,818.4 um2 of cells, 29,169 timed endpoints: every figure of its report
equals signoff-9's but for the measured simulation times.

Its LEF, netlist and three Liberty views and its final DEF are byte for
byte signoff-9's. Its GDS differs from signoff-9's in 1,014 bytes, the
count that signoff-9's record traced to the time stamps.

2. Top
------

The top's layout ran from 20:20 to 22:08 UTC. Its databases after the
floorplan, supply grid, scan, placement, tree, global route, detailed
route, the ECO's first round, the ECO, the fix stage and the final stage
are byte for byte signoff-9's (compared with cmp), as are its final DEF and
its layout picture (runs/signoff-7.png). Its GDS differs from signoff-9's
in 1,332 bytes, the length of its time stamps. Its synthesis netlist
differs from signoff-9's only in the source paths of its attributes, which
name the clone's folder. The ECO and fix stages
logged the same figures:

.. code-block:: text

   eco round 1, extracted   setup SS   -19.4 ps  hold SS    21.1 ps  hold FF     8.0 ps  slew 2  load 0
   eco round 2, extracted   setup SS   -41.4 ps  hold SS    23.2 ps  hold FF     9.0 ps  slew 1  load 0
   eco: the result is 5_3_eco_round1 (merit -21.4)

Sign-off (22:08 to 22:49 UTC, beside the scan shift and four-state
checks): SIGNOFF OPEN, 27 checks passing; open: ir; not applicable: lock,
frozen, antenna, rebuilt, faults, record. Not a pass. Every figure of its
report equals signoff-9's but for the measured simulation times:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +1.3 ps at SS, hold +8.0 ps (FF); +23.1 ps (SS) and +13.8 ps
       (TT) as in signoff-9
   * - clocks
     - port-register skew 43.7 ps at SS (limit 47.15 ps), mean register
       arrival 685.2 ps at SS, 518.9 ps at TT, 421.6 ps at FF; register
       clock-pin slew 42.4 ps
   * - routing, drc, lvs
     - pass
   * - ir
     - open on its ``tool:`` row: 6.1227% (42.86 mV) of VDD; the VSS
       figure of the check's files is 5.6383%
   * - power
     - 516.5 mW on the workload window
   * - wire length
     - 517,037 um

3. Own checks
-------------

All ran inside the run, in the order that ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cell list and SLVT
     - PASS at both levels: 0 off-list instances; SLVT 9.72% (partition),
       1.55% (top)
   * - floorplan checks
     - PASS at both levels
   * - scan shift
     - PASS (to 22:34 UTC): 4 partition chains, 27 top chains shift intact
   * - four-state
     - PASS (to 22:47 UTC) on the RTL and on the netlists: 7 control
       outputs known for 3,000 cycles after reset, power-up zero, one and
       two random states
   * - flat timing
     - PASS (to 22:56 UTC): setup +5.3 ps at SS, hold +23.1 ps (SS) and
       +6.1 ps (FF) in func and shift, shift setup +136.5 ps; 0 failing,
       0 unannotated
   * - clock slew
     - PASS (to 23:11 UTC) with nothing to measure: no SDC sets a
       clock-path max transition
   * - IR drop at the top's own cells
     - PASS: 0.4634% (3.24 mV) of VDD and 0.4399% (3.08 mV) of VSS at
       clk_riser0_top_buf17822 over 1,290,525 cell pins; the six
       partitions' one-node models read 6.1227% and 5.6383%
   * - hand-off
     - PASS, 28 files; every view's clock-to-output is ordered FF < TT < SS

4. The IR row
-------------

The check's current files (ir/VDD.current.csv) show where the 42.86 mV of
the one-node model lie. The node of each partition meets its 23 VDD straps
on M6 at the partition's centre, 9.1 um from the nearest M7 strap of the
top and 12.5 um from the next. Each strap carries 2.97 mA east and 2.21 mA
west (23 x 5.18 mA = 119.1 mA, the partition's 83.4 mW at 0.7 V). Over
9.1 um of 0.288 um M6 at 0.38 ohm a square (12.0 ohm), 2.97 mA drops
35.7 mV; the V6 to V8 stack under the M9 strap takes the other 7.1 mV.

A partition draws its current over its 181.5 um width. Drawn evenly, each
strap takes 0.62 mA between two M7 straps 21.6 um apart (28.5 ohm), and
the midpoint lies 0.62 mA x 28.5 ohm / 8 = 2.2 mV (0.31%) below them; the
stack's share falls in the same ratio, to 1.5 mV (0.22%). This is an
estimate by hand, not a measurement: that segment of the partition's M6
straps is judged by neither level's check, since the partition's check
feeds its M6 straps as ideal pins and the top's check lumps the partition.
The row stays a ``tool:`` row.

5. Not run or not passed
------------------------

- The top is not signed off: its IR check stays open on its ``tool:`` row.
- The release bars (``--release``) were not run on this run.
