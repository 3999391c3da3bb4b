..
   ===========================================================================
   ir-probe-1.rst : the top's grid with a feed at each partition's centre
   ===========================================================================

ir-probe-1: the top's grid with a feed at each partition's centre
=================================================================

Sign-off's IR check of the top read 6.12% (VDD) and 5.64% (VSS) in
signoff-4 to signoff-10 against the top's 1.5%. Its current files put the
drop at each partition's centre, where the check draws the partition's
83.4 mW: 35.7 of the 42.9 mV lie in 9.1 um of the partition's M6 straps
between that point and the nearest M7 strap of the top's 21.6 um grid, and
7.1 mV in the V6 to V8 stack there (signoff-10's record, section 4). This
probe judged a feed on each column's centre line before a whole run.

Run by hand on signoff-10's pins database (2_2_pins.odb) with commit
3569285's power grid script and the variants below, 2 threads. The drop
was read by sign-off's own solver script from signoff-10's run folder
(ir/VDD.tcl, ir/VSS.tcl), pointed at the probe's database and fed from the
database's M9 pins. Only the six partitions drew power (83.4 mW each); the
top's own cells are not placed at that stage and drew none. These are
probe figures, not sign-off's; the run that judges the change is the next
``make signoff``.

1. Variants
-----------

.. list-table::
   :header-rows: 1

   * - Variant
     - M9 at the centre line
     - M7 at the centre line
     - VDD
     - VSS
   * - base (3569285)
     - none
     - none
     - 6.12%
     - 5.64%
   * - 1
     - VDD and VSS, 1.6 um, 1.0 um apart (the deck's spacing at that
       width), 0.8 um west of the line
     - two of each net, 0.544 um
     - 1.32%
     - 1.15%
   * - 2 (19c4947)
     - VDD west and VSS east, 0.48 um, 0.04 um apart
     - VDD west and VSS east, 0.544 um, 0.096 um apart
     - 0.84%
     - 0.80%

In variant 1 the node still reached its stack over 0.58 um of M6 at
4.58 mA. Below 0.5 um of width the deck spaces M9 at 0.04 um, so variant 2
puts both nets' M9 and M7 straps within 0.6 um of the line, and each
strap's current enters the stack almost where the check draws it.

2. The placement check
----------------------

After pdngen the grid script finds, for each partition, a VDD strap ending
west of its centre line and a VSS strap starting east of it, on M7 and M9,
each within 0.6 um, and stops otherwise. With the M7 pair left out of the
script, the stage stopped with ``g_part\[0\].u_part: no VDD M7 strap of the
centre feed at 109.782 um``.

3. Not run
----------

Routing, timing, DRC and sign-off on the new grid were not part of this
probe.
