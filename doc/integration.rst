.. ============================================================================
.. integration.rst : views, clocks, pins and power for chip integration
.. ============================================================================

==================================
Harpalyke-LNB integration notes
==================================

-----------
1. Design
-----------

Harpalyke-LNB is the fused residual-add and LayerNorm backward unit of one
compute cluster, built on ASAP7 for a core clock of 1.06 GHz. It is
hardened in two levels. The partition lnb_part is placed six times in the
top lnb_top (NUM_PARTS = 6), so rows of 512 to 3,072 columns are accepted,
and the unit carries 42 SRAM macros inside its partitions. The arithmetic and
floorplan are given in Harpalyke-LNB specification, and the ports and
registers in Harpalyke-LNB interface.

The outlines are final since the RTL freeze (Harpalyke-LNB specification,
section 17). The unit's outline is given in the following table.

=========================  =====================
Item                       Size
=========================  =====================
Die of lnb_top             592.92 x 296.46 um
Partition lnb_part         181.548 x 118.800 um
Partitions                 two rows of three, R0
=========================  =====================

-------------------
2. Hand-off views
-------------------

The views of both levels are collected by ``make handoff`` into one folder,
build/handoff/. From a clean checkout the target builds both levels first.
The folder holds the files in the following table, and none of them is
committed.

==========================================  ============================================
File                                        Content
==========================================  ============================================
lnb_top.gds, lnb_part.gds                   layout, SRAM macros as empty cells
lnb_top.lef, lnb_part.lef                   LEF abstract with pins and supply pins
lnb_top_ss.lib, _tt.lib, _ff.lib            timing view of the top at each corner
lnb_part_ss.lib, _tt.lib, _ff.lib           timing view of the partition at each corner
lnb_top.v                                   routed netlist of the top, fill and taps included
lnb_part.v                                  routed netlist of the partition, without fill,
                                            taps and decap
lnb_top.spef                                parasitics of the top, partitions excluded
lnb_part_ss.spef, _tt.spef, _ff.spef        parasitics of the partition
constraints/                                SDC of both levels by mode (section 4)
cell_list.py                                approved cell list script
lnb_top_cells.txt, lnb_part_cells.txt       the script's report on each routed level
lnb_top_views_check.txt                     the top's timing views read back (section 3)
lnb_part_views_check.txt                    the partition's timing views read back
manifest.txt                                commit, tree state, runs and sha256 sums
==========================================  ============================================

The manifest names the git commit of the build, states whether the working
tree differed from it and lists the changed files. It names the runs of the
run table whose source is that commit, or the runs given as HANDOFF_RUNS, and
gives the sha256 of every file in the form that ``sha256sum -c`` reads. The
folder is written aside and replaced whole, so a failed run leaves the
previous hand-off as it was.

The top's abstract and timing views are written by ``make top-views`` into
build/lnb_top/abstract/, the partition's by ``make part-abstract`` into
build/lnb_part/abstract/. When HANDOFF_BUILD names a copy of the build
folder with the same layout, ``make top-views`` and ``make handoff`` read
that copy instead, so the views can be written while a level is being
rebuilt.

The kit has one set of extraction rules, so the three partition SPEF corners
hold the same values and the top's single SPEF serves every corner.

-----------------
3. Timing views
-----------------

Each level's Liberty is written by write_timing_model from the routed and
extracted database, at the corners in the following table.

======  ======  ===========  ===============================
Corner  Supply  Temperature  Used for
======  ======  ===========  ===============================
SS      0.63 V  100 C        setup, and hold with FF
TT      0.70 V  25 C         clock slew
FF      0.77 V  0 C          hold
======  ======  ===========  ===============================

Every corner is written in an OpenROAD session of its own. With several
corners loaded, every view would take the slow clock-to-output and the fast
view would hide hold misses.

The views are written from the flow's constraint set, at the functional
periods with scan_en and test_mode free, so they hold the arcs of the
functional ports and of the test ports alike. The top's views take
constraints/lnb_top_views.sdc, which reads the common file of the top
without its driving cells, and the partition's take its functional file in
the same way. The chip's own cells drive the ports, and write_timing_model
would count the clock port's driving cell into every arc. A view holds no
mode of its own. The same arcs serve func and shift, and the chip's
constraints set the periods and hold scan_en and test_mode.

write_timing_model gives each input one setup and one hold figure, timed
at the slew that the session sets at the inputs, and it sets the SDC's
derates aside while it times them: the data path is not made 5% slower nor
the register's clock 5% faster for setup, nor the other way round for hold.
The chip's derates cannot add this back, because they scale delays and not
check figures. The clock-to-output and combinational arcs are delays and
take the chip's derates like any cell's, on top of what they already hold.

