# ---------------------------------------------------------------
# no_pins.sdc: a second clock that reaches no pin
# ---------------------------------------------------------------
create_clock -name clk -period 833 [get_ports clk]

# A clock without a source has no tree to measure.
create_clock -name virtual_clk -period 833

# Loose enough that the bank's own tree meets it
set_max_transition -clock_path 320 [all_clocks]
