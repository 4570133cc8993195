=========================================
Release 1.5: resets across the two clocks
=========================================

Release 1.5 mends three faults of the ring node's handshakes after a reset
of one clock domain, times every gated flop in shift mode and stitches both
reset synchronizers as synchronizers. The RTL change is a patch set on
ECO1's copy (eco/eco2: RTL, model and testbench), and the top is laid out
again from it as ``fbc_top_r15`` with fbc_top_r14's recipe (flow/r15.mk).

Faults and mends
================

Three faults had one cause: a reset of one domain cleared that side of a
handshake and left the other side holding its request, acknowledge or data.

=====================================  ==============================================  ==============================================
fault                                  cause                                           mend
=====================================  ==============================================  ==============================================
an image in flight at a core reset     the core reset cleared ``image_ack``, the       the node holds ``req`` low and ``dirty`` set
is captured 2 to 3 cycles after the    node kept ``image_req`` high, and the core      while it sees the core in reset, and sends one
reset (band 3 left unmuted after       captured the holding register loaded            edge after it sees the core running again
``band_enable`` = 0x07)                before the reset
a status read after a ring reset       the ring reset cleared ``status_ack`` but       the core sees the ring's synchronized reset
returns a snapshot from before it      not the core's ``status_req``, so the node      (new ``u_status.u_ring_sync``) and holds
(``flags`` 0x10, over 1.1 us old)      copied the frozen snapshot on its first edges   ``status_req`` low and loads nothing meanwhile
a status read after a core reset       nothing touched the node's status registers  t  he node holds them at the core's reset values
returns values from before it          until the first snapshot after the reset     w  hile it sees the core in reset
=====================================  ==============================================  ==============================================

The node's core-reset synchronizer now reads running while the ring is in
reset, so that after a ring reset the image still leaves on the first edge
and the status registers read 0, and the extra edge before a send keeps the
capture after a core reset alone where it was (R+33 to R+44 at 9.9, 10.0 and
10.1 ns and four phases, in a scratch bench of the crossing modules). A
first version sent on the edge that saw the core running, which captured at
R+23 to R+34, below the interface's window of 25 to 45 cycles, so the edge
was put back. The model takes the node's view as running through a ring
reset, which drops its ``view_reset`` reading, and holds ``req`` low while
the node sees the core in reset.

Tests
=====

The testbench keeps twelve runs, since the sign-off command takes twelve at
most. ``resets_core`` goes on after its cases with three directed scenarios
and ``resets_ring`` with one, each at its own ring_clk period (*Siargao-FBC
verification plan*, Resets across the two clocks). On release 1.1's RTL,
with its own cases:

=============================  ==========  ==========  =============================================================
scenario                       1.1 RTL     1.5 RTL     first lines on the 1.1 RTL
=============================  ==========  ==========  =============================================================
reset_core_image_inflight      25 wrong    pass        donor cycle 40511 expected band 1 i 0 q 0, seen i 4311 q -973
reset_core_image_write         13 wrong    pass        donor cycle 59845 expected band 1 i 0 q 0, seen i 2288 q -3584
reset_core_status              18 wrong    pass        20 reads f8 31840 ps after the core reset, f8 before it, 80 expected
reset_ring_status              11 wrong    pass        28 reads 10 119160 ps after the ring reset, 10 before it, 00 or 1c expected
=============================  ==========  ==========  =============================================================

The regenerated ``resets_both`` case also fails on the 1.1 RTL, since the
capture after both resets moves from R+5 to R+25 or later. All twelve runs
pass on the 1.5 RTL (``signoff run signoff/fbc_top_r15.toml --only
design,bench``), and the holding register proof, the four-state check,
coverage (99.9% of lines, 99.7% of branches) and the mutants of fbc_top_r15
(26 of 30, control 15 of 20) pass in CI at commit 895c572.

Shift mode and the stitcher
===========================

The shift SDCs held ``scan_en`` at 1, and OpenSTA passes no rising clock
edge through an ICG whose SE is held at 1. On a three-cell netlist (an ICG
with SE on ``scan_en``, a flop behind it, a flop on the free clock) the
gated flop's hold check reads ``No paths found`` with the case and 52.0 ps
of slack without it. scripts/shift_clocks.tcl counts the register and macro
clock pins without a rising and a falling clock:

