============
Timing views
============

Release 1.2 replaces the hand-off timing views of every level with tables
that the project characterizes itself, and changes no layout (*Siargao-FBC
integration notes*, Timing views of release 1.2).

Cause
=====

The views of releases 1.0 and 1.1 are OpenSTA's ``write_timing_model``
output, written in the flow's session (flow/scripts/write_views.tcl) and
patched by flow/scripts/view_limits.py. Each data input holds one setup
value, taken at 200 ps of input slew, and one hold value, taken at 10 ps;
each output holds one clock-to-output table, from the slowest path inside.
On release 1.1's layouts the top's sign-off run, which reads these views,
was 45 to 48 ps pessimistic in setup on the ten worst boundary paths
(repeaters bring 14 to 22 ps to the pins) and 11.1 and 11.2 ps kinder than
flat timing in hold on two outputs of u_comb (release 1.1 build, boundary
table). The top's own views were written in the same way, timed through
the partitions' views, and its typical view through the partitions' slow
ones, since the top's typical library list takes the partitions' slow
files. That last fault is a weakness of the views of releases 1.0 and 1.1;
their layouts and sign-off are not affected, since sign-off times each
corner with its own kit libraries and reads the partitions' views only at
SS and FF in this project's own checks.

Fix
===

- scripts/characterize.tcl times one level at one corner in one mode, a
  session each, on the routed netlist and extracted parasitics (for the
  top, the flat design with every partition's netlist and SPEF), and writes
  the figures at every index point and at probe points between them.
  scripts/characterize.sh runs a level's six sessions and writes its views
  with scripts/view_tables.py, which also checks each view against its
  probes.
- Setup and hold over input and clock-pin slew, with the SDC's derates;
  clock to output as two arcs, the slowest and the fastest path, over clock
  slew and load, without derates (V1, V2).
- The frame: every port against its own clock, no port delay and no
  uncertainty. The top's view is written per mode; the crossings between
  its clocks stay in the hand-off SDC (V4, V5).
- New files only: build/char/LEVEL/, the sign-off configuration
  signoff/fbc_top_r12.toml, and the hand-off under build/views/release_1.2.
  rtl/, flow/, eco/eco1/, release 1.0's and 1.1's configurations and their
  views are unchanged (V3).

What the runs found on the way
==============================

Each was found on the development build and changed the scripts before the
release 1.2 build.

- OpenSTA leaves an output port's ``set_load`` out of a net with extracted
  parasitics until the load passes the net's own capacitance, and then
  times the load alone. A tap output whose net holds 21 fF kept one delay
  from 0.5 to 20 fF and stepped by about 20 ps above (``Pi model C2=1.48
  Rpi=1.49 C1=9.42`` for scan_out[0]'s net, whatever the load). The loads
  are now written into the output nets' parasitics at the port's node
  (scripts/port_load_spef.py), and ``Pi model C2=2.15 Rpi=2.09 C1=17.74``
  then shows a 9 fF load inside the net.
- Two ``rising_edge`` arcs between the same pins: OpenSTA kept one
  (``report_dcalc`` gave the slowest path's 315.79 ps for both). With a
  condition on the fastest path's arc alone, it timed that arc for setup
  too (303.20 ps where the slowest arc holds 317.05 ps), which made the top's
  own view 20 ps kinder than flat timing on scan outputs. With a condition
  that always holds on each arc, a setup path takes 317.40 ps and a hold
  path 295.74 ps through u_comb/err_out_slow_q[14].
- The SDC's ``at_mean_arrival`` picks its reference register among the
  registers that a session has, so a run on views and a flat run refer the
  port delays to different pins. The accuracy check sets the port delays of
  every run from the clock port, with flat timing's mean arrival as a
  number: added to an input's delay, taken from an output's.
- The top's clock port sees 110 to 125 ps of transition behind the SDC's
  BUFx4; the clock index now reaches 160 ps (it ended at 80 ps, and the top's
  view extrapolated).

Listed misses
=============

The rule (each pin's slack on the views within 5 ps of flat timing's and
never more than 1 ps kinder) holds on the worst ten pins of either run for
each check, corner and mode. The pins outside it fall in two classes, both
kinder than flat timing, and the accuracy check takes them as listed misses
(runs/views_listed.txt gives each class with the largest difference that its
cause explains; a miss beyond that, or of another kind, fails the check):

- Partition pins, up to 2.8 ps kinder at SS and 1.5 ps at FF: setup at
  partition inputs (u_tap0's err_in_* at SS, the taps' scan_in at FF, the
  partitions' scan_en and core_rst_n in shift) and hold at u_comb's outputs.
  A view's clock pin is one lumped capacitance (the partition's clock net,
  9.1 fF in fbc_comb, 9.7 fF in fbc_tap). The top's last trunk buffer drives
  it more slowly than the distributed net that flat timing sees (27.6
  against 25.8 ps before u_comb at SS, 32.7 against 31.3 ps before u_tap0),
  and the top's wire into the pin adds 1.3 ps into that load, so the clock
  reaches the view's pin 1 to 3 ps later than flat timing times it inside.
  A capture there is then kinder in setup, a launch kinder in hold.
- The top's own view, up to 10.2 ps kinder at SS and 6.0 ps at FF: setup at
  the core_clk inputs and hold at the outputs. Its core_clk port's net holds
  30.2 fF, which the view gives as one capacitance behind the SDC's BUFx4.
  Timed with 15 fF there, don_band[0]'s setup slack fell from 129.7 to
  100.4 ps and out_q[13]'s hold slack from 98.8 to 71.4 ps (flat: 119.8
  and 88.6 ps), so about 25 fF would match flat timing. ring_clk's port
  holds 3.2 fF, and its ports are within the rule.

A clock pin's capacitance that matches its driver's delay into the
distributed net (an effective capacitance for the top's trunk buffer, and
for the SDC's BUFx4 at the top's ports) would close both classes. It is not
in release 1.2.

Off the worst lists the candidate build's check showed larger differences:
over every partition pin, setup from 121.6 ps below flat timing's to 2.6 ps
above at SS (u_tap1's chain_out_fast_q[27] into u_tap2, 456.5 against
578.1 ps) and hold from 54.6 ps below to 71.4 ps above (u_comb's
sts_reloads[0], 165.0 against 93.5 ps). Both came from the check's own
measures, not from the views: a pin slack that OpenSTA gives with a
reconvergence credit the path does not get, and a flat read that leaves
out most of a partition port net's coupling capacitance (sections Pin slack
and path slack, and Partition parasitics in a flat session, below). With
both fixed, every partition pin's view is within 3.4 ps below and 3.7 ps
above flat timing at SS, and 1.8 ps below and 1.7 ps above at FF.

Accuracy
========

The accuracy check's output in the release 1.2 candidate build (below;
build/signoff/r12/accuracy/view_accuracy.txt), without its 107 lines of
listed misses. That check read OpenSTA's pin slack and the flat runs read
the partitions' SPEFs as they are; the table after both fixes, on the
release 1.2 build's databases, is in the section The accuracy check after
both fixes. The development build's output was the same, row for row, but for the order of equal rows. The old columns time release 1.1's views in the same frame.

