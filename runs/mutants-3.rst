..
   ===========================================================================
   mutants-3.rst : reset tests, random starts and mutation survivors
   ===========================================================================

mutants-3: reset tests, random starts and mutation survivors
============================================================

The testbench was extended with the reset tests of Harpalyke-LNB
specification, section 18.1, with runs from a random start state in
make bench, and with two tests for mutation survivors. The RTL is that of
commit 8702f67, whose assertion guards wait for four reset cycles in a row
(run drain-stress-1), and it is unchanged at commit 6fa6688. The design
was not changed for any test.

1. Reset tests
--------------

The three reset runs already tested each reset alone and both together, in
row traffic, in a drain and in each cycle of a ROW_COLS write. The
following gaps were closed, each as a named case of the run list.

- The start-up held rst_n for 17 clk edges and hresetn for 5 hclk edges.
  Both are now held for exactly their minimum, and a monitor fails a run
  in which a reset is shorter, or in which either reset is never held for
  exactly its minimum.
- Every run started with both resets together. core_reset now starts with
  rst_n alone and then hresetn alone, and fabric_reset with hresetn alone
  and then rst_n alone.
- Nothing checked stat_ready after rst_n, or when ERROR ends after rst_n.
  stat_ready must now be low for the first three cycles, and a read
  sampled four or more hclk edges after the release must be served
  (Harpalyke-LNB interface, section 6).
- No beat was offered in the first clk cycle after rst_n, no access was
  placed at the second to fourth hclk edge after it, and no write came in
  the first hclk cycle after hresetn.
- The sweep of both resets stopped one hclk edge before the response of
  the write and asserted rst_n at one phase only. It now runs to one edge
  after the response, with rst_n in each of the three clk cycles of the
  hclk cycle.
- No GAMMA_DATA write was cut by rst_n. The new case cuts one in each clk
  cycle and checks the other columns through the next step's results.

Each new check was run once on a bad input in a scratch copy, and each
fails as the following table shows.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Failure
   * - stat_ready reset to 1 in lnb_dist
     - core_reset, stats
     - ``stat_ready high in cycle 1 after rst_n``
   * - core_up used two hclk edges late in lnb_ahb
     - core_reset, short
     - ``first read after rst_n read 00c refused at hclk edge 4 after
       rst_n`` and ``ROW_COLS write refused at hclk edge 4 after rst_n``
   * - no transfer taken in the first hclk cycle after hresetn
     - fabric_reset
     - ``first access after hresetn read 000: got 00000000, expected
       4c4e4206``
   * - start-up rst_n held for 14 clk edges (testbench)
     - short
     - ``rst_n held for 14 clk and 5 hclk edges, below its minimum``
   * - gamma read-modify-write kept going through rst_n, writing zeros
     - core_reset
     - ``dx row 0: got 3f02c0e7420b405f3fe8c10a3f2fbfae, expected
       3f14c10f420b40644012c12e3f4bbfb7``, the first row after the sweep

2. Random start state
---------------------

make bench now runs core_reset, fabric_reset and both_reset again from
random flop and memory contents for the start seeds 4, 8, 9 and 16
(run_bench.sh --random-starts), and a failed run fails make bench. These
seeds are among those that failed with the one-cycle assertion guards. On
the RTL of commit 8537048, which has those guards, 8 of the 12 random-start
runs fail at once::

    FAIL test=fabric_reset,init=4          0.004 s  init seed 4
           [3000] %Error: lnb_merge.sv:375: Assertion failed in lnb_tb.dut.u_merge: 'assert' failed.
    FAIL test=core_reset,init=9            0.004 s  init seed 9
           [1000] %Error: lnb_merge.sv:375: Assertion failed in lnb_tb.dut.u_merge: 'assert' failed.

Seeds 4 and 8 fail fabric_reset only, whose start leaves rst_n high until
hresetn has ended, and seeds 9 and 16 fail all three runs. All 12 pass on
the present RTL.

3. Mutation check
-----------------

