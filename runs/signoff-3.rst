..
   ===========================================================================
   signoff-3.rst : partition input slew budget, top rebuilt and signed off
   ===========================================================================

signoff-3: partition input slew budget, top rebuilt and signed off
==================================================================

Flat timing failed in release-1 by -122.1 ps of setup at SS, while the
view-based sign-off of the same top passed. This run found the cause, wrote
the partition's views with an input slew budget, and built the top again on
them with ``make signoff`` in the checkout of release-1. The partition's
stages were kept by their content signatures (no input of theirs changed
since release-1); the views, the whole top, both sign-off runs, the own
checks and the hand-off were made again.

.. image:: signoff-3.png
   :alt: Routed top of signoff-3

1. Cause of the flat setup miss
-------------------------------

The worst flat path of release-1 (func, SS) ends at
g_part[3].u_part/row_mean_q[29]. Read again in OpenSTA with the input pins
and the slews, it shows the cause at the partition's input pin::

    Slew   Delay   Time   Description
    21.8    63.9 1166.0 v wire13214/Y (BUFx16f_ASAP7_75t_R)
                          net13212 (net)
   668.7   221.7 1387.8 v g_part[3].u_part/hold10924/A (BUFx2_ASAP7_75t_R)
    35.8   126.3 1514.1 v g_part[3].u_part/hold10924/Y (BUFx2_ASAP7_75t_R)
                 ...
                 1660.0   data arrival time
                 1537.8   data required time
                 -122.1   slack (VIOLATED)

net13212 is a top net of 54.5 fF that runs from the south strip to two
partitions; inside the partition, the pin's net is 0.3 fF to the first
buffer, 2.4 um from the pin. The slew at the pin is 669 ps. The partition's
Liberty view has a single setup figure for the pin (row_mean[29]: -100.2 ps
rise, -87.7 ps fall at SS), written with a sharp edge at the pin, and no
max_transition. The view-based timing of the top therefore charges nothing
for the slow edge, and neither the top's repair nor sign-off's slew check
sees a limit at the pin.

On the top of run top-route-6, the 1,170 partition input pins read as
follows at SS (OpenSTA, the top with the partition's views and the top's
sign-off parasitics): 429 above 100 ps, 151 above 200 ps, 51 above the
320 ps limit of the cells, the worst 737 ps at g_part[2].u_part/gam_addr[5].

2. Fix
------

The partition's views are written with an input slew budget of 100 ps
(flow/lnb_part/abstract.tcl): setup at 100 ps, hold at a sharp edge, and
max_transition 100 ps on each of the 195 input pins other than clk. The
top's repair_design, its ECO and sign-off's slew check then hold every
partition input to 100 ps. The setup figure of row_mean[29] at SS went from
-100.2 to -71.1 ps (rise) and from -87.7 to -57.8 ps (fall); the hold
figures did not change. Read with the new view on the top of top-route-6,
the worst slack at a partition input fell from +119.7 ps to +89.8 ps, so
the budget costs no partition input its setup there.

The top's ECO target for hold went from 5 to 10 ps. In release-1 flat
timing read hold -1.4 ps at u_gather.slot_data_q[66], launched inside
g_part[4], where the views read at least +4.5 ps.

3. First attempt: the ECO as it stood
-------------------------------------

The first attempt ran ``make signoff`` at commit 5e3878e from 08:49 UTC.
The top's stages up to the routed database, which the second attempt kept
(no input of theirs changed), read as follows (flow's extraction for the
routed figures).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Global route, repair_design
     - 339 slew violations found, 452 buffers in 333 nets
   * - Global route, after repair
     - setup -1.2 ps, hold +9.8 ps
   * - Routed
     - setup -37.2 ps, hold SS +0.7 ps, hold FF -10.8 ps, 38 slew violations

The ECO then sized slew drivers up or put a BUFx6f half way to the pin.
Its two rounds, judged on their own extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup SS
     - Hold SS
     - Hold FF
     - Slew violations
   * - 1
     - -33.8 ps
     - -2.6 ps
     - +3.4 ps
     - 22
   * - 2
     - -5.0 ps
     - +16.8 ps
     - +4.3 ps
     - 14, all partition inputs, up to 153 ps

Round 1's worst path ran from g_part[3]'s drn_rdata[22] through a half-way
repeater of 143 ps. Round 2's ran from u_merge.cst_data[17] to
g_part[3]'s cst_data[17] through buffers of 165 and 115 ps that drive long
wires. A long wire misses the 100 ps budget at the pin whatever drives it,
and a driver sized up or a repeater half way did not reach it. The run was
stopped at 10:32 UTC, as the top's sign-off began.

4. Second attempt: a buffer under the pin
-----------------------------------------

The ECO now puts a BUFx4f just outside the partition's south edge, under a
partition input that is over its budget, driving that pin alone; other slew
misses are mended as before. It runs three rounds instead of two, since
round 2 above still gained 28.8 ps.

The ECO's rounds, judged on their own extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Pin buffers, drivers sized up, repeaters, delay buffers
     - Setup SS
     - Hold SS
     - Hold FF
     - Slew violations
   * - routed
     - \-
     - -37.2 ps
     - +0.7 ps
     - -10.8 ps
     - 38
   * - 1
     - 29, 4, 4, 111
     - -39.2 ps
     - +1.3 ps
     - +1.0 ps
     - 4
   * - 2
     - 1, 1, 2, 65
     - +0.1 ps
     - +22.4 ps
     - +8.7 ps
     - 3
   * - 3
     - 0, 3, 0, 2
     - +7.2 ps
     - +13.8 ps
     - +9.5 ps
     - 1