::

    Partition pins: the top on the partitions' views beside flat timing (slack in ps; the rule: view minus flat from -5 to +1)

    check  corner  mode   pin                        view ps  flat ps  view-flat  old ps  old-flat  rule
    -----  ------  -----  -------------------------  -------  -------  ---------  ------  --------  -----------
    setup  ss      func   u_tap0/err_in_band[0]        138.5    137.2        1.3    91.9     -45.3  listed miss
    setup  ss      func   u_tap0/err_in_slow_i[2]      144.6    143.2        1.4    97.7     -45.6  listed miss
    setup  ss      func   u_tap0/err_in_slow_i[6]      144.8    143.4        1.4    95.7     -47.7  listed miss
    setup  ss      func   u_tap0/err_in_fast_q[21]     151.7    150.2        1.4   104.0     -46.2  listed miss
    setup  ss      func   u_tap3/core_rst_n            152.9    151.0        1.9   130.4     -20.6  listed miss
    setup  ss      func   u_tap0/err_in_fast_i[22]     153.8    152.5        1.3   107.2     -45.3  listed miss
    setup  ss      func   u_tap0/err_in_fast_q[3]      162.1    160.7        1.4   113.8     -46.9  listed miss
    setup  ss      func   u_tap0/err_in_reload         170.8    169.4        1.4   123.8     -45.5  listed miss
    setup  ss      func   u_tap0/err_in_fast_q[16]     172.1    170.6        1.4   124.4     -46.2  listed miss
    setup  ss      func   u_tap0/err_in_fast_i[7]      173.2    171.8        1.4   126.2     -45.5  listed miss
    hold   ss      func   u_comb/err_out_slow_q[14]     61.7     59.0        2.7    80.6      21.6  listed miss
    hold   ss      func   u_comb/err_out_slow_q[8]      62.0     59.3        2.8    80.7      21.4  listed miss
    hold   ss      func   u_comb/err_out_slow_i[6]      65.0     62.2        2.7    82.2      20.0  listed miss
    hold   ss      func   u_comb/err_out_slow_q[7]      65.4     63.0        2.4    84.2      21.2  listed miss
    hold   ss      func   u_comb/err_out_slow_i[14]     66.8     64.1        2.7    84.0      19.9  listed miss
    hold   ss      func   u_comb/err_out_slow_q[0]      67.1     64.3        2.8    81.8      17.5  listed miss
    hold   ss      func   u_comb/sts_mix[27]            67.5     64.7        2.8    91.0      26.3  listed miss
    hold   ss      func   u_comb/err_out_slow_q[4]      67.4     64.8        2.6    84.5      19.7  listed miss
    hold   ss      func   u_comb/err_out_slow_i[10]     68.6     65.8        2.8    85.4      19.6  listed miss
    hold   ss      func   u_comb/err_out_slow_q[18]     68.6     66.1        2.5    87.4      21.3  listed miss
    setup  ss      shift  u_comb/scan_en              1299.8   1297.2        2.6    none      none  listed miss
    setup  ss      shift  u_tap3/scan_en              2411.9   2409.4        2.5    none      none  listed miss
    setup  ss      shift  u_tap2/scan_en              2947.7   2945.2        2.4    none      none  listed miss
    setup  ss      shift  u_tap1/scan_en              3279.1   3276.6        2.5    none      none  listed miss
    setup  ss      shift  u_tap0/scan_en              3624.6   3622.4        2.2    none      none  listed miss
    setup  ss      shift  u_tap3/core_rst_n           4090.4   4088.6        1.9  4067.9     -20.6  listed miss
    setup  ss      shift  u_comb/core_rst_n           4139.2   4136.7        2.6  4098.0     -38.6  listed miss
    setup  ss      shift  u_tap2/core_rst_n           4164.8   4162.9        1.9  4146.8     -16.1  listed miss
    setup  ss      shift  u_tap0/core_rst_n           4340.9   4339.3        1.6  4302.6     -36.7  listed miss
    setup  ss      shift  u_tap1/core_rst_n           4451.7   4449.8        1.8  4403.5     -46.3  listed miss
    hold   ss      shift  u_comb/err_out_slow_q[14]     61.7     59.0        2.7    80.6      21.6  listed miss
    hold   ss      shift  u_comb/err_out_slow_q[8]      62.0     59.3        2.8    80.7      21.4  listed miss
    hold   ss      shift  u_comb/err_out_slow_i[6]      65.0     62.2        2.7    82.2      20.0  listed miss
    hold   ss      shift  u_comb/err_out_slow_q[7]      65.4     63.0        2.4    84.2      21.2  listed miss
    hold   ss      shift  u_comb/err_out_slow_i[14]     66.8     64.1        2.7    84.0      19.9  listed miss
    hold   ss      shift  u_comb/err_out_slow_q[0]      67.1     64.3        2.8    81.8      17.5  listed miss
    hold   ss      shift  u_comb/sts_mix[27]            67.5     64.7        2.8    91.0      26.3  listed miss
    hold   ss      shift  u_comb/err_out_slow_q[4]      67.4     64.8        2.6    84.5      19.7  listed miss
    hold   ss      shift  u_comb/err_out_slow_i[10]     68.6     65.8        2.8    85.4      19.6  listed miss
    hold   ss      shift  u_comb/err_out_slow_q[18]     68.6     66.1        2.5    87.4      21.3  listed miss
    setup  ff      func   u_tap0/scan_out[0]           326.9    329.4       -2.5   327.6      -1.7  inside
    setup  ff      func   u_tap3/scan_out[0]           330.7    333.2       -2.5   332.5      -0.7  inside
    setup  ff      func   u_tap2/scan_in[0]            332.4    331.2        1.1   301.3     -29.9  listed miss
    setup  ff      func   u_comb/scan_out[1]           333.4    334.7       -1.4   332.4      -2.3  inside
    setup  ff      func   u_tap1/scan_out[0]           336.0    338.4       -2.5   337.6      -0.8  inside
    setup  ff      func   u_tap1/scan_in[0]            340.2    339.0        1.2   308.4     -30.6  listed miss
    setup  ff      func   u_comb/scan_out[0]           339.4    340.7       -1.3   337.8      -2.9  inside
    setup  ff      func   u_tap3/scan_in[0]            342.9    341.8        1.2   311.5     -30.2  listed miss
    setup  ff      func   u_tap2/scan_out[0]           344.3    346.7       -2.4   344.6      -2.1  inside
    setup  ff      func   u_tap0/scan_in[0]            347.4    346.5        0.9   316.0     -30.5  inside
    hold   ff      func   u_comb/scan_in[1]             25.0     25.9       -1.0    27.2       1.2  inside
    hold   ff      func   u_comb/err_out_slow_q[18]     28.0     26.8        1.3    38.0      11.2  listed miss
    hold   ff      func   u_comb/sts_reloads[8]         28.5     27.1        1.3    40.0      12.8  listed miss
    hold   ff      func   u_comb/err_out_slow_q[8]      28.8     27.4        1.4    38.5      11.2  listed miss
    hold   ff      func   u_comb/err_out_slow_q[11]     29.0     27.7        1.2    38.6      10.9  listed miss
    hold   ff      func   u_comb/sts_mix[27]            29.4     27.9        1.5    41.3      13.3  listed miss
    hold   ff      func   u_comb/err_out_fast_q[17]     29.2     28.0        1.2    38.6      10.6  listed miss
    hold   ff      func   u_comb/err_out_slow_q[14]     29.6     28.2        1.4    39.5      11.3  listed miss
    hold   ff      func   u_comb/err_out_fast_q[23]     29.5     28.2        1.3    39.2      11.0  listed miss
    hold   ff      func   u_comb/err_out_slow_i[6]      29.8     28.4        1.4    38.6      10.2  listed miss
    hold   ff      func   u_comb/err_out_fast_q[11]     29.8     28.5        1.3    39.5      11.0  listed miss
    setup  ff      shift  u_comb/scan_en              2472.5   2471.2        1.3    none      none  listed miss
    setup  ff      shift  u_tap3/scan_en              3232.5   3231.2        1.3    none      none  listed miss
    setup  ff      shift  u_tap2/scan_en              3607.3   3606.2        1.2    none      none  listed miss
    setup  ff      shift  u_tap1/scan_en              3859.5   3858.2        1.3    none      none  listed miss
    setup  ff      shift  u_tap0/scan_en              4136.6   4135.4        1.2    none      none  listed miss
    setup  ff      shift  u_tap3/core_rst_n           4354.9   4353.6        1.3  4340.8     -12.8  listed miss
    setup  ff      shift  u_comb/core_rst_n           4392.1   4390.8        1.3  4366.8     -24.0  listed miss
    setup  ff      shift  u_tap2/core_rst_n           4430.9   4429.7        1.2  4419.3     -10.4  listed miss
    setup  ff      shift  u_tap0/core_rst_n           4573.2   4572.1        1.1  4549.1     -23.1  listed miss
    setup  ff      shift  u_tap1/core_rst_n           4649.2   4647.9        1.3  4616.8     -31.1  listed miss
    hold   ff      shift  u_comb/scan_in[1]             25.0     25.9       -1.0    27.2       1.2  inside
    hold   ff      shift  u_comb/err_out_slow_q[18]     28.0     26.8        1.3    38.0      11.2  listed miss
    hold   ff      shift  u_comb/sts_reloads[8]         28.5     27.1        1.3    40.0      12.8  listed miss
    hold   ff      shift  u_comb/err_out_slow_q[8]      28.8     27.4        1.4    38.5      11.2  listed miss
    hold   ff      shift  u_comb/err_out_slow_q[11]     29.0     27.7        1.2    38.6      10.9  listed miss
    hold   ff      shift  u_comb/sts_mix[27]            29.4     27.9        1.5    41.3      13.3  listed miss
    hold   ff      shift  u_comb/err_out_fast_q[17]     29.2     28.0        1.2    38.6      10.6  listed miss
    hold   ff      shift  u_comb/err_out_slow_q[14]     29.6     28.2        1.4    39.5      11.3  listed miss
    hold   ff      shift  u_comb/err_out_fast_q[23]     29.5     28.2        1.3    39.2      11.0  listed miss
    hold   ff      shift  u_comb/err_out_slow_i[6]      29.8     28.4        1.4    38.6      10.2  listed miss
    hold   ff      shift  u_comb/err_out_fast_q[11]     29.8     28.5        1.3    39.5      11.0  listed miss

    partitions setup ss func: 2515 pins timed, view minus flat from -121.6 to +2.6 ps, 2280 outside the rule (on the worst 10 of either run: see the table)
    partitions hold ss func: 2515 pins timed, view minus flat from -54.6 to +71.4 ps, 1461 outside the rule (on the worst 10 of either run: see the table)
    partitions setup ss shift: 2520 pins timed, view minus flat from -121.6 to +2.6 ps, 2285 outside the rule (on the worst 10 of either run: see the table)
    partitions hold ss shift: 2520 pins timed, view minus flat from -54.6 to +51.3 ps, 1461 outside the rule (on the worst 10 of either run: see the table)
    partitions setup ff func: 2515 pins timed, view minus flat from -69.4 to +1.4 ps, 2202 outside the rule (on the worst 10 of either run: see the table)
    partitions hold ff func: 2515 pins timed, view minus flat from -29.6 to +35.1 ps, 488 outside the rule (on the worst 10 of either run: see the table)
    partitions setup ff shift: 2520 pins timed, view minus flat from -69.4 to +1.4 ps, 2207 outside the rule (on the worst 10 of either run: see the table)
    partitions hold ff shift: 2520 pins timed, view minus flat from -29.6 to +35.1 ps, 488 outside the rule (on the worst 10 of either run: see the table)

    Top ports: the top's own view in a wrapper beside the flat top, in the view's frame

    check  corner  mode   pin           view ps  flat ps  view-flat  rule
    -----  ------  -----  ------------  -------  -------  ---------  -----------
    setup  ss      func   scan_mode      -974.2   -974.2        0.0  inside
    setup  ss      func   scan_en        -974.2   -974.2        0.0  inside
    setup  ss      func   don_band[0]     129.7    119.8       10.0  listed miss
    setup  ss      func   don_valid       155.1    145.2        9.8  listed miss
    setup  ss      func   scan_out[10]    170.3    173.6       -3.3  inside
    setup  ss      func   scan_in[0]      221.0    211.1        9.9  listed miss
    setup  ss      func   out_band[1]     213.0    216.5       -3.6  inside
    setup  ss      func   scan_in[4]      223.2    213.1       10.1  listed miss
    setup  ss      func   scan_in[6]      223.2    213.2       10.0  listed miss
    setup  ss      func   scan_in[2]      223.3    213.7        9.6  listed miss
    setup  ss      func   scan_in[10]     225.6    215.4       10.2  listed miss
    setup  ss      func   scan_out[6]     218.4    221.7       -3.3  inside
    setup  ss      func   scan_out[4]     218.5    221.7       -3.3  inside
    setup  ss      func   out_band[0]     220.9    224.4       -3.5  inside
    hold   ss      func   core_rst_n       68.3     71.1       -2.8  inside
    hold   ss      func   don_i[7]         74.8     77.5       -2.7  inside
    hold   ss      func   don_i[3]         78.7     81.1       -2.4  inside
    hold   ss      func   scan_in[9]       82.7     85.7       -3.0  inside
    hold   ss      func   don_q[10]        86.6     89.2       -2.6  inside
    hold   ss      func   scan_in[5]       87.6     90.3       -2.6  inside
    hold   ss      func   out_q[13]        98.8     88.6       10.2  listed miss
    hold   ss      func   out_q[5]         99.8     89.7       10.1  listed miss
    hold   ss      func   scan_in[1]       90.5     93.2       -2.7  inside
    hold   ss      func   scan_in[3]       90.8     93.7       -2.9  inside
    hold   ss      func   scan_in[7]       91.3     94.2       -2.9  inside
    hold   ss      func   out_q[0]        101.5     91.3       10.2  listed miss
    hold   ss      func   don_q[12]        95.4     98.1       -2.7  inside
    setup  ss      shift  scan_mode     -5474.2  -5474.2        0.0  inside
    setup  ss      shift  scan_en        1306.8   1297.2        9.5  listed miss
    setup  ss      shift  core_rst_n     4098.7   4088.6       10.1  listed miss
    setup  ss      shift  ring_rst_n     4180.0   4179.4        0.6  inside
    setup  ss      shift  don_band[0]    4529.7   4519.8       10.0  listed miss
    setup  ss      shift  don_valid      4555.1   4545.2        9.8  listed miss
    setup  ss      shift  scan_in[11]    4594.1   4593.5        0.6  inside
    setup  ss      shift  don_q[7]       4651.6   4641.5       10.0  listed miss
    setup  ss      shift  don_i[11]      4652.4   4642.8        9.6  listed miss
    setup  ss      shift  scan_out[11]   4645.9   4646.2       -0.2  inside
    hold   ss      shift  scan_en          51.3     52.5       -1.2  inside
    hold   ss      shift  core_rst_n       68.3     71.1       -2.8  inside
    hold   ss      shift  don_i[7]         74.8     77.5       -2.7  inside
    hold   ss      shift  don_i[3]         78.7     81.1       -2.4  inside
    hold   ss      shift  scan_in[9]       82.7     85.7       -3.0  inside
    hold   ss      shift  don_q[10]        86.6     89.2       -2.6  inside
    hold   ss      shift  scan_in[5]       87.6     90.3       -2.6  inside
    hold   ss      shift  out_q[13]        98.8     88.6       10.2  listed miss
    hold   ss      shift  out_q[5]         99.8     89.7       10.1  listed miss
    hold   ss      shift  scan_in[1]       90.5     93.2       -2.7  inside
    hold   ss      shift  scan_in[3]       90.8     93.7       -2.9  inside
    hold   ss      shift  scan_in[7]       91.3     94.2       -2.9  inside
    hold   ss      shift  out_q[0]        101.5     91.3       10.2  listed miss
    setup  ff      func   scan_mode      -780.6   -780.6        0.0  inside
    setup  ff      func   scan_en        -780.6   -780.6        0.0  inside
    setup  ff      func   don_band[0]     253.2    247.7        5.5  listed miss
    setup  ff      func   don_valid       255.1    249.7        5.4  listed miss
    setup  ff      func   scan_out[10]    303.5    307.2       -3.7  inside
    setup  ff      func   scan_in[10]     329.9    324.2        5.8  listed miss
    setup  ff      func   core_rst_n      330.7    324.9        5.8  listed miss
    setup  ff      func   scan_out[0]     325.8    329.4       -3.6  inside
    setup  ff      func   scan_out[6]     329.5    333.2       -3.7  inside
    setup  ff      func   scan_out[9]     331.0    334.7       -3.7  inside
    setup  ff      func   scan_in[4]      336.9    331.2        5.7  listed miss
    hold   ff      func   scan_in[9]       22.5     25.9       -3.5  inside
    hold   ff      func   scan_in[8]       27.5     30.9       -3.4  inside
    hold   ff      func   scan_in[1]       29.3     32.6       -3.3  inside
    hold   ff      func   scan_in[7]       36.5     39.9       -3.4  inside
    hold   ff      func   scan_in[3]       39.6     43.1       -3.4  inside
    hold   ff      func   scan_in[0]       45.0     48.2       -3.2  inside
    hold   ff      func   don_i[7]         45.4     48.8       -3.5  inside
    hold   ff      func   scan_out[5]      52.0     46.0        5.9  listed miss
    hold   ff      func   scan_in[5]       46.5     49.8       -3.3  inside
    hold   ff      func   don_i[3]         47.1     50.5       -3.3  inside
    hold   ff      func   scan_out[3]      56.0     50.2        5.8  listed miss
    hold   ff      func   scan_in[6]       50.3     53.6       -3.3  inside
    setup  ff      shift  scan_mode     -5280.6  -5280.6        0.0  inside
    setup  ff      shift  scan_en        2476.6   2471.2        5.4  listed miss
    setup  ff      shift  core_rst_n     4359.3   4353.6        5.7  listed miss
    setup  ff      shift  ring_rst_n     4400.5   4400.5       -0.0  inside
    setup  ff      shift  don_band[0]    4653.2   4647.7        5.5  listed miss
    setup  ff      shift  don_valid      4655.1   4649.7        5.4  listed miss
    setup  ff      shift  scan_in[11]    4704.6   4704.7       -0.1  inside
    setup  ff      shift  don_i[11]      4746.4   4741.0        5.4  listed miss
    setup  ff      shift  don_q[9]       4747.5   4743.4        4.1  listed miss
    setup  ff      shift  don_q[3]       4754.4   4749.0        5.4  listed miss
    hold   ff      shift  scan_in[9]       22.5     25.9       -3.5  inside
    hold   ff      shift  scan_in[8]       27.5     30.9       -3.4  inside
    hold   ff      shift  scan_in[1]       29.3     32.6       -3.3  inside
    hold   ff      shift  scan_en          31.9     34.6       -2.7  inside
    hold   ff      shift  scan_in[7]       36.5     39.9       -3.4  inside
    hold   ff      shift  scan_in[3]       39.6     43.1       -3.4  inside
    hold   ff      shift  scan_in[0]       45.0     48.2       -3.2  inside
    hold   ff      shift  don_i[7]         45.4     48.8       -3.5  inside
    hold   ff      shift  scan_out[5]      52.0     46.0        5.9  listed miss
    hold   ff      shift  scan_in[5]       46.5     49.8       -3.3  inside
    hold   ff      shift  don_i[3]         47.1     50.5       -3.3  inside

    top setup ss func: 108 pins timed, view minus flat from -3.8 to +10.2 ps, 41 outside the rule (on the worst 10 of either run: see the table)
    top hold ss func: 108 pins timed, view minus flat from -3.0 to +10.5 ps, 71 outside the rule (on the worst 10 of either run: see the table)
    top setup ss shift: 108 pins timed, view minus flat from -3.8 to +10.2 ps, 42 outside the rule (on the worst 10 of either run: see the table)
    top hold ss shift: 108 pins timed, view minus flat from -3.0 to +10.5 ps, 71 outside the rule (on the worst 10 of either run: see the table)
    top setup ff func: 108 pins timed, view minus flat from -3.7 to +5.8 ps, 38 outside the rule (on the worst 10 of either run: see the table)
    top hold ff func: 108 pins timed, view minus flat from -3.5 to +5.9 ps, 59 outside the rule (on the worst 10 of either run: see the table)
    top setup ff shift: 108 pins timed, view minus flat from -3.7 to +5.8 ps, 39 outside the rule (on the worst 10 of either run: see the table)
    top hold ff shift: 108 pins timed, view minus flat from -3.5 to +5.9 ps, 59 outside the rule (on the worst 10 of either run: see the table)

    view_accuracy: PASS (107 listed misses)


