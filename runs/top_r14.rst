==============================================
fbc_top_r14: grid, bus plan and attempts
==============================================

Release 1.4 lays the top out again from ECO1's RTL as level ``fbc_top_r14``
(``make -f flow/r14.mk``, 8 threads, build folder
``build/flow/fbc_top/results/asap7/fbc_top/r14``). The die, the partitions'
and the SRAM's places and the pins are release 1.3's (fixed outline,
flow/scripts/outline_top_r14.tcl). What changes is the grid
(flow/scripts/pdn_top_r14.tcl), the bus plan (flow/scripts/repeaters_r14.tcl)
and the margins beside the partitions (flow/scripts/margins_r14.tcl). Each
attempt below was built from the floorplan or from placement through the
clock tree and judged at global route, before any detailed route. The long-net
figures are those of scripts/long_nets.tcl on the global route's guides
(``LONG_NETS_GLOBAL=1``), against the plan of the same attempt.

The grid
========

``make m6-rows`` counts, over each partition, the router rows (0.57 um from
the die's south edge) whose M6 tracks a supply shape takes within M6's
spacing, and fails when a shape lies across two rows. The figures are the
same for every tap (u_comb alike, on 198 rows):

=================================  ==================  ================
per partition, 198 rows            release 1.0 grid    fbc_top_r14 grid
=================================  ==================  ================
rows without an M6 track           8                   39 (rows 2, 7)
rows with some tracks taken        73                  35
rows with half or fewer free       47                  39
M6 tracks free                     77%                 78%
supply shapes across two rows      2,530               0
check                              FAIL                PASS
=================================  ==================  ================

So each pad now fills one row, and the rest stay whole, as planned. The
global router does not see it that way, though. Its congestion reports give
a free row over a partition a capacity of 3 M6 tracks, against 7 over a gap
(every overflow of the attempts below over a partition reads
``capacity:3``). What takes the other four tracks was not found; the
partitions' abstracts block M1 to M5 only, and the database has no M6 shape
in those rows. The bands were sized to that capacity from attempt 2 on.

Attempts
========

=========  ======================================  ========  =======  ========  =====  =======  ======  ======  ========
attempt    change                                  overflow  setup    hold      hops   over     margin  off a   split
                                                             (ps)     buffers          1.25     nets    gap     buffers
=========  ======================================  ========  =======  ========  =====  =======  ======  ======  ========
1          grid, bands, margins closed through     0         +0.7     34        1004   190      246     79      129
           the resize step
2          bands at 3 a row, M2 to M4 closed in    0         n/a      n/a       1165   196      279     192     290
           the margins at global route
3          margins closed on to global route       stopped   n/a      n/a       n/a    n/a      n/a     n/a     n/a
4          3 a row, error band on its pins,        0         -41.6    168       1170   221      193     13      261
           legalization reaching into the gaps
5          2 a row, bands over 15 to 112 um        0         -137.0   468       1264   238      202     16      355
6          attempt 4's bands, a window at each     0         -257.2   330       1293   282      279     48      296
           south pin
7          attempt 1's margins and bands, with     0         -70.3    51        1159   179      336     117     164
           the windows and scan-output repeaters
=========  ======================================  ========  =======  ========  =====  =======  ======  ======  ========

Setup is the worst slack after the global route's repair, from its log, and
hold buffers are that repair's. Hops are the nets between a plan net's
driver, its buffers and its sinks; "over 1.25" counts hops routed over 1.25
times their half perimeter, "margin nets" hops with a guide on M1 to M4 in a
margin beside a partition, and "split buffers" buffers on the paths that the
plan did not make. Attempt 2's build shared its folder with the start of the
next for a few minutes, and its make stopped after the global route had
written its database, so its timing is not given. Attempt 3 stopped at the repair's
legalization (DPL-0036) before its global route, so it has no figures.

Attempt 1
---------

The new grid, and bands (reset and scan 7.5 to 13 um, error words 22 to 41,
donor words 41.5 to 47, delay-line words 50 to 64, configuration and status
70 to 112) with up to four nets a row. The margins were closed to placement
until the end of the resize step, with windows at the pins on both edges.
Global route had one overflow at its fifth iteration (``capacity:3 usage:4``
at u_tap2's east edge) and none at the end, and timing was met after its
repair. But the long nets went down into the margins: the error words'
first hop from channel 4 ran down M3 to y = 3 um, west along the south
margin on M2 and up again (net4466, 40 um longer than its half perimeter),
and the repair then put a buffer there (wire6577 at 512.5, 3.2 um). 246
hops had wire on M1 to M4 in a margin, and 79 buffers were off a gap, most
of them the repair's in the south margin.

.. image:: ../doc/images/fbc_top_r14_attempt1_grt.png
   :width: 100%

(Global route usage, M6 above and M2 to M4 below, darker for more nets in a
router cell, partitions in blue; the same for every picture here.)

Next: close the margins' lower layers to the router, and spread the bands so
that no row carries more than the router's three tracks.

Attempt 2
---------

Bands at most three a row (error words 15 to 44.5 um) and M2 to M4 closed in
the margins during global route, with a 1 um window at each cell in them.
Detailed placement's optimization had by then moved 255 cells back into the
margins, so the windows covered much of them, and the margin hops rose to
279, with 192 buffers off a gap.

Next: keep the margins closed on to global route.

Attempt 3
---------

The margins stayed closed from the tap cells on, opened for the clock
trunks and closed again round the tree's cells. The global route's repair
then put buffers over the partitions, and the flow's detailed placement
found no legal site within its default reach (DPL-0036, 16 cells). Keeping
the nets over the partitions from the repair stopped it on ODB-0373 instead.
No figures.

Attempt 4
---------

The repair's legalization was given a reach of 150 um, so its buffers went
to the gaps, and the error band was centred on the taps' pins (22.5 to
47.5 um). Buffers off a gap fell to 13, the best of all attempts, and margin
hops to 193. But 296 nets needed the repair for slew and 31 endpoints
missed setup, the worst u_tap3's chain input (-41.6 ps): its port buffer
stood a gap away from the port. The first overflow report listed 708 cells,
``capacity:3 usage:4`` along the donor band's rows over u_tap3. The same
database with M2 to M4 closed out to the die's edge (the router had also
used the rows below the core) stopped in the hold repair.

