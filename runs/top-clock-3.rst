..
   ===========================================================================
   top-clock-3.rst : top clock insertion delay and hold buffers, traced
   ===========================================================================

top-clock-3: where the top's insertion delay and hold buffers come from
=======================================================================

The top's registers sit at about 700 ps of clock insertion delay at SS
against an aim of about 500 ps, and the tree's repair adds about 2,000 hold
buffers against an aim of a few hundred. This run traces both on the placed
top of the closing run signoff-13 and tries one change of the trunk.

The top was placed again by hand from signoff-13's partition views at commit
0525b22 (``make top-cts`` in a second clone, 4 threads, 19:31 to 19:43 UTC),
and the tree stage was run on that placement with the committed tree script
(4 threads). Its tree stage log is line for line that of signoff-13, which
placed with 6 threads: every ``clock balance`` and ``clock report`` line is
the same, and both repairs added 2,172 hold buffers.

1. Tree stage figures
---------------------

The tree stage reports these figures before its repair (estimated wires,
SS with late derates):

.. code-block:: text

   clock balance 1: target 708.7 ps at SS, pad 24.0 ps, 271 pads added
   clock balance 5: target 742.0 ps at SS, pad 24.3 ps, 8 pads added
   clock report: SS registers mean 734.7 ps, min 716.5, 5% 725.0, 95% 745.7, max 752.7, spread 5-95% 20.7 ps, port-register skew 18.2 ps
   clock report: FF registers mean 455.4 ps, min 428.6, 5% 436.9, 95% 472.5, max 476.7, spread 5-95% 35.6 ps, port-register skew 26.8 ps
   clock report: SS g_part[1].u_part/clk   arrival  480.3 ps, target  469.7 ps, off  +10.6 ps, slew  13.9 ps
   [INFO RSZ-0046] Found 555 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2172 hold buffers.

The partitions' clock pins are reached at 452 to 480 ps at SS, and each
partition's own tree adds the insertion delay of its view, so every other
group of the top's registers is padded to about 735 ps. The trunk stages
take 48 to 61 ps each at SS with late derates, and the strip's registers
wait behind 12 to 14 pads of about 25 ps.

2. Hold buffers
---------------

A probe (an OpenROAD script, not committed) walked every chain of hold
buffers in the repaired database from its driver to its ends, and counted
the buffers by the kind of driver and end:

.. list-table::
   :header-rows: 1

   * - Driver, through the port's input buffer where there is one
     - End
     - Hold buffers
   * - in_data (384 bits)
     - the input buffer, then the registers of u_dist.g_beat
     - 1,115 before the input buffer and most of 729 after it
   * - stat_data (64 bits)
     - the input buffer
     - 192
   * - register QN
     - scan input or an inverter
     - 121
   * - other ports and logic
     - \-
     - 15

So about 94% of the hold buffers sit on the stream inputs. The worst path
before the repair, at SS with the tree's estimated wires:

.. code-block:: text

   Startpoint: in_data[374] (input port clocked by clk)
   Endpoint: u_dist.g_beat[2].load_data[374]$_DFF_P_
   688.4  688.4 ^ u_dist.slot[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  688.4 v input external delay
    19.6  709.5 v input16946/Y (BUFx2_ASAP7_75t_L)
   794.9 ^ u_dist.g_beat[2].load_data[374]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  802.9   clock uncertainty
     0.0  802.9   clock reconvergence pessimism
     6.0  808.9   library hold time
   -99.4   slack (VIOLATED)

The input's minimum delay of 0 ps counts from the budget's reference
register (u_dist.slot[1]), taken at its early arrival, and the capturing
register is taken at its late arrival. The 5% derates on about 740 ps of
clock on each side make 74 ps, the two registers' arrivals differ by 32 ps
before derates, uncertainty and hold time add 14 ps, and the input's own
path of 21 ps takes back part of the sum.
The timer gives no common-path credit between the reference register's
clock and the capturing register's, although both pass the root and two
trunk nodes. The hold buffers therefore follow the insertion delay: at
500 ps the derates would still make about 50 ps, and most of the 448
stream inputs would still need two or three buffers each.

3. Attempt: fewer trunk stages
------------------------------

The path to the farthest north partitions passes the root, up to four trunk
nodes, a riser pair and a node of the middle channel. The change gave the
trunk a buffer at each partition column only (a node half-way between
columns handed its loads to the node west of it) and dropped the riser's
middle buffer. The tree builder's net repair stopped on the longer trunk
nets, whose far loads are held trunk buffers:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clk_riser1_top_buf17772/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clk_trunk217775

With the riser pair kept and only the half-way nodes dropped, it stopped
the same way on clk_trunk0. So the repair reads a trunk segment of one
column pitch (193.5 um, against 96.8 um now) as beyond the reach of the
trunk buffer. An estimate by hand agrees that little is to be won. On the
estimate's M5 wires (19.3 ohm and 0.17 fF a micron) the distributed delay
of a 193.5 um segment is about 62 ps against 2 x 15.5 ps for two halves,
so dropping a node saves a stage of about 50 ps and adds about 31 ps of
wire and the slower edge at its end. The present pitch is close to the
best for that wire. Wider trunk wires would lower it, but the estimate
does not model them, so only a routed run can judge that; none was made.

4. Result
---------

Neither aim is met, and no change was adopted. The insertion delay is set
by the partitions: about 470 ps to their clock pins over the trunk, and
the 265 ps of the partition's own tree. Lowering it needs a shorter
partition tree (a partition change, with its own layout and sign-off) or a
faster path to the north row. Most hold buffers follow from the stream
inputs' 0 ps minimum budget against the derated insertion delay, so a
shorter insertion delay lowers them, but not to a few hundred.

Not run: any routed or signed-off top with the changed trunk, and the
probe's counts on any run other than this placement.
