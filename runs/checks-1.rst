..
   ===========================================================================
   checks-1.rst : the project's own checks on the routed levels
   ===========================================================================

checks-1: own checks on the routed partition and top
====================================================

The project's checks beside the sign-off command were run on the routed
partition of part-route-2 and the routed top of top-route-2, as the
sign-off runs of signoff-1 left their netlists and parasitics, except the
top's scan shift, which ran on the top after its second ECO. Each check
had been seen to fail on a bad input (make checks-bad); the flat timing
check was changed in this pass and seen to fail again.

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
     - routed top with the six partitions (27 chains: 24 through the
       partitions, 2,777, 2,777 and 77 flops of the top's own)
     - PASS, every chain shifts intact (on the top after its second ECO,
       whose chains are those of top-route-2)
   * - Four-state, RTL
     - 3,000 cycles after reset, seed 1
     - PASS, 7 control outputs known
   * - Four-state, netlist
     - routed top and partition netlists
     - FAIL: every control output (in_ready, stat_ready, dx_valid,
       drain_valid, drain_last, ahb_hreadyout, ahb_hresp) is known after
       reset and turns unknown about 1 us later; most likely unwritten
       memory data through gate-level muxes, not investigated
   * - Flat timing
     - both final netlists, each partition copy's SPEF by -path, SS and FF
     - FAIL: setup -445.2 ps at SS (780 endpoints), hold +7.8 ps at SS and
       -58.2 ps at FF (195 endpoints) in func mode; shift the same or
       better
   * - Clock slew
     - every clock-tree pin, each corner and mode, both levels
     - not applicable: no SDC sets a clock-path max transition, so the
       script has no limit to measure (the sign-off's clocks check holds
       clock pins to 60 ps at TT)
   * - Cell list
     - final netlists
     - PASS: 0 off-list at both levels, SLVT 6.2% (partition) and 0.89%
       (top)
   * - Utilization and channels
     - final layouts
     - PASS: partition 52.7% against 53%, channels 11.988 um and 12.0 um

Flat timing agrees with the top's sign-off run within 11 ps on setup and
exactly on hold, so the partition views hide no path that decides the top.

2. Flat timing fix
------------------

The first flat run read the top's constraints with ideal port budgets and
then propagated the clocks, so every port path carried the whole insertion
delay against it (hold -770.5 ps at SS on the in_data pins). The check now
marks the trees as built before it reads the constraints, as sign-off
does, so that the budgets count from the mean clock arrival.
