..
   ===========================================================================
   signoff-1.rst : first whole sign-off runs of both levels
   ===========================================================================

signoff-1: whole sign-off runs in both modes
============================================

Each level was run through every check of `signoff run`, in the func and
shift modes, with its own configuration and with --record. The partition
ran on part-route-2 and the top on top-route-2.

1. Partition
------------

The first whole run failed only because the two pending rows of the old
scan-enable slew miss no longer matched a failure. With the rows removed,
the second run (20 minutes with 6 jobs) ended::

    SIGNOFF PASS lnb_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its main figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, TT, FF (func)
     - +17.5, +124.7, +167.5 ps
   * - Hold slack at SS, TT, FF (func; shift the same or better)
     - +31.6, +24.2, +10.7 ps
   * - Clock latency, skew, port skew at SS
     - 279 ps, 46.4 ps, 24.2 ps
   * - Clock-pin slew at TT
     - 54.4 ps
   * - Cells, registers, utilization
     - 55,157 placed, 5,533, 52.7%
   * - Power in the workload window, IR drop
     - 83.5 mW (57.0 mW in the macros), 0.95%
   * - Lines, branches, mutants (all, control)
     - 100%, 100%, 93.3%, 75.0%
   * - Router and deck violations
     - 0 and 0 (14,755 markers in rules that stock blocks break too)

2. Top
------

The top's run took 67 minutes with 6 jobs, 40 of them in the deck::

    SIGNOFF FAIL lnb_top (not signed off): 21 passed; failed: structure,
    ir, drc, slack, clocks, electrical, levels; open: goals

The failures and their causes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - 8 unread inputs
     - AHB-Lite burst, protection and sequential attributes, now listed
       under [[allow]] with the reason
   * - slack
     - setup -456 ps at SS (670 endpoints), -191 ps at TT; hold -58 ps at
       FF (178 endpoints), -34 ps at TT
     - a repeater added by the ECO drove a 120 um hop over a partition at
       1.4 ns of slew; hold on scan inputs across the register tree's
       spread (top-route-2, section 2)
   * - electrical
     - 292 pins over the 320 ps slew limit at SS
     - the same ECO repeaters
   * - clocks
     - port skew 144 ps at SS against 47 ps, 531 of 668 port registers;
       one clock pin at 104 ps of slew at TT
     - the register tree's spread
   * - ir
     - 1.556% on VSS against 1.5%, in the channel between the east
       columns of the south row
     - the top's M5 straps at a 10.8 um pitch leave a channel cell far
       from a strap
   * - drc
     - 6,536 V6 spacing markers
     - the top grid's M5 to M8 via stacks at the default cut pitch
   * - levels
     - the partition's report was being rewritten by its second run
     - timing of the runs; the partition now passes
   * - goals
     - bench_short_row_cycles 86 against 64
     - pending: the goal holds at 8 partitions only

The top passed lock, size, design, equiv, rtl, bench (16 items), coverage
(99.6% of lines, 99.7% of branches), mutants (28 of 30, 20 of 20), gatesim,
crossings, grid, macros, placement, lvs, parasitics, corners, power
(18.5 mW for the top's own cells), routing, constrained, exceptions and sdc.
