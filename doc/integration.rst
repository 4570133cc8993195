==============================
Siargao-FBC integration notes
==============================

``fbc_top`` holds four ``fbc_tap`` partitions and one ``fbc_comb`` in a row
from west to east, with the delay-line SRAM, the ring node and the channel
registers in the top's own logic. It is handed off with its partitions as
the views below. Figures are from the release build (a clean checkout
at commit 329573b, ``make release``), whose netlists, DEFs, timing views, abstracts and hand-off SDCs
are byte for byte those of runs tap-5, comb-4 and top-7. Each figure names the report it comes from.

Hand-off views
==============

``make signoff`` builds every level to GDS and gathers release 1.5's
hand-off under ``build/views/release_1.5/LEVEL/``: the partitions' routed
databases (``fbc_tap``'s and ECO1's ``fbc_comb``) with their release 1.2
timing views, beside the top laid out again from release 1.5's RTL (level
``fbc_top_r15``) with its own characterized views and scan chains. Release
1.0's views were gathered under ``build/views/LEVEL/`` by ``make views-1.0``,
release 1.2's to 1.4's under ``build/views/release_1.N/LEVEL/``, by the
recipes of commit c41f001. Nothing under ``build/`` is committed. Each
folder's ``MANIFEST.txt`` gives every file's origin in the flow and its
SHA-256.

===============================  =================================  ================================================
view                             file in build/views/LEVEL/         made by
===============================  =================================  ================================================
layout                           LEVEL.gds                          ``make layout``: the flow's final GDS (the
                                                                    top's with the partitions' GDS merged)
abstract                         LEVEL.lef                          ``make layout``: flow/scripts/write_views.tcl,
                                                                    from the slow corner's session
timing, SS / FF / TT             LEVEL_ss.lib, _ff.lib, _tt.lib     ``make layout``: write_views.tcl, one corner a
                                                                    session, with view_limits.py's input slew limit
netlist                          LEVEL.v                            ``make layout``: the flow's final netlist
parasitics, SS / TT / FF         LEVEL_ss.spef, _tt.spef, _ff.spef  ``make layout``: the flow's final extraction
constraints, func / shift        LEVEL.func.sdc, LEVEL.shift.sdc    ``make layout``: write_sdc_view.tcl
scan chains                      LEVEL.scan_chains.txt              ``make layout``: flow/scripts/scan_stitch.tcl
index                            MANIFEST.txt                       ``make signoff``: collect_views.sh
===============================  =================================  ================================================

The kit has one set of extraction rules, which the flow and the sign-off
command both apply at every corner, so the three SPEF files of a level hold
the same extraction and each corner's delays come from its Liberty. The
committed SDCs (flow/sdc/LEVEL.MODE.sdc) take their port delays from the
sign-off command's ``at_mean_arrival``. The hand-off SDCs are those files
read on the routed database and written back with ``write_sdc``, so the
reference pin of every port delay is a named register clock pin and no file
of this project or of the command is needed. The hand-off SDCs are the
sign-off form: ``scan_en`` is held by case analysis in func, where the flow's
own copy cuts its setup instead, and left free in shift (Scan and Timing
exceptions, below).

The timing views of releases 1.0 and 1.1 carry one setup and one hold value for each input, taken at
an input slew of 200 ps for setup and 10 ps for hold, and a 200 ps limit on
every data input. Their input values include the OCV derates of the
partition's SDC, which write_timing_model leaves out (write_views.tcl).
The worst paths across partition pins, timed on these views in the top's
sign-off run and flat, agree within 10 ps in hold except two outputs of
u_comb, which the top's run times with 11.1 and 11.2 ps more slack (flat
hold +26.8 and +27.4 ps on them). Setup is 45 to 48 ps pessimistic in the top's run, because the
views take setup at 200 ps of slew where flat timing sees 14 to 20 ps
(boundary_paths.py, build/signoff/boundary).

The kit's regfile and SRAM views are typical only, and the SDCs derate them
by 10% instead of 5%, so every timing and power figure that passes through a
memory is an estimate.

ECO1 (release 1.1)
==================

ECO1 changes the function of two levels and none of their ports. A sample
of a disabled band now leaves as zero (``out_i`` and ``out_q`` both 0) in
the cycle that an enabled one would, 6 cycles after its ``don_valid``, with
``out_valid`` high and its band on ``out_band``. After a core reset alone
every band stays disabled until the ring node's first image is applied,
where release 1.0 ran on the default image (every band on) for the 35 to 45
cycles until the image arrived. The downstream gain stage therefore sees
zero samples of a disabled band, in the stream's usual order and timing.
Ports, pin positions, outlines, latencies, clocks, the register map and the
scan chains are those of release 1.0, and the port budgets and clock
latency budgets below hold unchanged.

