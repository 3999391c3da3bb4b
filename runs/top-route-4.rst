..
   ===========================================================================
   top-route-4.rst : top rebuilt with the designed clock
   ===========================================================================

top-route-4: top rebuilt with the designed clock
================================================

The top was rebuilt from synthesis with the changes of this pass: clk at
the south end of the west edge, the clock built by script (section 8.1 of
the specification, run top-clock-1), setup repaired under func case
analysis and hold in func and shift, repair on global route parasitics, M5
straps paired in each channel, and an ECO that extracts and re-times each
round. It read the partition views of part-route-3 as the ECO left them;
the last hold stage of part-route-3 rewrote them afterwards, by at most
0.87 ps in any table entry.

1. Results by stage
-------------------

The flow's figures after each stage are given in the following table (func
mode, SS setup, hold at the worse of SS and FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +0.2
     - +12.9
     - 77% utilization with the partitions
   * - Clock tree and repair
     - -34.6
     - -0.1
     - 2,018 hold buffers; registers 718.5 to 756.6 ps at SS
   * - Global route, before repair
     - -342.8
     - \-
     - no overflow; strip M2 95.9%, middle channel M2 86.3%
   * - Global route, after repair
     - -18.5
     - -0.3
     - \-
   * - Detailed route, extracted
     - -92.6
     - -32.8 (SS), -26.9 (FF)
     - 145 slew violations; 30 router markers
   * - ECO round 1, extracted
     - -240.5
     - -14.8 (SS), -7.4 (FF)
     - 267 slew violations

The clock report after the tree, at SS and FF: register mean 737.8 and
457.9 ps, spread (5 to 95%) 25.8 and 39.5 ps, port-register skew by the
project's count 19.3 and 28.5 ps, worst register clock-pin slew 87.0 ps at
SS. The column clock gate got seven copies.

2. What failed
--------------

The ECO's first round repaired 145 slew violations on extracted parasitics
and sized repeaters on nets that had no wires yet. After its reroute the
extraction showed 267 slew violations and setup at -240.5 ps, so the stage
went on to a second round, which was stopped for time. The final database
was then made from the routed database before the ECO (5_2_route copied as
5_3_eco), filled, extracted and streamed to GDS, and it is the one that
sign-off run signoff-2 judged. The ECO's failure is not fixed: repeaters
placed on the straight line over a partition are legalized into the
channels, and the router takes the nets round the partitions, so the
estimate before routing does not hold.

The detailed route left 30 markers, shorts on M6 between one signal net
and the partition g_part[1] and its VSS at x = 302.5 um, y = 53 to 69 um.
They were not analysed.

The scan restitching by clock leaf walked each chain over direct links
only, so the first clk chain was cut at its first buffered link: 1,842 of
its 2,777 flops were stitched, and the rest hang off the chain without a
scan output. The project's floorplan check (2,643 scan flops on no chain)
and scan shift check failed on this database. The walker was corrected in
commit 915e6c3 after this run and not yet run again.

3. Not run
----------

The top flow was not run again from the clock tree after the scan fix, and
no run of make signoff from an empty build folder was made.

4. Rerun after the fixes
------------------------

The top was run again from synthesis with the fixes of 915e6c3, 51a9acf
and 253ce89, up to global route: both clk chains were stitched whole
(2,777 flops each), register spread 19.3 ps at SS, worst clock-pin slew
35.9 ps, 2,163 hold buffers, setup -82.4 ps after repair at global route.
On its global-route database the top's floorplan check passes and the scan
shift check passes on all 27 chains. Detailed routing of this rerun was
not finished.
