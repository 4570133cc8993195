include = "signoff/fbc_tap.limits.toml"
design = "designs/fbc_tap.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/fbc_tap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbc_tap.shift.sdc"]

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
names = ["scan_mode"]
reason = "the partition's resets arrive registered from the top, whose reset synchronizers alone take scan_mode"

[files]
synth = "build/flow/fbc_tap/results/asap7/fbc_tap/base/1_2_yosys.v"
odb = "build/flow/fbc_tap/results/asap7/fbc_tap/base/6_final.odb"
gds = "build/flow/fbc_tap/results/asap7/fbc_tap/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "fbc_tap_tb"
files = ["tb/fbc_tap_tb_pkg.sv", "tb/fbc_tap_tb_reset.sv", "tb/fbc_tap_tb_errors.sv",
         "tb/fbc_tap_tb_ref_source.sv", "tb/fbc_tap_tb_chain_source.sv",
         "tb/fbc_tap_tb_chain_check.sv", "tb/fbc_tap_tb_ref_check.sv", "tb/fbc_tap_tb.sv"]
plusargs = ["+test=tap_westmost", "+test=tap_chain", "+test=tap_reset",
            "+test=tap_reset_early", "+test=tap_reset_late", "+test=tap_idle_westmost",
            "+test=tap_idle_chain", "+test=tap_history"]

[[coverage.exclude]]
module = "fbc_tap_queue"
text = ["if (valid[1] && push)"]
reason = "a third error word while both entries wait would need two error words less than 16 cycles apart, and errors come only from accepted samples, which the slot rule keeps at least 16 cycles apart"