``make -f eco/eco1/eco1.mk views`` (part of ``make eco1`` and
``make signoff``) gathers the views of release 1.1 under
``build/views_eco1/LEVEL/``, in the same form as release 1.0's. fbc_tap's
are release 1.0's. fbc_comb's and fbc_top's come from the ECO'd databases
(FLOW_VARIANT eco1_db), with the hand-off SDCs written again from them. The
combiner's abstract is release 1.0's, and its timing views differ from
release 1.0's by at most 1.5 ps (SS), 0.7 ps (FF) and 0.9 ps (TT) in any
table value, from the nets that were routed and extracted again. The top's GDS merges the ECO'd combiner.

Timing views of release 1.2
===========================

Release 1.2 replaces the hand-off timing views and changes no layout. The
views of releases 1.0 and 1.1 (above) stay where they were and keep
building those releases unchanged. The new views are tables, characterized
by the project's own scripts from the routed databases and their extracted
parasitics: fbc_tap from release 1.0, fbc_comb and the top after ECO1.

``make views-1.2`` (and ``make views`` and ``make signoff``) runs
scripts/characterize.sh for each level: one sta session a corner (SS, FF, TT, the kit's libraries of that
corner) and a mode (func, shift), in scripts/characterize.tcl, then
scripts/view_tables.py writes the Liberty. They land in ``build/char/LEVEL/``
under names of their own, and the hand-off folder
``build/views/release_1.2/LEVEL/`` takes them beside release 1.1's layout,
abstract, netlist, parasitics, hand-off SDCs and scan chains, with a
``MANIFEST.txt``:

==============================  ===============================================
file in release_1.2/LEVEL/      what it is
==============================  ===============================================
fbc_tap_ss.lib, _ff, _tt        fbc_tap, both modes in one view a corner
fbc_comb_ss.lib, _ff, _tt       fbc_comb, both modes in one view a corner
fbc_top_func_ss.lib, ...        the top, one view a mode and corner
                                (func, shift; SS, FF, TT)
==============================  ===============================================

What a view holds
-----------------

Each session times the level in a frame of its own: every port against its
own clock only, with no port delay and no clock uncertainty, from the clock
port's edge at time 0, and the SDC's clocks, case analysis and derates.
Shift mode leaves ``scan_en`` free, as the shift SDCs do (Scan, below).

- Setup and hold of every data input, from the slowest and the fastest path
  inside: the period less the worst setup slack, and minus the worst hold
  slack, over the clock pin's transition (index 1) and the input's
  (index 2), rising and falling data. These tables include the SDC's OCV
  derates (5%, 10% on the regfiles).
- Clock to output of every output as two arcs, the latest and the earliest
  arrival, delay and transition over the clock pin's transition and the
  load on the output. These carry no derate: the top's SDCs derate every
  cell arc by 5%, the views' delay arcs included. An integrator derates the
  delay arcs and not the setup and hold tables.
- OpenSTA keeps only one of two arcs between the same pins with the same
  type and condition, and where one arc has a condition it times only the
  conditional ones. So each clock-to-output arc carries a condition of its
  own that always holds (``!core_clk | core_clk`` on the later,
  ``core_clk | !core_clk`` on the earlier); a timer then takes the later
  for setup and the earlier for hold, at every corner.
- The clock pin's latency to the level's registers (min and max clock tree
  path, without derates), over its transition.
- Input capacitance: the pins and wire of the port's net inside the level
  (the larger of rise and fall). An output's own capacitance is 0, since
  the tables' load is what the top hangs on it. Release 1.5's top views
  give each timed data input a fitted capacitance instead (Release 1.5's
  top views, below).
- max_transition at the tables' top index on every input (320 ps on data,
  160 ps on a clock), and max_capacitance 40 fF on every output.
- A partition's view is the worst of its two modes at each index point (the
  later setup, hold and slowest arc, the earlier fastest arc), since the
  sign-off command reads one view a corner for both modes. The two modes
  differ by under 0.01 ps where both time a pin. The top's views are one a
  mode, and hold no path between core_clk and ring_clk: those crossings
  are the hand-off SDC's.

