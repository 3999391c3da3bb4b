..
   ===========================================================================
   mends-1.rst : row cadence, bridge handshake and core_up mends
   ===========================================================================

mends-1: row cadence, bridge handshake and core_up mends
========================================================

Three defects of the signed-off RTL (signoff-13) were mended together and
both levels were laid out again (run signoff-14). Each mend has a bench
test that failed on the old RTL and passes on the new one, at 6, 7 and 8
partitions. The bench runs below used scripts/sim/run_bench.sh on the
commit before the mends (9d1731d, with the new tests) and on the mended
tree.

1. Odd slot count
-----------------

The apply read the row buffer only in the odd cycles of the row buffer's
free-running parity flop, one word every two cycles, and writes used the
even cycles. A row with an odd slot count ends in a half word, which still
took a two-cycle read slot, so the row took S + 1 cycles and the distributor's
hazard rule paced the issue to the apply. No data was wrong.

The parity flop is gone. The apply reads a full word at most every two
cycles and a closing half word in one, and reads a row's first word in the
cycle the row starts. A row buffer write now waits in its holding register
while the apply reads the same macro. Reads of one macro are at least two
cycles apart (an assertion in lnb_rowbuf), so a full word waits at most
one cycle and a half word at most two, the bounds that the row buffer's
assertions already held. Writes now come no later than reads allow, and
the distributor's hazard rule counts reads as before.

The test (short run, 16 rows of 520 columns, dx_ready high) measures cycles
per row over eight rows with the bench's print_figure.

=====  ===  ===============================  ===============================
Parts  S    Before (9d1731d)                 After
=====  ===  ===============================  ===============================
6      87   88, BENCH FAIL                   87, PASS
7      75   76, BENCH FAIL                   75, PASS
8      65   66, BENCH FAIL                   65, PASS
=====  ===  ===============================  ===============================

The 512-column figures did not move (86, 74 and 64).

2. Handshake cut by hresetn
---------------------------

lnb_bridge cleared its request at hresetn while the clk side was still
busy with it. A transfer in the first hclk cycle after the release raised
a new request while the old acknowledge had not yet risen, took that
acknowledge as its own answer (OKAY with the old response) and was never
started on the clk side. The request now stays up through hresetn until
its acknowledge, a flag marks it as cut so that its acknowledge answers no
transfer, and a new transfer waits until that handshake has ended.

The test (fabric_reset run, case fabric_reset_gamma_cut) cuts a GAMMA_DATA
write with hresetn first low one to four hclk edges after its request
edge, held for its minimum of 4 hclk cycles, and then presents an ID read
or a GAMMA_IDX write at the first hclk edge after the release. Before the
mend, at parts 6 and 8:

.. code-block:: text

   ID read after a GAMMA_DATA write cut at edge 3 read 000: got 00000000, expected 4c4e4206
   GAMMA_IDX after a GAMMA_DATA write cut at edge 3 read 010: got 0000014f, expected 0000078f

and the same at edges 4 and 5. The case at edge 6 passed before the mend,
since the clk side had finished by then. After the mend every case passes,
and the cut GAMMA_DATA writes take effect, as the rows that follow check.

3. Core reset assertion on hclk
-------------------------------

The output of the hclk reset synchronizer falls asynchronously with rst_n
and fed the ahb slave and the bridge as data. It is now registered once
more (u_bridge.core_up), and every other hclk flop takes that register. A
zero-delay simulation cannot show this defect, so no bench test fails on
it. The netlist below is the flow's synthesized top (1_synth.v) of each
commit. The flops whose D input is reached from the synchronizer's output
through combinational cells only were listed by a walk over the netlist:

=========================================  ==========  ==========
Flops fed by u_core_rst_sync                Before      After
=========================================  ==========  ==========
u_ahb.hrdata[31:0]                         32          0
u_ahb.hreadyout, u_ahb.hresp               2           0
u_ahb.state (one-hot, 4 flops)             4           0
u_bridge.held_index[2:0], held_write       4           0
u_bridge.req                               1           0
u_bridge.core_up                           0           1
Total                                      43          1
=========================================  ==========  ==========

The release now reaches the hclk logic one edge later, so an access gets
ERROR for up to four hclk edges after rst_n is released (three in a
zero-delay run). The core_reset and both_reset runs, which place rst_n in
each cycle of a transfer, pass.

4. Runs
-------

make bench and the same at 7 and 8 partitions, each with the random-start
reset runs of seeds 4, 8, 9 and 16, passed on the mended tree. The four-state
check passed on the RTL. The layout and sign-off of both levels are
recorded in signoff-14 and signoff-15.

5. Weaknesses
-------------

The hresetn test catches the second defect only while the clk side is still
storing the cut GAMMA_DATA write (about 21 clk cycles), so edges 3 to 5. A
request cut by hresetn now stays up until its acknowledge or rst_n, so a
clk side that never answers (clk stopped) holds the bridge through any
number of fabric resets until rst_n.