=========================  ==========================  ===================
netlist (synthesized)      ``scan_en`` held at 1       ``scan_en`` free
=========================  ==========================  ===================
fbc_tap                    2,447 of 3,108 unclocked    all 3,108 clocked
fbc_comb                   792 of 2,332 unclocked      all 2,332 clocked
flat top                   10,581 of 15,720 unclocked  all 15,720 clocked
=========================  ==========================  ===================

With the pin free, ``at_mean_arrival`` also takes the mean over the gated
registers, so the shift port delays count from another reference pin than
before.

The stitcher matched ``*sync*stage1*``, which missed ``u_core_reset.stage1``
and ``u_ring_reset.stage1``. It now lists the ``stage1`` register of every
``fbc_sync`` and ``fbc_reset_sync`` instance from the synthesis RTLIL and
stops when one matches no scan flop. On a scratch placement of the top the
two reset synchronizers' first stages are now followed by their second
stages (before, by ``u_ring_node.image[37]`` and ``u_error_channel.q[7]``).
On the tap's and the combiner's placements the chains came out byte for
byte as before, since neither has a synchronizer.

Layout and sign-off
===================

fbc_top_r15 is laid out from synthesis with fbc_top_r14's recipe (flow/r15.mk
sets ``RUN = r15`` on flow/r14.mk), so its die, grid, bus plan, partition and
SRAM places are release 1.4's. Each ECO round reads the extraction of the
database before it; the first line of each round's log gives the slack that
it starts from, at SS for setup and FF for hold:

=======  ========================  ===============================================
round    before (setup, hold)      what it does
=======  ========================  ===============================================
1        +24.7 ps, +6.6 ps         release 1.0's first round (47 buffers in 92
                                   nets, 23 hold buffers)
2        +19.7 ps, +6.9 ps         release 1.0's second round
3        +9.0 ps, +9.7 ps          setup to 15 ps of slack (the ECO SDC), trunks
                                   trimmed to 478 ps at SS
4        +5.6 ps, +10.8 ps         as round 3 without the trim; 3 new cells
=======  ========================  ===============================================

Round 4 was added after the first sign-off run of the top on round 3's
database (development build of the previous session, commit d99251a) failed
three checks: electrical, on the input of split buffer ``fbc_split_16753`` at
345.9 ps of slew at SS against 320; constrained, on ``scan_en`` into ring_clk
in shift; and crossings, on the reset pins in shift. Commit f38f70e added the
round, the shift SDC's bound on ``scan_en`` into ring_clk (10 ns, set only
where scan flops exist since commit 079c454) and shift-mode reset entries for
the two cross-domain synchronizers. The full run on round 4's database (commit
079c454, ``--record``) passed electrical, kept the drop on its 'tool:' row and
failed crossings again, on 996 shift-mode crossings from ``core_rst_n`` and
``ring_rst_n`` into the partitions' reset inputs and the synchronizers' stages:
with ``scan_en`` free every flop is clocked in shift, and with ``scan_mode``
high the reset synchronizers pass the pins through. Commit 90499cb widens the
shift-mode reset entry to every flop that the pins reach. That run's setup and
hold were +23.5 ps and +10.2 ps (runs/signoff.csv); its log was lost with
the machine.

In the release 1.5 build (commit 90499cb, ``make signoff`` with an empty build
folder from 18:36 UTC on the 30th) round 1 started from the same +24.7 ps and
+6.6 ps, and the partitions' runs came out as before: fbc_comb_eco1 SIGNOFF
PASS (29 checks), fbc_tap open on its mutants (25 of 30), both with their
record checks at 18 of 18.
Round 2 started from the same +19.7 ps and +6.9 ps; that start stopped in
round 2 when its session ended.
Commit 95da726 gives the widened shift-mode entry scheme ``other``, since
scheme ``reset`` failed it on 737 ends that are no flip-flops (partition
pins, the delay-line SRAM's address pins) in a scratch run of crossings on
that build's database after the route and before the ECO rounds, through an
uncommitted copy of the configuration. On that database scratch runs read
crossings, constrained, exceptions, sdc, structure, equiv, rtl, grid,
placement, macros, routing, lvs, clocks, corners and parasitics PASS; slack,
electrical, power, ir and drc were not run there.

The build's second start (commit cf5cc66, the same build folder, from 23:41
UTC on the 30th) found every partition stage, the top's stages through its
route and round 1, and the partitions' views up to date by their content
stamps. It ran the partitions' sign-off runs again (fbc_comb_eco1 SIGNOFF
PASS, 29 checks; fbc_tap SIGNOFF OPEN on mutants alone, 25 of 30, 24 of 30
by its own bench; both record 18 of 18), rounds 2 to 4 (from +19.7 / +6.9,
+9.0 / +9.7 and +5.6 / +10.8 ps, as before), the top's views, its sign-off
run and the own checks.

