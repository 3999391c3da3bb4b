..
   ===========================================================================
   checks-2.rst : the project's own checks on part-route-3 and top-route-4
   ===========================================================================

checks-2: own checks on part-route-3 and top-route-4
====================================================

The project's checks beside the sign-off command were run on the routed
partition of part-route-3 and the routed top of top-route-4, the flat
timing check on the netlists and parasitics that the sign-off runs of
signoff-2 left. The four-state check now starts the netlists from known
flop and memory values and compares the runs (run four-state-1).

1. Results
----------

The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift
     - routed partition (4 chains of 1,383 to 1,384 flops)
     - PASS, every chain shifts intact
   * - Scan shift
     - routed top with the six partitions
     - FAIL: chain scan_in[24] branches after u_dist.col_data[9], since the
       restitching by clock leaf cut it (top-route-4)
   * - Four-state, RTL
     - 3,000 cycles after reset, start state unknown
     - PASS, 7 control outputs known
   * - Four-state, netlist
     - routed top and partition netlists, 3,000 cycles, start states zero,
       one and two random seeds
     - PASS, 7 control outputs known and the four records equal
   * - Flat timing
     - both final netlists, each partition copy's SPEF by -path, SS and FF
     - FAIL: setup -223.5 ps at SS (153 endpoints), hold -21.4 ps at SS and
       -26.9 ps at FF (52 endpoints) in func mode; in shift mode setup
       +140.1 ps and the same hold misses
   * - Clock slew
     - every clock-tree pin, each corner and mode, both levels
     - not applicable: no SDC sets a clock-path limit
   * - Cell list
     - routed partition and top
     - PASS at both levels: no off-list instance, SLVT 9.48% and 0.73%
   * - Floorplan, partition
     - routed partition
     - FAIL: utilization 53.1% against 53%; macros, pins, chains and
       layers pass
   * - Floorplan, top
     - routed top
     - FAIL: chain 24 branches after 134 flops and 2,643 scan flops lie on
       no chain; die, partitions, straps, pins and layers pass

2. Flat timing against the top's sign-off
-----------------------------------------

Flat setup at SS is 131 ps worse than the top's sign-off (-92.7 ps), where
the partitions are timed by their views. The flat run times the paths
inside each partition against the top's clock at its pin. Its worst paths
run from the distributor's row constants (u_dist.row_rstd and row_mean) to
the input registers of g_part[3] (row_rstd_q, row_mean_q), the same nets
that the top's sign-off shows at the partition's pins::

    -223.5 u_dist.row_rstd[24]$_DFF_P_ to g_part[3].u_part/row_rstd_q[24]$_DFF_P_
    -212.7 u_dist.row_rstd[19]$_DFF_P_ to g_part[3].u_part/row_rstd_q[19]$_DFF_P_
    -197.2 u_dist.row_mean[4]$_DFF_P_  to g_part[3].u_part/row_mean_q[4]$_DFF_P_

3. Not run
----------

The checks were not run again after the fixes of commits 915e6c3 and
51a9acf, and make checks-bad was not run in this pass.
