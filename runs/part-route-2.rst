..
   ===========================================================================
   part-route-2.rst : partition slew ECO on the routed database
   ===========================================================================

part-route-2: scan-enable slew repaired on the routed partition
================================================================

The routed partition of part-route-1 failed sign-off only on the slew at 96
scan-enable pins (up to 370 ps against the SE pin's 320 ps limit). The ECO
stage skipped every repair when hold was above its +5 ps target, so the
scan-enable tree was sized only on placement estimates.

1. Fix
------

The ECO stage now also runs when the extracted parasitics show slew or load
violations. It repairs them with a 10% margin and reroutes the changed nets,
the nets of the cells beside them and every scan input. The stage reported::

    eco: hold 10.4 ps, 96 slew and 0 load violations
    eco: after repair, hold 10.4 ps, 0 slew and 0 load violations
    eco: 6 cells changed
    eco: 6393 nets to reroute

2. Failed attempts
------------------

The first attempt rerouted only the 8 nets of the six resized buffers. The
detailed router stopped after 17 minutes with DRT-1231 on two scan inputs
that no changed net touches (u_apply.use_a[18] and
u_rowsum.g_chan[1].op_valid[2]). The second added the nets of every cell
within about 2 um of a changed one (1,075 nets) and stopped on the same two
pins. The third rerouted every scan input as well and completed with no
violations after 20 minutes.

3. Results
----------

The routed figures before and after are given in the following table
(corner reports of the flow, one corner and mode a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-1
     - part-route-2
   * - Setup WNS at SS (func)
     - +16.4 ps
     - +17.5 ps
   * - Hold WNS at FF (func, shift)
     - +10.4 ps, +17.4 ps
     - +10.7 ps, +17.4 ps
   * - Scan-enable pins over 320 ps at SS
     - 96
     - 0
   * - Worst clock-pin slew at SS
     - 64.6 ps
     - 64.6 ps
   * - Utilization, SLVT share, off-list cells
     - 52.7%, 6.5%, 0
     - 52.7%, 6.2%, 0

The partition's sign-off run on this database is recorded in
signoff-1.rst.