The release 1.2 candidate build
===============================

A fresh clone of commit 570da26, with an empty build folder, ran ``make
signoff`` from start to end without any change, in 3 h 5 min (``real
185m5.317s``). It built release 1.0 and ECO1, characterized every level,
signed off fbc_tap, fbc_comb_eco1 and fbc_top_r12 and ran the own checks on
the ECO'd design. Make ended with status 2 (``signoff: 21 passed, 3
failed``).

The sign-off runs in that build::

    SIGNOFF PASS fbc_comb_eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_tap (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_top_r12 (not signed off): 27 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

lock is not applicable in a clone with no locked limits beside it. fbc_top_r12
is open on release 1.1's rows alone: ir (the 'tool:' row, 2.6187% VDD at
u_tap3, as fbc_top_eco1) and levels (``fail fbc_tap:
build/signoff/fbc_tap/report.json says OPEN``). Its record check passed (19
of 19), with setup +82.9 ps and hold +8.5 ps at the top, where fbc_top_eco1
on release 1.1's views had +82.9 and +9.6 ps.

Of the three failed lines, two are the OPEN verdicts of fbc_tap and
fbc_top_r12, since only SIGNOFF PASS counts as passed. The third is a fault
of scripts/signoff.sh at that commit: the four-state check was given
``designs/fbc_top_r12.json``, which does not exist, because the script named
the design after the top's run (``FileNotFoundError: [Errno 2] No such file
or directory: 'designs/fbc_top_r12.json'``). Commit fa82f3c takes the design
that the top's configuration names (designs/fbc_top_eco1.json); the
four-state check then passes on the development build (``fourstate:
PASS``), whose RTL and design file are the build's. Release 1.2 is therefore
not declared on this build: a clean ``make signoff`` of a commit that holds
the fix is still to be run.

