// Cryolite-SBE chip: pad ring around the spectral binning core.
module cryolite_sbe (
    // INPUT LINK
    input  wire        rx_clk,
    input  wire        rx_valid,
    input  wire [31:0] rx_data,

    // OUTPUT LINK
    output wire        tx_clk,
    output wire        tx_valid,
    output wire [15:0] tx_data,
    output wire        irq,

    // CLOCK, RESET AND TEST
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    // SPI
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    wire        core_rx_clk;
    wire        core_rx_valid;
    wire [31:0] core_rx_data;
    wire        core_tx_clk;
    wire        core_tx_valid;
    wire [15:0] core_tx_data;
    wire        core_irq;
    wire        core_clk;
    wire        core_rst_n;
    wire        core_scan_en;
    wire        core_test_mode;
    wire        core_spi_sclk;
    wire        core_spi_cs_n;
    wire        core_spi_mosi;
    wire        core_spi_miso;

    // INPUT PADS
    pad_in u_pad_rx_clk (.pad(rx_clk), .core(core_rx_clk));
    pad_in u_pad_rx_valid (.pad(rx_valid), .core(core_rx_valid));
    pad_in u_pad_clk (.pad(clk), .core(core_clk));
    pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
    pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
    pad_in u_pad_test_mode (.pad(test_mode), .core(core_test_mode));
    pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(core_spi_sclk));
    pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(core_spi_cs_n));
    pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(core_spi_mosi));

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_rx_data
        pad_in u_pad (.pad(rx_data[bit_index]), .core(core_rx_data[bit_index]));
    end

    // OUTPUT PADS
    // The output link drives 5 pF of board load at 100 MHz, so it gets the 30 mA cell.
    pad_out #(.DRIVE_MA(30)) u_pad_tx_clk (.core(core_tx_clk), .pad(tx_clk));
    pad_out #(.DRIVE_MA(30)) u_pad_tx_valid (.core(core_tx_valid), .pad(tx_valid));
    pad_out #(.DRIVE_MA(16)) u_pad_irq (.core(core_irq), .pad(irq));
    pad_out #(.DRIVE_MA(16)) u_pad_spi_miso (.core(core_spi_miso), .pad(spi_miso));

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_tx_data
        pad_out #(.DRIVE_MA(30)) u_pad (.core(core_tx_data[bit_index]), .pad(tx_data[bit_index]));
    end

    // SUPPLY PADS
    pad_supply #(.KIND("vdd")) u_pad_vdd_west0 ();
    pad_supply #(.KIND("vss")) u_pad_vss_west0 ();
    pad_supply #(.KIND("vdd")) u_pad_vdd_west1 ();
    pad_supply #(.KIND("vss")) u_pad_vss_west1 ();
    pad_supply #(.KIND("vdd")) u_pad_vdd_north0 ();
    pad_supply #(.KIND("vss")) u_pad_vss_north0 ();
    pad_supply #(.KIND("vdd")) u_pad_vdd_east0 ();
    pad_supply #(.KIND("vss")) u_pad_vss_east0 ();
    pad_supply #(.KIND("vdd")) u_pad_vdd_south0 ();
    pad_supply #(.KIND("vss")) u_pad_vss_south0 ();
    pad_supply #(.KIND("vdd")) u_pad_vdd_south1 ();
    pad_supply #(.KIND("vss")) u_pad_vss_south1 ();
    pad_supply #(.KIND("iovdd")) u_pad_iovdd_west ();
    pad_supply #(.KIND("iovss")) u_pad_iovss_west ();
    pad_supply #(.KIND("iovdd")) u_pad_iovdd_north ();
    pad_supply #(.KIND("iovss")) u_pad_iovss_north ();
    pad_supply #(.KIND("iovdd")) u_pad_iovdd_east ();
    pad_supply #(.KIND("iovss")) u_pad_iovss_east ();
    pad_supply #(.KIND("iovdd")) u_pad_iovdd_south ();
    pad_supply #(.KIND("iovss")) u_pad_iovss_south ();

    // CORE
    sbe_core u_core (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_en   (core_scan_en),
        .test_mode (core_test_mode),
        .rx_clk    (core_rx_clk),
        .rx_valid  (core_rx_valid),
        .rx_data   (core_rx_data),
        .tx_clk    (core_tx_clk),
        .tx_valid  (core_tx_valid),
        .tx_data   (core_tx_data),
        .irq       (core_irq),
        .spi_sclk  (core_spi_sclk),
        .spi_cs_n  (core_spi_cs_n),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso)
    );

endmodule
