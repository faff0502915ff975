# TEST PORTS
set test_period [get_property [get_clocks clk] period]
set test_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max [expr {0.4 * $test_period}] $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
set test_outputs [get_ports {tx_valid tx_data[*] irq spi_miso}]
set_output_delay -clock clk -max [expr {0.4 * $test_period}] $test_outputs
set_output_delay -clock clk -min 0.0 $test_outputs
