..
   ===========================================================================
   top-route-8.rst : the top's tree and global route at commit 5a59153
   ===========================================================================

top-route-8: the SDC read on estimated wires, and a second slew repair
======================================================================

The top's tree and global route at commit 5a59153, on signoff-4's
partition and views, with 6 threads. It carries the two fixes of
top-route-7: the SDC read on estimated wires after the tree (the estimate
made again and the SDC read once more), and setup repair without buffer
removal, with a second slew and wire-length repair (150 um) after the timing
repair at global route. Stopped after global route. The closing run
signoff-5 ran the same stages on the same inputs and read the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
   * - tree repair: hold buffers
     - 2,874
     - 2,096
   * - tree repair: setup at the end of the repair (estimate)
     - -0.4 ps
     - +0.1 ps
   * - after the tree's repair and legalization: setup, hold (estimate)
     - -51.5, -40.8 ps
     - -43.2, 0.0 ps
   * - mean register arrival at SS, port-register skew
     - 735.7, 25.6 ps
     - 735.7, 25.6 ps
   * - global route: setup at the end of the timing repair
     - -108.7 ps
     - -0.9 ps
   * - global route: buffers of the second slew repair
     - \-
     - 198 on 205 nets (16 slew, 192 long wires)
   * - global route: setup, hold, TNS after the stage (estimate)
     - -109.1, +9.95, -130.7 ps
     - -95.4, +9.9, -1,160.6 ps

The second slew repair ran after the timing repair and its buffers were
not timed again before the incremental route; the stage ended 94 ps worse
than its timing repair. Commit 25c57dc moves the wire-length limit into the
first slew repair, ahead of the timing repair, and drops the second; run
top-route-9 takes the top on from the tree with it.

top-route-9: global route without the second slew repair
---------------------------------------------------------

The top from global route to its final database at commit 25c57dc, on
top-route-8's tree (the same as signoff-5's), with 6 threads. Its sign-off
was stopped before it ended, so it has no verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-9
     - signoff-5 (second slew repair kept)
   * - global route: setup, hold, TNS after the stage (estimate)
     - -18.0, +9.9, -30.7 ps
     - -95.4, +9.9, -1,160.6 ps
   * - detailed route: router violations; setup, hold SS, hold FF,
       slew pins (extracted)
     - 2 (shorts of net20299 on M6 at g_part[0]'s east edge); -61.3,
       +6.8, -8.5 ps, 7
     - 2 (shorts of net14631, same edge); -113.4, -2.4, -9.0 ps, 7
   * - ECO round 1, extracted
     - -6.2, +11.0, +9.9 ps, 0 slew
     - -4.0, +22.2, +9.2 ps, 0 slew
   * - ECO round 2, extracted (the result)
     - +0.4, +11.6, +9.8 ps, 0 slew; 2 router violations
     - +4.2, +23.0, +9.8 ps, 0 slew; 3 router violations

The global route's own estimate did not foretell the routed top: the stage
that read 77 ps better at global route came out of the ECO 3.8 ps worse in
setup. Commit 108fdbc put the second slew repair back, so that the flow is
the one signoff-5 ran.
