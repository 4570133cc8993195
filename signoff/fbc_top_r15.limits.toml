# Release 1.5 sign-off of the top (fbc_top_r15): the top laid out again from release 1.5's RTL, with the limits of fbc_top_r14 unchanged.
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West: donor samples, the down-converter abuts
[[timing.port]]
name = ["don_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# East: corrected samples, the gain stage sits past a channel
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 10.0

# North: register ring, on ring_clk in every mode
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# South: scan in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port and mode: half of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_msps"
min = 61.44

[[goal]]
figure = "bench_max_donor_latency"
max = 8

# Outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 74404