fbc_top_r15's run (build/signoff/fbc_top_r15, started at 02:08 UTC on the
31st, 6,331 s): **SIGNOFF OPEN**, 28 checks pass, open ir and levels alone.
Crossings passed 10 of 10 items with 95da726's entry (printed as listed and
not verified); electrical, slack (36 of 36), constrained, exceptions, sdc,
bench, coverage, gatesim, mutants, equiv, lvs and drc (159 of 793 windows,
6,325 s) passed, and record passed 19 of 19, so every recorded figure came
out as in the run at commit 079c454: setup +23.5 ps, hold +10.2 ps, 7,796
timed endpoints, 14 exceptions over 1,369 endpoints, 174.9 mW, 195,842 um
of wire. The drop read 2.6994% VDD at u_tap3 (465.408, 61.584) and 1.52%
VSS, as fbc_top_r14's runs did ('tool:' row); levels reads the tap's open
run.

Own checks of that build (build/signoff/r15/logs):

=====================  =========================================================
check                  result
=====================  =========================================================
flat timing            func SS setup +4.4 ps, hold +12.0 ps; func FF setup
                       +207.7 ps, hold +5.2 ps; shift SS +252.8 / +12.0 ps;
                       shift FF +658.7 / +5.2 ps
clock_figures          PASS: core_clk insertion 538.6 ps at SS, skew 84.4 ps
                       (SS) and 51.0 ps (FF); ring_clk skew 36.4 and 54.7 ps;
                       every partition's pin and pin-to-sink budget met
shift_clocks           PASS at fbc_tap, fbc_comb_eco1 and the flat top
top_ir, top_ir_case    PASS: 1.27% VDD, 1.69% VSS on the top's grid, 2.21%
                       with a tap's own drop; the case fails as it should
m6_rows                PASS, 195 rows without an M6 track over the partitions
long_nets              FAIL: 161 of 1,139 hops over 1.25 (worst with one load
                       1.737), 360 margin hops, 130 buffers off a gap
boundary_paths         PASS, every worst path within 10 ps of flat
view_tables            FAIL on the top's SS views (10 probes of about 27,300
                       outside 1 ps or 1% in each mode, the largest -1.54 ps
                       at ring_in_data[0] setup_fall); the partitions' views
                       and the top's FF and TT views pass
view_accuracy          FAIL: 108 listed misses and scan_in[11] in shift at SS
                       not listed (view 4,559.6 ps of setup slack, flat
                       4,585.2 ps)
views_release_1.5      PASS, 12, 12 and 15 files
layout                 PASS at every level: hold buffers 3.95%, SLVT 4.60%
                       flat; die 604.31 x 123.12 um, channels 10.01 um
scan_shift             PASS: 12 of 12 top chains, 2 of 2 in each partition
loop, fourstate        PASS: 21 cycles of 22
=====================  =========================================================

The two failed view checks are traced, mended and run again in *The top's
views* below.

The top's views
===============

The two view checks that failed in the build above were traced in scratch
sta sessions on that build's databases (fbc_top_r15's ECO'd netlist and
SPEF, the partitions' grounded), with path reports from the view's session,
the flat session in the view's frame and the characterizer's own session,
at SS in shift.

``scan_in[11]``, setup. The view session drives the port's whole net,
31.37 fF, as one load behind the SDC's BUFx4, and then adds the table:

::

   Fanout     Cap    Slew   Delay    Time   Description
        1   31.37  120.13   57.51 5474.72 ^ scan_in[11] (in)
                   120.13    0.00 5474.72 ^ u_top/scan_in[11] (fbc_top)
        1    8.56   40.44   16.04 10016.04 ^ ring_clk (in)
                            48.31 10034.34   library setup time
                                  4559.62   slack (MET)

The characterizer timed the table from an ideal ramp at the port, through
the same net (its worst path at 120 ps, a falling edge):

