# Harpalyke-LNB

Harpalyke-LNB is the fused residual-add and LayerNorm backward unit of one
compute cluster of a training accelerator, built on ASAP7 at a core clock
of 1.06 GHz (943 ps) with an approved cell list. For each row it takes the
output gradient, the saved input and the skip-branch gradient (BF16) with
the row's mean and reciprocal deviation (FP32), recomputes the normalized
input, forms both row sums in one pass and returns dx + s as BF16 one row
later. FP32 gamma and beta gradient partials are kept over a step and
drained at its end. It is hardened as two levels: the partition lnb_part
(six copies) and the top lnb_top.

![Routed top lnb_top with six partitions (run signoff-15)](runs/signoff-15.png)

The routed top of run signoff-15: six partitions in two rows of three, the
stream pipeline and the clock trunk in the south strip, AHB-Lite and the
resets in the west band, clk at the south end of the west edge.

## Status

Release 1.0 is declared from the closing run release-1, a `make signoff`
from an empty build folder (runs/release-1.rst). The released databases,
GDS and views are release-1's, whose top did not pass sign-off.

The latest run is signoff-15 (runs/signoff-15.rst): `make signoff` at
commit ebc93c8 in the build folder of signoff-14, on the RTL mended in run
mends-1. Every stage up to the top's fix stage was current by content; the
run made the top's hold stage (5_5_hold), its final database and GDS, both
sign-off runs, the own checks and the hand-off. The partition reads SIGNOFF
PASS (28 checks) and the top SIGNOFF PASS (29 checks). Flat timing, scan
shift, four-state and clock slew pass in the run, and so does the hand-off.

Before it, signoff-14 (runs/signoff-14.rst) laid both levels out from
synthesis on the mended RTL at commit 7e7fbb1 and read SIGNOFF PASS at
both; its flat timing failed by 1.4 ps of hold at FF after a partition's
output, which the top's stage 5_5_hold now repairs, and its hand-off did
not end. The last run end to end from an empty build folder is signoff-13
(runs/signoff-13.rst, commit 7085ca9, the RTL before the mends): SIGNOFF
PASS at both levels and 10 steps of 10 in 5 h 47 min.