The clock-to-output arcs hold about the late derate. In run signoff-14 the
partition's fast view gave dx_data[9] 228.8 ps after clk, where the path
from the partition's clk pin to that output took 214.3 ps without derates
and 203.6 ps with the early derate of 0.95. Read through the view, with the
top's early derate, that path launches 13.8 ps later than in flat timing,
which makes hold after a partition's output look that much easier: the top
read +12.3 ps of hold at u_gather.slot_data_q[25] where flat timing read
-1.4 ps. The top's last stage times hold with the partitions' arcs derated
early by 0.89 in place of 0.95, which gave the flat figures within 0.1 ps
on that path and its two neighbours, and repairs hold to 5 ps under it
(flow/lnb_top/hold.tcl). The top's own views come from the same command and
were not measured this way: a chip that times hold after lnb_top's outputs
through them should allow for the same effect, about 6% of the arc.

The partition's views are written for an input slew budget of 100 ps: every
input pin other than clk carries max_transition 100 ps, so that the top's
repair and sign-off hold each partition input to that slew. Without the
limit the top of run top-route-6 left 51 partition inputs above 320 ps, up
to 737 ps, which the views did not see; flat timing did, with -122.1 ps of
setup in release-1. Below the budget, each setup and hold figure is timed
again in the same session with the derates in place, at input slews of 0,
25, 50, 75 and 100 ps, and written as a table over the slew at the pin
(constrained_pin_transition), so that the top reads it at the slew that it
brings. The step fails where a figure with derates comes out below the
model's own, where an input with a check has no timed path, or where the
file is not laid out as it reads it (flow/common/view_checks.tcl).

The single figures read the top of run signoff-11 wrongly both ways. At
col_valid they said -84.8 ps of setup at SS where the derated paths give
-63.3 ps at the 100 ps budget, and the top read the path from u_dist.col_valid to
partition 3's col_valid_q at +7.3 ps where flat timing failed by 2.9 ps.
Timed with the derates but at the budget alone, 15 inputs read up to
-17.8 ps at the same top, all passing in flat timing. With the tables, the
top's sign-off timing on that database reads -6.0 ps on the col_valid path
and nothing else failing, with hold unchanged (17.9 ps at SS, 8.9 ps at FF).
These figures come from sign-off's SS and FF timing sessions rerun on run
signoff-11's routed top with the new views in place of the old.

The top's own views get the same step (flow/lnb_top/abstract.tcl), clock
by clock: clk and hclk are each timed in a pass of their own, with the
inputs launched on that clock and the paths to the other clock's registers
left out, and each arc takes its figures from the pass of its related
clock. constraints/lnb_top_views.sdc sets no input slew, so the model times
both setup and hold at a sharp edge, and the step compares its figures at
0 ps with the model's. It also fails where a figure with derates comes out
more than a tenth of the period above the model's, or where an arc's
related pin is not one of the clocks that it times. rst_n keeps the model's
single setup figure: its paths end under a set_max_delay (section 6), which
the period does not bound. The views' SDC skips the common file's input
delays as well as its driving cell, since write_timing_model sets every
port delay aside (the model's arcs come out the same with the delays and
without them) and the step sets delays of its own on both clocks, which the
common file's delays with a reference pin would not allow.

Written from the top of run signoff-12 (the database that passed the top's
sign-off), the step changed 2,138 figures in each corner, the largest by
67.8 ps at SS, 53.0 ps at TT and 45.1 ps at FF at the sharp edge. Before
this step the top's views held the single nominal figures, which read each
input's setup up to that much too easy.

The top's views hold the arcs in the following table.

======================  ===================================================
Arc                     Ports
======================  ===================================================
setup and hold          every input against clk or hclk, test enables
                        against both
clock-to-output         every output against clk or hclk
combinational           rst_n to in_ready, stat_ready, dx_valid and
                        drain_valid
setup only              rst_n, whose hold is not checked
clock tree path         clk and hclk, minimum and maximum insertion delay
======================  ===================================================

ahb_hburst, ahb_hprot and ahb_htrans[0] are not read by the design and have
no arc. VDD and VSS appear in the views as pins without arcs.

The clock-to-output arcs include the insertion delay of each clock. The chip
must time the views with propagated clocks, because with ideal clocks
OpenSTA takes the clock tree path off every clock-to-output arc.

