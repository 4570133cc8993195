diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -50,7 +50,7 @@
 case                                   outcome
 =====================================  ===========================================
 accepted, band enabled                 ``out = sat14(don - ymix)`` 6 cycles later
-accepted, band disabled                ``out = don`` 6 cycles later
+accepted, band disabled                ``out = 0`` (muted) 6 cycles later
 less than 16 cycles after the last     discarded, ``slot_miss`` set
 accepted sample
 less than 64 cycles after the last     discarded, ``overrun[band]`` set
@@ -61,10 +61,20 @@
 The slot rule is checked first. A sample that breaks both rules sets only
 ``slot_miss``. Discarded samples do not move the spacing counters.
 
+A muted sample leaves in exactly the cycle in which an enabled sample would,
+6 cycles after its ``don_valid``, with ``out_valid`` high, its band on
+``out_band`` and both ``out_i`` and ``out_q`` at 0. Only enabled samples are
+written to the delay line, so a muted sample never becomes a reference
+sample. Muting is the behaviour from release 1.1, and release 1.0 passed a
+disabled band's sample unchanged (``out = don``). For example, with
+``band_enable`` at 0xB a band-2 sample taken in cycle 100 leaves in cycle
+106 as band 2 with I and Q at 0, and the band-3 sample of cycle 116 leaves
+corrected in cycle 122.
+
 While ``out_valid`` is low, ``out_i`` and ``out_q`` keep the last sample that
-left, or 0 after a core reset (from cycle X+4, below), so a receiver that
-samples them late still sees a whole sample. ``out_band`` is not defined
-while ``out_valid`` is low.
+left (0 after a muted one), or 0 after a core reset (from cycle X+4, below),
+so a receiver that samples them late still sees a whole sample. ``out_band``
+is not defined while ``out_valid`` is low.
 
 Reset timing
 ------------
@@ -77,6 +87,11 @@
 output register) until the first accepted sample leaves. ``core_rst_n`` must
 stay low for at least 300 core_clk cycles.
 
+After a core reset alone the node's image is captured 25 to 45 cycles after
+cycle R, depending on the phase of ring_clk, and it is applied with the first
+sample accepted after the capture. Until then every band is disabled (see
+*Applying the image*), so samples taken in that window leave muted.
+
 Likewise, with ring cycle Rr the first ring_clk cycle in which ``ring_rst_n``
 is sampled high, ring bytes presented in cycle Rr+2 or later are taken.
 With ring cycle Xr the first in which ``ring_rst_n`` is sampled low,
@@ -210,8 +225,14 @@
 ``delta``, which the combiner latches for the band with the sample and uses for
 the normalization of the band's next sample.
 
-A core reset sets the applied image to the reset values and empties the
-pending image.
+A core reset sets the applied image to the reset values, except that the
+applied band enables reset to 0 (every band disabled), and it empties the
+pending image. The applied band enables stay 0 until the first image from the
+node is applied. The node's own ``band_enable`` register keeps its reset value
+0xF, so after both resets every band is enabled once the default image
+arrives. This is the behaviour from release 1.1. In release 1.0 the applied
+band enables reset to 0xF, so after a core reset alone a band that had been
+written off was enabled until the node's image arrived.
 
 Status snapshot
 ---------------
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -69,13 +69,22 @@
 
 Each band has an enable bit in the configuration image. The bit is sampled
 with the donor sample when it is accepted and travels with it. A sample of a
-disabled band is accepted under the same rules and leaves uncorrected
-(``out`` equals ``don``) with the same latency, but it makes no delay-line
-access, sends no errors and starts no pass. Every piece of band state, history
-and coefficients included, keeps its value while the band is disabled. When
-the band is enabled again its history still holds the samples from before,
-so the first 64 estimates after re-enabling use a history with a gap. That is
-expected and the reference model does the same.
+disabled band is accepted under the same rules and leaves muted: it appears on
+the east port with the same latency as an enabled sample, with ``out_valid``
+high and its band on ``out_band``, but with both parts 0. It makes no
+delay-line access, sends no errors and starts no pass. Every piece of band
+state, history and coefficients included, keeps its value while the band is
+disabled. When the band is enabled again its history still holds the samples
+from before, so the first 64 estimates after re-enabling use a history with a
+gap. That is expected and the reference model does the same.
+
+Muting is the behaviour from release 1.1. Release 1.0 passed a disabled
+band's samples on unchanged. A band whose canceller is off has only the
+antennas' isolation around the repeater's loop, so passing its samples on can
+make the repeater oscillate. In the combiner only the output register's input
+changes (0 where it was the donor sample). The delay-line copy is loaded only
+for enabled bands, as before, so the reference path, the loop, the latencies,
+the ports and the register map are those of release 1.0.
 
 Signal processing
 =================