The RTL is frozen (Specification, section 17). Three defects were mended
after the freeze, each with a bench test that fails before the mend and
passes after it (run mends-1, commit 90ec6c6): a row of an odd slot count
took S + 1 cycles, a transfer right after hresetn could take the answer of
a handshake that the reset had cut, and the hclk logic sampled the core
reset's asynchronous assertion as data. Both levels were laid out again
from synthesis on the mended RTL; no ECO script or metal patch was written
for the mends, so none is kept, and the top's last timing repairs are the
flow stages 5_3_eco, 5_4_fix and 5_5_hold. The assertions' reset guards
also changed after the freeze, with no logic behind them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-14, signoff-15 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-15 |
| Sign-off, top, released | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; electrical (1 pin), routing (2 nets on M8), IR (tool model) | release-1 |
| Setup at SS | 0 ps | +20.5 ps (partition), +4.1 ps (top) | signoff-15 |
| Hold | 0 ps | partition +36.9 ps at SS, +26.4 ps at TT, +12.1 ps at FF; top +18.0 ps at SS, +11.2 ps at TT, +9.4 ps at FF | signoff-15 |
| Clock-pin slew at TT | at most 60 ps | 51.3 ps (partition; 58.3 ps in the flow's own routed report), 43.8 ps (top) | signoff-15 |
| Port-register skew | 5% of the period (47 ps) | partition 40.6 ps at SS, 29.8 ps at TT, 23.6 ps at FF; top 30.4 ps at SS, 21.2 ps at TT, 25.4 ps at FF | signoff-15 |
| Top register clock arrival at SS | (design aim about 500 ps) | 687.7 ps (mean of the port registers; 521.9 ps at TT, 424.5 ps at FF) | signoff-15 |
| Slew at SS | at most 320 ps | 0 pins over at both levels | signoff-15 |
| Slew at a partition input | at most 100 ps (the partition's views) | within 100 ps at every input (worst 98.9 ps, g_part[1]'s cst_data[7]) | signoff-15 |
| Static IR drop | 1.5% per level | 0.95% of VDD and 0.91% of VSS (partition); 0.83% of VDD and 0.79% of VSS (top) | signoff-15 |
| Off-list instances | 0 | 0 at both levels | signoff-14 (partition), signoff-15 (top) |
| SLVT share, without fill, decap and taps | at most 28% | 6.02% (partition), 0.98% (top) | signoff-14 (partition), signoff-15 (top) |
| Partition utilization | 53% | 52.1% routed | signoff-14 |
| Channels between partitions | at most 12 um | 11.988 um and 12.0 um | release-1 |
| Power on the workload window | (reported) | 82.8 mW per partition, 513.0 mW for the top with six partitions | signoff-15 |
| Cycles per row of 512 columns per partition | at most 512 | 512 | signoff-15, workload run |
| Cycles per 512-column row | at most 86 | 86 at 6 partitions | signoff-15, short run |
| Cycles per 520-column row (odd slot count, S = 87) | at most 87 | 87 at 6 partitions (75 at 7, 65 at 8) | signoff-15, short run; mends-1 at 7 and 8 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 at both levels; control 14 of 20 (partition), 19 of 20 (top) | signoff-15 |
| Coverage of lines and branches | 90% | 100% and 97.4% (partition), 99.6% and 98.4% (top) | signoff-15 |
| Own checks | pass | flat timing (setup +7.1 ps at SS, hold +7.1 ps at FF), scan shift and four-state pass in the run; clock slew passes with nothing to measure, since no SDC sets a clock-path max transition (sign-off's own clock-pin slew is the row above) | signoff-15 |

The figures above are from signoff-15 at commit ebc93c8, whose partition
was built in signoff-14 from commit 90ec6c6 on (the later commits of that
build changed no stage input), and from release-1 at commit ee20c53 where
a row names it.

The partition count is 6, the count nearest the planned chip size at the
measured partition size (run synth-1): 42 SRAM macros, rows of 512 to 3,072
columns.

## Open items

No sign-off check of either level is open in signoff-15, and
signoff/pending is gone. These misses, weaknesses and aims stand:

- The ECO's rounds route every net again, and setup moved by 22 ps between
  two rounds with 39 cells changed (run top-route-10); the top's setup is
  at the mercy of that spread. In signoff-11 the four rounds read -27.2,
  -21.3, -10.1 and -15.7 ps. The fix stage routes only the nets that it
  changed, and still moved by -38 ps (estimate +12.3 ps, extracted
  -32.9 ps) in an attempt that changed 37 cells (run signoff-7).
- The detailed router's last report in signoff-6, signoff-7, signoff-9 and
  signoff-10 kept one marker (a wire of net20544 across the edge band of
  g_part[1]), and the fix stage's changed-net route in signoff-12 left 2
  M6 short markers against partition obstructions; sign-off's own routing
  and DRC checks passed on those final databases. In signoff-11 every
  router report of the top is empty.
- The partition's fast timing view gives each output a clock-to-output
  arc that holds about the late derate, so the top's stages and its
  sign-off read hold after a partition's output up to 13.8 ps too easy
  (signoff-14: +12.3 ps by the views at u_gather.slot_data_q[25], -1.4 ps
  in flat timing). The top's stage 5_5_hold times hold with the
  partitions' arcs derated early by 0.89, a figure fitted on the three
  closest such paths of signoff-14, and repairs to 5 ps under it; elsewhere
  only flat timing judges these paths. The top's own views come from the
  same command and were not measured for the same effect (Integration
  notes, section 3).
- The hresetn test of the bench catches the cut-handshake defect only
  while the clk side is still storing the cut GAMMA_DATA write, so for a
  reset first sampled low at the third to fifth hclk edge after the write's
  address phase (run mends-1). A request cut by hresetn stays up until its
  acknowledge or rst_n, so a clk side that never answers (clk stopped)
  holds the bridge through any number of fabric resets until rst_n.
- Zero-delay simulation cannot fail on the core reset sampled as data, so
  its mend is shown only by the walk over the synthesized top netlist in
  run mends-1 (43 hclk flops fed by the synchronizer before, 1 after). The
  walk's script is not part of the project, and no check of the project
  repeats it.
- Thin margins: the top's setup slack is +4.1 ps at SS (signoff-15), and
  the partition's register clock-pin slew is 58.3 ps against 60 ps in the
  flow's own routed report (51.3 ps by sign-off). On signoff-4's
  database the worst, 58.0 ps, were 7 registers of one leaf that the
  partition's tree builder made across 25 um, its far branch on M2 and M3,
  and every other register pin read 40 ps or less (see its run record). The top's port-register skew was 45.3 ps against 47.15 ps in
  signoff-11 and 30.4 ps at SS in signoff-15.
- The ECO leaves a hold endpoint alone when its setup slack is under 25 ps
  for each delay buffer that it wants, plus 10 ps (signoff-12:
  u_drain.u_fifo.read_ptr[3] at -0.4 ps of hold at FF). The fix stage then
  repairs hold with the resizer, which met it in signoff-12's continued
  top.
- The fix stage's repair_design stopped on RSZ-0074 in signoff-12's second
  round (a global route that the round before left). It now runs from the
  second round on only where a slew or load violation is left, and can
  still stop there when one is.
- The released top (release-1) has one pin over the slew limit
  (place9404/A, 358 ps) and two nets with wires on M8; both were fixed in
  the flow (commit 7e56b6b), and signoff-4 has no pin over any slew limit.
- The top's IR figure is at a partition's centre, where the check draws
  the partition's whole current; the centre feed was sized for that
  model (run ir-probe-1). How a partition's current spreads over its
  width between the top's M7 straps is judged at neither level: the
  partition's check feeds its M6 straps as ideal pins. An estimate by hand
  for an even draw gives 0.53% for that segment (signoff-10's record,
  section 4); it is not a check.
- The top's registers sit at 694.5 ps of clock insertion delay at SS
  (signoff-12; 696.5 ps in signoff-11), against the aim of about 500 ps.
  The farthest north partition sets it: its clk pin is reached over 10
  buffer stages of about 35 ps each (the root, four trunk nodes, the riser
  pair, a middle-channel node, a pad and its head buffer; 404 ps at SS with
  late derates), and the partition's own tree adds 265 ps on average (its
  entry buffer, two delay buffers that level its ungated registers with
  its gated ones, and five buffers below them on the ungated path), traced
  with OpenSTA on signoff-10's databases. Every other group is padded to
  meet it.
- The top's tree repair adds about 2,000 hold buffers (2,172 in
  top-clock-3, 1,894 in top-clock-2), against an aim of a few hundred.
  About 94% sit on the stream inputs (in_data, stat_data), whose 0 ps
  minimum budget counts from the reference register's early arrival,
  while the capturing registers are taken late, so the 5% derates on
  about 740 ps of clock make 74 ps of the worst 99 ps (run top-clock-3).
  Dropping trunk stages was tried and stopped in the tree builder's net
  repair (RSZ-3006), and an estimate by hand shows the trunk's buffer
  pitch close to the best for its wire (same run).
