// Burst framing, CRC check and frame buffer write.
module frame_rx (
    input wire clk,
    input wire rst_n,
    output logic fifo_read,
    input wire [33:0] fifo_word,
    input wire fifo_empty,
    input wire rx_enable,
    input wire fb_free_available,
    output logic take,
    output logic drop,
    output logic good,
    output logic crc_error,
    output logic framing_error,
    output logic busy,
    output logic fb_write,
    output logic [9:0] fb_addr,
    output logic [63:0] fb_data
);

    localparam logic [15:0] CRC_POLY = 16'h1021;
    localparam logic [15:0] CRC_INIT = 16'hFFFF;
    localparam logic [10:0] LAST_COUNT = 11'd2047;

    logic ending;                           // verdict of a taken burst not yet seen
    logic receiving;
    logic single;                           // taken one-word burst awaiting its verdict
    logic [10:0] index;                     // count words of the burst so far
    logic counts_done;
    logic overlong;
    logic [15:0] crc;

    logic head_start;
    logic head_end;
    logic [31:0] head_data;
    logic start_taken;
    logic accept;
    logic [10:0] word_index;
    logic count_word;
    logic length_ok;
    logic crc_ok;
    logic judge;
    logic good_next;
    logic crc_error_next;
    logic framing_error_next;
    logic receiving_next;
    logic single_next;
    logic [31:0] last_word;
    logic [15:0] crc_next;

    // FIFO HEAD
    // Reading pauses while the verdict of a taken burst is on its way to the sequencer, so that
    // the next start word meets up-to-date buffer states. That is one cycle per burst (two
    // after a one-word burst), and the idle cycle between bursts repays it.
    assign fifo_read = ~fifo_empty & ~ending;
    assign head_start = fifo_word[32];
    assign head_end = fifo_word[33];
    assign head_data = fifo_word[31:0];

    // BURST DECISION
    assign start_taken = fifo_read & head_start & ~receiving & rx_enable & fb_free_available;
    assign accept = fifo_read & ((receiving & ~head_start) | start_taken);
    assign word_index = start_taken ? 11'd0 : index;
    assign count_word = start_taken | ~counts_done;

    // CRC OVER ONE 32-BIT WORD
    // The CRC runs one word behind the FIFO head, on the last count word held in fb_data,
    // to keep the FIFO read multiplexer out of the XOR tree.
    assign last_word = index[0] ? fb_data[31:0] : fb_data[63:32];

    function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [31:0] data);
        logic [15:0] value;
        value = crc_in;
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            value = {value[14:0], 1'b0} ^ (CRC_POLY & {16{value[15] ^ data[bit_index]}});
        end
        return value;
    endfunction

    assign crc_next = crc_step(crc, last_word);

    // VERDICT
    // A start word inside a taken burst can only follow a lost end word. It closes the open
    // burst as a framing error and its own burst is dropped.
    assign length_ok = counts_done & ~overlong;
    assign crc_ok = (head_data[31:16] == 16'd0) & (head_data[15:0] == crc_next);
    assign judge = accept & head_end & ~start_taken;
    assign good_next = judge & length_ok & crc_ok;
    assign crc_error_next = judge & length_ok & ~crc_ok;
    assign framing_error_next = (judge & ~length_ok) | (fifo_read & head_start & receiving) | single;

    assign receiving_next = accept ? ~head_end : receiving & ~(fifo_read & head_start);
    assign single_next = start_taken & head_end;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ending <= 1'b0;
            receiving <= 1'b0;
            single <= 1'b0;
            busy <= 1'b0;
            take <= 1'b0;
            drop <= 1'b0;
            good <= 1'b0;
            crc_error <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            ending <= (accept & head_end) | single;
            receiving <= receiving_next;
            single <= single_next;
            busy <= receiving_next | single_next;
            take <= start_taken;
            drop <= fifo_read & head_start & ~start_taken;
            good <= good_next;
            crc_error <= crc_error_next;
            framing_error <= framing_error_next;
        end
    end

    // WORD COUNT AND CRC
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
            counts_done <= 1'b0;
            overlong <= 1'b0;
            crc <= '0;
        end else if (accept) begin
            if (count_word) begin
                index <= word_index + 11'd1;
                counts_done <= (word_index == LAST_COUNT);
                overlong <= 1'b0;
                crc <= start_taken ? CRC_INIT : crc_next;
            end else if (!head_end) begin
                overlong <= 1'b1;
            end
        end
    end

    // FRAME BUFFER WRITE
    // Word 2p waits in the low half until word 2p + 1 arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_write <= 1'b0;
            fb_addr <= '0;
            fb_data <= '0;
        end else begin
            fb_write <= accept & count_word & word_index[0];
            fb_addr <= index[10:1];
            if (accept & count_word & ~word_index[0]) begin
                fb_data[31:0] <= head_data;
            end
            if (accept & count_word & word_index[0]) begin
                fb_data[63:32] <= head_data;
            end
        end
    end

endmodule
