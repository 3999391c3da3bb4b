..
   ===========================================================================
   mutants-2.rst : bench runs for the mutation survivors
   ===========================================================================

mutants-2: bench runs for the mutation survivors
================================================

The sign-off mutation check was run at both levels with 3 cores, at the
default seed, on the RTL of commit 3a1992f. The first draw used the bench
as it stood and left the same survivors as mutants-1. Three runs were then
extended, each survivor was applied by hand in a copy of the RTL, and the
check was run again on the new bench. The RTL was not changed.

First draw
----------

The partition's check took 338 s and caught 27 of 30 mutants over all
modules and 15 of 20 in control logic. The top's took 858 s and caught 27
of 30 and 19 of 20. A note names a net by the first of its names, so
u_apply.u_icg.scan_en is the partition's scan_en, u_apply.u_fifo.rst_n its
registered reset and u_norm.u_dyxn.b the xn operand that g x xn and
dy x xn share. The survivors were::

    lnb_part
    note: survivor 2 (all): rtl/lnb_icg.sv:12: u_apply.u_icg.scan_en stuck at 1
          at pin SE of u_norm.u_icg.u_cell
    note: survivor 9 (all): rtl/lnb_fifo.sv:32: 'fill != CNT_W'(DEPTH)' stuck at 1,
          in the logic of u_apply.u_fifo.do_push
    note: survivor 30 (all): rtl/lnb_fp_mul.sv:55: u_norm.u_dyxn.b[11] stuck at 1
          in 'b[22:0] == 23'd0', in the logic of u_norm.u_gx.b_inf
    note: survivor 90 (control): rtl/lnb_gamma.sv:31: u_apply.u_fifo.rst_n stuck at 1
          in 'if (!rst_n) begin', in the logic of u_gamma.rmw_merge
    note: survivor 95 (control): rtl/lnb_rowbuf.sv:137: u_rowbuf.half_sel stuck at 1
          in 'half_now && (half_sel == 1'(p))', in the logic of u_rowbuf.row_end_halfw
    note: survivor 97 (control): rtl/lnb_colacc.sv:136: u_colacc.read_drain stuck at 1
          in 'read_drain || upd_req', in the logic of u_colacc.g_mem[2].u_mem.ren
    note: survivor 102 (control): rtl/lnb_rowsum.sv:129: u_rowsum.g_chan[1].op_last[2]
          stuck at 1 as the condition of 'if (op_last[A-1]) begin', in the logic of
          u_rowsum.g_chan[1].early_lo
    note: survivor 109 (control): rtl/lnb_apply.sv:251: 'read_1 && read_first' stuck
          at 1 as the condition of 'if (read_1 && read_first) begin', in the logic
          of u_apply.use_c

    lnb_top
    note: survivor 3 (all): rtl/lnb_rowsum.sv:189:
          g_part[1].u_part.u_rowsum.combine_active[0] stuck at 1
    note: survivor 22 (all): rtl/lnb_rst_sync.sv:16: u_rst_sync.stage2 is never reset
    note: survivor 32 (all): rtl/lnb_dist.sv:313: 'words_next > {1'b0, half_issue}'
          stuck at 0, in the logic of u_dist.ok_issue
    note: survivor 110 (control): rtl/lnb_dist.sv:312: 'buffered_issue == 2'd3'
          inverted, in the logic of u_dist.ok_issue

New bench checks
----------------

The run list is unchanged, because the bench already has the twelve runs
that the check allows. The following checks were added to existing runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Added check
   * - workload, short
     - the steady-state cycles per row over the last eight rows must not
       exceed the row's slot count S (Harpalyke-LNB specification,
       section 5): 512 for the longest row, and 86, 74 and 64 for a
       512-column row at 6, 7 and 8 partitions
   * - short
     - six 512-column rows queued with dx_ready held low until the input
       has stalled for 60 cycles, then 40 bursts of 1 to 12 cycles with
       dx_ready high, each followed by 10 to 40 cycles low, and every dx
       beat checked
   * - special
     - one row for each partition with mean 0, rstd 1.5 and x = +-3.39e38
       in one column of that partition, so that xn is infinite there and
       finite elsewhere, with g below 1.0 in that column

The short run takes 0.32 s, 0.37 s and 0.37 s at 6, 7 and 8 partitions,
and the twelve runs take 7.3 s, 10.1 s and 9.5 s together. All runs pass
at each of the three counts (make bench, make bench-parts).

Mutants caught by the new checks
--------------------------------

Each mutant was applied by hand in a copy of the repository, at the
partition level in g_part[0] only. The failing lines are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Failure on the mutated RTL
   * - 30, xn bit 11 in the infinity test of g x xn
     - special
     - ``dx row 38: got f82b76fffa11f723f693f644f6fbf699, expected
       ff807f80ff80ff80ff80ff80ff80ff80``
   * - 32, word term of the hazard check stuck at 0
     - short, workload
     - ``102 cycles a row of 512 columns, more than its 86 slots`` and
       ``528 cycles a row of 3072 columns, more than its 512 slots``
   * - 110, row count term of the hazard check inverted
     - short, workload
     - ``136 cycles a row of 512 columns, more than its 86 slots`` and
       ``562 cycles a row of 3072 columns, more than its 512 slots``

