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

The run had not ended when this record was written; what it had reached
is below.
