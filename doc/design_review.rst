==========================
Siargao-FBC design review
==========================

The plan was reviewed twice, by reading and arithmetic only, against the
requirements. Each row below is a case that failed the plan as it then stood,
with the fix now in *Siargao-FBC design plan* and the test or run that covers
it. Test names are runs of the top-level testbench (see *Siargao-FBC
verification plan*). Where a row says "open", the covering run has not been
made yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The loop was counted without the wait for the band's next sample. With
       the pass started on the errors' arrival, a band sample at cycle 0 gives
       partial sums leaving ``u_tap0`` at about 33 and the next errors at 74,
       a loop of 41 against 22.
     - high
     - Errors wait in a two-entry queue and the pass starts at a fixed pass
       offset of 22. The mix moved onto the donor path, the step joined the
       reciprocal's exponent and the reciprocal takes two cycles, which opens
       a window of three cycles (offsets 21 to 23, plan section Loop).
     - ``lte`` (loop at spacings 64 to 68), ``workload`` (every output at
       spacing 64)
   * - R2
     - A pass gate closed "when no pass runs" froze the last taps and the
       partial sums of band 0 when it ran alone, so its next sample met a
       stale estimate. Four bands at full rate hide it.
     - high
     - The pass gate stays open until the pass's chain word has left the
       partition, tracked by valid bits on the free-running clock.
     - ``sparse`` (one band alone, two adjacent bands)
   * - R3
     - Only the combiner's branch was padded, so the west strip, the channel
       registers and the delay line were clocked about 290 ps before the
       partitions' sinks, with about 280 ps of hold to fix on every hop into
       ``u_tap0`` and ``u_tap1``.
     - high
     - The top's own sinks get padded branches to the partitions' sink
       arrival, within 20 ps (plan section Clock plan).
     - flat timing of run top-7: the top's own sinks at 448.4 to 493.1 ps,
       every sink inside the 425 to 525 ps window and 73.1 ps of skew; every
       partition pin inside its window
   * - R4
     - ``u_tap1`` and ``u_tap2`` share only the root buffer. Under 5% OCV the
       non-common 480 ps of clock path cost 48 ps of hold, which with the pin
       and tree spread used the whole skew budget.
     - high
     - The 100 ps skew target as a window of sink arrival at SS and FF,
       shared between each partition's pin and its tree (integration notes).
       Trees kept short on M5 with strong buffers, each bare hop padded for
       the OCV term, and the views carry the OCV of the partitions' trees.
     - flat skew 73.1 ps at SS and 51.2 ps at FF, flat hold +33.3 ps at SS
       and +7.4 ps at FF (run top-7)
   * - R5
     - The reference power was a running sum of differences in the combiner.
       A band disabled while its chain word was in flight lost one difference
       for good, and its step stayed wrong from then on.
     - high
     - Each partition sums its own 16-sample window power in every pass, so
       the combiner receives the exact power each time. The enable travels
       with the sample.
     - ``enable`` (band 2 toggled with the image landing in each cycle across
       three slots)
   * - R6
     - With memories cleared, P starts at 0, and a one-LSB reference against a
       full-scale donor gives a step of mu times 8191, which saturates the
       coefficients in one sample.
     - high
     - Normalize by P + delta with delta a ring register whose reset value is
       256, a reciprocal over the whole 34-bit range, scaled errors and
       coefficients that saturate.
     - ``extremes`` (silence, one-LSB reference, full scale)
   * - R7
     - The gates were closed in reset, so flops behind them kept their start
       values and the four-state simulation showed X.
     - high
     - Every gate is forced open while its domain is in reset, and the
       minimum reset length counts the memory sweep.
     - ``resets_core``, ``resets_ring`` and ``resets_both``, the four-state
       reset simulation, and gate-level simulation from random and all-ones
       starts (open until the final netlist exists)
   * - R8
     - A core reset alone returned the core's copy of the bulk delay to its
       default while the node still read 40, and a write taken by the node
       during that reset never crossed.
     - high
     - The node's image is the only copy. It is sent whole after every write
       and after either reset ends, and the node answers no frame for a core
       register while the core is in reset.
     - ``resets_core``, ``resets_ring`` and ``resets_both`` (each reset alone
       in each ring cycle of a write, then every register read back)
   * - R9
     - The word ``{r(m), r(m-1)}`` needed ``r(m-1)`` when ``r(m)`` arrived,
       which the receiving partition no longer held, and ``u_tap0`` could not
       read ``r(n)`` again at a bulk delay of 64.
     - medium
     - Each partition hands its oldest word east, which is the neighbour's
       newest word for the next pass, and the top keeps each band's last
       reference sample.
     - ``delays`` (bulk delays 1 and 64, random reference)
   * - R10
     - A locked 2 mW per SRAM would have been added to the Liberty's own
       clock-pin energy and counted twice.
     - medium
     - SRAM power comes from the Liberty and the workload. The sparse SRAM
       clocks are gated to their access cycles.
     - sign-off power on the workload at every level: the tap regfiles draw
       2.9 to 5.3 mW each; the delay-line SRAM draws 0.47 mW, and the top's
       drop is judged with it raised to 2 mW (power.macro_mw), the
       requirements' assumption

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The port delays named no clock reference. Counted from the core_clk
       pin, the east output has 1000 - 472 - 450 - 30 = 48 ps for the
       clock-to-output and the exit from ``u_comb``, and the donor inputs
       have the matching hold problem.
     - high
     - The port delays count from the mean clock arrival at the registers
       (planned 450 ps), set in the SDC with the sign-off command's
       ``at_mean_arrival``. Chip integration must clock the down-converter
       and the gain stage with that latency, which the integration notes
       state.
     - sign-off timing with the built trees at every level (runs comb-4,
       tap-5, top-7): every level meets its port budgets and port register
       skew
   * - S2
     - The clock table put all five partition pins at 200 ps, which with the
       combiner's 150 ps tree clocks its sinks 100 ps before the taps' and
       uses the whole skew limit.
     - high
     - The combiner's pin is planned at 300 ps and the taps' at 200 ps, each
       within 10 ps of its target, so every sink is at 450 ps.
     - flat timing of run top-7: the combiner's pin at 299.9 to 315.5 ps
       and the taps' at 192.7 to 215.0 ps, every sink within the 73.1 ps
       skew; the plan's times moved with the routed trees (integration
       notes, Clock latency budgets)
   * - S3
     - A ring reset that clears the image while the core captures it lets
       each bit be old or default, so delta could read 0x0000.
     - high
     - The image is sent from a holding register that the ring reset does not
       clear, loaded only while the handshake is idle and the acknowledge has
       been seen low.
     - the holding-register proof (from any state, across ring resets), and
       ``resets_ring``. The testbench alone cannot show this case, because
       the core captures the image within one ring cycle of the request at
       the bench's clock phases.

