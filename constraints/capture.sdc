# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
# tx_clk stays a forwarded clock in test mode, so the port is timed as a clock and not as data.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 1 [get_ports tx_clk]

# MODE
# Test mode: the clock muxes put the rx_clk and spi_sclk domains on clk, and rst_n bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The timer stops constants at a pad cell, so the pad's core pin is held too.
set_case_analysis 1 [get_pins u_pad_test_mode.u_cell/p2c]
# Scan capture: the functional paths are timed at the core clock with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# The timer stops constants at a pad cell, so the pad's core pin is held too.
set_case_analysis 0 [get_pins u_pad_scan_en.u_cell/p2c]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] test_ports.sdc]

# CAPTURE OUTPUTS
# The chip forwards clk on tx_clk in test mode too, and the tester strobes the captured
# outputs on tx_clk at 40% of its period, as the module FPGA does with the output link.
# A generated clock reads a period of 0 until timing is updated, so the budget takes the
# period of clk, which tx_clk divides by one.
set test_outputs [get_ports {tx_valid tx_data[*] irq spi_miso}]
set_output_delay -clock tx_clk -max [expr {0.4 * $test_period}] $test_outputs
set_output_delay -clock tx_clk -min 0.0 $test_outputs
