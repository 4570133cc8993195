==========================================
First pass from scan to GDS at every level
==========================================

These runs took every level from the scan netlist through clock trees,
routing and GDS, with the flow of commits 2566eb9 onwards. The partitions
were built first, and the top was placed and routed on the partitions' views
taken after their clock trees (``FBC_VIEW_STAGE = 4_1_cts``), since the
routed views came later than the top could wait.

Scan and the outlines
=====================

``scan_swap.tcl`` replaces each of the 3,100 flops of the tap partition (2,328
in the combiner, 954 at the top) by the SDFH flop of the same drive and Vt
ahead of the outline, so the outlines now include scan. The chains are
stitched after the first global placement::

    scan_stitch: chain scan_in[0] -> scan_out[0] on core_clk, 1164 flops
    scan_stitch: chain scan_in[1] -> scan_out[1] on core_clk, 1164 flops
    scan_stitch: chain scan_in[10] -> scan_out[10] on core_clk, 693 flops
    scan_stitch: chain scan_in[11] -> scan_out[11] on ring_clk, 261 flops

With scan the tap partition missed setup by 43 ps after placement, on the
24 x 14 products of its coefficient update (placement of commit 2566eb9,
before the split). Splitting each product at the middle of the sample
(commit 57e4237) took synthesis alone from -15.6 ps to +81.7 ps, and the
tap then closed placement at +0.004 ps. The core outlines that 52% and 58%
give from the scan netlists are 114.21 x 110.16 um and 62.532 x 110.16 um,
and the die is 604.314 x 123.12 um (4.91:1).

Clock trees
===========

The first tree on the tap (run tap-cts-2) hung the history regfile's write
clock on a copy of the pass clock's path and clocked it 264 ps late, which
started thousands of hold buffers; it was stopped. The next (tap-cts-3) put
that pin back on its own gate after the tree, but the tree builder had
balanced the gate as a sink with nothing behind it, with 14 delay buffers in
front of it, and the unbuffered gate then drove the 30 fF pin::

    459.49 ^ clkbuf_1_0__f_core_clk/Y (BUFx8_ASAP7_75t_L)
    654.16 ^ u_history_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 486
    706.84 ^ u_history/u_mem/wclk (fakeregfile_128x64)

That is over the 595 ps insertion limit and cost 4,767 hold buffers. Since
commit 284e3ea a clock that reaches only macros keeps its macro through the
tree, and the tree builder buffers and balances it (run tap-cts-4, at 4
threads; its database is the one that tap-4 routed on):

================================  ==========  ==========
tap after the tree (SS, placed)   tap-cts-3   tap-cts-4
================================  ==========  ==========
history write clock pin           670 ps      353 ps
free-running flops                270-298 ps  313-341 ps
pass-gated flops                  306-351 ps  330-375 ps
delay buffers from the builder    17          6
hold buffers                      4,767       3,723
setup WNS after repair            +0.013 ps   +0.013 ps
================================  ==========  ==========

The pass-gated branch lands about 15 ps after the free-running one, so the
spread inside a tap is about 60 ps against the plan's 30.

The combiner
============

Run comb-3 placed at +4.5 ps, repaired to +0.4 ps after the tree with 1,797
hold buffers, and global-routed with no overflow. Detailed routing took 52
minutes on 4 threads and ended clean (7,309 violations after the first pass,
then 715, 424, 20 and 0). Its first full sign-off failed only on 37 unread
inputs, the low nine bits of each partial sum and scan_mode, which reach no
output by the arithmetic; with those listed it passed:

    SIGNOFF PASS fbc_comb: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

