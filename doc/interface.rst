=========================
Siargao-FBC interface
=========================

This page gives what is seen at the ports and in the ring registers, with the
cycle rules that a testbench needs. The arithmetic is in *Siargao-FBC design
plan*.

Top-level ports
===============

=================  =====  ======  ==========  =========================================
port               dir    width   clock       function
=================  =====  ======  ==========  =========================================
core_clk           in     1                   core clock, 1 GHz
ring_clk           in     1                   register ring clock, 100 MHz
core_rst_n         in     1       core_clk    core reset, active low, synchronized inside
ring_rst_n         in     1       ring_clk    ring reset, active low, synchronized inside
don_valid          in     1       core_clk    donor sample present
don_band           in     2       core_clk    band of the donor sample
don_i, don_q       in     14      core_clk    donor sample, signed
out_valid          out    1       core_clk    corrected sample present
out_band           out    2       core_clk    band of the corrected sample
out_i, out_q       out    14      core_clk    corrected sample, signed
ring_in_valid      in     1       ring_clk    ring byte present
ring_in_data       in     8       ring_clk    ring byte
ring_out_valid     out    1       ring_clk    ring byte present
ring_out_data      out    8       ring_clk    ring byte
scan_en            in     1                   scan shift enable, opens every clock gate
scan_mode          in     1                   scan mode, bypasses the reset synchronizers
scan_in            in     12                  scan chain inputs
scan_out           out    12                  scan chain outputs
=================  =====  ======  ==========  =========================================

In functional use ``scan_en`` and ``scan_mode`` are low. Scan chains 0 to 7
belong to the tap partitions (two each, ``u_tap0`` first), 8 and 9 to the
combiner, 10 to the top's core_clk flops and 11 to the top's ring_clk flops.
Until scan is inserted ``scan_out`` is held low.

Donor and output streams
------------------------

Both streams are valid-only, one sample per cycle at most, with no
back-pressure. A donor sample is taken in the cycle ``don_valid`` is high. An
accepted sample leaves on ``out_`` exactly 6 cycles later, with its band, and
samples leave in the order they came. A discarded sample (see *Sample
acceptance* in the design plan) gives no output.

=====================================  ===========================================
case                                   outcome
=====================================  ===========================================
accepted, band enabled                 ``out = sat14(don - ymix)`` 6 cycles later
accepted, band disabled                ``out = don`` 6 cycles later
less than 16 cycles after the last     discarded, ``slot_miss`` set
accepted sample
less than 64 cycles after the last     discarded, ``overrun[band]`` set
accepted sample of its band
core reset asserted                    ignored, no status change
=====================================  ===========================================

The slot rule is checked first. A sample that breaks both rules sets only
``slot_miss``. Discarded samples do not move the spacing counters.

While ``out_valid`` is low, ``out_i`` and ``out_q`` keep the last sample that
left, or 0 after a core reset (from cycle X+4, below), so a receiver that
samples them late still sees a whole sample. ``out_band`` is not defined
while ``out_valid`` is low.

Reset timing
------------

Let cycle R be the first core_clk cycle in which ``core_rst_n`` is sampled
high after a core reset. Donor samples presented in cycle R+2 or later are
taken, and those in cycles up to R+1 are ignored. With cycle X the first
core_clk cycle in which ``core_rst_n`` is sampled low, ``out_valid`` is low
from cycle X+4 (two synchronizer stages, the combiner's reset register and its
output register) until the first accepted sample leaves. ``core_rst_n`` must
stay low for at least 300 core_clk cycles.

Likewise, with ring cycle Rr the first ring_clk cycle in which ``ring_rst_n``
is sampled high, ring bytes presented in cycle Rr+2 or later are taken.
With ring cycle Xr the first in which ``ring_rst_n`` is sampled low,
``ring_out_valid`` is low from ring cycle Xr+3 until the first byte taken after
the reset leaves.
``ring_rst_n`` must stay low for at least 8 ring_clk cycles.

Register ring
=============

The ring is an 8-bit daisy chain on ring_clk. Every byte presented on
``ring_in_`` leaves on ``ring_out_`` exactly 2 ring_clk cycles later, with the
same valid, so the node is a fixed delay in the chain. The node changes only
the answer byte of a frame that it answers.

