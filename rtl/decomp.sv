// Calibration fetch and upload, and the two basis MAC lanes.
module decomp (
    input wire clk,
    input wire rst_n,
    input wire pipe_rst_n,
    input wire in_valid,
    input wire in_last,
    input wire [9:0] in_pixel,
    input wire [63:0] in_values,
    output logic cal_req_en,
    output logic cal_req_write,
    output logic [9:0] cal_req_addr,
    output logic [191:0] cal_req_wdata,
    input wire [191:0] cal_rdata,
    input wire cal_write_request,
    input wire [9:0] cal_write_pixel,
    input wire [191:0] cal_write_data,
    output logic cal_write_done,
    input wire cal_read_request,
    input wire [9:0] cal_read_pixel,
    output logic [191:0] cal_read_data,
    output logic cal_read_done,
    output logic out_valid,
    output logic out_last,
    output logic [9:0] out_pixel,
    output logic [15:0] out_a0,
    output logic [15:0] out_a1
);

    // CALIBRATION PORT
    logic       write_go;
    logic       read_go;
    logic       read_busy;
    logic [3:0] read_pipe;    // read-back request, one bit per cycle after it

    // A fetch takes the port in the cycle after in_valid, and an upload waits for a cycle without one
    assign write_go = cal_write_request & ~cal_write_done & ~in_valid;
    assign read_busy = (|read_pipe) | cal_read_done;
    assign read_go = cal_read_request & ~read_busy & ~in_valid & ~write_go;

    // The staged words are held until the done pulse, so they drive the SRAM inputs directly
    assign cal_req_wdata = cal_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_req_en <= 1'b0;
            cal_req_write <= 1'b0;
            cal_req_addr <= '0;
        end else begin
            cal_req_en <= in_valid | write_go | read_go;
            cal_req_write <= write_go;
            if (in_valid) begin
                cal_req_addr <= in_pixel;
            end else if (write_go) begin
                cal_req_addr <= cal_write_pixel;
            end else if (read_go) begin
                cal_req_addr <= cal_read_pixel;
            end
        end
    end

    // UPLOAD AND READ-BACK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_write_done <= 1'b0;
            read_pipe <= '0;
            cal_read_done <= 1'b0;
            cal_read_data <= '0;
        end else begin
            cal_write_done <= write_go;
            read_pipe <= {read_pipe[2:0], read_go};
            cal_read_done <= read_pipe[3];
            if (read_pipe[3]) begin
                cal_read_data <= cal_rdata;
            end
        end
    end

    // PIXEL TAGS AND LOG VALUES
    // stage[k] is high k cycles after in_valid. The calibration words arrive in stage 4.
    logic [7:1]  stage;
    logic [63:0] log_first;
    logic [63:0] log_second;
    logic [9:0]  pixel_first;
    logic [9:0]  pixel_second;
    logic [9:0]  pixel_third;
    logic [9:0]  pixel_fourth;
    logic        last_first;
    logic        last_second;
    logic        last_third;
    logic        last_fourth;

    // A new pixel can come every second cycle, so every tag register is held for two
    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            stage <= '0;
            log_first <= '0;
            log_second <= '0;
            pixel_first <= '0;
            pixel_second <= '0;
            pixel_third <= '0;
            pixel_fourth <= '0;
            last_first <= 1'b0;
            last_second <= 1'b0;
            last_third <= 1'b0;
            last_fourth <= 1'b0;
        end else begin
            stage <= {stage[6:1], in_valid};
            if (in_valid) begin
                log_first <= in_values;
                pixel_first <= in_pixel;
                last_first <= in_last;
            end
            if (stage[2]) begin
                log_second <= log_first;
                pixel_second <= pixel_first;
                last_second <= last_first;
            end
            if (stage[4]) begin
                pixel_third <= pixel_second;
                last_third <= last_second;
            end
            if (stage[6]) begin
                pixel_fourth <= pixel_third;
                last_fourth <= last_third;
            end
        end
    end

    // REFERENCE SUBTRACT
    logic signed [16:0] difference [0:3];
    logic signed [15:0] matrix [0:1][0:3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            difference[k] = $signed({1'b0, cal_rdata[16 * k +: 16]}) - $signed({1'b0, log_second[16 * k +: 16]});
            matrix[0][k] = $signed(cal_rdata[64 + 16 * k +: 16]);
            matrix[1][k] = $signed(cal_rdata[128 + 16 * k +: 16]);
        end
    end

    // MULTIPLIER OPERANDS
    // Stage 4 loads k = 0, 1 and holds k = 2, 3, which stage 5 moves in
    logic signed [16:0] operand_p [0:1];
    logic signed [15:0] operand_m [0:1][0:1];
    logic signed [16:0] hold_p [0:1];
    logic signed [15:0] hold_m [0:1][0:1];

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            for (int j = 0; j < 2; j++) begin
                operand_p[j] <= '0;
                hold_p[j] <= '0;
                for (int b = 0; b < 2; b++) begin
                    operand_m[b][j] <= '0;
                    hold_m[b][j] <= '0;
                end
            end
        end else if (stage[4]) begin
            for (int j = 0; j < 2; j++) begin
                operand_p[j] <= difference[j];
                hold_p[j] <= difference[j + 2];
                for (int b = 0; b < 2; b++) begin
                    operand_m[b][j] <= matrix[b][j];
                    hold_m[b][j] <= matrix[b][j + 2];
                end
            end
        end else if (stage[5]) begin
            for (int j = 0; j < 2; j++) begin
                operand_p[j] <= hold_p[j];
                for (int b = 0; b < 2; b++) begin
                    operand_m[b][j] <= hold_m[b][j];
                end
            end
        end
    end

    // PRODUCTS
    logic signed [32:0] product [0:1][0:1];

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            for (int b = 0; b < 2; b++) begin
                for (int j = 0; j < 2; j++) begin
                    product[b][j] <= '0;
                end
            end
        end else if (stage[5] | stage[6]) begin
            for (int b = 0; b < 2; b++) begin
                for (int j = 0; j < 2; j++) begin
                    product[b][j] <= operand_p[j] * operand_m[b][j];
                end
            end
        end
    end

    // ACCUMULATE AND SATURATE
    // Stage 6 forms s_b0 from products 0 and 1, stage 7 adds products 2 and 3 to it
    logic signed [31:0] accumulator [0:1];
    logic signed [31:0] addend [0:1];
    logic signed [35:0] sum [0:1];
    logic signed [31:0] saturated [0:1];
    logic signed [32:0] biased [0:1];
    logic signed [17:0] rounded [0:1];
    logic signed [15:0] result [0:1];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            addend[b] = stage[7] ? accumulator[b] : 32'sd0;
            sum[b] = 36'(addend[b]) + 36'(product[b][0]) + 36'(product[b][1]);
            if (sum[b][35:31] == 5'b00000 || sum[b][35:31] == 5'b11111) begin
                saturated[b] = sum[b][31:0];
            end else if (sum[b][35]) begin
                saturated[b] = {1'b1, 31'd0};
            end else begin
                saturated[b] = {1'b0, {31{1'b1}}};
            end
            biased[b] = 33'(saturated[b]) + 33'sd16384;
            rounded[b] = biased[b][32:15];
            if (rounded[b][17:15] == 3'b000 || rounded[b][17:15] == 3'b111) begin
                result[b] = rounded[b][15:0];
            end else if (rounded[b][17]) begin
                result[b] = 16'sh8000;
            end else begin
                result[b] = 16'sh7fff;
            end
        end
    end

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            accumulator[0] <= '0;
            accumulator[1] <= '0;
        end else if (stage[6]) begin
            accumulator[0] <= saturated[0];
            accumulator[1] <= saturated[1];
        end
    end

    // RESULT REGISTERS
    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_pixel <= '0;
            out_a0 <= '0;
            out_a1 <= '0;
        end else begin
            out_valid <= stage[7];
            if (stage[7]) begin
                out_last <= last_fourth;
                out_pixel <= pixel_fourth;
                out_a0 <= result[0];
                out_a1 <= result[1];
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        in_valid_spacing: assert (!(in_valid === 1'b1 && stage[1] === 1'b1));
    end

endmodule
