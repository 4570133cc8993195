==============================
Siargao-FBC verification plan
==============================

We verify ``fbc_top`` at its ports. A bit-exact Python model of the design
plan and the interface page computes, for a given stimulus, every corrected
sample with its cycle and every byte on the ring output with its ring cycle.
The testbench replays the stimulus cycle by cycle and compares the design's
ports with those expectations, so every run checks every output. Neither
side looks inside the design.

Reference model
===============

``model/fbc_model.py`` is the model and ``model/gen_cases.py`` builds the
runs from it. Both use the standard library only.

The model steps every core_clk and ring_clk edge in time order. The parts
that cross clocks or reset are kept as registers: the reset synchronizers,
the west input register and the acceptance rules, the pending and applied
images, both sides of the image handshake, and the whole ring node (input
and output registers, frame position, answer, node image, ``dirty``,
``req``, the holding register and the synchronizers). This makes the cycle
in which a ring write reaches the datapath exact for the testbench's clock
phases.

The arithmetic of a sample is done on the edge that accepts it. That is
safe because the band rule keeps one band's samples 64 cycles apart, so a
band's pass and its stored estimate, reciprocal and mix parameter are
finished before the band's next sample reads them. The model keeps per band
both coefficient sets as 32-bit words, the reference sequence, the
estimates, ``Q`` and ``L``, the residual powers, ``lam``, the reload run
count, the reload counter, the delay line with its write pointer and the
last reference sample. The history of the four tap partitions is kept as
one sequence of reference samples, which is what the plan's history rules
amount to when every partition takes part in every pass.

Clock phases
------------

==========  ==================  =============================================
clock       rising edges        pins driven
==========  ==================  =============================================
core_clk    k ns, k = 1, 2 ...  200 ps after the edge that starts the cycle
ring_clk    10 j + 0.5 ns       200 ps after the edge that starts the cycle
==========  ==================  =============================================

Core cycle k runs from edge k to edge k + 1, and ring cycle j from ring edge
j to j + 1. Outputs are read 100 ps before the edge that ends their cycle.
With these phases a core flop written on core edge k is seen by ring edge
j when k is at most 10 j, and a ring flop written on ring edge j is seen by
core edge k when k is at least 10 j + 1. Both reset pins are low from time
zero. The cases are generated for a core_clk period of exactly 1 ns, and
the testbench fails if ``+period_ns`` gives another value.

Readings of the specification
-----------------------------

Where the documents leave a cycle open, the model takes the reading below.

* A donor sample presented in cycle c is in the input register in cycle
  c + 1 and is accepted on edge c + 2, which ends cycle 1 of the plan's
  table. The image is applied on that edge, and an image captured on the
  same edge stays pending.
* A ring write is done on the edge that takes byte 2 from the pins, which
  sets ``dirty``. The holding register is loaded on the next edge when
  ``req`` and the synchronized ``ack`` are low. With an idle handshake, byte 2
  in ring cycle m gives a capture into the pending image on core edge
  10 m + 23.
* ``out_valid`` is low from cycle X + 4 after the core reset pin is first
  sampled low in cycle X, so a sample whose output falls in cycle X + 3 still
  leaves. ``ring_out_valid`` is low from ring cycle Xr + 3.
* A sample of a disabled band changes no residual power, mix parameter,
  reload run or latched ``delta``.
* A reload leaves ``lam`` as it was, as *Siargao-FBC design plan*, section
  *Reload detector*, states.

A few points are not fixed by the documents, and the generator does not try
to guess them. It runs the model once more for each of the following
readings, and it refuses to write a case whose ports differ between them:

* the end of a core reset sets ``dirty`` on the edge where the node's
  synchronizer shows it, or one ring edge later;
* the node synchronizes the core's reset from the top's synchronizer, or
  from a copy registered one or two core cycles later;
* the node's core-reset synchronizer resets to "in reset" or to "running";
* a write taken on the edge that loads the holding register sets ``dirty``
  again, or it does not.

The status snapshot is not modelled cycle by cycle, because its period has
no defined phase. The generator only reads a status register when the
value has not changed for 400 core cycles, with no core reset in that
window and at least 40 ring cycles after a ring reset. It stops with an
error when a case breaks that rule.

Case files
==========