==================================  ==============
fbc_comb, sign-off run              value
==================================  ==============
setup slack, worst mode and corner  +17.9 ps (func, SS)
hold slack, worst mode and corner   +16.7 ps (FF)
clock latency at SS, skew           187 ps, 36 ps
utilization (sign-off's measure)    60.6%
power on the workload               13.7 mW
static drop                         0.19%
DRC, LVS, antenna                   0, pass, no rules in the kit
lines and branches covered          100%, 100%
mutants caught                      29 of 30, 14 of 20
==================================  ==============

Global route
============

With the platform's 0.25 on every layer, the combiner's first detailed pass
was mostly M2 end-of-line fixes (2,730 of 7,309) while M4 and M5 carried 6%
of its wire. The tap and the top route with 0.55 on M2, 0.40 on M3 and 0.15
above (``grt_layers.tcl``). The tap's global route had no overflow at 57% of
M2 and 43% of M3, and the top's none at 29% of M2.

The tap partition
=================

Run tap-4 routed the tree of tap-cts-4: global route with no overflow at
-0.2 ps after repair, then 36 minutes of detailed routing on 8 threads to no
violations. Its full sign-off is open on three items, each in signoff/pending:

    SIGNOFF OPEN fbc_tap (not signed off): 24 passed; open: mutants,
    clocks, electrical

The history write gate drives its 30 fF regfile pin alone with a 454 ps
slew (limit 320), and 13 of 3,100 flop clock pins reach 68 ps of slew at TT
(limit 60). Setup is +15.0 ps and hold +14.3 ps in both modes, the clock
latency 298 ps with 46 ps of skew, the drop 0.54%, power 38.5 mW.

The top
=======

Run top-2 placed the top on the combiner's routed views and the tap's views
of tap-cts-4. Its own flops came out of the tree at 429 ps and one pad
buffer took them to 461 ps. The trunks reached::

    cts_finish_top: u_comb/core_clk at 302.1 ps (wanted 294.8), 5 repeaters, 5 delay buffers
    cts_finish_top: u_tap0/core_clk at 187.0 ps (wanted 142.5), 4 repeaters, 0 delay buffers
    cts_finish_top: u_tap1/core_clk at 136.5 ps (wanted 142.5), 2 repeaters, 2 delay buffers

so the far tap's pin is 45 ps late with its repeaters alone. Detailed
routing took about 80 minutes on 4 threads to no violations. The first GDS
merge stopped because the top's config named no partition GDS, which was
added, and the merge was rerun alone on the same routed database. The full
sign-off fails on electrical (44 slew misses, worst 1.36 ns), hold (-9.8 ps
at SS, -8.9 ps at FF), shift setup of the core reset into the ring node
(-212 ps), 145 unlisted crossings, port register skew (87.6 ps against
50) and static drop (3.08% on VDD and 3.93% on VSS, inside u_tap3 and u_tap0,
against 2%). The worst slews are on the scan_mode net, which the flow's port
buffering skipped because its SDC holds that input by case analysis. With
four crossing entries written after the run, the crossings check passes
alone on the same layout. Mutants, gate-level simulation, equivalence, LVS
and power pass. The DRC deck on the top's 128 MB GDS had run for 25 minutes
without an answer when these records landed, so the top's run has no verdict
yet, and the levels, goals and record checks that follow it were not seen.

Flat timing and the own checks
==============================

Flat timing in OpenSTA of the three routed levels, with each level's
extraction from the flow (one RC corner at both library corners):

=========================  =====================  ==============
figure (func, SS)          measured               target
=========================  =====================  ==============
setup, hold                -75.0 ps, -23.0 ps     0
insertion delay, worst     561 ps                 595 ps
core_clk skew              190.5 ps               100 ps
tap pins                   132 to 212 ps          200 +/- 5 ps
tap pin to sinks           263 to 325 ps          250 +/- 15 ps
combiner pin               324 to 332 ps          300 +/- 5 ps
combiner pin to sinks      151 to 197 ps          150 +/- 15 ps
top sinks                  344 to 511 ps          450 +/- 10 ps
=========================  =====================  ==============

The latest sinks are the coefficient regfiles' read clocks, which hang on
the leaves of the pass clock and see their own large pins, and the earliest
are the delay line's registers at the top. The scan shift simulation passes
every chain at every level (the top with its partitions, twelve chains), and
the layout check passes at every level: hold buffers 4.3% of the flat cell
area, SLVT 4.9% of the cells, channels of 10.01 um, die 604.31 x 123.12 um.
The loop check passes (21 cycles at a spacing of 68, offset 22).

What stays open
===============

The tree of the top is the main closure item: the trunks need stronger or
fewer repeaters for the far taps, the regfile read clocks need a leaf of
their own, and the top's own tree spreads from 344 to 511 ps. The top must
then be rebuilt on the tap's routed views, not those of its tree stage.