OpenSTA leaves an output port's ``set_load`` out of a net that carries
extracted parasitics, until the load passes the net's own capacitance, and
then times the load alone: a tap output whose net holds 21 fF kept the same
delay from 0.5 to 20 fF and then stepped by about 20 ps. The characterizer
therefore puts each load on the output's own node inside the extracted net
(scripts/port_load_spef.py writes those nets again with the load added, and
the session reads them over the full SPEF).

Index points
------------

The index points span what the top presents at the partitions' pins, with
room beyond (scripts/boundary_conditions.tcl on the ECO'd top with release
1.1's views, development build):

============================  ===============  ===============  ================================
figure at the partition pins  SS               FF               index points
============================  ===============  ===============  ================================
data input slew               up to 187.6 ps   up to 118.7 ps   2, 8, 20, 40, 80, 160, 320 ps
                              (99% under       (99% under
                              156.6 ps)        75.8 ps)
clock pin slew                15.3 to 18.3 ps  9.9 to 11.4 ps   5, 10, 20, 40, 80, 160 ps
load on an output's net       up to 17.2 fF    up to 17.3 fF    0.5, 1, 2, 3, 5, 7.5, 10, 15,
                                                                20, 30, 40 fF
============================  ===============  ===============  ================================

The top's own ports take the same points, and release 1.5's top views two
more input slews, 60 and 120 ps (below). Its clock port sees 110 to 125 ps
of transition behind the SDC's BUFx4 driver, which the clock index's 160 ps
covers; its data ports stay under 320 ps and its outputs under 40 fF with
the SDC's loads.

The characterizer also times the level at probe points, one in every
interval of each index (input slews 5, 14, 30, 60, 120, 240 ps; clock
slews 7.5, 15, 30, 60, 120 ps; loads 0.75 to 35 fF), and
``view_tables.py check`` compares each with the view's bilinear
interpolation: within 1 ps or 1% of the figure, whichever is larger, and
2 ps or 2% for a transition, which reaches a timing figure only through the
next stage's delay. Since every table entry bears on the probe in the middle
of each interval next to it, an entry off by more than four times the
tolerance fails the check; it fails on a setup entry made 5 ps smaller and
a delay entry made 20 ps larger (tests/cases/view_tables, and
``view_tables_case`` in make signoff on the combiner's SS view).

Accuracy
--------

``make signoff`` times the top with its partitions on these views and flat,
at SS and FF in func and shift (scripts/view_accuracy.py), and holds the
slack of the worst path through each pin on the views within 5 ps of flat
timing's and never more than 1 ps kinder, on the worst ten partition pins
of either run for each check, corner and mode. The flat runs read each
partition's SPEF with its coupling capacitors grounded on their own nets,
as the partition's own sessions do. The top's own view is held to the same at its ports, in a
wrapper, against the flat top in the view's frame: port delays from the
clock port, with flat timing's mean clock arrival as a number (added to an
input's delay, taken from an output's) and no reference pin, each port
against its own clock. On those pins the views' slack is from 1.3 ps below
to 2.6 ps above flat timing's at the partition pins, and from 3.7 ps below
to 10.2 ps above at the top's ports; over every partition pin, from 3.4 ps
below to 3.7 ps above at SS and from 1.8 ps below to 1.7 ps above at FF
(the own checks of commit acdaaab on the release 1.2 build's databases;
record *Timing views*, The accuracy check after both fixes). The release 1.2
build's own check, which read OpenSTA's pin slack and the partitions' SPEFs
as they are, gave 2.5 ps below to 2.8 ps above on the worst partition pins
(record *Timing views*, Accuracy). Every pin more than 1 ps kinder is a
listed miss of one cause, the lumped clock pin (below).

The old views of release 1.1, timed the same way, were 45 to 48 ps
pessimistic in setup at the tap inputs and 17 to 26 ps kinder in hold at
u_comb's outputs at SS (10 to 13 ps at FF). The tables are in the record
*Timing views*, Accuracy.

A user of these views:

- derates the clock-to-output arcs and the clock tree paths by the SDC's
  OCV (5%), and not the setup and hold tables, which already hold it;
- gives each port the SDC's drive and load, and times each port against
  its own clock, with the crossings between core_clk and ring_clk from the
  hand-off SDC;
- keeps in mind that a view's clock pin is one lumped capacitance, which
  makes a capture in a partition up to 3 ps kinder in setup and a launch up
  to 3 ps kinder in hold than flat timing, and at the top's own clock ports
  behind a BUFx4 up to 9.1 ps at core_clk (13.6 fF) and 2.6 ps at ring_clk
  (8.6 fF) on ``fbc_top_r15`` (Release 1.5's top views, below);
- gives the top's data inputs the SDC's BUFx4 driver, for which release
  1.5's top views fit their capacitances (below);
- takes the top's own view of ``fbc_top_r15`` from release 1.5, and of the
  earlier top from release 1.3. Release 1.2's was
  characterized on a flat read that left out part of the partitions' port
  nets, so its clock-to-output arcs are up to 1.85 ps fast at SS (1.47 ps at
  FF) on scan_out[0], [2], [4] and [6] and up to 0.64 ps on out_i and out_q
  (record *Timing views*, Partition parasitics in a flat session).
  Release 1.3's view reads every partition's SPEF grounded, as flat timing
  does, and differs from release 1.2's in those arcs alone (record *Timing
  views*, Release 1.3's top view). Its library names and header line are
  still release 1.2's.

Flat timing stays the sign-off of the clock targets.

The typical views of releases 1.0 and 1.1 have a fault of their own: the
top's typical view was timed through the partitions' slow views, since the
top's typical library list in the flow takes the partitions' slow files.
Those views stay as they were built; release 1.2's typical views are
characterized at TT on the flat design.

Release 1.5's top views
-----------------------

``fbc_top_r15``'s views (``fbc_top_r15_MODE_CORNER.lib``, one a mode and
corner) are characterized as above, on its routed netlist with every
partition's SPEF grounded, with two differences.

- Input slews: 2, 8, 20, 40, 60, 80, 120, 160 and 320 ps, probed at 5, 14,
  30, 50, 70, 100, 140 and 240 ps. Behind the top's long port nets the
  setup tables curve between 40 and 160 ps (``ring_in_data[1]`` at SS:
  86.49, 94.90 and 101.17 ps at 80, 120 and 160 ps, where a straight line
  between 80 and 160 ps gives 93.83 ps at 120).
- Input capacitance of each timed data input: fitted to the SDC's driver.
  Several of the top's input ports feed a long net before the first cell
  (``scan_in[11]``: 31.4 fF at SS, against 2.2 fF of pins), and the tables
  hold that net's delay from the port. A timer that drove the net's total
  as one load behind the BUFx4 would count the net twice, once in the
  driver's delay and once in the table. A drive pass for each corner and
  mode times each input behind ``BUFx4_ASAP7_75t_R`` on its extracted net,
  and a probe port the same driver against lumped loads from 0 fF in
  0.25 fF steps; ``view_tables.py write --drive`` then picks each input's
  rise and fall capacitance, between its pins' and its net's total, at
  which the view agrees best with the drive pass (1 ps kinder weighing as
  much as 5 ps more pessimistic) and writes the larger of the two
  (``fbc_top_r15_MODE_CORNER.fit`` beside each view gives the figures).
  At SS the fit leaves the view from 0.06 to 1.01 ps kinder than the drive
  pass over the 55 inputs of the shift view, the most at
  ``ring_in_data[2]``; the nets' totals gave from 25.80 ps kinder to
  27.83 ps more pessimistic, both at ``scan_in[11]``, whose capacitance is
  18.33 fF. At FF the fit leaves 0.02 to 0.41 ps, and at TT 0.01 to
  0.60 ps. The fit holds for the SDC's BUFx4 only; another driver sees
  another delay into the port net.
- The clock ports keep their net's total (core_clk 13.6 fF, ring_clk
  8.6 fF at SS). No one capacitance serves core_clk: behind the BUFx4 on
  its extracted net, core_clk reaches the registers 0.5 ps earlier for the
  latest and 7.8 ps earlier for the earliest at SS than the view gives
  behind the lumped pin (0.4 and 3.1 ps at FF), and ring_clk 1.7 and
  2.2 ps earlier (1.9 and 1.9 ps at FF).

