=======================================================
Closure pass: repeaters, views with OCV, the top's grid
=======================================================

These runs rebuilt the top twice on the partitions of runs tap-5 and comb-4,
whose layouts did not change. The partitions' timing views were written again
by the flow at each step below, and each top run started from synthesis
(``make -C flow top-views``, 8 threads). Sign-off runs are the installed
command's; flat figures come from scripts/flat_timing.tcl on sign-off's
extraction of each level.

Cross-die buses
===============

Run top-4 missed flat setup at SS by 99.3 ps on the error bus::

    |  1  38.8 173.8  39.7  651.2 ^ place2320/Y (BUFx3_ASAP7_75t_L)
    |  3  85.6 349.2 265.5  916.6 ^ place2319/Y (BUFx4_ASAP7_75t_R)
    |  1   1.0  46.6 456.5 1373.1 ^ u_tap0/hold19237/Y (BUFx2_ASAP7_75t_R)
    |                             -99.3   slack (VIOLATED)

The net ran from the error channel register in channel 4 over three
partitions to u_tap0's east edge, with its buffering left to repair_design,
which placed two buffers and 400 um of wire. The top now runs
flow/scripts/repeaters.tcl ahead of its first repair_design. It first removes
the buffers that timing-driven global placement kept (1,283 in run top-5),
since they split the long nets at no planned place, then puts a BUFx6f in
every gap from which a net still has a partition to cross. The design plan
derives the hop (124.2 um on M6, about 66 ps and 72 ps of slew at SS) and
lists the repeaters by bus. The floorplan check now fails a repeater outside
a gap and a net across more than one partition; on run top-4's placement it
fails on 102 nets.

Hand-off views
==============

The top's own run timed the same path at +48.5 ps, to u_tap0's pin. A
partition's view holds one setup and one hold value a pin, and run tap-5's
views took them behind a BUFx4 driving cell, at 18 ps of input slew, while
the pin saw 918 ps. OpenSTA's write_timing_model also leaves
set_timing_derate out, so the views carried no OCV. scripts/boundary_paths.py
put the ten worst setup paths (SS) and hold paths (FF) across partition pins
in the top's run beside flat timing: on run top-4 all twenty differed by
more than 10 ps, by 86 to 142 ps of input slew, about 21 ps of derate in
setup and 7 to 11 ps in hold, 5 ps of port reference in the SDC, and 8 to
9 ps because a view's output table comes from the slowest path inside.

The views are now written with setup taken at a fixed input slew, which
each data input then carries as its max_transition, and hold at 10 ps. Each
input's setup and hold values get the difference that the derates make to
its worst path from the clock port (u_tap0's error input at SS: +22.0 ps
setup, +20.6 ps hold), and the SDC's 4 fF port load is no longer in the
output tables. The slew was first 120 ps; run top-5's sign-off found 146
chain inputs over it, at up to 167 ps straight from the neighbouring
partition's output, so it is 200 ps from run top-6 on.

The top's grid
==============

