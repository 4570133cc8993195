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

![fbc_tap after routing: the history regfile at the top left, the coefficient regfiles on the right](doc/images/fbc_tap_route.png)

The picture is the tap partition's routed database from run tap-4 (114.2 x
110.2 um of core), drawn by scripts/layout_png.py from its final DEF; the
combiner's (run comb-3) is doc/images/fbc_comb_route.png.

**Status: not signed off.** Every level has been taken from its scan netlist
through clock trees, routing and GDS, and has a full sign-off run on record
(run table, record *First pass from scan to GDS at every level*).
`fbc_comb` passes its sign-off; the misses of the other levels stand in
signoff/pending with their figures. RTL freeze is declared below.

## Targets and results

FIGURES_TABLE

## RTL freeze

RTL_FREEZE

## Closed and open

CLOSED_OPEN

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
machine it took 18 minutes and passed all 14 steps at commit 11f5a24.
