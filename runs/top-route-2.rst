..
   ===========================================================================
   top-route-2.rst : top routed with the routed partition views
   ===========================================================================

top-route-2: top from synthesis to GDS with the routed partition
================================================================

The top of commit 6312ac7 (RTL of 958ae27) was synthesized, floorplanned,
scanned, placed, given its clock tree, routed, repaired on extracted
parasitics, filled and streamed to GDS with the partition's GDS merged in.
The partition views were those of part-route-1 (before its slew ECO, whose
change touches only the scan-enable tree). Every stage ran with 6 threads.

1. Results by stage
-------------------

The flow's own timing after each stage is given in the following table
(SS setup and FF hold, with scan_en and test_mode free, so the setup column
includes test paths that sign-off holds by case analysis).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold FF (ps)
     - Notes
   * - Placement
     - -325
     - +12.9 (SS)
     - 9 minutes
   * - Clock tree and repair
     - -489
     - -4.9 (SS)
     - 11,700 hold buffers, 77% utilization
   * - Global route
     - -449
     - -176
     - no overflow; south strip M2 94.6%, middle channel M2 85.8%
   * - Detailed route
     - \-
     - \-
     - 0 violations, 16 minutes
   * - ECO, extracted, before
     - -254.8
     - -188.0
     - scan_en pins left out; 314 slew violations
   * - ECO, after repair
     - -85.4 (estimate)
     - -141.0
     - 12,666 nets rerouted, 23 minutes

The routed top passed the floorplan check (die 592.92 by 296.46 um, channels
of at most 12.0 um, supply on M8 and M9 over every partition's M6 straps,
three top chains of 2,777, 2,777 and 77 flops, signal wiring within M7) and
the cell-list report (47,589 instances without fill and taps, SLVT 0.89%,
none off the list). Its sign-off run is recorded in signoff-1.rst.

2. Clock tree
-------------

The tree builder puts the partitions and the 24 clock gates on one macro
tree and balances it against the register tree. The registers arrived
between 485 and 966 ps at SS (5th to 95th percentile 712 to 922 ps), and
the partitions' clock pins at about 540 ps, which after extraction became
660 ps against 695 ps at the merge registers that capture from them. The
hold buffers were counted by what they drive::

    hold buffers 11700
    chain 7125   (driving another hold buffer)
    A 1159  B 1195  A2 762  A1 315  B1 224  C 222   (logic inputs)
    D 724   SI 874

Two changes were tried on the placed database (stage script variants,
not kept): each partition's clock pin on a buffer chain of its own, tuned
to meet the partition-facing registers one insertion delay earlier (pins
at 539 to 559 ps against a target of 556 ps), and each clock gate moved up
the tree by its subtree's lateness (gated registers at 804 to 829 ps
against 812 ps ungated). Hold repair still inserted 11,344 buffers. The
hold misses come from the spread of the register tree itself, which
neither change touches, and that stays the first item for the next pass.

3. Second ECO (failed)
----------------------

The first sign-off run found setup at -456 ps, from a BUFx2 repeater that
the ECO had placed in the middle channel to drive a 120 um hop over a
south partition, at 1.4 ns of slew. A second ECO gave all 1,999 buffers
on nets over 50 um the strongest buffer. Their larger inputs overloaded
the logic driving them, and sign-off then read slews up to 4.7 ns, 15 load
violations and -2.98 ns of setup. That rule was replaced by one that
upsizes only buffers on nets across a partition and repairs their drivers'
load afterwards (top-route-3).
