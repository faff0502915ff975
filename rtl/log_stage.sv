// Base-2 logarithm of four counts by table and linear interpolation.
module log_stage #(
    parameter int LOG_TABLE_ENTRIES = 64
) (
    input wire clk,
    input wire rst_n,
    input wire in_valid,
    input wire in_last,
    input wire [9:0] in_pixel,
    input wire [63:0] in_counts,
    output logic out_valid,
    output logic out_last,
    output logic [9:0] out_pixel,
    output logic [63:0] out_values
);

    localparam int INDEX_BITS = $clog2(LOG_TABLE_ENTRIES);
    localparam int REMAINDER_BITS = 15 - INDEX_BITS;
    localparam int STEP_BITS = 7;    // widest step is 91, at 32 entries

    // TABLES
    // Entry i holds V[i] and the step to V[i + 1]. V[i] is below 2048 for i < T, which fits 11 bits.
    function automatic logic [LOG_TABLE_ENTRIES * 11 - 1:0] value_table();
        logic [LOG_TABLE_ENTRIES * 11 - 1:0] table_bits;
        for (int i = 0; i < LOG_TABLE_ENTRIES; i++) begin
            table_bits[11 * i +: 11] = 11'(sbe_log_pkg::log_table_value(LOG_TABLE_ENTRIES, i));
        end
        return table_bits;
    endfunction

    function automatic logic [LOG_TABLE_ENTRIES * STEP_BITS - 1:0] step_table();
        logic [LOG_TABLE_ENTRIES * STEP_BITS - 1:0] table_bits;
        for (int i = 0; i < LOG_TABLE_ENTRIES; i++) begin
            table_bits[STEP_BITS * i +: STEP_BITS] = STEP_BITS'(sbe_log_pkg::log_table_value(LOG_TABLE_ENTRIES, i + 1)
                                                                - sbe_log_pkg::log_table_value(LOG_TABLE_ENTRIES, i));
        end
        return table_bits;
    endfunction

    localparam logic [LOG_TABLE_ENTRIES * 11 - 1:0] VALUE_TABLE = value_table();
    localparam logic [LOG_TABLE_ENTRIES * STEP_BITS - 1:0] STEP_TABLE = step_table();

    // NORMALISE AND LOOK UP
    // A count of zero normalises like a count of one, which gives log2(max(c, 1))
    logic [15:0]                 shifted [0:3];
    logic [3:0]                  zeros [0:3];
    logic [INDEX_BITS - 1:0]     index [0:3];
    logic [3:0]                  exponent_next [0:3];
    logic [10:0]                 value_next [0:3];
    logic [STEP_BITS - 1:0]      step_next [0:3];
    logic [REMAINDER_BITS - 1:0] remainder_next [0:3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            shifted[k] = in_counts[16 * k +: 16];
            zeros[k] = '0;
            if (shifted[k][15:8] == 8'd0) begin
                shifted[k] = shifted[k] << 8;
                zeros[k][3] = 1'b1;
            end
            if (shifted[k][15:12] == 4'd0) begin
                shifted[k] = shifted[k] << 4;
                zeros[k][2] = 1'b1;
            end
            if (shifted[k][15:14] == 2'd0) begin
                shifted[k] = shifted[k] << 2;
                zeros[k][1] = 1'b1;
            end
            if (!shifted[k][15]) begin
                shifted[k] = shifted[k] << 1;
                zeros[k][0] = 1'b1;
            end
            exponent_next[k] = ~zeros[k];
            index[k] = shifted[k][14 -: INDEX_BITS];
            remainder_next[k] = shifted[k][REMAINDER_BITS - 1:0];
            value_next[k] = VALUE_TABLE[11 * index[k] +: 11];
            step_next[k] = STEP_TABLE[STEP_BITS * index[k] +: STEP_BITS];
        end
    end

    logic                        second;
    logic [3:0]                  exponent [0:3];
    logic [10:0]                 value [0:3];
    logic [STEP_BITS - 1:0]      step [0:3];
    logic [REMAINDER_BITS - 1:0] remainder [0:3];
    logic [9:0]                  pixel_held;
    logic                        last_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
            for (int k = 0; k < 4; k++) begin
                exponent[k] <= '0;
                value[k] <= '0;
                step[k] <= '0;
                remainder[k] <= '0;
            end
            pixel_held <= '0;
            last_held <= 1'b0;
        end else begin
            second <= in_valid;
            if (in_valid) begin
                for (int k = 0; k < 4; k++) begin
                    exponent[k] <= exponent_next[k];
                    value[k] <= value_next[k];
                    step[k] <= step_next[k];
                    remainder[k] <= remainder_next[k];
                end
                pixel_held <= in_pixel;
                last_held <= in_last;
            end
        end
    end

    // INTERPOLATE
    logic [STEP_BITS + REMAINDER_BITS - 1:0] slope [0:3];
    logic [10:0]                             fraction [0:3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            slope[k] = step[k] * remainder[k];
            fraction[k] = value[k] + 11'(slope[k] >> REMAINDER_BITS);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_pixel <= '0;
            out_values <= '0;
        end else begin
            out_valid <= second;
            if (second) begin
                out_last <= last_held;
                out_pixel <= pixel_held;
                for (int k = 0; k < 4; k++) begin
                    out_values[16 * k +: 16] <= {1'b0, exponent[k], fraction[k]};
                end
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        in_valid_spacing: assert (!(in_valid === 1'b1 && second === 1'b1));
    end

endmodule