What they meet, in the view steps of ``make signoff`` run at commit
7313c9a on the release 1.5 build's databases (build/signoff/r15_views):

- ``view_tables``: each of the six views within 1 ps or 1% of all its
  probes (29,440 in func, 29,600 in shift), the largest difference 0.81 ps
  at SS, 0.43 ps at FF and 0.58 ps at TT.
- ``view_accuracy``: passes with 105 listed misses. At the top's ports the
  views' setup slack is from 1.7 ps below to 9.1 ps above flat timing's at
  SS and from 1.9 ps below to 3.6 ps above at FF, and hold from 1.6 ps
  below to 8.1 ps above at SS and from 1.9 ps below to 3.1 ps above at FF.
  Of the worst ten ports of either run, 31 setup checks are more than
  1 ps kinder, each a listed miss of a lumped clock port: 27 behind
  core_clk (8.0 to 9.1 ps at SS, 3.1 to 3.6 ps at FF) and 4 behind
  ring_clk (``ring_rst_n`` and ``scan_in[11]`` in shift, 2.0 to 2.6 ps).
  At the partitions' pins the figures are those of the release 1.5
  build's check (74 listed misses of the partitions' lumped clock pins, up
  to 2.9 ps).
- The partitions' views are byte for byte those of the release 1.5 build.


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
neighbour. Every port of a partition gets these figures (flow/sdc/fbc_tap.*.sdc
and fbc_comb.*.sdc). The tables below give, for each interface, the path at
the top that uses the budget. A "bare hop" is a register in one partition, a
straight wire across a 10 um channel and a register in the next. A bus that
crosses a partition runs on M6 with a repeater in each gap (design plan,
Repeaters).