::

        1   31.37  120.00    0.00    0.00 v scan_in[11] (in)
                   290.89   56.61   56.61 v wire2519/A (BUFx12f_ASAP7_75t_R)

Flat timing drives the distributed net, whose far end the driver reaches
sooner and with a sharper edge:

::

        1   31.37  139.22   91.99 5509.21 ^ scan_in[11] (in)
                   245.83    0.00 5509.21 ^ wire2519/A (BUFx12f_ASAP7_75t_R)
                                  4585.23   slack (MET)

So the view counts the port net twice: once in the driver's delay into the
lumped 31.37 fF, once in the table's 56.61 ps of wire from a slower ramp,
and its slower edge at ``wire2519/A`` (290.89 against 245.83 ps) slows the
next stage too. The view is 25.6 ps pessimistic. The other eleven scan
inputs' port nets hold 0.2 to 0.8 fF. The ``ring_in_data`` port nets
(24.6 to 30.2 fF) have the same fault, which the list held as a listed
miss until the mend below.

view_tables. Each of the ten probes outside the limit in each SS view is
on a ``ring_in_data`` pin, nine at an input slew of 120 ps (between the
index points 80 and 160) and one at 60 ps (between 40 and 80), where the
long nets make the tables curve. On ``ring_in_data[1]``, setup_rise at a
clock slew of 7.5 ps, the session gives 86.49 ps at 80, 94.90 ps at 120
and 101.17 ps at 160 ps of input slew; the view's straight line gives
93.83 ps at 120, 1.07 ps off. The largest difference, 1.54 ps at
``ring_in_data[0]`` setup_fall at 120 ps, lay within 1% of its value.

The mend (commit 7313c9a) changes the characterizer and the views of
fbc_top_r15 only:

- Two more input slews, 60 and 120 ps (index 2, 8, 20, 40, 60, 80, 120,
  160, 320 ps; probes 5, 14, 30, 50, 70, 100, 140, 240 ps).
- A drive pass for each corner and mode (``CHAR_PASS=drive``), which times
  each data input behind the SDC's driving cell on its extracted net, with
  the clock ports driven as the view's lumped pins, and a probe port with
  the same driving cell against lumped loads from 0 fF in 0.25 fF steps.
  ``view_tables.py write --drive`` picks each input's rise and fall
  capacitance between its pins' and its net's total at which the view's
  setup and hold agree best with the drive pass (1 ps kinder weighing as
  much as 5 ps more pessimistic) and writes the larger; the clock ports
  keep their net's total. The tables pass no longer applies the SDC's
  driving cell.
- tests/cases/view_tables gains a fit case (a made-up drive pass whose
  best capacitance is 0.6 fF) and a case that refuses a drive pass of
  another corner.
- runs/views_listed.txt drops the ``ring_in_data`` and ``don_*`` lines of
  the double count, and lists the top's clock ports with the figures of
  fbc_top_r15: ring_clk's ports first (limit 3.5 ps), then core_clk's
  (10.5 ps).

A fitted capacitance was tried on the clock ports too, and dropped. Timed
with the drive pass, core_clk reaches the view's registers 0.5 ps later
for the latest and 7.8 ps later for the earliest at SS than behind the
BUFx4 on the extracted net (0.4 and 3.1 ps at FF); ring_clk 1.7 and 2.2 ps
(1.9 and 1.9 ps at FF). A capacitance that balanced core_clk's two left
every port about 4 ps kind.

The view steps of ``make signoff`` then ran at commit 7313c9a on the
release 1.5 build's databases, by a scratch driver that calls them as
scripts/signoff.sh does (characterize.sh for the three levels, the
view_tables loop and its case, view_accuracy.py and collect_views.sh),
from 07:31 to 09:51 UTC on the 31st, logged in build/signoff/r15_views/logs:

