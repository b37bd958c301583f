# Functional constraints with an unconstrained output, a name that matches nothing and a setup
# margin that the layout cannot meet, for check-flow-bad

source constraints/func.sdc

unset_output_delay -clock clk [get_ports fe_ready]
set_input_delay 1.0 -clock clk [get_ports fe_valid_typo]
set_clock_uncertainty -setup 2.0 [get_clocks clk]
