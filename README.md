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

![fbc_top after routing: the west strip with the delay-line SRAM, four tap partitions and the combiner](doc/images/fbc_top_route.png)

![fbc_tap after routing: the history regfile at the top left, the coefficient regfiles on the right](doc/images/fbc_tap_route.png)

The pictures are the top's routed database after its ECO (run top-4,
604.3 x 123.1 um) and the tap partition's from run tap-5 (114.2 x 110.2 um
of core), drawn by scripts/layout_png.py from each final DEF; the
combiner's (run comb-4) is doc/images/fbc_comb_route.png.

**Status: not signed off.** Every level has been rebuilt from an empty build
folder through scan, clock trees, routing, GDS and its hand-off views, and
has a full sign-off run on record (run table, record *Second pass: balanced
macro clocks and a tree a region*). `fbc_comb` passes its sign-off, `fbc_tap`
is open on mutants alone, and the top is open on slew, static drop, DRC and
its levels. Flat timing meets the insertion and skew targets and misses
setup on the error bus. Every miss stands in signoff/pending with its figure
and cause. RTL freeze is declared below.

## Targets and results

Figures are from runs comb-4, tap-5 and top-4 (runs/runs.rst), flow of
commit 97ae64e, with the records of the landing commit. Sign-off figures
are from `signoff run` on each routed layout, flat figures from
scripts/flat_timing.tcl on the three levels with sign-off's extraction.

| target | limit | measured | source |
|---|---|---|---|
| throughput, full slot rate | at least 61.44 Msps | 62.5 Msps | bench run `workload`, every level |
| donor latency, west to east | at most 8 cycles | 6 cycles | bench, all runs |
| loop, partial sums to errors | at most 22 cycles | 21 at a spacing of 68 | bench run `lte`, check_loop |
| sign-off, fbc_comb | SIGNOFF PASS | PASS (27 checks) | run comb-4 |
| sign-off, fbc_tap | SIGNOFF PASS | OPEN (27 checks pass): mutants 25 of 30 | run tap-5 |
| sign-off, fbc_top | SIGNOFF PASS | OPEN (25 checks pass): slew on long nets (26 pins at SS), static drop, DRC (641 M6.W.2 markers), and its levels while the tap is open | run top-4 |
| setup and hold in each level | met at SS and FF | comb +23.8 / +12.3 ps, tap +4.4 / +13.2 ps, top +48.5 / +3.4 ps | runs comb-4, tap-5, top-4 |
| flat setup and hold across the hierarchy | met | -99.3 ps setup (func, SS), hold +13.0 ps at SS and -10.0 ps at FF | flat timing, run top-4 |
| insertion delay, every flop and SRAM clock pin | at most 595 ps | 540.4 ps | flat timing, run top-4 |
| skew across both levels | at most 100 ps | 83.4 ps (core_clk), 45.2 ps (ring_clk) | flat timing, run top-4 |
| partition latency budgets | doc/integration.rst | each instance a few ps outside its budget | flat timing, run top-4 |
| hold-buffer area | under 10% of cell area | 4.0% flat (tap 4.0%, comb 3.2%) | check_layout |
| SLVT share | at most 32% of cells | 4.6% flat | check_layout |
| utilization of the partitions | 52% tap, 58% comb at the outline | 59.7% and 60.5% after routing | check_layout |
| die and channels | near 5:1, channels at most 12 um | 604.31 x 123.12 um (4.91:1, 74,403 um2), 10.01 um | check_layout |
| static IR drop | 1% a partition, 2% at the top | tap 0.54%, comb 0.19%, top 2.83% VDD and 3.71% VSS | sign-off |
| scan chains | every chain shifts | 12 of 12 chains pass | scan_shift_sim.sh |
| coverage | 90% of lines and branches | tap 100/100, comb 100/100, top 99.9/99.7 | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | tap 25 (open), comb and top pass | sign-off mutants |

## RTL freeze

RTL freeze is declared. The last RTL change was the split of the
coefficient update's products (commit 57e4237), which the tap's placement
with scan called for. The partition outlines are fixed from the scan
netlists at 52% and 58% (114.21 x 110.16 um and 62.532 x 110.16 um,
`FBC_CORE_WIDTH` in each config), and the die is 604.314 x 123.12 um. Any
later RTL change needs a reason from a report, a review or a failing test.
The flat setup miss on the error bus, which crosses the die in one cycle,
is a report that could give such a reason; a register stage on that bus
would use the loop's one spare cycle (21 of 22).

## Closed and open

Closed: scan at every level (swap ahead of the outline, chains stitched by
location, synchronizer pairs kept together, one clock a chain, so no lockup
latch), clock trees with balanced macro clock pins in the partitions and a
tree for each region of the top's own sinks with padded trunks, the ECO
stage on the routed top (slew repair, trunk balance, hold and setup),
routing and GDS at every level, the partitions' and the top's LEF and
Liberty at each corner (one corner a session), full sign-off runs at every
level, the own checks (flat timing and clock figures, layout figures, loop,
scan shift, four-state) each with its broken case, coverage at every level,
`make layout` and `make signoff`, and RTL freeze.

Open, each in signoff/pending: the tap's mutants (25 of 30); the top's slew
on long nets (26 pins at SS), its static drop, which sign-off reads at the
centre point of each tap instance, and 641 M6.W.2 width markers at the
stacks from M5 to M8 over the partitions; and flat setup on the error bus
(-99.3 ps) with flat hold at FF (-10.0 ps).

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
| `make ci` | the CI checks: bench, coverage and mutants at every level, fbc_tap through global placement with its gate, early sign-off checks at every level, the floorplan check and the own checks; ends with `ci: N passed, M failed` |
| `make cases` | regenerates tests/cases from the reference model |
| `make function` | bench and mutants at every level through the sign-off command |
| `make place` | every level through placement |
| `make early` | the sign-off command's early checks on the placed levels |
| `make layout` | every level to GDS, with the partitions' LEF and Liberty at each corner, one corner a session |
| `make signoff` | `make layout`, then `signoff run` in full at every level and the own checks (scripts/signoff.sh); ends with `signoff: N passed, M failed` |

CI runs `bash .ci/run`, which runs `make ci`. From a fresh clone on this
machine it passed all 17 steps at commit 62a8d19 in about 17 minutes.