Run top-4's sign-off found 641 M6.W.2 markers: pdngen sizes the M6 pad of
each M5-to-M8 stack to the whole crossing, 1.57 um tall against M6's
maximum width of 0.64 um. With seven cut rows a stack's pad is 0.53 um
(pdngen on the top's floorplan, measured on every M6 via shape).

The command's drop check gives a hardened partition's power to its instance,
and OpenROAD's solver draws the instance's whole current at the middle of
each of its supply straps (ir/VDD.current.csv of run top-4: 1.93 mA into
every tap strap at y = 61.584 um). The partitions draw it along the straps,
so the ir row is a 'tool:' row and scripts/check_top_ir.tcl stands in. It
turns the partitions' supply pins into top wires with stand-in cells that
draw each partition cell's power at its nearest strap, and fails with ten
times the partitions' power (``make top-ir-case``).

==================================  ============  ============  ============
own drop check                      run top-4     run top-5     M8 at 5.4 um
==================================  ============  ============  ============
VDD, top's grid                     2.29%         2.77%         1.56%
VSS, top's grid                     1.89%         2.82%         1.15%
worst partition with the top        2.34%         3.34%         2.10%
==================================  ============  ============  ============

Run top-4's worst point was a channel's buffers on one M5 strap, so run top-5
put M5 at 2.7 um over the top's cells. Its seven-row stacks raised the drop
at the straps over the tap regfiles, where a partition's 0.12 um M5 strap
carries 10.6 mW of regfile current to the nearest M8 crossing. The last
column is run top-5's layout with the grid built again at M8 0.8 um wide on
a 5.4 um pitch, offset so that no M8 strap half-covers a partition strap's
end (that left 32 nm via pads); run top-6 is built with it.

The delay-line SRAM draws 0.47 mW on the workload, under the requirements'
2 mW, so the top's sign-off adds 1.53 mW to it (power.macro_mw).

Flat hold and the ring clock
============================

Run top-4 missed flat hold at FF by 10.0 ps, from scan_in[9] into u_comb,
where the view was 13.6 ps kinder than flat timing. The views' OCV offsets
cover most of it, and the ECO repairs hold with 10 ps of margin for the
output tables. Run top-5 met flat hold (+4.4 ps at FF) but read 111.6 ps of
ring_clk skew: the ring's reset synchronizer sat 270 um from the port, 100 ps
behind the other leaves. The ECO now pads every ring_clk leaf that is a step
early with BUFx2 delay buffers.

Clock budgets
=============

The budgets are windows of nominal arrival at SS and FF (integration notes,
Clock latency budgets) that add up to the skew target. With the first split
(pins 40 ps, trees 60 ps) run top-5's u_tap2 pin reached 220.2 ps, 0.2 ps
over, while its tree used 50.6 of its 60 ps, so the SS split became 44 and
56 ps. In run top-6, u_tap1's pin reached 224.9 ps (window 178 to 222 ps)
and u_comb's 333.3 ps (288 to 332 ps). The ECO's trunk balance moves a
branch in 20 ps steps from its own estimate of the rerouted trunks, and
flat timing read the pins 10 to 17 ps later than that estimate. Every sink
still lies inside the 425 to 525 ps window, and core_clk skew is 85.0 ps.

Mutants of fbc_tap
==================

No test at the partition's ports can catch the five survivors with scan_en
low, and each is explained in the verification plan and the pending row. The
tap's sign-off stays open on mutants (25 of 30, bar 26).

Run top-6
=========

Run top-6 is the flow of commit f7720fe; the next commit only keeps a
partition's GDS from being merged again. The script placed 447 repeaters on 207
nets, global route had no overflow, and setup after placement was
+170.2 ps. The ECO found setup at +52.5 ps and hold at +0.9 ps on the
flow's extraction, added 80 delay buffers on ring_clk's leaves and 27 other
cells, and detailed routing ended with no violations.

Its sign-off leaves two pins over 320 ps: fbc_repeater_3073691/A at
330.9 ps (324.9 ps at TT, 323.1 ps at FF) and _5441_/B2 at 326.2 ps. The
first is the error-bus hop from channel 4 to channel 3, which the router
took along the south margin on M2 to M4 instead of M6 over u_tap3::

    - net6315 ( fbc_repeater_3073691 A ) ( wire6304 Y ) + USE SIGNAL
      NEW M2 ( 414333 4671 ) ( 432657 * )
      NEW M2 ( 433809 4941 ) ( 441189 * )

The extraction gives it 6.86 kohm and 36.2 fF over 124 um, about four times
the hop that the design plan derives for M6. The ECO's repair_design works
on wire-load models for the nets it changes, so neither pin showed over
its 20% margin. The next attempt is a region adjustment that keeps long
nets off M2 to M4 in the margins, or a slew pass on the extracted
parasitics in the ECO.

The first sign-off run of run top-6 failed its levels check: the make run
had merged the partitions' GDS again (the installed flow merges on every
'finish'), with a new header date, after their sign-off runs. The flow now
keeps a GDS that is newer than its route and fill, and the partitions and
the top were signed off again on the same layouts.

Boundary paths on run top-6 (scripts/boundary_paths.py, top's run beside
flat, diff = flat - top)::

    check     start                             end                         top ps  flat ps  diff ps
    setup ss  u_error_channel.q[97]$_SDFF_PN0_  u_tap0/err_in_band[0]         89.8    135.3     45.5
    setup ss  u_error_channel.q[30]$_SDFF_PN0_  u_tap0/err_in_slow_i[6]       95.2    143.0     47.8
    hold ff   scan_in[9]                        u_comb/scan_in[1]              1.9      1.1     -0.8
    hold ff   scan_in[8]                        u_comb/scan_in[0]              7.2      6.0     -1.2
    hold ff   u_comb/err_out_slow_q[18]         u_error_channel.q[18]/D       42.0     30.7    -11.3

The nine hold paths into partition pins agree within 1.2 ps. The setup
paths are 44 to 48 ps kinder flat than in the top's run, because a view's
setup is taken at the 200 ps slew limit and the repeaters bring 14 to 22 ps
to the pins: the view is pessimistic there, never kinder. The one hold path
from a partition output is 11.3 ps kinder in the top's run, from the view's
output table, which is taken on the slowest path inside; the ECO's 10 ps
hold margin covers it and flat hold is +30.7 ps on it.

