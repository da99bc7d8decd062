# Demodulator top sign-off
include = "signoff/demod_top.limits.toml"
design = "design.json"

[vars]
build = "build/demod_top"
results = "build/demod_top/results/ihp-sg13g2/demod_top/eco"
carrier = "build/carrier_demod/results/ihp-sg13g2/carrier_demod/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The hardened partition, as its own run leaves it
[[macro]]
name = "carrier_demod"
lef = "$carrier/carrier_demod.lef"
gds = "$carrier/6_final.gds"
lib = { slow = "$carrier/carrier_demod_slow.lib", typical = "$carrier/carrier_demod_typ.lib", fast = "$carrier/carrier_demod_fast.lib" }

# Scan is added in the flow, so the RTL has only tied-off stand-ins for its ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop with its mux-D twin and stitches the chains after placement"

# AHB-Lite inputs that a word-only slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every transfer served is a word, which AHB aligns, so the low address bits carry nothing; IDLE and BUSY differ from NONSEQ and SEQ in htrans[1] alone, and SEQ is served like NONSEQ"

# Budgets that the specification leaves to the project
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 6.7]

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
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "slot_strobe*"
modes = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Crossings between clk_demod and clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_ahb.ack", "u_ahb.event_toggle"]
reason = "handshake request and acknowledge levels and the interrupt event toggles, each into a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_addr", "u_ahb.held_write", "u_ahb.held_wdata"]
reason = "held through the handshake and copied by the demod side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_rdata"]
reason = "held through the handshake and copied by the fabric side only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_demod_n"]
modes = ["func"]
reason = "asynchronous demod reset, released through its reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_ahb.fabric_ready"]
modes = ["func"]
reason = "fabric reset state carried into the demod domain by a reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_ahb.demod_ready"]
modes = ["func"]
reason = "demod reset state carried into the fabric domain by a reset_sync"

# Mutants of the hardened partition are drawn and caught at its own level
[[mutants.keep]]
module = "carrier_demod"
reason = "hardened partition, with its units, whose own bench and mutant check run at its level, in the partition's own configuration; the top draws from its own logic"
