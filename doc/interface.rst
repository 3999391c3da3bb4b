.. ============================================================================
.. interface.rst : Harpalyke-LNB ports, registers and protocols
.. ============================================================================

=========================
Harpalyke-LNB interface
=========================

--------------
1. Connections
--------------

The unit takes rows on a 384-bit input stream and their statistics on a
64-bit stream, returns the input gradient on a 128-bit stream and drains the
gamma and beta gradient partials on a 64-bit stream. These four streams run
on the core clock clk. Configuration, commands and status are reached
through an AHB-Lite slave on the fabric clock hclk, which is asynchronous to
clk. Every register sits in the clk domain behind a bridge. The arithmetic,
latencies and reset lengths referred to below are given in Harpalyke-LNB
specification.

-------------
2. Top ports
-------------

The ports of lnb_top are listed in the following table. P is NUM_PARTS.

==================  ===  =======  =======  ===============================================================
Port                Dir  Width    Clock    Description
==================  ===  =======  =======  ===============================================================
clk                 in   1                 core clock
rst_n               in   1        async    core reset, active low
hclk                in   1                 AHB-Lite fabric clock
hresetn             in   1        hclk     fabric reset, active low
in_valid            in   1        clk      row stream valid
in_ready            out  1        clk      row stream ready
in_data             in   384      clk      dy, x and s of eight columns
stat_valid          in   1        clk      statistics valid
stat_ready          out  1        clk      statistics ready
stat_data           in   64       clk      mean and rstd of one row
dx_valid            out  1        clk      gradient stream valid
dx_ready            in   1        clk      gradient stream ready
dx_data             out  128      clk      dx + s of eight columns
drain_valid         out  1        clk      drain stream valid
drain_ready         in   1        clk      drain stream ready
drain_data          out  64       clk      dgamma and dbeta of one column
drain_last          out  1        clk      high with the last column of a drain
ahb_hsel            in   1        hclk     slave select
ahb_haddr           in   12       hclk     byte address in the unit's 4 KB region
ahb_htrans          in   2        hclk     transfer type
ahb_hwrite          in   1        hclk     write
ahb_hsize           in   3        hclk     transfer size, only 3'b010 accepted
ahb_hburst          in   3        hclk     ignored
ahb_hprot           in   4        hclk     ignored
ahb_hwdata          in   32       hclk     write data
ahb_hready          in   1        hclk     previous transfer complete
ahb_hreadyout       out  1        hclk     transfer done
ahb_hrdata          out  32       hclk     read data
ahb_hresp           out  1        hclk     0 OKAY, 1 ERROR
test_mode           in   1        static   1 in scan shift, holds both resets inactive
scan_en             in   1        static   scan shift enable and clock gate test enable
scan_in             in   4P + 3   both     scan chain inputs
scan_out            out  4P + 3   both     scan chain outputs
==================  ===  =======  =======  ===============================================================

Scan bits [4p+3:4p] belong to partition p, bits [4P] and [4P+1] to the two
clk chains of the top and bit [4P+2] to its hclk chain. At P = 6 there are 27
chains, with bits 24 and 25 on the top's clk chains and bit 26 on its hclk
chain.

Every output other than scan_out comes from a flop. In addition in_ready,
stat_ready, dx_valid and drain_valid are gated with rst_n, so they fall as
soon as rst_n is asserted. dx_ready and drain_ready drive the load enables of
their output registers. A new beat can therefore be loaded in the cycle the
previous one is taken.

------------
3. Streams
------------

3.1 Handshake
=============

A beat transfers at a rising clk edge where valid and ready are both high.
Valid must not depend on ready. Once a source raises valid it holds valid and
its data until the beat transfers. The unit keeps this rule on dx and drain,
except that rst_n clears dx_valid and drain_valid at once. Ready may rise and
fall at any cycle.

3.2 Data layout
===============

The fields of each stream are placed as the following table shows. Column
8k + i of a row travels in beat k of the row, in lane i.

==========  ==========  ===============================================================
Stream      Bits        Content
==========  ==========  ===============================================================
in_data     [127:0]     dy, BF16, lane i at [16i+15:16i]
in_data     [255:128]   x, BF16, lane i at [128+16i+15:128+16i]
in_data     [383:256]   s, BF16, lane i at [256+16i+15:256+16i]
stat_data   [31:0]      mean, FP32
stat_data   [63:32]     rstd, FP32
dx_data     [127:0]     dx + s, BF16, lane i at [16i+15:16i]
drain_data  [31:0]      dgamma of one column, FP32
drain_data  [63:32]     dbeta of the same column, FP32
==========  ==========  ===============================================================

