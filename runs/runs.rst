=========
Run table
=========

Every flow run that decided something, in order. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, from the
flow's own report after placement with ideal clocks and estimated wires. Hold,
overflow and DRC are given once the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - tap-1
     - fbc_tap, COEF_W 14
     - detailed placement
     - -77.7
     - -6,120
     - not run
     - not run
     - not run
     - 52,559
     - 6,159
     - :doc:`placement`
   * - tap-2
     - fbc_tap, COEF_W 14
     - detailed placement
     - -5.7
     - -35.5
     - not run
     - not run
     - not run
     - 52,878
     - 6,198
     - :doc:`placement`
   * - tap-3
     - fbc_tap, COEF_W 12
     - detailed placement
     - -16.3
     - -114.3
     - not run
     - not run
     - not run
     - 50,918
     - 5,973
     - :doc:`placement`
   * - comb-1
     - fbc_comb
     - detailed placement
     - +51.0
     - 0
     - not run
     - not run
     - not run
     - 30,718
     - 3,717
     - :doc:`placement`
   * - comb-2
     - fbc_comb
     - detailed placement
     - +27.8
     - 0
     - not run
     - not run
     - not run
     - 31,075
     - 3,740
     - :doc:`placement`
   * - comb-route-1
     - fbc_comb
     - global route (failed)
     - not reported
     - not reported
     - not run
     - 4,708
     - not run
     - 30,945
     - 3,730
     - :doc:`comb_route_trial`
   * - tap-cts-1
     - fbc_tap
     - clock tree (stock)
     - -125.9
     - -18,372
     - +8.3 with 9,372 hold buffers
     - not run
     - not run
     - not reported
     - not reported
     - :doc:`tap_cts_trial`
   * - top-1
     - fbc_top on placed views
     - detailed placement
     - +107.2
     - 0
     - not run
     - not run
     - not run
     - 4,890
     - 629
     - :doc:`placement`
   * - comb-3
     - fbc_comb, scan
     - GDS and full sign-off (SIGNOFF PASS)
     - +17.9 (sign-off)
     - 0
     - +16.7 (FF), 1,806 hold buffers
     - 0
     - 0
     - 33,518
     - 4,140
     - :doc:`first_pass`
   * - tap-cts-2, tap-cts-3
     - fbc_tap, scan, split products
     - clock tree (stopped)
     - +0.013
     - not reported
     - -264 at the history regfile, then 4,767 hold buffers
     - not run
     - not run
     - not reported
     - not reported
     - :doc:`first_pass`
   * - tap-4
     - fbc_tap, scan, split products
     - GDS and full sign-off (SIGNOFF OPEN)
     - +15.0 (sign-off)
     - 0
     - +14.3 (FF), 3,741 hold buffers
     - 0
     - 0
     - 57,289
     - 6,756
     - :doc:`first_pass`
   * - top-2
     - fbc_top on the taps' clock-tree views
     - GDS and sign-off, DRC not finished at landing
     - -212 in shift, own paths (sign-off)
     - not reported
     - -9.8 (SS), -8.9 (FF)
     - 0
     - 0
     - 7,677 own
     - 32,121 flat
     - :doc:`first_pass`
   * - tap-5
     - fbc_tap, balanced macro clocks
     - GDS and full sign-off (SIGNOFF OPEN, mutants)
     - +4.4 (sign-off)
     - 0
     - +13.2 (FF), 3,710 hold buffers
     - 0 (M2 at 0.35)
     - 0
     - 56,747
     - 6,710
     - :doc:`second_pass`
   * - comb-4
     - fbc_comb, rebuilt
     - GDS and full sign-off (SIGNOFF PASS)
     - +23.8 (sign-off)
     - 0
     - +12.3 (FF), 1,830 hold buffers
     - 0
     - 0
     - 33,484
     - 4,129
     - :doc:`second_pass`
   * - top-trial-1
     - fbc_top on the partitions' tree-stage views
     - clock tree (trial of the top's tree)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - not reported
     - :doc:`second_pass`
   * - top-3
     - fbc_top on routed views, a region a channel
     - GDS and full sign-off (SIGNOFF OPEN)
     - +36.5 (sign-off)
     - 0
     - -15.1 (SS), -13.4 (FF)
     - 0
     - 642 M6.W.2 (sampled)
     - 6,537 own
     - 31,859 flat
     - :doc:`second_pass`
   * - top-4
     - fbc_top, a region a margin, then the ECO stage
     - GDS and full sign-off (SIGNOFF OPEN)
     - +48.5 (sign-off), -99.3 flat
     - 0
     - +3.4 (sign-off), -10.0 flat at FF
     - 0
     - 641 M6.W.2 (sampled)
     - 6,567 own
     - 31,877 flat
     - :doc:`second_pass`
   * - top-5
     - fbc_top with repeaters, seven-row stacks, views at 120 ps with OCV
     - GDS, ECO and full sign-off (SIGNOFF FAIL: electrical, record)
     - +109.3 (sign-off), +4.4 flat
     - 0
     - +4.4 (sign-off), +4.4 flat at FF
     - 0
     - 0 (sampled)
     - 424 repeaters
     - not reported
     - :doc:`closure`
   * - top-6
     - fbc_top, M8 at 5.4 um, views at 200 ps, ring leaves balanced
     - GDS, ECO and full sign-off (SIGNOFF OPEN: electrical, ir, levels)
     - +84.0 (sign-off), +4.4 flat
     - 0
     - +1.9 (sign-off), +1.1 flat at FF
     - 0
     - 0 (sampled)
     - 445 repeaters
     - not reported
     - :doc:`closure`
   * - top-7
     - fbc_top, run top-6's routed database through the ECO in two rounds (trunk trim, split of long nets)
     - ECO, views and full sign-off (SIGNOFF OPEN: ir, levels; the first run FAIL on a stale pending row); rebuilt the same from a clean checkout
     - +82.9 (sign-off), +4.4 flat
     - 0
     - +10.4 (sign-off), +7.4 flat at FF
     - 0
     - 0 (sampled)
     - 445 repeaters, 14 split buffers
     - not reported
     - :doc:`closure`
   * - release
     - every level, a clean checkout at commit 329573b (``make release``)
     - GDS, ECO, views and full sign-off with and without ``--release``. fbc_comb passes. fbc_tap is open on mutants and fails at a release. fbc_top is open on ir and levels and fails at a release.
     - +82.9 (top's sign-off), +4.4 flat
     - 0
     - +10.4 (top's sign-off), +7.4 flat at FF
     - 0
     - 0 (sampled)
     - 267,664 routed (whole block)
     - 6,710 tap, 4,129 comb, 1,051 top's own
     - :doc:`release`

   * - eco1
     - fbc_comb and fbc_top, ECO1 on the release databases (development build, scripts of commit abc7a83)
     - ECO, final report, GDS, views and full sign-off of fbc_comb_eco1 and fbc_top_eco1
     - +23.8 comb, +82.9 top (sign-off), +4.4 flat
     - 0
     - +12.3 comb, +9.6 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 2 routing, 1 deck (comb)
     - 33,511 comb, 7,196 top routed
     - 4,131 comb, 1,051 top's own
     - :doc:`eco1`
   * - clone b5cc279
     - every level, ``make signoff`` in a fresh clone, commit b5cc279 (ECO1's route in checked rounds)
     - release 1.0 rebuilt byte for byte, ECO1, views, sign-off of fbc_tap, fbc_comb_eco1, fbc_top_eco1 and every own check. fbc_comb_eco1 passes. fbc_tap is open on mutants. fbc_top_eco1 failed record (a missing power row) and its run, repeated after ed2ce64 added that row, is open on ir ('tool:') and levels
     - +23.8 comb, +82.9 top (sign-off), +4.4 flat
     - 0
     - +12.3 comb, +9.6 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - 33,511 comb, 7,196 top routed
     - 4,131 comb, 1,051 top's own
     - :doc:`eco1`
   * - release 1.1
     - every level, ``make signoff`` in a fresh clone, commit 7f9f58d, run unchanged from start to end (3 h 49 min)
     - release 1.0 rebuilt byte for byte, ECO1, views, sign-off of fbc_tap, fbc_comb_eco1, fbc_top_eco1 and every own check; every view the same as clone b5cc279's. fbc_comb_eco1 passes. fbc_tap is open on mutants. fbc_top_eco1 is open on ir ('tool:') and levels alone
     - +23.8 comb, +82.9 top (sign-off), +4.4 flat
     - 0
     - +12.3 comb, +9.6 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - 33,511 comb, 7,196 top routed
     - 4,131 comb, 1,051 top's own
     - :doc:`eco1`
   * - views r12
     - fbc_tap, fbc_comb after ECO1 and the flat top: release 1.2 timing views characterized at SS, FF and TT in func and shift (development build, commits 570da26 and earlier)
     - views, probe check, accuracy against flat timing, fbc_top_r12 timing and figures recorded
     - +82.9 top (sign-off on the new views), +4.4 flat
     - 0
     - +8.5 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - unchanged (no layout change)
     - unchanged
     - :doc:`views`
   * - release 1.2 candidate
     - every level, ``make signoff`` in a fresh clone, commit 570da26, run unchanged from start to end (3 h 5 min)
     - releases 1.0 and 1.1 rebuilt (netlists, DEFs, LEFs by SHA-256, GDS by geometry, as release 1.1's build), views characterized (byte for byte the development build's), sign-off of fbc_tap, fbc_comb_eco1 and fbc_top_r12, own checks. fbc_comb_eco1 passes, fbc_tap is open on mutants, fbc_top_r12 on ir ('tool:') and levels alone. The four-state check failed on a script fault (a design file named after the run), fixed at fa82f3c, so release 1.2 is not declared on this build
     - +82.9 top (sign-off), +4.4 flat
     - 0
     - +8.5 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - 33,511 comb, 7,196 top routed
     - 4,131 comb, 1,051 top's own
     - :doc:`views`
   * - release 1.2
     - every level, ``make signoff`` in a fresh clone, commit 317073d, run unchanged from start to end (3 h 43 min)
     - releases 1.0 and 1.1 rebuilt (netlists, DEFs, LEFs by SHA-256, GDS by geometry, hand-off views, as release 1.1's build), views characterized (byte for byte the candidate build's), sign-off of fbc_tap, fbc_comb_eco1 and fbc_top_r12, every own check passing. fbc_comb_eco1 passes, fbc_tap is open on mutants, fbc_top_r12 on ir ('tool:') and levels alone. Release 1.2 is declared on this build
     - +82.9 top (sign-off), +4.4 flat
     - 0
     - +8.5 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - 33,511 comb, 7,196 top routed
     - 4,131 comb, 1,051 top's own
     - :doc:`views`
   * - checks acdaaab
     - own checks of commit acdaaab (the accuracy check on the worst path through each pin, flat sessions with the partitions' coupling capacitors grounded) on a copy of the release 1.2 build's folder
     - every own check passes; flat timing and clock figures as the build's, boundary table 0.2 ps apart on two rows, accuracy PASS with 109 listed misses and every partition pin's view within -3.4..+3.7 ps of flat at SS
     - +82.9 top (sign-off, the build's run), +4.4 flat
     - 0
     - +8.5 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - unchanged (no layout change)
     - unchanged
     - :doc:`views`
   * - tap bench ebaca39
     - fbc_tap: the command's design, bench, coverage and mutant checks with the tap bench's every-cycle check and five directed runs (development checkout, commit ebaca39, 3 min), and gatesim (6 min)
     - mutants 25 of 30 (survivors 8, 9, 11, 15 and 31), control 18 of 20 (94 now caught); bench, coverage and gatesim pass
     - unchanged (no layout change)
     - 0
     - unchanged
     - 0
     - 0
     - unchanged
     - unchanged
     - *Siargao-FBC verification plan*, tap partition bench
   * - tap release cb70a76
     - fbc_tap, a full ``signoff run --release`` on the development build (commit cb70a76, 29 min)
     - SIGNOFF FAIL on mutants alone: 24 of 30, control 17 of 20 (the design's bench only); 28 checks pass
     - +4.4 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - unchanged
     - unchanged
     - *Siargao-FBC verification plan*, tap partition bench
   * - top view r13
     - the top's own views characterized with the partitions' SPEFs read grounded (development build, commit 968e37c, six sessions of 37 to 43 min)
     - probe checks pass; only clock-to-output arcs move (+1.6 to +1.85 ps on the taps' scan outputs at SS); release 1.2's sessions unchanged; the accuracy check's top sessions with it PASS (109 listed misses)
     - unchanged (no layout change)
     - 0
     - unchanged
     - 0
     - 0
     - unchanged
     - unchanged
     - :doc:`views`
   * - release 1.3
     - every level, ``make signoff`` in a fresh clone, commit 968e37c, run unchanged from start to end
     - releases 1.0 to 1.2 rebuilt (26 netlists, DEFs and LEFs by SHA-256 and 12 GDS by geometry as release 1.2's build, hand-off views of releases 1.0 to 1.2 the same but for GDS and SPEF dates), the top's release 1.3 views byte for byte the development build's, sign-off of fbc_tap, fbc_comb_eco1 and fbc_top_r12. fbc_comb_eco1 passes, fbc_tap is open on mutants (25 of 30, control 18 of 20), fbc_top_r12 on ir ('tool:') and levels alone
     - +82.9 top (sign-off), +4.4 flat
     - 0
     - +8.5 top (sign-off, FF), +7.4 flat at FF
     - 0
     - 0
     - 33,511 comb, 7,196 top routed
     - 4,131 comb, 1,051 top's own
     - :doc:`views`
   * - top-r14, attempts 1 to 6
     - fbc_top_r14, new grid and bus plan, development build
     - global route, each attempt from the floorplan or placement
     - +0.7 (1), -41.6 (4), -137.0 (5), -257.2 (6), after the global route's repair
     - not recorded
     - 34 to 468 hold buffers
     - 0 in every attempt
     - not run
     - not recorded
     - not recorded
     - :doc:`top_r14`
   * - top-r14, attempt 7
     - fbc_top_r14, attempt 1's margins and bands with the south-pin windows, development build, commit 9ad4b79
     - detailed route and three ECO rounds, the top's full run (SIGNOFF OPEN on ir and levels, 28 checks pass)
     - -70.3 at global route (scan_out[10]); -20.5 before the ECO; +19.7 after it (sign-off), +4.4 flat
     - -1,087 at global route; 0 after the ECO
     - +10.7 after the ECO (sign-off, FF), +9.3 flat at FF
     - 0
     - 0 (the command's deck on 159 of 793 windows)
     - 7,620 top placed
     - 1,114.8 top's own
     - :doc:`top_r14`
   * - release 1.4 build, first
     - every level, ``make signoff`` in a fresh clone, commit 231c297, run unchanged from start to end (3 h 58 min)
     - fbc_tap and fbc_comb_eco1 rebuilt (12 netlists, DEFs and LEFs by SHA-256, the combiner's ECO1 synthesis netlist but for src paths, and 6 GDS by geometry as release 1.3's partition stages built again at 968e37c), fbc_top_r14 from synthesis through its three ECO rounds (every figure the development build's at 9ad4b79), sign-off of fbc_tap, fbc_comb_eco1 and fbc_top_r14, the r14 views with the accuracy check (PASS, 107 listed misses), own checks with the long-net check: ``signoff: 22 passed, 4 failed``. fbc_comb_eco1 passes, fbc_tap is open on mutants (25 of 30, control 18 of 20), fbc_top_r14 on ir ('tool:') and levels alone; the long-net target is not met; the hand-off step failed on the partitions' hand-off SDCs, which the recipe did not write (fixed at b19dbef), so release 1.4 is not declared on this build
     - +19.7 top (sign-off), +4.4 flat
     - 0
     - +10.7 top (sign-off, FF), +9.3 flat at FF
     - 0
     - 0 (the command's deck)
     - 33,511 comb, 7,620 top routed
     - 4,131 comb, 1,114.8 top's own
     - :doc:`top_r14`
   * - release 1.4 build
     - every level, ``make signoff`` in a fresh clone, commit 30384f5, run unchanged from start to end (4 h 24 min); release 1.4 is declared on it
     - fbc_tap and fbc_comb_eco1 rebuilt (the same 12 netlists, DEFs and LEFs by SHA-256, the combiner's ECO1 synthesis netlist but for src paths, and 6 GDS by geometry as release 1.3's partition stages built again at 968e37c and as the first release 1.4 build), fbc_top_r14 from synthesis through its three ECO rounds (netlists, DEFs and LEF the same by SHA-256 as the first release 1.4 build's, every figure the development build's at 9ad4b79), sign-off of fbc_tap, fbc_comb_eco1 and fbc_top_r14, the r14 views with the accuracy check (PASS, 107 listed misses), own checks with the long-net check, the hand-off under build/views/release_1.4: ``signoff: 23 passed, 3 failed``. fbc_comb_eco1 passes, fbc_tap is open on mutants (25 of 30, control 18 of 20), fbc_top_r14 on ir ('tool:') and levels alone; the long-net target is not met
     - +19.7 top (sign-off), +4.4 flat
     - 0
     - +10.7 top (sign-off, FF), +9.3 flat at FF
     - 0
     - 0 (the command's deck)
     - 33,511 comb, 7,620 top routed
     - 4,131 comb, 1,114.8 top's own
     - :doc:`top_r14`
   * - release 1.5 build
     - every level, ``make signoff`` in the development checkout with an empty build folder, in two starts on the same folder: commit 90499cb from 18:36 UTC on the 30th (stopped in the top's second ECO round when its session ended), then commit cf5cc66 from 23:41 UTC on the 30th
     - fbc_tap and fbc_comb_eco1 signed off on the shift SDCs that leave ``scan_en`` free: fbc_comb_eco1 SIGNOFF PASS (29 checks), fbc_tap open on mutants (25 of 30, control 18 of 20), both record 18 of 18; fbc_top_r15 from synthesis through its four ECO rounds, its r15 views, sign-off (SIGNOFF OPEN on ir ('tool:') and levels alone, 28 checks pass, record 19 of 19) and own checks: long_nets, view_tables (the top's SS views) and view_accuracy (``scan_in[11]`` in shift) fail; release 1.5 not declared (no fresh-clone build)
     - +23.5 top (sign-off), +4.4 flat
     - 0
     - +10.2 top (sign-off, FF), +5.2 flat at FF
     - 0
     - 0 (the command's deck)
     - 7,773 top routed (with the partitions and SRAM, without fill and tap cells)
     - 4,131 comb, 1,134.7 top's own
     - :doc:`resets_r15`

The partitions' slack inside the top's run covers only the top's own paths,
since the partitions are read as timing views (from their placed databases
with ideal clocks up to top-2, from their routed databases from top-3). Those views, and every figure that rests on the
regfile and SRAM views (typical only), are estimates.
