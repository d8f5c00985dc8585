# ---------------------------------------------------------------
# pbc_top_func_1200.sdc: functional mode of the 1.2 GHz grade
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# Core clock period in ps
set core_period 833

source $constraints_dir/pbc_top_func.sdc