3.3 Framing and order
=====================

Rows have no end marker. A row is N / 8 beats long, where N is the ROW_COLS
value of the step, and the dx stream returns N / 8 beats per row in the same
row and column order. Statistics come as one beat per row, in row order, and
pair with rows in that order. They can be sent ahead of their rows, also
during a drain or before ROW_COLS is written, as long as stat_ready is high.
The statistics FIFO holds four rows. A row's first column issues only when
its statistics are held, so a row whose statistics are late stalls in the
input skid and in_ready falls when the skid is full.

The drain returns N beats, one column each, in column order from 0 to N - 1,
with drain_last high on column N - 1. N is latched when the drain starts.
While drain_ready is high, the drain returns one column per cycle.

3.4 Ready timing
================

in_ready and stat_ready come from flops and are decided one cycle ahead. A
beat is captured in a pin register in the cycle it transfers and is handled
one cycle later. While a ready is high, the beat that could transfer in that
cycle is counted as taken, whether or not it is offered.

The input skid holds three beats at P = 6 and 8 and four at P = 7. in_ready
is high in a cycle only if, in the cycle before, READY was high, no write
to ROW_COLS, GAMMA_IDX or GAMMA_DATA was holding it low (section 4.4), the
drain rules of
section 5 allowed it, and the skid had room for the beat in the pin
register, the beat that could transfer in that cycle and one more. At P = 6
and 7 the slots empty the skid at P columns a cycle, so in a long row
in_ready is high in about P of every 8 cycles.

The statistics FIFO holds four rows. A row is held from the cycle after its
statistics beat transfers until its first slot issues. stat_ready is low
after each cycle in which it was high while three rows were held, and stays
low while four are held. If no beat transferred in that cycle, stat_ready is
high again one cycle later, so a source that pauses with three rows held
sees a one-cycle gap.

------------------------------
4. AHB-Lite and registers
------------------------------

4.1 Transfers
=============

A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are high at
an hclk edge. IDLE and BUSY transfers, and cycles without ahb_hsel, get a
zero-wait OKAY. Burst beats run as single transfers at their own addresses.

Each transfer taken is one four-phase handshake with the clk domain.
ahb_hreadyout is low from the first data-phase cycle until the response. The
number of wait states depends on the phase of the two clocks and is not
fixed. An ERROR takes the usual two cycles, with ahb_hresp high in the last
wait cycle and in the cycle where ahb_hreadyout rises. ahb_hrdata is valid
only in the last cycle of an OKAY read.

The hclk side captures address and control at the end of the address phase
and ahb_hwdata at the end of the first data-phase cycle. It raises the
request one hclk cycle later, qualified by hresetn at that edge. A new
request waits until the acknowledge of the previous one has fallen.

4.2 Register map
================

The registers are 32 bits wide and are reached by word accesses only. They
are listed in the following table, and bits not named read as zero.

======  ==========  ======  ==============  ===================================================
Offset  Name        Access  Reset           Fields
======  ==========  ======  ==============  ===================================================
0x00    ID          RO      0x4C4E4200 + P  [31:4] 0x4C4E420, [3:0] NUM_PARTS
0x04    CMD         WO                      [0] DRAIN, 1 requests a drain
0x08    STATUS      RO      0x0             [0] STEP_OPEN, [1] DRAIN_PENDING, [2] DRAINING,
                                            [3] READY
0x0C    ROW_COLS    RW      512 * P         [12:0] row length N
0x10    GAMMA_IDX   RW      0x0             [11:0] column of the next GAMMA_DATA write
0x14    GAMMA_DATA  WO                      [15:0] BF16 gamma of column GAMMA_IDX
0x18    ROW_COUNT   RO      0x0             [31:0] rows completed since core reset, wraps
======  ==========  ======  ==============  ===================================================

The status and count fields have the meanings given in the following table.

=============  ======================================================================
Field          Meaning
=============  ======================================================================
STEP_OPEN      from the cycle the first beat of a step is accepted until its
               drain_last is accepted
DRAIN_PENDING  from a DRAIN write until the drain starts
DRAINING       from the start of the drain until drain_last is accepted
READY          the clear pass is done in every partition, invN is ready for the
               current ROW_COLS and no gamma write is in progress
ROW_COUNT      incremented one cycle after the last dx beat of a row is
               accepted
=============  ======================================================================

STATUS reads 0x0 just after core reset, and READY rises once the clear pass
and invN are done. A GAMMA_DATA write stores gamma of global column
GAMMA_IDX, which is local column GAMMA_IDX / P of partition GAMMA_IDX mod P.
GAMMA_IDX then increments, wrapping from 512 * P - 1 to 0, so that gamma can
be loaded by one GAMMA_IDX write and N GAMMA_DATA writes.

