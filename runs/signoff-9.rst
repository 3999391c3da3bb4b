..
   ===========================================================================
   signoff-9.rst : make signoff from an empty build folder at 794bfab
   ===========================================================================

signoff-9: make signoff from an empty build folder at 794bfab
=============================================================

``make signoff`` (scripts/signoff.sh --record) in a clean clone of commit
794bfab with an empty build folder, started at 13:19 UTC and alone on the
machine but for one landing check (15:30 to 15:49 UTC, pinned to cores
that the top's layout does not use): the cell list, the partition to GDS
and its views, the partition's sign-off beside the top's layout, the top
to GDS, the top's sign-off beside the own checks, and the hand-off.
Layout stages on 4 threads (partition) and 6 (top), sign-off with 8 jobs.
Commit 794bfab differs from ef01c6e, on which signoff-8 ran, only in
records and in the ECO and fix stages' shared procedure file, whose
outputs are byte for byte the same (signoff-7's record, section 5).

The run ended in 4 h 56 min. The partition reads SIGNOFF PASS (27 checks)
and the top SIGNOFF OPEN (27 checks passing, ir open on its ``tool:`` row,
the only row of signoff/pending). Every database of both levels is byte for
byte signoff-7's and signoff-8's, but for time stamps and the storage order
of the partition's database. Of the own checks, the clock slew step failed
because the check itself could not run; with its fix it passes on this
run's outputs (section 3).

1. Partition
------------

The cell list and the partition's layout, views and GDS ran from 13:19 to
15:04 UTC, and its sign-off from 15:04 to 15:20: SIGNOFF PASS, 27 checks
passing (not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record). Its figures are those of signoff-5 and signoff-8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS
     - +25.0 ps
   * - hold slack
     - +6.1 ps
   * - power on the workload window
     - 83.4 mW
   * - wire length
     - 273,270 um
   * - cell area
     - 6,818.4 um2
   * - timed endpoints
     - 29,169

The partition's LEF, netlist, SDC and three Liberty views are byte for
byte signoff-8's, and its three SPEF views and its final DEF differ from
signoff-8's only in the SPEF date line. Its final database and GDS are
not byte for byte the same; both differences were traced in this run:

- the GDS differs only in its time stamps: of 9,413,305 records, the 169
  that differ are the library's and the cells' creation dates (one BGNLIB
  and 168 BGNSTR records), which hold all 1,014 bytes that signoff-8
  found, and the same 1,014 bytes differ between this run and signoff-8;
- the database differs from the partition's ECO stage on (5_3_eco.odb),
  while its final DEF and every extraction are the same. The first bytes
  that differ lie in the nets' records (from net9712 on), in one field of
  each record that the DEF does not carry, and read as the index of the
  net's wire object: the ECO's reroute stores the same wires in another
  order.

2. Top
------

The top's layout ran from 15:04 to 17:17 UTC. Its databases after the
floorplan, placement, tree, global route, detailed route, each ECO round,
the ECO, the fix stage and the final stage are byte for byte signoff-7's
(compared with cmp), and its extractions differ only in their date lines.
Its GDS differs from signoff-7's only in its time stamps (222 BGNLIB and
BGNSTR records), and its layout picture is signoff-7's file byte for byte.
The stages logged the same figures as signoff-7:

.. code-block:: text

   eco round 1, extracted   setup SS   -19.4 ps  hold SS    21.1 ps  hold FF     8.0 ps  slew 2  load 0
   eco round 2, extracted   setup SS   -41.4 ps  hold SS    23.2 ps  hold FF     9.0 ps  slew 1  load 0
   eco: the result is 5_3_eco_round1 (merit -21.4)
   fix round 1, extracted   setup SS     1.3 ps  hold SS    21.1 ps  hold FF     8.0 ps  slew 0  load 0
   floorplan check lnb_top: PASS

The detailed router's last report of the fix stage keeps signoff-7's one
marker (net20544 across g_part[1]'s edge band obstruction, which the final
stage removes); sign-off's own router check reads 0 markers.

Sign-off (17:17 to 17:57 UTC, beside the scan shift and four-state checks):
SIGNOFF OPEN, 27 checks passing; open: ir; not applicable: lock, frozen,
antenna, rebuilt, faults, record. Not a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +1.3 ps at SS (u_drain.drn_addr[7] to
       g_part[2].u_part/drn_addr[7]), hold +23.1 ps (SS), +13.8 ps (TT),
       +8.0 ps (FF)
   * - clocks
     - port-register skew 43.7 ps at SS (limit 47.15 ps), mean register
       arrival 685.2 ps; hclk port-register skew 3.1 ps (limit 125 ps);
       register clock-pin slew 42.4 ps at TT
   * - electrical
     - 0 pins over at every corner; worst slew
       g_part[2].u_part/row_mean[24] 96.5 ps against the view's 100 ps
   * - routing, drc, lvs
     - pass: 0 router violations, 0 shorts, 0 of 35,259 signal nets
       open; the deck's 258 rules
   * - ir
     - open on its ``tool:`` row: 6.1227% (VDD) at g_part[5].u_part,
       5.6383% (VSS) at g_part[3].u_part
   * - levels
     - the partition's report says PASS
   * - goals
     - 512 and 86 cycles; die 175,777 um2 (at most 186,832)
   * - power
     - 516.5 mW on the workload window
   * - bench, coverage, mutants
     - pass; 99.6% of lines, 98.5% of branches; 28 of 30 and 20 of 20
       mutants caught

3. Own checks
-------------

The own checks ran beside the top's sign-off in the order that ``make
signoff`` runs them. The step summary read ``signoff steps: 9 passed,
1 failed (clock_slew)`` and ``wall time: 4 h 56 min`` (13:19 to 18:16 UTC).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cell list and SLVT
     - PASS at both levels: 0 off-list instances; SLVT 9.72% (partition),
       1.55% (top)
   * - floorplan checks
     - PASS at both levels
   * - scan shift
     - PASS (17:17 to 17:44 UTC): 4 partition chains, 27 top chains shift
       intact
   * - four-state
     - PASS (17:44 to 17:58 UTC) on the RTL and on the netlists: 7 control
       outputs known for 3,000 cycles after reset, power-up zero, one and
       two random states
   * - flat timing
     - PASS: setup +5.3 ps at SS, hold +23.1 ps (SS) and +6.1 ps (FF),
       shift +136.5 ps; 0 unannotated drivers
   * - clock slew
     - FAIL in the run: every session stopped on ``flat: FLAT_PORT_REFERENCE
       is not set``. Commit 259881c had made the flat loader demand
       sign-off's port-budget reference, and the clock slew check, which
       shares that loader and times no port, never names one. signoff-7's
       clock slew step had run from a checkout older than 259881c, so the
       fault went unseen until this run.
   * - hand-off
     - PASS, 28 files

The loader was fixed in commit 396f0fb (the reference is taken when given,
and flat timing fails without one). Then the checks below were run with
that commit on this run's sign-off outputs, each with its own output
folder, from 18:17 UTC:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock slew
     - PASS with nothing to measure: no SDC sets a clock-path max
       transition (12 sessions, 18:17 to 18:34 UTC)
   * - clock slew on its bad input (5 ps clock-path limit)
     - fails as it must: 5,548 partition pins over at SS (worst 65.6 ps),
       38,943 top pins over in shift at FF (18:17 to 18:38 UTC)
   * - flat timing, again on the fixed loader
     - PASS with the same figures as in the run
   * - flat timing on its bad input
     - fails as it must (setup -1,630.0 ps in func at SS)
   * - IR drop at the top's own cells (commit 53490fa)
     - PASS: 0.4634% (3.24 mV) of VDD and 0.4399% (3.08 mV) of VSS at
       clk_riser0_top_buf17822, over 1,290,525 cell pins; the six
       partitions' one-node models read 6.1227% and 5.6383%, as sign-off's
       IR check

4. Not run or not passed
------------------------

- The top is not signed off: its IR check stays open on its ``tool:`` row.
- The run's own clock slew step failed on the fault of the check above;
  the check passes on the same outputs with the fix, run after the run
  and not by ``make signoff``. The IR check of the top's own cells was
  added after the run started and was also run on its outputs afterwards.
- The release bars (``--release``) were not run on this run.
