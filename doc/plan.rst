=======================
Siargao-FBC design plan
=======================

Siargao-FBC removes the service antenna's leakage from the donor-side samples of
a vehicular on-frequency repeater. Four 10 MHz LTE bands share one engine. Each
band has a fast and a slow NLMS filter of 64 complex taps, and a combiner mixes
their estimates and subtracts the mix from every donor sample. The reference of
both filters is the block's own output, delayed to match the transmit chain.

The design is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts. It has three
levels: the tap partition ``fbc_tap`` (placed four times, ``u_tap0`` to
``u_tap3`` from west to east), the combiner partition ``fbc_comb`` (``u_comb``)
and the top ``fbc_top``, which holds the delay-line SRAM, the register ring node
and the registers in the channels.

This document is the specification. Ports and ring registers are listed in
*Siargao-FBC interface*, and the budgets that chip integration needs are in
*Siargao-FBC integration notes*.

Rates and the slot
==================

Each band runs at 15.36 Msps, so the four bands give 61.44 Msps, or one sample
every 16.28 core_clk cycles. The engine spends exactly 16 cycles on a sample,
which we call a slot. Within a slot every tap partition filters and updates one
tap of each filter per cycle, so 16 cycles cover the 16 taps that a partition
holds for the band.

==========================  ===========================================
figure                      value
==========================  ===========================================
core_clk                    1.0 GHz (1000 ps at SS, 0.63 V, 100 C)
slot                        16 cycles, one donor sample at most
taps per band and filter    64, 16 in each tap partition
feedback path covered       64 / 15.36 Msps = 4.17 us
bulk delay                  1 to 64 samples per band
applied coefficient width   ``COEF_W`` = 12 (12 to 16 accepted)
stored coefficient          complex, 32-bit real and imaginary parts
==========================  ===========================================

Sample acceptance
-----------------

A donor sample is presented for one cycle with ``don_valid`` high. The top
accepts it when both rules hold:

* at least 16 cycles have passed since the last accepted sample of any band
  (the slot rule), and
* at least 64 cycles have passed since the last accepted sample of the same
  band (the band rule).

The first sample after a core reset, and the first of each band, pass the rule
that has no earlier sample. A sample that breaks a rule is discarded. It gives
no output, no delay-line access and no update. A slot-rule discard sets the
sticky status bit ``slot_miss`` and a band-rule discard (an overrun) sets
``overrun[band]``. The band rule exists because a band's estimate for its next
sample is stored 65 cycles after the previous sample enters (see *Loop*). A
sample that arrived earlier would meet a stale estimate and would start a pass
that overlaps the previous pass of its band, so we drop it.

With the LTE rate the source sends samples 16 or 17 cycles apart, and with four
bands interleaved each band's samples are 64 to 68 cycles apart. The full slot
rate (a sample every 16 cycles, 62.5 Msps) gives every band a spacing of
exactly 64, which is accepted.

Disabled bands
--------------

Each band has an enable bit in the configuration image. The bit is sampled
with the donor sample when it is accepted and travels with it. A sample of a
disabled band is accepted under the same rules and leaves uncorrected
(``out`` equals ``don``) with the same latency, but it makes no delay-line
access, sends no errors and starts no pass. Every piece of band state, history
and coefficients included, keeps its value while the band is disabled. When
the band is enabled again its history still holds the samples from before,
so the first 64 estimates after re-enabling use a history with a gap. That is
expected and the reference model does the same.

Signal processing
=================

Notation
--------

For one band, ``x(n)`` is the n-th accepted and enabled donor sample, ``y(n)``
the corrected output, and ``r(m)`` the reference sequence. ``r(n+1)`` is the
delay-line word read while sample ``n`` is processed (see *Delay line*), so
``r(n+1) = y(n+1-D)`` for a bulk delay ``D`` that did not change in the last 64
samples. Complex values are pairs of signed integers (I, Q). All arithmetic is
two's complement on integers. ``floor`` is rounding towards minus infinity, so
``a >> s`` on a signed value is ``floor(a / 2**s)``. ``satN(v)`` clamps ``v`` to
``[-2**(N-1), 2**(N-1) - 1]``, applied to each part of a complex value.

