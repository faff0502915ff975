// Register file, interrupt, coefficient and calibration staging.
module regs (
    input wire clk,
    input wire rst_n,
    input wire scan_shift,
    input wire spi_request_toggle,
    input wire spi_request_write,
    input wire [6:0] spi_request_addr,
    input wire [15:0] spi_request_wdata,
    output logic [15:0] spi_read_data,
    output logic link_enable,
    output logic link_reset,
    output logic pipe_reset,
    output logic tx_clk_on,
    output logic [119:0] active_coeffs,
    input wire apply_coeffs,
    input wire [7:0] buffer_state,
    input wire pipe_busy,
    input wire tx_busy,
    input wire frame_in_event,
    input wire frame_out_event,
    input wire frame_processed_event,
    input wire crc_error_event,
    input wire framing_error_event,
    input wire dropped_event,
    output logic cal_pending,
    output logic cal_write_request,
    output logic [9:0] cal_write_pixel,
    output logic [191:0] cal_write_data,
    input wire cal_write_done,
    output logic cal_read_request,
    output logic [9:0] cal_read_pixel,
    input wire [191:0] cal_read_data,
    input wire cal_read_done,
    output logic bist_start_request,
    input wire bist_refused,
    input wire bist_busy,
    input wire bist_done,
    input wire [8:0] bist_result,
    output logic irq
);

    // Register addresses
    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CTRL = 7'h01;
    localparam logic [6:0] ADDR_COMMAND = 7'h02;
    localparam logic [6:0] ADDR_STATUS = 7'h03;
    localparam logic [6:0] ADDR_IRQ_STATUS = 7'h04;
    localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h05;
    localparam logic [6:0] ADDR_FRAMES_IN = 7'h06;
    localparam logic [6:0] ADDR_FRAMES_OUT = 7'h07;
    localparam logic [6:0] ADDR_CRC_ERRORS = 7'h08;
    localparam logic [6:0] ADDR_FRAMING_ERRORS = 7'h09;
    localparam logic [6:0] ADDR_DROPPED = 7'h0A;
    localparam logic [6:0] ADDR_BIST_RESULT = 7'h0B;
    localparam logic [6:0] ADDR_CAL_WRITE = 7'h2C;
    localparam logic [6:0] ADDR_CAL_READ = 7'h2D;
    localparam logic [2:0] PAGE_COEFF = 3'h1;
    localparam logic [2:0] PAGE_CAL_DATA = 3'h2;
    localparam logic [2:0] PAGE_CAL_READBACK = 3'h3;

    localparam logic [15:0] CHIP_ID = 16'h5BE1;

    logic request_synced;
    logic request_seen;
    logic access;
    logic write_access;
    logic read_access;
    logic [3:0] index;
    logic coeff_page;
    logic cal_data_page;
    logic cal_readback_page;
    logic coeff_write;
    logic cal_data_write;
    logic cal_command;
    logic cal_refused;
    logic coeff_clk;
    logic cal_data_clk;

    logic [11:0] shadow [0:9];
    logic [15:0] staging [0:11];
    logic apply_pending;
    logic bist_finished;                   // a BIST run has ended since reset
    logic [7:0] irq_status;
    logic [7:0] irq_enable;
    logic [7:0] irq_events;
    logic [7:0] irq_clear;
    logic irq_phase;
    logic [15:0] frames_in;
    logic [15:0] frames_out;
    logic [15:0] crc_errors;
    logic [15:0] framing_errors;
    logic [15:0] dropped;
    logic [9:0] cal_pixel;
    logic [15:0] read_value;

    // REQUEST DETECT
    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_request_toggle),
        .q     (request_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
        end
    end

    // The request fields have been held since before the toggle flipped
    assign access = request_synced ^ request_seen;
    assign write_access = access & spi_request_write;
    assign read_access = access & ~spi_request_write;

    // ADDRESS DECODE
    assign index = spi_request_addr[3:0];
    assign coeff_page = (spi_request_addr[6:4] == PAGE_COEFF) & (index < 4'd10);
    assign cal_data_page = (spi_request_addr[6:4] == PAGE_CAL_DATA) & (index < 4'd12);
    assign cal_readback_page = (spi_request_addr[6:4] == PAGE_CAL_READBACK) & (index < 4'd12);
    assign coeff_write = write_access & coeff_page;
    assign cal_data_write = write_access & cal_data_page;
    assign cal_command = write_access & ((spi_request_addr == ADDR_CAL_WRITE) | (spi_request_addr == ADDR_CAL_READ));
    assign cal_refused = cal_command & bist_busy;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_enable <= 1'b0;
            link_reset <= 1'b0;
            pipe_reset <= 1'b0;
            tx_clk_on <= 1'b1;
            irq_enable <= '0;
            bist_start_request <= 1'b0;
            apply_pending <= 1'b0;
            bist_finished <= 1'b0;
        end else begin
            if (write_access & (spi_request_addr == ADDR_CTRL)) begin
                link_enable <= spi_request_wdata[0];
                link_reset <= spi_request_wdata[1];
                pipe_reset <= spi_request_wdata[2];
                tx_clk_on <= spi_request_wdata[3];
            end
            if (write_access & (spi_request_addr == ADDR_IRQ_ENABLE)) begin
                irq_enable <= spi_request_wdata[7:0];
            end
            bist_start_request <= write_access & (spi_request_addr == ADDR_COMMAND) & spi_request_wdata[1];
            // An APPLY_COEFFS in the cycle of a load stays pending for the next frame
            if (write_access & (spi_request_addr == ADDR_COMMAND) & spi_request_wdata[0]) begin
                apply_pending <= 1'b1;
            end else if (apply_coeffs) begin
                apply_pending <= 1'b0;
            end
            if (bist_done) begin
                bist_finished <= 1'b1;
            end
        end
    end

    // COEFFICIENTS
    clock_gate u_coeff_clock_gate (
        .clk         (clk),
        .enable      (coeff_write),
        .test_enable (scan_shift),
        .gated_clk   (coeff_clk)
    );

    // The bank clock runs only in the cycle of a write to the bank
    always_ff @(posedge coeff_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 10; i++) begin
                shadow[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 10; i++) begin
                if (index == 4'(i)) begin
                    shadow[i] <= spi_request_wdata[11:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_coeffs <= '0;
        end else if (apply_coeffs & apply_pending) begin
            for (int i = 0; i < 10; i++) begin
                active_coeffs[12*i +: 12] <= shadow[i];
            end
        end
    end

    // CALIBRATION STAGING
    clock_gate u_cal_data_clock_gate (
        .clk         (clk),
        .enable      (cal_data_write),
        .test_enable (scan_shift),
        .gated_clk   (cal_data_clk)
    );

    always_ff @(posedge cal_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 12; i++) begin
                staging[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 12; i++) begin
                if (index == 4'(i)) begin
                    staging[i] <= spi_request_wdata;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            cal_write_data[16*i +: 16] = staging[i];
        end
    end

    // CALIBRATION REQUESTS
    // Only one request can be pending, as the access spacing is longer than a request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_write_request <= 1'b0;
            cal_read_request <= 1'b0;
            cal_pixel <= '0;
        end else begin
            if (cal_command & ~bist_busy) begin
                cal_pixel <= spi_request_wdata[9:0];
            end
            if (cal_command & ~bist_busy & ~spi_request_addr[0]) begin
                cal_write_request <= 1'b1;
            end else if (cal_write_done) begin
                cal_write_request <= 1'b0;
            end
            if (cal_command & ~bist_busy & spi_request_addr[0]) begin
                cal_read_request <= 1'b1;
            end else if (cal_read_done) begin
                cal_read_request <= 1'b0;
            end
        end
    end

    assign cal_write_pixel = cal_pixel;
    assign cal_read_pixel = cal_pixel;
    assign cal_pending = cal_write_request | cal_read_request;

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_in <= '0;
            frames_out <= '0;
            crc_errors <= '0;
            framing_errors <= '0;
            dropped <= '0;
        end else begin
            if (frame_in_event) begin
                frames_in <= frames_in + 16'd1;
            end
            if (frame_out_event) begin
                frames_out <= frames_out + 16'd1;
            end
            if (crc_error_event) begin
                crc_errors <= crc_errors + 16'd1;
            end
            if (framing_error_event) begin
                framing_errors <= framing_errors + 16'd1;
            end
            if (dropped_event) begin
                dropped <= dropped + 16'd1;
            end
        end
    end

    // INTERRUPT
    assign irq_events = {frame_processed_event, cal_refused, bist_refused, bist_done,
                         dropped_event, framing_error_event, crc_error_event, frame_out_event};
    assign irq_clear = (write_access & (spi_request_addr == ADDR_IRQ_STATUS)) ? spi_request_wdata[7:0] : 8'd0;

    // The pin gets two core cycles to the FPGA, so irq is updated only on every second cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_phase <= 1'b0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_phase <= ~irq_phase;
            if (irq_phase) begin
                irq <= |(irq_status & irq_enable);
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !$past(irq_phase) -> $stable(irq));

    // READ DATA
    always_comb begin
        read_value = '0;
        case (spi_request_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_CTRL: read_value = {12'd0, tx_clk_on, pipe_reset, link_reset, link_enable};
            ADDR_STATUS: read_value = {1'b0, cal_pending, apply_pending, |bist_result, bist_finished,
                                       bist_busy, tx_busy, pipe_busy, buffer_state};
            ADDR_IRQ_STATUS: read_value = {8'd0, irq_status};
            ADDR_IRQ_ENABLE: read_value = {8'd0, irq_enable};
            ADDR_FRAMES_IN: read_value = frames_in;
            ADDR_FRAMES_OUT: read_value = frames_out;
            ADDR_CRC_ERRORS: read_value = crc_errors;
            ADDR_FRAMING_ERRORS: read_value = framing_errors;
            ADDR_DROPPED: read_value = dropped;
            ADDR_BIST_RESULT: read_value = {7'd0, bist_result};
            default: begin
                if (coeff_page) begin
                    read_value = {4'd0, shadow[index]};
                end else if (cal_data_page) begin
                    read_value = staging[index];
                end else if (cal_readback_page) begin
                    read_value = cal_read_data[16*index +: 16];
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_read_data <= '0;
        end else if (read_access) begin
            spi_read_data <= read_value;
        end
    end

endmodule