4.3 Responses
=============

Each access gets the response in the following table. The first matching
row applies, and an access that gets ERROR changes nothing.

===============================================================  ========  =================================
Access                                                           Response  Effect
===============================================================  ========  =================================
any access while rst_n is asserted                               ERROR     none
haddr[1:0] not zero, or hsize not 3'b010                         ERROR     none
offset 0x1C or above                                             ERROR     none
write to ID, STATUS or ROW_COUNT                                 ERROR     none
write to ROW_COLS, GAMMA_IDX or GAMMA_DATA while a step is open  ERROR     none
write to ROW_COLS of a length that is not legal                  ERROR     none
write to GAMMA_IDX of 512 * P or more                            ERROR     none
read of CMD or GAMMA_DATA                                        OKAY      data 0
write to CMD with bit 0 set while a drain is pending or running  OKAY      none
write to CMD with bit 0 set otherwise                            OKAY      DRAIN_PENDING set
write to CMD with bit 0 clear                                    OKAY      none
write to ROW_COLS                                                OKAY      N stored, invN recomputed
write to GAMMA_IDX                                               OKAY      index stored
write to GAMMA_DATA                                              OKAY      gamma stored, index advanced
any other read                                                   OKAY      register value
===============================================================  ========  =================================

The legal row lengths are given in Harpalyke-LNB specification, section 4.
Range checks apply to the whole written word. Bits [31:1] of CMD and
[31:16] of GAMMA_DATA are ignored.

4.4 Writes in the core
======================

Each access reaches the registers in one clk cycle, called R here, which
the clock crossing places a variable number of cycles after the address
phase. R begins at the third clk edge after the request edge (section 4.1).
A read returns the value of R + 1. The answer begins at the third hclk
edge after the end of R + 2, or of R + 24 for a GAMMA_DATA write:
ahb_hreadyout rises there, or for an ERROR ahb_hresp, with ahb_hreadyout
one edge later. Each synchronizer can add one edge. The access is checked
in R + 1 and a write takes effect in R + 2. The response leaves the clk
domain in R + 2, except for a GAMMA_DATA write that does not fail, so a
master that has seen the OKAY of a write sees its effect in every later
access.

A write to ROW_COLS, GAMMA_IDX or GAMMA_DATA gets ERROR when a step is open
in R, and a step counts as open from the cycle its first beat is accepted.
With no step open, it holds in_ready low from
R + 1 to R + 3, or to R + 2 if its value makes it fail. A ROW_COLS write then
keeps READY and in_ready low until invN is ready, so in_ready is low from
R + 1 to R + 31. A GAMMA_DATA write is answered when its read-modify-write is
done, in R + 24, and in_ready is low from R + 1 to R + 24. A DRAIN write
makes the drain pending from R + 2, as section 5 describes. A write refused
because a step is open, a read and a CMD write do not hold in_ready.

----------------------
5. Steps and drain
----------------------

A step opens when a beat is accepted on the input stream while no step is
open, and closes when its drain_last is accepted. Within a step every row
has the same length, and gamma cannot change.

A DRAIN write sets DRAIN_PENDING, and the drain is pending from cycle D
(R + 2 of section 4.4). The input stream then stops at the next row boundary:

1. If no row is partly accepted before D, in_ready is low from D + 1. A beat
   accepted in D itself is the first beat of a row that belongs to the step
   being drained. in_ready is then low in D + 1 only, and the row is
   accepted to its last beat.
2. If a row is partly accepted, in_ready behaves as usual until the row's
   last beat could transfer. in_ready is low after every cycle in which it
   was high and the next beat was the row's last. If that beat transferred,
   in_ready stays low. If it was not offered, in_ready is low for one cycle
   and then high again.
3. in_ready stays low until drain_last is accepted, and rises no earlier than
   the second cycle after that.

The drain starts, and DRAINING is set, only when all of the following hold:

1. A DRAIN is pending and no row is partly accepted.
2. Every accepted beat has issued to the partitions.
3. Every partition is idle, with its clear pass done and no column or
   read-add-write in flight.
4. The last dx beat of every accepted row has been accepted and counted in
   ROW_COUNT, so the drain starts no earlier than the second cycle after the
   step's last dx beat.

At the ports these conditions are seen as follows. DRAINING is set, and
drain_valid rises, no earlier than the second cycle after the step's last dx
beat is accepted. ROW_COUNT then counts every row of the step, and the
drained partials contain every accepted beat.

Each partial is written to zero as it is read. The clear pass and the drain
write each partial to +0 (0x00000000). A drain with no row since the
previous drain, or since core reset, returns N beats of zeros.