Late change ECO1
================

The change of release 1.1 (a disabled band's sample leaves muted) was
reviewed by reading only, before the patches were written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A core reset alone reloads the core's image with the default
       band_enable of 0xF until the node's image arrives 35 to 45 cycles
       later. With band 3 written off, a band-3 sample at R+2 is processed as
       enabled and, with the estimates cleared, leaves as the donor sample.
     - high
     - The core's applied band enables reset to 0 and stay so until the first
       image from the node is applied, in the top's RTL and in the model. The
       node's own register keeps 0xF.
     - ``resets_core`` (each band written off, a core reset alone, that
       band's sample at R+2 and the next band's at R+18 expected 0). It fails
       on the release 1.0 RTL, and with only the combiner's half of the change
       it fails at the written-off band's sample at R+2 (donor cycle 2087,
       R = 2085).
   * - E2
     - Bringing the whole fan-in cone of out_i and out_q into the database
       would copy the cycle-6 subtract and saturation that the delay-line
       copy shares, several hundred unsized cells at the east edge.
     - medium
     - A point change on the routed combiner (eco/eco1/comb.tcl): in each of
       the 28 output bits the one gate that reads both the bit's sample
       register and the select gets its sample input tied to the value of a
       zero sample. Repair runs with every other cell locked.
     - fbc_comb_eco1's sign-off: [frozen] figures against the goals
       (28 cells added, 1 removed) and equiv against the patched RTL's
       synthesis (record *ECO1*)
   * - E3
     - An incremental route can move the combiner's clock wires, and release
       1.0 holds the combiner's latency budget by 2.1 to 2.4 ps and flat hold
       at FF by 7.4 ps on a path into u_comb.
     - high
     - Only the nets whose pins changed are routed, in a scratch session in
       which every other net is held as a fixed special net
       (eco/eco1/route.tcl), so the clock nets keep their wires. The router
       there reported no violation where a check in the ECO database found
       two corner-spacing violations to held nets, so each round is checked
       in a session of its own and a net beside a marker is routed
       again around it (eco/eco1/check.tcl, eco1_route).
     - the ECO's own comparison of every clock net's wire (0 of 292 changed in
       the combiner, 0 of 424 in the top), and the latency budgets and flat
       hold at SS and FF on the ECO'd design (record *ECO1*)
   * - E4
     - "6 cycles after acceptance" was one or two cycles off the interface's
       count.
     - low
     - A muted sample leaves in the cycle an enabled one would, 6 cycles after
       its ``don_valid``.
     - the testbench's latency check on every output, muted ones included. It
       was seen to fail on a copy of a case with the muted records moved one
       cycle earlier (``donor cycle 7835 left after 7 cycles``).

