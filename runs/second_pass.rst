======================================================
Second pass: balanced macro clocks and a tree a region
======================================================

These runs rebuilt every level from the committed flow on an empty build
folder, with the clock changes that the first pass called for, and put the
top on the partitions' routed views. Threads are pinned at 8 for the tap and
the top and 4 for the combiner (flow/Makefile).

The partitions
==============

After the tree, every clock buffer whose sinks see more than 80 ps at SS is
upsized, and a clock gate that drives only macro pins becomes an ICGx4. Each
regfile clock pin gets a leaf buffer of its own, and each macro pin's driver
is moved to the level of the tree where the pin switches nearest the
registers' mean. In the tap after the tree, with placement parasitics::

    macro balance: registers at 328.7 ps
    macro balance: u_fast_coef/u_mem/wclk on clknet_5_29__leaf_pass_clk, 19.9 ps from the mean
    macro balance: u_history/u_mem/wclk on clknet_0_core_clk_regs, 17.3 ps from the mean
    macro balance: u_history/u_mem/rclk on clknet_3_5_0_pass_clk, 10.4 ps from the mean

Before the balancing, in a first tree of this pass that was stopped in
detailed routing, the history write clock had been 120 ps ahead of the
registers on its ICGx4, and the regfile pins 40 to 50 ps behind on their
leaves. The tap's global route then overflowed at the chain
inputs at the foot of its west edge, by 43 with 0.55 on M2 and by 6 with
0.45, and routed with no overflow at 0.35 (``FBC_GRT_M2`` in its config).
Setup at global route was -14.4 ps after repair, and detailed routing ended
with no violations.

=================================  ===============  ==============
sign-off run                       fbc_tap (tap-5)  fbc_comb (comb-4)
=================================  ===============  ==============
verdict                            OPEN (mutants)   PASS
checks passed                      27               27
setup slack, worst                 +4.4 ps          +23.8 ps
hold slack, worst                  +13.2 ps         +12.3 ps
clock latency at SS, skew          298 ps, 40 ps    192 ps, 35 ps
port register skew                 28.0 ps          13.6 ps
worst clock pin slew at TT         18.9 ps          29.7 ps
power on the workload              38.4 mW          13.6 mW
static drop                        0.54%            0.19%
logic cells, hold buffers          56,747, 3,710    33,484, 1,830
hold buffer area, SLVT share       4.03%, 5.19%     3.23%, 0.35%
utilization after routing          59.7%            60.5%
=================================  ===============  ==============

The tap's first sign-off run of this pass failed only on the four pending
rows of the history gate's slew and the clock pins' slew at TT, which no
longer fail; with those rows removed the second run is open on mutants
alone. In the tap's routed slow view the clock tree takes 246.5 to 301.5 ps
from the pin, and the combiner's 148.0 to 192.7 ps.

The top's tree
==============

The trial top (run top-trial-1) was placed on the partitions' views from
their tree stage, to try the top's new tree before the routed views came.
Each region of the top's own sinks gets a root buffer and a tree of its own,
and the port drives every region root and every partition pin through a
trunk of its own, padded to the latest branch. With BUFx8 repeaters every
60 um the far tap's sinks were reached at 561.9 ps, a hop costing 40 ps and
the last one, 70 um long, giving the pin 128 ps of slew. BUFx12f repeaters
80 um apart, the last just below the pin, brought that to 536 ps.

Run top-3 placed and routed the top on the routed views. Its regions were
the west strip, the channels and the east strip, and the branches came out
within 10 ps of 513.5 ps after the tree. Its detailed route took 25 minutes
on 8 threads and ended with no violations. A quick sign-off run showed the
regions' flaw: the region of a channel also took the flops in the margins
along the partition beside it, so its tree spanned up to 114 um of thin
strip::

    fail slew/func/TT: 210.54 ps (at most 60), u_image.pending[9]$_SDFFE_PN0P_/CLK; 212 of 954 pins over
    fail port_skew/func/SS/core_clk: 0.1116 ns (at most 0.05), u_input.sample_q[8]$_SDFF_PN0_/CLK at 0.6052, mean 0.4936

