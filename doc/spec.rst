.. ============================================================================
.. spec.rst : Harpalyke-LNB specification and plan
.. ============================================================================

=============================
Harpalyke-LNB specification
=============================

---------
1. Design
---------

Harpalyke-LNB is the fused residual-add and LayerNorm backward unit of one
compute cluster. It is built on ASAP7 with the approved cell list and runs at
a core clock of 1.06 GHz. For each row of N columns it receives the output
gradient dy, the saved input x and the skip-branch gradient s as BF16 values,
and the row's saved mean and reciprocal deviation rstd as FP32 values. It
returns the input gradient with the skip gradient added (dx + s, BF16) and
keeps FP32 gamma and beta gradient partials per column over a step. The
partials are drained at the end of the step. Gamma is loaded over AHB-Lite
before a step.

The normalized input is recomputed rather than stored. Both row sums are
formed in one pass over the row, and the row is applied one row later from a
row buffer. The work of one row is split as shown in the following table.

=================  =========================================  ===============================
Quantity           Formula                                    Computed in
=================  =========================================  ===============================
xn                 (x - mean) * rstd                          partition, input pass
g                  dy * gamma                                 partition, input pass
S1, S2             sum of g, sum of g * xn over the row       partition sums, added in the top
A, B, C            rstd, rstd * S1 / N, rstd * S2 / N         top, row merge
dx                 A * g - B - C * xn + s, rounded to BF16    partition, apply pass
dgamma, dbeta      sum of dy * xn, sum of dy, over the step   partition, partial memories
=================  =========================================  ===============================

The unit is built with six partitions (NUM_PARTS = 6, section 16). The
ports, registers and stream protocols are specified in the document
Harpalyke-LNB interface, and the views and settings for chip integration in
Harpalyke-LNB integration notes.

-------------
2. Arithmetic
-------------

Results are defined bit for bit by the rules of this section, and the
reference model of the testbench follows them.

2.1 Number formats
==================

Three formats are used, as listed in the following table.

======  ====  ==========================================  ==========================================
Format  Bits  Layout                                      Use
======  ====  ==========================================  ==========================================
FP32    32    IEEE 754 binary32                           mean, rstd, all arithmetic, sums, partials
BF16    16    upper 16 bits of FP32 (7 fraction bits)     dy, x, s, gamma, dx
F24     24    upper 24 bits of FP32 (15 fraction bits)    g and xn inside the row buffer only
======  ====  ==========================================  ==========================================

2.2 Operation rules
===================

Each FP32 addition, subtraction and multiplication follows these rules in
order:

1. An operand that is subnormal is replaced by zero of the same sign. This
   applies to mean and rstd as to any other operand.
2. If an operand is NaN, or the operation is invalid (inf - inf, 0 * inf),
   the result is the canonical quiet NaN 0x7FC00000. Other cases with an
   infinity follow IEEE 754.
3. Otherwise the exact result is rounded to a 24-bit significand, to nearest
   with ties to even, with an unbounded exponent. A rounded magnitude of at
   least 2^128 gives infinity of that sign. A rounded magnitude below 2^-126
   gives zero of the same sign. Results are therefore flushed after rounding.
4. x + (-x) is +0, (-0) + (-0) is -0 and (+0) + (-0) is +0. The sign of a
   product is the XOR of the operand signs. A flushed result keeps its sign.
5. a - b is computed as a + (-b), with the sign of b flipped also when b is
   NaN. The result of a NaN operand is still the canonical NaN.

2.3 Conversions
===============

Conversions between the formats are defined in the following table. Rounding
is to nearest with ties to even. A carry out of the rounded fraction
increments the exponent, and an exponent that reaches 255 gives infinity.

