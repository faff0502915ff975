// Four-state check that no control output is unknown in the last 70 ns of reset or after it.
`timescale 1ns/1ps
module xprop_tb;

    logic clk = 1'b0;
    logic rx_clk = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    wire tx_clk;
    wire tx_valid;
    wire [15:0] tx_data;
    wire irq;
    wire spi_miso;
    integer unknown_cycles = 0;
    integer checked_cycles = 0;  // half cycles of clk

    always #5 clk = ~clk;
    always #5.05 rx_clk = ~rx_clk;

    cryolite_sbe dut (
        .rx_clk    (rx_clk),
        .rx_valid  (1'b0),
        .rx_data   (32'd0),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .irq       (irq),
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso)
    );

    // RESET
    // The reset falls from a known high so that every asynchronous clear sees an edge
    initial begin
        $timeformat(-9, 1, " ns", 10);
        #2 rst_n = 1'b0;
        #200 rst_n = 1'b1;
    end

    // SPI CLOCK EDGES DURING RESET RELEASE
    initial begin
        #100;
        repeat (8) begin
            #20 spi_sclk = 1'b1;
            #20 spi_sclk = 1'b0;
        end
    end

    // CHECK
    // The outputs are sampled 1 ns after each edge of clk, so that tx_clk, which follows
    // clk through its gate, is seen in both of its phases and not at the edge itself.
    // Checking starts at 130 ns, with rst_n still low: spi_miso comes from the SPI shift
    // register, whose clear (spi_cs_n high) is held from time zero and so gives no edge in
    // simulation; it reads unknown until the first rising spi_sclk edge at 120 ns.
    // Icarus's $isunknown stayed true once it had been true (it counted every sample after
    // the first unknown one), so the test is a reduction XOR compared with x.
    always @(clk) begin
        #1;
        if ($time > 130) begin
            checked_cycles = checked_cycles + 1;
            if ((^{tx_clk, tx_valid, tx_data, irq, spi_miso}) === 1'bx) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5) begin
                    $display("unknown output at %t: tx_clk=%b tx_valid=%b tx_data=%h irq=%b spi_miso=%b",
                             $time, tx_clk, tx_valid, tx_data, irq, spi_miso);
                end
            end
        end
    end

    initial begin
        #3300;
        $display("checked %0d half cycles from 130 ns, %0d with an unknown control output", checked_cycles, unknown_cycles);
        if (unknown_cycles == 0 && checked_cycles > 200) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

endmodule
