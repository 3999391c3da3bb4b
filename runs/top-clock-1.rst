..
   ===========================================================================
   top-clock-1.rst : top clock structure designed by script
   ===========================================================================

top-clock-1: top clock structure designed by script
===================================================

The stock tree spread the top's registers from 485 to 966 ps at SS (run
top-route-3), which cost 11,283 hold buffers at the tree stage, the
port-register skew of 144 ps and 40 to 80 ps of derate on every boundary
path. The tree is now built by flow/lnb_top/cts.tcl and measured by
flow/lnb_top/clock_report.tcl, as section 8.1 of the specification
describes. These runs were made on the placed top of the current flow with
the partition views of run part-route-2, each judged at the tree and the
last one also at global route. The closing top run repeats them on the
final partition views (run top-route-4).

1. Steps and figures
--------------------

Each step below changed one thing that the figures of the step before
showed to be the cause, as the following table shows (SS unless marked).

.. list-table::
   :header-rows: 1

   * - Step
     - Registers (min, 5%, 95%, max)
     - Hold buffers
     - Cause found
   * - Stock tree (top-route-3)
     - 485, -, -, 966 ps
     - 11,283
     - tree builder balances gated and free branches coarsely
   * - Hub in the middle, one tap for all free registers
     - target 889 ps after five rounds
     - not run
     - pads of 24 ps against an estimate of 18 ps overshot each round; the
       single tap's tree spanned the die
   * - Trunk from the west, one tap per node
     - 244, 700, 735, 909 ps
     - 3,937, then RSZ-0060
     - a tap cloned by the tree builder bypassed its pads; the column
       gate's tree crossed the die with 1.6 ns of slew
   * - Clones padded with their tap, clock gates copied per node
     - 707, 714, 747, 823 ps
     - not run
     - register taps that reached the middle channel through the vertical
       channel
   * - Pads shared per node, chains stitched by clock leaf
     - 656, 676, 698, 765 ps
     - 1,992
     - one gate copy's tree crossed a partition (188 ps of slew)
   * - Gate copies and taps split between strip and channels
     - 672, 677, 702, 718 ps
     - 1,994
     - at global route the north partitions' pins were 87 to 215 ps late:
       the router took their feeds round the partitions
   * - Risers in the channels, trunks along the middle channel
     - 715, 728, 746, 755 ps (global route: 739, 753, 773, 784 ps)
     - 2,175, and 45 more at global route
     - none; setup at global route -338 ps from long data nets

The tree builder's cloning is not reported in its log. It showed up as
clonenet_1_clk_registers0 with 67 registers on one BUFx16f, 170 um from
its tap. The router's detours showed in the guides::

    clk_part3_hop guides M1 2 M2 8 M3 4 M4 1 bbox 15.96 37.05 94.62 167.01
    clk_part5_hop guides M2 5 M3 4 M4 14 M5 10 M6 3 bbox 398.43 26.22 481.65 167.01

2. Last step
------------

With the risers the tree gave, at SS and at FF:

- register mean 735.1 and 455.7 ps, spread (5 to 95%) 17.1 and 32.6 ps,
  port-register skew 20.6 and 31.8 ps by the project's count;
- the partitions' pins within -13.7 to +25.1 ps of their target at SS and
  +4.7 to +21.7 ps at FF, pin slew at most 14.7 ps;
- worst register clock-pin slew 77.0 ps at SS.

At global route the register spread stayed at 20.4 ps and the partitions
within 16 ps. Setup fell from +0.7 ps after the tree to -338 ps at global
route, where a NAND2x1 with fourteen loads drove the merge's sum_valid
enables over a route 690 ps long. Repair on global route parasitics was
added to the global-route stage, ahead of each incremental route (a repair
inside one had stopped with GRT-0229 before): 203 slew repairs, then setup
+0.07 ps and hold +0.03 ps with 45 more hold buffers.

3. Not done
-----------

The insertion delay of the top's registers is about 730 ps at SS, not the
500 ps aimed at. The farthest north partition's pin lies about 650 um of
wire from the clk port, which takes about 460 ps at SS ahead of the 265 ps
inside the partition. The hold buffers are about 2,200, not the hundreds
aimed at. Their endpoints were not sorted by cause in this run.
