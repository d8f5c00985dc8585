# ---------------------------------------------------------------
# cts_prepare.tcl: clock wire estimate before CTS
# ---------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M3
# to M6, most of it on M5, which has 19.
set_wire_rc -clock -layer M5
