# TEST PORTS
set test_period [get_property [get_clocks clk] period]
set test_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max [expr {0.4 * $test_period}] $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs

# HELD INPUTS
# The tester holds rst_n high and spi_cs_n low through shift and capture, since both clear
# registers asynchronously and test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports rst_n]
# The timer stops constants at a pad cell, so the pad's core pin is held too.
set_case_analysis 1 [get_pins u_pad_rst_n.u_cell/p2c]
# spi_cs_n is held low for the same reason.
set_case_analysis 0 [get_ports spi_cs_n]
# The timer stops constants at a pad cell, so the pad's core pin is held too.
set_case_analysis 0 [get_pins u_pad_spi_cs_n.u_cell/p2c]
