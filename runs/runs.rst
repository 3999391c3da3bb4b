..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

Run table
=========

Each row is one flow run that decided something. Slack figures are at the SS
corner (0.63 V, 100 C) with 5% derates, 10% on the SRAM macros and 30/8 ps
uncertainty. Placement figures use placement parasitics and ideal clocks.
A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - both
     - 207150d
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,813 (partition), 3,803 (top)
   * - part-place-1
     - lnb_part
     - 0e07a98
     - global placement
     - +7.9
     - 0
     - +10.9
     - \-
     - \-
     - 6,329
   * - top-place-1
     - lnb_top
     - 0e07a98
     - global placement
     - -707
     - -204,000
     - \-
     - 0 (trial global route)
     - \-
     - 3,803 (synthesis)
   * - part-route-1
     - lnb_part
     - 3616895
     - fill, GDS, views
     - +13.0
     - 0
     - -5.0 (FF)
     - 0
     - 1
     - 7,032
   * - top-route-1
     - lnb_top
     - 8c0b8e8
     - fill
     - -758
     - -505,000
     - -191 (FF)
     - 0
     - 0
     - \-
   * - top-place-2
     - lnb_top
     - 54bfae9
     - clock tree
     - -18.1 placed, -103.9 after the tree (functional paths)
     - -1,425 placed
     - -6.9 (FF)
     - 0
     - \-
     - \-
   * - part-route-1, second pass
     - lnb_part
     - 891e806
     - fill, GDS, views, sign-off of timing, layout and decks
     - +16.4
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - \-
   * - part-route-2
     - lnb_part
     - e8b72dc
     - slew ECO, fill, GDS, views, whole sign-off (PASS)
     - +17.5
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 6,838
   * - top-route-2
     - lnb_top
     - 6312ac7
     - GDS, whole sign-off (FAIL)
     - -456
     - -66,790
     - -58 (FF)
     - 0
     - 6,536 (V6 spacing)
     - 5,829
   * - top-route-3
     - lnb_top
     - cfdfe8d, with the stage changes of its record
     - GDS, partial sign-off (no deck, no RTL comparison)
     - -3,048
     - -244,600
     - -105 (FF)
     - 0
     - not run
     - \-
   * - part-route-3
     - lnb_part
     - 978739a, with the last hold stage of 6f857c4
     - GDS, whole sign-off (PASS)
     - +29.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 6,921
   * - top-clock-1
     - lnb_top
     - b9e9d43 (trial runs on the views of part-route-2)
     - global route
     - +0.1
     - 0
     - +0.03 (SS)
     - 0
     - \-
     - \-
   * - top-route-4
     - lnb_top
     - 4470a01, with the ECO summary of 51a9acf
     - GDS, whole sign-off (FAIL)
     - -92.7
     - -624
     - -26.9 (FF)
     - 0
     - 30 (router, M6 shorts)
     - 4,710
   * - top-route-5
     - lnb_top
     - ee20c53 (route and ECO), on the tree of top-route-4's rerun
     - ECO, extracted
     - +4.3
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - \-
   * - release-1
     - both
     - abc74f0, moved to ee20c53 before the top's ECO
     - GDS, whole sign-off: partition PASS, top FAIL
     - +29.9 / +4.3
     - 0 / 0
     - +7.0 / +4.5 (FF)
     - 0
     - 0
     - 6,921 / 4,714
   * - top-route-6
     - lnb_top
     - 7e56b6b, on the global route of release-1's flow
     - GDS, whole sign-off (OPEN: IR, tool row)
     - +3.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 4,714
   * - signoff-3
     - lnb_top
     - 3dec641, on release-1's partition
     - GDS, whole sign-off (FAIL: 1 slew pin, clock-pin slew; IR tool row)
     - +7.2
     - 0
     - +8.7 (TT)
     - 0
     - 0
     - 4,822
   * - scan-leaf-1
     - lnb_part
     - e7b5de0 and the chains by leaf, on release-1's placement
     - repair after the tree
     - +25.1
     - 0
     - +19.8 (FF)
     - \-
     - \-
     - 11,179 (with macros)
   * - top-clock-2
     - lnb_top
     - e7b5de0 and the taps by area, on signoff-3's placement
     - repair after the tree
     - +0.1
     - 0
     - -0.7 (1 endpoint)
     - \-
     - \-
     - \-
   * - signoff-4
     - lnb_part
     - b965a62, from an empty build folder
     - GDS, whole sign-off (PASS, 27 checks)
     - +25.0
     - 0
     - +6.1
     - 0
     - 0
     - 6,818
   * - signoff-4
     - lnb_top
     - b965a62, from an empty build folder
     - GDS, whole sign-off (FAIL: hold at input ports; stale pending rows; IR tool row)
     - +8.0
     - 0
     - -17.6 (SS)
     - 0
     - 0
     - 4,791
   * - eco-ref-1
     - lnb_top
     - 3bc1b52, ECO stage alone on signoff-4's routed top
     - ECO round 2, extracted (stopped in round 3)
     - +5.7
     - \-
     - +20.8 (SS), +8.6 (FF)
     - \-
     - \-
     - \-
   * - top-route-7
     - lnb_top
     - a62cb1d, from the tree on signoff-4's partition
     - ECO round 1, extracted (its result the routed top); no sign-off
     - -51.9 (routed)
     - \-
     - +16.7 (SS), -7.1 (FF), routed
     - \-
     - \-
     - \-
   * - top-route-8
     - lnb_top
     - 5a59153, from the tree on signoff-4's partition
     - global route (stopped)
     - -95.4 (estimate)
     - -1,161
     - +9.9
     - \-
     - \-
     - \-
   * - signoff-5
     - lnb_top
     - a62cb1d, from an empty build folder; top stages on 5a59153
     - GDS, whole sign-off (FAIL: one router short at g_part[0]'s edge; stale hold row)
     - +4.2
     - 0
     - +9.7 (FF)
     - 0
     - 2
     - 4,909
   * - top-route-9
     - lnb_top
     - 25c57dc, from global route on top-route-8's tree
     - ECO round 2, extracted (sign-off stopped)
     - +0.4
     - \-
     - +11.6 (SS), +9.8 (FF)
     - \-
     - \-
     - \-
   * - top-route-10
     - lnb_top
     - 91997a2 and 53a3d1e, from global route on signoff-5's tree
     - ECO round 1, extracted; routing, lvs, slack and electrical of sign-off
     - -19.4
     - -32.4 (sign-off, 3 endpoints)
     - +21.1 (SS), +8.0 (FF)
     - 0
     - 0 (router: 1 marker against an edge band)
     - \-
   * - signoff-6
     - lnb_top
     - 39abf5e, from global route in signoff-5's build folder
     - GDS, whole sign-off (OPEN: ir tool row, one slew pin 0.23 ps over)
     - +1.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 4,905
   * - signoff-7
     - lnb_top
     - 51acd0c, from the fix stage in signoff-6's build folder
     - GDS, whole sign-off (FAIL: two stale pending rows, removed in
       ef01c6e; ir tool row open; electrical alone passes)
     - +1.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 4,905
   * - signoff-8
     - both
     - ef01c6e, make signoff from an empty build folder
     - partition sign-off (PASS); top to its ECO when the session ended,
       not finished
     - +25.0 (partition)
     - 0
     - +6.1 (partition)
     - \-
     - \-
     - \-
   * - signoff-9
     - both
     - 794bfab, make signoff from an empty build folder
     - GDS, whole sign-off at both levels (partition PASS; top OPEN on the
       ir tool row), own checks pass
     - +1.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 4,905
   * - signoff-10
     - both
     - 2a4de55, make signoff from an empty build folder
     - GDS, whole sign-off at both levels (partition PASS; top OPEN on the
       ir tool row), every own check passes in the run
     - +1.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 4,905
   * - ir-probe-1
     - lnb_top
     - 3569285 and 19c4947, by hand on signoff-10's pins database
     - supply grid, static IR drop of the partitions' current
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-11
     - both
     - e247422, make signoff from an empty build folder
     - GDS, whole sign-off at both levels (SIGNOFF PASS at both); own
       flat timing check fails (-2.9 ps setup at SS, one path), the other
       own checks pass
     - +5.2
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 4,914
   * - signoff-12
     - both
     - 8120cfa, make signoff from an empty build folder; the top from its
       fix stage on at ff6a3f9 in the same build folder
     - GDS, whole sign-off at both levels (SIGNOFF PASS at both); every
       own check passes on the continued top
     - +5.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - not read
   * - signoff-13
     - both
     - 7085ca9, make signoff from an empty build folder
     - GDS, whole sign-off at both levels (SIGNOFF PASS at both); scan
       shift, four-state and flat timing pass in the run
     - +5.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,898
   * - top-clock-3
     - lnb_top
     - 0525b22, placed by hand on signoff-13's partition views; the trunk
       change not committed
     - clock tree and its repair (2,172 hold buffers); the changed trunk
       stopped in the tree builder (RSZ-3006)
     - \-
     - \-
     - -99.4 before repair (SS)
     - \-
     - \-
     - \-
   * - size-1
     - both
     - abc74f0
     - hierarchical synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mends-1
     - both
     - bench on 9d1731d and on the mended RTL
     - RTL and bench: odd slot count in S cycles, handshake cut by
       hresetn, core_up registered on hclk
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - size-2
     - both
     - the mended RTL (mends-1)
     - hierarchical synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-14
     - both
     - 7e7fbb1, make signoff; the partition built before it on the same
       stage inputs
     - GDS, whole sign-off at both levels (SIGNOFF PASS at both); flat
       timing fails by 1.4 ps of hold at FF, the hand-off did not end
     - +4.6
     - 0
     - +9.4 (FF); -1.4 (FF, flat)
     - 0
     - 0
     - 4,886
   * - signoff-15
     - both
     - ebc93c8, make signoff in signoff-14's build folder; the top from its
       new hold stage on
     - GDS, whole sign-off at both levels (SIGNOFF PASS at both); every
       own check passes in the run
     - +4.1
     - 0
     - +9.4 (FF); +7.1 (FF, flat)
     - 0
     - 0
     - 4,886

Records of the runs are in the files beside this table. The sign-off runs
of both levels are recorded in signoff-1.rst and signoff-2.rst, the
project's own checks in checks-1.rst and checks-2.rst, the mutation draws in
mutants-1.rst to mutants-3.rst, the four-state trace in four-state-1.rst,
the drain and random-start study in drain-stress-1.rst, and the closing run
from an empty build folder in release-1.rst, the partition's input slew
budget and the top built again on it in signoff-3.rst, the partition's
chains stitched by clock leaf in scan-leaf-1.rst, the top's clock taps by
area in top-clock-2.rst, the second closing run from an empty build
folder in signoff-4.rst, and the top with the parasitics read before the
SDC in top-route-7.rst, and its two fixes at the tree and global route in
top-route-8.rst (with top-route-9), and the third closing run from an empty
build folder in signoff-5.rst, the partitions' edge bands and the fix stage
in top-route-10.rst, and the top built again on them with its sign-off in
signoff-6.rst, the flat timing check on sign-off's reference registers in
checks-3.rst, the fix stage in rounds with its sign-off in signoff-7.rst,
the fourth closing run from an empty build folder in signoff-8.rst, and
the fifth, which ran to its end, in signoff-9.rst, and the sixth, the
first with every own check inside the run, in signoff-10.rst, the top's
feed at each partition's centre in ir-probe-1.rst, and the seventh
closing run, the first with both levels reading SIGNOFF PASS, in
signoff-11.rst, and the eighth, whose top was continued from its fix
stage, in signoff-12.rst, and the trace of the top's insertion delay and
hold buffers in top-clock-3.rst, and the ninth closing run, end to end,
in signoff-13.rst, and the three RTL mends after the freeze with their
tests in mends-1.rst, and the first layout of the mended RTL in
signoff-14.rst, and the top's hold stage after a partition's outputs with
both levels' sign-off in signoff-15.rst.