The check was run with 2 cores at the default seed, first with the reset
tests alone and then with the two new tests. The partition's draw moved
with the edited guard text. Two new survivors came in, 10 and 21, and
mutant 30 of run mutants-2 was no longer drawn::

    note: survivor 10 (all): rtl/lnb_rowsum.sv:48: u_rowsum.g_chan[0].op_valid[1] stuck at 0
          (Yosys's $dff, pin Q, bit 1 of 4)
    note: survivor 21 (all): rtl/lnb_fp_add.sv:106: u_norm.u_sub.sum[13] stuck at 1 as the
          condition of 'lead_zeros = 5'(27 - i);', in the logic of u_norm.u_sub.lead_zeros

Mutant 10 drops one bit of the S1 channel's enable for the row-sum clock
gate. The gate then misses an edge only for a slot that issues alone, with
no slot in the five cycles before it or the two after it, because the S2
tag of the same column arrives three cycles later. The runs issue slots
nearly every cycle, so the short run now ends with three 512-column rows
whose beats are offered in 15% of cycles. The mutant then fails on the
first of them::

    BENCH FAIL [28268.783 ns, cycle 29978] dx row 54: got 3eabbef73f2bbf54bd52bda4bd71bdb6,
               expected 3ebbbee73f33bf4cbca0bd46bcdfbd6a

Mutant 21 shows only when x - mean cancels below bit 13 of the adder's
sum, which needs x equal to the upper half of mean. The special run now has
four rows in which half the columns take x within one unit of the upper
half of mean, whose lower half is small. Such an xn is too small to change
dx or the row sums, so each row is drained alone, where dy * xn shows it.
By hand, in every partition, the mutant fails on the first drained column
of such a row (``drain column 1: got ba4e0000b15b1f04``, expected
``ba4e0000af93632c``). The check's own run, with the mutant in one
partition, fails on a dx beat::

    BENCH FAIL [34604.800 ns, cycle 36697] dx row 44: got c12d4403c0cc4267c13a4268c175426e,
               expected c12d4403c0cc4268c13a4268c175426e

The counts are given in the following table, against bars of 26 of 30 and
14 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - mutants-2
     - Reset tests only
     - Final bench
   * - lnb_part
     - all modules
     - 28 of 30
     - 26 of 30
     - 28 of 30
   * - lnb_part
     - control logic
     - 15 of 20
     - 15 of 20
     - 15 of 20
   * - lnb_part
     - time
     - 344 s
     - 471 s
     - 438 s
   * - lnb_top
     - all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - lnb_top
     - control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lnb_top
     - time
     - 718 s
     - 995 s
     - 960 s

The top set aside mutant 24 of the full draw and mutants 94 and 99 of the
control draw by its rule for RAM pins and scan mode. The final bench of
this table did not yet have the GAMMA_DATA case of section 1, which can
only catch more.

4. Survivors that no port shows
-------------------------------

Nine survivors remain: 2, 9, 90, 95, 97, 102 and 109 of the partition, and
3 and 22 of the top. Each was argued in run mutants-2 or mutants-1, and
the arguments still hold on the present RTL, as follows.

- 2: the normalize unit's clock gate is held open. Every register behind it
  loads under its own slot condition or carries data that a valid bit
  qualifies, so the extra edges move nothing that is used.
- 9: the apply issues a word only while the FIFO has room for everything
  in flight, so the not-full term is 1 at every push.
- 90: rmw_merge is not reset, but rmw_write is. The merge flag can be set
  in the first cycle of a reset only, and the next reset cycle clears its
  source, so no write follows. A reset of one or two cycles would show it,
  and the minimum is 16 clk cycles.
- 95: the half word of a row in buffer 0 is also copied to buffer 1. Rows
  of a step have one length and a step starts only after the last dx beat
  of the one before, so the copy equals the word already there.
- 97: partial memory 2 reads whenever its lane is addressed. Its data is
  used only in the cycle after a requested read.
- 102: early_lo of the S2 channel is reloaded at every edge. It is still
  right when the late pair is taken, and afterwards sets only the operand
  order of an adder that is commutative bit for bit.
- 109: use_c is reloaded at every edge from the constant set of the row
  being read, which cannot change until that row has read its last word.
- 3: combine_active of one partition's S1 channel is held high, which only
  adds gated-clock edges while that channel is idle.
- 22: the clk reset synchronizer's second stage is not reset, so the
  internal reset starts one clk edge late. The four handshake outputs fall
  with rst_n itself, the bridge sees the reset through its own
  synchronizer, and a register write in that edge is allowed to take
  effect. A reset of two clk edges shows it, which is below the minimum.

5. Bench runs
-------------

The runs on the final bench are given in the following table.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Run time
   * - make bench
     - 24 passed, 0 failed (12 runs from zero state, 12 from random starts)
     - 9.0 s for the zero-state runs, 20.0 s in all, 111 s with the build
   * - run_bench.sh --parts 7
     - 12 passed, 0 failed, short_row_cycles 74
     - 10.9 s
   * - run_bench.sh --parts 8
     - 12 passed, 0 failed, short_row_cycles 64
     - 12.0 s
   * - signoff run, lnb_top, bench and coverage
     - PASS, lines 99.6% and branches 98.5%
     - 6.4 s of simulation for the twelve runs
   * - signoff run, lnb_part, bench and coverage
     - PASS, lines 100% and branches 97.6%
     - 6.1 s of simulation for the twelve runs

The branches left uncovered at both levels are, but for two, the reset
arm of the new assertion guards (reset_cycles held at zero while rst_n is
high), which only a start with the partition's reset flops high reaches.
The sign-off runs start from zero state, so these arms stay uncovered
there, and the random starts of make bench do not count towards coverage.

6. Not run
----------

The gate-level runs of the sign-off (gatesim) were not run, so the new
start orders, in which one domain runs from its random state while the
other is in reset, are checked on the RTL only. A second mutation draw
(--seed 2) and formal proofs for the nine survivors were not run. Mutants
10 and 21 were also applied by hand to every partition, not to g_part[0]
alone. The rst_n minimum of 4 hclk cycles is never reached exactly,
because 16 clk edges cover at least 6 hclk edges at the specified clocks.
The reads sampled from the fourth hclk edge after rst_n are checked for
being served, and writes only in core_reset_first_access. The sign-off
bench runs each entry from zero state only, since it allows twelve runs,
so the random-start runs are part of make bench alone.
