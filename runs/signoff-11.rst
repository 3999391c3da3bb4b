..
   ===========================================================================
   signoff-11.rst : make signoff from an empty build folder at e247422
   ===========================================================================

signoff-11: make signoff from an empty build folder at e247422
===============================================================

``make signoff`` (scripts/signoff.sh --record) in a clean clone of commit
e247422 with an empty build folder, started at 23:55 UTC: the cell list,
the partition to GDS and its views, the partition's sign-off beside the
top's layout, the top to GDS, the top's sign-off beside the own checks, and
the hand-off. Layout stages on 4 threads (partition) and 6 (top), sign-off
with 8 jobs. It is the first closing run with the top's centre feed of
each partition column (commit 19c4947, probe ir-probe-1) and without the IR
pending row and its stand-in check (commit e247422).

Beside it, and with the same commit, the top was built once more on
signoff-10's partition views from its power grid stage on (run by hand in
signoff-10's clone, 6 threads, 23:56 to 03:00 UTC) and signed off (03:00
to 03:41 UTC, then with ``--release`` from 03:43 to 04:49 UTC); this is
called the early top below. The partition of this run is byte for byte
signoff-10's (section 1), so the early top had the same inputs as this
run's top.

The early top's layout, sign-off and release run, and one CI run (03:45
to 04:08 UTC), shared the machine with it. The run ended in 5 h 25 min
(23:55 to 05:21 UTC; signoff-10 took 4 h 03 min alone, with two ECO rounds
against four here) with ``signoff steps: 9 passed, 1 failed
(flat_timing)``. Both levels read SIGNOFF PASS: the partition with 27
checks, the top with 28 (its record check is not applicable in a run that
records). The project's flat timing check fails: -2.9 ps of setup at SS on
one path (section 3).

1. Partition
------------

The cell list and the partition's layout, views and GDS ran from 23:55 to
01:09 UTC, and its sign-off from 01:09 to 01:24: SIGNOFF PASS,
27 checks passing (not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record). Setup +25.0 ps at SS, hold +6.1 ps, 83.4 mW, 273,272 um of
wire, 6,818.4 um2 of cells, 29,169 timed endpoints, as in signoff-10. Its
LEF, netlist, three Liberty views and final DEF are byte for byte
signoff-10's; no partition file changed.

2. Top
------

