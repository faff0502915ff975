// Scan shift check of the stitched netlist through all eight chains.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam time PERIOD = 40ns;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic        rx_clk = 1'b0;
    logic        rx_valid = 1'b0;
    logic [31:0] rx_data = '0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b0;                // SPI access state clears while it is high
    logic        spi_mosi = 1'b0;
    wire         tx_clk;
    wire         tx_valid;
    wire  [15:0] tx_data;
    wire         irq;
    wire         spi_miso;

    cryolite_sbe dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .irq       (irq),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso)
    );

    always #(PERIOD / 2) clk = ~clk;

    // STIMULUS AND CHECK
    // Bit m enters a chain at rising edge m and leaves its last flop after rising edge
    // m + length - 1, so it is read at the falling edge before rising edge m + length.
    int          length [CHAINS];
    int          errors [CHAINS];
    int          checked [CHAINS];
    bit          pattern [CHAINS][$];
    logic [30:0] lfsr;
    int          longest;
    int          pattern_bits;
    int          failed;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("FAIL: no +length%0d given", chain);
                $fatal(1);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        pattern_bits = 2 * longest + 31;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 31'h2545F491 ^ (31'(chain + 1) * 31'h0019_660D);
            for (int index = 0; index < pattern_bits; index++) begin
                lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                pattern[chain].push_back(lfsr[0]);
            end
            errors[chain] = 0;
            checked[chain] = 0;
        end

        @(negedge clk);
        for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int sent = cycle - length[chain];
                if (sent >= 0 && sent < pattern_bits) begin
                    checked[chain]++;
                    if (tx_data[chain] !== pattern[chain][sent]) begin
                        if (errors[chain] < 4) begin
                            $display("chain %0d: bit %0d read %b, expected %b", chain, sent,
                                     tx_data[chain], pattern[chain][sent]);
                        end
                        errors[chain]++;
                    end
                end
                rx_data[chain] = (cycle < pattern_bits) ? pattern[chain][cycle] : 1'b0;
            end
            @(negedge clk);
        end

        // RESULT
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && checked[chain] == pattern_bits) begin
                $display("chain %0d  length %0d  PASS  (%0d bits)", chain, length[chain], checked[chain]);
            end else begin
                $display("chain %0d  length %0d  FAIL  (%0d of %0d bits wrong)", chain, length[chain],
                         errors[chain], checked[chain]);
                failed++;
            end
        end
        if (failed > 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, pattern_bits);
        $finish;
    end

endmodule

// CELL MODELS
// read_liberty leaves out the clock gate, which Liberty gives as a state table. The lockup
// latch is modelled here as well, so that both level-sensitive cells use always_latch.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_dllrq_1 (
    input  wire  D,
    input  wire  GATE_N,
    input  wire  RESET_B,
    output logic Q
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (!GATE_N) begin
            Q = D;
        end
    end

endmodule