Mutant 30 takes an infinite xn for a finite value with an exponent of 255,
so g x xn with g below 1.0 comes out finite. S2 of the row is then finite
instead of infinite, and every dx of the row differs.

Mutant 32 can only stop issues. While three rows are held in the row
buffers it stops the issue in every cycle after an issue, even when the
apply has read far enough. With dx_ready high, row r + 2 starts before
row r has been read to its end, so every row loses cycles while no dx
value changes. Only the cycle count can show it.

Mutant 110 turns the check around. After an issue it waits for the
apply's word count while fewer than three rows are held, and skips that
wait while three are held, so row r + 2 can issue past words that row r
has not read. Besides the cycle count, the hold phase of the short
run shows the overwritten words. With the cycle check and the RTL
assertions taken out, it fails with ``dx row 48: got
403bc005c095bf053e41bed9bdc9bd5b, expected be47be01be20c131c002bf9dc083bf00``
on the first row of that phase. The existing dx_ready hold of the drain
run, with 1,024-column rows, passes on this mutant.

Survivors that no port shows
----------------------------

The remaining seven partition mutants were each applied by hand, and all
twelve runs pass on every one of them with assertions off, as in the check.
The reasons are the following.

- 2: the clock gate of the normalize unit is open whenever a slot is in its
  pipeline. Every register behind it either loads under its own slot
  condition (local column count, mean, rstd) or carries data that a valid
  bit qualifies downstream, so the extra edges move only data that no
  valid bit accompanies.
- 9: the apply issues a word only while the FIFO count plus the entries in
  flight leave room for it, and every push is one of the entries in flight.
  The FIFO therefore holds at most 23 of its 24 entries at a push, and the
  not-full term is always 1 there.
- 90: during reset rmw_merge follows gam_we_q, which the same reset clears
  one cycle later, and rmw_write stays in reset. The merge flag can be set
  for one cycle of a reset but never reaches the memory, and the minimum
  reset is 16 clk cycles. A GAMMA_DATA write cut by rst_n may or may not be
  stored in any case (Harpalyke-LNB interface, section 7.2).
- 95: a half word written to buffer 0 also marks buffer 1 ready and copies
  its end word there. The apply starts a row only with its constant set
  complete, and a row's constants arrive only after its last word has been
  written. Rows of a step have one length, so the copied end word equals
  that of the row in buffer 1, and a new step starts only after the last
  dx beat of the previous one. The RTL assertion against a full-word write
  to a ready buffer fires on this mutant, but the check runs without
  assertions.
- 97: partial memory 2 reads in every cycle in which its lane is
  addressed. Its data is used only in the cycle after a requested read
  (stage 1 of an update or the first drain cycle), so the extra reads
  change only data that is never used.
- 102: early_lo of the S2 channel is reloaded at every edge, but it is still
  correct in the cycle that picks the late pair. Afterwards it only sets
  the operand order of the final add. lnb_fp_add is commutative bit for
  bit, which Yosys proved in 4 s with sat over four cycles (a copy with one
  operand changed was refuted), so S2 does not change.
- 109: use_c is reloaded from the constant set of the row being read at
  every edge. That set is rewritten only by the constants of row r + 2,
  which arrive after row r has read its last word (Harpalyke-LNB
  specification, section 6.3), and across steps the drain waits for the
  last dx beat. The value loaded is always the one of the row's first
  slot.

At the top, mutants 3 and 22 stay survivors for the reasons given in
mutants-1.

Final draw
----------

The check was run again on the new bench, with the same draw, in its own
output folder at each level. Mutant 30 now fails the special run, and
mutants 32 and 110 fail the short run, where the check's own run of
mutant 110 also shows the overwritten words::

    BENCH FAIL [24321.385 ns, cycle 25791] 136 cycles a row of 512 columns, more than its 86 slots
    BENCH FAIL [28655.413 ns, cycle 30388] dx row 48: got 3e063d93bd4ebbd4bf353edb3ebd3f37,
               expected bdf93eaac0d73f1ebf353edb3ebd3f37

The counts before and after are given in the following table, against
bars of 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First draw
     - New bench
   * - lnb_part
     - all modules
     - 27 of 30
     - 28 of 30
   * - lnb_part
     - control logic
     - 15 of 20
     - 15 of 20
   * - lnb_part
     - time
     - 338 s
     - 344 s
   * - lnb_top
     - all modules
     - 27 of 30
     - 28 of 30
   * - lnb_top
     - control logic
     - 19 of 20
     - 20 of 20
   * - lnb_top
     - time
     - 858 s
     - 718 s

The partition's survivors are now 2, 9, 90, 95, 97, 102 and 109, and the
top's are 3 and 22.

Not run
-------

A second draw (--seed 2), the gate-level runs, the runs from a random
start and formal proofs for mutants 2, 9, 90, 95, 97 and 109 were not
run, so their reasons rest on the argument above and on the twelve passing
runs. The hold phase was checked against mutant 110 at 6, 7 and 8
partitions, and the other hand-applied mutants at 6 partitions only.
