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

![Routed top lnb_top with six partitions (run signoff-4)](runs/signoff-4.png)

The routed top of the closing run signoff-4: six partitions in two rows of
three, the stream pipeline and the clock trunk in the south strip,
AHB-Lite and the resets in the west band, clk at the south end of the west
edge.

## Status

Release 1.0 is declared from the closing run release-1, a `make signoff`
from an empty build folder (runs/release-1.rst). The partition lnb_part is
signed off: SIGNOFF PASS in both modes, and with the release bars. The top
lnb_top is **not signed off**.

The latest run is signoff-4 (runs/signoff-4.rst): `make signoff` from an
empty build folder at commit b965a62, the closing run of this flow. The
partition passes sign-off (27 checks) and now meets its floorplan target
(52.6% of the core), since the scan chains are stitched again by clock leaf
after the tree and need 1,343 fewer hold buffers. At the top, the clock
taps are split by area, and the top's electrical and clock checks have no
failing item any more: the register clock-pin slew is 44.8 ps at TT against
92.2 ps in signoff-3, and no pin is over its slew limit. The top's sign-off
still ends in SIGNOFF FAIL with 24 checks passing. The new miss is hold:
-17.6 ps at SS on 116 to 124 registers fed from input ports. The port
budgets count from the register whose clock arrival is nearest the mean
when the SDC is read; sign-off reads it after the parasitics, the flow read
it before them, and the two took different registers. The flow now reads
the parasitics first; no flow has run with it yet. The IR check stays open
on its `tool:` row, and clocks and electrical fail in that run only on
their two pending rows, now removed. The released databases, GDS and views
are release-1's.

The RTL is frozen (Specification, section 17); the assertions' reset
guards changed after the freeze, with no logic behind them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 with --release (release-1) | signoff-4, release-1 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack (hold at input ports, -17.6 ps); clocks and electrical on stale pending rows only; IR (tool model) | signoff-4 |
| Sign-off, top, released | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; electrical (1 pin), routing (2 nets on M8), IR (tool model) | release-1 |
| Setup at SS | 0 ps | +25.0 ps (partition), +8.0 ps (top; output setup +2.9 ps) | signoff-4 |
| Hold | 0 ps | +6.1 ps (partition); top -17.6 ps at SS, -11.1 ps at FF, 116 to 124 input-port registers | signoff-4 |
| Clock-pin slew at TT | at most 60 ps | 58.0 ps (partition), 44.8 ps (top) | signoff-4 |
| Port-register skew | 5% of the period (47 ps) | 34.5 ps (partition), 30.9 ps (top) | signoff-4 |
| Top register clock arrival at SS | (design aim about 500 ps) | 693.0 ps (mean) | signoff-4 |
| Slew at SS | at most 320 ps | 0 pins over at both levels | signoff-4 |
| Slew at a partition input | at most 100 ps (the partition's views) | within 100 ps at every input (worst 99.8 ps) | signoff-4 |
| Static IR drop | 1.5% per level | 0.95% (partition); top 6.12% by the tool's model (signoff-4), 0.33% at its own cells (release-1) | signoff-4, release-1 |
| Off-list instances | 0 | 0 at both levels | signoff-4 |
| SLVT share, without fill, decap and taps | at most 28% | 9.72% (partition), 1.39% (top) | signoff-4 |
| Partition utilization | 53% | 52.6% routed | signoff-4 |
| Channels between partitions | at most 12 um | 11.988 um and 12.0 um | release-1 |
| Power on the workload window | (reported) | 83.4 mW per partition, 516.3 mW for the top with six partitions | signoff-4 |
| Cycles per row of 512 columns per partition | at most 512 | 512 | signoff-4, workload run |
| Cycles per 512-column row | at most 86 | 86 at 6 partitions | signoff-4, short run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 at both levels; control 15 of 20 (partition), 20 of 20 (top) | signoff-4 |
| Coverage of lines and branches | 90% | 100% and 97.6% (partition), 99.6% and 98.5% (top) | signoff-4 |
| Own checks | pass | scan shift, four-state, clock slew and both floorplan checks pass; flat timing fails on hold at input ports (-9.6 ps at SS) | signoff-4 |

The figures above are from the closing run signoff-4 at commit b965a62,
and from the closing run release-1 at commit ee20c53 where a row names it.
The partition count is 6, the count nearest the planned chip size at the
measured partition size (run synth-1): 42 SRAM macros, rows of 512 to 3,072
columns.

## Open items

Each miss has a row in signoff/pending with its figure and cause.

- The top of signoff-4 misses hold by 17.6 ps at SS (15.4 at TT, 11.1 at
  FF) on 116 to 124 registers fed from input ports, the worst
  in_data[92] to u_dist.g_beat[2].load_data[92]; flat timing fails on the
  same paths (-9.6 ps). The port budgets count from the register whose
  clock arrival is nearest the mean when the SDC is read. Sign-off reads
  the SDC after the parasitics and takes a gated strip register whose
  clock path leaves the port registers' after the first trunk buffer, so
  5% derates on about 700 ps of unshared clock path cost some 35 ps. The
  flow read the SDC before any parasitics, took another register and read
  +13.8 ps on the same path, so the ECO mended nothing there. The flow now
  reads the parasitics first (its session then reads -15.5 ps on the same
  database). The ECO stage alone, run on signoff-4's routed top, then read
  hold -22.2 ps at SS and put 594 delay buffers on 397 endpoints; extracted
  after its second round it read setup +5.7 ps, hold +20.8 ps (SS) and
  +8.6 ps (FF), and 2 slew pins (run eco-ref-1, stopped during its third
  round); no sign-off has run on it.
- The top's output setup slack is +2.9 ps (a partition's scan_out through
  the top to its port) and the partition's register clock-pin slew is
  58.0 ps against 60 ps, both thin (signoff-4). The 58.0 ps are 7
  registers of one leaf that the partition's tree builder made across
  25 um, its far branch on M2 and M3; every other register pin reads 40 ps
  or less (traced on signoff-4's database, see its run record).
- The released top (release-1) has one pin over the slew limit
  (place9404/A, 358 ps) and two nets with wires on M8; both were fixed in
  the flow (commit 7e56b6b), and signoff-4 has no pin over any slew limit.
- Top IR drop: the check draws each partition's 83.4 mW at one node at its
  centre, so the partition's whole current runs along its own M6 pin
  straps into that point (6.12% on VDD, 5.64% on VSS in signoff-4, the
  same in both rows). The top's own cells see at most 0.33% and 0.38% in
  the same analysis (release-1). This is held to be the tool's model, not
  the grid, and stands as a `tool:` row; no own IR check stands in, and the
  figure of the top's own cells is read from the sign-off's own voltage
  file. Tried again on signoff-3's top and in signoff-4 with the same
  result.
- The top's registers sit at about 693 ps of clock insertion delay at SS
  (signoff-4), set by the farthest north partition, against the aim of
  about 500 ps.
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
| make signoff | both levels to GDS, both sign-off runs with --record, the project's checks and the hand-off; the closing run took 4 h 30 min (signoff-4) |
| make size-table | cells per RTL module of both levels from a hierarchical synthesis (the module cell counts document) |
| make checks | the project's own checks (scan shift, four-state, flat timing, clock slew) |
| make handoff | the views of both levels, the cell-list script and reports, and a manifest, in build/handoff |
| make checks-bad | each own check on a bad input, which must fail |

Each flow stage reruns only when the content of its inputs changes.
Build outputs go to build/, which may be a link to a cache folder.