=====================  ======  ==========================================
quantity               bits    format
=====================  ======  ==========================================
donor, output, ref.    14      signed integer per part
stored coefficient W   32      signed per part, weight W / 2**30
applied coefficient c  COEF_W  signed per part, weight c / 2**(COEF_W-2)
partial sum S          36      signed per part
window power P         34      unsigned (32 inside one partition)
estimate yf, ys        18      signed per part
error ef, es           16      signed per part
scaled error gf, gs    24      signed per part
normalization Q        16      unsigned, with exponent L (6 bits)
mix parameter lam      8       unsigned, weight lam / 256
residual power         32      unsigned
=====================  ======  ==========================================

Estimate and output
-------------------

For sample ``n`` of a band, each filter's estimate is the sum over the 64 taps
``k`` of the applied coefficient times the reference::

    S(n)  = sum over k = 0..63 of c_k * r(n-k)            (complex, exact)
    y(n)  = sat18((S(n) + 2**(COEF_W-3)) >> (COEF_W-2))   (each part)

``c_k`` is the coefficient as it was written by the pass of sample ``n-1`` (see
*Update*). The fast estimate ``yf`` uses the fast set and ``ys`` the slow set.
The output mixes them with the band's mix parameter ``lam`` as it stood before
sample ``n``::

    ymix(n) = (lam * yf(n) + (256 - lam) * ys(n) + 128) >> 8
    out(n)  = sat14(x(n) - ymix(n))

For a disabled band ``out(n) = x(n)``.

Errors and normalization
------------------------

Both errors are formed against the donor sample, not the output::

    ef(n) = sat16(x(n) - yf(n))
    es(n) = sat16(x(n) - ys(n))

The window power is the energy of the 64 reference samples under the filter::

    P(n) = sum over k = 0..63 of (re(r(n-k))**2 + im(r(n-k))**2)

The normalization is taken from ``v = P(n) + delta``, where ``delta`` is the
16-bit configuration value that applied to the band's previous sample (the
combiner latches it per band when that sample passes). For ``v > 0``::

    L   = floor(log2(v))                       (0 to 33)
    idx = floor(v * 2**8 / 2**L) - 256        (the 8 bits below the leading one)
    Q   = floor((2**23 + (256 + idx) // 2) / (256 + idx))    (16416 to 32768)

For ``v = 0`` we set ``Q = 0`` and ``L = 0``. ``Q / 2**15`` approximates
``2**L / v`` within 0.4%. The reciprocal table has 256 entries, one per ``idx``.

The step of each filter is a power of two, ``mu = 2**-u``, with ``u_fast`` and
``u_slow`` from the configuration image (4 bits each). The scaled errors fold
the step, the reciprocal and a fixed gain of ``2**23`` together::

    t     = 23 - L - u
    gf(n) = sat24(floor(ef(n) * Q * 2**t))     with u = u_fast
    gs(n) = sat24(floor(es(n) * Q * 2**t))     with u = u_slow

``t`` ranges from -25 to 23. Each part is scaled alone, and a positive ``t``
shifts left before the saturation, so nothing wraps. After a core reset ``Q``
and ``L`` of every band are 0, so the first sample of each band after reset
changes no coefficient.

Update
------

The errors of sample ``n`` start one pass in every tap partition. For each tap
``k`` the pass updates both coefficients and then uses them for the estimate
of sample ``n+1``::

    dW   = (g(n) * conj(r(n-k))) >> 8           (each part, exact product)
    W'   = sat32(W + dW)
    c'   = sat_COEF_W((W' + 2**(31-COEF_W)) >> (32-COEF_W))
    S(n+1) accumulates c' * r(n+1-k)

with ``g * conj(r) = (gI*rI + gQ*rQ, gQ*rI - gI*rQ)``. The fast set uses ``gf``
and the slow set ``gs``.

When the errors carry the reload flag, the slow set is written with the fast
set's updated word ``W'`` (fast), and the slow estimate of that pass uses the
same ``c'``. The slow update of that pass is dropped.

The same pass sums the window power of the partition's own 16 taps from the
``r(n+1-k)`` halves, so ``P(n+1)`` is exact on every pass and recovers by
itself from any disturbance.

Mix adaptation and residual powers
----------------------------------

After sample ``n`` of an enabled band the combiner updates the band's residual
powers and mix parameter::

    Ef  = re(ef)**2 + im(ef)**2          Es = re(es)**2 + im(es)**2
    Pf' = Pf - (Pf >> 5) + (Ef >> 5)     Ps' = Ps - (Ps >> 5) + (Es >> 5)
    lam' = min(255, lam + mix_step)   if Pf' < Ps'
           max(0, lam - mix_step)     if Pf' > Ps'
           lam                        otherwise

