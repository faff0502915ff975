diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "cryolite_sbe",
   "files": [
-    "build/linkfix/src/rtl/sbe_log_pkg.sv",
-    "build/linkfix/src/rtl/pad_in.sv",
-    "build/linkfix/src/rtl/pad_out.sv",
-    "build/linkfix/src/rtl/pad_supply.sv",
-    "build/linkfix/src/rtl/clock_gate.sv",
-    "build/linkfix/src/rtl/clock_mux.sv",
-    "build/linkfix/src/rtl/sync_2ff.sv",
-    "build/linkfix/src/rtl/reset_sync.sv",
-    "build/linkfix/src/rtl/scan_port.sv",
-    "build/linkfix/src/rtl/sram_1024x64.sv",
-    "build/linkfix/src/rtl/sram_64x64.sv",
-    "build/linkfix/src/rtl/sram_1024x32.sv",
-    "build/linkfix/src/rtl/link_rx.sv",
-    "build/linkfix/src/rtl/rx_fifo.sv",
-    "build/linkfix/src/rtl/frame_rx.sv",
-    "build/linkfix/src/rtl/window.sv",
-    "build/linkfix/src/rtl/charge_share.sv",
-    "build/linkfix/src/rtl/log_stage.sv",
-    "build/linkfix/src/rtl/decomp.sv",
-    "build/linkfix/src/rtl/frame_tx.sv",
-    "build/linkfix/src/rtl/spi_slave.sv",
-    "build/linkfix/src/rtl/regs.sv",
-    "build/linkfix/src/rtl/sequencer.sv",
-    "build/linkfix/src/rtl/bist_ctrl.sv",
-    "build/linkfix/src/rtl/bist_collar.sv",
-    "build/linkfix/src/rtl/sbe_core.sv",
-    "build/linkfix/src/rtl/cryolite_sbe.sv"
+    "build/burstcap/src/rtl/sbe_log_pkg.sv",
+    "build/burstcap/src/rtl/pad_in.sv",
+    "build/burstcap/src/rtl/pad_out.sv",
+    "build/burstcap/src/rtl/pad_supply.sv",
+    "build/burstcap/src/rtl/clock_gate.sv",
+    "build/burstcap/src/rtl/clock_mux.sv",
+    "build/burstcap/src/rtl/sync_2ff.sv",
+    "build/burstcap/src/rtl/reset_sync.sv",
+    "build/burstcap/src/rtl/scan_port.sv",
+    "build/burstcap/src/rtl/sram_1024x64.sv",
+    "build/burstcap/src/rtl/sram_64x64.sv",
+    "build/burstcap/src/rtl/sram_1024x32.sv",
+    "build/burstcap/src/rtl/link_rx.sv",
+    "build/burstcap/src/rtl/rx_fifo.sv",
+    "build/burstcap/src/rtl/frame_rx.sv",
+    "build/burstcap/src/rtl/window.sv",
+    "build/burstcap/src/rtl/charge_share.sv",
+    "build/burstcap/src/rtl/log_stage.sv",
+    "build/burstcap/src/rtl/decomp.sv",
+    "build/burstcap/src/rtl/frame_tx.sv",
+    "build/burstcap/src/rtl/spi_slave.sv",
+    "build/burstcap/src/rtl/regs.sv",
+    "build/burstcap/src/rtl/sequencer.sv",
+    "build/burstcap/src/rtl/bist_ctrl.sv",
+    "build/burstcap/src/rtl/bist_collar.sv",
+    "build/burstcap/src/rtl/sbe_core.sv",
+    "build/burstcap/src/rtl/cryolite_sbe.sv"
   ],
   "inc": [],
   "clocks": [
@@ -38,9 +38,9 @@
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "bench": {
     "top": "cryolite_sbe_tb",
-    "files": ["build/linkfix/src/tb/cryolite_sbe_tb.sv"],
+    "files": ["build/burstcap/src/tb/cryolite_sbe_tb.sv"],
     "inc": [],
-    "data": ["build/linkfix/src/tests/cases"],
+    "data": ["build/burstcap/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -59,7 +59,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "build/linkfix/src/model/sbe_model.py",
+  "model": "build/burstcap/src/model/sbe_model.py",
   "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/rtl/link_rx.sv b/rtl/link_rx.sv
--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -1,4 +1,4 @@
-// Link input registers and one-word hold that marks burst start and end.
+// Link input registers, one-word hold that marks burst start and end, and the burst length cap.
 module link_rx (
     input wire clk,
     input wire rst_n,
@@ -14,6 +14,9 @@
     logic hold_valid;
     logic hold_start;
     logic [31:0] hold_data;
+    logic hold_end;
+    logic [11:0] burst_words;               // words of the burst written so far, up to 2,049
+    logic capped;
 
     // PAD REGISTERS
     always_ff @(posedge clk or negedge rst_n) begin
@@ -50,7 +53,23 @@
         end
     end
 
-    assign word_valid = hold_valid;
-    assign word = {hold_valid & ~in_valid, hold_start, hold_data};
+    // BURST LENGTH CAP
+    // Of a burst longer than 2,050 words, only the first 2,049 and the end word are written
+    // to the FIFO, so that it still reads as too long and fails framing. Every burst then
+    // brings at most 2,050 words, which one read a clk cycle takes in the burst and the idle
+    // rx_clk cycle after it with rx_clk up to 100 ppm fast, and the FIFO never fills. The
+    // count stops at 2,049 (12'h801), the only count it reaches with bits 11 and 0 both set.
+    assign hold_end = hold_valid & ~in_valid;
+    assign capped = burst_words[11] & burst_words[0];
+    assign word_valid = hold_valid & (hold_start | hold_end | ~capped);
+    assign word = {hold_end, hold_start, hold_data};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            burst_words <= '0;
+        end else if (hold_valid & (hold_start | ~capped)) begin
+            burst_words <= hold_start ? 12'd1 : burst_words + 12'd1;
+        end
+    end
 
 endmodule
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,13 +2,14 @@
 ======================
 
 ``cryolite_sbe_tb`` drives the chip at its pins and judges it there. Count frames go in on
-the input link, with ``rx_clk`` 0.5% slower than ``clk`` and started off phase, so that the
-two clocks pass through every phase relation during a frame. An SPI master in mode 0 at
-25 MHz changes ``spi_mosi`` and ``spi_cs_n`` 5 ns after each falling ``spi_sclk`` edge, within
-the 16 ns of the interface description, samples ``spi_miso`` just before the rising edge and
-keeps the access spacing. The output link receiver samples ``tx_data`` on ``tx_clk``,
-compares every word of every output frame with the reference model's results, checks the CRC
-word and requires ``tx_data`` to be zero while ``tx_valid`` is low.
+the input link, with ``rx_clk`` 0.5% slower than ``clk`` unless a run below says otherwise,
+and started off phase, so that the two clocks pass through every phase relation during a
+frame. An SPI master in mode 0 at 25 MHz changes ``spi_mosi`` and ``spi_cs_n`` 5 ns after
+each falling ``spi_sclk`` edge, within the 16 ns of the interface description, samples
+``spi_miso`` just before the rising edge and keeps the access spacing. The output link
+receiver samples ``tx_data`` on ``tx_clk``, compares every word of every output frame with
+the reference model's results, checks the CRC word and requires ``tx_data`` to be zero while
+``tx_valid`` is low.
 
 Frames, results, coefficients, calibration and the count of clipped pixels of each frame
 come from ``tests/cases``, which ``model/gen_vectors.py`` writes from the model. In release
@@ -42,11 +43,18 @@
    * - ``test=errors +case=small``
      - CRC errors, bursts one word short, one word long and of one word, each followed by a
        good frame. Error counters and ``irq``. A burst that nearly fills the FIFO must be
-       received, and one that overruns it must fail framing. Short bursts at the least gap,
-       each counted as a framing error, and then a good frame: 100 one-word bursts with
-       ``rx_clk`` equal to ``clk``, 60,000 two-word bursts with ``rx_clk`` 100 ppm fast, 2,000
-       two-word bursts at 1% fast while PIPE_RESET holds a frame in FB0, so that each burst
-       needs the buffer that the one before it frees, and a 65,536-word burst at 100 ppm fast.
+       received, and one that overruns it must fail framing. Bursts at the least gap, each
+       counted as a framing error, and then a good frame one idle cycle after the last: 100
+       one-word bursts with ``rx_clk`` equal to ``clk``, 60,000 two-word bursts with
+       ``rx_clk`` 100 ppm fast, 2,000 two-word bursts at 1% fast while PIPE_RESET holds a
+       frame in FB0, so that each burst needs the buffer that the one before it frees, one
+       burst of 65,536 words, 20 of 2,051 words (the shortest length that the link
+       receiver caps) and three of 65,536 words, the last three sets at 100 ppm fast.
+       Last, three times with ``rx_clk`` 100 ppm fast, three bursts of 65,536 words at the
+       least gap and a fourth whose end word is sampled on the second ``rx_clk`` edge in it
+       that falls on a rising ``clk`` edge, or on the edge before or after that one, then
+       3,000 idle cycles and a good frame. All four bursts must count as framing errors and
+       none as dropped, and the frame must be received and sent.
    * - ``test=overflow +case=clipped``
      - Frames held by PIPE_RESET fill both frame buffers, and the third burst is dropped and
        raises ``irq``. Then CLIPPED overflows: 64 frames that clip every pixel take it once
diff -ruN -x __pycache__ -x .pytest_cache -x .source_hash a/tb/cryolite_sbe_tb.sv b/tb/cryolite_sbe_tb.sv
--- a/tb/cryolite_sbe_tb.sv
+++ b/tb/cryolite_sbe_tb.sv
@@ -61,6 +61,10 @@
     localparam int TWO_WORD_BURSTS = 60000;
     localparam int HELD_BUFFER_BURSTS = 2000;
     localparam int LONG_BURST_WORDS = 65536;
+    localparam int FULL_FIFO_BURSTS = 3;        // long bursts that fill the FIFO at 100 ppm
+    localparam int CAPPED_BURSTS = 20;          // bursts of 2,051 words at the least gap
+    localparam int PAUSE_CYCLES = 3000;         // rx_clk cycles before the good frame
+    localparam string OFFSET_NAMES[3] = '{"one edge before", "on", "one edge after"};
     localparam int WRAP_FRAMES = 64;            // frames of 1,024 clipped pixels that wrap CLIPPED
     localparam int CLIP_FIRST_PIXEL = 64;       // clipped pixels of the clipped case's frame 1
     localparam int CLIP_LAST_PIXEL = 255;
@@ -1101,6 +1105,14 @@
                          HELD_BUFFER_BURSTS, 0.99, 1'b1);
         short_burst_step("bursts of 65,536 words, rx_clk 100 ppm fast", LONG_BURST_WORDS, 1,
                          1.0 - 100.0e-6, 1'b0);
+        short_burst_step("bursts of 2,051 words, the shortest capped, rx_clk 100 ppm fast",
+                         FRAME_WORDS + 2, CAPPED_BURSTS, 1.0 - 100.0e-6, 1'b0);
+        short_burst_step("three bursts of 65,536 words, rx_clk 100 ppm fast", LONG_BURST_WORDS,
+                         FULL_FIFO_BURSTS, 1.0 - 100.0e-6, 1'b0);
+
+        for (int offset = -1; offset <= 1; offset++) begin
+            full_fifo_step(offset);
+        end
     endtask
 
     // SHORT BURSTS
@@ -1158,6 +1170,65 @@
         check_outputs_done(label);
     endtask
 
+    // LONG BURSTS AT 100 PPM
+    // With rx_clk 100 ppm fast, three bursts of 65,536 words at the least gap bring more words
+    // than one read a cycle takes, and would fill the FIFO if every word were written. A full
+    // FIFO loses one write in 10,000 rx_clk cycles, that of the word sampled on the edge that
+    // meets a rising clk edge. The idle cycle after a burst frees one word, which the first
+    // such edge in the next burst takes back, so the second one in the fourth burst would
+    // lose its word. The fourth burst is sized from the clock phase at the end of the third
+    // so that its end word is that word, or the word one edge before or after it, because an
+    // edge that meets a clk edge can fall either way. Every burst must fail framing, and the
+    // good frame after the pause must be received.
+    task automatic full_fifo_step(input int offset);
+        logic [15:0] frames_before;
+        logic [15:0] framing_before;
+        logic [15:0] crc_before;
+        logic [15:0] dropped_before;
+        int outputs_before;
+        int cycles_per_loss;
+        int next_meeting;
+        int length;
+        string label;
+
+        wait_until(burst_start + FRAME_CYCLES * clk_period);
+        label = $sformatf("full FIFO, end word %s a lost write", OFFSET_NAMES[offset + 1]);
+        spi_read(ADDR_FRAMES_IN, frames_before);
+        spi_read(ADDR_FRAMING_ERRORS, framing_before);
+        spi_read(ADDR_CRC_ERRORS, crc_before);
+        spi_read(ADDR_DROPPED, dropped_before);
+        outputs_before = frames_received;
+        check_reg(ADDR_STATUS, 16'h0, STATUS_BUFFERS, $sformatf("%s: every buffer free", label));
+
+        rx_period = clk_period * (1.0 - 100.0e-6);
+        expect_frame($sformatf("good frame after %s", label), 1);
+        repeat (FULL_FIFO_BURSTS) send_burst(0, LONG_BURST_WORDS, 32'h0);
+
+        // The last word of a burst of n words is sampled n + 1 edges after the end of the burst
+        // before it
+        cycles_per_loss = $rtoi(clk_period / (clk_period - rx_period) + 0.5);
+        next_meeting = $rtoi(clk_phase(burst_end) * cycles_per_loss + 0.5);
+        length = next_meeting + cycles_per_loss - 1 + offset;
+        note($sformatf("%s: fourth burst of %0d words", label, length));
+        send_burst(0, length, 32'h0);
+        repeat (PAUSE_CYCLES) @(posedge rx_clk);
+        send_frame(1);
+        rx_period = clk_period * 1.005;
+
+        wait_output_frames(outputs_before + 1);
+        wait_cycles(20);
+        check_reg(ADDR_FRAMING_ERRORS, framing_before + 16'(FULL_FIFO_BURSTS + 1), 16'hFFFF, label);
+        check_reg(ADDR_FRAMES_IN, frames_before + 16'd1, 16'hFFFF, label);
+        check_reg(ADDR_CRC_ERRORS, crc_before, 16'hFFFF, label);
+        check_reg(ADDR_DROPPED, dropped_before, 16'hFFFF, label);
+        check_outputs_done(label);
+
+        // A frame that never came must not be matched with the next step's frame
+        expected_words.delete();
+        expected_known.delete();
+        expected_names.delete();
+    endtask
+
     // The FIFO near full and over full. A burst whose rx_clk runs 1% fast for its first 1,000
     // words and 1% slow after them leaves the reader about ten words behind at the peak, which
     // with the two-stage pointer synchronizers still fits the 16 words, so the frame must be
@@ -2024,7 +2095,7 @@
             "bist": return 600;
             "chip_reset": return 800;
             "overflow": return 2000;
-            "errors": return 4000;
+            "errors": return 16000;
             default: return 500;
         endcase
     endfunction
