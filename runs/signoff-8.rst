..
   ===========================================================================
   signoff-8.rst : make signoff from an empty build folder at ef01c6e
   ===========================================================================

signoff-8: make signoff from an empty build folder at ef01c6e
=============================================================

``make signoff`` (scripts/signoff.sh --record) in a clean clone of commit
ef01c6e with an empty build folder, started at 08:34 UTC: the cell list,
the partition to GDS and its views, the partition's sign-off beside the
top's layout, the top to GDS, the top's sign-off beside the own checks,
and the hand-off. Layout stages on 4 threads (partition) and 6 (top),
sign-off with 8 jobs. Two earlier starts were stopped in the partition's
layout: one at e51db04 (07:32 to 08:29 UTC), once the flat timing check
and the fix stage had changed, and one at 51acd0c (08:29 to 08:33), since
that commit still held the pending rows of the slew pin that the fix stage
now mends, and sign-off fails a pending row with nothing under it.

The run did not end within the session; what it reached is below. Until 10:27 it ran beside signoff-7's sign-off and own checks,
and beside a landing check from 10:18 to 10:36, so its stages took longer
than in signoff-5.

1. Partition
------------

The cell list and the partition's layout, views and GDS ran from 08:34 to
10:28 UTC, and its sign-off from 10:28 to 10:56: SIGNOFF PASS, 27 checks
passing (not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record), with signoff-5's figures: setup +25.0 ps and hold +6.1 ps, 83.4 mW
on the workload window. The partition's three timing views and its
abstract are byte for byte those that signoff-6 and signoff-7 were built
on (compared with cmp). Its final database and GDS have the sizes of
signoff-5's but not their bytes (20.6 million of 152.9 million bytes of
the database differ, and 1,014 bytes of the GDS); the cause was not
traced, and the views and every sign-off figure are the same.

2. Top
------

The top's layout began at 10:28 UTC. Its databases after the floorplan,
placement, tree, global route (11:30) and detailed route (12:00) are byte
for byte those of signoff-6 and signoff-7 (compared with cmp), and so is
the detailed route's extraction but for its date line. The ECO's first
round (12:31 UTC), which signoff-6 and signoff-7 took as the ECO's result,
is byte for byte theirs too, and its extraction but for its date line.

The session ended at about 13:10 UTC with the ECO's second round in
progress, and every run stopped with it: the top's fix stage, final stage, GDS and
sign-off, the own checks and the hand-off of this run were not reached.
The partition's sign-off and the top's stages up to the ECO's first round
stand as above. Its synthesized netlist differs only in the
source paths that Yosys writes into its attributes (the checkout's folder).
