=============
Release build
=============

Release 1.0 comes from one ``make release`` in a fresh clone of commit
329573b, with an empty build folder and the locked limits beside the
checkout, on this machine with the threads pinned as in flow/Makefile
(tap 8, combiner 4, top 8) and ``JOBS=7`` for the top's sign-off runs.

Timeline
========

==================================  ========  =========================================
stage                               time      note
==================================  ========  =========================================
fbc_comb to GDS and views           50 min    beside the tap
fbc_tap to GDS and views            76 min
fbc_top synthesis to route          31 min    after the partitions' views
fbc_top ECO rounds and views        52 min    beside the partitions' sign-off runs
partitions' sign-off runs           25 and    two runs a level (with and without
                                    43 min    ``--release``) at two jobs each
fbc_top's two sign-off runs         41 min    at seven jobs each, side by side
own checks                          15 min
==================================  ========  =========================================

The whole build took 3 hours 37 minutes. ``make release`` ends with an
error status, since four of its steps fail (below).

Comparison with the recorded runs
=================================

Every netlist, DEF, timing view, abstract and hand-off SDC came out byte
for byte those of runs tap-5, comb-4 and top-7 (``cmp`` against the build
folder of those runs). The flow's SPEF files differ only in their date line,
and the GDS files only in their date records. The synthesis statistics are those of the record *Cells and area by unit*.

Verdicts
========

The sign-off runs, each level with and without ``--release``::

    SIGNOFF PASS fbc_comb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_tap (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_top (not signed off): 28 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults

    --release:
    SIGNOFF PASS fbc_comb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fbc_tap (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fbc_top (not signed off): 28 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults

    signoff: 18 passed, 4 failed

The four failed steps are the tap's and the top's runs, with and without
``--release``. A release admits no open item and does not count the tap's
unit bench, so the tap's mutants fall from 25 to 24 of 30 and its control
mutants from 17 to 16 of 20 (bar 14). Mutant 26 (``westmost`` stuck at 0 in
``!westmost``, in u_chain's ``send_sum``) is caught only by the unit bench's
westmost run, and control mutant 106 (``rst_n`` stuck at 1 for
``err_valid``) only by its reset run. At the top it changes nothing,
since u_tap0's chain input is tied low. The top fails at a release on the
rows that stand open in the normal run: the drop row, where the command
draws each partition's current at the middle of its straps (2.6187% VDD at
u_tap3), and the levels check, which follows the tap.

Every record check passed, so every figure agrees with runs/signoff.csv
within the check's tolerances. Every
own check passed: flat timing in func and shift at SS and FF (the reports
equal run top-7's line for line), clock_figures, boundary_paths (the same
12 paths over 10 ps, explained in *Closure pass*), check_layout and
scan_shift at every level, check_top_ir (1.56% VDD and 1.15% VSS on the
top's grid) and its broken case, check_loop and the four-state simulation.
The lock check ran and passed at every level.

A first start at commit 08291fc was stopped after eight minutes, during the
partitions' synthesis, because four partition sign-off runs at three jobs
each beside the top's eight threads would have oversubscribed the machine.
Commit d595a76 set them to two jobs, and 329573b added the scan chains to
the views and the report generators. The build then started again from an
empty folder.
