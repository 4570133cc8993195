========================================
fbc_tap clock tree trial after placement
========================================

We ran the stock clock tree step of the flow on the placed tap partition of
run tap-3, in a scratch work folder with 8 threads (run tap-cts-1), to
measure where the stock tree leaves the partition against its budget of
250 ps from the clock pin to the sinks, with its three regfiles on the
register tree. The run took 8 min 24 s, of which 322 s went to timing repair.

The tree builder split each clock into a tree for the macros and one for the
registers. The regfiles hang two buffers below the root, while the pass
registers are five deep behind the pass clock gate::

    [INFO CTS-0098] Clock net "pass_clk"
    [INFO CTS-0102]  Path depth 2 - 2
    [INFO CTS-0098] Clock net "pass_clk_regs"
    [INFO CTS-0102]  Path depth 4 - 5

    119.14         network latency u_fast_coef/u_mem/rclk
            306.72 network latency u_queue/entry[0][129]$_DFFE_PP_/CLK
    187.58 skew

So every regfile is clocked about 190 ps before the registers that drive its
address and take its read data. Hold repair then inserted 9,372 hold buffers
and still missed some checks (RSZ-0064), and setup fell to -125.9 ps with
-18.4 ns of TNS, against -16.3 ps and -114 ps after placement.

================================  ===============  ================
figure                            after placement  after stock tree
================================  ===============  ================
setup WNS at SS                   -16.3 ps         -125.9 ps
setup TNS at SS                   -114 ps          -18,372 ps
hold WNS (flow's repair corner)   not run          +8.3 ps
hold buffers                      0                9,372
insertion, regfile clock pins     ideal            119 ps
insertion, registers (latest)     ideal            307 ps
skew across the partition         ideal            188 ps
================================  ===============  ================

The cause is the separate macro tree, not the design. The next clock tree
run disconnects the regfiles' clock pins before the tree is built and hangs
them on the register tree afterwards (as the plan asks), routes the clock on
M5 with its own wire model, and gives the pass gate's branch the same depth
as the free-running one. Its figures decide whether the 250 ps budget and the
30 ps of spread inside a partition hold.