Frame format
------------

A frame is 4 bytes in consecutive ring cycles with ``ring_in_valid`` high. A
cycle with ``ring_in_valid`` low ends any frame in progress, and after the
fourth byte the next valid byte starts a new frame, so frames may follow each
other with no gap. The first byte taken after a ring reset starts a frame.

====  ==========  ==============================================
byte  name        content
====  ==========  ==============================================
0     node        node address, 0x21 for this node
1     command     bit 7 write, bits 6:0 register address
2     data        write data, or any value for a read
3     answer      sent as any value, replaced by the node
====  ==========  ==============================================

The node acts when byte 2 is taken, which is when it knows the whole request.
A write is done on that ring_clk edge. If the frame is answered, byte 3 leaves
with the register's value, which for a write is the value now held (unused
bits read as 0). A frame is answered when its node byte is 0x21, its register
exists, it does not write a read-only register, and it does not touch a core
register while the core is in reset (below). A frame that is not answered
leaves unchanged and has no effect. If the frame is cut short after byte 2 the
write still happens.

The node sees the core's synchronized reset through a two-stage synchronizer
on ring_clk. While that synchronizer shows the core in reset, every register
but ``id`` counts as a core register and its frames are not answered.

Registers
---------

======  ==============  =====  =======  ======  ===============================
addr    name            bits   reset    access  use
======  ==============  =====  =======  ======  ===============================
0x00    id              7:0    0xFB     R       identifies the node
0x01    band_enable     3:0    0xF      RW      bit b enables band b
0x02    step_fast       3:0    3        RW      u_fast, fast step 2**-u
0x03    step_slow       3:0    7        RW      u_slow, slow step 2**-u
0x04    delta_low       7:0    0x00     RW      delta bits 7:0
0x05    delta_high      7:0    0x01     RW      delta bits 15:8
0x06    mix_step        7:0    4        RW      mix parameter step
0x07    reload_shift    2:0    2        RW      reload detector ratio, 2**shift
0x08    reload_count    7:0    16       RW      samples over the ratio before a
                                                reload, 0 disables
0x10    bulk_delay_0    5:0    0        RW      band 0 bulk delay D - 1
0x11    bulk_delay_1    5:0    0        RW      band 1 bulk delay D - 1
0x12    bulk_delay_2    5:0    0        RW      band 2 bulk delay D - 1
0x13    bulk_delay_3    5:0    0        RW      band 3 bulk delay D - 1
0x20    mix_0           7:0    128      R       band 0 mix parameter lam
0x21    mix_1           7:0    128      R       band 1 lam
0x22    mix_2           7:0    128      R       band 2 lam
0x23    mix_3           7:0    128      R       band 3 lam
0x24    reloads_0       7:0    0        R       band 0 reloads, wrapping
0x25    reloads_1       7:0    0        R       band 1 reloads
0x26    reloads_2       7:0    0        R       band 2 reloads
0x27    reloads_3       7:0    0        R       band 3 reloads
0x28    flags           4:0    0        R       bit 4 ``slot_miss``, bits 3:0
                                                ``overrun``, sticky until a
                                                core reset
======  ==============  =====  =======  ======  ===============================

The status registers (0x20 to 0x28) read a snapshot of the core's status
(below). While the node sees the core in reset they hold the reset values in
the table, which are the core's own, and these stay until the first snapshot
after the core reset arrives. A ring reset clears them to 0. They read 0 until
the first snapshot taken after the ring reset arrives, at most 67 core_clk
cycles plus 5 ring_clk cycles after ring cycle Rr (*Reset timing*), counting a
synchronizer that resolves one edge late at each crossing. The node leaves its
reset one ring_clk cycle after Rr. The core's first load follows within 67
core_clk cycles (up to 4 to see the ring running and up to 63 more to the next
load), and the node copies it within 4 ring_clk edges.

Configuration image
===================

The RW registers 0x01 to 0x13 form the configuration image. The node's copy is
the only one that the ring can read. The core holds two more: a pending image,
taken from the node, and the applied image, which the datapath uses.

Transfer to the core
--------------------

The node sends its whole image after every taken write to an image register,
after its own reset ends and after the core's reset ends. The transfer is a
four-phase handshake with two-stage synchronizers on both sides.