Round 3 is the stage's result. Its one slew violation is place14134/A
(BUFx2, 330 ps against 320 ps), the far load of net20748: wire20750, a
BUFx16f already at the top of its ladder, drives two loads 25 um away and
place14134 180 um to the west in the south strip. Round 1's worst path
(-39.2 ps) was again the half-way repeater of attempt 1, on the drain path
from g_part[3]'s drn_rdata[22], and rounds 2 and 3 recovered it by sizing.

5. Sign-off
-----------

Both sign-off runs were made by ``make signoff`` (scripts/signoff.sh, with
--record) in the checkout at commit 3dec641. The partition's run::

    SIGNOFF PASS lnb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in that checkout, which has no locked copy
beside it; the limits files are those of the lock. The top's run::

    SIGNOFF FAIL lnb_top (not signed off): 25 passed; failed: clocks, electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-1
     - top-route-6
     - signoff-3
   * - Setup at SS
     - +4.3 ps
     - +3.6 ps
     - +7.2 ps
   * - Hold at FF, at SS
     - +4.5 ps, +14.0 ps
     - +4.0 ps, +13.2 ps
     - +8.9 ps, +15.5 ps (+8.7 ps at TT)
   * - Pins over the slew limit
     - 1 (358 ps)
     - 0, with the partition inputs unchecked
     - 1 (place14134/A, 330.2 ps); every partition input within 100 ps
   * - Register clock-pin slew at TT
     - 28.7 ps
     - 28.7 ps
     - 92.2 ps at u_drain.drn_valid[4], 3 of 5,635 pins over 60 ps
   * - Port-register skew at SS
     - 31.4 ps
     - 31.3 ps
     - 30.5 ps
   * - Register clock arrival at SS
     - 693.5 ps
     - \-
     - 701.3 ps
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Power on the workload window
     - 517.6 mW
     - \-
     - 517.7 mW
   * - Static IR drop, by the check's model
     - 6.14%
     - 6.14%
     - 6.14%

The clock-pin slew is new in this run. Placement put the drain's register
u_drain.drn_valid[4] at (229.1, 167.7) um, in the channel between the rows
under g_part[4]'s drn_valid pin, and the tree's buffer
clkbuf_2_2_0_clk_registers1_upper, at (202.1, 138.0) um in the channel
between g_part[0] and g_part[1], drives 14 leaf buffers and that register
spread over 64 um of the channels, with up to 117 ps of slew at SS. The
tree stage's own report already read 88.8 ps there (35.9 ps in
top-route-6), and no stage of the flow holds the tree to the 60 ps limit.
It was not mended in this run.

6. The project's own checks
---------------------------

The checks ran in the same ``make signoff``, on the sign-off runs'
netlists and parasitics.

- Scan shift: PASS, 4 chains of the partition and 27 of the top shift
  intact.
- Four-state reset check: PASS on the RTL and on the netlists, 7 control
  outputs known for 3,000 cycles after reset.
- Flat timing (both netlists, every partition copy with its parasitics):
  PASS, against -122.1 ps of setup and -1.4 ps of hold in release-1.

  ======  ======  ======  ========  ========  =======
  Mode    Corner  Check   WNS (ps)  TNS (ps)  Failing
  ======  ======  ======  ========  ========  =======
  func    SS      setup   +9.0      0         0
  func    SS      hold    +11.3     0         0
  func    FF      hold    +6.5      0         0
  shift   SS      setup   +113.4    0         0
  shift   SS      hold    +11.3     0         0
  shift   FF      hold    +6.5      0         0
  ======  ======  ======  ========  ========  =======

  The flat setup at SS (+9.0 ps) is now above the view-based +7.2 ps,
  since a partition input's view setup is written at the full 100 ps
  budget.
- Floorplan check of the top (final database): PASS. Floorplan check of
  the partition: FAIL on utilization, 53.1% against 53% (unchanged
  partition).
- Cell list: 0 off-list instances at both levels; SLVT 1.33% of the top's
  counted cells.
- Clock slew: PASS with nothing to measure, since no SDC sets a
  clock-path max transition; the register clock-pin slew above is
  sign-off's.
- Hand-off: ``make handoff`` passed, 28 files of both levels; the top's
  views order FF < TT < SS on all 258 outputs.

The whole ``make signoff`` took 3 h 03 min, from 10:33 to 13:36 UTC:
``signoff steps: 8 passed, 2 failed (part_layout top_signoff)``. The
partition's layout step fails on its floorplan check (utilization), as in
release-1. Its figures were written to runs/signoff.csv (--record).

7. The IR check tried again
---------------------------

The IR check of signoff 1.6d was run again on the top of top-route-6 with
``signoff run signoff/lnb_top.toml --only ir --out
build/signoff_ir_retry`` (1,050 s). It read as before: 6.1401% (43 mV) on
VDD at g_part[5].u_part (496.854, 231.856) and 5.6543% (39.6 mV) on VSS at
g_part[3].u_part (109.782, 231.472). This run's top reads the same. The
row stays under its tool reason in the pending list.

8. What stays open
------------------

- The slew pin place14134/A, 330.2 ps against 320 ps. After the run the
  ECO was given a fourth round and a half-way repeater placed along the
  route outside the partitions (commit 09b6ad7); no flow has run with it.
- The clock-pin slew of 92.2 ps at TT, set by placing top registers in the
  channels under the north partitions' pins, where the tree reaches them
  with one long leaf net.
- The IR check's model of the partitions' current (tool row).
- The partition's utilization, 53.1% against 53% (unchanged partition).

The pending rows for the slew pin and the clock-pin slew were written after
the run. ``signoff run signoff/lnb_top.toml --only electrical,clocks
--out build/signoff_pending_check`` on the same database at commit
173a8e2 read both checks as OPEN under them (SIGNOFF PARTIAL, as any run
with --only); no whole sign-off run was made with them.