``mix_step`` is an 8-bit configuration value. All these values reset to 0
except ``lam``, which resets to 128.

Reload detector
---------------

A sudden change of the coupling leaves the slow filter far behind the fast
one. The detector watches the residual powers as they stood before sample
``n``, with the 3-bit ``reload_shift`` and 8-bit ``reload_count`` from the
configuration image::

    C      = (Ps >> reload_shift) > Pf
    run'   = run + 1 (saturating at 255) if C, else 0
    reload = C and reload_count != 0 and run' >= reload_count

A reload sends the reload flag with the errors of sample ``n``, sets ``run``
to 0, sets ``Ps'`` to ``Pf'`` and counts in the band's 8-bit wrapping
``reloads`` status counter. On a sample that reloads, ``lam`` keeps its
value. A ``reload_count`` of 0 disables the detector.

Pipeline
========

The table gives the life of one accepted, enabled sample. Cycle 0 is the cycle
in which ``don_valid`` is high at the west port, and a register "in cycle k"
holds its value during cycle k. A sample that is accepted in cycle 1 never
shares a stage with the next accepted sample, which is at least 16 cycles
behind it.

=====  ====================  ================================================
cycle  where                 what
=====  ====================  ================================================
1      top, west strip       input register, acceptance, image applied
2      top, channel 1-2      sample register
3      u_comb                sample register, estimates read
4      u_comb                ef, es, mix products
5      u_comb                mixed estimate, ef*Q and es*Q first stage
6      u_comb                output register drives ``out_``; ``dly_``;
                             products complete
7      u_comb                scaled errors ``err_out_``; ``dly_`` in channel
8      top                   error channel register; delay-line write
9      every tap partition   error input register (errors arrive)
9      top                   delay-line read
11     top                   ``ref_`` word to u_tap0
12     u_tap0                reference word written into the history
31-46  every tap partition   pass reads, one tap a cycle, oldest tap first
56     u_tap0                ``chain_out_`` (partial sums leave)
57-62  u_tap1 to u_tap3      chain hops, two cycles each
63     u_comb                chain input register
65     u_comb                yf, ys stored for the next sample
66     u_comb                Q, L stored for the next sample
=====  ====================  ================================================

The donor latency is 6 cycles from the west port to the east port, against a
budget of 8. The mix is computed on the donor path after the sample arrives,
which keeps it out of the loop below.

Pass
----

A tap partition keeps arriving errors in a two-entry queue. A pass starts a
fixed 22 cycles (the pass offset) after its errors are in the error input
register, so the first read of the pass is in cycle 31. At the start of the
pass the errors move from the queue to a pass register, where they stay for the
16 cycles of the pass. With samples 16 cycles apart, the queue holds the next
two samples' errors while a pass runs.

A pass reads local tap ``j`` in cycle ``31 + (15 - j)``, so local tap 15 (the
oldest, global tap ``16p + 15`` in partition ``p``) comes first. For a tap read
in cycle ``a``:

=========  ======================================================
cycle      stage
=========  ======================================================
a          address on the three regfiles (both coefficients, history)
a+1        regfile access (218 ps from the clock to read data)
a+2        read data registered
a+3, a+4   ``g * conj(r(n-k))`` products, then ``dW``
a+5        ``W'`` registered and written back on the same edge
a+6        ``c'`` (rounded and saturated)
a+7, a+8   ``c' * r(n+1-k)`` products, then their sums
a+9        accumulator holds tap ``j``
=========  ======================================================

The last tap of a pass (read in cycle 46) is in the accumulator in cycle 55.
The coefficient word of a tap is written back 5 cycles after it is read, and no
other pass touches that word before the band's next sample (64 cycles later),
so a read never meets a pending write of the same word.

Chain
-----

Each partition copies its finished partial sums and window power into a result
register, so the accumulator can take the next pass at once. ``u_tap0`` has
``cfg_westmost`` tied high and sends its result east in cycle 56. Every other
partition adds the word that arrives from the west to its own result and sends
the sum east one cycle after the word arrived. With one register at each side
of each channel the chain output of ``u_tap p`` is in cycle ``56 + 2p`` and
the combiner registers the total in cycle 63. The chain word carries the band,
both filters' partial sums and the window power.

History
-------