The top's layout ran from 01:09 to 04:10 UTC. Its stages up to the
pins are signoff-10's; from the power grid on it carries the centre feed.
Placement and the tree came out with the same figures as signoff-10 (the
tree's balance rounds log the same targets, 709.8 to 744.3 ps). The global
route has no overflow (worst setup estimate -68.8 ps against -78.5 ps in
signoff-10). The detailed route ends with 0 violations, and so does every
round of the ECO and the fix stage (their marker reports are empty). The
ECO ran all four rounds, and the fix stage one:

.. code-block:: text

   eco round 1, extracted   setup SS   -27.2 ps  hold SS    23.8 ps  hold FF     4.7 ps  slew 2  load 0
   eco round 2, extracted   setup SS   -21.3 ps  hold SS    10.9 ps  hold FF     8.0 ps  slew 3  load 0
   eco round 3, extracted   setup SS   -10.1 ps  hold SS    23.3 ps  hold FF     8.9 ps  slew 0  load 0
   eco round 4, extracted   setup SS   -15.7 ps  hold SS    11.5 ps  hold FF    10.0 ps  slew 0  load 0
   eco: the result is 5_3_eco_round3 (merit -10.1)
   fix round 1, extracted   setup SS     5.2 ps  hold SS    18.1 ps  hold FF     8.9 ps  slew 0  load 0

The early top's databases are byte for byte this run's up to the ECO's
second round. In its third round the detailed router's repair passes
diverged (8,850 against 8,864 markers at one pass, 30,546 against 30,544
horizontal wires), and from there its databases differ from this run's,
with the same figures in every ECO round and 18.2 ps of SS hold after the
fix stage. So the ECO's detailed route does not repeat byte for byte from
one run to another on this machine; signoff-9 and signoff-10, whose ECO
stopped after two rounds, did.

Sign-off (04:10 to 04:54 UTC, beside the own checks): SIGNOFF PASS, 28
checks passing; not applicable: lock, frozen, antenna, rebuilt, faults,
record. The top is signed off in both modes.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-10
     - signoff-11
   * - slack
     - setup +1.3 ps at SS; hold +23.1 ps (SS), +13.8 ps (TT), +8.0 ps (FF)
     - setup +5.2 ps at SS (u_dist.row_rstd[14] to g_part[3]'s
       row_rstd[14]); hold +17.9 ps (SS), +15.5 ps (TT), +8.9 ps (FF)
   * - clocks
     - port-register skew 43.7 ps at SS (limit 47.15 ps); mean register
       arrival 685.2 / 518.9 / 421.6 ps (SS / TT / FF); clock-pin slew
       42.4 ps
     - port-register skew 45.3 ps at SS, 39.7 ps at TT, 35.4 ps at FF
       (limit 47.15 ps); mean register arrival 696.5 / 528.6 / 430.3 ps;
       clock-pin slew 45.4 ps at TT
   * - ir
     - open on its ``tool:`` row: 6.1227% (VDD), 5.6383% (VSS)
     - pass: 0.8396% (5.88 mV) of VDD at g_part[5]'s centre, 0.7979%
       (5.58 mV) of VSS at g_part[4]'s centre (limit 1.5%)
   * - electrical
     - pass, 0 pins over
     - pass, 0 pins over; worst slew 97.5 ps at SS at g_part[2]'s
       row_mean[24] (the partition view's input limit, 100 ps)
   * - routing, drc, lvs
     - pass
     - pass; 0 router markers, 0 DRC violations, LVS clean
   * - power
     - 516.5 mW
     - 516.5 mW on the workload window
   * - wire length
     - 517,037 um
     - 517,315 um

The centre feed adds two M7 straps over each partition; the detailed route
took them without a marker, and the ECO's best round came out 9 ps better
than signoff-10's. The port-register skew of 45.3 ps is 1.6 ps more than
in signoff-10 on the same tree (the tree stage's figures are signoff-10's).
The early top read the same verdict and, within 0.1 ps, the same figures.

3. Own checks
-------------

All ran inside the run, in the order that ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cell list and SLVT
     - PASS at both levels: 0 off-list instances; SLVT 9.72% (partition),
       1.74% (top; 1.55% in signoff-10)
   * - floorplan checks
     - PASS at both levels
   * - scan shift
     - PASS (to 04:39 UTC): 4 partition chains, 27 top chains shift intact
   * - four-state
     - PASS (to 04:55 UTC) on the RTL and on the netlists: 7 control
       outputs known for 3,000 cycles after reset, power-up zero, one and
       two random states
   * - flat timing
     - FAIL (04:55 to 05:04 UTC): setup -2.9 ps at SS in func on 1
       endpoint, hold +17.9 ps (SS) and +6.1 ps (FF) in func and shift,
       shift setup +143.5 ps; 0 unannotated
   * - clock slew
     - PASS (to 05:19 UTC) with nothing to measure: no SDC sets a
       clock-path max transition
   * - hand-off
     - PASS (to 05:21 UTC), 28 files

The flat timing miss is one path in func at SS:

.. code-block:: text

   u_dist.col_valid$_SDFF_PN0_/CLK      746.3 ps  (strip register behind 15 pads)
   g_part[3].u_part/input5913/Y        1504.3 ps  (an inverter and six top buffers, then the partition's input buffer)
   g_part[3].u_part/col_valid_q/D      1576.1 ps  arrival
   g_part[3].u_part/col_valid_q/CLK    1608.0 ps  (943 + 665.0; 259.2 ps after the partition's clk pin)
   required 1573.1 ps after 30.0 ps uncertainty, +18.1 ps reconvergence, 23.0 ps setup: slack -2.9 ps

Sign-off times the top against the partition's view, which holds the
partition's registers at the tree's mean insertion delay (265 ps at SS);
this register sits 5.8 ps earlier. signoff-10 read +5.3 ps on the same
check (its worst path is not recorded beside it). The miss stands; no fix
was tried in this session.

A later reading corrects the cause given above. The register's 5.8 ps
below the mean insertion delay is not what hid the path: write_timing_model
sets the SDC's timing derates aside, so the view's setup figure for
col_valid held nominal delays (-84.8 ps against -63.3 ps with the derates,
a 21.5 ps difference). With views that carry the derates, sign-off's timing
of this same routed top reads -6.0 ps on this path and nothing else failing
(Harpalyke-LNB integration notes, section 3, Timing views, names that
session).

4. Release bars
---------------

The early top was signed off again with ``--release`` (03:43 to 04:49
UTC, 5 jobs): SIGNOFF PASS, 29 checks passing; not applicable: lock,
frozen, antenna, rebuilt, faults. The release bars were not run on this
run's own top, whose databases differ from the early top's from the ECO's
third round on (section 2).

5. Not run or not passed
------------------------

- The project's flat timing check fails by 2.9 ps of setup at SS on one
  path (section 3).
- The release bars ran on the early top only (section 4).
- The top's registers sit at 696.5 ps of clock insertion delay at SS
  against the aim of about 500 ps; no change was tried for it.
- The ECO's detailed route did not repeat byte for byte between this run
  and the early top (section 2).
