..
   ===========================================================================
   top-clock-2.rst : top clock taps by area, repair in its own session
   ===========================================================================

top-clock-2: top clock taps by area, repair in its own session
==============================================================

signoff-3 failed the clocks check on one register clock-pin slew: 92.2 ps at
TT against 60 ps, at u_drain.drn_valid[4], which placement put in the middle
channel under g_part[4]'s pin. The tree stage's report already read 88.8 ps.
The tree had one tap a node in the strip and one above it, so one local tree
(clk_registers1_upper, 327 sinks) took registers of the middle channel and of
the channel between the first two columns, and a leaf net ran over 64 um of
the channels.

Run by hand on signoff-3's placed top (3_place.odb), with signoff-3's views,
through the tree stage with 8 threads.

1. Fix
------

Each node's ungated registers now form one tap for each area that they lie
in: the strip, the west band, the middle channel and each channel between
columns. Of the top's 2,461 clk registers outside the partitions, 2,004 lie
in the strip, 260 in the channels between columns, 126 in the middle channel
and 71 in the west band. Clock gates are copied by the same areas.

The first try stopped in repair_design after the tree with a segmentation
fault (rsz::RepairDesign::repairDriver, sta::dbNetwork::findFlatDbNet). The
same repair_design on the saved 4_cts_tree.odb in a new session ran clean,
so the repair now runs in a session of its own on the saved tree.

2. Figures
----------

.. list-table::
   :header-rows: 1

   * - Figure, at the tree stage
     - signoff-3
     - top-clock-2
   * - worst register clock-pin slew (SS)
     - 88.8 ps
     - 48.1 ps
   * - register arrival at SS, mean (5%, 95%)
     - 733.4 (725.3, 744.2) ps
     - 733.8 (726.5, 743.9) ps
   * - port-register skew, SS and FF
     - 36.9, 33.7 ps
     - 16.2, 25.5 ps
   * - hold buffers after the tree's repair
     - 2,142
     - 1,894
   * - hold after the tree's repair
     - +0.02 ps
     - -0.7 ps on one endpoint (RSZ-0066), left to the later stages

The hold buffers are also fewer because the top's chains are now walked by
nearest flop and nearest leaf. The routed figures come from the next whole
run.