``python3 model/gen_cases.py`` writes every run into ``tests/cases/<run>/``
in about 93 seconds. ``python3 model/gen_cases.py enable`` writes one run.
Every file starts with a comment line naming the generator and holds one
hexadecimal record a line, for ``$readmemh``. All runs together take about
1.2 MB, and the testbench takes up to 8192 records a file.

================  =====  =====================================================
file              bits   record
================  =====  =====================================================
``info.hex``      32     run length in core cycles, last ring cycle judged,
                         the record count of the six files below, run flags,
                         the record count of ``scan_mode.hex``
``don.hex``       64     core cycle, band, I, Q of each donor sample presented
``out.hex``       96     donor cycle, output cycle, band, I, Q of each output
``ring_in.hex``   40     ring cycle and byte of each valid ring input byte
``ring_out.hex``  40     ring cycle and byte of each expected ring output byte
``core_rst.hex``  32     core cycles in which ``core_rst_n`` toggles
``ring_rst.hex``  32     ring cycles in which ``ring_rst_n`` toggles
``scan_mode.hex`` 32     core cycles in which ``scan_mode`` toggles
================  =====  =====================================================

Most runs use a closed-loop donor signal: a random wanted signal plus the
block's own output fed back through a coupling channel of two or three
complex taps, placed inside the span of the band's bulk delay. The model
computes each donor sample from the outputs it has already produced, so the
workload shows the canceller converging.

Testbench
=========

``tb/fbc_tb.sv`` holds the top ``fbc_tb`` with the clocks and the verdict.
One module per file drives the donor stream (``fbc_tb_donor``), the ring
input (``fbc_tb_ring_source``) and both reset pins (``fbc_tb_resets``), and
two more check the outputs (``fbc_tb_out_check``, ``fbc_tb_ring_check``). The
scan inputs are held low. In idle cycles the donor and ring data pins carry
pseudo-random filler, so only the valid pins can select a transfer.

An output sample must appear in exactly the cycle that the model gives, with
its band, I and Q, and ``out_valid`` must be low in every other cycle from
cycle 4 on. In those idle cycles ``out_i`` and ``out_q`` must still carry the
last sample that left, or 0 from cycle X + 4 of a core reset, where X is the
first cycle in which the checker sees ``core_rst_n`` low. ``out_band`` is not
judged while ``out_valid`` is low. The ring checker compares every ring
cycle from 3 on in the same way.
A run passes when nothing mismatched and every expected sample and byte was
seen. It stops early after 200 mismatches, and a watchdog ends it 2000
cycles past its planned length.

The run is chosen with ``+test=NAME``. Verilator builds the bench with
``--binary --timing`` and a timescale of 1ns/1ps.

Runs
====

============  ===================================================================
run           content
============  ===================================================================
workload      Full slot rate (a sample every 16 cycles) in all four bands for
              2400 samples, bulk delays 1, 17, 40 and 64, closed-loop coupling,
              ring reads and frames for other nodes while traffic runs, then
              every status register. Measures throughput and donor latency.
lte           1240 samples 16 or 17 cycles apart, so each band sees spacings
              of 64 to 68, ending with a stretch at 68. Checks the loop.
sparse        One band alone at its own full rate, then with idle tails of
              65 to 1000 cycles, then three pairs of adjacent bands each
              followed by a lone sample of the second band. A clock gate that
              closes early freezes the tail of a pass and shows here. The run
              ends with bands 2 and 3 at every spacing from 17 to 40 cycles,
              so that an error word arrives in every cycle around the start
              of the first pass.
enable        Band 2 switched off and on 96 times by ring writes whose image
              lands in every one of the 48 core cycles before each of band
              2's samples, for both directions. Traffic has occasional
              17-cycle gaps so both parities occur.
extremes      Silence with the default ``delta`` and with ``delta`` = 0
              (``v`` = 0), a one-LSB reference at a bulk delay of 64 followed
              by full-scale donor samples against it, then full scale in every
              band with steps of 1 and with the largest ``delta`` and steps.
