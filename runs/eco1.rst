====
ECO1
====

ECO1 mutes a disabled band (release 1.1). In the combiner, the output
register's input for a disabled band becomes 0 where it was the donor
sample. In the top, the core's band enables reset to 0 until the first image
is applied (review items E1 to E4 in *Siargao-FBC design review*). The
change is made by scripts on the routed release 1.0 databases
(eco/eco1/comb.tcl, top.tcl), with the RTL, model, testbench and
specification changes as patches that eco/eco1/apply.sh applies to a copy.

The tests were run on the development build. The figures of the change,
the route, sign-off and the own checks come from the release 1.1 build
(below), one ``make signoff`` in a fresh clone with an empty build folder,
whose ECO'd DEFs are byte for byte those that the development build made
with the same scripts.

Release 1.1 build
=================

A fresh clone of commit 7f9f58d, with an empty build folder, ran ``make
signoff`` from start to end without a change (3 hours 49 minutes by make's
clock, ``real 229m9.011s``). Its release 1.0 netlists, DEFs, LEFs, timing
views and hand-off SDCs came out byte for byte those of the release 1.0
build (``cmp``), and its ECO'd DEFs and netlists those of the development
build. Every netlist, DEF, LEF, Liberty view and SDC of both releases is
also byte for byte that of an earlier clone build of commit b5cc279, whose
ECO1 scripts are the same; GDS files there have the same geometry
(KLayout's layout compare) and SPEF files differ in their date line only.
That earlier build's top run had failed its record check on a figure then
missing from runs/signoff.csv (power_mw of the ECO'd top, added by commit
ed2ce64), which the build of 7f9f58d passes.

Tests
=====

The patched testbench and cases were run against both RTLs. Every changed
expectation fails on the release 1.0 RTL and passes on the patched one:

===============  ===================================================================================  =======
run              first failure on the release 1.0 RTL                                                 patched
===============  ===================================================================================  =======
``enable``       ``out cycle 1096: donor cycle 1090 expected band 2 i 0 q 0, seen band 2 i -474``      PASS
``resets_core``  ``out cycle 954: donor cycle 948 expected band 3 i 0 q 0, seen band 3 i -1560``       PASS
``resets_ring``  ``out cycle 922: donor cycle 916 expected band 1 i 0 q 0, seen band 1 i -1578``       PASS
``resets_both``  ``out cycle 4472: donor cycle 4466 expected band 1 i 0 q 0, seen band 1 i -1397``     PASS
===============  ===================================================================================  =======

The other eight runs pass on both. The sign-off command allows twelve runs,
so the new tests are parts of ``enable`` (enable images landing 0 to 17
cycles before the accepting edge, both directions, every band, and bands 1
and 3 off for 300 samples each at full rate) and ``resets_core`` (each band
written off, then a core reset alone, that band's sample at R+2 and the
next band's at R+18 expected 0). Run alone on an RTL with only the
combiner's half of the change, the reset part fails at the written-off
band's sample at R+2, which is E1. The latency check on every output (E4)
cannot fail on the release 1.0 RTL, which also sends disabled samples out 6
cycles after ``don_valid``, so it was seen to fail on a copy of a case with
the muted records moved one cycle earlier (``donor cycle 7835 left after 7
cycles``). Samples taken 24 to 43 cycles after a core reset alone are not
tested, because whether they meet the node's image depends on the phase of
ring_clk.

The change in the databases
===========================

In the combiner, the script finds in the fan-in of each of the 28
``out_i`` and ``out_q`` registers the one gate that reads both the bit's
``sample_5`` register and the select (``stage5_enable``) and ties that
input to the value of a zero sample::

    eco1: out_i[3] mux u_donor/_11225_ (NAND2x1_ASAP7_75t_L) pin A on u_donor/_00153_, tied to 1
    eco1: out_q[0] mux u_donor/_11659_ (OA21x2_ASAP7_75t_L) pin A1 on u_donor/_05823_, tied to 0
    eco1: out_q[13] mux u_donor/_12123_ (OA21x2_ASAP7_75t_L) pin A1 on u_donor/net3381, tied to 1
    eco1: u_donor/_11655_ (INVx1_ASAP7_75t_L) drives nothing and is removed

25 of the gates are NAND2s and 3 are OA21s. In the top, the AO21 on the D
pin of each band enable register (D = A1 A2 + R, R the core reset after its
scan bypass) gives way to a NAND2 and a NOR2 (D = A1 A2 !R)::

    eco1: u_image.applied\[67\]$_SDFFE_PN1P_ D from _4556_ (AO21x1_ASAP7_75t_L), reset on fbc_repeater_34_out3417

Repair found nothing to do at either level (``No hold violations found``,
``No setup violations found``, no net repaired by repair_design).

=========================  ==================  ================
figure                     fbc_comb            fbc_top
=========================  ==================  ================
cells added                28 (TIEHI, TIELO)   8 (NAND2, NOR2)
cells removed              1 (INVx1)           4 (AO21x1)
cells resized or moved     0                   0
nets routed                56                  17
clock nets, wires changed  0 of 292            0 of 424
=========================  ==================  ================

Route
=====

The first attempt routed in the release database after an incremental
global route. The detailed router then routed all 33,572 nets of the
combiner again from their guides (142,344 vertical wires in track
assignment), which would have moved the clock wires that E3 asks to keep.
Holding every other net as a special net in that database crashed the
router at its end (``double free or corruption``). The route therefore runs
in a scratch session (eco/eco1/route.tcl) that reads the placed design as
DEF, copies every routed net's wires into special wires, routes the nets
without wires and writes their wires out as codes, which the ECO session
encodes into its database. Each ECO session compares every clock net's wire
with the release database's.

The scratch router reports no violation, but the router's own check in the
ECO database found two corner-spacing violations on M3 in the combiner,
each between a rerouted sample net's min-area patch and a via of a held
neighbour (u_donor/_00146_ beside u_donor/_05536_ at 60.543, 28.218 um and
u_donor/_00159_ beside u_donor/net3528 at 41.643, 30.720 um); sign-off's
routing check found both and its DRC deck one (M3.S.6). The scratch router
does not see them while the neighbour is a special net. An earlier attempt
that routed the four nets again seemed to leave both, but its check ran a
second time in the same session, and the router's check reads the wires of
its first call there. The route is therefore a loop (eco1_route in
eco/eco1/common.tcl): route, check in a session of its own
(eco/eco1/check.tcl) over the new nets' area, and where a marker involves a
new net, destroy that net's wire and route it again with a keep-out on the
marker's layer 20 nm around the marker, for at most three rounds. In the
combiner the second round routed the two nets clear of both places and the
check then found nothing beside the new wires (log of the combiner's ECO,
``eco1: round 2, 0 violations beside the new wires``). The top's route is
clean in its first round.

Sign-off
========

Runs of the release 1.1 build (build/signoff/fbc_tap, fbc_comb_eco1 and
fbc_top_eco1 of that build)::

    SIGNOFF PASS fbc_comb_eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_tap (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_top_eco1 (not signed off): 28 passed; open: ir, levels; not applicable: lock, antenna, rebuilt, faults

lock is not applicable in a clone that has no locked limits beside it; in
the development checkout the combiner's run of the same databases compared
them and passed lock with the rest (SIGNOFF PASS, 29 passed). The combiner's
[frozen] check passes with only the removed inverter excepted, equiv proves
the ECO netlist against the patched RTL's synthesis, its mutants pass on
the patched RTL, and the goals hold: 28 cells added of at most 32, 1
removed of at most 4, 57 nets rerouted of at most 64. The ECO's own list
has 56; the 57th net is u_donor/_05823_, which the ECO deleted (see
*The 57th rerouted net* below). Setup
+23.8 ps and hold +12.3 ps at FF, power 13.59 mW, as in release 1.0.

The top is open on ir and levels alone. ir is the 'tool:' row carried over
from release 1.0 (2.6187% VDD at u_tap3's centre point, 465.408, 61.584 um;
the own check stands in), and levels stays open while the tap's mutants row
stands (``fail fbc_tap: build/signoff/fbc_tap/report.json says OPEN``).
Every other check passed: [frozen] (the four AO21s excepted), equiv,
routing, drc, lvs, timing (setup +82.9 ps, hold +9.6 ps), power
(175.34 mW), mutants, record (19 of 19) and the goals (8 cells added of at
most 10, 4 removed of at most 4, 17 nets rerouted of at most 24).

The top's checks in that run, in the order they ended (times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (the command's line names the path of the locked limits; there are none beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       15 of 15 items passed
    OPEN  ir           1 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       1 of 2 items passed
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed

Own checks
==========

The last line of ``make signoff`` (``SIGNOFF_ECO=eco1 bash scripts/signoff.sh
top``) ran the top's sign-off and then every own check on the ECO'd design,
and ended ``signoff: 17 passed, 2 failed``, so make ended with status 2.
The two failed lines are the verdicts of fbc_tap and fbc_top_eco1, OPEN on
the rows above, since only SIGNOFF PASS counts as passed. Every own check
passed:

- the top's drop check (1.56% VDD and 1.15% VSS on the top's grid, 2.10%
  and 1.67% with the worst partition's own drop) and its broken case
- flat timing in both modes at SS and FF: func setup +4.4 ps and hold
  +33.5 ps at SS, hold +7.4 ps at FF; shift hold +22.1 ps at SS and +9.6 ps
  at FF; core_clk insertion 540.8 ps and skew 73.1 ps at SS (51.2 ps at FF),
  ring_clk skew 33.9 ps (SS) and 34.8 ps (FF)
- the clock figures and every latency budget in all five instances and the
  top's own sinks (the combiner's pin to sinks 146.3..190.6 ps at SS,
  88.3..112.9 ps at FF)
- the boundary paths, check_layout at every level (hold buffers 3.98% of
  flat cell area, SLVT 4.59% of logic cells), the scan shift through all
  chains at every level, the loop (21 cycles) and the four-state simulation

Before and after
================

Release 1.0 from the release build (runs comb-4 and top-7), ECO1 from the
release 1.1 build's runs and own checks above:

===================================  ==================  ==================
figure                               release 1.0         ECO1
===================================  ==================  ==================
fbc_comb setup, hold (sign-off)      +23.8, +12.3 ps     +23.8, +12.3 ps
fbc_top setup, hold (sign-off)       +82.9, +10.4 ps     +82.9, +9.6 ps
flat func setup SS, hold SS, FF      +4.4, +33.3, +7.4   +4.4, +33.5, +7.4
flat shift hold SS, FF               +22.1, +10.1 ps     +22.1, +9.6 ps
core_clk insertion, skew (SS)        540.8, 73.1 ps      540.8, 73.1 ps
u_comb pin to sinks, SS (137..193)   146.3..190.6 ps     146.3..190.6 ps
u_comb pin to sinks, FF (55..115)    88.3..112.9 ps      88.3..112.9 ps
fbc_comb power                       13.59 mW            13.59 mW
block power (top's run)              175.35 mW           175.34 mW
fbc_comb cell area                   4,129.4 um2         4,130.5 um2
own drop check, top grid VDD, VSS    1.56%, 1.15%        1.56%, 1.15%
===================================  ==================  ==================

The combiner's latency window and flat hold at FF, which E3 was about, are
unchanged to the tenth of a picosecond. The top's own hold moves by 0.8 ps
and flat shift hold at FF by 0.5 ps, from the combiner's timing views,
which differ from release 1.0's by up to 0.7 ps at FF.

The 57th rerouted net
=====================

The combiner's sign-off counts 57 rerouted nets and the ECO's own list
(``eco1: nets rerouted`` in the ECO log, from eco1_summary in
eco/eco1/common.tcl) has 56. The two DEFs that the command's frozen check
writes (build/signoff/fbc_comb_eco1/frozen/start.def and final.def) were
compared net by net, pins and every routed segment, via and rectangle, and
the two databases by their pins and decoded wires. 57 nets differ:

=============================================  ====  ==================
change                                         nets  on the ECO's list
=============================================  ====  ==================
new tie nets (eco1_mute_i0_net to _q13_net)    28    yes
sample nets that lost the mux pin, rerouted    28    yes
net in the start database only                 1     no
=============================================  ====  ==================

The 57th is u_donor/_05823_, the output net of the removed inverter
u_donor/_11655_, which fed u_donor/_11659_/A1 (the OA21 of out_q[0])
through one M2 segment and two vias. The ECO placed the TIELO eco1_mute_q0
where the inverter stood, and its net eco1_mute_q0_net was routed with the
same wire, point for point. The command counts nets by name, so the old name
counts as well. The ECO's summary lists only nets that still exist after the
edit, since eco1_sweep destroys the inverter's output net with the inverter.
No other net changed through a neighbouring edit, and fill, tie placement
and special wires changed none. The net count went from 33,547 to 33,574
(+28, -1). Route guides, access points and instance-pin shapes were not
compared.
