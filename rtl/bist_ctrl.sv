// March C- controller shared by all nine SRAM collars.
module bist_ctrl (
    input wire clk,
    input wire rst_n,
    input wire start,
    output logic busy,
    output logic done,
    output logic clear,
    output logic op_valid,
    output logic op_write,
    output logic op_read,
    output logic op_data,
    output logic [9:0] op_addr,
    input wire [8:0] fail,
    output logic [8:0] result
);

    // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic [2:0] element;
    logic second;                          // second operation of a read-write element
    logic [1:0] drain;                     // cycles since the last operation

    logic two_ops;
    logic descending;
    logic last_address;
    logic element_done;
    logic finish;
    logic [2:0] element_next;
    logic second_next;
    logic [9:0] address_next;
    logic read_next;
    logic data_next;
    logic two_ops_next;
    logic following_descending;

    // CURRENT ELEMENT
    assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign last_address = descending ? (op_addr == 10'd0) : (&op_addr);
    assign element_done = (~two_ops | second) & last_address;
    assign following_descending = (element == 3'd2) | (element == 3'd3);

    // NEXT OPERATION
    always_comb begin
        element_next = element;
        second_next = 1'b0;
        address_next = op_addr;
        if (two_ops & ~second) begin
            second_next = 1'b1;
        end else if (!last_address) begin
            address_next = descending ? op_addr - 10'd1 : op_addr + 10'd1;
        end else begin
            element_next = element + 3'd1;
            address_next = {10{following_descending}};
        end
    end

    assign two_ops_next = (element_next != 3'd0) & (element_next != LAST_ELEMENT);
    assign read_next = (element_next == LAST_ELEMENT) | (two_ops_next & ~second_next);
    assign data_next = two_ops_next & (second_next ^ ~element_next[0]);

    // The read of the last operation reaches its collar's compare three cycles later
    // and the fail flag one cycle after that, so the run ends four cycles after it.
    assign finish = busy & ~op_valid & (&drain);

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            clear <= 1'b0;
            op_valid <= 1'b0;
            op_write <= 1'b0;
            op_read <= 1'b0;
            op_data <= 1'b0;
            op_addr <= '0;
            element <= '0;
            second <= 1'b0;
            drain <= '0;
            result <= '0;
        end else begin
            clear <= start;
            done <= finish;
            if (start) begin
                busy <= 1'b1;
                op_valid <= 1'b1;
                op_write <= 1'b1;
                op_read <= 1'b0;
                op_data <= 1'b0;
                op_addr <= '0;
                element <= '0;
                second <= 1'b0;
            end else if (op_valid) begin
                element <= element_next;
                second <= second_next;
                op_addr <= address_next;
                if ((element == LAST_ELEMENT) & element_done) begin
                    op_valid <= 1'b0;
                    op_write <= 1'b0;
                    op_read <= 1'b0;
                end else begin
                    op_write <= ~read_next;
                    op_read <= read_next;
                    op_data <= data_next;
                end
            end else if (busy) begin
                drain <= drain + 2'd1;
            end
            if (finish) begin
                busy <= 1'b0;
                result <= fail;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) start -> !busy);

endmodule