---------
6. Resets
---------

Each reset acts on the ports as the following table shows. A port that is in
reset accepts no transfer. The minimum lengths and the reset pipeline are
given in Harpalyke-LNB specification, section 9. The partitions leave reset
one cycle after the top's logic, and READY waits for their clear pass.

========================  =========================  ====================================  ====================
Port                      While rst_n is asserted    After rst_n is released               While hresetn is
                                                                                           asserted
========================  =========================  ====================================  ====================
in_ready                  low at once                low until READY                       unchanged
stat_ready                low at once                low until the fourth clk edge after   unchanged
                                                     the release (the fifth where the
                                                     release falls close to a clk edge),
                                                     then as section 3.4
dx_valid                  low at once, rows lost     low until the first row accepted      unchanged
                                                     after the reset returns its first
                                                     beat
drain_valid               low at once, drain lost    low until a drain requested after     unchanged
                                                     the reset starts
dx_ready, drain_ready     ignored                    used                                  used
ahb_hreadyout, ahb_hresp  ERROR to every access      ERROR for up to four hclk edges,      high, OKAY, no
                                                     then as section 4.3                   transfer taken
Registers (section 4.2)   reset values               reset values until written            kept
========================  =========================  ====================================  ====================

The ERROR window counts the hclk edges that sample the address phase, and
in a zero-delay simulation it ends one edge earlier.

After hresetn is released, a transfer in the first hclk cycle is taken. It
waits only while a handshake from before the reset is still open, until that
handshake's acknowledge has risen and fallen, and is then served.
drain_last, dx_data and drain_data have no meaning while their valid is
low.

-----------------------
7. Requests that meet
-----------------------

This section gives the outcome wherever two requests can meet on one
register, memory or port, or states that their order is free.

7.1 Registers and steps
=======================

The cases on registers, steps and the drain are listed in the following
table.

========================================================  ===========================================================
Requests                                                  Outcome
========================================================  ===========================================================
ROW_COLS or gamma write while a step is open              ERROR, no change
ROW_COLS write in R, first beat accepted in R or before   the beat wins, the step opens, the write gets ERROR and
                                                          the row uses the old N
ROW_COLS write in R, no beat accepted by R                the write takes effect, in_ready is low from R + 1 to
                                                          R + 31, and the row uses the new N
ROW_COLS written twice with no step open                  OKAY for both, READY reads 1 only once invN is ready for
                                                          the last value, and the next step uses that value
ROW_COLS write during a drain with no step open           OKAY, and the drain still returns N beats of the length
                                                          it started with
GAMMA_DATA writes to lanes of one gamma word              OKAY for each, and every lane keeps the value written to
                                                          it, as the next step's results show
DRAIN mid-row                                             pending, the row belongs to the step being drained and
                                                          in_ready stays up to its last beat, dipping for one
                                                          cycle while that beat is not offered (section 5)
DRAIN with beats in the skid and dx_ready low             DRAIN_PENDING stays set at least until the step's last dx
                                                          beat is accepted, and no accepted row is lost (section 5)
DRAIN pending from D, first beat of a row accepted in D   the beat wins, in_ready is low in D + 1 only, the row
                                                          completes in the step and the drain follows it
DRAIN while a drain is pending or running                 OKAY, no effect, no second drain is queued
DRAIN during the clear pass after core reset              pending, and the drain returns N beats of zeros
DRAIN with no row since the last drain or reset           N beats of zeros
Statistics before ROW_COLS is written or during a drain   accepted, and the row's results use the N of the step
                                                          that the row belongs to
A row's statistics and its first beat                     order free, they pair by row order
ROW_COLS, GAMMA_IDX and GAMMA_DATA writes, no step open   order free, and every access after a write's OKAY sees
                                                          its effect
========================================================  ===========================================================

7.2 AHB-Lite and resets
=======================

The cases on the AHB-Lite slave and the two resets are listed in the
following table.

========================================================  ===========================================================
Requests                                                  Outcome
========================================================  ===========================================================
Back-to-back transfers                                    one handshake at a time, completed in order, with the next
                                                          transfer's address phase extended by ahb_hreadyout low
Read after a write to the same register                   returns the written value
STATUS read after a DRAIN write                           DRAIN_PENDING or DRAINING set, or both clear once that
                                                          drain's drain_last has been accepted
Access while rst_n is asserted                            ERROR
Access in the first hclk cycles after rst_n               ERROR for up to four hclk edges after rst_n is released
                                                          (section 6), then served