The reference history of a band in one partition is a circular buffer of 32
words at ``{band, pointer}`` in the 128x64 regfile. A word holds two adjacent
reference samples ``{r(m), r(m-1)}``, each as {I, Q} at 14 bits, in bits
55:28 and 27:0. Bits 63:56 are written as zero. In the pass of sample ``n``,
local tap ``j`` of partition ``p`` (global tap ``k = 16p + j``) reads the word
``{r(n+1-k), r(n-k)}``. Its upper half feeds the filter and the window power,
and its lower half feeds the update.

Each band has a 5-bit pointer ``h`` per partition, which resets to 0. Two rules
keep the buffer right:

* A pass of the band first increments ``h`` and then reads local tap ``j`` at
  ``h - j`` (modulo 32).
* A word that arrives for the band on ``ref_in_`` is written at ``h + 1``.

In the pass of sample ``n`` partition ``p`` reads its oldest word
``{r(n-16p-14), r(n-16p-15)}`` first and hands it east on ``ref_out_`` three
cycles later. In the next partition it is exactly the newest word of that band's
next pass, and it arrives during the current pass at a slot that the current
pass does not read. ``u_tap0`` receives ``{r(n+1), r(n)}`` from the top in cycle
12, before its pass starts. The word that ``u_tap3`` hands east is not used.

Delay line
----------

The delay line is one 256x32 single-port SRAM at the top, 64 words a band at
``{band, pointer}``, each word holding {I, Q} of one output sample at 14 bits
(bits 27:14 and 13:0, with 31:28 written as zero). Each band has a 6-bit write
pointer ``w`` and a register ``last`` holding the previous reference sample;
both reset to 0.

For an accepted, enabled sample ``n`` of band ``b`` with bulk delay ``D``
(1 to 64):

1. In cycle 8 the output ``y(n)`` arrives back from the combiner on ``dly_`` and
   is written at ``{b, w}``.
2. In cycle 9 the word at ``{b, w - D + 1}`` is read. This is ``r(n+1)``. With
   ``D = 1`` it is the word just written, and with ``D = 64`` it is the oldest
   word, which the write of step 1 did not touch.
3. The top sends ``{r(n+1), last}`` to ``u_tap0`` and sets ``last`` to
   ``r(n+1)`` and ``w`` to ``w + 1``.

Keeping ``last`` in a register means that no reference sample is read twice and
that a bulk delay of 64 never needs a word that has just been overwritten. If
``D`` changes, the reference simply continues from the new read position.

The SRAM's clock is gated to the write and read cycles, so it runs 2 cycles in
16 at full rate.

Loop
====

A band's partial sums leave ``u_tap0`` in cycle 56 of its sample ``n``. The
errors of its next sample ``n+1``, which arrives ``S`` cycles after sample
``n``, are in every tap partition in cycle ``S + 9``. The loop is therefore
``S + 9 - 56 = S - 47`` cycles, which must not exceed 22.

The same sample must find its estimate stored. Its sample register in the
combiner (cycle ``S + 3``) reads ``yf`` and ``ys``, which are stored from cycle
65, and its error multiply (cycle ``S + 4``) reads ``Q`` and ``L``, stored from
cycle 66.

The pass offset ``o`` moves both figures. The first read is in cycle
``9 + o``, so the partial sums leave in ``34 + o``, the estimate is stored from
``43 + o`` and the normalization from ``44 + o``. At LTE spacings of 64 to 68
cycles:

=============================  =================  ===============
constraint                     bound on ``o``     with o = 22
=============================  =================  ===============
loop at S = 68 is at most 22   o >= 21            21, 1 cycle spare
yf, ys stored by S + 3 at 64   o <= 23            2 cycles spare
Q, L stored by S + 4 at 64     o <= 23            2 cycles spare
=============================  =================  ===============

The window for the pass offset is three cycles wide (21 to 23). It comes
from moving the mix onto the donor path (the errors do not depend on it),
folding the step into the reciprocal's exponent, and computing the
reciprocal in two cycles straight from the chain register. No register may be
added to the chain, to the error path (cycles 3 to 9) or to the reciprocal
without moving the pass offset and checking this table again.

At spacings above 68 cycles the loop grows with the spacing, because it
includes the wait for the band's next sample. The requirement is for the LTE
rate.

Clock gates
===========

Every clock gate is an ICG cell behind the wrapper ``fbc_clock_gate``, whose
test enable is ``scan_en``. Every gate is forced open while its domain is in
reset, so synchronous resets reach every flop, and the minimum reset lengths
below count those cycles.

