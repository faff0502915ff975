// Single-port 1024x64 SRAM with registered inputs and a registered read port.
module sram_1024x64 (
    input wire clk,
    input wire rst_n,

    // FUNCTIONAL PORT
    input wire req_en,
    input wire req_write,
    input wire [9:0] req_addr,
    input wire [63:0] req_wdata,
    output logic [63:0] rdata,

    // BIST PORT
    input wire bist_en,
    input wire bist_men,
    input wire bist_wen,
    input wire bist_ren,
    input wire [9:0] bist_addr,
    input wire [63:0] bist_wdata
);

    logic men_q;
    logic wen_q;
    logic ren_q;
    logic [9:0] addr_q;
    logic [63:0] wdata_q;
    logic [63:0] dout;

    // INPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
            addr_q <= '0;
            wdata_q <= '0;
        end else begin
            men_q <= req_en;
            wen_q <= req_en & req_write;
            ren_q <= req_en & ~req_write;
            addr_q <= req_addr;
            wdata_q <= req_wdata;
        end
    end

    // MACRO
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({64{1'b1}})
    );

    // OUTPUT REGISTER
    // The macro's read takes 7.3 ns at the slow corner, so DOUT goes straight into a flop.
    // DOUT holds its value between reads, so the flop loads every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= dout;
        end
    end

endmodule
