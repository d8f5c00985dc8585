# ---------------------------------------------------------------
# no_limit.sdc: bank clock without a clock-path slew limit
# ---------------------------------------------------------------
create_clock -name clk -period 833 [get_ports clk]
