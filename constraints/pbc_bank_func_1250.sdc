# ---------------------------------------------------------------
# pbc_bank_func_1250.sdc: functional mode of the 1.25 GHz grade
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# Core clock period in ps
set core_period 800

source $constraints_dir/pbc_bank_func.sdc
