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

The pictures are the top's routed database from run top-2 (604.3 x 123.1 um)
and the tap partition's from run tap-4 (114.2 x
110.2 um of core), drawn by scripts/layout_png.py from its final DEF; the
combiner's (run comb-3) is doc/images/fbc_comb_route.png.

**Status: not signed off.** Every level has been taken from its scan netlist
through clock trees, routing and GDS. The partitions have full sign-off runs
on record, and the top's run had finished every check but DRC (and the
checks after it) when this landed (run table, record *First pass from scan
to GDS at every level*).
`fbc_comb` passes its sign-off; the misses of the other levels stand in
signoff/pending with their figures. RTL freeze is declared below.

## Targets and results

Figures are from the first pass from scan to GDS (runs comb-3, tap-4 and
top-2 in runs/runs.rst, flow of commit 284e3ea with the top's GDS merge of
the landing commit). Sign-off figures are from `signoff run` on each routed
layout, flat figures from scripts/flat_timing.tcl on the three levels.

| target | limit | measured | source |
|---|---|---|---|
| throughput, full slot rate | at least 61.44 Msps | 62.5 Msps | bench run `workload`, every level |
| donor latency, west to east | at most 8 cycles | 6 cycles | bench, all runs |
| loop, partial sums to errors | at most 22 cycles | 21 at a spacing of 68 | bench run `lte`, check_loop |
| sign-off, fbc_comb | SIGNOFF PASS | PASS (26 checks) | run comb-3 |
| sign-off, fbc_tap | SIGNOFF PASS | OPEN: mutants 25 of 30, one gate's output slew 454 ps, 13 clock pins at 68 ps of slew at TT | run tap-4 |
| sign-off, fbc_top | SIGNOFF PASS | failing, DRC not finished at landing: slew (scan_mode net, 1.36 ns), hold -9.8 ps, shift setup -212 ps, crossings (listed since, `--only crossings` passes), port skew 87.6 ps, static drop 3.1% / 3.9% | run top-2 |
| setup and hold in each partition | met at SS and FF | comb +17.9 / +16.7 ps, tap +15.0 / +14.3 ps | runs comb-3, tap-4 |
| flat setup and hold across the hierarchy | met | -75.0 / -23.0 ps (func, SS), hold -13.1 ps at FF | flat timing, runs top-2, tap-4, comb-3 |
| insertion delay, every flop and SRAM clock pin | at most 595 ps | 561 ps | flat timing |
| skew across both levels | at most 100 ps | 190.5 ps | flat timing |
| partition latency budgets | doc/integration.rst | missed in all five instances (runs/first_pass.rst) | flat timing |
| hold-buffer area | under 10% of cell area | 4.3% flat (tap 4.0%, comb 3.2%) | check_layout |
| SLVT share | at most 32% of cells | 4.9% flat | check_layout |
| utilization of the partitions | 52% tap, 58% comb at the outline | 60.0% and 60.6% after routing | sign-off placement figures |
| die and channels | near 5:1, channels at most 12 um | 604.31 x 123.12 um (4.91:1, 74,403 um2), 10.01 um | check_layout |
| static IR drop | 1% a partition, 2% at the top | tap 0.54%, comb 0.19%, top 3.08% VDD and 3.93% VSS | sign-off |
| scan chains | every chain shifts | 12 of 12 chains pass | scan_shift_sim.sh |
| coverage | 90% of lines and branches | tap 100/100, comb 100/100, top 99.9/99.7 | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | tap 25 and 17 (open), comb 29 and 14, top passes | sign-off mutants |

The misses stand in signoff/pending with their figures and causes.

## RTL freeze

RTL freeze is declared at this landing. The last RTL change was the split
of the coefficient update's products (commit 57e4237), which the tap's
placement with scan called for. The partition outlines are fixed from the
scan netlists at 52% and 58% (114.21 x 110.16 um and 62.532 x 110.16 um,
`FBC_CORE_WIDTH` in each config), and the die is 604.314 x 123.12 um. Any
later RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: scan at every level (swap ahead of the outline, chains stitched by
location, synchronizer pairs kept together, one clock a chain, so no lockup
latch), clock trees with the regfiles and the SRAM on the register tree and
the top's trunks and pads, routing and GDS at every level, the partitions'
LEF and Liberty at each corner from the routed databases (one corner a
session) and the same views of the routed top, full sign-off runs at every level, the own checks (flat timing and
clock figures, layout figures, loop, scan shift, four-state) each with its
broken case, coverage at every level, `make layout` and `make signoff`, and
RTL freeze.

Open: the misses in signoff/pending, mainly the top's clock tree (skew 190.5
ps, latency budgets, port skew), the slews of the history write gate and of
some top nets, the top's crossing entries, and flat setup and hold. The top
was routed on the tap's views from its clock-tree stage; it must be rebuilt
on the routed views. The flat figures of shift mode are not usable yet (see
signoff/pending, clock_figures).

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
machine, while routing runs shared the cores, it passed all 17 steps at
commit 92be644 in about 20 minutes.
