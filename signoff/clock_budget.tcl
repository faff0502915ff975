# POWER PER CLOCK ROOT (mW)
array set clock_budget_mw {
    clk 9.0
    pipeline 11.0
    "other gates" 0.5
    rx_clk 5.0
    spi_sclk 0.5
    total 26.0
}

# MEAN CLK DOMAIN ARRIVAL AT THE SLOW CORNER, LATE AND DERATED (ns)
set insertion_limit_ns(clk_domain) 4.33