saturation    600 samples a band whose donor is the coming mix plus a small
              output (60 + 60j, turned by 90, -90, 180 or 0 degrees a
              sample), with steps of 1 and ``mix_step`` and
              ``reload_count`` at 0. The errors never shrink, so the stored
              words of both sets saturate in both parts and both directions,
              in u_tap0's taps too. Then a core reset, and a constant donor
              at a bulk delay of 1 and steps of 1, which grows the
              coefficients to a gain of about 60, then steps of 2**-15 and a
              bulk delay of 64 against full-scale donors. Every band's
              estimates (both filters, both parts) and errors saturate in
              both directions. Then twice more a core reset, first for the
              fast set and then for the slow one: that set alone is trained
              to a gain of about 50 while the other stays near zero, ``lam``
              is moved to 15 (or 240) in eight steps of 30, and full-scale
              donors of both signs drive the trained estimates to both
              limits while the mix stays in range. The output then shows
              the exact limit value of every estimate.
delays        Random reference data with bulk delays 1, 64, 2 and 63, then
              changed to 64, 1, 33 and 1 while traffic runs, then random
              delays.
reload        Closed-loop coupling replaced suddenly by another one. The
              detector reloads the slow set (20 reloads in the model), the
              reload counters and mix parameters are read back, then the
              detector is switched off and run at its longest count. After a
              core reset the detector stays off for 300 samples a band
              against a new coupling, then is switched on: every band must
              reload on its first sample, since the run count has stopped at
              255 (24 reloads in the model).
discard       Band-rule discards (overruns) in bands 0 and 2, slot-rule
              discards at every gap from 1 to 15 cycles, a sample that breaks
              both rules, and samples accepted 16 and 64 cycles after the last
              accepted sample but closer to a discarded one. Flags read back.
resets_core   Four core resets in mid-traffic at the minimum of 300 cycles,
              with the combiner's first reset edge one cycle before, on and
              after the last sample's output and inside its pass. Donor
              samples in R+1 (ignored) and R+2 (taken), frames during the reset
              (``id`` answered, a read and a write of a core register not
              answered), then a core reset in each ring cycle of an image
              transfer (twelve positions) and every register read back.
resets_ring   A ring reset alone at the minimum of 8 ring cycles with frames
              in Rr+1 (first byte not taken) and Rr+2 (taken), then a ring
              reset starting in each of thirteen ring cycles around an image
              transfer, including the copy edge and the core's capture, with
              traffic running all along. A frame cut after its data byte,
              writes to read-only and missing registers, and every register
              read back.
resets_both   Four rounds of a random image and traffic, then both resets at
              their minimum lengths with four different overlaps, accesses
              one cycle before and in the first cycle after each reset, and
              every register read back. ``scan_mode`` is raised inside each
              overlap, where the synchronizers' bypass gives the same reset.
============  ===================================================================

The design review's hazards map onto these runs as follows. The loop that
must close within 22 cycles at LTE spacings is measured in ``lte`` and held at
spacing 64 in ``workload``. A pass gate that closes before the chain word
leaves is caught by ``sparse``. A band disabled while its chain word is in
flight, which used to corrupt a running power sum, is swept in ``enable``.
The first step after a memory sweep and a one-LSB reference against a
full-scale donor are in ``extremes``, and the saturation of stored
coefficients, estimates and errors is in ``saturation``. A reference word
needed at a bulk delay of 64 after its slot was rewritten is in ``delays``.
Image copies that disagree after one reset alone, and a ring reset landing
while the core captures an image, are in ``resets_core``, ``resets_ring``
and ``resets_both``.

Figures
-------

Every run prints ``FIGURE cycles`` with its length in core cycles.
``workload`` prints ``FIGURE msps``, the matched samples per microsecond
between its first and last output, and ``FIGURE donor_latency``, the longest
distance from a donor sample to its output. It fails below 61.44 Msps or
above 8 cycles. ``lte`` prints ``FIGURE loop_max``, the longest spacing seen
between two outputs of one band minus 47, which is the loop of the plan's
section *Loop* (``S + 9 - 56``), and fails above 22.

In the model, the workload's residual leakage (output minus wanted signal)
is 4.0 dB below the wanted signal's power over the first 32 samples of each
band after its leakage starts, and 9.5 dB below it over the last 150. The
fast filter dominates in a run this short, since the slow filter needs
thousands of samples.

Results
=======

All twelve runs pass with Verilator 5.046 on the RTL in the checkout
(``signoff run signoff/fbc_top.toml --only lock,design,bench``, run folder
``bench_fbc_top`` of the coverage work). The simulations take 3.6 seconds
together, and the bench check takes 13 to 16 seconds with the build.