Attempt 5
---------

At most two nets a row, the bands over 15 to 112 um. The first overflow
report still listed 702 cells, each ``capacity:3 usage:4`` over a
partition, where two band nets met two unplanned crossings (the return
channel's words from channel 4 to channel 3 cross u_tap3 with no repeater,
so the plan gives them no row). The error band's far rows lengthened the
jogs, and the error words to u_tap0 missed by 137 ps.

Attempt 6
---------

Attempt 4's bands with a 2 um window at each south pin, and repeaters for
the top's scan output (``scan_out[10]``, whose last flop stood two
partitions from its pin). The closed margins had by now pushed the status
snapshot registers and the chain's end far from their drivers and pins: 69
endpoints missed setup, the worst -257 ps at ``scan_out[10]`` and -250 ps
at ``u_status.snapshot``.

What limits the target
======================

No attempt met the long-net target, which asks for no hop over 1.25 times its
half perimeter, no margin wire and no buffer off a gap. Three things hold it
back. The router gives a row over a partition three M6 tracks, so bands of
more than two nets a row overflow and the overflow passes push hops round
through the margins. Nets that cross one partition between neighbouring gaps
need no repeater and get no row. And the margins cannot stay closed: the
clock trunks need the south margin, and the top's logic, once pushed out of
them, misses setup by up to 250 ps. Attempt 1 had the fewest hops over the
ratio and met timing at global route, so it went on to detailed route as
attempt 7 (below); attempt 4 had the fewest buffers off a gap.

Attempt 7, routed
=================

Attempt 1's margins (closed through the resize step only) and bands (up to
four nets a row), with the 2 um windows at the south pins and repeaters for
the top's scan output. At global route: overflow 0, 221 repair buffers, 51
hold buffers, setup -70.3 ps on one endpoint (``scan_out[10]``), and 179
hops over the ratio, the fewest of all attempts. Detailed route finished
with no violation.

================================  ============  ==========  ==========
figure                            global route  routed      after ECO
================================  ============  ==========  ==========
hops                              1,159         1,159       1,185
over 1.25 times the half perim.   179           175         161
worst, one load                   3.10          1.73        1.72
hops with M1 to M4 in a margin    336           355         372
buffers off a gap                 117           117         132
split buffers (off a gap)         164 (102)     164 (102)   190 (117)
================================  ============  ==========  ==========

The command's timing checks on the routed database, before the ECO, gave
setup -20.5 ps at ``scan_out[10]`` (1 endpoint), hold -3.1 ps at FF (2
endpoints on the u_ring_node.status chain) and 3 pins over the slew limit.
The ECO's first round read -13.5 ps and -3.1 ps on the flow's extraction and
changed 175 cells, and the second changed 32. After both, the command read
setup -30.8 ps at SS in func on 5 endpoints, all from the core reset's
synchronizer (u_core_reset.stage2) across the die to u_return_channel and
u_image, with hold +10.8 ps and no slew miss.

