..
   ===========================================================================
   scan-leaf-1.rst : partition scan chains stitched again by clock leaf
   ===========================================================================

scan-leaf-1: partition scan chains stitched again by clock leaf
===============================================================

The partition's floorplan check failed on utilization in release-1: 53.1% of
the core against the 53% target. Run by hand on release-1's placed partition
(3_place.odb of the release-1 build, commit e7b5de0 plus the change under
test), through the clock tree and repair stages with 6 threads.

1. Cause
--------

The 5,838 hold buffers of release-1's routed partition are all BUFx2 (R),
508 um2 or 2.4% of the core. Each was traced forward through buffers to the
pins that it feeds:

.. code-block:: text

   3702 SDFHx1/SI
    978 SDFHx1/D
    346 INVx1/A,SDFHx1/SI
    154 NOR2x1/A,SDFHx1/SI
    ...
     83 fakeregfile_128x64
     63 fakeram7_128x64
     42 fakeram_256x128

About 4,300 lie on scan shift paths. The chains were stitched by position at
placement, before the tree, so a hop between flops of two clock leaves
carries their skew into its hold. The 20 ps hold margin of the repair stage
stays: with 5 ps the routed partition missed hold at FF on these same hops,
and sign-off's partition hold in release-1 was +7.0 ps with 20.

2. Fix and figures
------------------

After the tree, each chain is stitched again by clock leaf
(scan_restitch_by_leaf in the flow's common scan script), keeping its flops
and ports.

.. list-table::
   :header-rows: 1

   * - Chain order after the tree
     - Setup at SS before repair
     - Hold endpoints found
     - Hold buffers added
     - Setup at SS after repair
     - Placed area
   * - by position (release-1)
     - -0.1 ps
     - 3,981
     - 5,692
     - +20.4 ps
     - 11,277 um2
   * - leaves sorted by position
     - -42.2 ps
     - 3,056
     - 4,010
     - +2.7 ps
     - not read
   * - nearest flop in the leaf, then nearest leaf
     - +0.9 ps
     - 3,330
     - 4,349
     - +25.1 ps
     - 11,179 um2

Sorting the leaves by position gave fewest buffers but long hops: one
flop's output, which also drives functional logic, took 268.7 ps of slew
and the path lost 42 ps of setup. The nearest-neighbour walk keeps the hops
short. The 98 um2 saved are 0.46% of the core, which puts the routed
partition at about 52.6% if routing adds what it added in release-1. The
routed figure comes from the next whole run.