============  ======  ========  =====  =========================================
run           result  samples   bytes  figures
============  ======  ========  =====  =========================================
workload      pass    2400      148    msps 62.50, donor_latency 6
lte           pass    1240      20     loop_max 21
sparse        pass    810       20
enable        pass    2429      396
extremes      pass    2296      76
saturation    pass    7872      204
delays        pass    2200      80
reload        pass    3832      244
discard       pass    288       12
resets_core   pass    613       272
resets_ring   pass    1600      316
resets_both   pass    755       860
============  ======  ========  =====  =========================================

Coverage
--------

The sign-off command's coverage check counts lines and branches of the RTL
over every bench run of a level, with a bar of 90%. After the additions to
``sparse``, ``reload`` and ``resets_both`` the levels stand as follows
(``signoff run ... --only coverage``).

=========  =============  ==============
level      lines          branches
=========  =============  ==============
fbc_tap    100% (312)     100% (102)
fbc_comb   100% (309)     100% (85)
fbc_top    99.9% (852)    99.7% (307)
=========  =============  ==============

One exclusion stands at ``fbc_tap_queue``: a third error word while both
entries wait would need two error words less than 16 cycles apart, which the
slot rule never gives. At the top the ``default`` arm of the ring node's
image-write case is not reached, since every writable address has its own
item. It has the same text as a reachable arm, so no exclusion can name it
alone, and it stays uncovered.

Resets across the two clocks
----------------------------

``resets_core`` and ``resets_ring`` each go on, after their case part, with
directed scenarios that the testbench builds as it runs. Each scenario
brings ring_clk to its own period within 1% of 10 ns, so its rounds meet
the core at drifting phases, and it ends with a verdict line of its own.
Their samples and bytes are judged by the same checkers as the cases.

=============================  ==========  =======  ===================================================
scenario (run)                 ring_clk    rounds   what must hold
=============================  ==========  =======  ===================================================
``reset_core_image_inflight``  10.035 ns   21       three writes back to back (``mix_step``,
(``resets_core``)                                   ``bulk_delay_1``, ``band_enable`` = 0x07), the
                                                    third taken from 10 ns before to 40 ns after the
                                                    core reset starts: samples in R+2 and R+18 leave
                                                    muted, and from R+50 band 3 stays muted while the
                                                    enabled bands run
``reset_core_image_write``     9.965 ns    21       a ``band_enable`` write taken from 30 ns before to
(``resets_core``)                                   30 ns after the reset starts, and a second reset
                                                    5 to 45 cycles after the first: no sample runs on
                                                    an image from before the reset
``reset_core_status``          10.07 ns    9        status reads from 15 ns before R are refused or
(``resets_core``)                                   give the core's reset values (``mix_N`` 128,
                                                    ``reloads_N`` 0, ``flags`` 0) until a snapshot
                                                    taken after the reset arrives
``reset_ring_status``          9.93 ns     8        ring resets of 8 to 100 ring cycles while the core
(``resets_ring``)                                   changes its status: reads from Rr+2 give 0 or the
                                                    current value, never a snapshot from before the
                                                    reset
=============================  ==========  =======  ===================================================

On release 1.1's RTL every scenario fails with its own lines (25, 13, 18 and
11 mismatches), for example ``donor cycle 40511 expected band 1 i 0 q 0,
seen band 1 i 4311 q -973`` and ``28 reads 10 119160 ps after the ring reset,
10 before it, 00 or 1c expected``. On release 1.5's RTL all twelve runs pass.
``resets_core`` now runs 93,440 core cycles and ``resets_ring`` 62,100, and
the twelve runs take about 4.5 seconds together in Verilator.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic
at each level, and the bars are 26 of 30 and 14 of 20. A mutant in a
partition is placed in every instance of it, and the runs see it only at the
top's ports. The figures below come from ``signoff run ... --only mutants``
with the runs above, one run folder a level.

========  ===========  ===========  =======  ==============
level     all          control      result   run folder
========  ===========  ===========  =======  ==============
fbc_tap   24 of 30     16 of 20     fail     ``verif3_tap``
fbc_comb  29 of 30     14 of 20     pass     ``verif3_comb``
fbc_top   26 of 30     15 of 20     pass     ``verif3_top``
========  ===========  ===========  =======  ==============

The check of the held sample in idle cycles catches a combiner output
register that loads on every cycle (``out_load`` stuck at 1). The last part
of ``saturation`` catches a band 0 fast estimate whose low limit reads
-98304 instead of -131072, because there the fast estimate sits at its limit
while ``lam`` is 15 and the slow estimate is near zero.

