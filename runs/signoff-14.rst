..
   ===========================================================================
   signoff-14.rst : make signoff on the mended RTL at 7e7fbb1
   ===========================================================================

signoff-14: make signoff on the mended RTL at 7e7fbb1
======================================================

The first layout of the RTL mended in run mends-1 (commit 90ec6c6), both
levels from synthesis. The partition was built by ``make cells`` and
``make -k part-layout part-corners`` from 09:20 to 10:24 UTC on 8 threads,
from commit 90ec6c6 onwards; the commits made during that build (49afa9a,
3f59975 and 7e7fbb1) change documents and thread counts, none of the
partition's stage inputs. ``make signoff`` (scripts/signoff.sh --record)
then started at 10:25 UTC at commit 7e7fbb1 in the same build folder, found
the partition current (its step passed without a stage), signed it off
beside the top's layout, and built the top from synthesis on 9 threads.

Both levels read SIGNOFF PASS. The project's flat timing check failed by
1.4 ps of hold at FF, and the hand-off did not end: the machine's session
stopped at about 13:46 UTC while the hand-off was running a stage again
(section 4). The run has no summary line.

1. Partition
------------

The partition's ECO extraction read +20.7 ps of setup at SS and +9.1 ps of
hold at FF; its routed database, one corner and mode a session, read
+12.1 ps of hold at FF and a clock-pin slew of 58.3 ps (limit 60 ps). Its
detailed route took 24.5 min. Sign-off, 10:26 to 10:48 UTC with 6 jobs:
SIGNOFF PASS, 28 checks passing (not applicable: frozen, antenna, rebuilt,
levels, faults, record). Its recorded figures:

.. code-block:: text

   setup_slack_ns 0.020485   hold_slack_ns 0.012091   power_mw 82.8188
   cell_area_um2 6705.05     wire_length_um 266947    synth_cells 49357
   bench_row_cycles 512      bench_short_row_cycles 86   bench_odd_row_cycles 87

2. Top
------

The top's layout ran from 10:26 to 12:26 UTC. Its tree repair inserted
1,191 hold buffers (2,119 in all by the clock report) and 1,161 clock
buffers. The ECO kept its third round:

.. code-block:: text

   eco routed               setup SS  -108.1 ps  hold SS   -34.0 ps  hold FF   -10.4 ps  slew 6  load 0
   eco: 243 hold endpoints under 10.0 ps, 309 delay buffers
   eco round 1, extracted   setup SS   -11.5 ps  hold SS    18.0 ps  hold FF     9.8 ps  slew 1  load 0
   eco round 2, extracted   setup SS    -2.0 ps  hold SS    18.4 ps  hold FF     9.3 ps  slew 1  load 0
   eco round 3, extracted   setup SS     4.6 ps  hold SS    18.7 ps  hold FF     9.5 ps  slew 0  load 0
   eco: the result is 5_3_eco_round3 (merit 0.0)

The fix stage kept the ECO's database (5_4_fix.odb is byte for byte
5_3_eco.odb). Sign-off, 12:26 to 13:08 UTC: SIGNOFF PASS, 29 checks
passing (not applicable: frozen, antenna, rebuilt, faults, record):

.. code-block:: text

   slack        setup +4.6 ps at SS (u_merge.cst_data[9] to g_part[3]'s cst_data[9]);
                hold +18.0 ps (SS), +11.2 ps (TT), +9.4 ps (FF), at in_data[48] and [75]
   clocks       port-register skew 30.4 ps at SS, 21.2 ps at TT, 25.4 ps at FF
                (limit 47.15 ps); clock-pin slew 43.8 ps at TT
   ir           0.834% of VDD, 0.793% of VSS (limit 1.5%)
   power        513.0 mW on the workload window; 508,205 um of wire
   bench        mutants 28 of 30 caught (93.3%); lines 99.6%

3. Own checks
-------------

Scan shift passed on 27 chains: the top's hclk chain (scan_out[26]) has
79 flops, two more than the 77 of run checks-1, since the mends add the
bridge's core_up and cut registers on hclk; chains 0 to 23, through the
partitions, have 1,383 or 1,384 flops, and the top's clk chains 2,777 each.
Four-state and clock slew passed. Flat timing failed:

.. code-block:: text

   func   SS     setup           7.1
   func   SS     hold           13.5
   func   FF     hold           -1.4       1 failing endpoint
   shift  SS     setup         201.0
   shift  FF     hold           -1.4       1 failing endpoint
   FLAT TIMING FAIL: hold misses in func/FF (wns -1.4 ps, 1 endpoints)

The endpoint is u_gather.slot_data_q[25], launched by g_part[1]'s
u_apply.dx_data[9] through its output dx_data[9]; the next flat figures were
0.0 ps (slot_data_q[22]) and +0.8 ps (slot_data_q[21]), from the same
partition. The top's own stages and sign-off read that path at +12.3 ps by
the partition's fast view. The view's clock-to-output arc is 228.8 ps; the
flat path from the partition's clk pin to the same output takes 203.6 ps
with the early derate of 0.95, 214.3 ps without it, so the arc holds about
the late derate. On the top's fixed database, an early derate of 0.89 on the
partitions' arcs gave -1.4, -0.1 and +0.7 ps at the three endpoints, within
0.1 ps of flat timing. The stage that repairs it on the routed top is
flow/lnb_top/hold.tcl (commit ebc93c8), first run in signoff-15.

4. Hand-off
-----------

The hand-off started at 13:32 UTC and began to run the partition's hold
stage and then the top's fix stage again. Both stages keep an earlier
database by copying it, which keeps its old date: the copy stood older than
its signature, so make ran the stage again on every call. The partition's
run wrote the same database; the top's had written two rounds when the
session stopped. Since commit ebc93c8 each stage's result is touched after
it is written.

Not run: the end of the hand-off, the top's sign-off with ``--release``.
