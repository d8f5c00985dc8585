# Flense-PBC stash bank partition: power and drop of the shift workload

include = "signoff/pbc_bank.limits.toml"
design  = "designs/pbc_bank_1200.json"

[files]
synth = "build/flow/pbc_bank/synth/pbc_bank.v"
def   = "build/flow/pbc_bank/results/asap7/pbc_bank/base/6_final.def"
gds   = "build/flow/pbc_bank/results/asap7/pbc_bank/base/6_final.gds"

# Port budgets
# Every port is registered at the bank's edge. The top takes 550 ps of each
# cycle for its register and its wires to the bank, and the bank the rest,
# but for the read request and response ready, whose registers the top can
# place next to each bank.

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the top's registers that drive these can stand next to each bank
[[timing.port]]
name     = ["rd_req_valid", "rd_req_set*", "rd_req_tag*", "rd_req_id*", "rd_rsp_ready"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["rst_n", "wr_*", "inv_*", "rd_*", "err_*", "init_done"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# the tester moves scan inputs 1 to 3 ns after the group's edge and strobes
# scan outputs 3 ns after it
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0.5, 3.0]
output_ns = [0.0, 1.5]

# the group scan enable changes at a frame's last edge, and bank 0's next
# edge can follow one reference period later, of which the top takes 200 ps
[[timing.port]]
name     = ["scan_en"]
modes    = ["capture"]
input_ns = [0.0, 3.4]

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/pbc_bank_func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbc_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pbc_bank_capture.sdc"]

# Memories

# the project's models, which also take the fault injection of +mem_faults
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# the kit ships this one with an empty model
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Power

# The shift run with scan_en held high shifts 0011 through every chain at
# 250 MHz. Power is averaged over its second half, after the pattern has
# filled the chains. Each memory is idle in shift and counts with the
# specification's 0.1 mW on top of what its Liberty states.
[power]
mode     = "shift"
workload = "test=shift,clk_ps=800 +shift_only +frames=1600"
from_ns  = "shift_steady_ns"

[power.macro_mw]
fakeram_256x128 = 0.1
fakeram_256x64  = 0.1
fakeram7_64x28  = 0.1