``fbc_tap`` stays 2 below its bar. None of its six survivors in the full
draw changes anything that the interface defines at the top's ports, so we
know of no test that would catch them. Every survivor at each level falls
into one of these groups:

* Clock gates held open or enabled more often (the pass gate in ``fbc_tap``,
  a history write gate in ``u_tap2``, ``holding`` in ``u_tap3``'s chain
  stage, which only feeds the pass gate, and the queue term of the pass
  gate's enable), a regfile write enable equal to its own gate's enable, and
  a history write on the falling edge. Every gated register has its own
  enable, and the history is never read at the address being written.
* Reset values of the history pointers and of the tap stage in the control
  pipeline, a sequencer whose valid bits ignore the reset, and an error input
  register whose valid ignores the reset. The history is swept to zero
  while the reset lasts, so a pointer that starts elsewhere gives the same
  words, and the sweep wraps through every address, so a pass that runs on
  into the reset leaves no word behind. The error input already sees 0 from
  the reset channel register upstream.
* ``send_sum`` in ``u_tap0``, whose chain input is tied low, and chain sums
  that change only while their valid is low.
* Combiner band state written on extra edges (estimates of bands 0 and 3,
  the reciprocal of band 1, a latched ``delta`` on a disabled sample of band
  3). The band's clock gate opens only for its own sample, chain word and
  reciprocal, so each such write lands after the band's own read and is
  overwritten by the band's next chain word before its next sample.
* A reload term (``update_6 & exceeded``) that is implied by the run count
  test next to it, and a chain valid that is set during the reset, which
  writes the reset values once more.
* Reset values of donor pipeline registers that load on every edge, the
  phase of the status snapshot, a holding register that loads on every ring
  edge (see below), and a rounding bit of the error scaler that matters only
  while the reciprocal is 0, when every reference word in the window is 0.

Tap partition bench
===================

The top's runs see ``fbc_tap`` only where it stands. ``u_tap0`` has its chain
input tied to zero, and the top never offers a partition a transfer while it
is in reset, so part of the partition's own contract cannot show at the top's
ports. A second bench drives ``fbc_tap`` alone and checks it against a
partition model written from the design plan (sections *Pass*, *Chain*,
*History* and *Resets*) and the partition port table of the interface page.

The model is ``model/fbc_tap_model.py``. It takes ``COEF_W`` and the pass
offset from the RTL package and reuses the saturation function of the top's
model. It keeps per band the 16 fast and slow coefficient words, the 32-word
history and the pointer ``h``, and it runs a pass as one step on the cycle
in which the pass starts. That is exact because the pass reads ``h - 15`` to
``h`` and every history word that arrives during the pass goes to ``h + 1``.
Cycle E below is the cycle in which the error word is in the partition's
error input register, which is one cycle after it is driven.

========================================  ==========================================
event                                     cycle
========================================  ==========================================
pass start (``h`` incremented, tap 15)    E + 22
``ref_out_`` with the oldest word         E + 25
``chain_out_``, ``cfg_westmost`` high     E + 47, own result only
``chain_out_``, ``cfg_westmost`` low      two cycles after the chain word is driven,
                                          own result plus the chain word
history word written                      at ``h + 1``, one cycle after it is driven
========================================  ==========================================

The partition registers ``core_rst_n``, so a word driven in a cycle is taken
only when the pin is high in that cycle and in the one before. No output is
valid from two cycles after the pin falls, and after the reset every
coefficient and history word reads as zero and every pointer as 0.

A few cycles are not fixed by the documents, and the generator stops with an
error rather than write a case that depends on them: a history word within 3
cycles of a pass start of its band, a chain word driven outside cycles E + 46
to E + 60 of its pass, error words closer than 16 cycles, or errors of one
band closer than 64 cycles. The reset run also keeps
expected outputs away from the cycle in which the pin falls and the cycle
after it.

The interface defines every data output in every cycle. While its valid is
low, each of ``chain_out_band``, ``chain_out_fast_*``, ``chain_out_slow_*``,
``chain_out_power``, ``ref_out_band`` and ``ref_out_word`` keeps the last
word sent with its valid, or reads 0 from two cycles after the pin falls.
The checkers hold the last expected word of each stream and compare the data
pins with it in every cycle with the valid low. ``scan_out`` is not judged.
The partition's reset must last at least 129 cycles, so every reset of these
runs is either 129 cycles (the newer runs) or 300 (the older ones).

``python3 model/gen_tap_cases.py`` writes the runs into
``tests/cases/tap_<run>/`` in under a second. Every file starts with a
comment line naming the generator, and records are hexadecimal, one a line.

=================  =====  ===================================================
file               bits   record
=================  =====  ===================================================
``info.hex``       32     run length, ``cfg_westmost``, then the record counts
                          of ``err``, ``ref_in``, ``chain_in``, ``rst``,
                          ``chain_out`` and ``ref_out``
``err.hex``        136    cycle, flags (bit 2 reload, bits 1:0 band), gf I
                          and Q, gs I and Q
``ref_in.hex``     96     cycle, band, history word
``chain_in.hex``   240    cycle, band, four partial sums and the power, each
                          in a 40-bit field
``chain_out.hex``  240    as ``chain_in.hex``, for the expected words
``ref_out.hex``    96     as ``ref_in.hex``, for the expected words
``rst.hex``        32     cycles in which ``core_rst_n`` toggles
=================  =====  ===================================================

``tb/fbc_tap_tb.sv`` holds the top ``fbc_tap_tb``, with the same clock and
drive phases as the top's bench. Support modules (``fbc_tap_tb_reset``,
``fbc_tap_tb_errors``, ``fbc_tap_tb_ref_source``,
``fbc_tap_tb_chain_source``, ``fbc_tap_tb_chain_check`` and
``fbc_tap_tb_ref_check``) drive and check the ports. Idle cycles carry
pseudo-random filler on every data pin. In every cycle from cycle 3 on, both
output valids must be exactly as the model gives them, a valid word must
match in every field, and the data pins of an output whose valid is low must
hold the word given above. The run is chosen with ``+test=tap_NAME``. The bench is
an extra bench of the ``fbc_tap`` sign-off configuration, so it counts for
the partition's mutants and coverage but not at a release.