==================  ===========  ==============================================
gate                level        open while
==================  ===========  ==============================================
pass datapath       fbc_tap      a pass is queued or running, until its chain
                                 word has left the partition (datapath, both
                                 coefficient regfiles, history reads)
history write       fbc_tap      the cycle of a ``ref_in_`` write
band state (x4)     fbc_comb     a sample or chain word of the band is in the
                                 combiner's pipeline
delay-line SRAM     fbc_top      the write and read cycles of a sample
==================  ===========  ==============================================

The gates are enabled from valid bits on the free-running clock, so a gate
never closes while a word of its band is in flight.

Clocks, resets and modes
========================

==========  ==========  ==========================================  =======================
clock       port        period                                      use
==========  ==========  ==========================================  =======================
core_clk    core_clk    1.0 ns in func, 10 ns in shift              everything but the ring
ring_clk    ring_clk    10 ns within 1%, at any phase to core_clk,  ring node, its crossings
                        in both modes
==========  ==========  ==========================================  =======================

The two clocks are asynchronous. Setup is judged at SS with 30 ps of uncertainty
and hold at SS and FF with 8 ps, with 5% OCV early and late. Modes are ``func``
and ``shift``, each with its own SDC.

Resets
------

Each domain has its own active-low reset pin, ``core_rst_n`` and
``ring_rst_n``. ASAP7 scan flops have no asynchronous reset, so every flop has
a synchronous reset from a two-stage synchronizer in its own domain, and each
partition registers the synchronized core reset at its boundary. In scan mode
(``scan_mode`` high) each synchronizer is bypassed so that the reset pins
control the flops directly.

Each domain also sees the other's synchronized reset through a two-stage
synchronizer on its own clock: the ring node sees the core's, and the core's
side of the status handshake sees the ring's. While one side sees the other in
reset it holds its request low, so no transfer begun before a reset of one
domain completes after that reset has ended.

**Core reset alone.** Every core_clk flop returns to its reset value, the delay
line and all regfiles are swept to zero (one word a cycle, 256 cycles for the
delay line), every clock gate is open, and donor samples are ignored. The ring
node sees the core reset through a synchronizer. It then drops its image
request, holds the status registers at the core's reset values and answers
no frame for a core register while it lasts. When it ends the node sends its
whole image again, so the values written before the reset are applied again at
the first slot after the image arrives. Until then the core uses the reset
values of the image.

**Ring reset alone.** The ring node's image and every ring_clk flop return to
their reset values. The node drives no frame and takes none. The core keeps its
applied image while the ring reset lasts, and it takes no status snapshot
while it sees the ring in reset, so the status registers read 0 until a
snapshot taken after the reset arrives. When the reset ends the node sends the
default image, which the core applies at the next slot, so both sides end at
the defaults. The image is sent from a holding register that the ring reset
does not clear and that is only loaded while the handshake is idle, so a ring
reset in the middle of a transfer leaves the core with either the old image or,
later, the default one, never a mixture.

**Both together.** Both sides return to the defaults.

=============  ================================================  ================
reset          minimum low time                                  what sets it
=============  ================================================  ================
core_rst_n     300 core_clk cycles                               the 256-word
                                                                 delay-line sweep,
                                                                 synchronizers and
                                                                 partition inputs
ring_rst_n     8 ring_clk cycles                                 the image
                                                                 handshake's return
                                                                 to idle
=============  ================================================  ================

The two synchronizer stages delay both edges of a reset by two cycles, so a
donor sample is accepted from the second core_clk cycle after the first one in
which ``core_rst_n`` is sampled high, and likewise for ring frames. The exact
cycles and both handshakes are given in *Siargao-FBC interface*.

Modes
-----

In ``shift`` mode ``scan_en`` and ``scan_mode`` are high and core_clk runs at
100 MHz. Every flop of both domains is on a scan chain, core_clk and ring_clk
flops on separate chains, and every clock gate is held open by ``scan_en``.
Scan insertion is done in the flow, so the RTL declares the scan ports and ties
the scan outputs low.

Clock plan
==========

=======================================  ========================================
figure                                   target
=======================================  ========================================
insertion delay, every flop and SRAM     at most 595 ps at SS
skew across both levels                  at most 100 ps at SS and FF, arrivals
                                         without derates, port registers included