=================  ===========================================================================
Conversion         Definition
=================  ===========================================================================
BF16 to FP32       {h, 16'h0000}. A subnormal BF16 is subnormal in FP32 and is flushed by rule 1.
F24 to FP32        {t, 8'h00}
FP32 to F24        fraction rounded to 15 bits, NaN gives 24'h7FC000, zero and infinity pass
FP32 to BF16       fraction rounded to 7 bits, NaN gives 16'h7FC0, zero and infinity pass
=================  ===========================================================================

The input to FP32 to F24 is always the result of an FP32 operation and so is
never subnormal. The product g of two BF16 values has at most 16 significant
bits and fits F24 without rounding. The F24 copy of xn can round up to infinity
when xn is within half an F24 unit of the FP32 maximum.

2.4 Input pass
==============

For column c of a row, with local column l in its partition, the partition
computes the following in this order. The names dy32, x32 and gam32 are the
BF16 inputs converted to FP32.

::

    d     = x32 - mean
    xn    = d * rstd
    g     = dy32 * gam32
    gx    = g * xn
    dyxn  = dy32 * xn

    P1[l mod 4]  = P1[l mod 4] + g
    P2[l mod 4]  = P2[l mod 4] + gx
    dgamma[c]    = dgamma[c] + dyxn
    dbeta[c]     = dbeta[c] + dy32

    row buffer  <= F24(g), F24(xn), s (raw BF16 bits)

2.5 Row sums
============

Each partition keeps four interleaved accumulators per sum, P1[0..3] and
P2[0..3]. All eight start at +0.0 at the first slot of a row, and local
column l adds into accumulator l mod 4 in increasing order of l. The number
four covers an adder latency of up to four cycles, and a column does not
wait for the previous sum. At the end of the row the partition forms its sums in
a fixed order:

::

    S1_p = (P1[0] + P1[1]) + (P1[2] + P1[3])
    S2_p = (P2[0] + P2[1]) + (P2[2] + P2[3])

The top adds the partition sums in a pairwise tree over partitions 0 to P-1.
At each level adjacent elements are added left to right, and an odd last
element moves up unchanged. The tree for each accepted partition count is
given in the following table, and the same tree is used for S1 and S2.

=========  ==========================================
NUM_PARTS  Tree
=========  ==========================================
8          ((S0 + S1) + (S2 + S3)) + ((S4 + S5) + (S6 + S7))
7          ((S0 + S1) + (S2 + S3)) + ((S4 + S5) + S6)
6          ((S0 + S1) + (S2 + S3)) + (S4 + S5)
=========  ==========================================

2.6 Row constants
=================

The reciprocal invN is 1/N rounded to FP32 (nearest, ties to even), where N
is the row length held in ROW_COLS. A divider in the top forms it after each
ROW_COLS write and after core reset, in about 30 cycles. The constants of a
row are then formed in the top in this order:

::

    k  = rstd * invN
    A  = rstd (raw bits, flushed by rule 1 where it is used)
    B  = k * S1
    C  = k * S2

The product k is formed with the invN of the step that the row belongs to.
ROW_COLS cannot change while a step is open, and a step's first beat waits
until invN is ready, and all rows of a step see the same invN. A statistics
beat that arrives before its step has started carries only mean and rstd and
is not combined with invN on arrival.

2.7 Apply pass
==============

One row after its input pass, each column of the row is applied in this
order, where g32, xn32 and s32 are the row buffer fields converted to FP32:

::

    t1  = A * g32
    t2  = t1 - B
    t3  = C * xn32
    t4  = t2 - t3
    t5  = t4 + s32
    dx  = BF16(t5)

---------------------------
3. Levels and hierarchy
---------------------------

The design is built in two levels. The names in the following table are
fixed, because the sign-off limits use them.

=================  =====================  =============================================================
Level or item      Name                   Contents
=================  =====================  =============================================================
Partition          lnb_part               one hardened block, instantiated P times as g_part[p].u_part
Top                lnb_top                distributor, row merge, gather, drain, AHB-Lite control
Size parameter     NUM_PARTS (P)          parameter of lnb_top, 6 (default), 7 and 8 accepted
=================  =====================  =============================================================

The top contains the units listed in the following table.

========  ===========  ============================================================================
Instance  Module       Function
========  ===========  ============================================================================
u_dist    lnb_dist     input skid, row and slot counters, statistics FIFO, repacking, hazard check
u_merge   lnb_merge    adds the partition sums in the tree order, forms k, B and C, broadcasts A, B, C
u_gather  lnb_gather   assembles dx beats from the partitions, drives app_stall
u_drain   lnb_drain    reads the partials column by column and streams them
u_ahb     lnb_ahb      AHB-Lite slave and request half of the bridge (hclk)
u_bridge  lnb_bridge   four-phase request and acknowledge with held address, data and response
u_regs    lnb_regs     configuration, command and status registers (clk), 1/N divider (lnb_recip)
========  ===========  ============================================================================

The partition contains the units listed in the following table.

========  ==========  ============================================================================
Instance  Module      Function
========  ==========  ============================================================================
u_norm    lnb_norm    BF16 unpack, x - mean, times rstd, g, g * xn, dy * xn
u_rowsum  lnb_rowsum  interleaved accumulators and the end-of-row combine
u_colacc  lnb_colacc  read-add-write of dgamma and dbeta, clear pass, zero-on-drain
u_rowbuf  lnb_rowbuf  ping-pong row buffer, writes of the input pass, reads of the apply pass
u_apply   lnb_apply   apply datapath, two constant sets, BF16 rounding, output FIFO
u_gamma   lnb_gamma   gamma memory, read-modify-write of gamma words
========  ==========  ============================================================================

Common modules are lnb_fp_pkg (conversions and latencies), lnb_fp_add and
lnb_fp_mul (fixed latency of at most four cycles, no enable, no reset),
lnb_fifo, the clock gate wrapper lnb_icg, the synchronizers lnb_sync and
lnb_rst_sync, and the memory wrappers lnb_mem_rowbuf, lnb_mem_gamma and
lnb_mem_partial.

--------------------------
4. Partitions and slots
--------------------------

The row length N is between 512 and 512 * P columns and a multiple of 8.
Column c of a row belongs to partition c mod P as its local column c / P
(integer division). The distributor issues P columns per cycle, one to each
partition, and calls this group a slot. Slot j of a row carries columns
j * P to j * P + P - 1, and a row has S = ceil(N / P) slots.

When P does not divide N, the last slot carries fewer than P columns. The
missing columns are holes, signalled to their partitions on col_hole. A hole
takes the same cycles as a column in each stage, which keeps the partitions
in lockstep, but it adds nothing to the sums or partials and its dx result is
discarded by the gather. Holes occur only at P = 6 and 7, as the following
table shows for the shortest row.

=========  ============  ====================  =======================  ============================
NUM_PARTS  Longest row   Slots, longest row    Slots, 512-column row    Holes in its last slot
=========  ============  ====================  =======================  ============================
8          4,096         512                   64                       0
7          3,584         512                   74                       6
6          3,072         512                   86                       4
=========  ============  ====================  =======================  ============================

A partition holds at most 512 local columns. Its last row buffer word is half
used when S is odd, and its last gamma word holds fewer than four values when
its local column count is not a multiple of four (a 520-column row at P = 8
leaves one value in gamma word 16).

-------------
5. Throughput
-------------

The distributor issues one slot per cycle, and row transitions take no extra
cycle. A row therefore takes S cycles in the steady state, with dx_ready held
high, measured on the dx stream over at least eight consecutive rows. The
figures for each partition count are given in the following table.

=========  ===========  ===================  ======================
NUM_PARTS  Longest row  Cycles, longest row  Cycles, 512-column row
=========  ===========  ===================  ======================
6          3,072        512                  86
7          3,584        512                  74
8          4,096        512                  64
=========  ===========  ===================  ======================

The sign-off goals are bench_row_cycles at most 512 and
bench_short_row_cycles at most 86, the figure for six partitions (512 / 6,
rounded up).

At P = 8 this is one in beat and one dx beat per cycle. At P = 6 and 7 the
distributor and gather repack eight columns a beat into P columns a cycle, so
in_ready and dx_valid are high in about P of every 8 cycles.

--------------------------
6. Pipeline and latencies
--------------------------

6.1 Latency budget
==================

The shortest row leaves the least time to bring its constants back before the
next use of its row buffer. The budget is set at P = 8, where that row is
shortest in cycles, as the following table shows. The first two bounds are
checked by assertions in the RTL.

=========  ====================================================================================
Bound      Interval
=========  ====================================================================================
20 cycles  sum latency, from col_last at a partition's input register to its first sum_valid beat
32 cycles  round trip, from the first sum_valid beat to the third cst beat registered in all partitions
12 cycles  constant load, first row buffer read and the return of app_rd to the distributor
64 cycles  total, one 512-column row
=========  ====================================================================================

Sums and constants travel on 32-bit buses in two and three beats, which the
round trip includes. The merge walks the S1 and S2 trees on a single adder,
with the S2 operations one cycle behind the S1 operations, and the round trip
comes to 22 cycles at P = 6, 24 at P = 7 and 26 at P = 8.

6.2 Row buffer hazard
=====================

Each partition has two row buffers, selected by row parity. Row r + 2 therefore
writes the buffer that row r is still reading. Slot j of row r is issued only
when the apply of row r - 2 has read word floor(j / 2), or when row r - 2 does
not exist or is fully applied. The distributor counts the app_rd pulses of
partition 0, which match those of the other partitions.

6.3 Constant sets
=================

Each partition keeps two sets of A, B and C, chosen by the parity of a row
counter that all partitions reset alike and that toggles at the last slot
of each row. Row r + 1's constants arrive while row r may still be applying
under backpressure, which needs the second set.

A third set is never needed within a step. All rows of a step have the same
length. By the hazard rule the last slot of row r + 2 therefore issues after
row r has read its last word. Row r + 2's constants can arrive only after its
sums have passed the partition combine and the merge, which takes longer than
the apply pipeline needs to finish row r's last word, so row r's set is free
by then. A row is applied once its constant set is complete and the
previous row's apply has issued its last word.

6.4 Step change
===============

The argument of section 6.3 fails across a change of row length, because a
shorter row r + 2 waits only for the first words of row r to be read. The
drain of a step therefore starts only after the last dx beat of each accepted
row has been accepted. The step closes with its drain, so a row of the next
step cannot overwrite a constant set or change ROW_COLS under a row that is
still being applied.

-----------
7. Memories
-----------

Each partition contains seven SRAM macros behind wrappers, organised as the
following table shows.

==========  ==================  =====  ================================================================
Role        Macro               Count  Organisation
==========  ==================  =====  ================================================================
Row buffer  fakeram_256x128     2      one per row parity. Word w holds local slots 2w in [63:0] and
                                       2w + 1 in [127:64], each {g24 [63:40], xn24 [39:16], s16 [15:0]}
Gamma       fakeram7_128x64     1      word w holds local columns 4w to 4w + 3, lane i at [16i+15:16i]
Partials    fakeregfile_128x64  4      local column l in memory l mod 4 at entry l / 4,
                                       word {dbeta [63:32], dgamma [31:0]}
==========  ==================  =====  ================================================================

The row buffer macros are single port, and the apply's read takes the port.
A write waits in a holding register while its macro is read, at most one
cycle for a full word and two for a row's closing half word. A row writes
one word every two slots. The apply reads a full word at most every two
cycles and a row's closing half word in one, and it reads a row's first word
in the cycle the row starts. A row of S slots is therefore read in S cycles,
and neither side falls behind. The gamma
word is read once every four slots during the input pass and written by
read-modify-write only while no step is open.

A column's partial is read, added and written back once a row. The same entry
is next touched at least S cycles later (86 at P = 6, 64 at P = 8), which is
longer than the read-add-write, so no bypass is needed. After core reset a
clear pass writes zero to all 128 entries of the four partial memories in
128 cycles. The drain writes zero to each entry as it reads it. Each step
therefore starts from zero.

The stock simulation models cannot be used. The fakeram_256x128 model stores
the OR of new and old data and drives X while ce_in is low, fakeram7_128x64
has an empty model, and fakeregfile_128x64 has one with the wrong ports. The
project writes its own model under each macro's name for RTL and netlist
simulation, with the behaviour in the following table.

=================  ==========================================================================
Behaviour          Rule
=================  ==========================================================================
Read               synchronous, output registered when ce_in (ren_in) is high, held otherwise
Write              wd_in stored when ce_in and we_in are high, and a read in the same cycle
                   returns the old data
Register file      read and write ports independent, write masked bit by bit by wmask_in,
                   a read of the entry written in the same cycle returns the old data
Unknowns           no X is driven
=================  ==========================================================================

The macros have one typical timing view, with 218 ps clock to output and
50 ps setup and hold. Timing through them is an estimate and carries the
derate of section 14.

-------------------
8. Clocks and modes
-------------------

The design has two clocks and two modes, as the following table shows.

=====  ========  ===========================  =======  =========
Mode   clk       hclk                         scan_en  test_mode
=====  ========  ===========================  =======  =========
func   943 ps    2.5 ns, asynchronous to clk  0        0
shift  10 ns     10 ns                        1        1
=====  ========  ===========================  =======  =========

The partition has no test_mode port, and its shift mode holds scan_en = 1
alone. Only the AHB-Lite slave and the request half of the bridge run on
hclk. The request and acknowledge cross through two-flop synchronizers
(lnb_sync) while address, data and response are held. The hclk side sees
the core reset through its own lnb_rst_sync and one more register, so every
hclk flop sees the reset's assertion at the same edge.

Clock gates are the kit cell ICGx2_ASAP7_75t_R behind the lnb_icg wrapper,
with scan_en on the test enable. Pipeline stage groups are gated by their
valid bits.

8.1 Top clock structure
=======================

The top's clock tree is built by its own script rather than by the tree
builder alone, because the stock tree spread the top's registers from 485 to
966 ps at SS and needed about 11,700 hold buffers. clk enters at the south
end of the west edge, beside rst_n. A root buffer there drives a trunk of
BUFx16f buffers along the south strip, 12 um below the partitions' clock
pins. The trunk nodes stand at each column of partition clock pins and half
way between them, 96.8 um apart, so that every south partition is fed from a
node straight below its pin.

The global router gave no capacity on its top routing layer over a
partition, and the tree was built while M7 was that layer, so the middle
channel is reached through the channels between the columns. A riser in
each of the two channels feeds a trunk along the middle channel, and the
north partitions, the registers and clock gates above the strip hang from
it. Each partition's pin has a driver of its own beside it.

Below the trunks, the ungated registers of each node form one tap for each
area outside the partitions that they lie in: the strip, the west band, the
middle channel, and each channel between the columns. The tree builder makes
a local tree under each tap and under each clock gate. In signoff-3 the taps
were only one in the strip and one above it, so one local tree took
registers of the middle channel and of a channel between columns; a leaf net
over 64 um of the channels gave a register's clock pin 92.2 ps of slew at TT
against the 60 ps limit. A clock gate whose registers reach more than three
nodes, or lie in more than one area, is copied beside each share of them,
with the same enables. This applies to the column gate of the distributor.
The tree's repair runs in a session of its own on the saved tree, since
repair_design stopped on a segmentation fault in the session that had built
the tree through the database, and ran clean on the saved tree.

The groups are then balanced with BUFx4 delay buffers, measured after each
round, until every group's mean arrival at SS meets the latest one. The
delay that all groups of a node need goes on a branch buffer that they
share, so that it is common to their clock paths. A partition's group
arrival is its pin's arrival plus the insertion delay of its timing view
(265 ps at SS and 164 ps at FF), taken midway between its SS and FF errors,
since the trunk's wires slow less than cells from SS to FF. After the tree,
the top's two clk scan chains are stitched again leaf by leaf (section 10).

The insertion delay of the top's registers is set by the farthest north
partition. Its pin lies about 650 um of wire from the clk port, which takes
about 460 ps at SS before the 265 ps inside the partition, so the top's
registers sit at about 730 ps at SS rather than the 500 ps that a shorter
trunk would allow. The figures of the routed top are given in section 17.

----------
9. Resets
----------

All functional flops have synchronous resets. Only the flops of lnb_rst_sync
have an asynchronous reset. The two resets are defined in the following
table.

=======  =============================  ===================================  ===================
Reset    Asserted                       Released                             Minimum length
=======  =============================  ===================================  ===================
rst_n    asynchronously, at any time    through lnb_rst_sync in the top,     16 clk cycles and
                                        then a registered synchronous reset  4 hclk cycles
                                        to all partitions, equal latency
hresetn  by the fabric, sampled on an   on an hclk edge                      4 hclk cycles
         hclk edge as a synchronous
         reset
=======  =============================  ===================================  ===================

The synchronized core reset is registered once for the top's logic and once
for each partition, and each partition registers it again at its port like
every other input. A release therefore reaches the top's logic after three
clk edges and the partitions after four. The rst_n length covers this
pipeline with margin, and lets the hclk side see the reset through its own
synchronizer and end any bridge handshake before the core leaves reset. The
hresetn length covers the two hclk stages between the capture of an access
and its request.

A reset of one domain leaves the other running. The effects of each reset are
listed in the following table.

=======  ================================================================================
Reset    Effect
=======  ================================================================================
rst_n    All clk-domain registers return to their reset values, rows in flight are lost
         and the step closes. invN is recomputed and a clear pass runs in each
         partition before in_ready can rise. in_ready, stat_ready, dx_valid and
         drain_valid fall at once, not at the next edge. The bridge answers each
         access with ERROR. The gamma memory keeps its contents.
hresetn  Only the AHB-Lite slave and the hclk half of the bridge are reset. The core
         keeps running and keeps its configuration. A handshake already requested
         completes on the clk side with its held registers, which are not reset.
=======  ================================================================================

In shift mode test_mode holds both resets inactive inside the top. The
port-level behaviour of each reset is given in Harpalyke-LNB interface,
section 6.

--------
10. Scan
--------

Scan uses mux-D scan flops in chains of one clock domain each, as the
following table shows. Chains are stitched by location at placement. After
the clock tree, the partition's four chains and the top's two clk chains are
stitched again leaf by leaf: each chain keeps its flops and ports, and walks
from each flop to the nearest one left on its clock leaf, then to the
nearest leaf. A hop between two leaves carries their skew into its hold, and
in release-1 about 4,300 of the partition's 5,838 hold buffers stood on scan
shift paths. Run scan-leaf-1 stitched release-1's placed partition again by
leaf: repair then added 4,349 hold buffers in place of 5,692, and the placed
area fell from 11,277 to 11,179 um2. A first walk there sorted the leaves by
position; its long hops loaded the flops' functional outputs and cost one
path 42 ps of setup at SS before repair, where the nearest-leaf walk left it
at +0.9 ps.

==========  =====  =========================================
Level       Clock  Chains
==========  =====  =========================================
lnb_part    clk    4 in each partition
lnb_top     clk    2
lnb_top     hclk   1
All         both   4 * P + 3, which is 27 at P = 6
==========  =====  =========================================

Reset synchronizer flops stay off the chains, and no chain ends on the first
stage of a synchronizer. The scan port assignment is given in Harpalyke-LNB
interface, section 2.

-------------
11. Floorplan
-------------

The die is a 2:1 rectangle with the six partitions in two rows of three, all
in R0. Partitions g_part[0] to g_part[2] form the south row and g_part[3] to
g_part[5] the north row, west to east. A strip along the south
edge holds the pin registers, the distributor, merge, gather and drain. A
band along the west edge holds AHB-Lite, the bridge, the registers, the reset
synchronizers and the clock and scan entry. The sizes are derived in
section 15.

All signal pins of a partition are on its south edge. The south row faces the
strip and the north row faces the middle channel. The die's south edge
carries the stream, statistics, gradient and drain pins in the cluster stream
engine's order, which groups pins by field. From west to east the groups are
in, stat, dx and drain, and within a group the handshake pins come first,
then the data bits in ascending order, then drain_last. The order is written
as the project's pin constraint. AHB-Lite, clocks, resets and scan enter on
the west edge.

This order scatters each partition's 48 input bits along the south edge. The
south row's bits are sorted in the strip. The north row's bits rise on M7 at
their pin position over the south partition below and are sorted in the
middle channel, so each route carries about half of the traffic. A flop in
the strip reaches a north partition's input register in one cycle through
repeaters, and no landing registers are planned.

Inside a partition the macros sit flush with the core edge, either abutted
with room for their pins or at least 14 um apart, so that each row beside a
macro has its taps. The macro pins (west edge, M4) face the logic. The row
buffers stand in the north corners with their pins turned inwards, the gamma
memory below the east one, and the partial memories in two back-to-back pairs
along the north edge between them. The datapath fills the centre, with
normalize and apply nearest the south pins.

----------
12. Power
----------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
top's power. The top's global route names M8 as its top layer with no
capacity, because the global router leaves none on its top layer over a
block, and the bits for the north row then cross the south partitions on
M7 rather than going round them (run top-route-5).

The partition's view obstructs M1 to M6 only from 0.54 um inside its west
and east edges and up to 0.256 um below its north edge, where its M6
supply straps end. The global router counted the gcells across a
partition's edge as partly free, and in signoff-5 it sent a net down M7
0.5 um inside a partition's edge and east on M6 through that band; the
detailed router left the net's jog on a strap's end. The top therefore
obstructs each band on M2 to M6 ahead of its global route, out to the next
gcell line in the channel (0.08 to 0.50 um into the channels), so that no
gcell keeps a sliver of free channel beside a band. The obstructions serve
the top's router only and are removed before the final database (run
top-route-10). The partition grid has M1 and M2 rails, M5 straps over the
macros' M4 supply pins, and M6 straps at a pitch of 5.232 um that are its
power pins. The row pitch of the partition array, 130.80 um, is 25 of these
pitches, and the top's M8 straps use the same width, pitch and offset, so
each M8 strap lies over M6 straps of the same net in both rows. M6 and M8
run in the same direction, so M7 straps at a pitch of 21.6 um over each
partition carry the V6 and V7 stacks between them. The top's M9 straps
(1.6 um wide, 21.6 um pitch) are its power pins. Each partition column is
fed on its centre line as well, by a VDD and a VSS M9 strap (0.48 um wide,
0.04 um apart) across the die over a VDD and a VSS M7 strap in each
partition, since the top's IR check draws a partition's current at its
centre (Harpalyke-LNB integration notes, section 8).

The static IR drop limit of 3% per rail is split as 1.5% inside the
partition, fed at its M6 pins, and 1.5% in the top, fed at its M9 pins. The
macro power is estimated as the following table shows.

==================  =========  =====  =============  ================
Macro               Power      Count  Per partition  Six partitions
==================  =========  =====  =============  ================
fakeram_256x128     6.0 mW     2      12.0 mW        72 mW
fakeram7_128x64     2.5 mW     1      2.5 mW         15 mW
fakeregfile_128x64  2.5 mW     4      10.0 mW        60 mW
Total                          7      24.5 mW        147 mW
==================  =========  =====  =============  ================

Logic power is taken from the activity of the bench run workload, which
sends sustained rows of the longest length, over its window from 127,372 to
133,710 ns. In the closing run (release-1) this gives 83.6 mW per
partition, of which 57.0 mW are the macros' estimates, and 517.6 mW for the
top with its six partitions.

-------------------
13. Approved cells
-------------------

The foundry's defect data removes three groups of cells in all threshold
flavours: logic cells below x1 drive, cells with more than three transistors
in series, and SLVT flops, latches and clock gates. A script derives the
approved list from the installed kit at build time, as follows:

1. It takes the L, R and SL libraries that have Liberty, LEF and CDL alike.
   This leaves out the SRAM-Vt flavour and the multi-bit flops, which have
   only placeholder views.
2. It removes logic cells whose drive is below x1 (the xp33, xp5 and xp67
   sizes, which include the HB delay cells). Sizes above x1, such as x1p5,
   stay.
3. It removes each cell whose CDL has a series stack deeper than three.
4. It removes the SL flops, latches and clock gates.

Fill, decap and tap cells are not logic cells and stay on the list. The list
replaces the platform's stock exclusion list, which would remove the ICG and
scan flop cells that the design needs. It is the only source of cells for
synthesis, tie cells, scan, repair, clock tree, hold buffers, fill and taps.

The same script reports per level the off-list instances, counting all
instances, and the SLVT share. The share is counted without fill, decap and
tap cells in either the numerator or the denominator, because the limit is a
leakage budget on the logic. The limits are zero off-list instances and an
SLVT share of at most 28%.

------------
14. Budgets
------------

The timing budgets follow from the clocks and port delays, as the following
table shows. The 5% derate is applied to the time left after uncertainty.
Timing through the SRAM macros carries a 10% derate instead, because their
view is typical only.

=========================================================  ============
Budget                                                     Value
=========================================================  ============
Logic and wire per clk stage, (943 - 30) * 0.95            about 867 ps
Top input pin to flop, 943 - 425 - 30                      488 ps
Top flop to output pin, 943 - 380 - 30                     533 ps
Logic after an SRAM read, (913 - 1.1 x 218) * 0.95         about 640 ps
AHB-Lite pin paths, 2,500 - 1,250 - 75                     1,175 ps
Test ports, external delay each way                        100 ps
Partition ports, top's share of the cycle                  600 ps
Slew at a partition input, set by the partition's views    at most 100 ps
Paths between clk and hclk, and from rst_n (max delay)     943 ps
Hold uncertainty, at SS and FF                             8 ps
Extra hold margin kept inside the partition                5 ps
=========================================================  ============

The pin figures are before derate. The test ports (scan_en, test_mode,
scan_in and scan_out) switch only with the 10 ns shift clock and get a small
budget of their own on clk, or on hclk for the hclk chain. The flow leaves
scan_en and test_mode free, so that the shift paths get hold repair, and
sign-off holds both by case analysis in each mode. No multicycle path is
used. Each top output comes from a flop next to
its pin, and each input reaches a flop next to its pin through a shallow
cone. The partition has a clock insertion delay target, set from its first
clock tree and carried in its timing view, and the top's tree balances the
boundary registers to it. The view's setup and hold figures at the
partition's inputs carry the derates and follow the slew at the pin up to
the 100 ps budget. Boundary hold is then met without long buffer
chains. The extra partition hold margin covers flat timing, which reads worse
than the block alone.

----------------------
15. Sizes and margins
----------------------

The partition outline is set for 53% utilization at the routed stage, after
scan, hold buffers at the macro inputs, the clock tree and repair. It is
derived from the placed area of the first partition placement (part-place-1)
in the following table.

=====================================================  =====================
Item                                                   Area
=====================================================  =====================
2 x fakeram_256x128 (16.72 x 84.00 um)                 2,809 um2
1 x fakeram7_128x64 (16.72 x 21.60 um)                 361 um2
4 x fakeregfile_128x64 (8.36 x 33.60 um)               1,124 um2
Macros                                                 4,294 um2
Cells and taps, placed (part-place-1)                  6,329 um2
Cells with 10% for the tree, hold buffers and repair   about 6,962 um2
Core at 53%, (4,294 + 6,962) / 0.53                    about 21,238 um2
=====================================================  =====================

The shape follows from the die. Two rows of three partitions on a 2:1 die
give 3w = 4h + 2S - B + M for a partition of w by h, a strip S, a west band B
and a margin M, and the shape was solved with a strip of about 46 um and a
band of about 30 um. The height is then taken to 440 rows (118.80 um), so
that the row pitch of the array, 130.80 um, is 25 strap pitches of
section 12, and the width to 3,362 sites (181.548 um) to keep the area. The
core stands two rows inside the outline and is 180.468 by 117.720 um, or
21,245 um2. The placement of part-place-1 filled it to 50.2%.

The south strip height comes from a cut count. The widest vertical cut
through the strip was crossed by 644 horizontal wires in the first routed top
(top-route-1): the south row's inputs and outputs, the sum and drain buses and
the broadcasts to all partitions. M2, M4 and M6 give about 62.4 horizontal
tracks per um of height. A quarter of them is given to these wires, and the
rest is left to the strip's own cells and the supply stacks, which needs
644 / (62.4 x 0.25) = 41.3 um, rounded up to an even number of rows. The
middle channel sorts the north row's input bits. There are at most
3 x 48 = 144 such wires against about 187 tracks at the same share over
12 um.

The die follows from these figures, as the following table shows. At least
one strap pitch of margin is kept on the north and east edges, and the west
band takes the width that is left. Partition origins sit on a 0.432 um grid,
which is common to the sites and the M5 tracks, so the column pitch is
193.536 um and the channels between columns are 11.988 um.

======================================================  =====================
Item                                                    Size
======================================================  =====================
South strip, 154 rows                                   41.58 um
Partition array, 3 x 181.548 + 2 x 11.988 wide          568.62 um
Partition array, 2 x 118.80 + 12.00 high                249.60 um
Height, 41.58 + 249.60 + 5.232, in whole rows           296.46 um
Width, 2:1                                              592.92 um
West band, 592.92 - 568.62 - 5.232, on the 0.432 grid   19.008 um
South row origin                                        y = 41.58 um
North row origin                                        y = 172.38 um
Column k origin                                         x = 19.008 + 193.536 k um
======================================================  =====================

An earlier estimate of 805 wires from a trial placement gave a strip of
51.84 um and a die of 613.44 by 306.72 um. The routed count replaced it.
The south signal pins spread under the partition array on M5.

The first synthesis (synth-1) gave 49,035 cells per partition against an
estimate of 26,000, and the first placement (part-place-1) 48,479 cells and
2,535 taps. The top came to 19,544 cells at six partitions against an
estimate of 14,000 (synth-1), and about 25,000 placed instances are allowed
for it. The unit then has about 331,000 placed instances and 42 macros.

The cells per module of both levels are listed in the generated table of
Harpalyke-LNB module cell counts, section 1 (Module cell counts). The table
comes from a hierarchical synthesis of each level beside the flat one that
the flow hardens (run size-2).

--------------------------
16. Sizing rule
--------------------------

NUM_PARTS is set once, from the first synthesis. The cells of one partition
and of the top are counted, and P is the value from 6 to 8 for which P times
the partition count plus the top count comes nearest 222,000, without fill,
decap and tap cells. A tie goes to the larger P.

The counts of synth-1 give the totals in the following table. The placed
totals include the taps and come out in the same order.

=========  ===============================  =========================
NUM_PARTS  Cells, P x 48,479 + 19,544       Placed instances
=========  ===============================  =========================
6          about 310,000                    about 331,000
7          about 359,000                    about 382,000
8          about 407,000                    about 433,000
=========  ===============================  =========================

NUM_PARTS is therefore 6, the default of lnb_top. The RTL still builds and
simulates at 7 and 8.

A change of P changes the longest row (512 * P), the ID register, the number
of scan chains and the die. At P = 6 the partitions stand in two rows of
three, and at P = 7 in rows of four and three. The distributor then repacks
each beat through a crossbar, whose wires converge on it, so the strip and
die are derived again by the rules of sections 11 and 15. Port widths, the
slot throughput and the latency bounds do not change. The 512-column row
takes 86 cycles at P = 6, so its goal of 64 cycles (section 5) is met only
at P = 8.

--------------------------
17. RTL freeze
--------------------------

The RTL is frozen from the first full pass of both levels, in which the
partition and the top were routed, streamed to GDS and run through sign-off
in both modes (run signoff-1). Later RTL changes need a reason from a
report, a review finding or a failing test, and each is recorded with that
reason in the run table.

The outlines that the frozen RTL is built to are given in the following
table. The partition outline comes from 53% utilization of the routed
partition, and the die from the partition outline, the channel widths and
the strip and band of section 15.

==============================================  ===============================
Item                                            Value
==============================================  ===============================
Partition outline                               181.548 x 118.800 um
Partition core                                  180.468 x 117.720 um, 21,245 um2
Routed partition utilization (part-route-2)     52.7%, 11,205 of 21,245 um2
Channels between columns and between rows       11.988 um and 12.000 um
South strip and west band                       41.58 um and 19.008 um
Die outline                                     592.92 x 296.46 um
==============================================  ===============================

The assertions' reset guards changed after the freeze (commit 8702f67),
because the bench from a random start state failed on them. They feed no
logic, yet the partition's synthesized netlist came out 859 cells larger
with the same flops, and the routed partition filled 53.1% of its core
(run part-route-3). With the scan chains stitched again by clock leaf
(section 10) it fills 52.6% (run signoff-4).

The top's clock, built as section 8.1 describes, measured as the following
table shows in the sign-off run of signoff-6 and the flow's own clock
report after the tree, which signoff-6 shares with the closing run
signoff-5.

==============================================  ===============================
Item                                            Value (signoff-6)
==============================================  ===============================
Mean register clock arrival, SS / TT / FF       685 / 519 / 422 ps
Register spread, 5% to 95%, SS / FF             25.0 / 34.0 ps (flow's report)
Port-register skew, worst corner                43.7 ps (30.9 ps in signoff-4)
Worst register clock-pin slew, TT               42.4 ps (92.2 ps in signoff-3)
Partition clock pins against their target, SS   within 23.5 ps (flow's report)
Hold buffers after the tree                     2,096 (flow's report)
==============================================  ===============================

The top's M5 straps stand in pairs either side of the middle of each
channel between columns, at a pitch of 5.376 um, 36 to the column pitch.
With the centre feed of each partition column (section 12), the top's
sign-off IR check reads 0.84% of VDD and 0.80% of VSS against its 1.5%
share (run signoff-11).


-----------------
18. Verification
-----------------

The testbench lnb_tb drives lnb_top through its ports only. It checks every
dx beat, drain beat and register access against the reference model
(lnb_ref_pkg), which follows section 2 bit for bit, and the port rules of
Harpalyke-LNB interface. Its runs are the entries of bench.plusargs in the
design file, selected by +test, and are listed in the following table.

======================  ===========================================================================
Run                     Content
======================  ===========================================================================
workload                sustained rows of the longest length, the activity window for power
short                   sustained 512-column rows, ROW_COUNT reads, row buffer hazard, sparse beats,
                        sustained 520-column rows, whose slot count is odd
random (seeds 1 and 2)  random row lengths, backpressure, statistics timing and DRAIN points
gamma                   gamma loads with half-used words, single columns and the index wrap
drain                   DRAIN mid-row, under dx_ready low, with no rows and across length changes
config                  refused accesses, writes with a step open, random back-to-back transfers
core_reset              rst_n alone
fabric_reset            hresetn alone
both_reset              rst_n and hresetn together
special                 NaN, infinity, subnormal and overflow operands, x close to mean
stats                   statistics ahead of their rows, during a drain and while invN is formed
======================  ===========================================================================

make bench builds the testbench with Verilator and runs every entry from
zero state. It then runs core_reset, fabric_reset and both_reset again from
random flop and memory contents for each of the start seeds 4, 8, 9 and 16
(run_bench.sh --random-starts), and it fails if any run fails.

18.1 Reset tests
================

Every reset that the testbench drives is held for exactly its minimum
length of section 9, rst_n for 16 clk edges and hresetn for 4 hclk edges.
The only longer one is rst_n asserted with the clock stopped. A monitor
counts the edges of each reset. It fails a run that holds a reset for less
than its minimum, or in which either reset is never held for exactly its
minimum. Two checks apply in every run:

1. in_ready, stat_ready, dx_valid and drain_valid fall with rst_n, in_ready
   stays low through the clear pass, and stat_ready stays low for the first
   three cycles after the release.
2. A read whose address phase is sampled four or more hclk edges after the
   release of rst_n, with no new rst_n before its response, must not get
   ERROR.

Each reset case prints its name in the run's log (lnb_tb: case NAME). The
cases and their runs are given in the following table.

============================  ============  ===================================================================
Case                          Run           Test
============================  ============  ===================================================================
start_together                all others    both resets from the start state, together, and a read in the
                                            first hclk cycle after hresetn, which gets ERROR under rst_n
start_core_first              core_reset    rst_n alone from the start state, then hresetn alone, and a read
                                            in the first hclk cycle after hresetn, which is served
start_fabric_first            fabric_reset  hresetn alone from the start state, then rst_n alone, and a read
                                            in the first hclk cycle after rst_n
core_reset_in_row             core_reset    rst_n mid-row, inside a cycle with in_valid and in_ready high
core_reset_in_apply           core_reset    rst_n while rows are applied under dx_ready stalls
core_reset_in_drain           core_reset    rst_n a third of the way through a drain
core_reset_first_beat         core_reset    rst_n mid-row, and a row and its statistics offered from the
                                            first clk cycle after the release
core_reset_first_access       core_reset    a ROW_COLS read or write sampled at hclk edge 1, 2, 3 or 4 after
                                            rst_n, idle and in traffic, then ID reads back to back. A
                                            refused write must leave ROW_COLS at its reset value.
core_reset_then_drain         core_reset    rst_n in an open step, then DRAIN as early as the bridge takes it
core_reset_transfer_cycles    core_reset    rst_n in each clk cycle of a ROW_COLS write, from its address
                                            phase to one cycle after its response
core_reset_gamma_cut          core_reset    rst_n in each clk cycle of a GAMMA_DATA write. The cut column is
                                            written again, and every other column must keep its gamma.
core_reset_late_clock         core_reset    rst_n asserted with clk stopped, then 16 clk edges
fabric_reset_in_traffic       fabric_reset  hresetn five times in row traffic, each with an ID read in the
                                            first hclk cycle after it
fabric_reset_in_drain         fabric_reset  hresetn during a drain, configuration kept
fabric_reset_first_write      fabric_reset  GAMMA_IDX, ROW_COLS and DRAIN writes in the first hclk cycle
                                            after hresetn, each seen to take effect
fabric_reset_transfer_cycles  fabric_reset  hresetn at each hclk edge of a ROW_COLS and of a GAMMA_IDX
                                            write, dropped up to the request edge and written after it
fabric_reset_gamma_cut        fabric_reset  hresetn first low 1 to 4 hclk edges after the request edge of a
                                            GAMMA_DATA write, then an ID read or a GAMMA_IDX write in the
                                            first hclk cycle after it. The cut write and the access must
                                            both take effect.
both_reset_in_traffic         both_reset    both resets at random points of row traffic, twice
both_reset_in_drain           both_reset    both resets during a drain
both_reset_transfer_cycles    both_reset    hresetn at each hclk edge of a ROW_COLS write, with rst_n 0, 1
                                            or 2 clk cycles later in the same hclk cycle
============================  ============  ===================================================================

The start cases run from the random start states of make bench as well,
so each reset is tested at its minimum length from a random start, alone
and together.


-----------------
19. Release 1.0
-----------------

Release 1.0 is made from the closing run release-1, a ``make signoff`` from
an empty build folder, and its databases, GDS and views are the released
ones. The partition lnb_part is signed off in both modes. The top lnb_top
is not signed off. Its sign-off run passes timing, clocks, LVS, DRC and the
function checks, and fails on one pin over the slew limit, on two nets with
wires on M8 and on the IR check's model of the partitions' current. The
first two are fixed in the flow after the release, and the top routed again
with the fixes (run top-route-6) leaves only the IR check open.

After the release, flat timing was found to fail because the top brought
partition inputs slews of up to 737 ps that the partition's views neither
limited nor charged for. The views now carry an input slew budget of
100 ps (section 14, and the integration notes' timing views). In run
signoff-3, which built the views and the top again on the released
partition, flat timing passes (+9.0 ps setup at SS, +6.5 ps hold at FF),
and the top's sign-off fails on one pin at 330.2 ps against the 320 ps slew
limit, on three register clock pins over 60 ps at TT (92.2 ps at worst),
and on the IR check's model.

The closing run signoff-4, a ``make signoff`` from an empty build folder at
commit b965a62, has the partition's chains stitched by clock leaf and the
top's clock taps split by area. The partition passes sign-off and its
floorplan target (52.6%). The top has no pin over a slew limit and its
register clock pins are at most 44.8 ps at TT; its sign-off fails on hold
at the registers fed from input ports (-17.6 ps at SS), because the flow
read the SDC before the parasitics and so took another reference register
for the port budgets than sign-off, and on the IR check's model. The flow
now reads the parasitics first (not yet run). Release 1.0 stays as
declared.

The closing run signoff-5, a ``make signoff`` from an empty build folder
whose top stages ran on the flow of commit 5a59153, reads the SDC on
estimated wires after the tree (read right after the estimate, the clock
nets had been timed without it, and the tree's repair took a reference
register 190 ps early) and keeps the repeaters that placement planned. Its
top passes every timing item (setup +4.2 ps at SS, hold +9.7 ps at FF)
and flat timing passes. Its sign-off fails on one short that the detailed
router left at the east edge of a partition, where the partition's M6
supply straps end 0.54 um inside its edge, and on a pending row that no
longer covered a miss; the IR check stays open on its model.

Run signoff-6 built the top again from its global route at commit 39abf5e,
with each partition's edge band obstructed for the top's router (section
12) and a fix stage after the ECO that takes a setup path's detour through
a buffer out of the netlist and routes again only the nets that changed.
Its sign-off reads SIGNOFF OPEN with 26 checks passing: routing, lvs and
drc pass, setup is +1.3 ps at SS and hold +8.0 ps at FF; one pin is
0.23 ps over its slew limit and the IR check stays open on its model, both
on pending rows. Flat timing failed by 4.4 ps at three scan heads inside a
partition, reached from the top's scan_in ports; the flat session had
taken another reference register for the port budgets than sign-off,
clocked 11.4 ps later. The flat check now takes sign-off's register (run
checks-3), and passes on the same layouts.

Run signoff-7 built the top's fix stage again on signoff-6's ECO result at
commit 51acd0c. The stage mends the timer's slew violators by sizing their
drivers before it repairs, and judges each round on its own extraction.
The pin over its slew limit is mended and every electrical item passes;
setup stays +1.3 ps at SS and hold +8.0 ps at FF, and flat timing passes
(+5.3 ps setup at SS, +6.1 ps hold at FF). The IR check stays open on its
model.

The closing run signoff-9, a ``make signoff`` from an empty build folder at
commit 794bfab, rebuilt both levels byte for byte as signoff-7's layout
(but for time stamps and the storage order of the partition's database).
The partition passes sign-off and the top reads SIGNOFF OPEN with only the
IR check open on its model. Every own check passes, the clock slew check
with the fix of its loader (commit 396f0fb) on the run's outputs, and the
drop at the top's own cells is 0.46% of VDD.

The closing run signoff-10, a ``make signoff`` from an empty build folder
at commit 2a4de55, rebuilt both levels byte for byte as signoff-9's (but
for time stamps), with the same sign-off verdicts, and every own check,
clock slew and the drop at the top's own cells included, passed inside the
run.

The closing run signoff-11, a ``make signoff`` from an empty build folder
at commit e247422, is the first with the top's centre feed of each
partition column (section 12). The partition is byte for byte signoff-10's.
Both levels read SIGNOFF PASS: the top's IR check reads 0.84% of VDD and
0.80% of VSS, setup +5.2 ps at SS and hold +8.9 ps at FF. The project's
flat timing check fails in the run, with -2.9 ps of setup at SS on one
path from u_dist.col_valid to g_part[3]'s col_valid_q; the other own
checks pass. The top's sign-off read that path at +7.3 ps. The cause is the
partition's timing view: write_timing_model sets the SDC's derates aside
while it times the block, so each input's setup and hold figure held
nominal delays (col_valid: -84.8 ps of setup where the derated paths give
-63.3 ps). The partition's views now time those figures again with the
derates, as tables over the input slew up to the 100 ps budget (the
integration notes, section 3). Rerun on signoff-11's routed top with these
views, sign-off's timing reads -6.0 ps on the same path and nothing else
failing, so the top's repair now sees what flat timing finds.