======================  ==============================================================
run                     content
======================  ==============================================================
``tap_westmost``        ``cfg_westmost`` high, 150 samples 16 to 20 cycles apart with
                        a few idle tails of 50 to 400 cycles, the newest history word
                        two cycles after the errors (as from the top) and 40 more at
                        random cycles. The chain input carries a random word in
                        about half of all cycles, which must not change any result.
``tap_chain``           ``cfg_westmost`` low, 200 samples as above over four bands,
                        random errors of every size, reload flags in a quarter of the
                        passes, history words at the neighbour's timing (E + 25) and
                        60 at random cycles. Each pass gets its chain word at the
                        timing that ``u_tap1``, ``u_tap2`` or ``u_tap3`` sees (driven
                        in E + 47, E + 49 or E + 51).
``tap_reset``           As ``tap_chain`` for 150 samples, then a core reset of 300
                        cycles that starts inside a pass, with error, chain and
                        history words offered all through it and in its last cycle.
                        An error and a history word come in the first cycle that
                        the partition takes, and the band of the history word offered
                        in the last reset cycle has its first pass second, so that
                        word would show if it were taken.
``tap_reset_early``     A first reset of 129 cycles and 140 samples, which write all
                        32 history words of every band, then 33 resets of exactly
                        129 cycles, the pin falling k cycles after an error word
                        reaches the input register (k = -1 to 31), with four more
                        samples in flight behind it. Each reset is followed by 72
                        samples with chain and history words.
``tap_reset_late``      As ``tap_reset_early`` for k = 32 to 63, past the last
                        write-back (E + 42) and the latest chain output (E + 62).
``tap_idle_westmost``   ``cfg_westmost`` high, error words at every spacing from 16 to
                        178 cycles, each once in a shuffled order, so that the pass
                        clock gate sees back-to-back passes and idle tails from 0 to
                        about 115 cycles after a pass ends.
``tap_idle_chain``      As ``tap_idle_westmost`` with ``cfg_westmost`` low and a
                        chain word for every pass at the timing of ``u_tap1`` to
                        ``u_tap3``.
``tap_history``         Passes 80 cycles apart, each with a history word at an
                        offset of 0 to 79 cycles from its error word, once in the
                        pass's own band (another band within 3 cycles of the pass
                        start) and once in another band, with bursts of 2 to 4 words
                        now and then.
======================  ==============================================================