and flat timing placed the top's sinks from 440.7 to 616.3 ps, with an
insertion delay of 647.1 ps and 175.6 ps of skew. Its worst flat setup path
(-83.5 ps) runs from the error channel's register to u_tap0 through a
placement buffer driving 86 fF of routed bus with 358 ps of slew, one of the
48 electrical misses. Run top-4 gives each north and south margin a region
of its own, with trunks to the north margins rising through the nearest
channel or strip, and the ECO stage repairs slew, capacitance and hold on
the routed top.

Run top-4 and its ECO
=====================

Run top-4 starts from top-3's placement, with a region for each margin: 17
branches, padded within 10 ps of 513 ps after the tree. It routed globally
with no overflow at +2.7 ps of setup, and in detailed routing with no
violations. Flat timing on its routed database showed the north margins'
trunks, which rise through a channel, up to 80 ps later than the placement
estimate had them (top sinks 521 to 597 ps nominal).

The ECO stage (``make -C flow top-eco``) read that database with the
flow's extraction, and in one round moved delay buffers at the trunks'
heads::

    trunk balance: common time 476.2 ps
    trunk balance: fbc_region_root_north_2 at 583.7 ps, -5 delay buffers, planned 483.7 ps
    trunk balance: u_tap0/core_clk at 474.3 ps, +0 delay buffers, planned 474.3 ps

Then repair_design fixed 35 of 39 slew misses with 11 buffers, hold repair
added 3 buffers, and 1,228 nets around the changed cells were routed again,
to no violations after four passes (about 25 minutes on 8 threads).

==============================  ===============  ===============
fbc_top, sign-off               top-3            top-4 after ECO
==============================  ===============  ===============
setup, worst                    +36.5 ps         +48.5 ps
hold, worst                     -15.1 ps         +3.4 ps
port register skew at SS        111.6 ps         within 50 ps
clock pins over 60 ps at TT     212 of 954       none
slew misses at SS               48               26
static drop VDD, VSS            2.83%, 3.71%     2.83%, 3.71%
DRC (sampled windows)           642 M6.W.2       641 M6.W.2
==============================  ===============  ===============

The static drop sits at the centre point of a tap instance in both runs.
OpenROAD's analyze_power_grid on the same grid, with each partition's power
set on its instance, puts its worst nodes at the same points (26.0 mV on
VSS) while the top's own cells see at most 1.4 mV, so the figure follows
where a hardened partition's current enters the grid. The M6.W.2 markers
are the M6 pads of the stacks from the partitions' 0.12 um M5 straps to the
1.6 um M8 straps, which pdngen sizes to the crossing.

Flat timing
===========

With every level's layout and sign-off's extraction, flat timing of run
top-4 meets the clock targets: insertion delay 540.4 ps against 595, and
core_clk skew 83.4 ps against 100 (first pass: 561 ps and 190.5 ps). The
top's own sinks lie between 448.7 and 503.8 ps. Setup misses by 99.3 ps on
the error bus, from the error channel's register beside the combiner to
u_tap0 about 400 um away, through a placement buffer that drives 85.6 fF
with 349 ps of slew and 456 ps of wire. The top's own run times that path
only to the tap's pin, with the tap's timing view. Hold misses by 10.0 ps
at FF in func and by 3.5 ps in shift. Each instance is a few ps outside its
latency budget, since each early to late range spans the 5% OCV spread,
which is wider than the budget's tolerance.

The shift-mode flat figures are usable now: the script cuts scan_en's
paths into ring_clk, which are constant while shifting.

The verdicts of the full runs::

    SIGNOFF OPEN fbc_tap (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fbc_comb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN fbc_top (not signed off): 25 passed; open: ir, drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's run was the first with ``--record``, so its figures now stand in
runs/signoff.csv. Run top-3's full run failed on the same DRC rule, on its
levels check (a stale copy of the tap's first report lay under
build/signoff) and on the missing record.

What stays open
===============

The error bus needs repeaters along its 400 um, which the placement repair
did not give it, or a register stage in the channels, which is an RTL
change and would use the loop's one spare cycle. The top's slew misses need
a second repair round. The M6 width markers need the stacks from M5 to M8
limited in rows, or narrower M8 straps, and a rebuild of the top from its
floorplan. The tap's mutants stay at 25 of 30.
