..
   ===========================================================================
   checks-3.rst : flat timing with sign-off's port-budget reference
   ===========================================================================

checks-3: flat timing with sign-off's port-budget reference
===========================================================

The flat timing check was read again on the layouts of run signoff-6 (the
netlists and parasitics that its sign-off runs of both levels left), after
its misses had been traced to the constraints rather than to the layout.

1. The misses of signoff-6
--------------------------

Flat timing failed in signoff-6 with setup -4.4 ps at SS in func, at three
endpoints inside g_part[2]. All three are scan inputs of the partition's
chain heads, reached from the top's scan_in ports:

==============================================  =========  =============
Path                                            Flat (ps)  Sign-off (ps)
==============================================  =========  =============
scan_in[11] to g_part[2] drn_addr_q[5]/SI       -4.4       +6.2
scan_in[9] to g_part[2] u_apply.cst_c[1][10]/SI -4.2       +4.2
scan_in[8] to g_part[2] col_data_q[3]/SI        -0.4       +6.0
==============================================  =========  =============

Sign-off's figures are at the partition's scan_in pins, read from the
slack facts of its func SS timing run (sta.tsv).

The scan inputs keep a budget of 100 ps in every mode, and the timer
times a scan flop's SI pin whatever scan_en holds, so these paths stand in
func at 943 ps. Their input delay counts from the clock arrival at a
reference register, the one nearest the mean arrival. The two sessions
took different registers:

- sign-off (openroad, the partitions and SRAMs as blocks) took
  u_merge.tree2[1][1], clocked at 730.7 ps at SS;
- the flat check (sta, every partition register and SRAM counted in the
  mean) took u_dist.g_beat[0].entry[152], clocked at 742.1 ps.

The flat check so launched every port path 11.4 ps later than sign-off
did. The earlier records' reading of this miss as the drain address
broadcast (the worst path of sign-off, u_drain.drn_addr[7] at +1.3 ps)
was wrong: that path reads better flat than the scan paths.

2. Change
---------

The flat check now takes sign-off's choice. For each mode and corner it
reads the reference register of each clock from the constraints that
sign-off's timing run wrote out (timing/MODE/CORNER/effective.sdc in the
top's sign-off folder), and the top's SDC takes that register when a
session names one in port_reference; sign-off and the flow name none and
take the mean as before. A session whose file is missing, or that names
no single register for a clock, does not run and the check fails.

3. Results
----------

The check at this change, on signoff-6's netlists and parasitics, run by
hand with its own output folder (four sessions one after another, one
thread each, 07:36 to 07:49 UTC):

======  ======  ======  ========  ========  =======
Mode    Corner  Check   WNS (ps)  TNS (ps)  Failing
======  ======  ======  ========  ========  =======
func    SS      setup   +5.3      0.0       0
func    SS      hold    +23.1     0.0       0
func    FF      hold    +6.1      0.0       0
shift   SS      setup   +136.5    0.0       0
shift   SS      hold    +23.1     0.0       0
shift   FF      hold    +6.1      0.0       0
======  ======  ======  ========  ========  =======

FLAT TIMING PASS. The reference registers were u_merge.tree2[1][1] (clk)
and u_ahb.state[2] (hclk) at SS, u_dist.g_beat[0].entry[328] and
u_ahb.state[0] at FF, in both modes. Sign-off read +1.3 ps of setup and
+8.0 ps of hold at FF on the same layout; flat timing reads 4.0 ps more
setup and 1.9 ps less hold.

The check's bad input, make check-flat-timing-bad (a setup uncertainty of
99% of the period), still fails it on the same layouts: setup
-1,630.0 ps in func at SS over 81,915 endpoints.
