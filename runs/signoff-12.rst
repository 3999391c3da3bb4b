..
   ===========================================================================
   signoff-12.rst : make signoff from an empty build folder at 8120cfa,
   the top continued from its fix stage at ff6a3f9
   ===========================================================================

signoff-12: make signoff at 8120cfa, top continued from the fix stage at ff6a3f9
===============================================================================

``make signoff`` in a clean clone of commit 8120cfa (partition views with
derates) with an empty build folder, started at 06:04 UTC.

1. Partition: layout and views 06:04 to 07:23 UTC; final DEF byte for byte
   signoff-11's. Its three views carry the derated setup and hold tables
   (largest change 26.9 ps at SS, 19.4 ps at TT, 15.5 ps at FF). Sign-off:
   SIGNOFF PASS, 27 checks (setup +25.0 ps, hold +6.1 ps, 83.4 mW). With
   ``--release`` (own output folder, 07:47 to 08:12 UTC): SIGNOFF PASS, 28
   checks.
2. Top, in the run: the ECO's best round (2) read setup +1.9 ps at SS and
   hold -0.4 ps at FF at u_drain.u_fifo.read_ptr[3] (from drain_ready),
   which the ECO left alone for want of setup slack for two delay buffers;
   the fix stage repaired setup only and its second round stopped on
   RSZ-0074, so the step top_layout failed and the run was stopped.
3. Top, continued: commit ff6a3f9 adds hold repair to the fix stage. In
   the same clone, pulled to ff6a3f9, ``make -k top-gds top-routed-picture
   top-final-cells top-final-check`` redid only the fix stage and after
   (09:35 to 10:22 UTC): one hold buffer, fix round 1 extracted setup
   +5.1 ps at SS, hold +19.7 ps (SS) and +9.4 ps (FF). Its changed-net
   route left 2 M6 short markers against partition obstructions (6 after
   the ECO); sign-off's routing and DRC checks pass.
4. Top sign-off (10:50 to 11:33 UTC, --record): SIGNOFF PASS, 28 checks;
   not applicable: lock, frozen, antenna, rebuilt, faults, record.
5. Own checks on the continued top: flat timing PASS (func SS setup
   +6.1 ps, hold +19.7 ps SS and +4.8 ps FF; shift setup +163.2 ps; 0
   unannotated), scan shift PASS, four-state PASS, clock slew PASS. The
   first flat timing attempt failed because it started before sign-off had
   written the top's parasitics; it was run again after.

Not run or not passed: this is not one ``make signoff`` end to end (the
top's last stages ran at ff6a3f9 in the same build folder); the hand-off
step and the release bars on the top were not run.

Sign-off's figures of the top (its report of step 4, read after the
session that made it):

.. code-block:: text

   slack        setup +5.2 ps at SS (g_part[2]'s scan_out[1] to scan_out[9]; +5.5 ps
                register to register, u_dist.row_rstd[6] to g_part[3]'s row_rstd[6]);
                hold +19.7 ps (SS), +10.0 ps (TT), +9.4 ps (FF); shift setup +163.2 ps
   clocks       port-register skew 23.3 ps (SS), 27.2 ps (TT), 29.2 ps (FF), limit 47.15 ps;
                mean register arrival 694.5 / 527.7 / 429.9 ps; clock-pin slew 46.4 ps at TT
   ir           0.8396% of VDD at g_part[5]'s centre, 0.7979% of VSS at g_part[4]'s (limit 1.5%)
   electrical   0 pins over; worst slew 94.4 ps at SS at g_part[5]'s col_data[43]
   routing      0 opens, 0 shorts, 0 violations; drc and lvs pass
   power        516.6 mW on the workload window; 518,733 um of wire; 34,115 placed cells