Every other own check passed in that build:

- view_tables (each of the twelve views against its probes), view_tables_case
  (the check fails on the combiner's SS view with one setup entry 5 ps
  smaller: ``off by -1.25 ps (allowed 1.00)``), and view_accuracy (``PASS
  (107 listed misses)``, the table above)
- flat timing in both modes at SS and FF (func setup +4.4 ps, hold +33.5 ps
  at SS and +7.4 ps at FF; shift hold +22.1 and +9.6 ps), the clock figures
  and every latency budget in all five instances (core_clk insertion
  540.8 ps, skew 73.1 ps at SS), the boundary table, check_layout and the
  scan shift at every level, the loop, and the top's own drop check and its
  broken case
- the hand-off under build/views/release_1.2 (views_release_1.2)

What the build repeats, compared file by file with release 1.1's build:

- every netlist, DEF and LEF of release 1.0 and ECO1 (26 files) is the same
  by SHA-256, and every GDS (12 files) has the same geometry (KLayout's
  LayoutDiff; the files differ in their date records)
- release 1.0's and 1.1's Liberty views, hand-off SDCs and SPEF files (72
  files) are the same, SPEF files but for their date line
- the twelve views of release 1.2 are byte for byte those of the
  development build, whose figures the rest of this record gives

The release 1.2 build
=====================