Ring side, on each ring_clk edge:

1. While the core synchronizer (*Frame format*) shows the core in reset,
   ``req`` is held low and ``dirty`` set. The node's own reset does the same.
2. A taken write to an image register sets ``dirty``.
3. When ``dirty`` is set, the core synchronizer has shown the core running
   on this edge and the one before, ``req`` is low and the synchronized
   ``ack`` is low, the node copies its image into the holding register,
   raises ``req`` and clears ``dirty``. A write taken on the same edge is in
   the copy.
4. When ``req`` and the synchronized ``ack`` are both high, ``req`` falls.

Core side, on each core_clk edge:

1. When the synchronized ``req`` is high and ``ack`` is low, the core copies
   the holding register into the pending image, marks it valid and raises
   ``ack``.
2. When the synchronized ``req`` is low and ``ack`` is high, ``ack`` falls.

The holding register has no reset, and it changes only while ``req`` is low
and ``ack`` has been seen low, so the core copies a stable image. A ring reset
clears ``req`` and sets ``dirty`` but leaves the holding register alone. The
core synchronizer reads running while the ring is in reset, so after a ring
reset alone the image is sent on the edge of ring cycle Rr+2, and a core still
in reset is seen two edges later. A core reset clears ``ack``. Since the node
holds ``req`` low once it sees the core in reset, the core captures only an
image that the node sent after it saw the core running again.

Applying the image
------------------

The pending image is applied at a slot boundary, which is the cycle in which a
donor sample is accepted (cycle 1 of the sample). That sample, including its
enable bit, and every later sample use the new image, and the pending image is
then empty. A capture and an acceptance on the same edge apply the image that
was pending before that edge, and the captured one stays pending. Only the
newest captured image is kept, so two writes that both arrive before a slot
boundary apply together. While no sample is accepted the pending image waits.

Each field is used by a sample within 16 cycles of its acceptance, except
``delta``, which the combiner latches for the band with the sample and uses for
the normalization of the band's next sample.

A core reset sets the applied image to the reset values and empties the
pending image.

Status snapshot
---------------

Every 64 core_clk cycles, if its own handshake is idle, the core copies
``lam``, ``reloads``, ``slot_miss`` and ``overrun`` into a snapshot register
(which has no reset) and raises ``status_req``. The ring side copies the
snapshot into the status registers when its synchronized ``status_req`` is high
and its ``status_ack`` is low, and raises ``status_ack``. Both fall as in the
image handshake.

The core sees the ring's synchronized reset through a two-stage synchronizer
on core_clk. While it shows the ring in reset, the core holds ``status_req``
low and loads no snapshot, so the first snapshot that the node copies after a
ring reset was taken after it. While the node sees the core in reset, it holds
``status_ack`` low and the status registers at the core's reset values
(*Registers*).

A status read returns the status registers as they are on the ring_clk edge
that takes byte 2. Counting a synchronizer that resolves one edge late at each
crossing, one handshake takes up to 8 ring_clk plus 4 core_clk cycles, so a
load can find it busy and wait a whole period, and loads are then 128 cycles
apart. The node copies a snapshot within 4 ring_clk edges of its load. A core
reset can drop the request before the node has seen it, and the node then
keeps the older snapshot until it sees the reset, within 5 edges of the
dropped load. Apart from the zeros after a ring reset, a read returns values
that the core held at some time in the 128 core_clk cycles plus 5 ring_clk
cycles before the ring_clk edge that takes byte 2. Each byte is copied whole,
but two bytes read in separate frames can come from different snapshots.

Shared resources
================

=========================================  ===================================
where requests meet                        outcome
=========================================  ===================================
image capture and a slot boundary on the   the boundary applies the image that
same core_clk edge                         was pending before the edge
two image transfers before one boundary    the newer image is applied
ring write while a transfer is in flight   ``dirty`` sends the image again
                                           once the handshake is idle
status read and a snapshot on the same     the read sees the registers as they
ring_clk edge                              were before the edge
frame for a core register during a core    not answered, no write
reset
delay-line write and read                  never in one cycle (cycles 8 and 9
                                           of a sample)
regfile read and write of one word on      the read returns the old word; the
one edge                                   datapath never does this (a word is
                                           written 5 cycles after its read and
                                           not read again for 64 cycles)