- The top's flow does not stop on violations that the detailed router
  leaves (it writes them to 5_2_route_drc.rpt, 5_3_eco_drc.rpt,
  5_4_fix_drc.rpt and 5_5_hold_drc.rpt); sign-off finds them (signoff-5).
- Mutation survivors without a port-visible effect are listed in
  run mutants-3, with the reason for each.
- The cause of an old drain failure at 8/9 rate with an 8-entry FIFO is not
  known; 480 drain stress runs at 6, 7 and 8 partitions pass on the present
  RTL (run drain-stress-1).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the SRAM macros, under the macros' names |
| tb/ | self-checking top-level testbench and its reference model |
| constraints/ | SDC by level and mode, pin-order constraint |
| flow/ | synthesis settings and the flow stages of each level |
| scripts/ | cell-list script, simulation runner, sign-off driver and the project's own checks |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, design review, integration |
| runs/ | run table, run records, sign-off figures (signoff.csv) and layout pictures |
| tests/ | unit tests and test inputs (cases) |

## Tools

The project needs the installed tools of the machine: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts with its ASAP7 platform, Python 3 with NumPy, jq,
and the sign-off command `signoff`, which is the project's sign-off. Only a
run of `signoff run` that ends in SIGNOFF PASS signs a level off.

## Use

The test command, run on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition flow through global placement with `signoff run
--early` and the floorplan check, and the top's synthesis with `signoff
run --early`. Other targets:

| Target | Does |
|---|---|
| make bench | the testbench on the RTL, every run, and the reset runs again from four random start states |
| make bench-parts | the testbench at 7 and 8 partitions |
| make part-layout | lnb_part to GDS, views, pictures, cell list and floorplan check |
| make top-gds | lnb_top to GDS (needs the partition's views and GDS) |
| make signoff | both levels to GDS, both sign-off runs with --record, the project's checks and the hand-off; the closing run took 4 h 03 min alone on the machine (signoff-10), and 5 h 25 min beside other runs (signoff-11) |
| make size-table | cells per RTL module of both levels from a hierarchical synthesis (the module cell counts document) |
| make checks | the project's own checks (scan shift, four-state, flat timing, clock slew, IR drop at the top's own cells) |
| make handoff | the views of both levels, the cell-list script and reports, and a manifest, in build/handoff |
| make checks-bad | each own check on a bad input, which must fail |

Each flow stage reruns only when the content of its inputs changes.
Build outputs go to build/, which may be a link to a cache folder.