arrival at a tap partition's clock pin   200 ps, the four within 10 ps
arrival at the combiner's clock pin      300 ps, within 10 ps
tap partition tree, pin to sinks         250 ps, its three SRAMs on the
                                         register tree
combiner tree, pin to sinks              150 ps
top's own flops and the delay-line SRAM  450 ps, within 20 ps of the partitions'
                                         sinks
=======================================  ========================================

The combiner's tree is 100 ps shorter than a tap partition's, so its clock pin
is planned 100 ps later, which puts every partition's sinks at 450 ps. The
core_clk pin is at the middle of the south edge. The top drives a balanced
trunk to the five partition clock pins and padded branches to its own flops,
so the west strip, the channel registers and the delay line are clocked with
the partitions' sinks. The routed trees moved these times (tap 274 ps from
pin to sinks, combiner 170 ps, every sink at 476 ps), and the integration
notes give the budgets that follow from them.

The 100 ps of skew sets a window of sink arrivals 100 ps wide at each
corner, which the integration notes share between the top's arrival at each
partition's clock pin and the partition's own tree. Under 5% OCV the
non-common part of a hop's two clock paths (about 400 ps) costs about 40 ps of
hold, so each bare hop between partitions is padded for that. Clock wiring is on M5 with strong
buffers to keep the trees short.

Floorplan
=========

The die is a wide rectangle near 5:1. From west to east it holds a strip for
the top's logic and the delay line, ``u_tap0`` to ``u_tap3`` and ``u_comb``,
with plain channels of 10 um between them and a few microns at the north and
south edges. M6 is the only horizontal layer above the partitions (which route
on M1 to M5), so the donor, error and delay-line buses cross the die on M6,
with their registers and repeaters in the channels.

Sizes
-----

A tap partition holds three regfiles of 8.36 x 28.0, 8.36 x 28.0 and
8.36 x 33.6 um (749 um2 together). The first estimate was 25,000 cells at
about 0.11 um2 a cell, which at 52% utilization gives about 84 x 80 um, with a
combiner of about 45 x 80 um and a die of about 450 x 90 um.

The first syntheses came out larger. The tap partition gave 46,652 cells at
``COEF_W`` = 14, and since every accepted width is above the estimate the design
takes the narrowest, 12. Every partition has one core height for every partition, 110.16 um
(102 rows of 1.08 um), so that the partitions line up and the buses cross the
channels as straight wires.

Even at the narrowest width the estimates were far off, so the planned sizes
are corrected here. The synthesis of the release commit (329573b, COEF_W 12,
before scan insertion; the record *Cells and area by unit* gives every unit, generated by
scripts/unit_table.py) and the routed layouts of the release build
(sign-off's ``placed_cells``: scan flops, clock trees, repair and hold
buffers, tap and end cap cells) give:

============  ==============  ==================  =================  =====================
level         first estimate  synthesis, cells    routed, cells      corrected plan
============  ==============  ==================  =================  =====================
fbc_tap       25,000          45,914 (5,565 um2)  56,747             46,000 synthesized,
                                                                     57,000 routed
fbc_comb      19,000          32,191 (3,825 um2)  33,484             32,000 and 34,000
fbc_top own   10,000          4,713 (603 um2)     7,192              5,000 and 7,500
whole block   129,000         220,560             267,664            221,000 and 269,500
============  ==============  ==================  =================  =====================

The tap's cells go to its arithmetic at full precision. The two coefficient
updates take 48% (10,976 and 10,896 cells): each forms the 24 x 14-bit
complex product of the scaled error and the conjugate reference as split
halves, so that it fits the cycle at SS, adds it to the 32-bit stored word
with saturation and rounds the result, with 530 flops of pipeline each. The
two multiply-accumulates of the partial sums take 28% (6,421 each), the
window power 8%, the result and chain register 7%, the pass sequencer with
its regfile registers 7% and the error queue 3%. The combiner's go to the
four scalers of the errors (31%, 2,522 each, a two-cycle product each), the
residual powers, mix adaptation and reload detector (27%), the donor path
with both errors and the corrected sample (20%), its band state, stored
estimates and registers (18%) and the reciprocal (5%). The top came out
under its estimate: its ring node, image, status, input and channel
registers and delay-line control take 4,713 cells. The first estimate
counted about 0.11 um2 a cell, near the synthesis's 0.12 um2, so the
difference is in the number of cells, not in their size.

