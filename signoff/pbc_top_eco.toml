# Flense-PBC cluster top, release 2.1: sign-off of the ID register ECO

# The ECO's layout, signed off at both speed grades: 1200 (833 ps, the
# default) and 1250 (800 ps, with -D grade=1250)
name    = "pbc_top_eco-$grade"
include = ["signoff/pbc_top_eco.limits.toml", "signoff/pbc_top.bumps.toml", "signoff/grades/pbc_top_$grade.toml"]
design  = "designs/pbc_top_eco_$grade.json"

[vars]
grade = "1200"

[files]
synth = "build/eco/synth/pbc_top.v"
def   = "build/flow/pbc_top/results/asap7/pbc_top/id/6_final.def"
gds   = "build/flow/pbc_top/results/asap7/pbc_top/id/6_final.gds"

# The ECO moves pins of release 2.0's final top onto spare gates and routes
# only the nets that it changes, below M6 (flow/pbc_top/id_eco.txt).
[frozen]
start  = "build/flow/pbc_top/results/asap7/pbc_top/eco/6_final.def"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on release 2.0's routed top: every cell stays with its master in its place, and the masks from V5 up are release 2.0's"

# The ECO's own goals. No cell changes; the nets routed again are bounded
# by the trial run of the ECO stage.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/pbc_top_func_$grade.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pbc_top_capture.sdc", "constraints/pbc_top_capture_strobe.sdc"]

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
name   = "pbc_bank"
lef    = "build/flow/pbc_bank/abstract/pbc_bank.lef"
gds    = "build/flow/pbc_bank/results/asap7/pbc_bank/base/6_final.gds"
lib    = { slow = "build/flow/pbc_bank/abstract/pbc_bank_slow.lib", typical = "build/flow/pbc_bank/abstract/pbc_bank_typical.lib", fast = "build/flow/pbc_bank/abstract/pbc_bank_fast.lib" }
# power and verdict of the bank's own run of the same grade
report = "build/signoff/pbc_bank-$grade/report.json"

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

[power]
workload = "test=workload"

# Bumps on a 50 um pitch per rail, VSS offset by 25 um in both directions:
# VDD at (25.28 + 50i, 25.28 + 50j) um and VSS at (50.28 + 50i, 50.28 + 50j)
# um, every such point inside the die, each on an M9 strap of its own net
# (flow/scripts/top_pdn.tcl). The feed points are in signoff/pbc_top.bumps.toml.