A fresh clone of commit 317073d (the fix of the four-state check is
fa82f3c; later commits change documents alone), with an empty build folder,
ran ``make signoff`` from start to end without any change, in 3 h 43 min
(``real 223m9.703s``; scratch sessions of the next two sections and a CI
run shared the machine for most of it). Make ended with status 2
(``signoff: 22 passed, 2 failed``): the two failed lines are the OPEN
verdicts of fbc_tap and fbc_top_r12, since only SIGNOFF PASS counts as
passed.

::

    SIGNOFF PASS fbc_comb_eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_tap (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fbc_top_r12 (not signed off): 27 passed; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

fbc_top_r12 is open on release 1.1's rows alone, ir (the 'tool:' row) and
levels (``fail fbc_tap: build/signoff/fbc_tap/report.json says OPEN``). Its
record check passed, 19 of 19, with setup +82.9 ps and hold +8.5 ps at the
top. Every own check passed: the top's own drop check and its broken case,
flat timing in both modes at SS and FF (func setup +4.4 ps, hold +33.5 ps
at SS and +7.4 ps at FF; shift hold +22.1 and +9.6 ps), the clock figures
and every latency budget (core_clk insertion 540.8 ps, skew 73.1 ps at SS),
the boundary table, view_tables, view_tables_case, the hand-off under
build/views/release_1.2, check_layout and the scan shift at every level,
the loop, the four-state check (``fourstate: PASS``) and view_accuracy
(``PASS (107 listed misses)``, the candidate build's table row for row but
for the order of equal rows).

Compared with release 1.1's build, file by file:

- every netlist, DEF and LEF of release 1.0 and ECO1 (26 files) is the same
  by SHA-256, and every GDS (12 files) has the same geometry (KLayout's
  LayoutDiff)
- release 1.0's and 1.1's hand-off views (78 files under build/views and
  build/views_eco1) are the same but for the GDS and SPEF checksums in each
  MANIFEST, since those files carry their date; the SPEF files are the same
  without their date line
- seven SDC files that the tap's flow writes between stages
  (1_synth.sdc to 6_final.sdc and updated_clks.sdc) hold the same lines in
  another order: two blocks of three derate lines, one for the history
  regfile's cell and one for the coefficient regfiles', trade places. The
  tap's netlists, DEFs, views and hand-off SDCs are the same.
- the twelve views of release 1.2 are byte for byte those of the candidate
  build and of the development build.

The accuracy check in this build read OpenSTA's pin slack, and its flat
runs read the partitions' SPEFs as they are; the next two sections give the
faults that this session found in both, and the last one the fixed check
on this build's databases.

Pin slack and path slack
========================

The accuracy check of the candidate build, and of the release 1.2 build,
read each pin's slack from OpenSTA's pin properties (``slack_max``,
``slack_min``). On a pin inside a path that is not the slack of the worst
path through it. At u_comb/sts_reloads[0], in the top's run on the new views
at SS in func, the property gave a hold slack of 164.9 ps, and
``report_checks -through`` the pin 96.0 ps, on the path from u_comb's clock
pin through hold6349 and _4898_ to u_status.snapshot[5]; the pin's early
arrival, 560.7 ps, is the same in both. With the removal of clock
reconvergence pessimism turned off (``sta::set_crpr_enabled 0``) the
property gives 96.0 ps too: it holds a reconvergence credit that the worst
path through the pin does not get (that path's own is 0.0 ps).

The same comparison over every pin, on the candidate build's databases
(that build's check, with the property, beside a scratch run of the fixed
check, with the worst path, on the same files): the property was
never below the worst path's slack, and it was above it by more than
0.05 ps at

- flat runs: setup at 2143 of 2841 pins at SS (by up to 66.4 ps) and 2133
  at FF (35.6 ps), hold at 29 (func) and 23 (shift) pins at SS (70.4 ps)
  and 57 and 55 at FF (39.4 ps)
- runs on the new views: hold at 7 pins at SS in func (u_comb's
  sts_mix[7], [15], [23], [31] and sts_reloads[0], [4], [16], by 68.9 to
  70.4 ps) and 2 at FF in func, none in setup or in shift
- runs on release 1.1's views: hold at 43 pins at SS and 40 at FF, in func
- the top's ports, where every path starts or ends: none. scan_mode, which
  the SDC holds constant in both modes, and scan_en, constant in func, had
  a property of -974.2 ps in setup at SS (-5474.2 ps in shift) and no path
  at all.

The characterizer reads ports alone. At every port of fbc_tap and fbc_comb
at SS in func (a session of each, at 20 ps of clock slew and 40 ps of input
slew) the properties equal the worst path's slack from or to the port, in
setup and in hold, so the views' tables are not affected.

Fix (scripts/view_accuracy.tcl): a pin's slack is the worst path's through
any of its leaf pins (``find_timing_paths -through``, one path a path
group), with that path's own reconvergence credit. A flat session now takes
about 32 minutes instead of 2, so a session's time-out is 90 minutes. On
the candidate build's databases, the table on the worst ten pins is the
same but for the order of two equal rows, and the check passes with 109
listed misses (the top view's don_q[2] and don_q[4] enter the worst ten in
setup at SS in shift, at 5.9 and 1.2 ps, within the class's limit). Off the
worst lists, the partition pins' spread narrows to -62.1 to +2.6 ps in
setup and -2.3 to +51.3 ps in hold at SS (from -121.6 to +2.6 and -54.6 to
+71.4), and to -38.4 to +1.4 and -1.2 to +35.1 ps at FF.

Partition parasitics in a flat session
======================================

The spread that stays comes from the flat runs' parasitics. In a flat
session each partition's SPEF is read into its instance (``read_spef
-path``), and OpenSTA then keeps only part of the coupling capacitance of a
partition's port nets. u_tap1's chain_out_fast_q[27] holds 20.67 fF in the
tap's SPEF, 4.14 fF to ground and 16.53 fF coupling, most of it to the
neighbouring chain bits. Read into the tap alone, OpenSTA grounds every
coupling capacitor on the net and ``report_dcalc`` of its driver,
u_tap1/output605, gives ``Pi model C2=2.68 Rpi=1.73 C1=17.99`` (20.67 fF).
In a flat session with the top's SPEF and u_tap1's read it gives ``C2=1.33
Rpi=0.93 C1=7.88`` (9.21 fF), and ``C2=2.23 Rpi=1.43 C1=10.31`` (12.54 fF)
in the accuracy check's flat session, with every partition read. Nets
inside a partition keep theirs: u_tap1's clock buffers and the inverter
before output605 load the same capacitance flat as alone.

scripts/ground_coupling.py writes the SPEF with each coupling capacitor
grounded on its own net's node, as OpenSTA treats it in the partition's own
sessions. Read alone, that file gives the tap's SS func characterization
byte for byte (every figure of 10,170 lines; the file's names differ). Read
flat into u_tap1, the driver's network is ``C2=2.73 Rpi=1.76 C1=19.26``
(21.99 fF): the tap's 20.67 fF and the top's 1.33 fF stub between the
partitions. u_tap2's side of the net (2.82 fF from its pin to its first
buffer) is still not in the driver's network, so a flat session still
under-counts a port net by the receiving partition's part.

Flat sessions now read every partition's SPEF so (scripts/partition_spef.tcl,
in flat timing, the boundary table and the accuracy check). On the
candidate build's sign-off extraction, with the working tree's scripts:

- flat timing gives the same reports in func and shift at SS and FF, figure
  for figure (setup +4.4 ps and hold +33.5 ps at SS, hold +7.4 ps at FF in
  func; shift hold +22.1 and +9.6 ps; every clock entry and sink the same)
- the boundary table is the same but for two hold rows at FF, where flat
  timing's slack rises by 0.2 ps (u_comb/err_out_slow_q[8], 27.4 to 27.6 ps)
- the top's own view, characterized with the grounded files (scratch runs
  at SS and FF in func): the same setup and hold tables, capacitances and
  latencies, and clock-to-output delays up to 1.85 ps larger at SS and
  1.47 ps at FF on scan_out[0], [2], [4] and [6], the taps' scan chains,
  and up to 0.64 ps on out_i and out_q. Release 1.2's top view keeps the
  flat read of its build (scripts/characterize.tcl is unchanged), so its
  clock-to-output arcs on those ports are up to 1.85 ps fast; that is
  inside the characterizer's tolerance of 1% and a weakness of release 1.2.

