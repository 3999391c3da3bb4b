..
   ===========================================================================
   part-route-3.rst : partition rebuilt on the changed assertion guards
   ===========================================================================

part-route-3: partition rebuilt on the changed assertion guards
===============================================================

The partition was rebuilt from synthesis after the assertions' reset guards
changed (commit 8702f67) and the ECO stage took its snapshot and legalization
from the shared flow/common/eco.tcl. The guards feed nothing in the netlist,
yet the synthesized netlist came out 859 cells larger (50,307 against
49,448) with the same 5,533 flops, so every stage ran again.

1. Results by stage
-------------------

The flow's own figures after each stage are given in the following table
(SS setup, hold at SS and FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - +36.9
     - \-
     - 51% utilization
   * - Global route
     - +0.7
     - +32.7 (SS), +20.0 (FF)
     - \-
   * - ECO, first
     - +29.3
     - +23.3 (SS), +7.3 (FF)
     - no repair needed; 0 router violations
   * - ECO, early registers
     - +29.9
     - +23.8 (SS), -3.1 (FF)
     - 5 delay buffers on two clock pins
   * - Last hold endpoints
     - +29.9
     - +23.8 (SS), +7.0 (FF)
     - one delay buffer, two nets rerouted

2. Sign-off misses and their fixes
----------------------------------

The whole sign-off run on the first ECO's database failed two checks::

    fail port_skew/func/SS/clk: 0.055911 ns (at most 0.04715), u_norm.hole_pipe[5]$_DFF_P_/CLK
         at 0.2271, mean 0.2831; 1 of 5533 port registers over
    fail synth/test=core_reset: BENCH FAIL [7.732 ns, cycle 8] IDLE transfer did not get a
         zero-wait OKAY, after: lnb_tb: case start_core_first

The stock tree left one port register 55.9 ps ahead of the mean. The ECO
stage now gives every register more than 35 ps ahead of the mean delay
buffers on its clock pin (two registers, five BUFx2). The gate-level failure
came from the bench: its new run that starts with rst_n alone judged the
AHB slave before hresetn had ever cleared it, which the four-state netlist
shows as unknown. The bench now judges the slave's responses only after its
first reset.

The clock delay buffers' nets had no wires when hold was repaired, which
hid about 16 ps, and the padded register's scan input then missed hold by
3.1 ps at FF in the next sign-off run. A larger hold margin for the whole
partition changed 2,840 cells and was stopped. A new stage after the ECO
(flow/lnb_part/hold.tcl) puts one delay buffer ahead of every endpoint
under 2 ps of hold on extracted parasitics and reroutes only its nets. It
changed one endpoint. The timing views that it wrote differ from those
before it by at most 0.87 ps in any table entry.

3. Figures and what stays open
------------------------------

The final partition: setup +29.9 ps at SS, hold +23.8 ps at SS and +7.0 ps
at FF in the flow's extraction, SLVT 9.48% of 55,659 counted instances, no
off-list instance (build/cells/lnb_part.final.txt). The project's
floorplan check fails on utilization, 53.1% of the core against 53%, from
the larger netlist on the frozen outline; it stands in signoff/pending. The
whole sign-off run on this database is recorded in signoff-2.

This run's stages were not all run by make from a clean tree. After the
routing-retry loop moved into flow/common/eco.tcl (no change of
behaviour), the signatures of the stages before the ECO were written again
by hand so that make would not route the partition again; make still
rebuilt the clock tree, repair and global route databases before it was
stopped, and none of those was used further. The last stage, fill, final,
views and GDS were then run by their commands in order.
