# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 1 [get_ports tx_clk]

# MODE
# Functional mode: the clock muxes select rx_clk and spi_sclk, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# The timer stops constants at a pad cell, so the pad's core pin is held too.
set_case_analysis 0 [get_pins u_pad_test_mode.u_cell/p2c]
# Functional mode: the scan enable is held low, so tx_data carries the output link.
set_case_analysis 0 [get_ports scan_en]
# The timer stops constants at a pad cell, so the pad's core pin is held too.
set_case_analysis 0 [get_pins u_pad_scan_en.u_cell/p2c]

source [file join [file dirname [info script]] common.sdc]

# INPUT LINK
set link_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock rx_clk -max 4.5 $link_inputs
set_input_delay -clock rx_clk -min 0.0 $link_inputs

# OUTPUT LINK
set link_outputs [get_ports {tx_valid tx_data[*]}]
set_output_delay -clock tx_clk -max 5.0 $link_outputs
set_output_delay -clock tx_clk -min 0.0 $link_outputs

# SPI
# In SPI mode 0 the master changes spi_cs_n and spi_mosi on the falling spi_sclk edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# INTERRUPT
set_output_delay -clock clk -max 8.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]
# The irq register loads only when the free-running phase flop enables it, every second clk
# cycle (an assertion in the RTL holds this), so irq has two cycles to reach the FPGA.
set_multicycle_path -setup 2 -to [get_ports irq]
# Hold stays on the launch edge of the two-cycle irq path.
set_multicycle_path -hold 1 -to [get_ports irq]

# CLOCK CROSSINGS
# Link FIFO write pointer and words into the core: Gray pointer through synchronizers, words read
# only after their pointer, so the bound of one core period only limits skew between bits.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
# The same crossing has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# Link FIFO read pointer and link reset back into the link domain, through synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
# The same crossing has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
# SPI request toggle and held access into the core: the toggle is synchronized, and the held
# access is read only after it, so the bound only limits skew between bits.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# The same crossing has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# SPI read data back into the SPI domain: it is held for the eight spi_sclk periods of the
# dummy byte before the shift register loads it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# The same crossing has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# RESET
# rst_n is asynchronous: it is released through the reset synchronizers of clk and rx_clk, so only
# its delay to them is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Asserting rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
