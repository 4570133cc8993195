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

The pictures are the top's routed database after its ECO (run top-7,
604.3 x 123.1 um, with the repeaters in the channels) and the tap
partition's from run tap-5 (114.2 x 110.2 um of core), drawn by
scripts/layout_png.py from each final DEF; the combiner's (run comb-4) is
doc/images/fbc_comb_route.png.

## Release 1.5 (resets across the two clocks)

Release 1.5 mends the ring node's image and status handshakes after a reset
of one clock domain, times every gated flop in shift mode, and stitches
both reset synchronizers as synchronizers (run record *Release 1.5: resets
across the two clocks*). The RTL, model and testbench changes are a patch
set on ECO1's copy of the sources (eco/eco2, applied by `make sources`), and
the top is laid out again from synthesis on that RTL as level `fbc_top_r15`
with fbc_top_r14's recipe (flow/r15.mk: its die, grid, bus plan, partition
and SRAM places), with a fourth ECO round. The partitions keep release
1.4's layouts (fbc_tap's release 1.0 layout, ECO1's combiner) and are signed
off again on the shift SDCs that now leave `scan_en` free.

- The node holds `image_req` low and `dirty` set while it sees the core in
  reset, and sends one edge after it sees the core running, so the core
  captures only an image sent after its reset.
- The core sees the ring's synchronized reset (`u_status.u_ring_sync`),
  holds `status_req` low and loads no snapshot while the ring is in reset.
- The node holds its status registers at the core's reset values while it
  sees the core in reset.
- The shift SDCs of all three levels leave `scan_en` free, and the top's
  bounds `scan_en` into ring_clk. scripts/shift_clocks.tcl counts the clock
  pins that have no clock (tests/cases/shift_clocks sees it fail with the
  old case line).
- The stitcher lists every synchronizer's first stage by its module from
  synthesis, and stops when one matches no scan flop.

The testbench keeps its twelve runs; four directed scenarios (*Siargao-FBC
verification plan*, Resets across the two clocks) fail on release 1.1's
RTL with 25, 13, 18 and 11 mismatches and pass on release 1.5's.

The release 1.5 build is one `make signoff` in the development checkout,
with an empty build folder, on one machine, in two starts. The first, at
commit 90499cb from 18:36 UTC on the 30th, built both partitions and the
top through its route and first ECO round, and stopped in the second round
when that session ended. The second, at commit cf5cc66 from 23:41 UTC on
the 30th, kept the same build folder: the flow's content stamps found every
partition stage, the top's stages through its route and its first round,
and both partitions' views up to date, and it ran the partitions' sign-off
runs again from their start, the top's rounds 2 to 4, its views, its
sign-off run and the own checks. Between the two commits only the top's
sign-off configuration (commit 95da726, the shift-mode reset entry's
scheme), this README, the run records, a pending row and the picture
changed. Rounds 2 to 4 started from +19.7 / +6.9, +9.0 / +9.7 and
+5.6 / +10.8 ps (setup at SS / hold at FF), as in the development build of
the previous session, and the top's figures came out the same as that
build's, as its record check shows. The build ended `signoff: 24 passed, 5 failed`
at 04:42 UTC on the 31st (the five: the tap's and the top's OPEN verdicts,
long_nets, view_tables and view_accuracy). Release 1.5 is **not declared**: no release
build ran in a fresh clone, and the top is open on the same two rows as
release 1.4's.

