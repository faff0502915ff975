// Charge-sharing correction of the four counts of one pixel per slot.
module charge_share (
    input wire clk,
    input wire rst_n,
    input wire [119:0] coeffs,
    input wire in_valid,
    input wire in_last,
    input wire [9:0] in_pixel,
    input wire [63:0] in_north,
    input wire [63:0] in_west,
    input wire [63:0] in_centre,
    input wire [63:0] in_east,
    input wire [63:0] in_south,
    output logic out_valid,
    output logic out_last,
    output logic [9:0] out_pixel,
    output logic [63:0] out_counts
);

    // COEFFICIENTS
    logic [11:0] alpha01;
    logic [11:0] alpha02;
    logic [11:0] alpha03;
    logic [11:0] alpha12;
    logic [11:0] alpha13;
    logic [11:0] alpha23;
    logic [11:0] beta [0:3];

    assign alpha01 = coeffs[11:0];
    assign alpha02 = coeffs[23:12];
    assign alpha03 = coeffs[35:24];
    assign alpha12 = coeffs[47:36];
    assign alpha13 = coeffs[59:48];
    assign alpha23 = coeffs[71:60];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            beta[k] = coeffs[72 + 12 * k +: 12];
        end
    end

    // NEIGHBOUR SUMS
    logic [17:0] neighbour_sum [0:3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            neighbour_sum[k] = 18'(in_north[16 * k +: 16]) + 18'(in_west[16 * k +: 16])
                             + 18'(in_east[16 * k +: 16]) + 18'(in_south[16 * k +: 16]);
        end
    end

    // INPUT REGISTERS
    // second is high in the slot's second cycle, when the operands take the beta terms
    logic        second;
    logic        third;
    logic        fourth;
    logic [17:0] sum_held [0:3];
    logic [63:0] centre;
    logic [9:0]  pixel_held;
    logic        last_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
            third <= 1'b0;
            fourth <= 1'b0;
            for (int k = 0; k < 4; k++) begin
                sum_held[k] <= '0;
            end
            centre <= '0;
            pixel_held <= '0;
            last_held <= 1'b0;
        end else begin
            second <= in_valid;
            third <= second;
            fourth <= third;
            if (in_valid) begin
                for (int k = 0; k < 4; k++) begin
                    sum_held[k] <= neighbour_sum[k];
                end
                centre <= in_centre;
                pixel_held <= in_pixel;
                last_held <= in_last;
            end
        end
    end

    // MULTIPLIER INPUTS
    // The first cycle selects the centre counts and the alphas, the second the neighbour sums
    // with the betas and c3 with alpha23
    logic [17:0] multiplicand [0:4];
    logic [11:0] multiplier [0:4];

    always_comb begin
        if (second) begin
            for (int k = 0; k < 4; k++) begin
                multiplicand[k] = sum_held[k];
                multiplier[k] = beta[k];
            end
            multiplicand[4] = 18'(centre[63:48]);
            multiplier[4] = alpha23;
        end else begin
            multiplicand[0] = 18'(in_centre[31:16]);
            multiplier[0] = alpha01;
            multiplicand[1] = 18'(in_centre[47:32]);
            multiplier[1] = alpha02;
            multiplicand[2] = 18'(in_centre[63:48]);
            multiplier[2] = alpha03;
            multiplicand[3] = 18'(in_centre[47:32]);
            multiplier[3] = alpha12;
            multiplicand[4] = 18'(in_centre[63:48]);
            multiplier[4] = alpha13;
        end
    end

    // OPERAND REGISTERS
    // The operand select drives some 150 mux bits, so it gets a cycle of its own before the multipliers
    logic [17:0] operand_a [0:4];
    logic [11:0] operand_b [0:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int m = 0; m < 5; m++) begin
                operand_a[m] <= '0;
                operand_b[m] <= '0;
            end
        end else if (in_valid | second) begin
            for (int m = 0; m < 5; m++) begin
                operand_a[m] <= multiplicand[m];
                operand_b[m] <= multiplier[m];
            end
        end
    end

    // PRODUCTS AND ALPHA PARTIAL SUMS
    logic [29:0] product [0:4];
    logic [30:0] partial0;
    logic [30:0] partial1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int m = 0; m < 5; m++) begin
                product[m] <= '0;
            end
            partial0 <= '0;
            partial1 <= '0;
        end else begin
            if (second | third) begin
                for (int m = 0; m < 5; m++) begin
                    product[m] <= operand_a[m] * operand_b[m];
                end
            end
            if (third) begin
                partial0 <= 31'(product[0]) + 31'(product[1]) + 31'(product[2]);
                partial1 <= 31'(product[3]) + 31'(product[4]);
            end
        end
    end

    // LATE PIXEL REGISTERS
    // The next pixel's window arrives while this one is subtracted, so its centre moves on
    logic [63:0] centre_late;
    logic [9:0]  pixel_late;
    logic        last_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            centre_late <= '0;
            pixel_late <= '0;
            last_late <= 1'b0;
        end else if (third) begin
            centre_late <= centre;
            pixel_late <= pixel_held;
            last_late <= last_held;
        end
    end

    // SUBTRACT AND CLAMP
    logic [31:0] total [0:3];
    logic [16:0] difference [0:3];
    logic [15:0] corrected [0:3];

    always_comb begin
        total[0] = 32'(partial0) + 32'(product[0]);
        total[1] = 32'(partial1) + 32'(product[1]);
        total[2] = 32'(product[2]) + 32'(product[4]);
        total[3] = 32'(product[3]);
        // A loss of 2^16 or more always clamps, so only bits 27:12 are subtracted
        for (int k = 0; k < 4; k++) begin
            difference[k] = 17'(centre_late[16 * k +: 16]) - 17'(total[k][27:12]);
            if (total[k][31:28] != 4'd0 || difference[k][16]) begin
                corrected[k] = '0;
            end else begin
                corrected[k] = difference[k][15:0];
            end
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_pixel <= '0;
            out_counts <= '0;
        end else begin
            out_valid <= fourth;
            if (fourth) begin
                out_last <= last_late;
                out_pixel <= pixel_late;
                out_counts <= {corrected[3], corrected[2], corrected[1], corrected[0]};
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        in_valid_spacing: assert (!(in_valid === 1'b1 && second === 1'b1));
    end

endmodule
