diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "cryolite_sbe",
   "files": [
-    "build/clipped/src/rtl/sbe_log_pkg.sv",
-    "build/clipped/src/rtl/pad_in.sv",
-    "build/clipped/src/rtl/pad_out.sv",
-    "build/clipped/src/rtl/pad_supply.sv",
-    "build/clipped/src/rtl/clock_gate.sv",
-    "build/clipped/src/rtl/clock_mux.sv",
-    "build/clipped/src/rtl/sync_2ff.sv",
-    "build/clipped/src/rtl/reset_sync.sv",
-    "build/clipped/src/rtl/scan_port.sv",
-    "build/clipped/src/rtl/sram_1024x64.sv",
-    "build/clipped/src/rtl/sram_64x64.sv",
-    "build/clipped/src/rtl/sram_1024x32.sv",
-    "build/clipped/src/rtl/link_rx.sv",
-    "build/clipped/src/rtl/rx_fifo.sv",
-    "build/clipped/src/rtl/frame_rx.sv",
-    "build/clipped/src/rtl/window.sv",
-    "build/clipped/src/rtl/charge_share.sv",
-    "build/clipped/src/rtl/log_stage.sv",
-    "build/clipped/src/rtl/decomp.sv",
-    "build/clipped/src/rtl/frame_tx.sv",
-    "build/clipped/src/rtl/spi_slave.sv",
-    "build/clipped/src/rtl/regs.sv",
-    "build/clipped/src/rtl/sequencer.sv",
-    "build/clipped/src/rtl/bist_ctrl.sv",
-    "build/clipped/src/rtl/bist_collar.sv",
-    "build/clipped/src/rtl/sbe_core.sv",
-    "build/clipped/src/rtl/cryolite_sbe.sv"
+    "build/linkfix/src/rtl/sbe_log_pkg.sv",
+    "build/linkfix/src/rtl/pad_in.sv",
+    "build/linkfix/src/rtl/pad_out.sv",
+    "build/linkfix/src/rtl/pad_supply.sv",
+    "build/linkfix/src/rtl/clock_gate.sv",
+    "build/linkfix/src/rtl/clock_mux.sv",
+    "build/linkfix/src/rtl/sync_2ff.sv",
+    "build/linkfix/src/rtl/reset_sync.sv",
+    "build/linkfix/src/rtl/scan_port.sv",
+    "build/linkfix/src/rtl/sram_1024x64.sv",
+    "build/linkfix/src/rtl/sram_64x64.sv",
+    "build/linkfix/src/rtl/sram_1024x32.sv",
+    "build/linkfix/src/rtl/link_rx.sv",
+    "build/linkfix/src/rtl/rx_fifo.sv",
+    "build/linkfix/src/rtl/frame_rx.sv",
+    "build/linkfix/src/rtl/window.sv",
+    "build/linkfix/src/rtl/charge_share.sv",
+    "build/linkfix/src/rtl/log_stage.sv",
+    "build/linkfix/src/rtl/decomp.sv",
+    "build/linkfix/src/rtl/frame_tx.sv",
+    "build/linkfix/src/rtl/spi_slave.sv",
+    "build/linkfix/src/rtl/regs.sv",
+    "build/linkfix/src/rtl/sequencer.sv",
+    "build/linkfix/src/rtl/bist_ctrl.sv",
+    "build/linkfix/src/rtl/bist_collar.sv",
+    "build/linkfix/src/rtl/sbe_core.sv",
+    "build/linkfix/src/rtl/cryolite_sbe.sv"
   ],
   "inc": [],
   "clocks": [
@@ -38,9 +38,9 @@
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "cryolite_sbe_tb",
-    "files": ["build/clipped/src/tb/cryolite_sbe_tb.sv"],
+    "files": ["build/linkfix/src/tb/cryolite_sbe_tb.sv"],
     "inc": [],
-    "data": ["build/clipped/src/tests/cases"],
+    "data": ["build/linkfix/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -59,7 +59,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "build/clipped/src/model/sbe_model.py",
+  "model": "build/linkfix/src/model/sbe_model.py",
   "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/rtl/frame_rx.sv b/rtl/frame_rx.sv
--- a/rtl/frame_rx.sv
+++ b/rtl/frame_rx.sv
@@ -22,9 +22,7 @@
     localparam logic [15:0] CRC_INIT = 16'hFFFF;
     localparam logic [10:0] LAST_COUNT = 11'd2047;
 
-    logic ending;                           // verdict of a taken burst not yet seen
     logic receiving;
-    logic single;                           // taken one-word burst awaiting its verdict
     logic [10:0] index;                     // count words of the burst so far
     logic counts_done;
     logic overlong;
@@ -33,6 +31,7 @@
     logic head_start;
     logic head_end;
     logic [31:0] head_data;
+    logic buffer_free;
     logic start_taken;
     logic accept;
     logic [10:0] word_index;
@@ -44,21 +43,24 @@
     logic crc_error_next;
     logic framing_error_next;
     logic receiving_next;
-    logic single_next;
+    logic single;                           // one-word burst taken
     logic [31:0] last_word;
     logic [15:0] crc_next;
 
     // FIFO HEAD
-    // Reading pauses while the verdict of a taken burst is on its way to the sequencer, so that
-    // the next start word meets up-to-date buffer states. That is one cycle per burst (two
-    // after a one-word burst), and the idle cycle between bursts repays it.
-    assign fifo_read = ~fifo_empty & ~ending;
+    // A burst of n words is read in n cycles, so the idle rx_clk cycle after it absorbs the
+    // offset between the two clocks.
+    assign fifo_read = ~fifo_empty;
     assign head_start = fifo_word[32];
     assign head_end = fifo_word[33];
     assign head_data = fifo_word[31:0];
 
     // BURST DECISION
-    assign start_taken = fifo_read & head_start & ~receiving & rx_enable & fb_free_available;
+    // The sequencer's buffer states show a verdict one cycle after it is registered here, too
+    // late for a start word that follows the end word directly. An error verdict always leaves
+    // a buffer free, so the registered error stands for it.
+    assign buffer_free = fb_free_available | crc_error | framing_error;
+    assign start_taken = fifo_read & head_start & ~receiving & rx_enable & buffer_free;
     assign accept = fifo_read & ((receiving & ~head_start) | start_taken);
     assign word_index = start_taken ? 11'd0 : index;
     assign count_word = start_taken | ~counts_done;
@@ -81,23 +83,23 @@
 
     // VERDICT
     // A start word inside a taken burst can only follow a lost end word. It closes the open
-    // burst as a framing error and its own burst is dropped.
+    // burst as a framing error and its own burst is dropped. A one-word burst fails framing
+    // in the cycle of its take, so its buffer never leaves the free state.
     assign length_ok = counts_done & ~overlong;
     assign crc_ok = (head_data[31:16] == 16'd0) & (head_data[15:0] == crc_next);
     assign judge = accept & head_end & ~start_taken;
     assign good_next = judge & length_ok & crc_ok;
     assign crc_error_next = judge & length_ok & ~crc_ok;
-    assign framing_error_next = (judge & ~length_ok) | (fifo_read & head_start & receiving) | single;
+    assign framing_error_next = (judge & ~length_ok) | (fifo_read & head_start & receiving)
+                                | single;
 
     assign receiving_next = accept ? ~head_end : receiving & ~(fifo_read & head_start);
-    assign single_next = start_taken & head_end;
+    assign single = start_taken & head_end;
 
     // CONTROL
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            ending <= 1'b0;
             receiving <= 1'b0;
-            single <= 1'b0;
             busy <= 1'b0;
             take <= 1'b0;
             drop <= 1'b0;
@@ -105,10 +107,8 @@
             crc_error <= 1'b0;
             framing_error <= 1'b0;
         end else begin
-            ending <= (accept & head_end) | single;
             receiving <= receiving_next;
-            single <= single_next;
-            busy <= receiving_next | single_next;
+            busy <= receiving_next | single;
             take <= start_taken;
             drop <= fifo_read & head_start & ~start_taken;
             good <= good_next;
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,8 +12,8 @@
 
 Frames, results, coefficients, calibration and the count of clipped pixels of each frame
 come from ``tests/cases``, which ``model/gen_vectors.py`` writes from the model. In release
-1.2 the bench and the SRAM model read them from the patched copy in ``build/clipped/src``. The 1024x64 SRAM model preloads CAL0 to
-CAL2 from the case of the run. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
+1.3 the bench and the SRAM model read them from the patched copy in ``build/linkfix/src``.
+The 1024x64 SRAM model preloads CAL0 to CAL2 from the case of the run. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
 watchdog stops a run that hangs.
 
 Runs
@@ -42,7 +42,11 @@
    * - ``test=errors +case=small``
      - CRC errors, bursts one word short, one word long and of one word, each followed by a
        good frame. Error counters and ``irq``. A burst that nearly fills the FIFO must be
-       received, and one that overruns it must fail framing.
+       received, and one that overruns it must fail framing. Short bursts at the least gap,
+       each counted as a framing error, and then a good frame: 100 one-word bursts with
+       ``rx_clk`` equal to ``clk``, 60,000 two-word bursts with ``rx_clk`` 100 ppm fast, 2,000
+       two-word bursts at 1% fast while PIPE_RESET holds a frame in FB0, so that each burst
+       needs the buffer that the one before it frees, and a 65,536-word burst at 100 ppm fast.
    * - ``test=overflow +case=clipped``
      - Frames held by PIPE_RESET fill both frame buffers, and the third burst is dropped and
        raises ``irq``. Then CLIPPED overflows: 64 frames that clip every pixel take it once
@@ -290,7 +294,7 @@
     alternates every cycle, and the specification does not tie that phase to the reset
     release.
 
-``rtl/frame_rx.sv:96``, ``u_core.u_frame_rx.take`` never reset
+``rtl/frame_rx.sv:100``, ``u_core.u_frame_rx.take`` never reset
     ``take`` tells the sequencer that framing has taken a start word. Without its reset it
     outlives a link reset set in the cycle right after the take, and the sequencer marks a
     frame buffer receiving, frees it in the next cycle and counts the burst as dropped. The
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/tb/cryolite_sbe_tb.sv b/tb/cryolite_sbe_tb.sv
--- a/tb/cryolite_sbe_tb.sv
+++ b/tb/cryolite_sbe_tb.sv
@@ -57,10 +57,14 @@
     localparam int BIST_CUT_ADDRESS = 409;
     localparam int BIST_CUT_CYCLES = 6 + PIXELS + 2 * BIST_CUT_ADDRESS;   // command, w0, r0 w1 pairs
     localparam int OUTPUT_WAIT_CYCLES = 8000;   // last burst to its output frame, with margin
+    localparam int ONE_WORD_BURSTS = 100;
+    localparam int TWO_WORD_BURSTS = 60000;
+    localparam int HELD_BUFFER_BURSTS = 2000;
+    localparam int LONG_BURST_WORDS = 65536;
     localparam int WRAP_FRAMES = 64;            // frames of 1,024 clipped pixels that wrap CLIPPED
     localparam int CLIP_FIRST_PIXEL = 64;       // clipped pixels of the clipped case's frame 1
     localparam int CLIP_LAST_PIXEL = 255;
-    localparam string CASE_FOLDER = "build/clipped/src/tests/cases/";
+    localparam string CASE_FOLDER = "build/linkfix/src/tests/cases/";
 
     localparam real SPI_PERIOD = 40.0;
     localparam real SPI_LAUNCH_DELAY = 5.0;   // spi_mosi and spi_cs_n change after the falling edge
@@ -112,17 +116,26 @@
 
     // CLOCKS
     // rx_clk runs 0.5% slow and starts off phase so that the two clocks drift through every
-    // phase relation during a frame.
+    // phase relation during a frame. Its half periods are rounded to whole picoseconds, and
+    // the rounding error is carried into the next half, so that a period such as 9.999 ns is
+    // kept on average.
     initial begin
+        real rx_half;
+        real rx_error;
         if (!$value$plusargs("period_ns=%f", clk_period)) begin
             clk_period = 10.0;
         end
         rx_period = clk_period * 1.005;
+        rx_error = 0.0;
         fork
             forever #(clk_period / 2.0) clk = ~clk;
             begin
                 #(clk_period * 0.33);
-                forever #(rx_period / 2.0) rx_clk = ~rx_clk;
+                forever begin
+                    rx_half = real'($rtoi((rx_period / 2.0 + rx_error) * 1000.0 + 0.5)) / 1000.0;
+                    rx_error = rx_period / 2.0 + rx_error - rx_half;
+                    #(rx_half) rx_clk = ~rx_clk;
+                end
             end
         join_none
     end
@@ -1080,6 +1093,69 @@
         check_outputs_done("errors");
 
         fifo_fill_steps();
+
+        short_burst_step("one-word bursts, equal clocks", 1, ONE_WORD_BURSTS, 1.0, 1'b0);
+        short_burst_step("two-word bursts, rx_clk 100 ppm fast", 2, TWO_WORD_BURSTS, 1.0 - 100.0e-6,
+                         1'b0);
+        short_burst_step("two-word bursts into the last free buffer, rx_clk 1% fast", 2,
+                         HELD_BUFFER_BURSTS, 0.99, 1'b1);
+        short_burst_step("bursts of 65,536 words, rx_clk 100 ppm fast", LONG_BURST_WORDS, 1,
+                         1.0 - 100.0e-6, 1'b0);
+    endtask
+
+    // SHORT BURSTS
+    // Bursts at the least gap, each taken and failing framing, and then a good frame after one
+    // idle cycle. If reading lagged the link by one cycle a burst, the FIFO would fill over
+    // the run and lose end words, and with them bursts and the good frame. With a frame held
+    // in FB0 by PIPE_RESET, every burst needs FB1 as the burst before it frees it, and a fast
+    // rx_clk now and then puts a start word in the cycle after an end word. A whole frame at
+    // 1% fast would fill the FIFO, so the good frame goes at the usual rx_clk there.
+    task automatic short_burst_step(input string label, input int length, input int count,
+                                    input real rx_ratio, input bit hold_buffer);
+        logic [15:0] frames_before;
+        logic [15:0] framing_before;
+        logic [15:0] crc_before;
+        logic [15:0] dropped_before;
+        int outputs_before;
+
+        wait_until(burst_start + FRAME_CYCLES * clk_period);
+        spi_read(ADDR_FRAMES_IN, frames_before);
+        spi_read(ADDR_FRAMING_ERRORS, framing_before);
+        spi_read(ADDR_CRC_ERRORS, crc_before);
+        spi_read(ADDR_DROPPED, dropped_before);
+        outputs_before = frames_received;
+        check_reg(ADDR_STATUS, 16'h0, STATUS_BUFFERS, $sformatf("%s: every buffer free", label));
+
+        if (hold_buffer) begin
+            spi_write(ADDR_CTRL, CTRL_RUN | CTRL_PIPE_RESET);
+            expect_frame($sformatf("frame held before %s", label), 0);
+            send_frame(0);
+        end
+
+        note($sformatf("%s: %0d bursts", label, count));
+        rx_period = clk_period * rx_ratio;
+        expect_frame($sformatf("good frame after %s", label), 1);
+        for (int burst = 0; burst < count; burst++) begin
+            send_burst(0, length, 32'h0);
+        end
+        if (rx_ratio < 1.0 - 100.0e-6) begin
+            rx_period = clk_period * 1.005;
+        end
+        send_frame(1);
+        rx_period = clk_period * 1.005;
+
+        if (hold_buffer) begin
+            wait_cycles(40);
+            check_reg(ADDR_STATUS, 16'h000A, STATUS_BUFFERS, $sformatf("%s: FB0 and FB1 full", label));
+            spi_write(ADDR_CTRL, CTRL_RUN);
+        end
+        wait_output_frames(outputs_before + 1 + int'(hold_buffer), 3 * OUTPUT_WAIT_CYCLES / 2);
+        wait_cycles(20);
+        check_reg(ADDR_FRAMING_ERRORS, framing_before + 16'(count), 16'hFFFF, label);
+        check_reg(ADDR_FRAMES_IN, frames_before + 16'd1 + 16'(hold_buffer), 16'hFFFF, label);
+        check_reg(ADDR_CRC_ERRORS, crc_before, 16'hFFFF, label);
+        check_reg(ADDR_DROPPED, dropped_before, 16'hFFFF, label);
+        check_outputs_done(label);
     endtask
 
     // The FIFO near full and over full. A burst whose rx_clk runs 1% fast for its first 1,000
@@ -1948,6 +2024,7 @@
             "bist": return 600;
             "chip_reset": return 800;
             "overflow": return 2000;
+            "errors": return 4000;
             default: return 500;
         endcase
     endfunction
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/tb/rm_1024x64_model.sv b/tb/rm_1024x64_model.sv
--- a/tb/rm_1024x64_model.sv
+++ b/tb/rm_1024x64_model.sv
@@ -90,7 +90,7 @@
         end
 
         if (file_name != "" && $value$plusargs("case=%s", case_name)) begin
-            $readmemh({"build/clipped/src/tests/cases/", case_name, "/", file_name}, memory);
+            $readmemh({"build/linkfix/src/tests/cases/", case_name, "/", file_name}, memory);
         end
     end
 