``make handoff`` reads every view of both levels into OpenSTA, with a
wrapper netlist that connects only the clocks. It fails unless the three
corners have the same arcs and the clock-to-output of every output falls
from SS to TT to FF. The arc counts and the worst clock-to-output of each
clock are written to the check files of section 2, and ``make
top-views-check`` runs the same check on the top's views alone.

--------------------------
4. Constraints and modes
--------------------------

The SDC files of each level and mode are listed in the following table.
Each mode file sets the periods and the case analysis and then reads the
level's common file, by the path constraints/NAME, so the files are read
with the hand-off folder as working folder.

========  =====  ============================  ==========================
Level     Mode   File                          Reads
========  =====  ============================  ==========================
lnb_top   func   lnb_top_func.sdc              lnb_top.sdc
lnb_top   shift  lnb_top_shift.sdc             lnb_top.sdc
lnb_part  func   lnb_part_func.sdc             lnb_part_ports.sdc
lnb_part  shift  lnb_part_shift.sdc            lnb_part_ports.sdc
========  =====  ============================  ==========================

The common files source /opt/signoff/sdc.tcl, the port-budget helper of the
project's sign-off installation, and take the clock reference of every port
budget from its procedure at_mean_arrival. Once the clock tree is built
(clock_tree_built set to 1 before the SDC is read), it returns ``-clock
NAME -reference_pin PIN`` for the register clock pin nearest the mean clock
arrival, so that each budget counts from the point where the registers are
clocked. Before the tree it returns ``-clock NAME``.

An integrator without that installation must replace the source line with
a definition of at_mean_arrival. The procedure takes a clock name and
returns the clock options of set_input_delay and set_output_delay. With
ideal clocks ``proc at_mean_arrival {clock} {list -clock $clock}`` gives the
budgets of section 6. With propagated clocks it must also name a register
clock pin of that clock near the mean insertion delay (``-reference_pin
PIN``), or every budget counts from the clock port instead of the
registers.

--------------------
5. Clocks and resets
--------------------

The clocks and resets that the chip must provide are listed in the
following table. The minimum reset lengths come from Harpalyke-LNB
specification, section 9.

=========  ==========================================  ==========================
Port       Function                                    Requirement
=========  ==========================================  ==========================
clk        core clock                                  943 ps in func, 10 ns in
                                                       shift
hclk       AHB-Lite fabric clock, asynchronous to clk  2.5 ns in func, 10 ns in
                                                       shift
rst_n      core reset, active low, asserted at any     at least 16 clk and 4 hclk
           time, released through a synchronizer       cycles long
hresetn    fabric reset, active low, synchronous to    at least 4 hclk cycles
           hclk                                        long, released on an hclk
                                                       edge
test_mode  holds both resets inactive inside           0 in func, 1 in shift
scan_en    scan shift and clock gate test enable       0 in func, 1 in shift
=========  ==========================================  ==========================

Clock uncertainty is 30 ps for setup and 8 ps for hold on clk, and 75 ps and
8 ps on hclk. Setup is timed at SS and hold at SS and FF. Either reset can
be asserted alone, and the other domain keeps running.

Both clocks enter on the west edge. Their pin positions are not repeated in
this document. They are set only by the pin-order constraint
(constraints/lnb_top_pins.tcl), and the chip takes them from the LEF
abstract lnb_top.lef, which carries that placement. The clk pin can move
with a change of the top's clock distribution, which brings it to the south
end of the west edge beside rst_n.

-------------------
6. Port budgets
-------------------

The external delays of the ports are given in the following table. The SDC
drives each input with a BUFx2_ASAP7_75t_R, and each output drives 5 fF.
No multicycle path is used.

=======================================  =====  ===============  ===============
Ports                                    Clock  Input delay      Output delay
=======================================  =====  ===============  ===============
in, stat, dx_ready, drain_ready          clk    425 ps
in_ready, stat_ready, dx, drain          clk                     380 ps
ahb_*, hresetn                           hclk   1,250 ps         1,250 ps
scan_en, test_mode, scan_in, scan_out    clk    100 ps           100 ps
scan_in, scan_out of the hclk chain      hclk   100 ps           100 ps
=======================================  =====  ===============  ===============

The minimum delay is 0 on every port. scan_en and test_mode carry their
budget against hclk as well. The delays count from the clock arrival at the
top's register nearest the mean arrival of the top's own registers, the
partitions and SRAMs being blocks, as sign-off takes it. The flat timing
check names sign-off's register for each clock, mode and corner, since a
flat session's mean would count every partition register too. rst_n is bounded to 943 ps from the port to
every flop and to in_ready, stat_ready, dx_valid and drain_valid, which it
forces low at once, and its hold is not checked.

