..
   ===========================================================================
   signoff-2.rst : whole sign-off runs of both levels
   ===========================================================================

signoff-2: whole sign-off runs of both levels
=============================================

Both levels were run whole with ``signoff run signoff/NAME.toml --record``
in both modes: the partition on the database of part-route-3 (21 minutes
with 8 jobs), the top on the database of top-route-4 (38 minutes with 12
jobs, beside the partition's run). Their figures are in runs/signoff.csv.

1. Partition
------------

SIGNOFF PASS, 28 checks passed::

    SIGNOFF PASS lnb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func
     - +29.9 ps
   * - Hold, func
     - +7.0 ps at FF
   * - Port-register skew
     - 33.8 ps at SS against 47.15 ps
   * - Clock-pin slew at TT
     - 36.3 ps
   * - Static IR drop
     - 0.95% (VDD), 0.91% (VSS)
   * - Power on the workload run
     - 83.6 mW at TT
   * - Coverage
     - lines 100%, branches 97.6%
   * - Mutants caught
     - 28 of 30, 15 of 20 control

Two earlier whole runs on this partition failed, first on one port
register's skew and a bench case at gate level, then on one scan input's
hold at FF; their causes and fixes are in part-route-3.

2. Top
------

SIGNOFF FAIL, 20 checks passed::

    SIGNOFF FAIL lnb_top (not signed off): 20 passed; failed: routing, ir, drc, lvs, sdc,
    levels; open: slack, clocks, electrical

Against run signoff-1, the misses of four classes are closed, as the
following table shows.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-1
     - signoff-2
   * - Port-register skew
     - 144 ps at SS (531 of 668 over)
     - 26.5 ps at SS, 31.0 at TT, 33.8 at FF (none over)
   * - Static IR drop
     - 1.556% (VSS)
     - 0.43% (VDD), 0.40% (VSS)
   * - V6 spacing (deck)
     - 6,536 markers
     - none; no class beyond a stock block's
   * - Setup at SS
     - -456 ps (670 endpoints)
     - -92.7 ps (19 endpoints)
   * - Hold at FF
     - -58 ps (178 endpoints)
     - -26.9 ps (55 endpoints)
   * - Slew
     - 292 pins, worst 1.40 ns
     - 145 pins, worst 1.41 ns
   * - Clock-pin slew at TT
     - 104 ps at one pin
     - 130.6 ps at one pin

ir and drc fail only because their pending rows (VSS drop, V6 spacing) no
longer cover a miss; the rows were removed. The other misses::

    fail setup/func/SS: -0.092652 ns, u_dist.row_rstd[24]$_DFF_P_/QN to g_part[3].u_part/row_rstd[24];
         19 of 12441 endpoints miss
    fail hold/func/FF: -0.02689 ns, u_drain.gamma_held[22]$_DFF_P_/QN to u_drain.rvalid_q[5]$_SDFF_PN0_/SI;
         55 of 12439 endpoints miss
    fail slew/func/SS: 145 pins over; worst u_dist.u_icg_col.u_cell_upper0/SE 1.411 ns
    fail slew/func/TT: 130.58 ps (at most 60), u_gather.slot_data_q[60]$_DFF_P_/CLK; 1 of 5635 pins over
    fail rules/Short/M6: 30 ... VDD and net10260 at 302.576 48.784 um ...
    fail shorts: 1 shorts: VDD to VSS to net10260
    fail limits/shift: set_max_delay: 10 (at most 0.943)
    fail lnb_part: no run of its own has judged this GDS

The levels check ran when the top's run started, before the partition's
run on the same GDS had written its report. ``signoff run
signoff/lnb_top.toml --only levels`` afterwards passed. The register clock
arrival at SS is 709 ps on average (figure clock_latency_ns). The top's
bench, gate-level simulation, equivalence with the copied clock gates,
crossings, coverage (99.6% and 98.5%) and mutants (28 of 30, 20 of 20)
pass.

3. Not run
----------

No whole run followed the fixes of commits 915e6c3 and 51a9acf. Neither
level was run with --release.
