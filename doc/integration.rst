==============================
Siargao-FBC integration notes
==============================

Port budgets
============

Every signal port of ``fbc_tap`` and ``fbc_comb`` is registered at the
partition boundary, so a hop between two partitions is a register in one, a
short wire across the channel (or one channel register at the top) and a
register in the other. We split each hop's cycle in two fixed parts: 600 ps
belongs to the world outside a port and the rest to the partition itself.

With 1000 ps of period and 30 ps of setup uncertainty, a partition has
1000 - 600 - 30 = 370 ps from its clock to an output pin, and the same from an
input pin to its register, setup included. Seen from the hop, the launching
and the capturing partition together use at most 740 ps, which leaves 230 ps
for the channel wire and the clock offset between the two partitions. A
straight hop across a 10 um channel takes well under 20 ps, and the planned
offset between partition clock pins is 10 ps, so the split is loose on
purpose: the error and sample buses that cross the die on M6 through a channel
register fit in the same budget. In shift mode the period is 10 ns and the
same split gives 6000 ps.

The minimum delays are 0, so each partition meets hold on its own even when
the outside path takes no time at all. Hold across a hop, where the two
clock paths differ, is met at the top.

==================  ==================  ==================
figure              func                shift
==================  ==================  ==================
core_clk period     1000 ps             10000 ps
setup uncertainty   30 ps               30 ps
hold uncertainty    8 ps                8 ps
input delay, max    600 ps              6000 ps
input delay, min    0                   0
output delay, max   600 ps              6000 ps
output delay, min   0                   0
input driver        BUFx4_ASAP7_75t_R   BUFx4_ASAP7_75t_R
output load         4 fF                4 fF
==================  ==================  ==================

The input driver stands for the neighbour's output register and buffer. The
4 fF load covers a 10 um channel wire (about 2 fF) and the input buffer of the
neighbour.

Every port delay, at the partitions and at the top, counts from the mean
clock arrival at the registers of the level (``at_mean_arrival`` in the SDC),
not from the clock pin. Before the clock tree is built the two are the same.
Once it is built, chip integration must time its side of every port from the
mean arrival as well.

The top's own ports follow the specification:

=============================  =====================  ============  ================
ports                          clock                  func          shift
=============================  =====================  ============  ================
``don_*`` (west)               core_clk               400 ps in     5000 ps in
``out_*`` (east), 10 fF        core_clk               450 ps out    5000 ps out
``ring_in_*``, ``ring_out_*``  ring_clk               4500 ps       4500 ps
``scan_*`` (south)             core_clk, ring_clk     half period   5000 ps
resets, other ports            their own clock        half period   half period
=============================  =====================  ============  ================

Scan chain 11 belongs to ring_clk and chains 0 to 10 to core_clk. The
crossings between the two clocks are bounded to 1000 ps without clock latency
and have no hold check. In shift mode the core reset synchronizer passes
``core_rst_n`` straight through, so the pin reaches the ring node's
synchronizer of the core reset, and that path is bounded to the pin's 5000 ps
plus 1000 ps.

Clock latency budgets
=====================

Every flop and SRAM clock pin of the design is planned to switch at the
same time after the core_clk port, so that the bare hops between partitions,
and between the top and a partition, need only the hold padding for the OCV
term. Each partition owns a latency budget from its clock pin to its sinks,
and the top owns the arrival at each partition's clock pin and at its own
sinks.

The budgets are windows of clock arrival in the terms that flat timing
measures (scripts/flat_timing.tcl at each corner): nominal arrivals without
derates, the earliest early arrival at the low end and the latest late
arrival at the high end. The skew target of 100 ps fixes a sink window 100 ps
wide at each corner. Each partition's pin window and tree window add up to
that sink window, so when every instance meets its budgets no two sinks can
be more than 100 ps apart. The windows are placed around the routed trees:
the tap's tree spans 249.5 to 299.9 ps at SS from pin to sinks and the
combiner's 146.1 to 190.4 ps, and every sink lies between 431.2 and 514.6 ps
(run top-4).

