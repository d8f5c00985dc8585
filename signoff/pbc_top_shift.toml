# Flense-PBC cluster top: power and drop of the shift workload

include = ["signoff/pbc_top.limits.toml", "signoff/pbc_top.bumps.toml"]
design  = "designs/pbc_top_eco_1200.json"

[files]
synth = "build/eco/synth/pbc_top.v"
def   = "build/flow/pbc_top/results/asap7/pbc_top/id/6_final.def"
gds   = "build/flow/pbc_top/results/asap7/pbc_top/id/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/pbc_top_func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pbc_top_capture.sdc"]

# Port budgets that the limits leave open: every port in scan test and
# the scan chains

# the tester drives inputs and strobes outputs within 1 ns of group 4's edge
[[timing.port]]
name      = ["ing_*", "tail_*", "rd_*", "desc_*", "cfg_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# the chains are idle in functional mode, and the scan inputs are held
# still there
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.1, 0.2]
output_ns = [0.0, 0.2]

# the tester moves scan inputs 1 to 3 ns after a group's edge and strobes
# scan outputs 3 ns after it
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [1.0, 3.0]
output_ns = [0.0, 1.0]


# the tester changes scan_en between the first edge and 400 ps after the
# fourth edge of the frame before the one it selects, 0.8 to 3.6 ns from
# the clk pin as the capture constraints write it; against the registers'
# mean arrival, up to 0.5 ns behind the pin, the window ends 3.1 ns on
[[timing.port]]
name     = ["scan_en"]
modes    = ["capture"]
input_ns = [0.8, 3.1]

# Hardened bank and memories

[[macro]]
name = "pbc_bank"
lef  = "build/flow/pbc_bank/abstract/pbc_bank.lef"
gds  = "build/flow/pbc_bank/results/asap7/pbc_bank/base/6_final.gds"
lib  = { slow = "build/flow/pbc_bank/abstract/pbc_bank_slow.lib", typical = "build/flow/pbc_bank/abstract/pbc_bank_typical.lib", fast = "build/flow/pbc_bank/abstract/pbc_bank_fast.lib" }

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

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.transfer_req_q", "u_cfg.transfer_idle_q", "u_cfg.refresh_pending_q"]
reason = "request, acknowledge and refresh levels of the configuration transfer, each through pbc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.snapshot_q", "u_cfg.snapshot_index_q", "u_cfg.status_read_q"]
reason = "held while the level that announces them passes its synchroniser; loaded only on the synchronised level"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n from the cluster's reset spine, taken in by the two registers of pbc_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in scan test the tester holds rst_n still through shift and capture; the first reset register is a scan register"

# Ports that the specification leaves unused

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 14, so writes ignore these bits"

[[allow]]
what   = "unread_input"
names  = ["rd_req_addr[0]", "rd_req_addr[1]", "rd_req_addr[2]", "rd_req_addr[3]", "rd_req_addr[4]", "rd_req_addr[5]"]
reason = "a read addresses a whole line, and the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["ing_tkeep[0]"]
reason = "byte 0 of every line is enabled by the port's rules, so the length is counted without it"

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register has a field above bit 15, so reads return 0 there"

[[allow]]
what   = "constant_output"
names  = ["desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "reserved descriptor bits, 0 by the specification"

# Scan

[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; the stagger controller registers scan_en, so the scan flops' enables are held too"

# Power

# The shift run with scan_en held high shifts 0011 through every chain at
# 250 MHz. Power is averaged over its second half, after the pattern has
# filled the chains. The line map memories are idle in shift, their chip
# enables held low by their wrappers, and count with the specification's
# 0.1 mW on top of what their Liberty states. Each bank counts with the
# 12.15 mW of the shift workload on its own layout (signoff/pbc_bank_shift.toml
# on release 2.0's bank, run 018), since the bank's own run measures the
# functional workload.
[power]
mode     = "shift"
workload = "test=shift,clk_ps=800 +shift_only +frames=1600"
from_ns  = "shift_steady_ns"
macro_mw.fakeram_256x64 = 0.1
macro_mw.pbc_bank       = 12.15

# Bumps on a 50 um pitch per rail, VSS offset by 25 um in both directions:
# VDD at (25.28 + 50i, 25.28 + 50j) um and VSS at (50.28 + 50i, 50.28 + 50j)
# um, every such point inside the die, each on an M9 strap of its own net
# (flow/scripts/top_pdn.tcl). The feed points are in signoff/pbc_top.bumps.toml.