The flow's extraction gives the same -30.8 ps, so this was not a
correlation gap. Each round runs repair_design first, and the nets it
changes are then timed on a wire-load estimate instead of their extraction
(``EST-0027 no estimated parasitics. Using wire load models``). On that
estimate the first round found no setup violation at all, and the route
that followed put the reset paths back. A third round like the second
(flow/r14.mk) read -30.8 ps, resized 7 cells and estimated +1.4 ps before
its route, but the routed database read -6.3 ps. So the third round now
repairs setup against 15 ps more uncertainty, in an SDC that only this
round reads (flow/sdc/fbc_top_r14.eco.sdc). It resized 13 cells, 6 of them
up and 7 to a faster flavour, and the routed database reads +19.7 ps.

The same run's clock figures showed u_tap2's clock pin at 99.3 ps at FF,
0.7 ps under its 100 ps budget. Its trunk branch sat at 473.3 ps at SS,
inside the trim's 2.5 ps of the 475 ps target, and at FF its pin sees the
clock up to 22 ps earlier than u_tap0's does. The third round therefore trims to 478 ps: one
threshold-voltage swap each brought u_tap2's branch to 479.1 ps, u_tap1's to
479.6 ps and two of the top's region roots to about 478 ps, and u_tap2's
pin now sees 101.1 ps at FF. The ECO split 26 hops in all, 15 of them in a
margin.

The top's full run on the development build at commit 9ad4b79
(build/signoff/fbc_top_r14, 48 minutes, DRC the longest at 2,865 s on the
159 of 793 windows that the command draws):

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 481 s
           fail drop/VDD: 2.6994 % (at most 2), 18.9 mV at u_tap3 (465.408, 61.584) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 2865 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN fbc_top_r14 (not signed off): 28 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults

Flat timing across the hierarchy on that run's extraction
(scripts/flat_timing.tcl, scripts/check_clock_figures.py), with release
1.3's figures beside:

.. code-block:: text

   report       setup ps    hold ps  clock     insertion ps   skew ps
   func ss           4.4       20.8  core_clk         544.3      74.9
                                     ring_clk         431.3      66.7
   func ff         145.5        9.3  core_clk         323.5      56.0
   shift ss        290.5       24.6  core_clk         544.3      74.9
   shift ff        700.2        9.3  core_clk         323.5      56.0
   func ff        clock pin ps    budget
   u_tap2          101.1..112.5  100..140
   clock_figures: PASS

==========================  ==================  ==================
figure                      release 1.3         fbc_top_r14
==========================  ==================  ==================
setup, func SS (flat)       +4.4 ps             +4.4 ps
hold, FF (flat)             +7.4 ps             +9.3 ps
core_clk insertion, SS      540.8 ps            544.3 ps
core_clk skew, SS / FF      73.1 / 51.2 ps      74.9 / 56.0 ps
ring_clk skew, SS / FF      34.0 / 34.6 ps      66.7 / 44.5 ps
setup, the command's run    +82.9 ps            +19.7 ps
hold, the command's run     +8.5 ps             +10.7 ps
hold buffers, cell area     3.98%               3.96%
SLVT share                  4.59%               4.59%
==========================  ==================  ==================

