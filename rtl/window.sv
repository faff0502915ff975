// Frame buffer read, line buffers and the cross-shaped pixel window.
module window (
    input wire clk,
    input wire rst_n,
    input wire start,
    output logic fb_read,
    output logic [9:0] fb_addr,
    input wire [63:0] fb_rdata,
    output logic lb0_req_en,
    output logic lb0_req_write,
    output logic [5:0] lb0_req_addr,
    output logic [63:0] lb0_req_wdata,
    input wire [63:0] lb0_rdata,
    output logic lb1_req_en,
    output logic lb1_req_write,
    output logic [5:0] lb1_req_addr,
    output logic [63:0] lb1_req_wdata,
    input wire [63:0] lb1_rdata,
    output logic win_valid,
    output logic win_last,
    output logic [9:0] win_pixel,
    output logic [63:0] win_north,
    output logic [63:0] win_west,
    output logic [63:0] win_centre,
    output logic [63:0] win_east,
    output logic [63:0] win_south
);

    // READ SEQUENCE
    // Prefill counts on to 35 without reads. The last prefill writes into LB1 would otherwise
    // need the cycles of the first slot reads, and LB1 has one port.
    logic        active;
    logic        prefill;
    logic        phase;
    logic [10:0] issue_pixel;     // next pixel q to read
    logic        prefill_read;
    logic        slot_read;

    assign prefill_read = start | (active & prefill & ~issue_pixel[5]);
    assign slot_read = active & ~prefill & ~phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            prefill <= 1'b0;
            phase <= 1'b0;
            issue_pixel <= '0;
        end else if (start) begin
            active <= 1'b1;
            prefill <= 1'b1;
            phase <= 1'b0;
            issue_pixel <= 11'd1;
        end else if (active) begin
            if (prefill) begin
                if (issue_pixel[5:0] == 6'd35) begin
                    prefill <= 1'b0;
                    issue_pixel <= 11'd32;
                end else begin
                    issue_pixel <= issue_pixel + 11'd1;
                end
            end else begin
                phase <= ~phase;
                if (!phase && issue_pixel == 11'd1056) begin
                    active <= 1'b0;
                    issue_pixel <= '0;
                end else if (phase) begin
                    issue_pixel <= issue_pixel + 11'd1;
                end
            end
        end
    end

    // FRAME BUFFER REQUEST
    logic fb_read_next;

    assign fb_read_next = prefill_read | (slot_read & ~issue_pixel[10]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_read <= 1'b0;
            fb_addr <= '0;
        end else begin
            fb_read <= fb_read_next;
            if (fb_read_next) begin
                fb_addr <= issue_pixel[9:0];
            end
        end
    end

    // ARRIVAL TRACKING
    // Read data arrive three cycles after the request. A slot writes both line buffers two
    // cycles later, in a second slot cycle, since the first ones carry the reads.
    logic [3:0] prefill_pipe;
    logic [4:0] slot_pipe;
    logic       prefill_arrive;
    logic       slot_arrive;
    logic       lb1_write_next;
    logic       lb0_write_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefill_pipe <= '0;
            slot_pipe <= '0;
        end else begin
            prefill_pipe <= {prefill_pipe[2:0], prefill_read};
            slot_pipe <= {slot_pipe[3:0], slot_read};
        end
    end

    assign prefill_arrive = prefill_pipe[3];
    assign slot_arrive = slot_pipe[3];
    assign lb1_write_next = prefill_arrive | slot_pipe[4];
    assign lb0_write_next = slot_pipe[4];

    // LINE BUFFER REQUESTS
    // Writes come in pixel order, so one counter gives the address of both line buffers
    logic [4:0] write_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= '0;
            lb1_req_en <= 1'b0;
            lb1_req_write <= 1'b0;
            lb1_req_addr <= '0;
            lb0_req_en <= 1'b0;
            lb0_req_write <= 1'b0;
            lb0_req_addr <= '0;
        end else begin
            if (start) begin
                write_address <= '0;
            end else if (lb1_write_next) begin
                write_address <= write_address + 5'd1;
            end
            lb1_req_en <= slot_read | lb1_write_next;
            lb1_req_write <= lb1_write_next;
            lb0_req_en <= slot_read | lb0_write_next;
            lb0_req_write <= lb0_write_next;
            if (slot_read) begin
                lb1_req_addr <= {1'b0, issue_pixel[4:0]};
                lb0_req_addr <= {1'b0, issue_pixel[4:0]};
            end else if (lb1_write_next) begin
                lb1_req_addr <= {1'b0, write_address};
                lb0_req_addr <= {1'b0, write_address};
            end
        end
    end

    // WINDOW REGISTERS
    // The line buffer write data registers also delay the streams by one slot. When slot q
    // arrives, lb1_req_wdata still holds pixel q - 1 (south) and lb0_req_wdata pixel q - 33
    // (centre), neither of them forced to zero at the frame edge.
    logic [63:0] north_held;
    logic        primed;
    logic [9:0]  next_pixel;
    logic        row_first;
    logic        row_last;
    logic        column_first;
    logic        column_last;

    assign next_pixel = win_pixel + 10'd1;
    assign row_first = next_pixel[9:5] == 5'd0;
    assign row_last = next_pixel[9:5] == 5'd31;
    assign column_first = next_pixel[4:0] == 5'd0;
    assign column_last = next_pixel[4:0] == 5'd31;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lb1_req_wdata <= '0;
            lb0_req_wdata <= '0;
            north_held <= '0;
            primed <= 1'b0;
            win_valid <= 1'b0;
            win_last <= 1'b0;
            win_pixel <= '0;
            win_north <= '0;
            win_west <= '0;
            win_centre <= '0;
            win_east <= '0;
            win_south <= '0;
        end else begin
            if (prefill_arrive | slot_arrive) begin
                lb1_req_wdata <= fb_rdata;
            end
            win_valid <= slot_arrive & primed;
            if (start) begin
                primed <= 1'b0;
                win_pixel <= '1;
            end else if (slot_arrive) begin
                primed <= 1'b1;
                lb0_req_wdata <= lb1_rdata;
                north_held <= lb0_rdata;
                win_north <= row_first ? 64'd0 : north_held;
                win_south <= row_last ? 64'd0 : lb1_req_wdata;
                win_west <= column_first ? 64'd0 : win_centre;
                win_centre <= lb0_req_wdata;
                win_east <= column_last ? 64'd0 : lb1_rdata;
                if (primed) begin
                    win_pixel <= next_pixel;
                    win_last <= row_last & column_last;
                end
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        start_when_idle: assert (!(start === 1'b1 && active === 1'b1));
        one_line_buffer_access: assert (!(slot_read === 1'b1 && lb1_write_next === 1'b1));
    end

endmodule
