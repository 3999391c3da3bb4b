..
   ===========================================================================
   signoff-5.rst : third closing run from an empty build folder
   ===========================================================================

signoff-5: third closing run from an empty build folder
=======================================================

``make signoff`` in a fresh clone with the build folder empty, started at
20:07 UTC at commit a62cb1d. Before the top's first stage began (21:27) the
clone was moved to commit 5a59153, which changes only the top's stages
(the SDC read on estimated wires after the tree, setup repair without
buffer removal, runs top-route-7 and top-route-8); the partition's inputs
are the same at both commits. The clone was moved on to 25c57dc while the
top's global route was running on 5a59153's script, and to 108fdbc, which
puts 5a59153's global route back, before any later stage read a changed
file: every top stage ran on 5a59153's flow files, which are again the
flow's files after the run (commit a956be3). Both levels from synthesis to GDS, both sign-off runs
with --record, the project's own checks and the hand-off.

1. Partition
------------

SIGNOFF PASS, 27 checks, with the figures of signoff-4 (its inputs are
unchanged): setup +25.0 ps, hold +6.1 ps, utilization 52.6%, clock-pin
slew 58.0 ps at TT, port-register skew 34.5 ps, IR drop 0.95% and 0.91%,
83.4 mW, SLVT 9.72%.

2. Top
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's estimate or extraction)
   * - tree (4_cts)
     - registers at SS: mean 735.7 ps, 5% 726.6, 95% 751.5, max 761.3;
       port-register skew 25.6 ps (SS), 25.3 ps (FF); 2,096 hold buffers
       (1,738 in signoff-4, whose repair did not see the input-port hold)
   * - global route
     - setup -0.9 ps after the timing repair, -95.4 ps after the second
       slew repair and the incremental route; hold +9.9 ps (as
       top-route-8)
   * - detailed route
     - 2 violations (shorts of net14631 on M6, below); setup -113.4 ps,
       hold -2.4 ps (SS) and -9.0 ps (FF), 7 slew pins
   * - ECO round 1
     - 2 drivers sized, 2 repeaters, 1 partition input buffered, 172 delay
       buffers on 167 endpoints; extracted: setup -4.0 ps, hold +22.2 ps
       (SS) and +9.2 ps (FF), 0 slew
   * - ECO round 2
     - 10 delay buffers; extracted: setup +4.2 ps, hold +23.0 ps (SS) and
       +9.8 ps (FF), 0 slew, 0 load; taken as the result

Sign-off: SIGNOFF FAIL, 23 checks passing.

- slack passes every item: setup +4.2 ps at SS; hold +22.3 ps (SS),
  +10.9 ps (TT), +9.7 ps (FF) in both modes. The check fails only because
  nothing fails under the pending row of the hold miss of signoff-4
  (sign-off: "remove the row"); the row is removed.
- routing, drc and lvs fail on one spot: net14631 (place14631 in the middle
  channel to place14630 beside the east edge of g_part[0]) drops from M7
  to M6 at x = 199.73 to 200.02 um, where the partition's M6 supply straps
  end (0.54 um inside its edge), and its M6 jog touches the VDD strap at
  y = 59.33 um: the router's own report kept 2 markers after the first
  route and 3 after the ECO's reroute, sign-off's routing check reads 2
  M6 shorts, lvs a short from VDD to net14631 on V6, and drc 2 markers of
  M6.AUX.3 ('M6 may not bend') at the same place.
- clocks pass: register clock-pin slew 43.8 ps at TT; port-register skew
  43.1 ps at SS (limit 47; 30.9 ps in signoff-4); mean register clock
  arrival 685.5 ps at SS.
- electrical passes (0 slew, 0 capacitance pins over).
- ir stays open on its `tool:` row: 6.1227% (VDD) and 5.6383% (VSS), the
  same as in signoff-4, read again with signoff 1.6d.
- power 516.5 mW on the workload window; cell list: 0 off-list, SLVT
  1.71%.

3. Own checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS: 5,533 scan flops on 4 chains (partition), 5,631 on 27 chains
       (top)
   * - four-state
     - PASS on the RTL and on the netlists
   * - flat timing
     - PASS: setup +2.9 ps at SS, hold +23.8 ps at SS and +6.1 ps at FF,
       in func and shift
   * - clock slew
     - PASS with nothing to measure: no SDC sets a clock-path max transition
   * - floorplan check, partition and top
     - PASS, PASS
   * - cell list and SLVT
     - 0 off-list instances at both levels; SLVT 9.72% (partition), 1.71%
       (top)
   * - hand-off
     - PASS, 28 files

The step summary of the run reads: 9 passed, 1 failed (top_signoff).

.. image:: signoff-5.png
   :alt: Routed top of signoff-5

4. The short, and two attempts to route it again
------------------------------------------------

The partition's view has its VDD and VSS pins as horizontal M6 straps
from 0.54 um inside its west edge to 0.54 um inside its east edge, and no
obstruction on M6 or M7, so the top may route M6 between the straps. The
top's router dropped net14631 from M7 to M6 in that 0.54 um band at the
east edge of g_part[0] and left its jog on the VDD strap's end. signoff-4,
on the same partition and the same flow up to the tree, had no violation;
the top-route-9 run (25c57dc, global route without the second slew
repair) left the same class of short on another net (net20299 at
y = 99.84 um, same edge).

A stage after the ECO was written to route each such net again (commits
7ed304d and 50bbe75) and run on this run's database in a private copy:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations after it
   * - the ECO's result, routed once more in full (first pass)
     - 1 (the VDD short cleared, one short to the partition left)
   * - M6 blocked for the top 1 um round each marker, the net routed again
     - 3, the jog moved back to the strap end at y = 59.33 um
   * - M6 blocked 1.5 um across and 6 um along the edge round the ECO's
       3 markers, the net routed again
     - 5 after 64 iterations
   * - place14630 moved 4.16 um east into the channel (to x = 205.90 um),
       the placement legalized around it, an incremental global route, and
       its two nets routed again (a session by hand, not a flow stage)
     - 1: net14631 still short to the partition on M6 at (199.99, 62.27) um

None of them cleared the short, no sign-off ran on them, and the stage was
withdrawn (commit a956be3). The short stands in the pending rows of
routing, lvs and drc. The net comes down over the partition on M7 and the
router keeps landing on M6 inside the partition's edge band. Not tried: a
blockage on M6 along the 0.54 um band of every partition edge from the
top's first detailed route on, which reruns the top from its detailed
route.

After the run, ``signoff run --only routing,lvs,slack`` on this run's top
with the new pending rows read routing and lvs OPEN and slack PASS (33 of
33 items); the drc row was not read again, since drc alone takes most of
an hour at the top.

5. Wall time
------------

4 h 31 min, 20:07 to 00:39 UTC, on 15 cores (the partition at 4 and 6
threads, the top at 6, sign-off at 8), beside the runs top-route-7 to
top-route-9 on 6 other cores.
