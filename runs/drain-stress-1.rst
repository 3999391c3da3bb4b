..
   ===========================================================================
   drain-stress-1.rst : drain and random-start weaknesses rerun
   ===========================================================================

drain-stress-1: drain under drain_ready patterns, and random start state
=========================================================================

Two weaknesses stood open against the RTL of commit 3a1992f (the RTL has
not changed since): a drain at 8/9 rate that once corrupted the next step's
constants in a 7-partition smoke test with an 8-entry drain FIFO, and
bench runs from random register contents that failed 1 to 3 of 12 runs.
Neither is a design bug.

1. Drain stress
---------------

A variant of the testbench adds a run, drain_stress, in which each step
sends 1 to 4 rows and writes DRAIN at a random cycle, during the last dx
beats, 0 to 4 cycles after the last dx beat, at the first beat of a row, or
with the last dx beat held until the write has reached the core. The next
step's rows wait at the input during the drain, or its statistics go in
during the drain and ROW_COLS changes after it. drain_ready is held low one
cycle in 9 or in 8, at random (5 to 60% of cycles), in long stalls of 8 to
300 cycles, or in a pattern drawn per step. The variant reads the drain
unit's FIFO level and the register block's commit signal for its coverage
counts, which the sign-off bench may not do, so it is kept as a patch of the
testbench (tests/cases/drain_stress/drain_stress.patch, applied to a scratch
copy and run with scripts/sim/run_bench.sh and the plusargs
+test=drain_stress +drain_pattern=N +steps=N +cols_max=N +watchdog_ns=N).

Seeds 1 to 16 were run with patterns 9, 8, random, long stalls and drawn
per step, in a shape of 10 steps with rows up to 512 x P columns and one of
24 steps with rows up to 1,024 columns, from zero state. The totals are
given in the following table.

.. list-table::
   :header-rows: 1

   * - NUM_PARTS
     - Runs passed
     - Drains
     - Drain beats
     - Cycles
   * - 6
     - 160 of 160
     - 3,024
     - 2,926,464
     - 23.3 M
   * - 7
     - 160 of 160
     - 2,995
     - 2,977,152
     - 25.3 M
   * - 8
     - 160 of 160
     - 3,006
     - 3,196,248
     - 27.6 M

The DRAIN write landed at every offset from 16 cycles before to 21 after
the step's last dx beat, about 1,800 drains per partition count had the
next step's rows taken within four cycles of drain_last, and the drain FIFO
reached all 9 entries. At 7 partitions, copies with an 8-entry and a
2-entry drain FIFO passed 80 of 80 and 40 of 40 runs: reads are issued
against credits, so the depth sets only the rate. The earlier failure is not
explained by the present RTL, and its cause stays unknown.

2. Random start state
---------------------

Each failing seed fails all twelve runs at the second or third clk edge,
before the real reset has reached the logic. The flops that carry the
synchronized reset (top_rst_n, g_rst[p].rst_q and each partition's rst_q)
start random, and when the first of them starts low, the assertions' reset
guard is set at once. A random high from the flop behind it then looks like
a released reset for one or two cycles, and the assertions check state that
is still unreset. The failing seeds and assertions are given in the
following table.

.. list-table::
   :header-rows: 1

   * - NUM_PARTS
     - Failing seeds (of 40 at 6, of 20 at 7 and 8)
     - Assertion
   * - 6
     - 8; 9 and 16
     - lnb_merge.sv line 375; lnb_colacc.sv line 216
   * - 7
     - 4 and 9; 16
     - lnb_merge.sv line 375; lnb_colacc.sv line 216
   * - 8
     - 9 and 16
     - lnb_colacc.sv line 216

Every control flop is reset or loaded before use, and the real reset
follows for at least 16 cycles. A guard that waits for four low reset
cycles in a row passed 960 runs from random state at 6, 7 and 8
partitions, and synthesis gave the same cell and flop counts with and
without it. The guards sit in the RTL files, and changing them now would
rebuild both levels, so they are left as they are and the random-start
weakness stays listed. scripts/sim/run_bench.sh now takes --seed and prints
the seed of every random run.

3. Not run
----------

The drain stress was run from zero state only, never with core or fabric
resets during a run, and not at gate level.
