..
   ===========================================================================
   signoff-15.rst : make signoff at ebc93c8 on signoff-14's build folder
   ===========================================================================

signoff-15: make signoff at ebc93c8 on signoff-14's build folder
=================================================================

``make signoff`` (scripts/signoff.sh --record) at commit ebc93c8, started
at 16:47 UTC in the build folder of run signoff-14. Every stage of both
levels up to the top's fix stage was current by content and was not run
again; the run made the top's new stage 5_5_hold (flow/lnb_top/hold.tcl),
the top's final database and GDS, both sign-off runs, the own checks and the
hand-off. Layout stages on 9 threads (top), the partition's sign-off with 6
jobs beside them, the top's with 8. The RTL is the mended RTL of run
mends-1.

Both levels read SIGNOFF PASS, and flat timing, scan shift, four-state and
clock slew pass.

1. Partition
------------

The database of signoff-14. Sign-off, 16:48 to 17:14 UTC: SIGNOFF PASS,
28 checks passing (not applicable: frozen, antenna, rebuilt, levels,
faults, record). From its report:

.. code-block:: text

   slack        setup +20.5 ps at SS; hold +36.9 ps (SS), +26.4 ps (TT), +12.1 ps (FF)
   clocks       port-register skew 40.6 ps at SS (limit 47.15 ps), 29.8 at TT, 23.6 at FF;
                clock-pin slew 51.3 ps at TT (limit 60 ps)
   ir           0.951% of VDD, 0.907% of VSS (limit 1.5%)
   power        82.8 mW on the workload window; 266,947 um of wire
   design       6,705.1 um2 of cells; 29,169 timed endpoints; 49,357 synthesized cells
   bench        512 cycles a 512-column row; 86 at 6 partitions (short run);
                87 at 520 columns (odd slot count, short run)
   mutants      28 of 30 caught (93.3%), control 14 of 20 (70%)
   coverage     lines 100%, branches 97.4%

2. Top
------

The stage 5_5_hold, 16:48 to 16:57 UTC, loads the fixed database (byte for
byte the ECO's third round of signoff-14) and times hold with the
partitions' arcs derated early by 0.89:

.. code-block:: text

   hold before               setup SS     4.6 ps  hold SS    16.1 ps  hold FF    -1.4 ps  slew 0  load 0
   hold: 3 endpoints under 5.0 ps with the partitions' arcs derated by 0.89
   [INFO RSZ-0032] Inserted 3 hold buffers.
   hold: 3 cells new, resized or moved, 6 nets routed again
   hold extracted            setup SS     4.1 ps  hold SS    17.9 ps  hold FF     6.5 ps  slew 0  load 0

The three endpoints are u_gather.slot_data_q[25], [22] and [21], from
g_part[1]'s dx_data[9], [6] and [5]. The route of the 6 nets left no
marker (5_5_hold_drc.rpt is empty). The final database, GDS, picture and
floorplan check followed by 16:59 UTC.

Sign-off, 16:59 to 18:11 UTC: SIGNOFF PASS, 29 checks passing (not
applicable: frozen, antenna, rebuilt, faults, record). From its report:

.. code-block:: text

   slack        setup +4.1 ps at SS (u_merge.cst_data[9] to g_part[3]'s cst_data[9]);
                hold +18.0 ps (SS), +11.2 ps (TT), +9.4 ps (FF), at in_data[48] and [75]
   clocks       port-register skew 30.4 ps at SS, 21.2 ps at TT, 25.4 ps at FF
                (limit 47.15 ps); clock-pin slew 43.8 ps at TT
   ir           0.834% of VDD, 0.793% of VSS (limit 1.5%)
   power        513.0 mW on the workload window; 508,204 um of wire
   design       4,886.2 um2 of the top's own cells; 25,411 timed endpoints
   mutants      28 of 30 caught (93.3%), control 19 of 20 (95%)
   coverage     lines 99.6%, branches 98.4%

3. Own checks and hand-off
--------------------------

Scan shift (to 17:54 UTC) passes on 27 chains: 24 through the partitions
of 1,383 or 1,384 flops, the top's two clk chains of 2,777 and its hclk
chain of 79. Four-state (to 18:15) passes. Flat timing (to 18:25) passes:

.. code-block:: text

   func   SS     setup           7.1
   func   SS     hold           18.0
   func   FF     hold            7.1
   shift  SS     setup         201.0
   shift  SS     hold           18.0
   shift  FF     hold            7.1
   FLAT TIMING PASS: setup at SS, hold at SS and FF, func and shift

The closest flat hold endpoint is now u_gather.slot_data_q[26] (+7.1 ps);
the three repaired endpoints are no longer among the closest.

The clock slew check (to 18:46 UTC) passes with nothing to measure, as in
signoff-13: no SDC sets a clock-path max transition. The hand-off (to
18:49 UTC) wrote the top's views and 28 files to build/handoff and passed;
it ran no layout stage again. The run ended with ``signoff steps: 10
passed, 0 failed`` and ``wall time: 2 h 02 min``.

Not run: the top's sign-off with ``--release``.