Only the first reset of ``tap_reset_early`` and ``tap_reset_late`` follows a
full history. Between later resets a band's history fills one word a pass,
so about 18 of its 32 words are nonzero when the next reset comes.

Every run passes on the RTL in the checkout, also from random starts in
Verilator (seeds 2 to 5), and the eight take under half a second together.
The sign-off command runs an extra bench on RTL only, so none of these runs
is simulated on the partition's netlists. The mutant figures below come
from a run of the command's bench, coverage and mutant checks on the
development checkout at commit ebaca39, with the top's twelve runs and these
eight. Before the every-cycle check and the five newer runs, the full
sign-off run of the tap partition on run tap-5's layout (recorded in
runs/signoff.csv) caught 25 of 30 and 17 of 20. The full sign-off run of
the tap in the release 1.3 build (commit 968e37c) gives the same figures as
the table.

=======  =========  ============================  ==========  ======
draw     bar        caught, top's runs alone      caught      result
=======  =========  ============================  ==========  ======
all      26 of 30   24 of 30                      25 of 30    fail
control  14 of 20   16 of 20                      18 of 20    pass
=======  =========  ============================  ==========  ======

``tap_westmost`` catches a westmost partition that adds its chain input
(``westmost`` stuck at 0 in ``send_sum``), and ``tap_reset`` catches an error
input register whose valid ignores the reset and, with the every-cycle
check, chain sums that load in every cycle (control, 94). The every-cycle
check was seen to fail on that change made by hand in a scratch copy of the
RTL: ``tap_westmost``, ``tap_chain`` and ``tap_reset`` each stop with
``BENCH FAIL: too many mismatches`` from cycle 312 or 322 on (``MISMATCH
chain_out cycle 322: valid low, got 0101ef1f...``). The full draw stays one
below its bar. The newer runs were written against the survivors below, and
none of them is caught:

=========================================  ==================================
survivor                                   runs aimed at it
=========================================  ==================================
pass clock gate held open (all, 8)         ``tap_idle_westmost``,
                                           ``tap_idle_chain``
history write enable stuck at 1 (all, 9)   ``tap_history``
tap index reset value (all, 11)            ``tap_reset_early``,
                                           ``tap_reset_late``
history pointer reset values (all, 15      ``tap_reset_early``,
and 31)                                    ``tap_reset_late``
=========================================  ==================================

We know of no test at the partition's ports, within the interface, that
would catch the seven survivors:

* The pass clock gate held open (all, 8), and the queue term of its enable
  inverted (control, 97). Every register on the pass clock has its own
  enable or is refilled by each pass before it is read, so passes still
  start 22 cycles after their errors, also after the idle tails in which the
  gate closes, and the output registers on that clock load only with their
  valid.
* The history regfile's write enable stuck at 1 (all, 9). Its write clock
  only runs in write cycles and in reset.
* The history write clocked on the falling edge (control, 96). The write
  lands half a cycle early, which only a read of the same word on the same
  edge could see, and a pass never reads ``h + 1``.
* Reset values of the history pointers (all, 15 and 31). A reset of at
  least 129 cycles sweeps the history to zero, and it is addressed relative
  to ``h``, so a pointer that starts elsewhere gives the same words. A
  shorter reset, which the interface rules out, can leave words behind.
* A reset value of the tap index in the control pipeline (all, 11), which
  no output shows before the first pass after the reset has written it.

Note that at a release only the design's own bench counts, and there the
partition stays at 24 of 30. A full ``signoff run --release`` of the tap on
the development build at commit cb70a76 gave SIGNOFF FAIL on mutants alone,
24 of 30 and 17 of 20 control (the top's runs leave mutant 94 and the
westmost survivor), with the other 28 checks passing, in 29 minutes.

Own checks of the layout
========================

The sign-off command judges each level alone. A few targets of the
specification need the whole hierarchy or the scan chains, and are covered by
short scripts of our own, which ``make signoff`` runs after the sign-off
runs (``scripts/signoff.sh``). Each one has a broken input under
``tests/cases`` that it must reject.

==========================  ==================================================
script                      what it holds
==========================  ==================================================
``flat_timing.tcl``         the whole design linked flat in OpenSTA from each
                            level's final netlist and parasitics, one mode and
                            corner a session: setup and hold, and the clock
                            arrival at every flop and SRAM clock pin. Each
                            partition's SPEF is read with its coupling
                            capacitors grounded on their own nets
                            (``ground_coupling.py``), as in the partition's
                            own sessions; every flat session reads them so