fbc_tap:

==================  ====================  =================================================
interface           ports                 path at the top
==================  ====================  =================================================
chain in            ``chain_in_*``        u_tap0: tied to 0. u_tap1 to u_tap3: bare hop
                                          from the west neighbour's ``chain_out_*``
chain out           ``chain_out_*``       bare hop to the east neighbour's ``chain_in_*``;
                                          u_tap3's to u_comb's ``chain_in_*``
reference in        ``ref_in_*``          u_tap0: from the delay line's read register in
                                          the west strip. Others: bare hop from the west
                                          neighbour's ``ref_out_*``
reference out       ``ref_out_*``         bare hop east; u_tap3's is not used
errors              ``err_in_*``          from the error channel register (placed in
                                          channel 4), on M6 with repeaters in channels
                                          1 to 3, one bus to all four taps
configuration       ``cfg_westmost``      tied: high on u_tap0, low elsewhere
reset               ``core_rst_n``        from the top's core reset synchronizer, with
                                          repeaters; registered again at the boundary
scan                ``scan_en``,          ``scan_en`` and ``scan_mode`` from the top's
                    ``scan_mode``,        ports with repeaters; ``scan_in`` and
                    ``scan_in``,          ``scan_out`` straight from and to the top's
                    ``scan_out``          ports (chains 0 to 7)
==================  ====================  =================================================

fbc_comb:

==================  ====================  =================================================
interface           ports                 path at the top
==================  ====================  =================================================
donor samples       ``smp_*``             from the sample channel register (27 of its
                                          flops in channel 3, 6 in the south margin
                                          beside u_tap2), on M6 with repeaters in
                                          channels 3 and 4
chain in            ``chain_in_*``        bare hop from u_tap3's ``chain_out_*``
configuration       ``cfg_*``             from the top's applied image registers
corrected samples   ``out_*``             straight to the top's east ports ``out_*``,
                                          whose own output delay is 450 ps
delay-line return   ``dly_*``             to the return channel register (placed in
                                          channel 3), then the delay line in the west
                                          strip
errors              ``err_out_*``         to the error channel register in channel 4
status              ``sts_*``             to the top's status snapshot register
reset, scan         as on fbc_tap         chains 8 and 9
==================  ====================  =================================================

The channel registers' places are those of run top-7. The ten worst setup
paths across partition pins, in the top's timing on the views, are all on
the error bus into u_tap0, the worst at +91.9 ps there and +137.2 ps flat at
SS. The worst hold across a partition pin is ``scan_in[9]`` into u_comb,
+7.4 ps flat at FF (boundary_paths.py). The design's worst setup, +4.4 ps
flat at SS, lies inside u_tap0.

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
and have no hold check. Besides the requests, acknowledges and data of the
image and status handshakes, each domain's synchronized reset crosses into the
other through a two-stage synchronizer: the core's into the ring node
(``u_ring_node.u_core_sync``) and the ring's into the core's side of the
status handshake (``u_status.u_ring_sync``). In shift mode the reset
synchronizers pass their pins straight through, so ``core_rst_n`` reaches the
ring node's synchronizer of the core reset and ``ring_rst_n`` reaches
``u_status.u_ring_sync``. Each of these paths is bounded to the pin's
5000 ps, the crossing's 1000 ps and the planned 450 ps sink arrival (Timing
exceptions, below).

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

As met in the release build, in ps, nominal, from the earliest early to the
latest late arrival (flat timing, build/signoff/logs/clock_figures.log, the
same in func and shift):

