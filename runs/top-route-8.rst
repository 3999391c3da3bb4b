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