-----------
7. Pins
-----------

The stream, statistics, gradient and drain pins are placed on the south
edge on M5, spread evenly under the partition array at a pitch of 0.864 um.
They follow the cluster stream engine's order, which groups pins by field,
from west to east as the following table shows. Buses run from bit 0
upwards.

=====  ===================================================  =====
Group  Pins, west to east                                   Count
=====  ===================================================  =====
in     in_valid, in_ready, in_data[0] to in_data[383]       386
stat   stat_valid, stat_ready, stat_data[0] to [63]         66
dx     dx_valid, dx_ready, dx_data[0] to [127]              130
drain  drain_valid, drain_ready, drain_data[0] to [63],     67
       drain_last
=====  ===================================================  =====

The other pins are placed on the west edge on M4 at a pitch of 1.008 um, in
the order from south to north that the following table gives. rst_n is
placed apart at the south end of the edge, nearest the four outputs that it
forces low, and clk beside it, where the top's clock trunk starts. The
places are set in constraints/lnb_top_pins.tcl and given by the abstract
(section 5).

============  =============================================================  =====
Group         Pins, south to north                                           Count
============  =============================================================  =====
Test          scan_in[0] to [26], scan_out[0] to [26], scan_en, test_mode    56
Fabric        hclk, hresetn                                                  2
AHB-Lite      ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst,       93
              ahb_hprot, ahb_hready, ahb_haddr, ahb_hwdata, ahb_hreadyout,
              ahb_hresp, ahb_hrdata
============  =============================================================  =====

The abstract blocks M1 to M9 over the whole die, so the chip routes no
signal across the unit.

------------
8. Power
------------

The unit's supply pins are VDD and VSS. The top's grid (flow/lnb_top/pdn.tcl)
is given in the following table, and its M8 and M9 straps are the pin
shapes of the abstract.

=====  ========  ========  ==========================================================
Layer  Width     Pitch     Placement
=====  ========  ========  ==========================================================
M9     1.6 um    21.6 um   across the die, offset 5.4 um, VDD and VSS 3.8 um apart
M9     0.48 um   193.5 um  across the die on each partition column's centre line,
                           VDD west and VSS east of it, 0.04 um apart
M8     0.288 um  5.232 um  exactly over the partitions' M6 straps of the same net,
                           0.096 um apart
M7     0.544 um  21.6 um   over each partition, carries the V6 and V7 stacks
M7     0.544 um  one pair  over each partition on its centre line, VDD west and
                           VSS east of it, 0.096 um apart, under the centre M9 pair
M5     0.12 um   10.8 um   over the top's own rows, takes their rails up to M8
=====  ========  ========  ==========================================================

The chip grid must connect to the M9 straps over the whole die. The top
routes signals on M1 to M7 only.

The static IR drop limit of 3% per rail is split between the levels as the
following table shows. The drop of the chip grid above M9 is outside this
budget.

=========  ===================================  =====  ========================
Level      Fed at                               Share  Measured (signoff-11)
=========  ===================================  =====  ========================
lnb_top    M9 pins to the partitions' M6 pins   1.5%   0.84% (VDD), 0.80% (VSS)
lnb_part   M6 pins to the cells                 1.5%   0.95%
=========  ===================================  =====  ========================

