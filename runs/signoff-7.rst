..
   ===========================================================================
   signoff-7.rst : the fix stage in rounds, with slew mending
   ===========================================================================

signoff-7: the fix stage in rounds, with slew mending
=====================================================

The top's fix stage, final stage and GDS built again by ``make`` in
signoff-6's build folder with the fix stage of commit 51acd0c (the stages
before it unchanged, so signoff-6's partition, views, tree, routes and
ECO stand), then the top's sign-off with --record (6 jobs), the project's
own checks and the hand-off in the order that ``make signoff`` runs them.
Layout stages on 6 threads.

1. The fix stage
----------------

signoff-6's fix stage left place14541/A at 320.2 ps against its 320 ps
slew limit. The pin ends a 131 um hop from the middle channel at
y = 171 um to the south strip at y = 40 um, driven by place14542, a
BUFx6f. The ECO had left it there, and repair_design, run on the ECO's
extraction with a 2% margin, found 4 slew violations, added one buffer
elsewhere and left this pin at 320.23 ps (read again by hand on the ECO's
database, 07:58 UTC). The stage now:

- mends the timer's slew violators first, as the ECO does: a buffer or
  inverter driver goes two sizes up, a driver that cannot grow gets a
  repeater half way, and a partition input gets a buffer under its pin;
- then repairs slew (2% margin) and setup (5 ps margin, sizing and Vt
  only), routes again only the changed nets, extracts, and judges the
  round on that extraction;
- repeats, up to three rounds, until the round has no setup, hold, slew
  or load miss; the best round is the stage's result.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result (the flow's extraction)
   * - margins of 12 ps (setup) and 5% (slew), no mending (uncommitted,
       07:34 to 07:57 UTC)
     - 23 endpoints repaired, 37 cells changed, 77 nets routed again;
       estimate +12.3 ps with one slew pin left, extracted -32.9 ps:
       place14506, at the end of another 131 um hop (place14507, a BUFx3,
       at y = 171 um), read 334.5 ps of slew at its input, and the path
       from u_regs.gam_wdata[8] took 157.1 ps on that stage; the round was
       no better than the ECO's result, and the stage kept the ECO's
   * - commit 51acd0c: mending first, margins of 5 ps and 2% (08:01 to
       08:24 UTC)
     - place14541's driver sized up, one partition input
       (g_part[0].u_part/gam_wdata[10], 102.8 ps against the view's
       100 ps) buffered; 8 cells changed, 2 nets rewired, 18 nets routed
       again; estimate +5.0 ps, 0 slew pins; extracted: setup +1.3 ps at
       SS, hold +21.1 ps (SS) and +8.0 ps (FF), 0 slew and 0 load
       violations; one round (1,410 s)

The detailed router's last report keeps the marker of signoff-6, net20544
across the band obstruction of g_part[1]'s west edge; the final stage
removes the obstructions.

2. Top
------

Sign-off (08:33 to 09:58 UTC, beside the scan shift and four-state checks
and the partition layout of run signoff-8): SIGNOFF FAIL, 26 checks passing;
failed: electrical; open: ir; not applicable: lock, frozen, antenna,
rebuilt, faults, record.

- electrical fails only on the two pending rows of place14541/A, which the
  run read before they were removed (commit ef01c6e): nothing fails under
  them. Every slew and capacitance item passes at every corner in both
  modes: the worst slew is a partition input, g_part[2].u_part/row_mean[24]
  at 96.5 ps against the view's 100 ps at SS. A run of electrical alone
  with the rows removed (``--only electrical`` with its own output folder)
  is in section 4.
- slack passes: setup +1.3 ps at SS (func; +136.5 ps in shift), hold
  +23.1 ps (SS), +13.8 ps (TT), +8.0 ps (FF) in both modes.
- clocks pass: register clock-pin slew 42.4 ps at TT, port-register skew
  43.7 ps at SS (limit 47.15 ps), 37.9 ps at TT, 33.6 ps at FF; mean
  register clock arrival 685.2 ps at SS.
- routing, lvs and drc pass: 0 router violations, no short or open.
- ir is open on its `tool:` row: 6.1227% (VDD) and 5.6383% (VSS), the same
  as in signoff-4 to signoff-6.
- power 516.5 mW on the workload window; 517,037 um of wire; cell list:
  0 off-list instances, SLVT 1.55%.

3. Own checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS (08:34 to 09:12 UTC)
   * - four-state
     - PASS on the RTL and on the netlists (09:12 to 09:39 UTC)
   * - flat timing (commit 259881c, sign-off's reference registers)
     - PASS: setup +5.3 ps at SS, hold +23.1 ps (SS) and +6.1 ps (FF),
       shift +136.5 ps; 0 unannotated nets (09:48 to 10:00 UTC)
   * - clock slew
     - PASS with nothing to measure: no SDC sets a clock-path max
       transition (10:00 to 10:24 UTC)
   * - floorplan check, top
     - PASS
   * - cell list and SLVT
     - 0 off-list instances; SLVT 1.55% (top)
   * - hand-off
     - PASS, 28 files

The partition's own sign-off for this top is signoff-5's (SIGNOFF PASS,
27 checks); the run from an empty folder of signoff-6 gave the same
partition, and signoff-8's partition is in its record.

4. Electrical without the stale rows
------------------------------------

``signoff run signoff/lnb_top.toml --only electrical`` with its own output
folder on this run's top, with signoff/pending as at commit ef01c6e
(09:59 to 10:06 UTC): PASS, 13 of 13 items; 0 pins over any slew or
capacitance limit at SS, TT and FF in both modes.

.. image:: signoff-7.png
   :alt: Routed top of signoff-7

5. One procedure file for the ECO and fix stages
------------------------------------------------

After this run the ECO and fix stages were given one file of shared
procedures (flow/lnb_top/repair.tcl: extraction, figures, merit, reroute
of given nets and slew mending), in place of the copies that the
project's duplicate search had found. The ECO and fix stages were then
built again by ``make`` in this run's folder on that code (11:05 to
12:37 UTC, 6 threads). The ECO's database and both of its rounds'
databases are byte for byte this run's, and its extractions differ only in
their date line. The fix stage's database and its round's are byte for
byte this run's as well, and so are its extraction but for its date line
and the final database.
