=====================================
fbc_comb route trial after placement
=====================================

We took the combiner through the flow as it stood just before the flow's
first commit (before the keep-out fixes of the floorplan check) and on
through the stock clock tree and global routing, in a scratch work folder
with 4 threads, to see where routing stands before the clock and routing
scripts are written. This is run comb-route-1 of the run table. This run
has no clock-tree or routing settings of our own.

The clock tree built without trouble, with one branch for each band's gated
clock. Global routing stopped with congestion::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              183176         85221           46.52%             7 /  0 / 1075
    M3              240607        132230           54.96%             0 /  7 / 1389
    M4              182238         26921           14.77%             8 /  0 / 1566
    M5              177467         25139           14.17%             1 /  6 / 678
    Total           783488        269511           34.40%            16 / 13 / 4708
    [ERROR GRT-0116] Global routing finished with congestion.

Overall usage is only 34%, and M4 and M5 are at 15%, so the overflow sits in
hot spots, not in the average. The likely places are the port edges, where
about 430 signal pins of the chain, sample, error, delay-line and output
buses enter a 110 um edge on M4 and M5, and the band-state registers, whose
clock gates pull each band's flops together. The congestion map has not been
read yet, so this is not a diagnosis.

==============================  ============================
figure                          value
==============================  ============================
stage reached                   global route (failed)
cells after placement           30,945
global-route overflow           4,708
wire length (global)            215,559 um
global-route run time           7 min 51 s on 4 threads
==============================  ============================

Next: read the congestion map, spread the pins of the wide buses over more
of each edge and both layers, and set layer adjustments for M2 and M3 before
the placement that the route is judged on.
