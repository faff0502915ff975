// BIST collar driving one SRAM's test port and comparing its reads.
module bist_collar #(
    parameter int DEPTH = 1024,
    parameter int WIDTH = 64
) (
    input wire clk,
    input wire rst_n,
    input wire busy,
    input wire clear,
    input wire op_valid,
    input wire op_write,
    input wire op_read,
    input wire op_data,
    input wire [9:0] op_addr,
    output logic bist_en,
    output logic bist_men,
    output logic bist_wen,
    output logic bist_ren,
    output logic [9:0] bist_addr,
    output logic [63:0] bist_wdata,
    input wire [63:0] rdata,
    output logic fail
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);

    logic issue;
    logic [ADDRESS_BITS-1:0] address;
    logic background;                      // data bit of the operation at the macro
    logic [1:0] read_delay;                // reads on their way to rdata
    logic [1:0] expect_delay;              // their expected data bits
    logic mismatch;

    // Operations beyond a shallow macro are skipped
    assign issue = op_valid & (32'(op_addr) < DEPTH);

    // MACRO PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            address <= '0;
            background <= 1'b0;
        end else begin
            bist_en <= busy;
            bist_men <= issue;
            bist_wen <= issue & op_write;
            bist_ren <= issue & op_read;
            address <= op_addr[ADDRESS_BITS-1:0];
            background <= op_data;
        end
    end

    assign bist_addr = 10'(address);
    assign bist_wdata = 64'({WIDTH{background}});

    // COMPARE
    // The macro samples the port one cycle after this register and the wrapper registers
    // its output one cycle later, so read data appear three cycles after the operation.
    assign mismatch = expect_delay[1] ? ~(&rdata[WIDTH-1:0]) : (|rdata[WIDTH-1:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            expect_delay <= '0;
            fail <= 1'b0;
        end else begin
            read_delay <= {read_delay[0], bist_ren};
            expect_delay <= {expect_delay[0], background};
            if (clear) begin
                fail <= 1'b0;
            end else if (read_delay[1] & mismatch) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
