# Carrier partition sign-off
include = "signoff/carrier_demod.limits.toml"
design = "designs/carrier_demod.json"

[vars]
build = "build/carrier_demod"
results = "build/carrier_demod/results/ihp-sg13g2/carrier_demod/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carrier_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_demod.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan is added in the flow, so the RTL has only tied-off stand-ins for its ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop with its mux-D twin and stitches the chains after placement"

# Port budgets: the top's part of each path across the partition edge, derived in the functional constraints
[[timing.port]]
name = "sb_rd_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "smp*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "slot_start"
input_ns = [0.0, 5.7]

[[timing.port]]
name = "sb_release"
input_ns = [0.0, 5.7]

[[timing.port]]
name = "sb_slot_ready"
output_ns = [0.0, 5.7]

[[timing.port]]
name = "stat_event"
output_ns = [0.0, 5.7]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field of the partition's registers ends at bit 24 (FINGER delay), and the configuration bus stays 32 bits wide like the AHB data"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port keeps the partition's test interface uniform with the top, and no reset inside the partition is bypassed"