Every latency budget holds in all five instances in both modes, and
check_layout passes. The scan shift simulation runs every chain of the three
levels, and the four-state check, the loop check and the own drop check
(1.27% VDD, 1.69% VSS, 2.21% with a tap's own) pass. ring_clk's skew nearly
doubles against release 1.3's but stays inside its 100 ps target.

About half of the hops over the ratio have more than one load (a fanout
tree, whose routed length is more than its half perimeter by nature), but
the target counts them, and so does the check.

ring_clk's skew, traced
-----------------------

scripts/ring_leaves.tcl (a probe that prints figures and passes no verdict)
read each of ring_clk's 33 leaf buffers on the databases of fbc_top_r14
before its ECO, after round 1 and after round 3, each with its own
extraction and the SDC of the routed top, at SS with the SDC's derates.
The latest arrival over each leaf's sinks spread 331.1 to 431.0 ps before
the ECO, 373.7 to 430.6 ps after round 1 and 374.9 to 431.3 ps after
round 3. Rounds 2 and 3 moved no leaf by more than 2 ps; round 1's leaf
balance (cts_util.tcl, 82 delay buffers of about 20 ps each at the leaves'
inputs, counted from one measurement on the routed extraction) left the
spread at 57 ps:

===================================  =====  ==============  ==============
leaves (parent)                      steps  before the ECO  after round 3
===================================  =====  ==============  ==============
21 to 30, 3, 5 (clkbuf_2_2__f)       4      331.1 to 339.7  400.7 to 416.6
4, 6 to 9, 11 to 13 (clkbuf_2_1__f)  2      374.0 to 378.2  374.9 to 380.8
14 to 20 (clkbuf_2_3__f)             1      400.9 to 404.1  387.2 to 390.5
1, 2 (clkbuf_2_0__f)                 3      358.6 to 359.2  390.7 to 391.6
10 (max_length5801)                  3      373.1 to 373.4  430.9 to 431.3
0, 31, 32 (wire5800)                 0, 1   414.5 to 431.0  412.0 to 416.3
===================================  =====  ==============  ==============

The leaves under clkbuf_2_1__f and clkbuf_2_3__f sit 70 and 120 um from
their parent, and took their input at 110 and 200 ps of slew before the
ECO (clkbuf_leaf_9 and clkbuf_leaf_14; 10.8 and 16.5 ps after it). A
delay buffer at the leaf's input gives it a sharp edge, so the leaf's own
delay fell from 50 to 29 ps and from 60 to 31 ps: two steps added about
1 ps to the eight leaves of clkbuf_2_1__f, and one step took 14 ps off
the seven of clkbuf_2_3__f. Leaf 10 (behind the resizer's
max_length5801, on a 100 um net from clkbuf_2_0__f) took its three steps
in full and ends at the latest. The balance counts 20 ps a step and does
not measure again, since a changed net loses its extraction; a balance
that measures each leaf again after a route would close the gap. The
partitions' core_clk budgets do not depend on ring_clk, and the skew is
inside its target, so this layout keeps it; the change is left open.

Release 1.4 build
=================

``make signoff`` in a fresh clone at commit 30384f5, with an empty build
folder, started at 14:33 UTC on the 29th and ran unchanged from start to
end in 4 hours 24 minutes (``real 264m1.086s``); release 1.4 is declared
on it. fbc_top_r14 was laid out from synthesis through the three ECO
rounds beside the partitions' sign-off runs. Its netlists and DEFs after
the route and after each ECO round, and its LEF, came out the same by
SHA-256 as the first release 1.4 build's (below; the synthesis netlist but
for ``src`` paths), its final GDS files the same in geometry, and every figure of this level the development
build's at commit 9ad4b79: the top's run (build/signoff/fbc_top_r14, 51
minutes, DRC 3,034 s), the flat timing and clock tables above line for
line, the own drop check, the long-net totals of the table under *Attempt
7, routed*, the grid rows, and the accuracy check's 107 listed misses (the
own checks' logs are those of the first build but for paths, dates, run
times and the Makefile's line numbers). Both layout pictures, drawn again
from this build's final DEFs, are byte for byte the committed ones.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 462 s
           fail drop/VDD: 2.6994 % (at most 2), 18.9 mV at u_tap3 (465.408, 61.584) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 1885 s
   PASS  drc          3 of 3 items passed, 3034 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=1114.8 ... setup_slack_ns=0.019737 hold_slack_ns=0.010745
   SIGNOFF OPEN fbc_top_r14 (not signed off): 27 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

   long_nets: FAIL 161 hops over ratio 1.25, 372 hops with margin wires, 132 buffers off a gap
   m6_rows: PASS every supply shape on M6 over the partitions lies inside one row
   view_accuracy: PASS (107 listed misses)
   views: fbc_tap, 12 files in build/views/release_1.4/fbc_tap
   views: fbc_comb, 12 files in build/views/release_1.4/fbc_comb
   views: fbc_top, 15 files in build/views/release_1.4/fbc_top
   signoff: 23 passed, 3 failed

The first release 1.4 build, ``make signoff`` in a fresh clone at commit
231c297 (started at 04:10 UTC on the 29th, ``real 238m2.278s``), gave the
same figures and ended ``signoff: 22 passed, 4 failed``. Its fourth failed
line was the hand-off step, which stopped on the tap's missing hand-off
SDC (``fbc_tap.func.sdc``): release 1.3's recipe writes the partitions'
SDCs through ``make views-1.0`` and ECO1's views target, and release 1.4's
recipe called neither. Commit b19dbef adds the tap's ``tap-sdc`` and the
combiner's ECO1 SDC step to ``make signoff``; run by hand in that build
folder, the two steps took 84 s, and the build at 30384f5 ran them in its
recipe.
