# Release 1.5: the top laid out again from release 1.5's RTL (fbc_top_r15),
# timed on the partitions' characterized views of release 1.2 (integration
# notes, Timing views)
include = "signoff/fbc_top_r15.limits.toml"
design = "designs/fbc_top_r15.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/sdc/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbc_top.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_image.image_ack", "u_ring_node.image_req", "u_ring_node.status_ack", "u_status.status_req"]
reason = "the image and status handshakes: each request and acknowledge crosses through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches the ring node through a two-stage synchronizer, so the node can tell that the core is in reset"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
modes = ["func"]
reason = "the synchronized ring reset reaches the status handshake through a two-stage synchronizer, so the core can tell that the ring is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "a test mode that bypasses the resets: with scan_mode high the reset synchronizers pass their pins straight through, so in shift each reset pin reaches flops, partition pins and SRAM pins of both clocks without a synchronizer; the tester holds both pins steady through shift"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.holding"]
to = ["u_image.pending"]
reason = "the holding register is loaded only while the image handshake is idle and is held until the core has acknowledged; the core captures it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_ring_node.status"]
reason = "the snapshot is held from the status request until the acknowledge; the ring node takes it on its synchronized acknowledge"

[files]
synth = "build/flow/fbc_top/results/asap7/fbc_top/r15/1_2_yosys.v"
odb = "build/flow/fbc_top/results/asap7/fbc_top/r15_eco/6_final.odb"
gds = "build/flow/fbc_top/results/asap7/fbc_top/r15_eco/6_final.gds"

# Hardened partitions
[[macro]]
name = "fbc_tap"
lef = "build/flow/fbc_tap/results/asap7/fbc_tap/base/fbc_tap.lef"
gds = "build/flow/fbc_tap/results/asap7/fbc_tap/base/6_final.gds"
lib = { slow = "build/char/fbc_tap/fbc_tap_r12_ss.lib", fast = "build/char/fbc_tap/fbc_tap_r12_ff.lib", typical = "build/char/fbc_tap/fbc_tap_r12_tt.lib" }
report = "build/signoff/fbc_tap/report.json"

[[macro]]
name = "fbc_comb"
lef = "build/flow/fbc_comb/results/asap7/fbc_comb/eco1_db/fbc_comb.lef"
gds = "build/flow/fbc_comb/results/asap7/fbc_comb/eco1_db/6_final.gds"
lib = { slow = "build/char/fbc_comb/fbc_comb_r12_ss.lib", fast = "build/char/fbc_comb/fbc_comb_r12_ff.lib", typical = "build/char/fbc_comb/fbc_comb_r12_tt.lib" }
report = "build/signoff/fbc_comb_eco1/report.json"

# Memories, at this level and inside the taps
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[coverage.exclude]]
module = "fbc_tap_queue"
text = ["if (valid[1] && push)"]
reason = "a third error word while both entries wait would need two error words less than 16 cycles apart, and errors come only from accepted samples, which the slot rule keeps at least 16 cycles apart"

# Static drop at the requirements' 2 mW for each SRAM: the delay-line SRAM
# draws 0.47 mW on the workload (run top-4, power/instances.tsv), so the
# difference is added. The tap regfiles draw 2.9 to 5.3 mW in the tap's own
# run and need nothing.
[power]
macro_mw.fakeram7_256x32 = 1.53

