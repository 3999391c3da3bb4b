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

![Routed top lnb_top with six partitions (run release-1)](runs/release-1.png)

The routed top of the closing run release-1: six partitions in two rows of
three, the stream pipeline and the clock trunk in the south strip,
AHB-Lite and the resets in the west band, clk at the south end of the west
edge.

## Status

Release 1.0 is declared from the closing run release-1, a `make signoff`
from an empty build folder (runs/release-1.rst). The partition lnb_part is
signed off: SIGNOFF PASS in both modes, and with the release bars. The top
lnb_top is **not signed off**.

The latest run is signoff-3 (runs/signoff-3.rst): `make signoff` in the
checkout of release-1 at commit 3dec641, with the partition's stages kept
by their content signatures and the partition's views, the whole top, both
sign-off runs and the project's checks made again. The partition's views
now carry an input slew budget of 100 ps; without it the top had left
partition inputs at up to 737 ps, which the views did not see and flat
timing did. In signoff-3 flat timing passes (+9.0 ps setup at SS, +6.5 ps
hold at FF), and the top's sign-off ends in SIGNOFF FAIL with 25 checks
passing: one pin at 330.2 ps against the 320 ps slew limit, a register
clock pin at 92.2 ps against 60 ps at TT, and the IR check, whose model of
the partitions' current this project holds to be wrong (a `tool:` row in
signoff/pending). The ECO was changed after the run for the slew pin
(commit 09b6ad7, not yet run); the clock-pin slew is not mended. The
released databases, GDS and views are release-1's.

The RTL is frozen (Specification, section 17); the assertions' reset
guards changed after the freeze, with no logic behind them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 with --release | release-1, signoff-3 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; electrical (1 pin), clocks (clock-pin slew), IR (tool model) | signoff-3 |
| Sign-off, top, released | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; electrical (1 pin), routing (2 nets on M8), IR (tool model) | release-1 |
| Setup at SS | 0 ps | +29.9 ps (partition), +7.2 ps (top) | signoff-3 |
| Hold | 0 ps | +7.0 ps (partition, FF), +8.7 ps (top, TT; +8.9 ps at FF) | signoff-3 |
| Clock-pin slew at TT | at most 60 ps | 36.3 ps (partition); top 92.2 ps at u_drain.drn_valid[4], 3 pins over | signoff-3 |
| Port-register skew | 5% of the period (47 ps) | 33.8 ps (partition), 30.5 ps (top) | signoff-3 |
| Top register clock arrival at SS | (design aim about 500 ps) | 701.3 ps | signoff-3 |
| Slew at SS | at most 320 ps | one top pin at 330.2 ps (place14134/A) | signoff-3 |
| Slew at a partition input | at most 100 ps (the partition's views) | within 100 ps at every input | signoff-3 |
| Static IR drop | 1.5% per level | 0.95% (partition); top 6.14% by the tool's model (signoff-3), 0.33% at its own cells (release-1) | release-1, signoff-3 |
| Off-list instances | 0 | 0 at both levels | signoff-3 |
| SLVT share, without fill, decap and taps | at most 28% | 9.48% (partition), 1.33% (top) | signoff-3 |
| Partition utilization | 53% | 53.1% routed (open) | release-1, signoff-3 |
| Channels between partitions | at most 12 um | 11.988 um and 12.0 um | release-1 |
| Power on the workload window | (reported) | 83.6 mW per partition, 517.7 mW for the top with six partitions | signoff-3 |
| Cycles per row of 512 columns per partition | at most 512 | 512 | signoff-3, workload run |
| Cycles per 512-column row | at most 86 | 86 at 6 partitions | signoff-3, short run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 at both levels; control 15 of 20 (partition), 20 of 20 (top) | signoff-3 |
| Coverage of lines and branches | 90% | 100% and 97.6% (partition), 99.6% and 98.5% (top) | signoff-3 |
| Own checks | pass | scan shift, four-state and flat timing pass; floorplan check of the partition fails on utilization | signoff-3 |

The figures above are from run signoff-3 at commit 3dec641, whose
partition is release-1's (the same database, kept by its content
signatures), and from the closing run release-1 at commit ee20c53 where a
row names it. The partition count is 6, the count
nearest the planned chip size at the measured partition size (run
synth-1): 42 SRAM macros, rows of 512 to 3,072 columns.

## Open items

Each miss has a row in signoff/pending with its figure and cause.

- The top of signoff-3 has one pin over the slew limit (place14134/A,
  330.2 ps): the far load, 180 um away, of a net whose driver is already a
  BUFx16f; the ECO's third and last round sized the driver up. The ECO now
  runs up to four rounds and places a half-way repeater along the route,
  outside the partitions (commit 09b6ad7); no flow has run with it yet.
- The top of signoff-3 has three register clock pins over the 60 ps limit
  at TT, the worst 92.2 ps at u_drain.drn_valid[4]: placement put that
  register in the channel under g_part[4]'s pin, and one leaf net of the
  tree spans 64 um of the channels. The tree stage's report showed 88.8 ps,
  but no stage holds the tree to the limit. Not mended.
- The released top (release-1) has one pin over the slew limit
  (place9404/A, 358 ps) and two nets with wires on M8; both were fixed in
  the flow (commit 7e56b6b).
- Top IR drop: the check draws each partition's 83.6 mW at one node at its
  centre, so the partition's whole current runs along its own M6 pin
  straps into that point (6.14% on VDD, 5.65% on VSS, the same in both
  rows). The top's own cells see at most 0.33% and 0.38% in the same
  analysis. This is held to be the tool's model, not the grid, and stands
  as a `tool:` row; no own IR check stands in, and the figure of the top's
  own cells is read from the sign-off's own voltage file. Tried again in
  signoff-3 with the same result.
- The top's registers sit at about 701 ps of clock insertion delay at SS,
  set by the farthest north partition, against the aim of about 500 ps.
- The partition fills 53.1% of its core against 53% after the netlist grew
  by 859 cells with the changed assertion guards; the outline is frozen.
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
| signoff/ | sign-off configurations, locked limits and the pending list |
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
| make signoff | both levels to GDS, both sign-off runs with --record, the project's checks and the hand-off; the closing run took 4 h 22 min (release-1) |
| make size-table | cells per RTL module of both levels from a hierarchical synthesis (the module cell counts document) |
| make checks | the project's own checks (scan shift, four-state, flat timing, clock slew) |
| make handoff | the views of both levels, the cell-list script and reports, and a manifest, in build/handoff |
| make checks-bad | each own check on a bad input, which must fail |

Each flow stage reruns only when the content of its inputs changes.
Build outputs go to build/, which may be a link to a cache folder.