@@ -125,7 +134,7 @@
     ymix(n) = (lam * yf(n) + (256 - lam) * ys(n) + 128) >> 8
     out(n)  = sat14(x(n) - ymix(n))
 
-For a disabled band ``out(n) = x(n)``.
+For a disabled band ``out = 0`` in both parts (release 1.0 gave ``x``).
 
 Errors and normalization
 ------------------------
@@ -442,7 +451,15 @@
 no frame for a core register while it lasts. When it ends the node sends its
 whole image again, so the values written before the reset are applied again at
 the first slot after the image arrives. Until then the core uses the reset
-values of the image.
+values of the image, except that every band is disabled: the core's copy of
+the band enables resets to 0 and stays 0 until the first image from the node
+is applied. Samples accepted in that window leave muted and change no band
+state. The node's own ``band_enable`` register keeps its reset value 0xF.
+
+This is the behaviour from release 1.1. In release 1.0 the core's band enables
+reset to the image's 0xF, so until the node's image arrived the core ran on
+the default image, and a band that had been written off passed its first
+samples after the reset unmuted.
 
 **Ring reset alone.** The ring node's image and every ring_clk flop return to
 their reset values. The node drives no frame and takes none. The core keeps its
@@ -453,7 +470,9 @@
 reset in the middle of a transfer leaves the core with either the old image or,
 later, the default one, never a mixture.
 
-**Both together.** Both sides return to the defaults.
+**Both together.** Both sides return to the defaults. The core's band
+enables are 0 until the node's default image arrives, and from then on every
+band is enabled, as in release 1.0.
 
 =============  ================================================  ================
 reset          minimum low time                                  what sets it
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -109,7 +109,8 @@
                          the record count of the six files below, run flags,
                          the record count of ``scan_mode.hex``
 ``don.hex``       64     core cycle, band, I, Q of each donor sample presented
-``out.hex``       96     donor cycle, output cycle, band, I, Q of each output
+``out.hex``       96     donor cycle, output cycle, muted flag (bit 30),
+                         band, I, Q of each output
 ``ring_in.hex``   40     ring cycle and byte of each valid ring input byte
 ``ring_out.hex``  40     ring cycle and byte of each expected ring output byte
 ``core_rst.hex``  32     core cycles in which ``core_rst_n`` toggles
@@ -135,9 +136,14 @@
 
 An output sample must appear in exactly the cycle that the model gives, with
 its band, I and Q, and ``out_valid`` must be low in every other cycle from
-cycle 4 on. In those idle cycles ``out_i`` and ``out_q`` must still carry the
-last sample that left, or 0 from cycle X + 4 of a core reset, where X is the
-first cycle in which the checker sees ``core_rst_n`` low. ``out_band`` is not
+cycle 4 on. Every sample must also leave exactly 6 cycles after its own donor
+cycle, muted samples included. That check takes the donor cycle from the
+record and the output cycle from the port, so a model that put a muted sample
+one or two cycles off would fail it as well. ``out.hex`` marks muted samples,
+and each run prints how many of its matched samples were muted. In the idle
+cycles ``out_i`` and ``out_q`` must still carry the last sample that left, or
+0 from cycle X + 4 of a core reset, where X is the first cycle in which the
+checker sees ``core_rst_n`` low. ``out_band`` is not
 judged while ``out_valid`` is low. The ring checker compares every ring
 cycle from 3 on in the same way.
 A run passes when nothing mismatched and every expected sample and byte was
@@ -169,7 +175,17 @@
 enable        Band 2 switched off and on 96 times by ring writes whose image
               lands in every one of the 48 core cycles before each of band
               2's samples, for both directions. Traffic has occasional
