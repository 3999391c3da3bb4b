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

![Routed top lnb_top with six partitions (run top-route-4)](runs/top-route-4.png)

The routed top (run top-route-4): six partitions in two rows of three, the
stream pipeline and the clock trunk in the south strip, AHB-Lite and the
resets in the west band, clk at the south end of the west edge.

## Status

The RTL is frozen (Specification, section 17); the assertions' reset
guards changed after the freeze, with no logic behind them. The partition
is signed off: `signoff run signoff/lnb_part.toml` ends in SIGNOFF PASS in
both modes (run signoff-2). The top is routed and streamed to GDS with a
clock structure of its own (runs top-clock-1 and top-route-4), and it is
not signed off: its misses stand in signoff/pending with their figures.
No run of `make signoff` from an empty build folder has been made; the
levels were built and judged step by step.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-2 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; slack, electrical, clocks, routing, lvs, sdc and levels fail (pending) | signoff-2 |
| Setup at SS, partition | 0 ps | +29.9 ps | signoff-2 |
| Hold, partition | 0 ps | +7.0 ps (FF) | signoff-2 |
| Setup at SS, top | 0 ps | -92.7 ps (19 endpoints) | signoff-2 |
| Hold, top | 0 ps | -26.9 ps at FF (55 endpoints), -20.2 ps at SS | signoff-2 |
| Clock-pin slew at TT | at most 60 ps | 36.3 ps (partition), 130.6 ps at one top pin | signoff-2 |
| Port-register skew, top | 5% of the period (47 ps) | 33.8 ps at most (FF) | signoff-2 |
| Top registers' clock spread, 5% to 95% at SS | (design aim) | 25.8 ps, against about 200 ps with the stock tree | top-route-4 |
| Off-list instances | 0 | 0 at both levels | part-route-3, top-route-4 |
| SLVT share, without fill, decap and taps | at most 28% | 9.48% (partition), 0.73% (top) | part-route-3, top-route-4 |
| Partition utilization | 53% | 53.1% routed (open) | part-route-3 |
| Channels between partitions | at most 12 um | 11.988 um and 12.0 um | top-route-4 |
| Static IR drop | 1.5% per level | 0.95% (partition), 0.43% (top) | signoff-2 |
| Cycles per row of 512 columns per partition | at most 512 | 512 | bench, workload run |
| Cycles per 512-column row | at most 86 | 86 at 6 partitions | bench, short run |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 15 of 20, top 28 of 30 and 20 of 20 | signoff-2 |
| Coverage of lines and branches | 90% | 100% and 97.6% (partition), 99.6% and 98.5% (top) | signoff-2 |

The partition count is 6, the count nearest the planned chip size at the
measured partition size (run synth-1): 42 SRAM macros, rows of 512 to
3,072 columns.

## Open items

- The top fails sign-off (run signoff-2): setup -92.7 ps at SS on the
  broadcast of the row constants to the north partitions, whose nets the
  router takes round the partitions; hold -26.9 ps at FF (55 endpoints);
  145 pins over the slew limit, the worst the scan-enable pins of the
  copied column clock gates (1.41 ns), which slew repair left out under
  case analysis; one register clock pin at 130.6 ps at TT; one short
  between VDD, VSS and a signal net over partition g_part[1] (the 30
  router markers of run top-route-4). The SDC's crossing bound in shift
  mode was 10 ns against the 943 ps limit. The slew repair and the SDC
  were fixed after the run (commit 51a9acf) and not run again.
- The top's ECO stage made timing worse on its first round (setup -240.5
  ps and 267 slew pins after its reroute, against -92.6 ps and 145 before)
  and was stopped in its second round; sign-off judged the routed database
  from before the ECO (run top-route-4).
- In run top-route-4 the top's first clk scan chain was cut when the
  chains were stitched again by clock leaf (1,842 of 2,777 flops), so the
  project's scan shift and floorplan checks fail on the top; the stitching
  was fixed after the run (commit 915e6c3) and not run again.
- The top's registers sit at about 710 ps of insertion delay at SS, set by
  the farthest north partition's pin, about 650 um of wire from the clk
  port. The tree needs about 2,000 hold buffers, about 450 of them on
  input-port paths, against the aim of a few hundred (run top-clock-1).
- The project's flat timing check fails on the same row-constant nets,
  -223.5 ps setup at SS, and on the top's hold endpoints, -26.9 ps at FF
  (run checks-2).
- The partition fills 53.1% of its core against 53% after the netlist grew
  by 859 cells with the changed assertion guards; the outline is frozen
  (signoff/pending, run part-route-3).
- `make signoff` has not been run from an empty build folder, and release
  1.0 is not declared.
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
| make signoff | both levels to GDS, both sign-off runs with --record, then the project's checks |
| make checks | the project's own checks (scan shift, four-state, flat timing, clock slew) |
| make handoff | the views of both levels, the cell-list script and reports, and a manifest, in build/handoff |
| make checks-bad | each own check on a bad input, which must fail |

Each flow stage reruns only when the content of its inputs changes.
Build outputs go to build/, which may be a link to a cache folder.
