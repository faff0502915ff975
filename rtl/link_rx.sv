// Link input registers and one-word hold that marks burst start and end.
module link_rx (
    input wire clk,
    input wire rst_n,
    input wire rx_valid,
    input wire [31:0] rx_data,
    output logic word_valid,
    output logic [33:0] word
);

    logic in_valid;
    logic [31:0] in_data;
    logic gap;
    logic hold_valid;
    logic hold_start;
    logic [31:0] hold_data;

    // PAD REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_data <= '0;
        end else begin
            in_valid <= rx_valid;
            in_data <= rx_data;
        end
    end

    // BURST START
    // The first sample after a reset counts as following a low one, so a word in the first
    // cycle after the release is a start, and a burst running through the release fails framing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 1'b1;
        end else begin
            gap <= ~in_valid;
        end
    end

    // HOLD STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_start <= 1'b0;
            hold_data <= '0;
        end else begin
            hold_valid <= in_valid;
            hold_start <= in_valid & gap;
            hold_data <= in_data;
        end
    end

    assign word_valid = hold_valid;
    assign word = {hold_valid & ~in_valid, hold_start, hold_data};

endmodule