========  ==============  ===============  ==============  ===============
instance  pin, SS         pin to sinks SS  pin, FF         pin to sinks FF
========  ==============  ===============  ==============  ===============
u_tap0    192.7 to 209.3  249.2 to 299.3   120.2 to 130.5  150.6 to 176.6
u_tap1    193.9 to 212.1  249.6 to 299.7   111.8 to 122.6  150.7 to 176.3
u_tap2    196.3 to 215.0  249.8 to 300.0   105.0 to 115.7  151.1 to 176.7
u_tap3    195.3 to 211.8  249.6 to 299.8   115.6 to 125.9  150.7 to 176.3
u_comb    299.9 to 315.5  146.3 to 190.6   186.9 to 194.4  88.3 to 112.9
top       (port)          448.4 to 493.1   (port)          256.7 to 306.6
========  ==============  ===============  ==============  ===============

Every figure is inside its window. core_clk's insertion delay is 540.8 ps
at SS and its skew 73.1 ps at SS and 51.2 ps at FF. ring_clk's skew is
34.0 ps at SS (insertion 395.3 ps) and 34.6 ps at FF.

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
branch by about 4 to 9 ps.

External clock latency
======================

Every port delay of the top counts from the mean arrival of its clock at
the top's own registers (``at_mean_arrival``). The partitions are timing
views there, so their registers are not counted. That mean was planned at
450 ps after the core_clk port. In the release build it is, midway between
early and late arrival with the derates (scripts/mean_arrival.py on the flat
timing reports):

=========  ============  ============  ==========================================
clock      SS            FF            registers
=========  ============  ============  ==========================================
core_clk   475.7 ps      282.9 ps      694 of the top's, with the delay-line SRAM
ring_clk   361.4 ps      250.7 ps      261, the ring node and its synchronizers
=========  ============  ============  ==========================================

So a port budget of the top holds only if the logic on the other side of the
port is clocked that much later than the clock port, within the skew that
the chip plan allows. The chip's clock tree must give it that latency.
By edge:

=====  ======================  ========  =====================================================
edge   ports                   clock     what integration provides
=====  ======================  ========  =====================================================
west   ``don_*``               core_clk  the down-converter's output register clocked at the
                                         core_clk port plus the mean (475.7 ps at SS,
                                         282.9 ps at FF); its data by 400 ps after that
                                         edge, and held 0 ps after it
east   ``out_*``, 10 fF        core_clk  the gain stage's input register clocked at the port
                                         plus the mean; it may take up to 450 ps of the
                                         period after the block's output is valid
north  ``ring_in_*``,          ring_clk  the ring neighbours clocked at the ring_clk port plus
       ``ring_out_*``                    361.4 ps (SS) or 250.7 ps (FF); 4500 ps on each side
                                         of the 10 ns period
south  ``scan_*``, resets,     both      the tester's or the chip's scan controller timed from
       ``scan_en``,                      the same means: 5000 ps in shift on each side; the
       ``scan_mode``                     resets and ``scan_en`` at half the period (500 ps in
                                         func). ``ring_rst_n``, ``scan_in[11]`` and
                                         ``scan_out[11]`` are on ring_clk, the rest on
                                         core_clk
=====  ======================  ========  =====================================================

If the chip clocks the west and east neighbours from the core_clk pin with no
latency, the east output keeps only 1000 - 450 - 30 - 475.7 = 44 ps at SS
(period, output delay, setup uncertainty, mean arrival) for the block's
clock-to-output and the exit from ``u_comb``, and the donor inputs need about
484 ps of hold padding at SS (291 ps at FF), the mean plus 8 ps of hold
uncertainty.

Power
=====

The block has one supply, VDD, and its ground VSS, at the kit's 0.7 V.

==========  =================  =====================  ===================================  ===============================
level       supply pins        rails                  straps                               joins
==========  =================  =====================  ===================================  ===============================
fbc_tap,    VDD and VSS        M1 and M2 on every     M5, 0.12 um wide, a VDD and VSS      M2 to M5 at every crossing, the
fbc_comb    straps on M5       row, 0.018 um wide,    pair every 5.4 um, 0.072 um apart    regfiles' M4 rails to the M5
                               0.54 um pitch                                               straps that cross them
fbc_top     VDD and VSS        M1 and M2 on the       M5 over the top's own cells (0.12    M8 to each partition's M5
            straps on M9, 56   top's own rows         um, a pair every 2.7 um), M8 0.8 um  straps in stacks of at most
            pin shapes each                           wide and M9 1.6 um wide, a pair      seven cut rows, the delay-line
                                                      every 5.4 um and 10.8 um             SRAM's M4 rails to M5
