# ---------------------------------------------------------------
# export_def.tcl: DEF of a saved layout step
# ---------------------------------------------------------------
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