The sign-off check of the top draws each partition's current at one node
at the partition's centre, where it meets each of the partition's M6
straps. On the 21.6 um grid alone that node lay 9.1 um of 0.288 um M6 from
the nearest M7 strap of the top, and the check read 6.12% (VDD) and 5.64%
(VSS) there in signoff-4 to signoff-10: 35.7 mV of the 42.9 mV in those
9.1 um of M6 (2.97 mA of each strap's 5.18 mA over 12.0 ohm) and 7.1 mV in
the V6 to V8 stack under the M9 strap. The top therefore feeds each
partition on its centre line as well: an M9 pair across the die on each
column's centre line, with an M7 pair under it in each partition, both
nets within 0.6 um of the line (the grid script checks this after
pdngen). The centre's current then climbs from M6 to M9 almost where the
check draws it: 0.84% (VDD) and 0.80% (VSS) in signoff-11, at the
centres of g_part[5] and g_part[4]. The probe before it (ir-probe-1), with
the partitions' current alone, read the same figures, so the top's own
cells add nothing measurable at those nodes.

The SRAM macros are estimated at 147 mW in all (6 mW per 256x128 and 2.5 mW
per 128x64).

-----------------------
9. Scan and test mode
-----------------------

Scan uses mux-D flops in 27 chains of one clock domain each, stitched by
location. Chain k runs from scan_in[k] to scan_out[k], and the chains are
assigned as the following table shows. The lengths are those of the scan
shift check of run signoff-15, on the routed partition and top.

===========  ========  =====  =============================  ================
Bits         Level     Clock  Chains                         Flops per chain
===========  ========  =====  =============================  ================
[4p+3:4p]    lnb_part  clk    four chains of partition p     1,383 to 1,384
[24], [25]   lnb_top   clk    the top's clk flops            2,777 each
[26]         lnb_top   hclk   the AHB-Lite slave and bridge  79
===========  ========  =====  =============================  ================

In shift, scan_en and test_mode are held at 1 and both clocks run at 10 ns.
test_mode holds rst_n and hresetn inactive inside, and the four reset
synchronizer flops stay off the chains. Capture is not constrained as a mode
of its own.

-----------------------------
10. Cells and leakage
-----------------------------

Every instance comes from the approved cell list, which cell_list.py derives
from the kit. The SLVT share that the chip's leakage budget sees is counted
without fill, decap and tap cells, because those cells would dilute it. The
figures of the closing run release-1 are given in the following table.

=========  ===========  ==========  =====
Level      Off-list     SLVT share  Limit
=========  ===========  ==========  =====
lnb_part   0            9.48%       28%
lnb_top    0            0.61%       28%
=========  ===========  ==========  =====

The share of the whole unit lies between the two figures. The reports of the
routed levels are in the hand-off folder.

------------------------------
11. Rules for the chip
------------------------------

The inputs may change only as the following table allows. The stream
inputs are in_valid, in_data, stat_valid, stat_data, dx_ready and
drain_ready. Within a mode scan_en and test_mode never change.

=============================  =================================  ================================
Inputs                         func                               shift
=============================  =================================  ================================
scan_en, test_mode             held at 0                          held at 1
scan_in                        held                               within 100 ps after an edge of
                                                                  its chain's clock
rst_n                          asserted at any time, released     no effect inside, still forces
                               after the minimum length           in_ready, stat_ready, dx_valid
                                                                  and drain_valid low
hresetn                        within the hclk budget, at least   no effect inside
                               4 hclk cycles long
Stream inputs                  within the clk budget, and valid   not captured
                               held with its data until the beat
                               transfers
AHB-Lite inputs                within the hclk budget             not captured
=============================  =================================  ================================

The chip must not make a valid depend on the ready of the same stream.

--------------------------
12. Registers and a step
--------------------------

The registers are reached by 32-bit AHB-Lite accesses, and each access waits
for a handshake with the core clock. ID reads 0x4C4E4206 at six partitions.
A step runs as follows:

1. After core reset, poll STATUS until READY (bit 3) is set. The clear pass
   of the partials takes about 130 clk cycles.
2. Write GAMMA_IDX with 0, then write GAMMA_DATA once for each column in
   column order. Each GAMMA_DATA write takes about 24 clk cycles in the core.
3. Write ROW_COLS with the row length N, a multiple of 8 from 512 to 3,072,
   and poll STATUS until READY is set again.
4. Send each row as N / 8 beats on the in stream and its mean and rstd as one
   beat on the stat stream. Statistics can run up to four rows ahead. The dx
   stream returns N / 8 beats per row, one row later, in the same order.
5. Write CMD with 1. The stream stops at the next row boundary, and the drain
   stream returns N beats of dgamma and dbeta with drain_last on the last.
   The partials are zero afterwards, and the next step can begin.

ROW_COLS, GAMMA_IDX and GAMMA_DATA can be written only between steps, and
any other write of them gets ERROR. ROW_COUNT counts the rows whose last dx
beat has been accepted. The exact behaviour of every port and register is
given in Harpalyke-LNB interface, sections 3 to 7.

-------------------------
13. Open items
-------------------------

Both levels read SIGNOFF PASS in run signoff-15 and no sign-off check is
pending; a hand-off made from that run's build carries its views. The views
of release 1.0 are those of run release-1, whose top did not pass sign-off
(one pin over the slew limit, two nets with wires on M8, and the IR check),
and they carry that top's figures, misses included. The timing views'
clock-to-output arcs hold about the late derate (section 3). At six
partitions a 512-column row takes 86 cycles against the goal of 64, which
only eight partitions meet.
