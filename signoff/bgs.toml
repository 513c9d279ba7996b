# Gelnhausen-BGS sign-off configuration
include = "signoff/bgs.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/results/sky130hd/bgs/base/1_2_yosys.v"
odb = "build/results/sky130hd/bgs/base/6_final.odb"
gds = "build/results/sky130hd/bgs/base/6_final.gds"

# The kit's macro, with a project model that returns a wrong word on a
# same-edge read and write of one word, as the silicon returns undefined data
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["flow/bgs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bgs_shift.sdc"]

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets high while shifting"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["*u_bridge*req_q*", "*u_regs*ack_q*"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["*u_bridge*req_addr_q*", "*u_bridge*req_wdata_q*", "*u_bridge*req_write_q*", "*u_regs*rsp_rdata_q*", "*u_regs*rsp_err_q*"]
reason = "held request and response words, stable while the synchronized request or acknowledge qualifies them"