==========  =================  =====================  ===================================  ===============================

Signals route on M1 to M5 inside a partition and on M1 to M7 at the top, so
M8 and M9 carry only the grid. The static drop limit is 3% a rail, shared as
1% inside a partition and 2% on the top's grid. On the workload of the
sign-off command's power check (release build, build/signoff/LEVEL/):

=================================  ===========  ===========  ==================================
figure                             VDD          VSS          from
=================================  ===========  ===========  ==================================
fbc_tap, its own grid              0.54%        0.52%        sign-off ir of fbc_tap
fbc_comb, its own grid             0.18%        0.19%        sign-off ir of fbc_comb
fbc_top grid, partitions' current  1.56%        1.15%        own check, make top-ir
along their straps                 (10.9 mV)    (8.0 mV)     (scripts/check_top_ir.tcl)
worst partition and top together   2.10%        1.67%        own check: u_tap2 (VDD),
                                                             u_tap3 (VSS)
fbc_top grid, the command's model  2.62%        1.47%        sign-off ir of fbc_top, a
                                   (18.3 mV)                 'tool:' row in signoff/pending
=================================  ===========  ===========  ==================================

The command's model draws each partition's whole current at the middle of
each of its M5 straps, where the partition draws it all along them through
its own rails. The own check spreads each partition cell's power over its
nearest strap and stands in for the top's row (signoff/pending). Power on
the workload: fbc_tap 38.4 mW, fbc_comb 13.6 mW, the whole block 175.3 mW
(sign-off power). The delay-line SRAM is counted at the requirements' 2 mW
for the drop (``power.macro_mw`` in signoff/fbc_top.toml).

Scan
====

Every flop of both clock domains is a scan flop on one of twelve chains,
stitched by place after the first global placement (flow/scripts/scan_stitch.tcl).
Each chain's clock, ports, length and flops in order from scan-in are in
the view ``LEVEL.scan_chains.txt``.

=======  ===============  ========  ======  ===========================================
chain    level            clock     flops   scan-out
=======  ===============  ========  ======  ===========================================
0, 1     u_tap0           core_clk  1,550   the bit shifted in
2, 3     u_tap1           core_clk  1,550   the bit shifted in
4, 5     u_tap2           core_clk  1,550   the bit shifted in
6, 7     u_tap3           core_clk  1,550   the bit shifted in
8, 9     u_comb           core_clk  1,164   the bit shifted in
10       the top          core_clk  693     inverted
11       the top          ring_clk  261     inverted
=======  ===============  ========  ======  ===========================================

In shift mode ``scan_en`` and ``scan_mode`` are high. ``scan_en`` selects the
scan input of every flop and holds every clock gate open. ``scan_mode``
bypasses both reset synchronizers, so ``core_rst_n`` and ``ring_rst_n``
reach the flops directly. Both clocks run at 10 ns in shift, and the scan
ports' delays are 5000 ps on each side.

The shift SDCs of all three levels leave ``scan_en`` free. OpenSTA passes no
clock through a clock gate whose test enable is held at 1, so a case value of
1 would leave every flop and macro behind a gate unclocked and untimed. With
the pin free, every gated flop and macro is timed in shift, and ``scan_en``
itself is timed into the core_clk flops at the 10 ns period. At the top its
paths into the ring_clk flops cross from core_clk, where its port delay is
referred, and are bounded to one shift period (10000 ps), since the pin is
constant while either clock shifts. The hand-off SDCs of shift mode are
written from these files.

Flat timing in shift mode (release build): setup +366.4 ps at SS and +727.1 ps
at FF, hold +22.1 ps at SS and +10.1 ps at FF. scripts/scan_shift_sim.sh
shifts a pattern through every chain of the routed netlists and checks length,
order and polarity (12 of 12 chains pass). The shift simulation has no delays.
Capture cycles are not simulated, and no test patterns are delivered.

Resets
======

Each domain has its own active-low reset pin, synchronized inside by two
stages on its own clock, so either pin may rise or fall at any time. Each
synchronized reset also reaches the other domain through a two-stage
synchronizer, the core's at the ring node (``u_ring_node.u_core_sync``) and
the ring's at the core's side of the status handshake
(``u_status.u_ring_sync``), so that each side of a handshake holds its
request low while it sees the other side in reset.

