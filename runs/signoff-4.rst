..
   ===========================================================================
   signoff-4.rst : closing run from an empty build folder at commit b965a62
   ===========================================================================

signoff-4: closing run from an empty build folder
=================================================

``make signoff`` in a fresh clone at commit b965a62, with the build folder
empty, started at 14:35 UTC: both levels from synthesis to GDS, both
sign-off runs with --record, the project's own checks and the hand-off. It
carries three changes since signoff-3: the scan chains stitched again by
clock leaf at both levels (run scan-leaf-1), the top's clock taps split by
area with the tree's repair in a session of its own (run top-clock-2), and
the top ECO's half-way repeater along an L-shaped route with up to four
rounds (commit 09b6ad7).

.. image:: signoff-4.png
   :alt: Routed top of signoff-4

1. Partition
------------

SIGNOFF PASS, 27 checks (not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - signoff-4
   * - setup at SS
     - +29.9 ps
     - +25.0 ps
   * - hold (worst corner)
     - +7.0 ps
     - +6.1 ps
   * - hold buffers added at repair
     - 5,692
     - 4,349
   * - utilization of the core (floorplan check)
     - 53.1% (fail)
     - 52.6% (pass), 11,185 of 21,245 um2
   * - register clock-pin slew at TT
     - 36.3 ps
     - 58.0 ps at u_colacc.u_dbeta.y[22] (limit 60)
   * - port-register skew at SS
     - 33.8 ps
     - 34.5 ps
   * - IR drop, VDD and VSS
     - 0.95%
     - 0.95% and 0.91%
   * - power on the workload window (TT)
     - 83.6 mW
     - 83.4 mW

The routed partition read +25.9 ps of setup and +11.8 ps of hold at FF
before its hold ECO (flow's extraction), against +29.3 and +7.3 ps in
release-1. The clock-pin slew at TT rose to 58.0 ps, 2 ps under the limit;
the flow's own clock report reads the same tree as in release-1 (worst
68.2 ps at a leaf buffer's input at the worst corner, against 66.2).
Traced afterwards on this run's database (TT, its own extraction): only 7 of
the partition's 5,540 register clock pins read over 40 ps, all on one leaf
net, clknet_leaf_5_u_colacc.gclk (a BUFx8 with 24 loads). The tree builder
put 17 registers of u_dbeta's second stage at x = 78 um and 7 of its
output registers (y[0], y[1], y[2], y[5], y[12], y[22], s1_inf_sign) at
x = 102 to 106 um into that one leaf; they already stood 25 um apart after
global placement, and the branch to the far seven runs on M2 and M3
(29.3 and 31.6 um of wire on the net). The near 17 read 28.7 to 35.2 ps,
the far 7 read 56.6 to 58.0 ps. In release-1 the worst leaf (18 loads,
50 um across) read 36.3 ps. A limit on the leaf clusters' diameter in the
partition's tree would remove it; it is not made, since the figure passes
and the change reruns the partition.

2. Top
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's estimate or extraction)
   * - tree (4_cts)
     - registers at SS: mean 735.7 ps, 5% 726.5, 95% 751.5, max 761.3;
       port-register skew 25.6 ps (SS), 25.3 ps (FF); worst register
       clock-pin slew 53.0 ps; 1,738 hold buffers (2,142 in signoff-3)
   * - global route
     - setup -5.7 ps, hold +7.5 ps after repair
   * - detailed route
     - 0 violations; setup -36.2 ps, hold -9.7 ps at FF, 32 slew pins
   * - ECO round 1
     - 23 partition inputs buffered, 3 repeaters, 5 drivers sized, 72
       delay buffers; extracted: setup -27.2 ps, hold +7.1 ps (FF), 4 slew
   * - ECO round 2
     - 1 input buffered, 1 repeater, 2 drivers sized, 14 delay buffers;
       extracted: setup +2.0 ps, hold +9.6 ps (FF), 2 slew
   * - ECO round 3
     - 1 driver sized, 6 delay buffers; extracted: setup +7.6 ps, hold
       +9.9 ps (FF), 0 slew, 0 load; taken as the result

Sign-off: SIGNOFF FAIL, 24 checks passing.

- slack fails on hold only: -17.6 ps at SS, -15.4 at TT, -11.1 at FF, in
  both modes, on 116 to 124 of 12,441 endpoints, all registers fed from
  input ports; the worst is in_data[92] to u_dist.g_beat[2].load_data[92].
  Setup passes: +8.0 ps (u_dist.col_last to g_part[5]), output setup
  +2.9 ps (g_part[2] scan_out[3] to the port scan_out[11]).
- clocks and electrical fail only because nothing fails under their
  pending rows (sign-off: "remove the row"). Every item in them passes:
  register clock-pin slew 44.8 ps at TT (u_dist.col_data[199]), against
  92.2 ps in signoff-3; port-register skew 30.9 ps at SS (limit 47);
  0 slew and 0 capacitance pins over, the worst a partition input at
  99.8 ps against its 100 ps budget.
- ir stays open on its `tool:` row: 6.1227% (VDD) and 5.6383% (VSS) at the
  partitions' centre nodes.
- drc, lvs, routing (0 violations, 0 nets above M7), power (516.3 mW on
  the workload window) and the rest pass.

3. Cause of the hold miss at the input ports
--------------------------------------------

The port budgets count from the clock's mean arrival at the registers
(at_mean_arrival in the SDC): the input delays take as their reference pin
the register whose clock arrival stands nearest the mean when the SDC is
read. Sign-off reads the SDC in one session a corner, after the
parasitics, and there took u_gather.u_fifo.g_store[1].entry[113], a
register behind a clock gate in the strip. Its clock path leaves the
capture registers' after the root and the first trunk buffer, so at SS the
reference is timed early (0.645 ns) and the capture register late
(0.744 ns), and the 5% derates on about 700 ps of unshared clock path cost
some 35 ps::

    0.6449   clock at the reference u_gather.u_fifo.g_store[1].entry[113]
    0.6464 v in_data[92] (in)
    0.7402 v u_dist.g_beat[2].load_data[92]$_DFF_P_/D, after three hold
             buffers and the input buffer
    0.7436 ^ u_dist.g_beat[2].load_data[92]$_DFF_P_/CLK
    0.7578   data required time (uncertainty 8 ps, hold 6.3 ps)
   -0.0176   slack (VIOLATED)

The flow's stages read the SDC before any parasitics. Read so, with SS and
FF, on the final database, at_mean_arrival takes u_dist.col_data[182] and
the same path reads +13.8 ps at SS, so the ECO had nothing to mend there.
Three sessions on the same final database and parasitics separate the two
causes:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register taken
     - Hold at in_data[92], SS
   * - SS and FF, SDC before the parasitics (the flow's order)
     - u_dist.col_data[182]
     - +13.8 ps
   * - SS and FF, SDC after the parasitics
     - u_merge.mul_a[25]
     - -15.6 ps (worst of the design -15.5 ps at SS, -11.4 ps at FF)
   * - SS alone, SDC after the parasitics (sign-off's order)
     - u_gather.u_fifo.g_store[1].entry[113]
     - -17.6 ps, as sign-off

The order is the main cause: read after the parasitics, the flow's session
of both corners sees the miss within 2 ps of sign-off. The project's flat
timing check fails on the same class of paths (-9.6 ps at SS on 100
endpoints, the worst the same in_data[92] path). signoff-3, whose tree had
other taps, passed hold at +8.7 ps; which reference its sessions took was
not read.

After this run the flow reads the parasitics before the SDC in the tree's
repair, at global route and in the ECO (commit 3bc1b52). Run eco-ref-1 ran
the ECO stage of 3bc1b52 alone on this run's routed database (6 threads,
by hand): its first reading of the routed top moved from hold +4.8 ps (SS)
and -9.7 ps (FF) in this run to -22.2 ps and -11.9 ps, and its first round
put 594 delay buffers on 397 endpoints under 10 ps (72 on 69 in this
run), for an estimate of +10.2 ps (SS) and +1.3 ps (FF) before its
reroute. Extracted after the reroute, round 1 read hold +8.6 ps (SS) and
+6.3 ps (FF), setup -18.1 ps and 4 slew pins (signoff-4's round 1:
-27.2 ps setup, 4 slew pins). Extracted after round 2 it read setup
+5.7 ps, hold +20.8 ps (SS) and +8.6 ps (FF), and 2 slew pins (signoff-4's
round 2: +2.0 ps, +11.6 ps, +9.6 ps, 2 slew pins). The session was stopped
at the landing during round 3's reroute; no sign-off exists for it.

4. Own checks and hand-off
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS: 4 chains of the partition and 27 of the top shift intact
   * - four-state
     - PASS on the RTL and on the netlists (power-up zero, one and two
       random seeds): 7 control outputs known for 3,000 cycles after reset
   * - flat timing
     - FAIL: hold -9.6 ps at SS on 100 endpoints in both modes, the worst
       in_data[92] to u_dist.g_beat[2].load_data[92] (section 3); setup
       +6.1 ps at SS, hold +3.0 ps at FF
   * - clock slew
     - PASS with nothing to measure: no SDC sets a clock-path max transition
   * - floorplan check, partition
     - PASS, utilization 52.6%
   * - floorplan check, top
     - PASS
   * - cell list and SLVT
     - PASS: 0 off-list instances at both levels; SLVT 9.72% (partition),
       1.39% (top)
   * - hand-off
     - PASS, 28 files

The step summary of the run reads: 8 passed, 2 failed (top_signoff,
flat_timing).

5. Wall time
------------

4 h 30 min, 14:35 to 19:06 UTC, on 15 cores (the partition at 4 and 6
threads, the top at 6, sign-off at 8).

After the run, the pending rows were narrowed to what fails: the rows of
the partition's utilization and of the top's slew and clock-pin slew were
removed, and the hold row added. Read again with ``--only
slack,clocks,electrical`` on this run's top with the new rows, clocks and
electrical pass (16 of 16 items in clocks) and slack reads OPEN.