Access while hresetn is asserted                          not taken, zero-wait OKAY
Access in the first hclk cycle after hresetn              taken and served
hresetn low at a write's request edge (section 4.1)       the write is dropped and the register keeps its value
hresetn first low after the request edge of an access     the access completes on the clk side with the captured
                                                          address and data, so a write takes effect, and the
                                                          master gets no response
rst_n during a handshake                                  ERROR unless the acknowledge has already returned, and
                                                          afterwards every register holds its reset value
GAMMA_DATA write cut by rst_n                             the addressed column holds either its old or its new
                                                          gamma, and every other column keeps its value
========================================================  ===========================================================

7.3 Memories
============

The memories of a partition have more than one user, and the following table
states why their requests never collide.

====================  =====================================  ============================================================
Memory                Users                                  Outcome
====================  =====================================  ============================================================
Row buffer            input pass writes, apply reads         a read takes the port, and a write waits at most two cycles
                                                             for a cycle without a read of its macro. Row r + 2 writes
                                                             word w only after row r has read it (hazard rule of
                                                             Harpalyke-LNB specification, section 6.2).
Gamma                 input pass reads, gamma writes         writes only with no step open and READY low, while no
                                                             column issues
Partials, read port   read-add-write, drain                  the drain starts only when every partition is idle and the
                                                             input pass is held off, and the two never overlap
Partials, write port  read-add-write, clear pass,            the clear pass runs only after core reset while READY is
                      zero-on-drain                          low and the drain waits for it. The drain runs only while
                                                             no column issues.
Partial entry         read and write-back of one column      the same entry is read again at least one row later, after
                                                             its write-back, so no bypass is needed
====================  =====================================  ============================================================

--------------------
8. Partition ports
--------------------

Every input and output of lnb_part is registered inside the partition, and
no ready signal enters it. Its ports are listed in the following table.

==========  ===  =====  ======================================================================
Port        Dir  Width  Description
==========  ===  =====  ======================================================================
clk         in   1      core clock
rst_n       in   1      synchronous reset from the top, active low
col_valid   in   1      a slot is issued this cycle, broadcast to every partition
col_hole    in   1      this partition has no column in the slot (last slot of a row only)
col_first   in   1      first slot of a row, with col_valid
col_last    in   1      last slot of a row, with col_valid
col_data    in   48     dy [15:0], x [31:16], s [47:32] of this partition's column
row_mean    in   32     the row's mean, valid with col_first
row_rstd    in   32     the row's rstd, valid with col_first
gam_we      in   1      write gamma of local column gam_addr, this partition only
gam_addr    in   9      local column 0 to 511
gam_wdata   in   16     BF16 gamma
cst_valid   in   1      high for three cycles carrying A, B, C of the next row to apply
cst_data    in   32     A, then B, then C
app_stall   in   1      stop popping the output FIFO
drn_valid   in   1      drain read of local column drn_addr
drn_addr    in   9      local column
scan_en     in   1      scan shift enable
scan_in     in   4      scan chain inputs
sum_valid   out  1      high for two cycles carrying S1_p, then S2_p
sum_data    out  32     row sum
dx_valid    out  1      one apply slot leaves the output FIFO, hole slots included
dx_data     out  16     BF16 result of this partition's column in that slot
app_rd      out  1      one pulse for each row buffer word the apply has read
drn_rvalid  out  1      high for two cycles carrying dgamma, then dbeta
drn_rdata   out  32     partial
idle        out  1      no clear pass, no column in the input pipeline, no read-add-write
scan_out    out  4      scan chain outputs, tied low in RTL and stitched in the flow
==========  ===  =====  ======================================================================

The partition ports follow these rules:

1. The apply reads words 0 to ceil(S / 2) - 1 of a row in order, where S is
   the number of slots of the row. It reads a full word at most every two
   cycles and a row's closing half word in one, and pulses app_rd once per
   word, alike in all partitions.
2. The output FIFO holds at least 16 entries and every result in flight. The
   apply issues a word only while the FIFO has room for everything in
   flight. dx_valid is high while the FIFO is not empty and the registered
   app_stall is low.
3. drn_valid comes at most once every two cycles per partition. drn_rvalid
   follows after a fixed latency that is equal in every partition, and the
   entry is written to zero after it is read.
4. idle is low from reset until the clear pass is done.
5. gam_we comes only while no step is open and at least 8 cycles apart. The
   partition writes lane gam_addr mod 4 of word gam_addr / 4 by
   read-modify-write.
6. Sum latency and round trip are bounded as given in Harpalyke-LNB
   specification, section 6.1, and the constants arrive in row order.
7. rst_n is registered like every other input, so the partition leaves
   reset one cycle after its rst_n input rises.