| level | `signoff run` in the release 1.5 build |
|---|---|
| fbc_comb_eco1 | SIGNOFF PASS, 29 checks (lock among them), record 18 of 18 |
| fbc_tap | SIGNOFF OPEN: mutants 25 of 30 (bar 85%; 24 of 30, 80.0%, by the design's own bench, which binds at a release), control 18 of 20; 28 checks pass, record 18 of 18 |
| fbc_top_r15 | SIGNOFF OPEN: 28 checks pass, record 19 of 19; open: ir (the 'tool:' row, 2.6994% VDD at u_tap3 (465.408, 61.584), 1.52% VSS) and levels (it reads the tap's open run) |

fbc_top_r15's run passed crossings with 95da726's shift-mode entry (10 of
10 items, the entry printed as listed and not verified), electrical,
slack (36 of 36), constrained, exceptions, sdc, bench, coverage, gatesim,
mutants, equiv, lvs and drc (159 of the die's 793 windows, 6,325 s).

Figures of that build, with release 1.4's build beside:

| item | fbc_top_r15, release 1.5 build | fbc_top_r14, release 1.4 build | source |
|---|---|---|---|
| setup and hold in the command's run | +23.5 ps, +10.2 ps | +19.7 ps, +10.7 ps | build/signoff/fbc_top_r15 |
| flat timing, func SS setup / FF hold | +4.4 ps / +5.2 ps (shift +252.8 / +5.2 ps) | +4.4 ps / +9.3 ps (shift +290.5 / +9.3 ps) | own checks, build/signoff/r15/flat |
| core_clk insertion at SS (at most 595 ps) | 538.6 ps | 544.3 ps | clock_figures |
| skew core_clk SS / FF, ring_clk SS / FF (at most 100 ps) | 84.4 / 51.0, 36.4 / 54.7 ps | 74.9 / 56.0, 66.7 / 44.5 ps | clock_figures |
| latency budgets, all five instances | met in both modes (u_tap3's pin from 178.1 ps at SS, its budget from 178 ps) | met | clock_figures |
| a clock at every register and macro clock pin in shift | every level (scripts/shift_clocks.tcl) | not checked | shift_clocks steps |
| worst paths across partition pins, top's run against flat | within 10 ps | within 10 ps | boundary_paths |
| hold buffers, SLVT | 3.95%, 4.60% | 3.96%, 4.59% | check_layout.tcl |
| scan shift, four-state, loop | pass: 12 of 12 top chains and both chains of each partition; loop 21 cycles; four-state | pass | own checks |
| own drop check | 1.27% VDD, 1.69% VSS; 2.21% with a tap's own | the same | top_ir step (`make top-ir`), its case failing as it should |
| grid rows: every M6 pad over a partition inside one router row | met, 195 rows without an M6 track over the partitions | the same | m6_rows step |
| long-net target | not met: 161 of 1,139 hops over 1.25 (worst with one load 1.737), 360 margin hops, 130 buffers off a gap; 198 split buffers, 119 of them off a gap; a comment in signoff/pending | 161 of 1,185, 372, 132; 190, 117 | long_nets step |
| top views | in the build (cf5cc66): characterized in 70 min beside the top's run; view tables FAIL at SS (10 probes outside 1 ps or 1% in each mode, all on `ring_in_data` pins); accuracy FAIL on `scan_in[11]` (setup at SS in shift, the view 25.6 ps pessimistic, not listed). Mended at 7313c9a and run again on the build's databases (build/signoff/r15_views): **view tables PASS** (the top's six views within 1 ps or 1% of 29,440 and 29,600 probes, the largest 0.81 ps), **accuracy PASS** with 105 listed misses, the top's ports 1.7 ps below to 9.1 ps above flat timing in setup at SS | tables pass; accuracy PASS with 107 listed | view_tables, view_accuracy steps; record *Release 1.5*, The top's views |
| hand-off folder | build/views/release_1.5: 12, 12 and 15 files | build/views/release_1.4 | views_release_1.5 step, *Siargao-FBC integration notes* |
| build time | first start 18:36 to its stop in round 2; second start 23:41 to 04:42 (5 h 1 min) | 4 h 24 min | the build's log |

The top's views are those of commit 7313c9a, which mends both failed view
checks (the trace: record *Release 1.5: resets across the two clocks*, The
top's views; the views: *Siargao-FBC integration notes*, Release 1.5's top
views). The view steps of `make signoff` (the three levels'
characterization, view_tables and its case, view_accuracy and the hand-off
folder) ran at 7313c9a on the build's databases, by a scratch driver that
calls them as scripts/signoff.sh does, from 07:31 to 09:51 UTC on the
31st: all seven steps passed, the partitions' views came out byte for byte
the build's, and view_accuracy passes with 105 listed misses of one cause,
a view's clock pin lumped as one capacitance (the `view_accuracy` row in
signoff/pending). Since commit e042b39 a listed line's limit carries its
sign, so a cause of kinder views lists no more pessimistic miss; the check
tabulated again at e042b39 on that run's session reports gives the same
105 listed misses. No full `make signoff` has run at 7313c9a or later.

Open with release 1.5:

- A release build in a fresh clone, on which release 1.5 would be declared.
- The tap's mutants row (25 of 30), which keeps the top's levels check
  open, and the drop's 'tool:' rows, as in release 1.4. fbc_top_r15's was
  tried again in a run of power and ir alone on the build's database at
  commit 93cbc1f (14:32 UTC on the 31st): the same 2.6994% VDD at u_tap3.
  The rows of the earlier tops were not tried again, since this build
  holds none of their databases.
- The long-net target: 161 of 1,139 hops over 1.25 times their half
  perimeter, 360 hops with wire in a margin and 130 buffers off a gap
  (a comment in signoff/pending; release 1.4's recipe, so what limits it
  is as written for fbc_top_r14).
- The top's clock ports on its r15 views: each is its net's total
  capacitance behind the SDC's BUFx4, so paths into the top's core_clk
  registers are up to 9.1 ps kinder in setup on the views than flat at SS
  (3.6 ps at FF), and into its ring_clk registers up to 2.6 ps; 31 listed
  misses of view_accuracy (the `view_accuracy` row in signoff/pending).
  No one capacitance serves core_clk's earliest and latest registers; a
  clock buffer at each clock port, a layout change, would mend it. The
  fitted input capacitances hold for the SDC's BUFx4 alone.
- In the top's placement repair, one path from the `ring_rst_n` pin to
  `u_status.u_ring_sync` reads -4.4 ns and is not fixable there, since
  the repair step lifts `scan_mode`'s case analysis; sign-off times that
  path only in shift, under the top's bound of 6,450 ps from `ring_rst_n`
  to core_clk.
- Earlier items: a ring_clk leaf balance that measures each leaf again
  after a route, and release 1.3's recipes, which are not idle on a
  release 1.3 build.

![fbc_top_r15 after its four ECO rounds, release 1.5 build](doc/images/fbc_top_r15_eco_route.png)

The picture is drawn by scripts/layout_png.py from fbc_top_r15's final DEF
in the development build of the previous session, and drawn again byte for
byte from the release 1.5 build's.

## Release 1.0

Release 1.0 is declared at commit 329573b. One `make release` from a clean
checkout at that commit, with an empty build folder, built every level to
GDS and its hand-off views, ran `signoff run` and `signoff run --release` at
every level and the own checks (run record *Release build*). Its
netlists, DEFs, timing views, abstracts and hand-off SDCs came out byte for
byte those of runs tap-5, comb-4 and top-7 (GDS and SPEF files differ in
their date records only), and every figure below is that build's. Later commits add
ECO1 and change documents and signoff/pending; rtl/, flow/ and release
1.0's sign-off configurations and design files are unchanged since.

**Release 1.0 is not signed off.**

| level | `signoff run` | `signoff run --release` |
|---|---|---|
| fbc_comb | SIGNOFF PASS, 28 checks | SIGNOFF PASS |
| fbc_tap | SIGNOFF OPEN: mutants 25 of 30 (bar 26), 28 checks pass | SIGNOFF FAIL: mutants 24 of 30, since the tap's unit bench does not count at a release |
| fbc_top | SIGNOFF OPEN: ir ('tool:' row) and levels (while the tap is open), 28 checks pass | SIGNOFF FAIL: ir and levels, since nothing may be open at a release |

Every own check passes: flat timing in both modes at SS and FF, the clock
figures and latency budgets, the boundary table, the layout and scan checks
at every level, the own drop check and its broken case, the loop and the
four-state simulation. Flat timing meets setup and hold in both modes at SS
and FF, the insertion and skew targets, and every clock latency budget.

The hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, the
SDC of each mode and the scan chains of every level) come from `make views-1.0` (named `make views` at that commit)
under build/views, and *Siargao-FBC integration notes* describes them with
the port budgets, clock latencies, power, scan, resets and timing
exceptions.

## Release 1.1 (ECO1)

ECO1 mutes a disabled band: its samples leave as zero in the cycle that an
enabled one would, and after a core reset alone every band stays disabled
until the ring node's first image is applied (*Siargao-FBC integration
notes*, ECO1). It is made by scripts on the routed release 1.0 databases of
fbc_comb and fbc_top (eco/eco1), with the RTL, model, testbench and
specification changes as patches that make applies to a copy, so `make`
still rebuilds release 1.0 unchanged. The combiner gains 28 tie cells and
loses one inverter, the top swaps four AO21s for four NAND2 and NOR2 pairs,
no other cell moves, and every clock net keeps its wires (record *ECO1*).

Release 1.1 is declared at commit 7f9f58d. One `make signoff` in a fresh
clone at that commit, with an empty build folder (the release 1.1 build),
built release 1.0 and then ECO1, signed off fbc_tap, fbc_comb_eco1 and
fbc_top_eco1 and ran every own check on the ECO'd design, in 3 hours 49
minutes (record *ECO1*, Release 1.1 build). Its release 1.0 netlists, DEFs,
LEFs, timing views and hand-off SDCs came out byte for byte those of the
release 1.0 build, and every netlist, DEF, LEF, Liberty view and SDC of both
releases those of an earlier clone build at commit b5cc279 (GDS and SPEF
files differ in their date records only). Later commits change documents,
signoff/pending and a comment in the Makefile, and add release 1.2's
scripts, configuration and make targets; release 1.1's inputs (rtl/, flow/,
eco/eco1/, signoff/fbc_top_eco1.toml) are unchanged, release 1.1's sign-off
was `make signoff-1.1` up to commit c41f001, and the release 1.2 candidate build and the
release 1.2 build rebuilt every netlist, DEF, LEF and GDS of release 1.1 the
same. Commit 5bd674d changes how the own checks' flat sessions read the
partitions' SPEFs (record *Timing views*, Partition parasitics in a flat
session); on the same layouts, in the release 1.2 build's folder, flat
timing and the clock figures came out the same figure for figure and the
boundary table 0.2 ps apart on two rows.