The outlines were fixed at RTL freeze from the scan netlists, in which every
flop is already the wider scan flop. The tap partition then held 5,791 um2 of
cells (45,917 cells before scan, 3,100 flops) and the combiner 3,995 um2
(2,328 flops):

============  ================  ===========  ============================
level         core              utilization  from
============  ================  ===========  ============================
fbc_tap       114.21 x 110.16   52%          (5,791 + 749) / 0.52
fbc_comb      62.532 x 110.16   58%          3,995 / 0.58
die           604.314 x 123.12  (4.91:1)     west strip, five partitions,
                                             four 10 um channels
============  ================  ===========  ============================

The die is 74,403 um2. The west strip is sized at 50% for the delay line
(8.36 x 42.0 um) and the top's logic, and comes out 16.96 um wide. Clock
trees, repair and hold buffers add about 8 points of utilization to the tap
partition and 2.5 to the combiner (run table).

Inside a tap partition
----------------------

.. image:: images/fbc_tap_place.png
   :width: 50%

The picture is the placed tap partition of run tap-3 (history regfile at the
top left, coefficient regfiles on the right), drawn by scripts/layout_png.py.

The reference history regfile sits at the west edge, mirrored so that its pins
face east, and both coefficient regfiles are stacked at the east edge with
their pins facing west. The datapath lies between them. Chain and ``ref_``
inputs are on the west edge and chain and ``ref_`` outputs on the east edge at
the same heights, so each channel hop is a straight wire. Error inputs are on
the east edge, and clock, reset and scan on the south edge.

Repeaters
---------

A top net that passes over a partition runs on M6, the only horizontal layer
left above it, and can be buffered only in a gap: the west strip, a channel or
the east strip. The top's flow gives each such net a repeater in every gap
from which it still has a partition to cross, at the middle of the gap and the
mean height of the pins that it drives (flow/scripts/repeaters.tcl, ahead of
the first repair_design). Sinks in a gap, or on a partition edge that faces
it, hang on that gap's repeater, so the longest hop is one tap partition and
its channel, 124.2 um from gap centre to gap centre.

M6 has 11.9 ohm and 0.176 fF per um in the platform's layer table, so that hop
is 1.48 kohm and 21.9 fF. With the next repeater's input and up to two
partition pins, a repeater drives about 26 fF. The repeater is BUFx6f_ASAP7_75t_L,
which at SS and 40 ps of input slew drives that in about 45 ps with 55 ps of
output slew. The wire adds about 21 ps (half its own RC, plus its resistance
into the far pins), so a hop takes about 66 ps and its far end sees about
72 ps of slew. That is under the 120 ps that a partition's timing view
accepts at an input, and well under the 320 ps limit. A BUFx4 would take
about 68 ps on the same hop with 80 ps of slew. The error bus from channel 4
to u_tap0 then takes three hops and about 200 ps, where run top-4's
placement buffers and 400 um of M4 and M6 took 721 ps.

In run top-6 the script placed 447 repeaters on 207 nets, and 445 of them
were left after the first repair. The floorplan check finds every one in a
gap and no net across more than one partition.

The router does not keep every hop on M6. Over a partition M6 is the only
horizontal layer, and the grid's M6 pads at every M8 strap leave
global-routing cells with no M6 track, so on the clock-tree database of run
top-6 112 of 595 long two-pin nets were routed up to 2.7 times their
length, many along the south margin on M2 to M4 (closure record, Run
top-7). The ECO buffers any two-pin net that its extraction still reads
over 80% of its slew limit at the point of its route farthest from both
pins: 14 nets in run top-7, 13 of them hops between repeaters, whose
buffers lie in the south margin beside u_tap2 and u_tap3 and not in a gap.

===========================================  ==========  =====================
bus, by the pins that the repeaters drive    repeaters   gaps
===========================================  ==========  =====================
error words into the four taps               300         channels 1 to 3
delay-line and status words, top logic       114         channels 1 to 4
donor sample words into u_comb               19          channels 3 and 4
core reset, scan enable, scan mode           12          channels 1 to 4
===========================================  ==========  =====================

