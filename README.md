# Siargao-FBC

Siargao-FBC is a four-band adaptive feedback canceller for a vehicular
on-frequency repeater. Donor-side samples of four 10 MHz LTE bands arrive
interleaved, and each leaves with the service antenna's leakage removed. Every
band has a fast and a slow NLMS filter of 64 complex taps, whose estimates are
mixed by a convex combination, with a detector that reloads the slow filter
after a sudden coupling change. The reference of both filters is the block's
own output, delayed by 1 to 64 samples in an SRAM delay line.

It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as four placed tap
partitions (`fbc_tap`, 16 taps of every band and filter each), one combiner
partition (`fbc_comb`) and a top (`fbc_top`) with the delay-line SRAM and the
register ring.

![fbc_top after placement: the west strip with the delay-line SRAM, four tap partitions and the combiner](doc/images/fbc_top_place.png)

The picture shows run top-1 (die 574 x 123 um), drawn by
scripts/layout_png.py from the placed database.

**Status: not signed off.** Every level is synthesized and placed at full
size, and the testbench passes at every level. Scan insertion, clock trees,
routing, GDS and the full sign-off are not done yet, and RTL freeze has not
been declared.

## Targets and results

Bench figures are from `signoff run --only lock,design,bench` at commit
b62f4a5, placement figures from the runs of the *Run table* with the flow of
commit 92dde6d.

| target | limit | measured | source |
|---|---|---|---|
| throughput, full slot rate | at least 61.44 Msps | 62.5 Msps | bench run `workload` |
| donor latency, west to east | at most 8 cycles | 6 cycles, every run | bench, all runs |
| loop, partial sums to errors | at most 22 cycles | 21 at a spacing of 68 | bench run `lte` |
| setup at SS after placement, fbc_tap | WNS no worse than -50 ps | -16.3 ps | run tap-3 |
| setup at SS after placement, fbc_comb | WNS no worse than -50 ps | +27.8 ps | run comb-2 |
| setup at SS after placement, fbc_top | WNS no worse than -50 ps | +107.2 ps (own paths) | run top-1 |
| SLVT share | at most 32% of cells | 6.5% tap, 0% comb, 0% top | runs tap-3, comb-2, top-1 |
| utilization of the partitions | 52% tap, 58% comb at synthesis | 52% and 58% (56.7% both after placement and repair) | runs tap-3, comb-2 |
| mutants caught | 26 of 30, 14 of 20 control | tap 25 and 17, comb 29 and 14, top 26 and 15 | runs tapbench_mut2, verif3_comb, verif3_top |
| insertion delay, skew, hold at SS and FF | 595 ps, 100 ps, met | not measured | needs the clock trees |
| static IR drop | 1% a partition, 2% at the top | not measured | needs routing |

The tap partition's mutant figure misses its bar and is listed in
signoff/pending with the reason for each survivor.

## Closed and open

Closed: the specification (*Siargao-FBC design plan*), *Siargao-FBC
interface*, the review table (*Siargao-FBC design review*), the *Siargao-FBC
verification plan*, the bit-exact reference model, the
full RTL of every level, the self-checking top-level testbench with twelve
runs and a unit bench of the tap partition, SDCs by level and mode, the flow
through placement of every level on its designed floorplan, the CI gate and
floorplan check, a proof of the image holding register and a four-state reset
simulation.

Open: scan insertion, clock trees, routing, GDS and the hand-off views, the
full sign-off at every level, gate-level simulation, coverage and the own
timing scripts, RTL freeze, and the items in signoff/pending. A first route
trial of the combiner stopped in global routing with congestion (run record
*fbc_comb route trial after placement*), and the stock clock tree on the tap
partition clocked its regfiles 190 ps before its registers, which cost 9,372
hold buffers (run record *fbc_tap clock tree trial after placement*).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (package, wrappers), tap/, comb/, top/ |
| models/ | behavioural models of the regfile and SRAM macros |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tb/ | the self-checking top-level testbench |
| tests/ | cases/ (generated and hand-written inputs), formal/ and fourstate/ checks |
| flow/ | ORFS configuration, Tcl hooks and SDCs of every level |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | plan, interface, integration notes, verification plan, review table |
| runs/ | the run table and the records of deciding runs |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, SBY with z3, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD and KLayout. Only SIGNOFF PASS counts as signed
off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the CI checks: bench and mutants at every level, fbc_tap through global placement with its gate, early sign-off checks at every level, the floorplan check and the own checks; ends with `ci: N passed, M failed` |
| `make cases` | regenerates tests/cases from the reference model |
| `make function` | bench and mutants at every level through the sign-off command |
| `make place` | every level through placement |
| `make early` | the sign-off command's early checks on the placed levels |

CI runs `bash .ci/run`, which runs `make ci`. From a fresh clone on this
machine it took 18 minutes and passed all 14 steps at commit 11f5a24.
