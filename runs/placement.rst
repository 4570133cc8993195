=======================================
Placement of the partitions and the top
=======================================

The first placement of the tap partition (run tap-1, ``COEF_W`` = 14) missed
the target of -50 ps by a wide margin::

    setup WNS   -77.7 ps (slow)
    setup TNS   -6120 ps (slow)

Two causes were in the flow, not in the RTL. The flow repaired setup only
after the clock tree, so the placement report showed the synthesis netlist
with its estimated wires, and the pin placer silently moved our pins off the
edges that the floorplan script had chosen. With a setup repair after global
placement and the pins fixed, run tap-2 came to -5.7 ps. The same run showed
28.7% SLVT cells, because ABC picks among the three threshold flavours almost
at random. That was close to the 32% limit, and the combiner's first run was
over it at 34.5%. Every cell now starts at LVT and only the repair moves
critical cells to SLVT, which brought both partitions down to 6.5% and 0%.

Run tap-3 has the applied coefficient width of 12 (see the design plan,
section Sizes), the supplies of the port buffers connected (the CI gate found
582 buffers added after the grid with no supply) and hard keep-outs around the
regfiles. It closes at -16.3 ps. The worst paths end in the product registers
of the coefficient update (``rtl/tap/fbc_tap_update.sv``, the 24 x 14
products of ``g`` and ``conj(r)``): about 970 ps of arrival against 953 ps
required, of which about 120 ps is fanout buffering of the history word and
20 to 27 ps the synchronous-reset gate in front of each flop. Dropping the
reset from the product registers and giving each update unit its own copy of
the history word are the next RTL steps if the clock tree takes the margin.

============  ========  =========  ========  ========  =======
run           WNS (ps)  TNS (ps)   cells     util      SLVT
============  ========  =========  ========  ========  =======
tap-1         -77.7     -6,120     52,559    55.8%     28.0%
tap-2         -5.7      -35.5      52,878    56.1%     28.7%
tap-3         -16.3     -114.3     50,918    56.7%     6.5%
comb-1        +51.0     0          30,718    56.3%     34.5%
comb-2        +27.8     0          31,075    56.7%     0.0%
top-1         +107.2    0          4,890     n/a       0.0%
============  ========  =========  ========  ========  =======

The top (run top-1) places the five partitions from their placed views on a
die of 574.18 x 123.12 um (4.66:1) with 10 um channels. Not checked in these
runs: hold at either corner, routing, the top grid's via stacks against DRC,
and IR drop.
