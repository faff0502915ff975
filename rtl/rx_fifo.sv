// Asynchronous FIFO of 16 words from rx_clk to clk with Gray pointers.
module rx_fifo (
    input wire wr_clk,
    input wire wr_rst_n,
    input wire wr_en,
    input wire [33:0] wr_data,
    input wire rd_clk,
    input wire rd_rst_n,
    input wire rd_en,
    output logic [33:0] rd_data,
    output logic rd_empty
);

    logic [33:0] memory [0:15];

    logic [4:0] wr_binary;
    logic [4:0] wr_gray;
    logic [4:0] wr_binary_next;
    logic [4:0] rd_gray_wr;                 // read pointer in the write domain
    logic wr_full;
    logic wr_accept;

    logic [4:0] rd_binary;
    logic [4:0] rd_gray;
    logic [4:0] rd_binary_next;
    logic [4:0] wr_gray_rd;                 // write pointer in the read domain
    logic rd_accept;

    // WRITE SIDE
    assign wr_full = (wr_gray == {~rd_gray_wr[4:3], rd_gray_wr[2:0]});
    assign wr_accept = wr_en & ~wr_full;
    assign wr_binary_next = wr_binary + 5'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int entry = 0; entry < 16; entry++) begin
                memory[entry] <= '0;
            end
        end else if (wr_accept) begin
            memory[wr_binary[3:0]] <= wr_data;
        end
    end

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_to_wr
        sync_2ff u_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[bit_index]),
            .q     (rd_gray_wr[bit_index])
        );
    end

    // READ SIDE
    assign rd_empty = (rd_gray == wr_gray_rd);
    assign rd_accept = rd_en & ~rd_empty;
    assign rd_binary_next = rd_binary + 5'd1;
    assign rd_data = memory[rd_binary[3:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (rd_accept) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_wr_to_rd
        sync_2ff u_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_gray_rd[bit_index])
        );
    end

endmodule