``check_clock_figures.py``  those reports against flat setup and hold, the
                            595 ps insertion limit, the 100 ps skew limit and
                            each partition's latency budget in all five
                            instances (*Siargao-FBC integration notes*, section
                            Clock latency budgets)
``scan_shift_sim.sh``       a random stream shifted through every chain of a
                            level's final netlist in four-state Icarus, with
                            each chain's length, polarity and flop order held
                            to the flow's ``scan_chains.txt``
``check_layout.tcl``        hold-buffer area under 10% of the cell area, SLVT
                            at most 32% of the cells, the partitions'
                            utilization, and at the top the channel widths and
                            the die's aspect
``check_loop.py``           the pass offset in its window of 21 to 23 and the
                            bench's loop of at most 22 cycles at a spacing of
                            68
``tests/fourstate``         no control output unknown after the minimum resets
``boundary_paths.py``       the ten worst setup (SS) and hold (FF) paths across
                            partition pins, timed on the partitions' views as
                            the top's sign-off does and flat, side by side; a
                            difference over 10 ps is listed for the run record
``check_top_ir.tcl``        the top's static drop with each partition's current
                            drawn along its own supply straps: at most 2% on
                            the top's grid and 3% with the partition's own drop
``view_tables.py check``    release 1.2: each characterized view against the
                            level timed at a probe in every interval of its
                            index points, within 1 ps or 1% (2 ps or 2% for a
                            transition)
``view_accuracy.py``        release 1.2: the worst path's slack through every
                            partition pin on the views and flat, and at every
                            top port on the top's view and flat, at SS and FF
                            in both modes;
                            within 5 ps of flat and never over 1 ps kinder on
                            the worst ten pins of either run, or a listed
                            miss with its cause
==========================  ==================================================

The boundary table passes when every pair agrees within 10 ps and otherwise
reports the count, and fails only when a session cannot run or a report
cannot be read. Its broken inputs run in CI. The drop check's broken input is
ten times the partitions' power (``make top-ir-case``). The views' probe check
fails on a setup entry 5 ps too small and a delay entry 20 ps too large, and
the accuracy check on a pin 3 ps kinder than flat, on a listed miss beyond its
limit and on a report cut short (tests/cases/view_tables and view_accuracy,
in CI; ``view_tables_case`` in make signoff on the combiner's SS view).
``ground_coupling.py`` stops on a coupling capacitor with no node on its
net and on a file without nets (tests/cases/ground_coupling, in CI).

The scan simulation keeps only the logic that can reach a scan input, a clock
pin or a test enable (about 3,600 of 54,000 instances in a tap partition),
because a whole partition took almost five minutes in Icarus. A chain that
wrongly depends on anything left out reads as unknown at ``scan_out`` and
fails. The simulation has no delays, so shift timing rests on the sign-off
command's shift mode.

The shift SDCs leave ``scan_en`` free instead of holding it high, because
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1. Its paths into the ring_clk flops are bounded to one shift period,
since the pin is constant while either clock shifts. The shift-clock check (scripts/shift_clocks.tcl)
fails when any register or macro clock pin has no rising and falling clock
in shift mode, at every level at sign-off, and in CI on the combiner's
netlist against a copy of its shift SDC that holds ``scan_en`` at 1.

Not covered
===========

* Scan: ``scan_en`` and ``scan_in`` stay low, and ``scan_mode`` is raised
  only while both resets are held. The scan chains are simulated by their
  own script.
* The exact cycle of a status snapshot, a status read on the edge of a
  snapshot, and a status read shortly after a ring reset, when the
  registers read 0.
* Ring frames for a core register within a few ring cycles of a core
  reset's edges, where the node's view of the reset is not fixed by the
  documents.
* Core_clk periods other than 1 ns. Phases other than the cases' fixed one
  are met only by the directed reset scenarios, at four ring_clk periods.
* A holding register that follows the node's image while ``req`` is high.
  The core captures the image 2.5 ns after ``req`` rises, before the next
  ring edge can change it, so the ring reset sweep checks that the core ends
  with a whole image but cannot tell such a register from the right one.
  Only a capture that waits for a core reset to end would show it, and the
  node refuses writes during a core reset.
* Runs long enough for the slow filter to converge and for the mix to
  settle on it.
