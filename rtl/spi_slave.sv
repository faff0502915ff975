// SPI mode-0 slave with a holding register and request toggle.
module spi_slave (
    input wire clk,
    input wire rst_n,
    input wire cs_n,
    input wire mosi,
    output logic miso,
    output logic request_toggle,
    output logic request_write,
    output logic [6:0] request_addr,
    output logic [15:0] request_wdata,
    input wire [15:0] read_data
);

    logic access_rst_n;
    logic [5:0] bit_count;                  // rising edges of this access, held at 32
    logic [22:0] shift;
    logic [15:0] out_shift;
    logic write_done;
    logic read_command;

    // ACCESS STATE
    // Only chip select clears the access state. The synchronized chip reset would hold it for
    // the first two edges of the first access after reset and lose that access; the holding
    // register below keeps rst_n, so no access lands while the chip is in reset.
    assign access_rst_n = ~cs_n;

    always_ff @(posedge clk or negedge access_rst_n) begin
        if (!access_rst_n) begin
            bit_count <= '0;
            shift <= '0;
            out_shift <= '0;
        end else begin
            if (!bit_count[5]) begin
                bit_count <= bit_count + 6'd1;
            end
            shift <= {shift[21:0], mosi};
            if (bit_count == 6'd15 && shift[14]) begin
                out_shift <= read_data;
            end else begin
                out_shift <= {out_shift[14:0], 1'b0};
            end
        end
    end

    assign miso = out_shift[15];

    // HOLDING REGISTER
    assign write_done = (bit_count == 6'd23) & ~shift[22];
    assign read_command = (bit_count == 6'd7) & shift[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_addr <= '0;
            request_wdata <= '0;
        end else if (write_done) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_addr <= shift[21:15];
            request_wdata <= {shift[14:0], mosi};
        end else if (read_command) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_addr <= {shift[5:0], mosi};
        end
    end

endmodule
