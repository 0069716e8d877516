# ----------------------------------------------------------------------------
# clock_case.sdc    clocks of the clock tree failing cases (ps, fF)
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
create_generated_clock -name ctrl_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_ctrl_gate/GCLK]
