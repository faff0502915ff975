// Scan chain output tap, kept through synthesis for the chain stitch.
module scan_port (
    input  wire chain_end,
    output wire scan_out
);

    sg13g2_buf_1 u_cell (
        .A (chain_end),
        .X (scan_out)
    );

endmodule
