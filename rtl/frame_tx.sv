// Output buffer write, serializer with CRC, and tx_clk forwarding.
module frame_tx (
    input wire clk,
    input wire rst_n,
    input wire pipe_rst_n,
    input wire scan_shift,
    input wire tx_clk_on,
    input wire in_valid,
    input wire in_last,
    input wire [9:0] in_pixel,
    input wire [15:0] in_a0,
    input wire [15:0] in_a1,
    output logic fill_done,
    output logic ob_write,
    output logic [9:0] ob_write_addr,
    output logic [31:0] ob_write_data,
    input wire send_start,
    output logic send_done,
    output logic busy,
    output logic ob_read,
    output logic [9:0] ob_read_addr,
    input wire [31:0] ob_read_data,
    output wire tx_clk,
    output logic tx_valid,
    output logic [15:0] tx_data
);

    localparam logic [15:0] CRC_POLY = 16'h1021;
    localparam logic [15:0] CRC_INIT = 16'hFFFF;

    // Serializer steps after send_start: the read of pixel k is made at step 2k, its A0 is
    // loaded at step 2k + 3 and its A1 at step 2k + 4, then the CRC word at step 2051.
    localparam logic [11:0] FIRST_LOAD = 12'd3;
    localparam logic [11:0] LAST_LOAD = 12'd2050;
    localparam logic [11:0] CRC_STEP = 12'd2051;
    localparam logic [11:0] DONE_STEP = 12'd2052;

    logic [11:0] step;
    logic load;
    logic [15:0] word;
    logic [15:0] crc;
    logic [15:0] crc_next;

    // OUTPUT BUFFER WRITE
    // The results come from decomp registers and the SRAM wrapper registers them again.
    assign ob_write = in_valid;
    assign ob_write_addr = in_pixel;
    assign ob_write_data = {in_a1, in_a0};

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            fill_done <= 1'b0;
        end else begin
            fill_done <= in_valid & in_last;
        end
    end

    // SERIALIZER STEPS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            send_done <= 1'b0;
        end else begin
            if (send_start) begin
                busy <= 1'b1;
            end else if (step == DONE_STEP) begin
                busy <= 1'b0;
            end
            if (busy) begin
                step <= step + 12'd1;
            end else begin
                step <= '0;
            end
            send_done <= (step == DONE_STEP);
        end
    end

    assign ob_read = busy & ~step[11] & ~step[0];
    assign ob_read_addr = step[10:1];

    // OUTPUT WORD AND CRC
    assign load = (step >= FIRST_LOAD) & (step <= LAST_LOAD);
    assign word = step[0] ? ob_read_data[15:0] : ob_read_data[31:16];

    function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [15:0] data);
        logic [15:0] value;
        value = crc_in;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            value = {value[14:0], 1'b0} ^ (CRC_POLY & {16{value[15] ^ data[bit_index]}});
        end
        return value;
    endfunction

    assign crc_next = crc_step(crc, word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= CRC_INIT;
            tx_valid <= 1'b0;
            tx_data <= '0;
        end else begin
            if (send_start) begin
                crc <= CRC_INIT;
            end else if (load) begin
                crc <= crc_next;
            end
            tx_valid <= load | (step == CRC_STEP);
            if (load) begin
                tx_data <= word;
            end else if (step == CRC_STEP) begin
                tx_data <= crc;
            end else begin
                tx_data <= '0;
            end
        end
    end

    // FORWARDED CLOCK
    clock_gate u_tx_clock_gate (
        .clk         (clk),
        .enable      (tx_clk_on),
        .test_enable (scan_shift),
        .gated_clk   (tx_clk)
    );

endmodule
