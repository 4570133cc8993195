include = "signoff/fbc_comb.limits.toml"
design = "designs/fbc_comb.json"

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
synth = "build/flow/fbc_comb/results/asap7/fbc_comb/base/1_2_yosys.v"
odb = "build/flow/fbc_comb/results/asap7/fbc_comb/base/6_final.odb"
gds = "build/flow/fbc_comb/results/asap7/fbc_comb/base/6_final.gds"
