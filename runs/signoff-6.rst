..
   ===========================================================================
   signoff-6.rst : the top with its partitions' edge bands and a fix stage
   ===========================================================================

signoff-6: the top with its partitions' edge bands and a fix stage
==================================================================

The top built again from its global route by ``make`` in signoff-5's build
folder at commit 39abf5e, which redoes each stage whose inputs changed:
global route (edge bands, commit 91997a2), detailed route, ECO, the new fix
stage (commit 39abf5e), final stage (obstructions removed, commit 53a3d1e)
and GDS. The partition, its views, and the top's stages up to the tree are
signoff-5's, whose inputs are unchanged. Then the top's sign-off with
--record, the project's own checks and the hand-off, in the order that
``make signoff`` runs them, with 6 threads for the layout and 8 for
sign-off. The stages' figures are in run top-route-10.

A ``make signoff`` from an empty build folder at commit 26f1b64 (the band
flow, without the fix stage) ran beside it from 01:43 UTC, and was stopped
at 05:49 once its top had reached the final database and its top sign-off
had begun, since the fix stage changes the top after the ECO. Its partition
passed sign-off with signoff-5's figures (SIGNOFF PASS, 27 checks: setup
+25.0 ps, hold +6.1 ps, 83.4 mW). Its partition's timing views and its
top's databases after the tree, the global route, the detailed route and
the ECO are byte for byte those of this folder (compared with cmp), so this
run's top stands on the same partition as a run from an empty folder.

1. Top
------

Sign-off (05:48 to 06:51 UTC): SIGNOFF OPEN, 26 checks passing; open
only on rows of signoff/pending (ir and electrical); not applicable: lock,
frozen, antenna, rebuilt, faults, record. Not a pass.

- routing, lvs and drc pass: 0 router markers, no short or open, drc on
  the die with no judged marker (the deck on 360 of 1,800 windows, as it
  runs). signoff-5's short at g_part[0]'s east edge is gone.
- slack passes every item: setup +1.3 ps at SS (func; +136.5 ps in
  shift), hold +23.1 ps (SS), +13.8 ps (TT), +8.0 ps (FF) in both modes.
- clocks pass: register clock-pin slew 42.4 ps at TT, port-register skew
  43.7 ps at SS (limit 47.15 ps), 37.9 ps at TT, 33.6 ps at FF; mean
  register clock arrival 685.2 ps at SS.
- electrical is open on its pending rows: place14541/A at 320.2 ps against
  320 ps at SS, in both modes (0.23 ps by the flow's extraction).
- ir is open on its `tool:` row: 6.1227% (VDD) and 5.6383% (VSS), as in
  signoff-4 and signoff-5, read again with signoff 1.6d.
- power 516.5 mW on the workload window; 517,037 um of wire; cell list:
  0 off-list instances, SLVT 1.56%.

2. Own checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS: 4 chains (partition), 27 chains (top) shift intact
   * - four-state
     - PASS on the RTL and on the netlists
   * - flat timing
     - FAIL: setup -4.4 ps at SS in func, 3 endpoints, -9.0 ps in all,
       at registers inside g_part[2] (drn_addr_q[5] and two more) behind
       the partition pins that sign-off reads at +1.3 ps by the views;
       hold +24.4 ps at SS and +6.1 ps at FF; shift passes
   * - clock slew
     - PASS with nothing to measure: no SDC sets a clock-path max transition
   * - floorplan check, top
     - PASS
   * - cell list and SLVT
     - 0 off-list instances; SLVT 1.56% (top)
   * - hand-off
     - PASS, 28 files

Four-state, flat timing and clock slew ran side by side from 06:24, once
the scan shift had run 35 minutes, rather than one after another.

Flat timing reads setup inside a partition 4 to 6 ps worse than its view
does, and the top's +1.3 ps at a partition pin leaves no room for that.
(This reading was wrong: the three misses are scan heads reached from
scan_in, and the flat session had taken another reference register for
the port budgets than sign-off, 11.4 ps later; with sign-off's register
flat timing passes on this run's layouts, run checks-3.)
The partition's own sign-off of that run is signoff-5's (SIGNOFF PASS, 27
checks), and the run from an empty folder described above gave the same.

.. image:: signoff-6.png
   :alt: Routed top of signoff-6
