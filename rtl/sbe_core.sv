// Cryolite-SBE core: link receiver, pixel pipeline, output link, control and memory test.
module sbe_core #(
    parameter int LOG_TABLE_ENTRIES = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        rx_clk,
    input  wire        rx_valid,
    input  wire [31:0] rx_data,

    output wire        tx_clk,
    output wire        tx_valid,
    output wire [15:0] tx_data,
    output wire        irq,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // CLOCKS AND RESETS
    wire scan_shift;
    wire rx_domain_clk;
    wire spi_domain_clk;
    wire core_rst_n;
    wire rx_rst_n;
    wire spi_rst_n;
    wire link_reset;
    wire pipe_reset;
    wire link_rst_n;
    wire pipe_rst_n;

    assign scan_shift = scan_en & test_mode;

    clock_mux u_rx_clock_mux (
        .clk_func    (rx_clk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (rx_domain_clk)
    );

    clock_mux u_spi_clock_mux (
        .clk_func    (spi_sclk),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (spi_domain_clk)
    );

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // The link reset from SPI also holds the rx_clk side, released through its own synchronizer
    wire rx_reset_request_n;
    logic link_reset_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_reset_q <= 1'b0;
        end else begin
            link_reset_q <= link_reset;
        end
    end

    assign rx_reset_request_n = rst_n & (~link_reset_q | test_mode);

    reset_sync u_rx_reset_sync (
        .clk       (rx_domain_clk),
        .rst_n_in  (rx_reset_request_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n)
    );

    reset_sync u_spi_reset_sync (
        .clk       (spi_domain_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (spi_rst_n)
    );

    // Link and pipeline resets are synchronous to clk and act as asynchronous clears only in scan-safe form
    assign link_rst_n = core_rst_n & (~link_reset_q | test_mode);

    logic pipe_reset_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_reset_q <= 1'b0;
        end else begin
            pipe_reset_q <= pipe_reset;
        end
    end

    assign pipe_rst_n = core_rst_n & (~pipe_reset_q | test_mode);

    // LINK RECEIVER
    wire        rx_word_valid;
    wire [33:0] rx_word;
    wire        fifo_read;
    wire [33:0] fifo_word;
    wire        fifo_empty;

    link_rx u_link_rx (
        .clk        (rx_domain_clk),
        .rst_n      (rx_rst_n),
        .rx_valid   (rx_valid),
        .rx_data    (rx_data),
        .word_valid (rx_word_valid),
        .word       (rx_word)
    );

    rx_fifo u_rx_fifo (
        .wr_clk   (rx_domain_clk),
        .wr_rst_n (rx_rst_n),
        .wr_en    (rx_word_valid),
        .wr_data  (rx_word),
        .rd_clk   (clk),
        .rd_rst_n (link_rst_n),
        .rd_en    (fifo_read),
        .rd_data  (fifo_word),
        .rd_empty (fifo_empty)
    );

    // FRAMING
    wire        rx_enable;
    wire        fb_free_available;
    wire        rx_take;
    wire        rx_drop;
    wire        rx_good;
    wire        rx_crc_error;
    wire        rx_framing_error;
    wire        rx_busy;
    wire        rx_fb_write;
    wire [9:0]  rx_fb_addr;
    wire [63:0] rx_fb_data;

    frame_rx u_frame_rx (
        .clk               (clk),
        .rst_n             (link_rst_n),
        .fifo_read         (fifo_read),
        .fifo_word         (fifo_word),
        .fifo_empty        (fifo_empty),
        .rx_enable         (rx_enable),
        .fb_free_available (fb_free_available),
        .take              (rx_take),
        .drop              (rx_drop),
        .good              (rx_good),
        .crc_error         (rx_crc_error),
        .framing_error     (rx_framing_error),
        .busy              (rx_busy),
        .fb_write          (rx_fb_write),
        .fb_addr           (rx_fb_addr),
        .fb_data           (rx_fb_data)
    );

    // SEQUENCER
    wire        fb_process_sel;
    wire [1:0]  fb_receiving;
    wire [1:0]  fb_processing;
    wire        ob_send_sel;
    wire [1:0]  ob_filling;
    wire [1:0]  ob_sending;
    wire [7:0]  buffer_state;
    wire        pipe_start;
    wire        pipe_busy;
    wire        pipe_done;
    wire        send_start;
    wire        send_done;
    wire        tx_busy;
    wire        link_enable;
    wire        bist_start_request;
    wire        bist_start;
    wire        bist_refused;
    wire        bist_busy;
    wire        bist_done;
    wire        cal_pending;
    wire        apply_coeffs;
    wire        frame_in_event;
    wire        frame_out_event;
    wire        frame_processed_event;
    wire        dropped_event;

    sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .link_reset            (link_reset_q),
        .pipe_reset            (pipe_reset_q),
        .link_enable           (link_enable),
        .rx_enable             (rx_enable),
        .fb_free_available     (fb_free_available),
        .rx_take               (rx_take),
        .rx_drop               (rx_drop),
        .rx_good               (rx_good),
        .rx_crc_error          (rx_crc_error),
        .rx_framing_error      (rx_framing_error),
        .rx_busy               (rx_busy),
        .fb_process_sel        (fb_process_sel),
        .fb_receiving          (fb_receiving),
        .fb_processing         (fb_processing),
        .ob_send_sel           (ob_send_sel),
        .ob_filling            (ob_filling),
        .ob_sending            (ob_sending),
        .buffer_state          (buffer_state),
        .pipe_start            (pipe_start),
        .pipe_busy             (pipe_busy),
        .pipe_done             (pipe_done),
        .send_start            (send_start),
        .send_done             (send_done),
        .tx_busy               (tx_busy),
        .cal_pending           (cal_pending),
        .bist_start_request    (bist_start_request),
        .bist_start            (bist_start),
        .bist_refused          (bist_refused),
        .bist_busy             (bist_busy),
        .apply_coeffs          (apply_coeffs),
        .frame_in_event        (frame_in_event),
        .frame_out_event       (frame_out_event),
        .frame_processed_event (frame_processed_event),
        .dropped_event         (dropped_event)
    );

    // PIPELINE CLOCK
    // Opened for a frame and for calibration accesses, which share the decomposition's SRAM port
    wire pipe_clk;
    logic pipe_clock_enable;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_clock_enable <= 1'b0;
        end else begin
            pipe_clock_enable <= pipe_busy | cal_pending | pipe_start;
        end
    end

    clock_gate u_pipe_clock_gate (
        .clk         (clk),
        .enable      (pipe_clock_enable | pipe_start),
        .test_enable (scan_shift),
        .gated_clk   (pipe_clk)
    );

    // FRAME BUFFERS
    wire        window_fb_read;
    wire [9:0]  window_fb_addr;
    wire [63:0] fb0_rdata;
    wire [63:0] fb1_rdata;
    wire [63:0] window_fb_rdata;

    wire        fb0_req_en;
    wire        fb0_req_write;
    wire [9:0]  fb0_req_addr;
    wire        fb1_req_en;
    wire        fb1_req_write;
    wire [9:0]  fb1_req_addr;

    // Each frame buffer serves framing while receiving and the window while processing
    assign fb0_req_en = fb_receiving[0] ? rx_fb_write : fb_processing[0] & window_fb_read;
    assign fb0_req_write = fb_receiving[0];
    assign fb0_req_addr = fb_receiving[0] ? rx_fb_addr : window_fb_addr;
    assign fb1_req_en = fb_receiving[1] ? rx_fb_write : fb_processing[1] & window_fb_read;
    assign fb1_req_write = fb_receiving[1];
    assign fb1_req_addr = fb_receiving[1] ? rx_fb_addr : window_fb_addr;
    assign window_fb_rdata = fb_process_sel ? fb1_rdata : fb0_rdata;

    // BIST SIGNALS
    wire        bist_clk;
    wire        bist_op_valid;
    wire        bist_op_write;
    wire        bist_op_read;
    wire        bist_op_data;
    wire [9:0]  bist_op_addr;
    wire [8:0]  bist_fail;
    wire        bist_clear;

    wire [8:0]  macro_bist_en;
    wire [8:0]  macro_bist_men;
    wire [8:0]  macro_bist_wen;
    wire [8:0]  macro_bist_ren;
    wire [9:0]  macro_bist_addr [0:8];
    wire [63:0] macro_bist_wdata [0:8];
    wire [63:0] macro_rdata [0:8];

    sram_1024x64 u_fb0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (fb0_req_en),
        .req_write  (fb0_req_write),
        .req_addr   (fb0_req_addr),
        .req_wdata  (rx_fb_data),
        .rdata      (fb0_rdata),
        .bist_en    (macro_bist_en[0]),
        .bist_men   (macro_bist_men[0]),
        .bist_wen   (macro_bist_wen[0]),
        .bist_ren   (macro_bist_ren[0]),
        .bist_addr  (macro_bist_addr[0]),
        .bist_wdata (macro_bist_wdata[0])
    );

    sram_1024x64 u_fb1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (fb1_req_en),
        .req_write  (fb1_req_write),
        .req_addr   (fb1_req_addr),
        .req_wdata  (rx_fb_data),
        .rdata      (fb1_rdata),
        .bist_en    (macro_bist_en[1]),
        .bist_men   (macro_bist_men[1]),
        .bist_wen   (macro_bist_wen[1]),
        .bist_ren   (macro_bist_ren[1]),
        .bist_addr  (macro_bist_addr[1]),
        .bist_wdata (macro_bist_wdata[1])
    );

    assign macro_rdata[0] = fb0_rdata;
    assign macro_rdata[1] = fb1_rdata;

    // WINDOW AND LINE BUFFERS
    wire        lb0_req_en;
    wire        lb0_req_write;
    wire [5:0]  lb0_req_addr;
    wire [63:0] lb0_req_wdata;
    wire [63:0] lb0_rdata;
    wire        lb1_req_en;
    wire        lb1_req_write;
    wire [5:0]  lb1_req_addr;
    wire [63:0] lb1_req_wdata;
    wire [63:0] lb1_rdata;

    wire        win_valid;
    wire        win_last;
    wire [9:0]  win_pixel;
    wire [63:0] win_north;
    wire [63:0] win_west;
    wire [63:0] win_centre;
    wire [63:0] win_east;
    wire [63:0] win_south;

    window u_window (
        .clk          (pipe_clk),
        .rst_n        (pipe_rst_n),
        .start        (pipe_start),
        .fb_read      (window_fb_read),
        .fb_addr      (window_fb_addr),
        .fb_rdata     (window_fb_rdata),
        .lb0_req_en   (lb0_req_en),
        .lb0_req_write(lb0_req_write),
        .lb0_req_addr (lb0_req_addr),
        .lb0_req_wdata(lb0_req_wdata),
        .lb0_rdata    (lb0_rdata),
        .lb1_req_en   (lb1_req_en),
        .lb1_req_write(lb1_req_write),
        .lb1_req_addr (lb1_req_addr),
        .lb1_req_wdata(lb1_req_wdata),
        .lb1_rdata    (lb1_rdata),
        .win_valid    (win_valid),
        .win_last     (win_last),
        .win_pixel    (win_pixel),
        .win_north    (win_north),
        .win_west     (win_west),
        .win_centre   (win_centre),
        .win_east     (win_east),
        .win_south    (win_south)
    );

    sram_64x64 u_lb0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (lb0_req_en),
        .req_write  (lb0_req_write),
        .req_addr   (lb0_req_addr),
        .req_wdata  (lb0_req_wdata),
        .rdata      (lb0_rdata),
        .bist_en    (macro_bist_en[2]),
        .bist_men   (macro_bist_men[2]),
        .bist_wen   (macro_bist_wen[2]),
        .bist_ren   (macro_bist_ren[2]),
        .bist_addr  (macro_bist_addr[2][5:0]),
        .bist_wdata (macro_bist_wdata[2])
    );

    sram_64x64 u_lb1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (lb1_req_en),
        .req_write  (lb1_req_write),
        .req_addr   (lb1_req_addr),
        .req_wdata  (lb1_req_wdata),
        .rdata      (lb1_rdata),
        .bist_en    (macro_bist_en[3]),
        .bist_men   (macro_bist_men[3]),
        .bist_wen   (macro_bist_wen[3]),
        .bist_ren   (macro_bist_ren[3]),
        .bist_addr  (macro_bist_addr[3][5:0]),
        .bist_wdata (macro_bist_wdata[3])
    );

    assign macro_rdata[2] = lb0_rdata;
    assign macro_rdata[3] = lb1_rdata;

    // CHARGE SHARING AND LOG
    wire [119:0] active_coeffs;
    wire         cs_valid;
    wire         cs_last;
    wire [9:0]   cs_pixel;
    wire [63:0]  cs_counts;
    wire         log_valid;
    wire         log_last;
    wire [9:0]   log_pixel;
    wire [63:0]  log_values;

    charge_share u_charge_share (
        .clk        (pipe_clk),
        .rst_n      (pipe_rst_n),
        .coeffs     (active_coeffs),
        .in_valid   (win_valid),
        .in_last    (win_last),
        .in_pixel   (win_pixel),
        .in_north   (win_north),
        .in_west    (win_west),
        .in_centre  (win_centre),
        .in_east    (win_east),
        .in_south   (win_south),
        .out_valid  (cs_valid),
        .out_last   (cs_last),
        .out_pixel  (cs_pixel),
        .out_counts (cs_counts)
    );

    log_stage #(
        .LOG_TABLE_ENTRIES (LOG_TABLE_ENTRIES)
    ) u_log_stage (
        .clk        (pipe_clk),
        .rst_n      (pipe_rst_n),
        .in_valid   (cs_valid),
        .in_last    (cs_last),
        .in_pixel   (cs_pixel),
        .in_counts  (cs_counts),
        .out_valid  (log_valid),
        .out_last   (log_last),
        .out_pixel  (log_pixel),
        .out_values (log_values)
    );

    // DECOMPOSITION AND CALIBRATION MEMORIES
    wire         cal_req_en;
    wire         cal_req_write;
    wire [9:0]   cal_req_addr;
    wire [191:0] cal_req_wdata;
    wire [191:0] cal_rdata;
    wire         cal_write_request;
    wire [9:0]   cal_write_pixel;
    wire [191:0] cal_write_data;
    wire         cal_write_done;
    wire         cal_read_request;
    wire [9:0]   cal_read_pixel;
    wire [191:0] cal_read_data;
    wire         cal_read_done;
    wire         res_valid;
    wire         res_last;
    wire [9:0]   res_pixel;
    wire [15:0]  res_a0;
    wire [15:0]  res_a1;
    wire [63:0]  cal0_rdata;
    wire [63:0]  cal1_rdata;
    wire [63:0]  cal2_rdata;

    decomp u_decomp (
        .clk               (pipe_clk),
        .rst_n             (core_rst_n),
        .pipe_rst_n        (pipe_rst_n),
        .in_valid          (log_valid),
        .in_last           (log_last),
        .in_pixel          (log_pixel),
        .in_values         (log_values),
        .cal_req_en        (cal_req_en),
        .cal_req_write     (cal_req_write),
        .cal_req_addr      (cal_req_addr),
        .cal_req_wdata     (cal_req_wdata),
        .cal_rdata         (cal_rdata),
        .cal_write_request (cal_write_request),
        .cal_write_pixel   (cal_write_pixel),
        .cal_write_data    (cal_write_data),
        .cal_write_done    (cal_write_done),
        .cal_read_request  (cal_read_request),
        .cal_read_pixel    (cal_read_pixel),
        .cal_read_data     (cal_read_data),
        .cal_read_done     (cal_read_done),
        .out_valid         (res_valid),
        .out_last          (res_last),
        .out_pixel         (res_pixel),
        .out_a0            (res_a0),
        .out_a1            (res_a1)
    );

    sram_1024x64 u_cal0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (cal_req_en),
        .req_write  (cal_req_write),
        .req_addr   (cal_req_addr),
        .req_wdata  (cal_req_wdata[63:0]),
        .rdata      (cal0_rdata),
        .bist_en    (macro_bist_en[4]),
        .bist_men   (macro_bist_men[4]),
        .bist_wen   (macro_bist_wen[4]),
        .bist_ren   (macro_bist_ren[4]),
        .bist_addr  (macro_bist_addr[4]),
        .bist_wdata (macro_bist_wdata[4])
    );

    sram_1024x64 u_cal1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (cal_req_en),
        .req_write  (cal_req_write),
        .req_addr   (cal_req_addr),
        .req_wdata  (cal_req_wdata[127:64]),
        .rdata      (cal1_rdata),
        .bist_en    (macro_bist_en[5]),
        .bist_men   (macro_bist_men[5]),
        .bist_wen   (macro_bist_wen[5]),
        .bist_ren   (macro_bist_ren[5]),
        .bist_addr  (macro_bist_addr[5]),
        .bist_wdata (macro_bist_wdata[5])
    );

    sram_1024x64 u_cal2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (cal_req_en),
        .req_write  (cal_req_write),
        .req_addr   (cal_req_addr),
        .req_wdata  (cal_req_wdata[191:128]),
        .rdata      (cal2_rdata),
        .bist_en    (macro_bist_en[6]),
        .bist_men   (macro_bist_men[6]),
        .bist_wen   (macro_bist_wen[6]),
        .bist_ren   (macro_bist_ren[6]),
        .bist_addr  (macro_bist_addr[6]),
        .bist_wdata (macro_bist_wdata[6])
    );

    assign cal_rdata = {cal2_rdata, cal1_rdata, cal0_rdata};
    assign macro_rdata[4] = cal0_rdata;
    assign macro_rdata[5] = cal1_rdata;
    assign macro_rdata[6] = cal2_rdata;

    // OUTPUT BUFFERS AND SERIALIZER
    wire        ob_write;
    wire [9:0]  ob_write_addr;
    wire [31:0] ob_write_data;
    wire        ob_read;
    wire [9:0]  ob_read_addr;
    wire [31:0] ob_read_data;
    wire [31:0] ob0_rdata;
    wire [31:0] ob1_rdata;
    wire        ob0_req_en;
    wire        ob0_req_write;
    wire [9:0]  ob0_req_addr;
    wire        ob1_req_en;
    wire        ob1_req_write;
    wire [9:0]  ob1_req_addr;
    wire        tx_clk_on;
    wire [15:0] tx_data_func;
    wire [7:0]  scan_out;

    frame_tx u_frame_tx (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .pipe_rst_n    (pipe_rst_n),
        .scan_shift    (scan_shift),
        .tx_clk_on     (tx_clk_on),
        .in_valid      (res_valid),
        .in_last       (res_last),
        .in_pixel      (res_pixel),
        .in_a0         (res_a0),
        .in_a1         (res_a1),
        .fill_done     (pipe_done),
        .ob_write      (ob_write),
        .ob_write_addr (ob_write_addr),
        .ob_write_data (ob_write_data),
        .send_start    (send_start),
        .send_done     (send_done),
        .busy          (tx_busy),
        .ob_read       (ob_read),
        .ob_read_addr  (ob_read_addr),
        .ob_read_data  (ob_read_data),
        .tx_clk        (tx_clk),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data_func)
    );

    // Each output buffer is written while filling and read while sending
    assign ob0_req_en = ob_filling[0] ? ob_write : ob_sending[0] & ob_read;
    assign ob0_req_write = ob_filling[0];
    assign ob0_req_addr = ob_filling[0] ? ob_write_addr : ob_read_addr;
    assign ob1_req_en = ob_filling[1] ? ob_write : ob_sending[1] & ob_read;
    assign ob1_req_write = ob_filling[1];
    assign ob1_req_addr = ob_filling[1] ? ob_write_addr : ob_read_addr;
    assign ob_read_data = ob_send_sel ? ob1_rdata : ob0_rdata;

    sram_1024x32 u_ob0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (ob0_req_en),
        .req_write  (ob0_req_write),
        .req_addr   (ob0_req_addr),
        .req_wdata  (ob_write_data),
        .rdata      (ob0_rdata),
        .bist_en    (macro_bist_en[7]),
        .bist_men   (macro_bist_men[7]),
        .bist_wen   (macro_bist_wen[7]),
        .bist_ren   (macro_bist_ren[7]),
        .bist_addr  (macro_bist_addr[7]),
        .bist_wdata (macro_bist_wdata[7][31:0])
    );

    sram_1024x32 u_ob1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .req_en     (ob1_req_en),
        .req_write  (ob1_req_write),
        .req_addr   (ob1_req_addr),
        .req_wdata  (ob_write_data),
        .rdata      (ob1_rdata),
        .bist_en    (macro_bist_en[8]),
        .bist_men   (macro_bist_men[8]),
        .bist_wen   (macro_bist_wen[8]),
        .bist_ren   (macro_bist_ren[8]),
        .bist_addr  (macro_bist_addr[8]),
        .bist_wdata (macro_bist_wdata[8][31:0])
    );

    assign macro_rdata[7] = {32'd0, ob0_rdata};
    assign macro_rdata[8] = {32'd0, ob1_rdata};

    // SCAN OUTPUTS
    // Placeholders for the chain ends; the scan stitch connects each buffer's input to its chain's last flop
    for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
        scan_port u_scan_out (
            .chain_end (1'b0),
            .scan_out  (scan_out[chain])
        );
    end

    assign tx_data[7:0] = scan_shift ? scan_out : tx_data_func[7:0];
    assign tx_data[15:8] = tx_data_func[15:8];

    // SPI AND REGISTERS
    wire        spi_request_toggle;
    wire        spi_request_write;
    wire [6:0]  spi_request_addr;
    wire [15:0] spi_request_wdata;
    wire [15:0] spi_read_data;

    spi_slave u_spi_slave (
        .clk            (spi_domain_clk),
        .rst_n          (spi_rst_n),
        .cs_n           (spi_cs_n),
        .mosi           (spi_mosi),
        .miso           (spi_miso),
        .request_toggle (spi_request_toggle),
        .request_write  (spi_request_write),
        .request_addr   (spi_request_addr),
        .request_wdata  (spi_request_wdata),
        .read_data      (spi_read_data)
    );

    wire [8:0] bist_result;

    regs u_regs (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_shift            (scan_shift),
        .spi_request_toggle    (spi_request_toggle),
        .spi_request_write     (spi_request_write),
        .spi_request_addr      (spi_request_addr),
        .spi_request_wdata     (spi_request_wdata),
        .spi_read_data         (spi_read_data),
        .link_enable           (link_enable),
        .link_reset            (link_reset),
        .pipe_reset            (pipe_reset),
        .tx_clk_on             (tx_clk_on),
        .active_coeffs         (active_coeffs),
        .apply_coeffs          (apply_coeffs),
        .buffer_state          (buffer_state),
        .pipe_busy             (pipe_busy),
        .tx_busy               (tx_busy),
        .frame_in_event        (frame_in_event),
        .frame_out_event       (frame_out_event),
        .frame_processed_event (frame_processed_event),
        .crc_error_event       (rx_crc_error),
        .framing_error_event   (rx_framing_error),
        .dropped_event         (dropped_event),
        .cal_pending           (cal_pending),
        .cal_write_request     (cal_write_request),
        .cal_write_pixel       (cal_write_pixel),
        .cal_write_data        (cal_write_data),
        .cal_write_done        (cal_write_done),
        .cal_read_request      (cal_read_request),
        .cal_read_pixel        (cal_read_pixel),
        .cal_read_data         (cal_read_data),
        .cal_read_done         (cal_read_done),
        .bist_start_request    (bist_start_request),
        .bist_refused          (bist_refused),
        .bist_busy             (bist_busy),
        .bist_done             (bist_done),
        .bist_result           (bist_result),
        .irq                   (irq)
    );

    // MEMORY TEST
    logic bist_clock_enable;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_clock_enable <= 1'b0;
        end else begin
            bist_clock_enable <= bist_busy | bist_start;
        end
    end

    clock_gate u_bist_clock_gate (
        .clk         (clk),
        .enable      (bist_clock_enable | bist_start),
        .test_enable (scan_shift),
        .gated_clk   (bist_clk)
    );

    bist_ctrl u_bist_ctrl (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .busy        (bist_busy),
        .done        (bist_done),
        .clear       (bist_clear),
        .op_valid    (bist_op_valid),
        .op_write    (bist_op_write),
        .op_read     (bist_op_read),
        .op_data     (bist_op_data),
        .op_addr     (bist_op_addr),
        .fail        (bist_fail),
        .result      (bist_result)
    );

    // Collars 0 to 8 serve FB0, FB1, LB0, LB1, CAL0, CAL1, CAL2, OB0 and OB1
    for (genvar index = 0; index < 9; index++) begin : g_collar
        bist_collar #(
            .DEPTH ((index == 2 || index == 3) ? 64 : 1024),
            .WIDTH ((index >= 7) ? 32 : 64)
        ) u_collar (
            .clk        (bist_clk),
            .rst_n      (core_rst_n),
            .busy       (bist_busy),
            .clear      (bist_clear),
            .op_valid   (bist_op_valid),
            .op_write   (bist_op_write),
            .op_read    (bist_op_read),
            .op_data    (bist_op_data),
            .op_addr    (bist_op_addr),
            .bist_en    (macro_bist_en[index]),
            .bist_men   (macro_bist_men[index]),
            .bist_wen   (macro_bist_wen[index]),
            .bist_ren   (macro_bist_ren[index]),
            .bist_addr  (macro_bist_addr[index]),
            .bist_wdata (macro_bist_wdata[index]),
            .rdata      (macro_rdata[index]),
            .fail       (bist_fail[index])
        );
    end

endmodule