Run top-7
=========

Run top-7 is run top-6's routed database (the flow of commit f7720fe up to
its ECO) taken through the ECO in two rounds, the flow of commit fabdd1e.

Why the long nets went round the partitions
-------------------------------------------

Over a partition M6 is the only horizontal routing layer, since the
partitions' abstracts block M1 to M5. Over each pair of the partition's M5
straps (5.4 um apart) the top's M5 to M8 stacks put an M6 pad 0.534 um tall
under every M8 strap, VDD and VSS 2.7 um apart. A global-routing cell is
0.57 um tall, and one that a pad covers keeps no M6 track. On the top's
clock-tree database the first overflow report of global route listed 1,226
such cells with nets across them, all over u_tap1 to u_tap3; the overflow
iterations then moved 112 of 595 long two-pin nets onto paths up to 2.7
times their half perimeter, most of them along the south margin on M2 to
M4. Tried at global route on that database, one setting at a time:

- ``global_route -resistance_aware``: the same 112 detours; slew misses at
  SS before repair fell from 50 to 27 and setup from -36.7 to +21.3 ps.
- an adjustment of 0.8 on M2 and M4 in the margins beside the partitions:
  30 overflow iterations did not clear it, and the run was stopped.
- a coarser routing grid (cells of 1.14 and 1.71 um) set in the database:
  no change, since the router keeps its own grid.

The cause is in the grid, and a shorter pad alone does not remove it. A
later trial regridded the same clock-tree database with the partitions'
M5 to M8 stacks cut from seven rows of cuts to two (M6 pads 0.134 um tall,
under a third of a routing cell) and ran the same global route: 91 of the
595 nets still detoured, and the congestion report still showed cells of
one to three M6 tracks over the partitions at the strap rows. The own drop
check on the ECO database regridded the same way read 3.03% VDD and 2.47%
VSS on the top's grid, against 1.56% and 1.15%, so two rows are not an
option. Stacks on every other M8 strap would halve the connections in the
same way. The grid stays as it is, and this run mends the nets in the ECO
instead.

The ECO's second round
----------------------

The ECO now runs twice (flow/Makefile, top-eco1 and top-eco). The second
round starts from the first round's final database and the flow's
extraction of it, so every net that the first round rerouted is annotated.

