# Gelnhausen-BGS sign-off configuration
include = ["signoff/bgs.limits.toml", "signoff/bgs_sources.toml"]
design = "design.json"
patience = 6

# The flow's results; -D results=FOLDER judges a saved copy of them
[vars]
results = "build/results/sky130hd/bgs/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# The SRAM's address and mask pins
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the macro's Liberty sets a 0.04 ns slew limit on its address and mask pins that no kit cell meets; the SDC holds them to 1.0 ns"

# Clock, reset and test ports, driven like the others
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_2"

# Scan shift: the tester's budgets, and the functional ports as in func
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hist_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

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
from = ["u_bridge.req", "u_regs.ack"]
reason = "four-phase request and acknowledge of the APB bridge, each through a bgs_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr", "u_bridge.req_wdata", "u_bridge.req_write"]
reason = "the held request, stable from before the request rises until the acknowledge has fallen; the core uses it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_err"]
reason = "the response register, written before the acknowledge rises and held until the next request; the bridge samples it only on the synchronized acknowledge"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the pclk and clk flip-flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned; the bridge decodes apb_paddr[11:2] as the interface description states"

