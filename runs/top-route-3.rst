..
   ===========================================================================
   top-route-3.rst : top rebuilt with the final partition views
   ===========================================================================

top-route-3: top rebuilt with the final partition views
=======================================================

The top was rebuilt from its floorplan with the views of part-route-2, the
ones that sign-off reads, and with two changes from signoff-1:

- The top grid's stacked vias from M5 to M8 are cut at a 78 nm pitch, the
  pitch of the partition's own M6 to M7 vias, for the deck's V6 spacing.
- The ECO upsizes only the buffers on nets that cross a partition (773),
  between two rounds of electrical repair. Its incremental detailed route
  stopped after 25 minutes with DRT-1231 on the SI pin of
  u_dist.col_data[106], and again, with every scan input rerouted, on the D
  pin of u_gather.u_fifo.g_store[4].entry[48]. The third attempt destroyed
  every wire after the incremental global route and routed the whole top
  again along its guides: 0 violations after five iterations, 28 minutes
  for the whole stage.

1. Results by stage
-------------------

The flow's timing after each stage is given in the following table (SS
setup including the test paths that sign-off holds by case analysis, FF
hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - -312
     - +12.9 (SS)
     - 77% utilization, 5 minutes
   * - Clock tree and repair
     - -476
     - -15.9 (SS)
     - 11,283 hold buffers, 6 minutes
   * - Global route
     - -566
     - -155.8
     - no overflow; south strip M2 98.4%, middle channel M2 79.8%
   * - Detailed route
     - \-
     - \-
     - 0 violations
   * - ECO, extracted, before
     - -433.3
     - -228.5 (FF)
     - 313 slew violations
   * - ECO, after repair
     - -51.5 (estimate)
     - -152.3 (FF)
     - 773 buffers upsized, 20,545 nets rerouted

2. Sign-off, partial
--------------------

A sign-off run without the deck and the RTL comparison (--only, 13
minutes with 14 jobs) passed size, equiv, structure, crossings, grid,
placement, lvs, power and corners, and failed worse than signoff-1::

    setup/func/SS: -3.0475 ns, g_part[1].u_part/drn_rdata[0] to
                   u_drain.pair[32]$_DFF_P_/D; 1081 of 12434 endpoints miss
    hold/func/FF:  -0.10483 ns, 56 of 12432 endpoints miss
    slew/func/SS:  worst hold26832/A 3.728 ns (at most 0.32)
    capacitance/func/SS: 11 pins over; worst _22628_/Y 121.8 fF (at most 46.08)

The upsized buffers' inputs overloaded the gates that drive them, and the
second repair did not take the load back off them. The upsizing is
therefore dropped again. The flow keeps the widened via pitch and the
whole reroute after the ECO, with the first pass's repairs.

3. Committed flow
-----------------

That combination was run on the same routed database: the ECO's estimate
after repair was -47.0 ps of setup at SS and -138.3 ps of hold at FF, with
34 slew violations left, 16,319 nets were repaired or moved, and the whole
reroute ended with no violations (23 minutes for the stage). The database
was filled and streamed to GDS (78% utilization). It has not been run
through sign-off, so the deck's verdict on the via pitch and its timing
are not known.