============  ========================  ==============================================
reset         minimum low time          what a reset of this domain alone does
============  ========================  ==============================================
core_rst_n    300 core_clk cycles       Every core_clk flop takes its reset value,
                                        and the delay line and all regfiles are
                                        swept to zero. Donor samples are ignored and
                                        ``out_valid`` falls. The ring node drops its
                                        image request, holds the status registers at
                                        the core's reset values and answers no frame
                                        for a core register meanwhile. When the
                                        reset ends it sends its whole image again, so
                                        the configuration written before is applied
                                        at the first slot after it arrives.
ring_rst_n    8 ring_clk cycles         The ring node's image and every ring_clk
                                        flop take their reset values, and the node
                                        drives and takes no frame. The core keeps its
                                        applied image and takes no status snapshot.
                                        When the reset ends the node sends the
                                        default image, which the core applies at the
                                        next slot, and the status registers read 0
                                        until a snapshot taken after the reset
                                        arrives.
============  ========================  ==============================================

Both together return both sides to the defaults. A ring reset during an
image transfer leaves the core with the old image or, later, the default
one, never a mixture (the holding register has no reset and is loaded only
while the handshake is idle, and tests/formal proves it from any state
across ring resets). The exact cycles are in *Siargao-FBC interface*, Reset
timing. In shift mode (``scan_mode`` high) the synchronizers are bypassed.

Timing exceptions
=================

The table lists every exception in the SDCs of every level and mode. The
partitions have none but the case analysis of ``scan_en`` in func.

=============================================  ===============  ===========================================  ============================================
exception                                      where            reason                                       proof or assertion behind it
=============================================  ===============  ===========================================  ============================================
``set_case_analysis 0 scan_en``                func, every      scan_en is low in functional use, so the     the mode's definition; the bench and every
                                               level            clock gates follow their enables             sign-off run hold scan_en at 0 in func
``set_case_analysis 0 scan_mode``,             top, func and    scan_mode selects the reset synchronizers'   the mode's definition; the bench raises it
``... 1 scan_mode``                            shift            bypass, which is only for test               only while both resets are held
``set_false_path -setup -from scan_en``        the flow's copy  the flow times scan_en free, so that repair  not a sign-off exception: sign-off and the
                                               of func only     pads its hold paths; its setup belongs to    hand-off SDCs hold scan_en by case analysis
                                               (FBC_FLOW)       the shift mode's 10 ns                       in func, and shift timing times its setup
                                                                                                             at 10 ns
``set_max_delay 10000 -ignore_clock_latency``  top, shift       scan_en is left free in shift so that every  between two clocks, not inside one; the pin
from scan_en to ring_clk                                        gated flop and macro is clocked; its port    is constant while either clock shifts
                                                                delay is on core_clk, so its paths into      (verification plan, Own checks)
                                                                the ring_clk flops cross and get one shift
                                                                period
``set_max_delay 1000 -ignore_clock_latency``   top, func and    core_clk and ring_clk are asynchronous;      between two clocks, not inside one. Every
core_clk to ring_clk and back                  shift            each crossing is a two-stage synchronizer    crossing is declared in the top's sign-off
                                                                or a register held by the image or status    configuration and checked by the sign-off
                                                                handshake, so the path gets one core_clk     crossings check; the holding register by
                                                                period                                       the SBY proof in tests/formal (seen failing
                                                                                                             on a broken copy)
``set_false_path -hold`` core_clk to ring_clk  top, func and    no hold relation between unrelated edges     as above
and back                                       shift
``set_max_delay 6450 -ignore_clock_latency``   top, shift       with scan_mode high the core reset pin       a path into a synchronizer between two
from ``core_rst_n`` to ring_clk                                 reaches the ring node's synchronizer of the  clocks; the 5000 ps port delay plus the
                                                                core reset directly; the port's 5000 ps,     crossing's 1000 ps and the 450 ps planned
                                                                the crossing's 1000 ps and the planned       sink arrival, since the bound keeps the
                                                                450 ps sink arrival                          reference pin's latency (run top-2)
``set_max_delay 6450 -ignore_clock_latency``   top, shift       with scan_mode high the ring reset pin       as above, for the ring reset pin and the
from ``ring_rst_n`` to core_clk                                 reaches the core's synchronizer of the       core's synchronizer of the ring reset
                                                                ring reset directly; the same bound
=============================================  ===============  ===========================================  ============================================

No multicycle path is set anywhere, and no false path lies inside one clock in
a sign-off SDC.