=====================  =========================================================
step                   result
=====================  =========================================================
characterize           fbc_comb 1,567 s, fbc_tap 2,671 s (both views byte for
                       byte the build's), fbc_top r15 4,672 s with the drive
                       pass
view_tables            PASS: every view of the three levels; the top's six
                       within 1 ps or 1% of their 29,440 (func) and 29,600
                       (shift) probes, the largest 0.81 ps (SS), 0.43 ps (FF)
                       and 0.58 ps (TT)
view_tables_case       PASS: the bad table fails
view_accuracy          PASS with 105 listed misses (3,693 s)
views_release_1.5      PASS
=====================  =========================================================

The fit at SS (fbc_top_r15_shift_ss.fit): over the 55 inputs the view is
0.06 to 1.01 ps kinder than the drive pass (the most at
``ring_in_data[2]``), where the nets' totals gave 25.80 ps kinder to
27.83 ps more pessimistic, both at ``scan_in[11]`` (fitted 18.33 fF rise,
17.11 fF fall). At FF it leaves 0.02 to 0.41 ps, at TT 0.01 to 0.60 ps.

At the top's ports, view minus flat (ps):

==========  =========================  =========================
check       the build (cf5cc66)        the views run (7313c9a)
==========  =========================  =========================
setup, SS   -25.6 to +8.1              -1.7 to +9.1
hold, SS    -0.7 to +19.8              -1.6 to +8.1
setup, FF   -10.4 to +3.1              -1.9 to +3.6
hold, FF    -1.2 to +9.5               -1.9 to +3.1
==========  =========================  =========================

``scan_in[11]`` in shift at SS: view 4,587.8 ps, flat 4,585.2 ps (+2.6 ps,
the ring_clk line; 4,559.6 ps in the build). Every top port more than 1 ps
kinder on the worst ten of either run is a listed miss of a lumped clock
port: 27 setup checks behind core_clk (8.0 to 9.1 ps at SS, 3.1 to 3.6 ps
at FF) and 4 behind ring_clk (``ring_rst_n`` and ``scan_in[11]`` in shift,
2.0 to 2.6 ps). The partitions' pins give the build's figures (74 listed
misses, 1.1 to 2.9 ps). These stand in signoff/pending under
``view_accuracy``; a clock buffer at each clock port of the top would mend
them, a layout change.

view_accuracy matched a listed line on the size of the difference, so a
broad line such as core_clk's also passed a pessimistic miss under a cause
that explains kind ones: the build's ``scan_in[11]`` at FF, 10.4 ps
pessimistic, was listed so. Commit e042b39 gives each line's limit a sign
(positive for kinder views, negative for more pessimistic ones), and its
case gains a pin 7 ps more pessimistic than flat, which fails under a
line of +10 ps (the script before it passed that pin) and is listed under
one of -10 ps. Tabulated again (``view_accuracy.py --tabulate``) at
e042b39, the views run's session reports give the same 105 listed misses
and PASS; the build's give 12 misses: ``scan_in[11]`` at FF, ``scan_in[11]``
at SS, which no line covered, and ten hold checks at ``don_i`` ports,
which the lines that 7313c9a removed had listed.

The fitted capacitances hold for the SDC's BUFx4 alone.

Excerpts
========

The status lines of fbc_top_r15's verdict in that build (build/signoff/fbc_top_r15.verdict.txt, cut at 60 columns):

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  crossings    10 of 10 items passed, 100 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  coverage     4 of 4 items passed, 154 s
   PASS  bench        16 of 16 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 548 s
   PASS  routing      6 of 6 items passed, 560 s
   PASS  electrical   13 of 13 items passed, 640 s
   PASS  clocks       16 of 16 items passed, 648 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 652 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  sdc          21 of 21 items passed, 652 s
   PASS  corners      11 of 11 items passed, 654 s
   PASS  rtl          6 of 6 items passed, 659 s
   PASS  power        4 of 4 items passed, 675 s
   PASS  macros       15 of 15 items passed, 678 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   OPEN  ir           1 of 2 items passed, 1061 s
   PASS  lvs          7 of 7 items passed, 1598 s
   PASS  mutants      2 of 2 items passed, 2934 s
   PASS  drc          3 of 3 items passed, 6325 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN fbc_top_r15 (not signed off): 28 passed; open: 

The flat timing summary of the clock_figures step (build/signoff/r15/logs/clock_figures.log):

::

   report       setup ps    hold ps  clock     insertion ps   skew ps
   func ss           4.4       12.0  core_clk         538.6      84.4
                                     ring_clk         459.9      36.4
   func ff         207.7        5.2  core_clk         317.7      51.0
                                     ring_clk         330.2      54.7
   shift ss        252.8       12.0  core_clk         538.6      84.4
                                     ring_clk         459.9      36.4
   shift ff        658.7        5.2  core_clk         317.7      51.0
                                     ring_clk         330.2      54.7