Release 1.2 timing views
========================

The plan for release 1.2's views was reviewed by reading only, before the
characterizer was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The sign-off command reads one view a corner for both checks, so a
       slow view built on each arc's slowest path times hold at SS on the
       slowest clock to output: on u_comb's err_out_slow_q[18], already
       11.3 ps kinder than flat at FF, the error would be near 20 ps at SS,
       and the plan's rule never measured hold at SS or setup at FF.
     - high
     - Every view carries two clock-to-output arcs, the slowest and the
       fastest path, each with a condition that always holds (OpenSTA keeps
       one of two arcs alike, and times only the conditional ones where one
       has a condition), and setup and hold from the slowest and the
       fastest path. The rule covers both checks at both corners in both
       modes, on the worst pins of either run.
     - the accuracy table (record *Timing views*, Accuracy): hold at u_comb's outputs within 2.8 ps of flat timing at SS and 1.5 ps
       at FF, where release 1.1's views were 17 to 26 ps and 10 to 13 ps
       kinder; what stays over 1 ps is a listed miss of the lumped clock pin
   * - V2
     - The top's SDCs derate every cell arc by 5%, the partitions' arcs
       included, so derates folded into the clock-to-output tables would
       count OCV twice.
     - medium
     - The derates go into the setup and hold tables only; the delay arcs
       carry none, and the integration notes tell a user to derate the delay
       arcs and not the checks.
     - the accuracy table: the worst setup and hold pins at SS and FF within 2.8 ps of flat
       timing, with the top's 5% on the views' delay arcs
   * - V3
     - Writing the new views where the released ones lie, or editing
       write_views.tcl or view_limits.py, would rerun the top's ECO1 and
       change release 1.1's layout and sign-off figures.
     - high
     - A new script and new files in a folder of their own (build/char), a
       sign-off configuration of its own for the top (fbc_top_r12), and the
       released scripts and configurations untouched.
     - the release 1.2 build (commit 317073d) against release 1.1's: every
       netlist, DEF and LEF the same by SHA-256, every GDS the same in
       geometry, and release 1.0's and 1.1's hand-off views the same but for
       the date in GDS and SPEF files (record *Timing views*, The release
       1.2 build); the candidate build at 570da26 gave the same
   * - V4
     - The top's own view, written in the flow's session, is timed through
       the partitions' old views, and its typical view through their slow
       ones.
     - medium
     - The top's view is characterized on the flat design with each
       corner's kit libraries. The old typical view's fault is recorded as
       a weakness of releases 1.0 and 1.1 (record *Timing views*, Cause).
     - the top's port table (record *Timing views*, Accuracy): the top's ports within 3.8 ps of flat timing where pessimistic and up
       to 10.2 ps kinder at SS (a listed miss of the lumped 30.2 fF core_clk
       port)
   * - V5
     - Flat port delays refer to one top register's clock pin, so the top's
       view cannot match them in the SDC's frame; with two clocks the old
       method also times don_* from ring_clk; shift-only arcs are missing
       from a func view.
     - medium
     - Compare in the view's frame (port delays from the clock port with
       the mean arrival as a number), characterize each port against its
       own clock only, keep the crossings in the hand-off SDC, and write the
       top's view per mode.
     - the top's port table: the ring_clk ports within the rule, and every port timed in both
       modes at SS and FF

Release 1.3 tests of the tap partition
======================================

