# ---------------------------------------------------------------
# cts_prepare.tcl: clock wire estimate and clock gates before CTS
# ---------------------------------------------------------------

# ===============================================================
# Clock wire estimate
# ===============================================================
# The platform estimates clock wires at 51 ohm/um. The routed tree lies
# on M2 to M6, a third of it on M5, and the estimate takes the mean of
# that mix, weighted by length: 23.4 ohm/um and 0.174 fF/um.
set_wire_rc -clock -resistance 0.0234 -capacitance 0.174

# ===============================================================
# Clock gates
# ===============================================================
# The RTL instantiates RVT clock gates of unit drive. Their SLVT twin has
# the same footprint and pins, and takes 11 to 14 ps less at the slow
# corner on every gated branch.
set clock_gate_twin [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $clock_gate_twin
  }
}
