..
   ===========================================================================
   four-state-1.rst : unknown control outputs of the routed netlists
   ===========================================================================

four-state-1: unknown control outputs of the routed netlists
============================================================

The four-state check of checks-1 failed on the routed netlists. Every
control output was known after reset and turned unknown about 1 us later,
while the RTL run passed. The netlists were written from the final
databases of the partition and the top, as in checks-1, with stimulus seed 1.

1. Cause
--------

The unknown value comes from two flops of the dx gather in the top,
u_gather.cols_left[1] and u_gather.cols_left[10]. They have no reset and
are loaded from ROW_COLS in every cycle while first_slot is set, so silicon
holds a known count from the first clock edge after reset. In the netlist
the load mux was merged with the down-counter, and the next state of each
of these bits is built from its own QN output in both polarities. With
the other inputs in their reset state the D input of bit 1 is
NOR(QN, !QN) and that of bit 10 is QN | !QN. These are 0 and 1 in silicon
but stay unknown in a four-state simulation. The two flops therefore keep
their start value of X for ever.

The X stays inside the counter until the first row reaches the gather
(about 1.09 us with seed 1). The subtraction then carries it into the
other bits of cols_left, then into last_slot, the beat FIFO count and
dx_valid, and from there to the apply stall, the drain sequencer and the
stream handshakes. The fabric outputs turn unknown at 1,270 ns.

This is a pessimism of gate-level four-state simulation and not a reset
gap. No RTL change is needed. The memory models start from zeros in both
views, so unwritten memory data played no part. Setting the two flops to
their loaded value 30 ns into the run, with every other flop left at X,
made all seven outputs known for 1,500 cycles.

2. Trace
--------

The trace was made with run.sh --power-up unknown --dump 1040:1104 and
x_trace.py. The lines below walk dx_valid back to the counter and show the
next-state logic of the two flops (indentation shortened).

.. code-block:: text

   dx_valid = x at 1103500 ps: BUFx2_ASAP7_75t_L output13219 (A=x)
   _00274_ = x from 1102120 ps: flop u_gather.dx_valid$_SDFFE_PN0P_, ahead of the edge D=x SE=0
   _00207_ = x from 1100232 ps: flop u_gather.u_fifo.count[0]$_SDFF_PN0_, ahead of the edge D=x SE=0
   _00104_ = x from 1092680 ps: flop u_gather.cols_left[3]$_DFFE_PP_, ahead of the edge D=x SE=0
   _00888_ = x from 1091736 ps: flop u_gather.cols_left[2]$_DFFE_PP_, ahead of the edge D=x SE=0
   _00105_ = x at 1091736 ps: flop u_gather.cols_left[1]$_DFFE_PP_, unknown from the start of the dump

   _06422_ = x at 1050000 ps: NOR2x1_ASAP7_75t_R _38339_ (A=x B=x)
     _19968_ = x: OA211x2_ASAP7_75t_R _38336_ (A1=1 A2=0 B=1 C=x)      C is QN of cols_left[1]
     _19970_ = x: OA211x2_ASAP7_75t_R _38338_ (A1=1 A2=0 B=1 C=x)      C is !QN of cols_left[1]
   _06413_ = x at 1050000 ps: OA22x2_ASAP7_75t_R _38301_ (A1=1 A2=0 B1=x B2=x)
     _19940_ = x: OA211x2_ASAP7_75t_R _38299_ (A1=1 A2=1 B=x C=1)      B is QN of cols_left[10]
     _19941_ = x: AOI21x1_ASAP7_75t_R _38300_ (A1=0 A2=1 B=x)          B is QN of cols_left[10]

3. Fix
------

The netlist run now starts every flop, latch, clock gate latch and memory
word from a known value, as silicon does, and repeats the run from several
start states with the same stimulus. The start states are all zeros, all
ones and two random seeds. Each run must leave every control output known
after reset, and the per-cycle record of the seven outputs must be the same
in every run. A control output that depends on a flop without reset, or on
memory content, then differs between the runs, so a real reset gap is still
caught. The RTL run keeps the unknown start state (and memories at zero),
as before.

The power-up module reports the start state it applied, and run.sh fails
when that report is missing. The first comparison had started all four runs
from zeros, because Icarus does not match a string in a case statement.

A netlist bad input was added. The drain_last flop of the routed top is
made to hold its start value, and the check fails on it for that reason::

    FOUR STATE FAIL (netlist): power-up state reaches: drain_last (core cycle 1) (zero against one)
    BAD INPUT CAUGHT: check-four-state-netlist-bad

The RTL bad input still fails as before::

    FOUR STATE FAIL (rtl): unknown after reset: drain_last (power-up unknown)
    BAD INPUT CAUGHT: check-four-state-rtl-bad

4. Results
----------

The results before and after the change are given in the following table.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Start state
     - Result
   * - Netlist, before
     - 1,500
     - unknown
     - FAIL, all 7 outputs unknown from 1,103 ns (dx_valid) to 1,270 ns
       (ahb_hreadyout, ahb_hresp)
   * - Netlist, two flops set at 30 ns
     - 1,500
     - unknown
     - all 7 outputs known
   * - Netlist, after
     - 1,300
     - zero, one, random:1, random:2
     - PASS, 7 outputs known, the four records identical
   * - RTL
     - 3,000
     - unknown
     - PASS, 7 outputs known
   * - RTL
     - 3,000
     - zero, one, random:1, random:2 (memories only)
     - PASS, the four records identical
   * - Netlist bad input (drain_last held)
     - 100
     - zero, one
     - FAIL as intended
   * - RTL bad input (drain_last without reset)
     - 3,000
     - unknown
     - FAIL as intended

The netlist record of the after run is the same, line for line, as the
first 1,298 core and 491 fabric cycles of the RTL record at 3,000 cycles.

5. Not checked
--------------

The netlist runs were 1,300 cycles long, just past the first row out of
the gather. No drain was taken in that window (drain_valid never high), so
the drain handshakes were checked only in their idle state. The make target
runs 3,000 cycles, which include drains in the RTL run, but that length was
not run on the netlists. Two all-equal and two random start states can miss
an output that depends on two flops without reset in a way that all-zeros
and all-ones cancel, such as their XOR. The netlist view is zero-delay, so
reset-release timing is not covered. make check-four-state, checks and
checks-bad were not run as whole targets.
