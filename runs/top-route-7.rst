..
   ===========================================================================
   top-route-7.rst : the top from its tree on signoff-4's partition, commit a62cb1d
   ===========================================================================

top-route-7: the top with the parasitics read before the SDC
============================================================

The top's stages from the tree to the final database at commit a62cb1d
(which carries 3bc1b52: parasitics read before the SDC in the tree's repair,
at global route and in the ECO), on signoff-4's partition and views, with
6 threads. Its signatures reran the top from the tree. The run was stopped
after its layout; no sign-off ran on it. It found two causes, fixed in
e8cd693 and 5a59153.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-4
     - top-route-7
   * - tree repair: input hold before repair (estimate)
     - \-
     - -155.6 ps at u_dist.g_beat[2].load_data[84]
   * - tree repair: hold buffers
     - 1,738
     - 2,874
   * - global route: setup after repair (estimate)
     - -5.7 ps
     - -109.1 ps at g_part[2].u_part/drn_addr[2]
   * - routed (extracted): setup, hold SS, hold FF, slew pins
     - -36.2, +4.8, -9.7 ps, 32
     - -51.9, +16.7, -7.1 ps, 29
   * - ECO round 1, extracted: setup, hold SS, hold FF, slew pins
     - -27.2, +11.3, +7.1 ps, 4
     - -487.1, +24.4, +7.5 ps, 7 (the rounds stop; the result is the
       routed database)

Cause 1: the SDC read right after the estimate
----------------------------------------------

After the tree the SDC is read again, and the port budgets take as
reference the register whose clock arrival is nearest the mean at that
moment. Read right after estimate_parasitics, it leaves the clock nets timed
without their estimate. The same tree (4_cts_tree), read in one session:

.. list-table::
   :header-rows: 1

   * - Sequence
     - mean arrival at SS
     - reference register (arrival)
     - hold at load_data[84]
   * - estimate, SDC (the run's)
     - 554.3 ps
     - u_dist.col_data[176] (558.4 ps)
     - -155.6 ps
   * - estimate, SDC, estimate
     - 735.7 ps
     - u_dist.col_data[176] (749.1 ps)
     - -67.9 ps
   * - then the SDC again
     - 735.7 ps
     - u_dist.stat_pin_data[46] (735.4 ps)
     - -81.3 ps

The tree's own clock report (735.7 ps, spread 24.9 ps from 5% to 95%)
was made after an estimate, so it did not show this. The tree's repair thus
repaired hold against a reference register 190 ps early and added 2,874
hold buffers. The remaining -81.3 ps at the right reference is the 5%
derate on about 700 ps of clock path that the reference register shares
with the port registers only at the root and the first trunk buffer.
The routed database read in the ECO's order (SPEF, then SDC) gives the same
arrivals however often either is read again (mean 687.7 ps at SS), so the
ECO's order stands.

Fix (5a59153): the tree's repair and global route estimate, read the SDC,
estimate again and read the SDC once more.

Cause 2: buffer removal took out a repeater chain
-------------------------------------------------

The ECO's first round read -487.1 ps at g_part[5].u_part/scan_in[3]: from
scan_in[23] one BUFx24 drove 88 fF over a 556 um net (1,990 ps of slew at
the ECO's buffer beside the partition pin). After placement the path had
six repeaters (place16230 to place16234 and wire17744); the tree's setup
repair removed four of them and the repair at global route the rest. In
signoff-4 the same repairs kept all but one, and global route's slew repair
put one back. The ECO only sizes for setup, and its buffer beside the pin
took the slew onto its own input.

Fix (e8cd693): setup repair at the tree and at global route runs without
buffer removal, and slew and wire length (150 um) are repaired once more
after the timing repair at global route.

Other paths
-----------

The routed worst paths besides the scan input were the drain's reads from
the partitions (g_part[3].u_part/drn_rdata to u_drain.gamma_held[24],
-51.9 ps: 518 ps of the partition's clock-to-output, about 300 ps of wire
and repeaters to the south strip and three AND-OR levels of the select) and
the drain address to the north partitions (u_drain.drn_addr[2] to
g_part[2].u_part/drn_addr[2], -38.3 ps through ten buffers). Both classes
were at -36.2 ps in signoff-4's routed top and closed by the ECO's sizing
there.
