# ---------------------------------------------------------------
# export_verilog.tcl: netlist of a saved layout step
# ---------------------------------------------------------------
read_db $::env(EXPORT_ODB)
write_verilog $::env(EXPORT_VERILOG)