With both fixes, the accuracy check on the candidate build's databases
(scratch run at commit 5bd674d, 45 minutes with four sessions side by side)
passes with 109 listed misses. Its worst-ten rows move by 0.4 ps at most
but at FF in setup, where flat timing's slack at the scan outputs of the
taps falls by 1.4 ps and each row's view minus flat goes from -2.5 to
-1.1 ps. Over every partition pin the views are within 3.4 ps below and
3.7 ps above flat timing at SS and 1.8 ps below and 1.7 ps above at FF. Three
pins off the worst lists are kinder than the partition class's 3 ps limit,
in hold at SS: u_comb's sts_reloads[4] (3.7 ps), sts_mix[7] (3.1 ps) and
sts_mix[4] (3.0 ps), with 78 to 127 ps of slack; the rule does not reach
them. sts_reloads[4]'s worst hold path (scratch runs at SS in func) goes to
u_status.snapshot[9] through a net of 17.0 fF, the largest load of
u_comb's outputs, and arrives at the top's AO21 output 3.7 ps later on the
view (633.4 ps) than flat (629.7 ps). The lumped clock pin gives about
2.5 ps at u_comb's other outputs; the rest was not traced. At the top's ports nothing passes a
limit: the scan outputs' setup rows move from -3.3 to -1.5 ps.
