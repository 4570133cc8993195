===================================================
Second pass: balanced macro clocks and a tree a region
===================================================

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

=================================  ==============  ==============
sign-off run                       fbc_tap (tap-5) fbc_comb (comb-4)
=================================  ==============  ==============
verdict                            OPEN (mutants)  PASS
checks passed                      27              27
setup slack, worst                 +4.4 ps         +23.8 ps
hold slack, worst                  +13.2 ps        +12.3 ps
clock latency at SS, skew          298 ps, 40 ps   192 ps, 35 ps
port register skew                 28.0 ps         13.6 ps
worst clock pin slew at TT         18.9 ps         29.7 ps
power on the workload              38.4 mW         13.6 mW
static drop                        0.54%           0.19%
logic cells, hold buffers          56,747, 3,710   33,484, 1,830
hold buffer area, SLVT share       4.03%, 5.19%    3.23%, 0.35%
utilization after routing          59.7%           60.5%
=================================  ==============  ==============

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