-              17-cycle gaps so both parities occur.
+              17-cycle gaps so both parities occur. From release 1.1 the
+              run goes on with every band switched off and on by images
+              that land 0 to 17 cycles before the edge that accepts one of
+              the band's samples, so across that slot's boundary and the
+              one ahead of it (a capture on the accepting edge still uses
+              the old image), in both directions, at the same rate (144
+              landings). It ends with bands 1 and 3, at bulk delays of 40
+              and 64, disabled for 300 samples each at the full slot rate
+              and then enabled again. Their first reference words after
+              that were written before they were disabled, so a delay line
+              that took the muted samples would show.
 extremes      Silence with the default ``delta`` and with ``delta`` = 0
               (``v`` = 0), a one-LSB reference at a bulk delay of 64 followed
               by full-scale donor samples against it, then full scale in every
@@ -213,6 +229,12 @@
               (``id`` answered, a read and a write of a core register not
               answered), then a core reset in each ring cycle of an image
               transfer (twelve positions) and every register read back.
+              From release 1.1 the run ends with a core reset alone for
+              each band with that band written off: its sample in R+2 and
+              the next band's in R+18, both muted, then traffic from R+50
+              with the written enables. No sample is presented from R+24
+              to R+43, where the image capture moves with the readings
+              above.
 resets_ring   A ring reset alone at the minimum of 8 ring cycles with frames
               in Rr+1 (first byte not taken) and Rr+2 (taken), then a ring
               reset starting in each of thirteen ring cycles around an image
@@ -238,7 +260,10 @@
 needed at a bulk delay of 64 after its slot was rewritten is in ``delays``.
 Image copies that disagree after one reset alone, and a ring reset landing
 while the core captures an image, are in ``resets_core``, ``resets_ring``
-and ``resets_both``.
+and ``resets_both``. A core reset alone that would run a written-off band on
+the default image until the node's image arrives is in ``resets_core``, and
+the cycle of every muted sample is held to 6 cycles after its donor sample
+in every run.
 
 Figures
 -------
@@ -282,6 +307,37 @@
 resets_both   pass    755       860
 ============  ======  ========  =====  =========================================
 
+Release 1.1
+-----------
+
+The release 1.1 copy keeps the same twelve runs, because the sign-off
+command takes at most twelve runs of a bench. ``enable`` and ``resets_core``
+grew as the run table says, and with the patched model ``enable``,
+``resets_core``, ``resets_ring`` and ``resets_both`` now expect muted
+samples. All twelve pass on the release 1.1 RTL
+(``signoff run signoff/fbc_top_eco1.toml --only lock,design,bench``), with
+2.5 seconds of simulation in all. The same testbench and cases on the release
+1.0 RTL fail in exactly the four runs that expect muted samples, and the
+eight others pass.
+
+============  =======  =======  =====  =======  ===========================  =======
+run           cycles   samples  muted  1.0 RTL  first mismatch on 1.0 RTL    1.1 RTL
+============  =======  =======  =====  =======  ===========================  =======
+enable        110,580  6660     1383   fail     band 2, donor cycle 1090     pass
+resets_core   39,140   1424     338    fail     band 3, donor cycle 948      pass
+resets_ring   28,000   1600     47     fail     band 1, donor cycle 916      pass
+resets_both   27,130   755      6      fail     band 1, donor cycle 4466     pass
+============  =======  =======  =====  =======  ===========================  =======
+
+In ``enable``, ``resets_core`` and ``resets_ring`` the first mismatch is a
+sample of a band written off, which the release 1.0 RTL passes unchanged. In
+``resets_both`` it is the sample in R+2 after both resets, which release 1.0
+runs on the default image while the release 1.1 core still has every band
+disabled.
+
+Coverage and mutants of release 1.1 are judged by the ECO's own sign-off
+configuration and are not in this table.
+
 Coverage
 --------
 
@@ -579,3 +635,6 @@
   node refuses writes during a core reset.
 * Runs long enough for the slow filter to converge and for the mix to
   settle on it.
+* Donor samples presented from R+24 to R+43 after a core reset alone. The
+  documents leave open whether they meet the node's image or the disabled
+  bands of the reset.
