kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling on the synthesized count

[timing]
max_delay_ns = 10.0                # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# INPUT LINK
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

# OUTPUT LINK
[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

# SPI
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

# INTERRUPT
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# SCAN
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the virus power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_frame_rate_khz"
min = 45.0

[[goal]]
figure = "bench_latency_cycles"
max = 2160

# OUTLINE
# Fixed at RTL freeze: 56% of a 2,026.08 um square core for the frozen cell and SRAM area,
# inside a 2,751.84 um square die.
[[goal]]
figure = "die_area_um2"
min = 7572620.0
max = 7572627.0

[[goal]]
figure = "die_width_um"
min = 2751.83
max = 2751.85

[[goal]]
figure = "die_height_um"
min = 2751.83
max = 2751.85