two error words for one tap partition      queued, two entries, order kept
history write (``ref_in_``) and a pass of  the write goes to ``h + 1``, which
the same band                              the running pass does not read
=========================================  ===================================

Partition ports
===============

The partitions register every input and output at their boundary. Buses are
named by the hop they serve, and the same clock, reset and scan names as the
top are used.

fbc_tap
-------

=====================  ======  =====  ============================================
port                   dir     width  function
=====================  ======  =====  ============================================
core_clk               in      1      core clock
core_rst_n             in      1      synchronized core reset from the top
scan_en, scan_mode     in      1      scan controls
scan_in, scan_out      in/out  2      scan chains
cfg_westmost           in      1      tied high on u_tap0, low elsewhere
err_in_valid           in      1      scaled errors present
err_in_band            in      2      their band
err_in_reload          in      1      reload the slow set in this pass
err_in_fast_i/_q       in      24     gf
err_in_slow_i/_q       in      24     gs
chain_in_valid         in      1      partial sums from the west
chain_in_band          in      2      their band
chain_in_fast_i/_q     in      36     fast partial sums
chain_in_slow_i/_q     in      36     slow partial sums
chain_in_power         in      34     window power
chain_out_*            out            as ``chain_in_*``, towards the east
ref_in_valid           in      1      history word from the west
ref_in_band            in      2      its band
ref_in_word            in      56     ``{r(m), r(m-1)}``, each {I, Q}
ref_out_*              out            as ``ref_in_*``, towards the east
=====================  ======  =====  ============================================

Let cycle X be the first core_clk cycle in which the partition's
``core_rst_n`` is sampled low. The partition registers its reset, so
``chain_out_valid`` and ``ref_out_valid`` are low from cycle X+2 until the
first word after the reset leaves. The data outputs are defined in every
cycle:

=================================================  ===========================================
output                                             value while its valid is low
=================================================  ===========================================
``chain_out_band``, ``chain_out_fast_i/_q``,       the last word sent with ``chain_out_valid``,
``chain_out_slow_i/_q``, ``chain_out_power``       or 0 from cycle X+2 of a core reset
``ref_out_band``, ``ref_out_word``                 the last word sent with ``ref_out_valid``,
                                                   or 0 from cycle X+2 of a core reset
=================================================  ===========================================

``scan_out`` has no functional value. In the scan netlist it is the last flop
of a chain.

The partition clears its regfiles while the reset lasts, one word a cycle,
after a first cycle that loads the address counter. ``core_rst_n`` must
therefore stay low for at least 129 consecutive core_clk cycles, one more than
the 128 words of the history. A shorter reset can leave history words from
before it, and is outside this specification. The top holds the partitions in
reset for at least the 300 cycles of its own ``core_rst_n`` (*Reset timing*
above).

fbc_comb
--------

=====================  ======  =====  ============================================
port                   dir     width  function
=====================  ======  =====  ============================================
core_clk               in      1      core clock
core_rst_n             in      1      synchronized core reset from the top
scan_en, scan_mode     in      1      scan controls
scan_in, scan_out      in/out  2      scan chains
smp_valid              in      1      accepted donor sample
smp_band               in      2      its band
smp_enable             in      1      the band's enable, sampled at acceptance
smp_i, smp_q           in      14     donor sample
chain_in_*             in             as on fbc_tap, from u_tap3
cfg_step_fast          in      4      applied image fields
cfg_step_slow          in      4
cfg_delta              in      16
cfg_mix_step           in      8
cfg_reload_shift       in      3
cfg_reload_count       in      8
out_valid, out_band    out     1, 2   corrected sample, drives the east port
out_i, out_q           out     14
dly_valid              out     1      output of an enabled band, to the delay line
dly_band               out     2
dly_i, dly_q           out     14
err_out_*              out            as ``err_in_*`` on fbc_tap
sts_mix                out     32     lam of bands 3 to 0, 8 bits each
sts_reloads            out     32     reloads of bands 3 to 0
=====================  ======  =====  ============================================

The combiner's ``chain_in_`` register is in cycle 63 and its ``smp_`` register
in cycle 3 of a sample, its ``cfg_`` inputs are registered too, and the top
drives them from its applied image.
