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

![Routed top lnb_top with six partitions (run top-route-3)](runs/top-route-3.png)

The routed top (run top-route-3): six partitions in two rows of three, the
stream pipeline in the south strip, AHB-Lite, resets and clock entry in the
west band.

## Status

The RTL is frozen (Specification, section 17). The partition is signed off:
`signoff run signoff/lnb_part.toml` ends in SIGNOFF PASS in both modes
(run signoff-1). The top is routed, streamed to GDS and run through
every check, and it is not signed off: its misses stand in signoff/pending
with their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff-1 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; slack, electrical, clocks, ir and drc fail (pending) | signoff-1 |
| Setup at SS, partition | 0 ps | +17.5 ps | signoff-1 |
| Hold at FF, partition | 0 ps | +10.7 ps | signoff-1 |
| Setup at SS, top | 0 ps | -456 ps (670 endpoints); flat timing -445 ps | signoff-1, checks-1 |
| Hold at FF, top | 0 ps | -58 ps (178 endpoints); flat timing -58 ps | signoff-1, checks-1 |
| Clock-pin slew at TT | at most 60 ps | 54.4 ps (partition), 104 ps at one top pin | signoff-1 |
| Off-list instances | 0 | 0 at both levels | part-route-2, top-route-2 |
| SLVT share, without fill, decap and taps | at most 28% | 6.2% (partition), 0.89% (top) | part-route-2, top-route-2 |
| Partition utilization | 53% | 52.7% routed | part-route-2 |
| Channels between partitions | at most 12 um | 11.988 um and 12.0 um | top-route-2 |
| Static IR drop | 1.5% | 0.95% (partition), 1.556% (top, open) | signoff-1 |
| Cycles per row of 512 columns per partition | at most 512 | 512 | bench, workload run |
| Cycles per 512-column row | at most 86 | 86 at 6 partitions | bench, short run |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 15 of 20, top 28 of 30 and 20 of 20 | mutants-2 |
| Coverage of lines and branches | 90% | 100% and 100% (partition), 99.6% and 99.7% (top) | signoff-1 |

The partition count is 6, the count nearest the planned chip size at the
measured partition size (run synth-1): 42 SRAM macros, rows of 512 to
3,072 columns.

## Open items

- The top fails sign-off (run signoff-1): setup -456 ps at SS and
  hold -58 ps at FF, 292 pins over the slew limit, port-register skew of
  144 ps against 47 ps, IR drop 1.556% against 1.5% and 6,536 V6 spacing
  markers. Each stands in signoff/pending with its figure. The slew and the
  worst setup paths come from ECO repeaters that drive hops across a
  partition; two ways of upsizing them made timing worse
  (runs top-route-2 and top-route-3). The committed top flow (widened
  via pitch, the first pass's ECO repairs with a whole reroute) was run
  from the floorplan to GDS with the final partition views and routed with
  no violations, but it has not been run through sign-off, so the deck's
  verdict on the via pitch and the timing of that database are not known
  (run top-route-3).
- The project's flat timing check fails with the top (setup -445 ps, hold
  -58 ps, run checks-1), and its four-state check on the routed
  netlists reads every control output unknown within about 1 us, most
  likely from unwritten memory data through gate-level muxes; the RTL run
  passes. Not investigated further.
- `make signoff` rebuilds both levels from a clean checkout and runs both
  sign-off runs and the project's checks. In this pass its steps were run
  one by one on the build tree (run signoff-1 and later records), not
  as one run from an empty build folder.
- The top's tree builder gives registers a spread of about 200 ps (5th to
  95th percentile at SS), which costs about 11,000 hold buffers and the
  port-register skew (run top-route-2).
- Mutation survivors without a port-visible effect are listed in
  run mutants-2, with the reason for each.
- The bench run from a random start (`scripts/sim/run_bench.sh --init
  random --seed N`) fails all twelve runs for about 3 seeds in 40, because
  the assertions' reset guard can be set by a flop that starts low before
  the reset has reached it. The fix lies in the frozen RTL files and waits
  for the next RTL change (run drain-stress-1).
- The cause of an old drain failure at 8/9 rate with an 8-entry FIFO is not
  known; 480 drain stress runs at 6, 7 and 8 partitions pass on the present
  RTL (run drain-stress-1).
- The hold, slew and reroute steps of the partition's and the top's ECO
  stages repeat about 15 lines between flow/lnb_part/eco.tcl and
  flow/lnb_top/eco.tcl. They move to a shared file with the next partition
  run, since any change to the partition's stage script reruns it.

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
| make bench | the testbench on the RTL, every run |
| make bench-parts | the testbench at 7 and 8 partitions |
| make part-layout | lnb_part to GDS, views, pictures, cell list and floorplan check |
| make top-gds | lnb_top to GDS (needs the partition's views and GDS) |
| make signoff | both levels to GDS, both sign-off runs with --record, then the project's checks |
| make checks | the project's own checks (scan shift, four-state, flat timing, clock slew) |
| make checks-bad | each own check on a bad input, which must fail |

Each flow stage reruns only when the content of its inputs changes.
Build outputs go to build/, which may be a link to a cache folder.
