=========================================
First pass from scan to GDS at every level
=========================================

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

=================================  ==============
fbc_comb, sign-off run             value
=================================  ==============
setup slack, worst mode and corner +17.9 ps (func, SS)
hold slack, worst mode and corner  +16.7 ps (FF)
clock latency at SS, skew          187 ps, 36 ps
utilization (sign-off's measure)   60.6%
power on the workload              13.7 mW
static drop                        0.19%
DRC, LVS, antenna                  0, pass, no rules in the kit
lines and branches covered         100%, 100%
mutants caught                     29 of 30, 14 of 20
=================================  ==============

Global route
============

With the platform's 0.25 on every layer, the combiner's first detailed pass
was mostly M2 end-of-line fixes (2,730 of 7,309) while M4 and M5 carried 6%
of its wire. The tap and the top route with 0.55 on M2, 0.40 on M3 and 0.15
above (``grt_layers.tcl``). The tap's global route had no overflow at 57% of
M2 and 43% of M3, and the top's none at 29% of M2.

Not run or not finished here
============================

The tap's and the top's routes, views and sign-off runs are recorded in the
run table as they finished. Flat timing and the own checks need all three
sign-off runs.