**Release 1.1 is not signed off as a whole**: fbc_comb_eco1 is, fbc_tap and
fbc_top_eco1 are open on release 1.0's rows alone.

| level | `signoff run` in that build |
|---|---|
| fbc_comb_eco1 | SIGNOFF PASS, 28 checks (lock is not applicable in a clone without the locked limits beside it; the development checkout's run passes it, 29 checks) |
| fbc_tap | SIGNOFF OPEN: mutants 25 of 30 (bar 26), 27 checks pass |
| fbc_top_eco1 | SIGNOFF OPEN: ir ('tool:' row) and levels (while the tap is open), 28 checks pass |

Every own check passes on the ECO'd design in that build: flat timing in
both modes at SS and FF (setup +4.4 ps, hold +33.5 ps at SS and +7.4 ps at
FF in func; shift hold +22.1 and +9.6 ps), the clock figures and every
latency budget in all five instances (core_clk insertion 540.8 ps, skew
73.1 ps at SS), the boundary table, check_layout and the scan shift at
every level, the own drop check (1.56% VDD, 1.15% VSS on the top's grid)
and its broken case, the loop and the four-state simulation. Each flat
figure is within 0.5 ps of release 1.0's (record *ECO1*, Before and
after): the change moves no clock wire and no other cell.

![fbc_comb after ECO1: the 28 tie cells and the 56 rerouted nets in red](doc/images/fbc_comb_eco1_route.png)

The picture is the ECO'd combiner's final DEF, drawn by `make
eco1-pictures` (scripts/layout_png.py) with the new cells and the rerouted
nets in red; doc/images/fbc_top_eco1_route.png is the top's.

## Release 1.4 (the top laid out again)

Release 1.4 lays the top out again from synthesis as level `fbc_top_r14`
(flow/r14.mk, designs/fbc_top_r14.json, signoff/fbc_top_r14.toml), with
ECO1's RTL, release 1.3's die, partition and SRAM places and pins, a grid
whose M8 straps sit on the global router's rows, and the buses in bands
(design plan, *Bus plan of fbc_top_r14* and *Power*; run record
*fbc_top_r14: grid, bus plan and attempts*). The partitions are release
1.3's: fbc_tap's release 1.0 layout and fbc_comb_eco1's, with their
release 1.2 views. Since release 1.3 (commit 968e37c), of rtl/, models/,
eco/, the partitions' and the released tops' flow configurations, SDCs
and scripts, characterize.tcl and the released design files and sign-off
configurations, only files new to fbc_top_r14 differ (`git diff --stat
968e37c` over those paths). At commit c41f001, `make signoff` is release
1.4's recipe and `make signoff-1.3` release 1.3's.

The release 1.4 build is one `make signoff` in a fresh clone at commit
30384f5, with an empty build folder, started at 14:33 UTC on the 29th. It
ran from start to end unchanged in 4 hours 24 minutes (`real
264m1.086s`) and ended `signoff: 23 passed, 3 failed`, the three failed
lines being the tap's and fbc_top_r14's OPEN verdicts and the long-net
check, whose target is not met. Release 1.4 is declared on that build at
commit 9c4c4c0, which changes only the README, the run records, the design
review and the reasons in signoff/pending (whose row names stay the same)
since 30384f5; the commit after it changes only the README.

**Release 1.4 is not signed off as a whole**: fbc_comb_eco1 is; fbc_tap is
open on its mutants row, fbc_top_r14 on the drop's 'tool:' row and on its
levels check while the tap's row stands, and the long-net target is not
met (a comment in signoff/pending, with its seven attempts and what limits
it).

| level | `signoff run` in that build |
|---|---|
| fbc_comb_eco1 | SIGNOFF PASS, 28 checks (lock is not applicable in a clone) |
| fbc_tap | SIGNOFF OPEN: mutants 25 of 30 (bar 26), control 18 of 20; 27 checks pass |
| fbc_top_r14 | SIGNOFF OPEN: ir ('tool:' row, 2.6994% VDD at u_tap3 (465.408, 61.584), 1.52% VSS) and levels (while the tap is open); 27 checks pass, DRC (3,034 s) and LVS among them; record 19 of 19 |

What the build was compared with:

- fbc_tap's and fbc_comb_eco1's netlists, DEFs and LEFs (12 files) are the
  same by SHA-256, and their GDS files (6) the same in geometry, as those of
  release 1.3's partition stages (`make -C flow tap-views comb-views` and
  ECO1's combiner) built again at commit 968e37c in a fresh clone on this
  machine, since release 1.3's own build folder did not outlast the machine
  that made it. The combiner's ECO1 synthesis netlist differs only in the
  build folder's path in its `src` attributes, the partitions' Liberty views
  are the same byte for byte and their SPEFs differ only in their date line.
  The comparison with the earlier release 1.4 build below gives the same.
- fbc_top_r14's netlists and DEFs after the route and after each of its
  three ECO rounds, and its LEF, are the same by SHA-256 as that earlier
  build's (its synthesis netlist but for `src` paths), and its two final
  GDS files the same in geometry. Every figure of the
  top's run and of the own checks below equals that build's and the
  development build's at commit 9ad4b79, and both layout pictures of
  fbc_top_r14, drawn again from this build's final DEFs by
  scripts/layout_png.py, are byte for byte the committed ones.
- Release 1.3's recipes on a release 1.3 build: on the partition build of
  commit 968e37c named above, with the checkout moved to commit 30384f5,
  release 1.3's partition steps (`make -C flow -j 2 tap-views comb-views`,
  then ECO1's `comb comb-rtl`, as `make signoff-1.3` runs them) ran in 3
  minutes. The flow found every floorplan, placement, route and view
  stage up to date ("inputs unchanged" for both partitions' views) and ran
  only the placement report that its recipe always runs, whose reports
  came out the same. ECO1's combiner found its inputs unchanged. ECO1's
  source copy was made again, because the three documents that its patch
  changes (design plan, interface, verification plan) have changed; the
  copy differs from one made at 968e37c in those three documents alone,
  and the combiner's synthesis from it, which ran again on the new copy's
  dates, gave the same netlist but for `src` paths. The top's stages of
  release 1.3 were not run, since that build holds no top.

Figures of that build, with release 1.3's build beside:

| item | fbc_top_r14, release 1.4 build | release 1.3 build | source |
|---|---|---|---|
| setup and hold in the command's run | +19.7 ps, +10.7 ps | +82.9 ps, +8.5 ps | build/signoff/fbc_top_r14 |
| flat timing, func SS setup / FF hold | +4.4 ps / +9.3 ps (shift +290.5 / +9.3 ps) | +4.4 ps / +7.4 ps | own checks, build/signoff/r14/flat |
| core_clk insertion at SS (at most 595 ps) | 544.3 ps | 540.8 ps | clock_figures |
| skew core_clk SS / FF, ring_clk SS / FF (at most 100 ps) | 74.9 / 56.0, 66.7 / 44.5 ps | 73.1 / 51.2, 34.0 / 34.6 ps | clock_figures |
| latency budgets, all five instances | met in both modes (u_tap2's pin 101.1 ps at FF against 100 ps) | met | clock_figures |
| hold buffers, SLVT | 3.96%, 4.59% | 3.98%, 4.59% | check_layout.tcl |
| scan shift, four-state, loop | pass, 12 top chains and every partition chain | pass | own checks |
| own drop check | 1.27% VDD, 1.69% VSS; 2.21% with a tap's own | 1.56%, 1.15%; 2.10% | top_ir step (`make top-ir`), its case failing as it should |
| grid rows: every M6 pad over a partition inside one router row | met, 195 rows without an M6 track over the partitions | not met (release 1.0's grid: 2,530 pads a partition across two rows, development build) | m6_rows step (`make m6-rows`) |
| long-net target | not met: 161 of 1,185 hops over 1.25 (worst with one load 1.72), 372 margin hops, 132 buffers off a gap; 190 split buffers, 117 of them off a gap; listed in signoff/pending | 226, 492, 208 (development build, `make long-nets-case`) | long_nets step (`make long-nets`) |
| top views, accuracy against flat timing | characterized in 36 min beside the top's run; view tables pass; accuracy PASS with 107 listed misses | PASS with 109 listed | view_accuracy step |
| hand-off folder | build/views/release_1.4: 12, 12 and 15 files; Liberty, LEF, netlists and SDCs the same as those written by hand after the earlier build, GDS and SPEF files not byte for byte (the SPEFs differ in their date line) | build/views/release_1.3 | views_release_1.4 step, *Siargao-FBC integration notes* |
| build time | 4 h 24 min | 4 h 57 min | `real` of `time make signoff` |

The long-net case and the top-pin check read release 1.3's top, which
this recipe does not build, so they ran on the development build only
(`make long-nets-case`, `make lef-pins`: 112 pins the same in name, layer
and shape).

The earlier release 1.4 build, one `make signoff` in a fresh clone at
commit 231c297 (started at 04:10 UTC on the 29th, 3 hours 58 minutes),
ended `signoff: 22 passed, 4 failed`: its fourth failed line was the
hand-off step, which stopped on `cp: cannot stat
'build/flow/fbc_tap/results/asap7/fbc_tap/base/fbc_tap.func.sdc'`, since
release 1.4's recipe had left out the partitions' hand-off SDCs, which
release 1.3's writes through `make views-1.0` and ECO1's views target.
Commit b19dbef adds both steps to `make signoff` (`make -C flow tap-sdc`
and ECO1's `sdc_views` for the combiner), and the build above wrote the
hand-off with them. A start before that, at commit 50eb120, was stopped
after 24 minutes: a table fix in the verification plan had broken the
context of ECO1's document patch, which the combiner's ECO applies; commit
231c297 puts the table back.

Open: the long-net target (signoff/pending, a comment with its seven
attempts and what limits it), the 'tool:' drop row (fbc_top_r14's run in
this build, with the command's version 1.6d, read the same 2.6994%), the
tap's mutants row (which keeps the levels check open), a characterizer of
this level's own for its long input port nets (three listed lines of the
accuracy check), and a leaf balance for ring_clk that measures each leaf
again after a route (run record, *ring_clk's skew, traced*; 66.7 ps at SS,
inside the target).

![fbc_top_r14 after its three ECO rounds: the top's cells in the gaps](doc/images/fbc_top_r14_eco_route.png)

The picture is drawn by scripts/layout_png.py from fbc_top_r14's final DEF
on the development build at commit 9ad4b79, and drawn again byte for byte
from both release 1.4 builds'; doc/images/fbc_top_r14_route.png is the same
layout before its ECO.

## Release 1.3 (the tap's directed tests and the top's grounded view)

Release 1.3 changes no layout and no RTL. The interface now states each tap
output's value while its valid is low and the tap's minimum core reset of
129 cycles. The tap partition's own bench checks every data output in every
cycle against that, and five directed runs aim at the mechanisms of the
five mutants that have survived since release 1.0: resets of exactly 129
cycles in every phase of a pass, idle tails of every length between passes,
and history words in every phase of the history write (*Siargao-FBC
verification plan*, tap partition bench; design review rows M1 to M5). The
top's own timing view is characterized again with every partition's SPEF
read grounded, as flat timing reads them, into build/views/release_1.3
(record *Timing views*, Release 1.3's top view). Releases 1.0 to 1.2 still
build unchanged from the same commit.

The release 1.3 build is one `make signoff` in a fresh clone at commit
968e37c, with an empty build folder, started at 03:56 UTC on the 28th.
Every netlist, DEF and LEF came out the same by SHA-256 as the release 1.2
build's (26 files), every GDS the same in geometry (12), release 1.0's and
1.1's hand-off views the same but for the date in GDS and SPEF files, every
release 1.2 view byte for byte, and the top's six release 1.3 views byte for
byte those of the development build.

Release 1.3 is declared at commit 968e37c, on that build, which ran from
start to end unchanged in 4 hours 57 minutes (`real 297m28.775s`) and
ended `signoff: 24 passed, 2 failed`, the two failed lines being the
tap's and the top's OPEN verdicts.

**Release 1.3 is not signed off as a whole**: fbc_comb_eco1 is, fbc_tap and
fbc_top_r12 are open on release 1.0's rows alone.

| level | `signoff run` in that build |
|---|---|
| fbc_comb_eco1 | SIGNOFF PASS, 28 checks (lock is not applicable in a clone) |
| fbc_tap | SIGNOFF OPEN: mutants 25 of 30 (bar 26), control 18 of 20; 27 checks pass |
| fbc_top_r12 | SIGNOFF OPEN: ir ('tool:' row, 2.6187% VDD at u_tap3) and levels (while the tap is open), 27 checks pass; record 19 of 19, setup +82.9 ps, hold +8.5 ps |

The tap's five survivors (pass gate held open, history write enable stuck
at 1, the control pipeline's tap index reset value and the two history
pointer reset values) are not caught by any of the runs aimed at them. Each
stays in its pending row with the runs tried and the reason it changes no
port within the interface. The new every-cycle check catches control mutant
94 (chain sums that load in every cycle), and was seen to fail on that
change made by hand. At a release, where only the design's bench counts,
the tap stays at 24 of 30 (a full `signoff run --release` on the
development build at commit cb70a76: SIGNOFF FAIL on mutants alone).
The sign-off command runs an extra bench on RTL only, so the tap's own runs
are not simulated on its netlists.

Every own check passed in that build: the views' accuracy against flat
timing with the top's release 1.3 view (PASS, 109 listed misses, 51
minutes), flat timing in both
modes at SS and FF (the reports line for line those of the fixed checks on
the release 1.2 build's databases: func setup +4.4 ps, hold +33.5 ps at SS
and +7.4 ps at FF), the clock figures and latency budgets, the boundary
table (the same), the views' probe checks (release 1.2's and the top's
release 1.3 views) and their broken case, the layout and scan checks at
every level, the own drop check and its broken case, the loop, the
four-state check and both hand-offs. Release 1.3's hand-off is release
1.2's with the top's six views replaced. Memory during the twelve top
sessions beside the top's run reached 44 of 47 GB, so a 12 GB swap file was
added as a guard; it was not used.

## Release 1.2 (characterized timing views)

Release 1.2 replaces the hand-off timing views and changes no layout
(*Siargao-FBC integration notes*, Timing views of release 1.2; record
*Timing views*). The project's own characterizer times each level from its
routed netlist and extracted parasitics, one sta session a corner and mode,
and writes table views: setup and hold over input and clock-pin slew with
the SDC's derates, and clock to output as a slowest-path and a
fastest-path arc over clock slew and load without them. fbc_tap's views come
from release 1.0's database, fbc_comb's from ECO1's, and the top's from the
flat ECO'd top, one view a mode. The top is signed off on the new partition
views as fbc_top_r12, on fbc_top_eco1's database. Releases 1.0 and 1.1
still build unchanged from the same commit.

Release 1.2 is declared at commit 317073d. One `make signoff` in a fresh
clone at that commit, with an empty build folder (the release 1.2 build),
built releases 1.0 and 1.1, characterized every view, signed off fbc_tap,
fbc_comb_eco1 and fbc_top_r12 and ran every own check, in 3 hours 43
minutes (record *Timing views*, The release 1.2 build). Every netlist, DEF
and LEF came out the same by SHA-256 as release 1.1's build, every GDS the
same in geometry, release 1.0's and 1.1's hand-off views the same (GDS and
SPEF files but for their date), and the twelve new views byte for byte
those of the candidate build at 570da26 and of the development build.

**Release 1.2 is not signed off as a whole**: fbc_comb_eco1 is, fbc_tap and
fbc_top_r12 are open on release 1.0's rows alone.

| level | `signoff run` in that build |
|---|---|
| fbc_comb_eco1 | SIGNOFF PASS, 28 checks (lock is not applicable in a clone) |
| fbc_tap | SIGNOFF OPEN: mutants 25 of 30 (bar 26), 27 checks pass |
| fbc_top_r12 | SIGNOFF OPEN: ir ('tool:' row) and levels (while the tap is open), 27 checks pass; record 19 of 19, setup +82.9 ps, hold +8.5 ps |

Every own check passed in that build: the views' probe check and its
broken case, the views' accuracy (107 listed misses), flat timing, the
clock figures and latency budgets, the boundary table, the layout and scan
checks, the loop, the four-state check, the drop check and the hand-off
under build/views/release_1.2.

On the worst ten partition pins of either run, the top's slack on the new
views is from 2.5 ps below to 2.8 ps above flat timing's, where release
1.1's views were up to 47.7 ps below in setup and 26.3 ps above in hold; at
the top's own ports, on its view in a wrapper, from 3.7 ps below to 10.2 ps
above. Every pin more than 1 ps kinder than flat is a listed miss of one
cause: a view's clock pin is one lumped capacitance, which the top's clock
driver reaches later than the distributed net that flat timing sees (up to
2.8 ps at the partitions' pins, 10.2 ps at the top's 30.2 fF core_clk
port).

Found while that build ran, and fixed in the own checks at commit 5bd674d
(record *Timing views*, Pin slack and path slack, and Partition parasitics
in a flat session): the accuracy check read OpenSTA's pin slack, which on a
pin inside a path can hold a clock reconvergence credit that the worst path
through the pin does not get (up to 70.4 ps), and every flat session read
each partition's SPEF in a way that kept only part of the coupling
capacitance of the partition's port nets (9.21 or 12.54 of 20.67 fF on a
tap's chain output). Neither touches a view of the partitions, which are
characterized on their own and at their ports. The own checks of commit
acdaaab, run on a copy of the release 1.2 build's folder, all pass: flat
timing and the clock figures the same figure for figure, the boundary
table 0.2 ps apart on two rows, and the accuracy check with 109 listed
misses, its worst-ten partition rows as before within 0.4 ps (1.4 ps at
the taps' scan outputs at FF), and every partition pin's view now within 3.4 ps below
and 3.7 ps above flat timing at SS (it read 121.6 ps below and 71.4 ps
above before). The top's own view keeps its build's flat read: its clock-to-output arcs
are up to 1.85 ps fast on four scan outputs, within the characterizer's 1%
tolerance, and a weakness of release 1.2. `make signoff-1.2` up to commit
c41f001 builds and characterizes release 1.2 as declared (the characterizer
and every input of the views are unchanged) and runs the fixed own checks.

## Targets and results

Figures are from the release build at commit 329573b (the *Run table*, the
record *Release build*), whose layouts are those of runs comb-4, tap-5 and
top-7. Sign-off figures are from `signoff run` on each routed layout, flat
figures from scripts/flat_timing.tcl on the three levels with sign-off's
extraction (excerpts in the record *Flat timing*). The column *release 1.5
build* gives the figures of the release 1.5 build (section *Release 1.5*:
fbc_top_r15 on the partitions of release 1.4, development checkout, commits
90499cb and cf5cc66), which is not a declared release.

| target | limit | measured (release build, 329573b) | release 1.5 build | source |
|---|---|---|---|---|
| throughput, full slot rate | at least 61.44 Msps | 62.5 Msps | 62.5 Msps | bench run `workload`, every level |
| donor latency, west to east | at most 8 cycles | 6 cycles | 6 cycles | bench, all runs |
| loop, partial sums to errors | at most 22 cycles | 21 at a spacing of 68 | 21 (check_loop) | bench run `lte`, check_loop |
| sign-off, fbc_comb | SIGNOFF PASS | PASS (28 checks), and PASS with `--release` | fbc_comb_eco1 PASS (29 checks) | release build |
| sign-off, fbc_tap | SIGNOFF PASS | OPEN (28 checks pass): mutants 25 of 30; FAIL with `--release` (24 of 30) | OPEN (28 checks pass): mutants 25 of 30 | release build |
| sign-off, fbc_top | SIGNOFF PASS | OPEN (28 checks pass): the drop row ('tool:') and its levels while the tap is open; FAIL with `--release` | fbc_top_r15 OPEN (28 checks pass): ir ('tool:', 2.6994% VDD) and levels | release build |
| setup and hold in each level | met at SS and FF | comb +23.8 / +12.3 ps, tap +4.4 / +13.2 ps, top +82.9 / +10.4 ps | comb +23.8 / +12.3 ps, tap +4.4 / +13.2 ps, top +23.5 / +10.2 ps | release build |
| flat setup and hold across the hierarchy | met | setup +4.4 ps (SS, inside u_tap0), hold +7.4 ps (FF); shift +366.4 / +10.1 ps | setup +4.4 ps (SS), hold +5.2 ps (FF); shift +252.8 / +5.2 ps | flat timing, release build |
| insertion delay, every flop and SRAM clock pin | at most 595 ps | 540.8 ps | 538.6 ps | flat timing, release build |
| skew across both levels | at most 100 ps at SS and FF | core_clk 73.1 ps (SS) and 51.2 ps (FF), ring_clk 34.0 ps (SS) and 34.6 ps (FF) | core_clk 84.4 / 51.0 ps, ring_clk 36.4 / 54.7 ps (SS / FF) | flat timing, release build |
| partition latency budgets | *Siargao-FBC integration notes* | met in all five instances at SS and FF (taps' pins 192.7 to 215.0 ps, combiner's 299.9 to 315.5 ps at SS) | met in all five instances at SS and FF | flat timing, release build |
| worst paths across partition pins | top's run within 10 ps of flat, or explained | hold within 1.7 ps but two outputs of u_comb (11.1 and 11.2 ps); setup 45 to 48 ps pessimistic in the top's run (views at a 200 ps input slew, pins at 14 to 20 ps) | every worst path within 10 ps of flat | boundary_paths.py, release build |
| hold-buffer area | under 10% of cell area | 3.98% flat | 3.95% flat | check_layout |
| SLVT share | at most 32% of cells | 4.59% flat | 4.60% flat | check_layout |
| utilization of the partitions | 52% tap, 58% comb at the outline | 59.7% and 60.5% after routing | 59.7% and 60.5% (the same layouts) | check_layout |
| die and channels | near 5:1, channels at most 12 um | 604.31 x 123.12 um (4.91:1, 74,403 um2), 10.01 um | the same die and channels | check_layout |
| static IR drop | 1% a partition, 2% at the top, 3% together | tap 0.54%, comb 0.19%; top 2.62% VDD at a tap instance's centre point and 1.47% VSS ('tool:' row); own check with each partition's current along its straps 1.56% VDD and 1.15% VSS at the top, 2.10% with the tap | top 2.6994% VDD at u_tap3 and 1.52% VSS ('tool:' row); own check 1.27% VDD, 1.69% VSS, 2.21% with the tap | sign-off, check_top_ir.tcl, release build |
| scan chains | every chain shifts | 12 of 12 chains pass | 12 of 12 chains pass | scan_shift_sim.sh |
| coverage | 90% of lines and branches | tap 100/100, comb 100/100, top 99.9/99.7 | top 99.9/99.7 (tap and comb as before) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | tap 25 (open; 24 at a release, without its unit bench), comb and top pass | tap 25 (open; 24 by its own bench), comb and top pass | sign-off mutants |
| cells | about 129,000 (the first estimates) | 220,560 synthesized, 267,664 routed | 4,935 top cells synthesized (the partitions as before) | record *Cells and area by unit*, design plan *Sizes* |

## RTL freeze

RTL freeze is declared. The last RTL change was the split of the
coefficient update's products (commit 57e4237), which the tap's placement
with scan called for. The partition outlines are fixed from the scan
netlists at 52% and 58% (114.21 x 110.16 um and 62.532 x 110.16 um,
`FBC_CORE_WIDTH` in each config), and the die is 604.314 x 123.12 um; the
locked limits hold them as die-area goals. The error bus, which had missed
flat setup, met it with repeaters in the channels, so no register stage was
added and the loop keeps its spare cycle (21 of 22).

## Closed and open

Release 1.5's items are in section *Release 1.5*; those of earlier
releases follow.

Closed in the closure pass:

- repeaters for every top net that crosses a partition, planned in the
  design plan and held by the floorplan check
- timing views that carry an input slew limit and the OCV derates, with the
  worst boundary paths recorded beside flat timing
- the top's grid (M6 pads within M6's width, M8 at 5.4 um) and an own drop
  check with the partitions' current along their straps
- flat hold, and ring_clk's leaves balanced in the ECO
- the latency budgets, stated as windows that add up to the skew target and
  met since the ECO's second round trims every trunk branch to the window's
  middle
- the slew limit at the top, met since that round also buffers the nets
  that the router took the long way round
- the delay-line SRAM's power at the requirements' 2 mW

Closed for the hand-off: `make views` (now `make views-1.0`) with every level's views, the
integration notes, the cell table by unit (record *Cells and area by unit*) and the
corrected sizes in the design plan, the flat timing excerpts
(record *Flat timing*), and release 1.0 from one clean `make release`.

Done with release 1.1: ECO1 (record *ECO1*), with the
combiner's ECO signed off, the route's corner-spacing misses mended by a
checked second round, the ECO'd top open only on release 1.0's rows, and
every own check passing on the ECO'd design, all in one clean `make
signoff` (the release 1.1 build at commit 7f9f58d).

Four rows stay in signoff/pending. The tap catches 25 of 30 mutants, with
the five survivors explained, and 24 at a release, where the unit bench
that catches a sixth does not count. The top's drop is a 'tool:' row for
release 1.0's top, the ECO'd top and release 1.2's fbc_top_r12 on the same
database, tried again in runs of their own with the same 2.6187% (the last
on the development build at commits d8b5ce0 and 8ee53f8, with the command's
version 1.6d). The top's levels check stays open while the tap's row stands.

Done with release 1.2 (record *Timing views*): the characterized views of
every level with their probe check, the accuracy check against flat timing,
the hand-off under build/views/release_1.2 and the top's sign-off on the new
views as fbc_top_r12, open only on release 1.0's rows, all in one clean
`make signoff` (the release 1.2 build at commit 317073d), with every layout
that of release 1.1. After it, commit 5bd674d fixed two faults of the own
checks' measures that the off-worst differences led to.

Done with release 1.3: the tap's outputs stated and checked in every cycle,
its minimum reset stated and applied in every phase of a pass, directed runs
against each of the five survivors (none caught; control mutant 94 now
caught), the top's own view characterized again on the grounded read, and
the causes of release 1.2's last two view findings (the three u_comb pins,
and the port-net under-count, which was the probe's). The tap's row and
the top's drop and levels rows stand as before.

Done with release 1.4 (section *Release 1.4*): fbc_top_r14 laid out
again with its grid on the router's rows and the buses in bands (seven
attempts judged at global route), the long-net check and its failing case,
the top's full run open only on the drop's 'tool:' row and the levels row,
flat timing and every clock target, the same top pins as release 1.3's,
the r14 views with the accuracy check and their hand-off, ring_clk's skew
traced to the ECO's leaf balance, and release 1.3's partition recipes
shown to rebuild no layout, all in one clean `make signoff` (the release
1.4 build at commit 30384f5). Open with it: the long-net target (a comment
in signoff/pending), the drop's 'tool:' rows (the command is still at
version 1.6d; fbc_top_r14's row read the same figure in that build, and the
rows of fbc_top, fbc_top_eco1 and fbc_top_r12 were not run again, since
their databases are not built by release 1.4's recipe), the tap's mutants
row with the levels rows it keeps open, a characterizer for the top's long
input port nets, and a leaf balance that measures again after a route.
Release 1.3's recipes are not idle on a release 1.3 build: they make
ECO1's source copy and the combiner's synthesis again, with no layout or
view changed, since the band plan that release 1.4 writes into the design
plan changes a document that ECO1's source copy is stamped with, and
eco/eco1 stays as released.

Weaknesses open without a row. The long routes at the top come from the
grid's M6 pads over the partitions (closure record, Run top-7). A trial with
two-row stacks still left 91 of 595 long nets detoured and doubled the top's
drop, so the ECO mends the nets instead. The timing views of releases 1.0 and
1.1 take setup at 200 ps of input slew (45 to 48 ps pessimistic on the
boundary paths), and their top's typical view was timed through the
partitions' slow views. Release 1.2's views give every clock pin as one
lumped capacitance, which makes them up to 2.8 ps kinder than flat timing at
the partitions' pins and up to 10.2 ps at the top's core_clk port (listed
misses). Giving the clock pin the driver's effective capacitance instead
(4.83 fF before u_comb, whose net holds 9.3 fF, in flat timing at SS) does
not close it: on scratch copies of the combiner's SS view the outputs' hold
then comes right, but every input pin leaves the rule in hold. Three u_comb outputs off the worst lists (sts_reloads[4],
sts_mix[7] and sts_mix[4]) are 3.0 to 3.7 ps kinder than flat timing in hold
at SS, beyond that class's 3 ps: 2.57 ps of it is the lumped clock pin with
the characterizer's ideal clock edge at the combiner's first tree buffer,
and 0.43 to 0.99 ps the output buffer's load given as one capacitance
(record *Timing views*, Three combiner pins in hold). The top's view of
release 1.2 was characterized on a flat read that kept only part of the
partitions' port nets: its clock-to-output arcs are up to 1.85 ps fast on
scan_out[0], [2], [4] and [6] (0.64 ps on out_i and out_q).
scripts/characterize.tcl keeps that read, so that `make` rebuilds release
1.2 as declared, and release 1.3 gives the top's view again from the
grounded read. Release 1.2 also listed that a flat session left out the
receiving partition's part of a port net; that came from a probe that timed
the driver between two SPEF reads, and every flat session of the project
counts the whole net (record *Timing views*, The receiving partition's part
of a port net).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (package, wrappers), tap/, comb/, top/ |
| models/ | behavioural models of the regfile and SRAM macros |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tb/ | the self-checking top-level testbench |
| tests/ | cases/ (generated and hand-written inputs), formal/ and fourstate/ checks |
| flow/ | ORFS configuration, Tcl hooks and SDCs of every level |
| eco/eco1/ | ECO1: patches of the RTL, model, testbench and specification, the ECO and route scripts, their make file |
| eco/eco2/ | release 1.5's patches of the RTL, model and testbench on ECO1's copy, and apply.sh |
| designs/, signoff/ | design descriptions and sign-off configurations (the ECO'd levels as fbc_comb_eco1 and fbc_top_eco1, the tops laid out again as fbc_top_r14 and fbc_top_r15) |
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
| `make ci` | the CI checks: release 1.5's sources, bench, coverage and mutants of fbc_tap, fbc_comb, fbc_comb_eco1 and fbc_top_r15, fbc_tap through global placement with its gate, early sign-off checks of fbc_tap, fbc_comb and fbc_top_r15, the floorplan check and the own checks with their broken inputs; ends with `ci: N passed, M failed` |
| `make sources` | ECO1's copy of the sources (build/eco1/src) and release 1.5's with the patches of eco/eco2 on it (build/eco2/src) |
| `make cases` | regenerates tests/cases from the reference model |
| `make function` | bench and mutants of fbc_tap, fbc_comb_eco1 and fbc_top_r15 through the sign-off command |
| `make place` | the partitions through placement |
| `make early` | the sign-off command's early checks on the placed partitions and fbc_top_r15 |
| `make layout` | every level to GDS: the partitions with their LEF, Liberty and hand-off SDCs, ECO1's combiner, and fbc_top_r15 (flow/r15.mk, four ECO rounds) with its views |
| `make signoff` | release 1.5: `make layout` with `signoff run` for fbc_tap and fbc_comb_eco1 and their release 1.2 views beside the top's layout, then `signoff run` for fbc_top_r15 with its r15 views characterized and checked for accuracy beside it, the own checks with the shift-clock and long-net checks, and the hand-off under build/views/release_1.5 (scripts/signoff.sh with `SIGNOFF_ECO=r15`); ends with `signoff: N passed, M failed` |
| `make release` | `make signoff` with a `signoff run --release` beside each level's run |
| `make top-ir` | the top's own drop check with each partition's current along its straps, on fbc_top_r15 (`make top-ir-case` sees it fail on a tenfold partition current) |
| `make long-nets` | the long-net check on fbc_top_r15's routed database (`make long-nets-case` runs it on release 1.3's top, which needs a build of commit c41f001 beside this one) |
| `make m6-rows` | router rows with no M6 track over each partition on fbc_top_r15's floorplan (`make m6-rows-case`: release 1.0's grid, from a build of commit c41f001) |
| `make lef-pins` | fbc_top_r15's LEF pins against release 1.3's top in name, layer and shape (needs a build of commit c41f001; `make lef-pins-case` fails on the tap's abstract) |
| `bash scripts/signoff.sh top` | the top's sign-off and the own checks alone, on the partitions' sign-off runs already in build/signoff (`SIGNOFF_ECO=r15`; `SIGNOFF_RECORD=1` adds `--record`) |

Releases 1.0 to 1.4 are built as declared by the Makefile of commit c41f001
(`make signoff-1.0` to `signoff-1.3`, and `make signoff` for release 1.4).
Their ECO and view scripts (eco/eco1's top ECO, release 1.0's top flow,
flow/r14.mk with its default of r14) stay in the tree, outside the build and
CI, since the shift SDCs and the scan stitcher have changed since.

CI runs `bash .ci/run`, which runs `make ci`. From a fresh clone on this
machine, with an empty HOME, it passed all 24 steps at commit 6386e27 in 27
minutes 3 seconds, at commit d8ab7e4 in 25 minutes 5 seconds, at commit 90499cb in 25 minutes 18 seconds (beside the
partitions' layout of the release 1.5 build), and at commit 079c454 in 16
minutes 58 seconds. The runs of earlier commits
are in this file's history.
