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

[files]
synth = "build/flow/fbc_comb/results/asap7/fbc_comb/base/1_2_yosys.v"
odb = "build/flow/fbc_comb/results/asap7/fbc_comb/base/6_final.odb"
gds = "build/flow/fbc_comb/results/asap7/fbc_comb/base/6_final.gds"