The plan for release 1.3's tests of the tap partition was reviewed by
reading only, before the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A stated hold "while valid is low" fails on the unchanged design: the
       tap clears ``chain_out_*``, ``ref_out_band`` and ``ref_out_word`` to 0
       in the third cycle of a core reset, with the valid low. In the scan
       netlist ``scan_out`` is the last flop of a chain.
     - medium
     - The interface states each data output as the last valid word, or 0
       from cycle X+2 of a core reset, and gives ``scan_out`` no statement.
       The tap's bench checks that in every cycle of every run.
     - every run of the tap's bench on the unchanged RTL; a scratch copy
       whose chain sums load in every cycle fails ``tap_westmost``,
       ``tap_chain`` and ``tap_reset``, and the command's mutant 94 is
       caught (run of commit ebaca39 and the release 1.3 build)
   * - M2
     - The interface gave the tap's core reset no minimum length. A
       3-cycle reset after traffic leaves history words in place, so a test
       could catch pointer survivors on stimulus that no top sends.
     - medium
     - The interface states a minimum of 129 cycles (the history sweep and
       the cycle that loads its counter), which the top's 300 cycles meet.
       Only resets of at least that length are applied.
     - ``tap_reset_early`` and ``tap_reset_late``: resets of exactly 129
       cycles at every offset from -1 to 63 cycles after an error word
   * - M3
     - A formal search over the whole tap cannot reach the depth of two
       passes after the top's reset with two copies of a 45,914-cell tap,
       and the latch clock gates need a multiclock model.
     - medium
     - No search. Directed tests from the interface aim at each survivor's
       mechanism.
     - ``tap_idle_westmost``, ``tap_idle_chain`` (pass gate), ``tap_history``
       (history write enable), the two reset runs (tap index and pointers);
       none of the five survivors is caught, also in the release 1.3 build
       (signoff/pending)
   * - M4
     - The tap's own bench has no workload run, so taking the tap's power
       from it would move the 38.36 mW record and the top's own drop check.
     - medium
     - The design's bench stays the top's; the new runs join the tap's own
       bench only.
     - designs/fbc_tap.json, unchanged since release 1.0
   * - M5
     - Changing the design file's bench in place would change what the
       sign-off of releases 1.0 to 1.2 reports for power and coverage.
     - low
     - The design file's bench and power entries stay as they are.
     - designs/fbc_tap.json, unchanged since release 1.0

Release 1.4 top
===============

The plan for release 1.4's top (``fbc_top_r14``: the top laid out again with a
grid on the global router's rows and the buses in bands) was reviewed before
its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Pairing the VDD and VSS straps frees no rows: a pair's two 0.534 um
       pads span three or four of the router's 0.57 um rows, and a 5.4 um
       pitch is 9.47 rows, so any band slips against the rows.
     - high
     - M8 at a 5.7 um pitch (ten rows) with 2.85 um from VSS to VDD, every
       strap's middle in the middle of a row (flow/scripts/pdn_top_r14.tcl).
     - ``make m6-rows``: every M6 supply shape over a partition inside one
       row (release 1.0's grid: 2,530 a partition across two rows, and the
       check fails on it); ``make top-ir`` on fbc_top_r14 after its ECO
       (make signoff's top_ir step), 1.27% VDD and 1.69% VSS, 2.21% with a
       tap's own; the same figures, and m6_rows PASS, in both release 1.4
       builds (commits 231c297 and 30384f5)
   * - G2
     - The demand was misnamed: one error bus of 100 nets crosses u_tap3,
       and the heights that collide are u_comb's west-edge rows.
     - high
     - One band per bus as the repeater script builds it, spread over the
       partitions' height, one net a bit (flow/scripts/repeaters_r14.tcl).
     - run record *fbc_top_r14: grid, bus plan and attempts*, detours and
       overflow per bus in each attempt; the target is not met (signoff/pending),
       also in both release 1.4 builds (commits 231c297 and 30384f5)
   * - G3
     - The long-net target could not see its own failure: an ECO buffer that
       splits a hop leaves two nets with pins in one gap each.
     - high
     - The long nets come from the repeater plan at placement and are
       followed through every buffer on the routed database
       (scripts/long_nets.tcl).
     - ``make long-nets-case``: FAIL on release 1.3's top (226 hops over
       1.25, 492 margin hops, 208 buffers off a gap, 13 of them the ECO's
       split buffers); ``make long-nets`` on fbc_top_r14, whose target is
       not met (signoff/pending): 161 hops over 1.25, 372 margin hops, 132
       buffers off a gap on the development build and in both release 1.4
       builds at commits 231c297 and 30384f5 (their long_nets step)
   * - G4
     - Counting a regrid of an old clock-tree database as an attempt tests
       the grid without the bus plan.
     - medium
     - An attempt is built from the floorplan or placement through the
       clock tree with its grid and plan, and judged at global route.
     - run record *fbc_top_r14: grid, bus plan and attempts*, attempts 1 to 7;
       both release 1.4 builds (commits 231c297 and 30384f5) built attempt 7
       again from synthesis with the same figures
   * - G5
     - The clock-tree step takes each partition's latency from scalar values
       in the flow views, which the characterized views give as tables.
     - medium
     - The flow reads the single-value flow views of ECO1's top; the
       characterized views serve sign-off, accuracy and the hand-off.
     - ``make -f flow/r14.mk grt``, every attempt through the clock tree;
       signoff/fbc_top_r14.toml reads the release 1.2 views; every
       partition's latency budget in all five instances (clock_figures in
       make signoff's own checks, PASS on the third ECO round's layout, and
       again in both release 1.4 builds, commits 231c297 and 30384f5)