- Nets that repair_design cannot mend: repair_design reads a pin's slew from
  the extraction but buffers along the Steiner tree, so a detoured net keeps
  its slew. After repair_design, each two-pin net whose load is still over
  80% of its limit (320 ps on a kit cell, 200 ps on a partition's or the
  SRAM's pin) gets a BUFx6f at the point of its route farthest from both
  pins (flow/scripts/eco_util.tcl). The first round split 12 nets: eleven
  hops between repeaters, whose buffers went to the south margin beside
  u_tap3 (x 462 to 471 um) and beside u_tap2 (338 um), net6315 among them
  at 330.3 ps, and the SRAM's address bit 5 (191.9 ps). The second round
  split two more hops, at 258.8 and 258.1 ps.
- Trunk trim: every branch of core_clk is measured again and brought to
  475 ps at SS, the middle of the sink window, by swapping trunk buffers
  between threshold voltages (about 4 to 9 ps a swap, footprint and wires
  unchanged, so the clock nets keep their extraction). Before the trim the
  branches lay between 466.2 and 490.6 ps (u_tap1 486.8, u_comb 488.2);
  after 13 swaps, between 472.5 and 477.8 ps on the flow's extraction of
  the result.

The flow's extraction of the result reads no slew or capacitance miss,
setup +83.9 ps and hold +10.4 ps at the top.

Sign-off of run top-7
---------------------

``SIGNOFF_RECORD=1 JOBS=8 bash scripts/signoff.sh top`` on the partitions'
runs of this record: the top's run passes electrical at every corner (no
pin over its slew or capacitance limit), setup +82.9 ps, hold +10.4 ps,
175.3 mW, DRC and LVS pass. Its verdict was FAIL only because the pending
list still held the electrical row, which the command then asks to remove;
the row is gone. The ir row stays a 'tool:' row (2.6187% VDD at u_tap3's
centre point, the same figure as run top-6 and as a run of the ir check
alone with the command's version 1.6d), and the levels check stays open
while the tap is.

Flat timing (scripts/flat_timing.tcl on sign-off's extraction of every
level): func setup +4.4 ps at SS (the same path as before, now reported in u_tap0: history_word[5] to the fast update's low_qq[31]), hold +33.3 ps
at SS and +7.4 ps at FF; shift +366.4 / +22.1 ps at SS and +727.1 /
+10.1 ps at FF. core_clk insertion 540.8 ps, skew 73.1 ps at SS and 51.2 ps
at FF; ring_clk skew 34.0 ps at SS. Every clock pin and tree inside its
window at SS and FF (check_clock_figures.py PASS): the taps' pins at 192.7
to 215.0 ps and the combiner's at 299.9 to 315.5 ps at SS. The own drop
check reads 1.56% VDD and 1.15% VSS on the top's grid, 2.10% and 1.67% with
the worst partition's own drop. Boundary paths: DIFF on 12, the ten setup
paths 45 to 48 ps pessimistic in the top's run as in run top-6, and two
hold paths from u_comb's outputs with 11.1 and 11.2 ps more slack in the top's run,
by the view's output table (flat hold +26.8 and +27.4 ps on them).

Runs
====

.. list-table::
   :header-rows: 1

   * - figure
     - top-4
     - top-5
     - top-6
     - top-7
   * - repeaters
     - none
     - 424 on 185 nets
     - 445 on 207 nets
     - 445 on 207 nets, 14 nets split in the ECO
   * - sign-off
     - OPEN (electrical, ir, drc, levels)
     - FAIL (electrical, record)
     - OPEN (electrical, ir, levels)
     - OPEN (ir, levels), in the build from a clean checkout; the first run FAIL on a stale pending row
   * - setup and hold, top's run
     - +48.5, +3.4 ps
     - +109.3, +4.4 ps
     - +84.0, +1.9 ps
     - +82.9, +10.4 ps
   * - slew over limit at SS
     - 26 pins over 320 ps
     - 146 chain inputs over 120 ps, 4 pins over 320 ps
     - 2 pins over 320 ps
     - none
   * - DRC (159 of 793 windows)
     - 641 M6.W.2
     - pass
     - pass
     - pass
   * - own drop check, VDD / VSS at the top
     - 2.29% / 1.89%
     - 2.77% / 2.82%
     - 1.56% / 1.15%
     - 1.56% / 1.15%
   * - flat setup, func SS
     - -99.3 ps
     - +4.4 ps (inside u_tap3)
     - +4.4 ps (inside u_tap3)
     - +4.4 ps (inside u_tap0, the path that run top-5 reported in u_tap3)
   * - flat hold, FF
     - -10.0 ps
     - +4.4 ps
     - +1.1 ps
     - +7.4 ps
   * - core_clk skew, insertion
     - 83.4 ps, 540.4 ps
     - 86.3 ps, 546.1 ps
     - 85.0 ps, 550.9 ps
     - 73.1 ps, 540.8 ps
   * - ring_clk skew
     - 45.2 ps
     - 111.6 ps
     - 34.1 ps
     - 34.0 ps

The build from a clean checkout
===============================

A fresh clone in a folder of its own, with no locked limits beside it and
an empty build folder, ran ``make signoff`` (threads pinned as in
flow/Makefile, sign-off at ``JOBS=4``). Not in one piece: the first
invocation, at commit 5973c2a, built both partitions (64 minutes) and was
stopped during the top's placement, since commit fabdd1e changed the top's
ECO. The same checkout was then moved to fabdd1e, the top's partial build
removed, and ``make signoff`` started again in the same build folder: the
partitions were up to date (their views written again, since
flow/common.mk is among their inputs, with the same content), the top was
built from synthesis through both ECO rounds and its views (82 minutes),
and commit e7f1886, which changes only the pending list, run records and
documents, was pulled before the sign-off step began (86 minutes).

The partitions' netlists, DEFs and timing views came out byte for byte
those of runs tap-5 and comb-4 (built in an earlier session), and the top's
those of run top-7. Every sign-off run's record check compares its figures
with runs/signoff.csv and passed::

    SIGNOFF PASS fbc_comb: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_tap (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_top (not signed off): 27 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 17 passed, 2 failed

The two failed steps are the tap's and the top's sign-off runs, which count
as passed only on SIGNOFF PASS; every own check passed (flat timing in both
modes at SS and FF, clock_figures, boundary_paths with DIFF on the same 12
paths, check_layout and scan_shift at every level, check_top_ir and its
broken case, check_loop, four-state). The lock check reads N/A there, as
that folder has no locked limits beside it.

The release build (record *Release build*) then ran ``make release`` in one
piece from a fresh clone of commit 329573b with an empty build folder and
the locked limits beside it, so no stage was stopped, moved to another
commit or copied. It gave the same layouts and figures, with the lock check
passed at every level.