Bus plan of fbc_top_r14
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lays the top out again (level ``fbc_top_r14``) on a grid whose M6
pads each fill one global-routing row (Power), and plans the buses against
the free rows. The repeater script of this level
(flow/scripts/repeaters_r14.tcl) chains the same nets as before, one net a
bit, and puts each net on a bus by its pins. Each bus gets a band of rows,
and each net one row of its band, taken in the order of its sinks' mean
height so that the jogs in a gap do not cross. Every repeater of the net sits
at the middle of that row in its gap, and the router brings the net down to
the pins that it drives on M7 in the gap. The rows are the router's, 0.57 um
from the die's south edge, less rows 2 and 7 of every ten, which the pads
fill, and rows 11 and 204, which hold the partitions' strap ends.

==================  =====  =============  ===========  ==================
bus                 nets   band (um)      free rows    nets a row, most
==================  =====  =============  ===========  ==================
reset and scan      4      7.5 to 13.0    8            1
error words         100    22.0 to 41.0   27           4
donor words         27     41.5 to 47.0   8            4
delay-line words    17     50.0 to 64.0   20           1
configuration and   47     70.0 to 112.0  59           1
status
==================  =====  =============  ===========  ==================

The bands are those of attempt 7, the layout that release 1.4 signs off
(flow/fbc_top_r14/config.mk, FBC_BUS_BANDS), and the counts those of its
plan (3_bus_bands.rpt of that layout). The error band lies over the taps'
``err_in`` pins (30.5 to 40.0 um), so the last jog of each error hop is
short. The delay-line words are the nets that the script finds from
``u_comb``'s ``dly_*`` pins or the ``u_delay_line`` logic; synthesis and
placement put the first gates of most of those words beside ``u_comb`` in
channel 4, so only 17 of them cross a partition as chained nets. The return
channel's words run from channel 4 to channel 3 without a repeater, since
they cross one partition, and the plan gives them no row.

The fit was judged on the router's own capacity, which is smaller than the
rows suggest. A free row holds 8.9 M6 tracks, and over a gap the router's
congestion reports give it 7 after the 15% adjustment, but over a partition
they give 3 (every overflow of the attempts reads ``capacity:3`` over a
partition). So a band should carry at most three nets a row, and less where the
unplanned crossings of one partition share its rows. Attempts 2 to 4 held
three a row and attempt 7 four a row in the error and donor bands; the
closure record gives the overflow and detours of each. The attempts and their
figures are in *Siargao-FBC closure record*, section fbc_top_r14.

The plan is made on legal positions in the gaps. Placement blockages close
the north and south margins beside the partitions from the tap cells to the
end of the resize step, around the tap cells and a 2 um window at each
south pin, so the legalization ahead of the plan moves the cells that global
placement left there into the gaps (up to 150 um). The margins then open
again, since the clock trunks run along the south margin. Keeping them
closed through global route, and closing M2 to M4 there for the router,
cut the buffers off a gap but put the top's status and scan paths up to
250 ps late (attempts 4 to 6).

Power
-----

Partitions route on M1 to M5 with power pins on M5. The top routes signals on
M1 to M7 and power on M8 and M9, joined to the partitions' M5 straps. The
static drop limit of 3% a rail is shared as 1% inside a partition and 2% at the
top. SRAM power comes from the Liberty's 1.345 pJ for each edge of each clock
pin and the workload's activity.

The grid of ``fbc_top_r14`` (flow/scripts/pdn_top_r14.tcl) keeps the 0.8 um
M8 straps and the seven-row stacks, but at a 5.7 um pitch, ten of the global
router's 0.57 um rows, with 2.85 um (five rows) from each VSS strap to its
VDD strap. The first VSS strap's middle is 4.275 um from the die's south
edge, 0.285 um into row 7, so every strap's middle sits in the middle of a
row and its 0.534 um M6 pad lies inside that row with 18 nm to spare. The
kit's M8 spacing of 0.5 um is met with 2.05 um. Over each partition 39 of
198 rows then hold no M6 track, 35 lose one track at their edge to a pad's
spacing and 124 are wholly free. Release 1.0's 5.4 um grid closed 8 rows,
took part of 73 more and left 47 with half their tracks or fewer (make
m6-rows). About 78% of the M6 tracks are free on either grid; the new one
gathers the taken tracks into whole rows. A partition strap meets about 5%
fewer M8 straps at the wider pitch, so the own drop check is run again on
this grid.

Verification
============

The reference model implements this document at the
level of samples, ring frames and cycles, and writes the test cases in
``tests/cases``. The top-level testbench is written from this document and
checks every output sample and every ring byte against the model. Its runs
are listed in *Siargao-FBC verification plan*.
