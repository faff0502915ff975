// Buffer ownership, frame hand-over and BIST acceptance.
module sequencer (
    input wire clk,
    input wire rst_n,
    input wire link_reset,
    input wire pipe_reset,
    input wire link_enable,
    output logic rx_enable,
    output logic fb_free_available,
    input wire rx_take,
    input wire rx_drop,
    input wire rx_good,
    input wire rx_crc_error,
    input wire rx_framing_error,
    input wire rx_busy,
    output logic fb_process_sel,
    output logic [1:0] fb_receiving,
    output logic [1:0] fb_processing,
    output logic ob_send_sel,
    output logic [1:0] ob_filling,
    output logic [1:0] ob_sending,
    output logic [7:0] buffer_state,
    output logic pipe_start,
    output logic pipe_busy,
    input wire pipe_done,
    output logic send_start,
    input wire send_done,
    input wire tx_busy,
    input wire cal_pending,
    input wire bist_start_request,
    output logic bist_start,
    output logic bist_refused,
    input wire bist_busy,
    output logic apply_coeffs,
    output logic frame_in_event,
    output logic frame_out_event,
    output logic frame_processed_event,
    output logic dropped_event
);

    // Frame buffer states
    localparam logic [1:0] FB_FREE = 2'd0;
    localparam logic [1:0] FB_RECEIVING = 2'd1;
    localparam logic [1:0] FB_FULL = 2'd2;
    localparam logic [1:0] FB_PROCESSING = 2'd3;

    // Output buffer states
    localparam logic [1:0] OB_FREE = 2'd0;
    localparam logic [1:0] OB_FILLING = 2'd1;
    localparam logic [1:0] OB_FULL = 2'd2;
    localparam logic [1:0] OB_SENDING = 2'd3;

    logic [1:0] fb_state [0:1];
    logic [1:0] ob_state [0:1];
    logic [1:0] fb_next [0:1];
    logic [1:0] ob_next [0:1];
    logic fb_oldest;                       // full frame buffer that became full first
    logic ob_oldest;                       // full output buffer that became full first
    logic drop_pending;                    // second drop of one cycle, reported a cycle late

    logic [1:0] fb_free;
    logic [1:0] fb_full;
    logic [1:0] ob_free;
    logic [1:0] ob_full;
    logic [1:0] fb_full_next;
    logic [1:0] ob_full_next;
    logic [1:0] take_target;
    logic [1:0] judge_target;
    logic rx_error;
    logic handover;
    logic handover_fb;
    logic handover_ob;
    logic send;
    logic send_ob;
    logic all_free;
    logic bist_accept;
    logic link_drop;
    logic pipe_drop;
    logic [1:0] drop_count;

    // CURRENT STATE DECODE
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            fb_free[i] = fb_state[i] == FB_FREE;
            fb_full[i] = fb_state[i] == FB_FULL;
            ob_free[i] = ob_state[i] == OB_FREE;
            ob_full[i] = ob_state[i] == OB_FULL;
        end
    end

    // RECEPTION
    // A judgement belongs to the receiving buffer, or to the buffer taken in the same cycle
    // when none is receiving, which is the case of a burst judged on its start word.
    assign rx_error = rx_crc_error | rx_framing_error;
    assign take_target[0] = rx_take & fb_free[0];
    assign take_target[1] = rx_take & ~fb_free[0] & fb_free[1];
    assign judge_target = (|fb_receiving) ? fb_receiving : take_target;

    // HAND-OVER AND SERIALIZER START
    assign handover = (|fb_full) & (|ob_free) & ~pipe_busy & ~pipe_reset;
    assign handover_fb = (&fb_full) ? fb_oldest : fb_full[1];
    assign handover_ob = ~ob_free[0];
    assign send = (|ob_full) & ~(|ob_sending) & ~tx_busy;
    assign send_ob = (&ob_full) ? ob_oldest : ob_full[1];

    // NEXT STATE
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            fb_next[i] = fb_state[i];
            case (fb_state[i])
                FB_FREE: begin
                    if (take_target[i] & ~(judge_target[i] & rx_error)) begin
                        fb_next[i] = FB_RECEIVING;
                    end
                end
                FB_RECEIVING: begin
                    if (link_reset | (judge_target[i] & rx_error)) begin
                        fb_next[i] = FB_FREE;
                    end else if (judge_target[i] & rx_good) begin
                        fb_next[i] = FB_FULL;
                    end
                end
                FB_FULL: begin
                    if (handover & (handover_fb == 1'(i))) begin
                        fb_next[i] = FB_PROCESSING;
                    end
                end
                default: begin
                    if (pipe_reset | pipe_done) begin
                        fb_next[i] = FB_FREE;
                    end
                end
            endcase

            ob_next[i] = ob_state[i];
            case (ob_state[i])
                OB_FREE: begin
                    if (handover & (handover_ob == 1'(i))) begin
                        ob_next[i] = OB_FILLING;
                    end
                end
                OB_FILLING: begin
                    if (pipe_reset) begin
                        ob_next[i] = OB_FREE;
                    end else if (pipe_done) begin
                        ob_next[i] = OB_FULL;
                    end
                end
                OB_FULL: begin
                    if (send & (send_ob == 1'(i))) begin
                        ob_next[i] = OB_SENDING;
                    end
                end
                default: begin
                    if (send_done) begin
                        ob_next[i] = OB_FREE;
                    end
                end
            endcase

            fb_full_next[i] = fb_next[i] == FB_FULL;
            ob_full_next[i] = ob_next[i] == OB_FULL;
        end
    end

    // DROPPED FRAMES
    // A link reset and a pipeline reset written together drop two frames in one cycle, as
    // can a pipeline reset that meets a dropped burst, so the second drop is held one cycle.
    assign link_drop = link_reset & (|fb_receiving);
    assign pipe_drop = pipe_reset & pipe_busy;
    assign drop_count = 2'(rx_drop) + 2'(link_drop) + 2'(pipe_drop) + 2'(drop_pending);

    // BIST ACCEPTANCE
    assign all_free = (&fb_free) & (&ob_free);
    assign bist_accept = bist_start_request & ~link_enable & ~rx_busy & all_free & ~pipe_busy
                         & ~tx_busy & ~cal_pending & ~bist_busy & ~bist_start;

    // STATE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 2; i++) begin
                fb_state[i] <= FB_FREE;
                ob_state[i] <= OB_FREE;
            end
            fb_oldest <= 1'b0;
            ob_oldest <= 1'b0;
            fb_process_sel <= 1'b0;
            ob_send_sel <= 1'b0;
            pipe_busy <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                fb_state[i] <= fb_next[i];
                ob_state[i] <= ob_next[i];
            end
            if (fb_full_next[0] ^ fb_full_next[1]) begin
                fb_oldest <= fb_full_next[1];
            end
            if (ob_full_next[0] ^ ob_full_next[1]) begin
                ob_oldest <= ob_full_next[1];
            end
            if (handover) begin
                fb_process_sel <= handover_fb;
            end
            if (send) begin
                ob_send_sel <= send_ob;
            end
            if (handover) begin
                pipe_busy <= 1'b1;
            end else if (pipe_reset | pipe_done) begin
                pipe_busy <= 1'b0;
            end
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_enable <= 1'b0;
            fb_free_available <= 1'b1;
            fb_receiving <= '0;
            fb_processing <= '0;
            ob_filling <= '0;
            ob_sending <= '0;
            pipe_start <= 1'b0;
            send_start <= 1'b0;
            bist_start <= 1'b0;
            bist_refused <= 1'b0;
            frame_in_event <= 1'b0;
            frame_out_event <= 1'b0;
            frame_processed_event <= 1'b0;
            dropped_event <= 1'b0;
            drop_pending <= 1'b0;
        end else begin
            rx_enable <= link_enable & ~bist_busy;
            fb_free_available <= (fb_next[0] == FB_FREE) | (fb_next[1] == FB_FREE);
            for (int i = 0; i < 2; i++) begin
                fb_receiving[i] <= fb_next[i] == FB_RECEIVING;
                fb_processing[i] <= fb_next[i] == FB_PROCESSING;
                ob_filling[i] <= ob_next[i] == OB_FILLING;
                ob_sending[i] <= ob_next[i] == OB_SENDING;
            end
            pipe_start <= handover;
            send_start <= send;
            bist_start <= bist_accept;
            bist_refused <= bist_start_request & ~bist_accept;
            frame_in_event <= rx_good;
            frame_out_event <= send_done;
            frame_processed_event <= pipe_done & ~pipe_reset;
            dropped_event <= drop_count != 2'd0;
            drop_pending <= drop_count[1];
        end
    end

    // The new coefficient set takes effect with the frame that is handed over
    assign apply_coeffs = pipe_start;

    assign buffer_state = {ob_state[1], ob_state[0], fb_state[1], fb_state[0]};

    // INVARIANTS
    assert property (@(posedge clk) disable iff (!rst_n) !(fb_receiving[0] & fb_receiving[1]));
    assert property (@(posedge clk) disable iff (!rst_n) rx_take -> fb_free_available);
    assert property (@(posedge clk) disable iff (!rst_n) pipe_done -> pipe_busy);
    assert property (@(posedge clk) disable iff (!rst_n) send_done -> (|ob_sending));
    assert property (@(posedge clk) disable iff (!rst_n) drop_count != 2'd3);

endmodule