========================  ==========  ==================  ===============  ==============
instance                  corner      arrival at pin      pin to sinks     sinks
========================  ==========  ==================  ===============  ==============
u_tap0 to u_tap3          SS          178 to 222 ps       247 to 303 ps    425 to 525 ps
u_comb                    SS          288 to 332 ps       137 to 193 ps    425 to 525 ps
top flops, SRAM           SS          (own branches)                       425 to 525 ps
u_tap0 to u_tap3          FF          100 to 140 ps       130 to 190 ps    230 to 330 ps
u_comb                    FF          175 to 215 ps       55 to 115 ps     230 to 330 ps
top flops, SRAM           FF          (own branches)                       230 to 330 ps
========================  ==========  ==================  ===============  ==============

The first plan gave the pin arrivals 10 ps and each tree 30 ps, but the
early and late arrivals of one clock pin already differ by 12 to 19 ps, and
a tap's tree with its gated branches spans 50 ps, so those shares could not
be met by any tree under 5% OCV. Since wider shares still add up to the
100 ps skew target, the shares were widened instead of the trees being
rebuilt. At SS the four tap pins spread over 36.3 ps and the tap's tree over
50.6 ps (run top-5), so the pin windows are 44 ps wide and the tree windows
56 ps. At FF both spread under 30 ps, and the windows are 40 and 60 ps.
scripts/check_clock_figures.py checks every window in all five placed
instances at SS and FF in both modes.

Inside a partition the flow's tree builder makes the tree, with the clock
wires modelled on M5. The regfiles' clock pins on the pass clock are taken
off before the tree, since the builder would otherwise clock them on a tree
of their own, about 190 ps early. Afterwards each gets a leaf buffer of its
own, a copy of the nearest leaf's buffer on the same parent net, so that its
large pin does not slow that leaf's flops. The history write clock, which
reaches only its regfile, keeps the regfile through the tree. Each macro
pin's driver is then moved up or down the tree to the level where the pin
switches nearest the registers' mean arrival. After the tree
every clock buffer whose sinks see more than 80 ps at SS goes up one size,
and a clock gate that drives only macro pins becomes an ICGx4, because the
builder sizes for its own target and not for the 60 ps limit at TT.

At the top the tree builder makes a tree for each region of the top's own
sinks (the west strip, each channel, the east strip, and the margins north
and south of each partition) from a root buffer at the region's centre. The
core_clk port then drives every region root and every partition's clock pin
through a trunk of its own, with repeaters every 80 um along the south
margin, rising through the nearest channel to a north margin. With the
repeaters alone each branch reaches
its sinks at some time, a region by its sinks' mean and a partition by its
pin's arrival plus its pin-to-sink delay (the middle of the shortest and
longest clock tree path in its slow timing view). Delay buffers at the head
of each trunk then bring every branch to the latest of these, or to the
planned 450 ps if that is later. The delay-line SRAM stays on its gate
through the tree. The routed trunks differ from the placement estimate, by
up to 80 ps on those that rise to a north margin, so the ECO stage measures
every branch again on the extracted parasitics and moves delay buffers at
the trunks' heads to the latest time that every branch can reach. Those
20 ps steps, and the nets that they reroute, left two clock pins a few ps
outside their SS windows (run top-6), so a second ECO round measures every
branch once more on the first round's own extraction and trims it to
475 ps, the middle of the SS sink window (200 ps at a tap's clock pin and
310 ps at the combiner's), by swapping trunk buffers between threshold
voltages. A swap keeps the cell's footprint, pins and wires, and moves its
branch by about 4 to 8 ps.

External clock latency
======================

The port delays of the top count from the mean arrival of core_clk at the
registers that launch or capture them, which was planned at 450 ps after the
core_clk port and came out at 476 ps in run top-4 (the SDC uses the sign-off
command's ``at_mean_arrival``). The down-converter that drives ``don_`` and
the gain stage that takes ``out_`` must therefore be clocked with the same
latency from the chip's clock source as the core_clk port plus that mean,
within the skew that the chip plan allows.
If the chip clocks them from the core_clk pin with no latency, the east output
keeps only about 50 ps for the clock-to-output and the exit from ``u_comb``,
and the donor inputs need about 450 ps of hold padding.
