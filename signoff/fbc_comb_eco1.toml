include = "signoff/fbc_comb_eco1.limits.toml"
design = "designs/fbc_comb_eco1.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/fbc_comb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbc_comb.shift.sdc"]

# Boundary hops: a register at each side of every port
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"


# Inputs that reach no register
[[allow]]
what = "unread_input"
names = ["chain_in_fast_i[0]", "chain_in_fast_i[1]", "chain_in_fast_i[2]",
         "chain_in_fast_i[3]", "chain_in_fast_i[4]", "chain_in_fast_i[5]",
         "chain_in_fast_i[6]", "chain_in_fast_i[7]", "chain_in_fast_i[8]",
         "chain_in_fast_q[0]", "chain_in_fast_q[1]", "chain_in_fast_q[2]",
         "chain_in_fast_q[3]", "chain_in_fast_q[4]", "chain_in_fast_q[5]",
         "chain_in_fast_q[6]", "chain_in_fast_q[7]", "chain_in_fast_q[8]",
         "chain_in_slow_i[0]", "chain_in_slow_i[1]", "chain_in_slow_i[2]",
         "chain_in_slow_i[3]", "chain_in_slow_i[4]", "chain_in_slow_i[5]",
         "chain_in_slow_i[6]", "chain_in_slow_i[7]", "chain_in_slow_i[8]",
         "chain_in_slow_q[0]", "chain_in_slow_q[1]", "chain_in_slow_q[2]",
         "chain_in_slow_q[3]", "chain_in_slow_q[4]", "chain_in_slow_q[5]",
         "chain_in_slow_q[6]", "chain_in_slow_q[7]", "chain_in_slow_q[8]"]
reason = "the estimate is (S + 2**9) >> 10 at COEF_W = 12, and the rounding constant has no bit below 9, so bits 0 to 8 of each partial sum reach no output"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's resets arrive registered from the top, whose reset synchronizers alone take scan_mode"

[files]
synth = "build/flow/fbc_comb/results/asap7/fbc_comb/eco1_rtl/1_2_yosys.v"
odb = "build/flow/fbc_comb/results/asap7/fbc_comb/eco1_db/6_final.odb"
gds = "build/flow/fbc_comb/results/asap7/fbc_comb/eco1_db/6_final.gds"

# ECO1 on the routed release 1.0 database
[frozen]
start = "build/flow/fbc_comb/results/asap7/fbc_comb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_donor/_11655_"]
reason = "the inverter u_donor/_11655_ fed only the output select of out_q[0], whose sample input is now tied, and is removed"

# Size of the change: 28 tie cells, one per output bit, and the nets whose
# pins change (28 new tie nets, 28 sample nets that lose the select)
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 64
