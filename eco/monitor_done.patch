Window-done event of the error monitor: the done register is cleared by reset alone, so that a window that ends
in the cycle of an UPDATE's restart is reported like every other window end. The bench's busy_windows run gains
the case: UPDATEs timed so that the restart meets the last word of a window, each of which must set the event.
Applied by eco/eco.mk to a copy of rtl/ and tb/ with patch -p1.

--- a/rtl/srx_error_monitor.sv
+++ b/rtl/srx_error_monitor.sv
@@ -50,8 +50,9 @@
   // WINDOWS
   assign window_end = class_valid && (window_position == window - 16'd1);
 
+  // A window that ends in the cycle of a restart is complete, so its end is reported too.
   always_ff @(posedge clk) begin
-    if (reset || restart) begin
+    if (reset) begin
       window_done <= 1'b0;
     end else begin
       window_done <= window_end;
--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -3011,12 +3011,222 @@
     check_snapshot_window("snapshots");
   endtask
 
+  // MONITOR RESTART
+  // Each attempt starts the sequencer, clears the event of window 1 and times an UPDATE so that its restart
+  // may meet the end of window 2. The restarted window's sums tell from the registers which word it began
+  // with, and so whether the attempt met that end exactly.
+  localparam int RESTART_WINDOW = 327;
+  localparam int RESTART_WINDOWS = 2;      // window lengths tried, from RESTART_WINDOW up
+  localparam int RESTART_LEAD_FIRST = 36;  // words from the UPDATE's write to the end of window 2
+  localparam int RESTART_LEADS = 10;
+  localparam int EVENT_SETTLE = 64;        // words from a window end until its event is certain in IRQ_STATUS
+  localparam int START_SEARCH = 64;        // restarted window starts searched either side of the window end
+
+  int word_class [PERIOD_WORDS][8][2];
+
+  // Training X is a ramp that begins at the first candidate start. The number of slices with an outer
+  // symbol grows from 0 to 8 over the period, so over the searched starts the row 0 sum of a window grows
+  // with its first word and no two starts give the same sums. Training Y is random.
+  task automatic make_ramp_training();
+    int first_chunk;
+    int outer;
+    int chunk;
+    int symbol;
+    first_chunk = (2 * RESTART_WINDOW - 1 - START_SEARCH) % PERIOD_WORDS;
+    /*verilator unroll_disable*/ for (int c = 0; c < PERIOD_WORDS; c++) begin
+      chunk = (first_chunk + c) % PERIOD_WORDS;
+      outer = 9 * c / PERIOD_WORDS;
+      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
+        /*verilator unroll_disable*/ for (int j = 0; j < 2; j++) begin
+          symbol = 16 * chunk + 2 * s + j;
+          if (s >= outer) train_x[symbol] = 2'(rnd_range(1, 2));
+          else if (j == 0) train_x[symbol] = 2'(3 * rnd(2));
+          else train_x[symbol] = 2'(next_random());
+          train_y[symbol] = 2'(next_random());
+        end
+      end
+    end
+  endtask
+
+  // With the taps at 0 every y is 0, so the error of rows 0 and 1 is the training level, and rows 2 and 3
+  // have a reference of 0 at XT_COEF 0.
+  task automatic make_class_table(int offset);
+    int magnitude [2];
+    int n;
+    logic [1:0] symbol;
+    /*verilator unroll_disable*/ for (int w = 0; w < PERIOD_WORDS; w++) begin
+      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
+        /*verilator unroll_disable*/ for (int r = 0; r < 2; r++) begin
+          /*verilator unroll_disable*/ for (int j = 0; j < 2; j++) begin
+            n = (offset + 16 * w + 2 * s + j) & 4095;
+            symbol = (r == 0) ? train_x[n] : train_y[n];
+            magnitude[j] = sat(-level(int'(symbol)), 8);
+            if (magnitude[j] < 0) magnitude[j] = -magnitude[j];
+          end
+          word_class[w][s][r] = (magnitude[0] > magnitude[1] ? magnitude[0] : magnitude[1]) >>> 4;
+          if (word_class[w][s][r] > 3) word_class[w][s][r] = 3;
+        end
+      end
+    end
+  endtask
+
+  // Finds the first words, from low to high, of the windows of the given length whose sums the registers show.
+  task automatic find_window_start(logic [31:0] slice_sum [8], logic [31:0] row_sum [4], int window, int low,
+                                   int high, output int start, output int fitting);
+    int slice_expected [8];
+    int row_expected [2];
+    bit match;
+    start = -1;
+    fitting = 0;
+    /*verilator unroll_disable*/ for (int first = low; first <= high; first++) begin
+      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) slice_expected[s] = 0;
+      row_expected[0] = 0;
+      row_expected[1] = 0;
+      /*verilator unroll_disable*/ for (int m = first; m < first + window; m++) begin
+        /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
+          slice_expected[s] += word_class[m % PERIOD_WORDS][s][0] + word_class[m % PERIOD_WORDS][s][1];
+          row_expected[0] += word_class[m % PERIOD_WORDS][s][0];
+          row_expected[1] += word_class[m % PERIOD_WORDS][s][1];
+        end
+      end
+      match = row_sum[0] == 32'(row_expected[0]) && row_sum[1] == 32'(row_expected[1]) && row_sum[2] == 0 &&
+              row_sum[3] == 0;
+      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) if (slice_sum[s] != 32'(slice_expected[s])) match = 1'b0;
+      if (match) begin
+        start = first;
+        fitting++;
+      end
+    end
+  endtask
+
+  // Reads MON_COUNT before and after IRQ_STATUS, then irq. A MON_COUNT advance since count_before is a window
+  // end, which must have set the window-done bit and raised irq. No advance must leave both clear.
+  task automatic check_window_event(logic [15:0] count_before, string what, output logic [15:0] count,
+                                    output int advance);
+    logic [31:0] pending;
+    bit irq_seen;
+    xq.delete();
+    xq.push_back(make_xfer(REG_MON_COUNT, 1'b0, '0));
+    xq.push_back(make_xfer(REG_IRQ_STATUS, 1'b0, '0));
+    xq.push_back(make_xfer(REG_MON_COUNT, 1'b0, '0));
+    ahb_run();
+    /*verilator unroll_disable*/ foreach (xq[i]) check(xq[i].done && !xq[i].error, $sformatf("%s: read of 0x%04h failed", what, xq[i].addr));
+    pending = xq[1].rdata;
+    count = xq[2].rdata[15:0];
+    wait_fab(2);
+    irq_seen = irq === 1'b1;
+    check(xq[0].rdata == xq[2].rdata, $sformatf("%s: MON_COUNT moved from %0d to %0d across the read of IRQ_STATUS",
+                                               what, xq[0].rdata, xq[2].rdata));
+    advance = int'(16'(count - count_before));
+    if (advance == 0) begin
+      check(pending[IRQ_WINDOW] == 1'b0, $sformatf("%s: window done set while MON_COUNT stayed at %0d", what, count));
+      check(!irq_seen, $sformatf("%s: irq high with no window end", what));
+    end else if (advance == 1) begin
+      check(pending[IRQ_WINDOW] == 1'b1, $sformatf("%s: the window end that advanced MON_COUNT from %0d to %0d set no window done (IRQ_STATUS 0x%02h)",
+                                                   what, count_before, count, pending[4:0]));
+      check(irq_seen, $sformatf("%s: irq low after the window end that advanced MON_COUNT to %0d", what, count));
+    end else begin
+      fail($sformatf("%s: MON_COUNT advanced by %0d, expected one window end at most", what, advance));
+    end
+  endtask
+
+  task automatic run_monitor_restart();
+    int attempts;
+    int window;
+    int offset;
+    int end_word;
+    int issue_word;
+    int advance;
+    int start;
+    int fitting;
+    int hits;
+    logic [15:0] count;
+    logic [31:0] pending;
+    logic [31:0] seen;
+    logic [31:0] slice_sum [8];
+    logic [31:0] row_sum [4];
+    string what;
+
+    fork
+      pulse_rst_n(20.0);
+      pulse_hresetn(3);
+    join
+    wait_dsp_out_of_reset();
+    make_ramp_training();
+    write_training();
+    write_reg(REG_TRAIN_LEN, 32'hFFFF);
+    write_reg(REG_IRQ_ENABLE, 32'h2);
+    freeze_mode = FREEZE_LEVEL;
+    freeze_level = 1'b1;
+    attempts = 2 * RESTART_WINDOWS * RESTART_LEADS;
+    hits = 0;
+
+    // Each lead is tried at an even and an odd training chunk and at two window lengths. The first word at
+    // the new offset need not move by one word per word of lead, and the fixed ratio of clk_fab to clk_dsp
+    // repeats the same few write phases, so one sweep alone can step over the window end.
+    /*verilator unroll_disable*/ for (int attempt = 0; attempt < attempts; attempt++) begin
+      offset = 16 * (attempt % 2);
+      window = RESTART_WINDOW + (attempt / 2) % RESTART_WINDOWS;
+      end_word = 2 * window - 1;
+      issue_word = end_word - RESTART_LEAD_FIRST - attempt / (2 * RESTART_WINDOWS);
+      what = $sformatf("MON_WINDOW %0d, offset %0d, UPDATE at word %0d", window, offset, issue_word);
+      make_class_table(offset);
+      write_reg(REG_TRAIN_OFFSET, 32'(offset));
+      write_reg(REG_MON_WINDOW, 32'(window));
+
+      // window 1
+      write_reg(REG_IRQ_STATUS, 32'h1F);
+      read_reg(REG_MON_COUNT, seen);
+      count = seen[15:0];
+      start_sequencer(what);
+      wait_word(window - 1 + EVENT_SETTLE);
+      check_window_event(count, {what, ", window 1"}, count, advance);
+      check(advance == 1, $sformatf("%s: window 1 did not end", what));
+      write_reg(REG_IRQ_STATUS, 32'h2);
+      read_reg(REG_IRQ_STATUS, pending);
+      check(pending[IRQ_WINDOW] == 1'b0, $sformatf("%s: window done still set after clearing", what));
+      check(word_now < issue_word, $sformatf("%s: word %0d already on fec_data", what, word_now));
+
+      // UPDATE near the end of window 2
+      wait_word(issue_word);
+      command_ok(CMD_UPDATE, 0, what);
+      wait_word(end_word + EVENT_SETTLE);
+      check_window_event(count, {what, ", window 2"}, count, advance);
+
+      // first word of the restarted window
+      poll_reg(REG_MON_COUNT, 32'hFFFF, 32'(count + 16'd1), 2000.0, {what, ", restarted window"}, seen);
+      xq.delete();
+      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) xq.push_back(make_xfer(REG_MON_SLICE + 16'(4 * s), 1'b0, '0));
+      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) xq.push_back(make_xfer(REG_MON_ROW + 16'(4 * r), 1'b0, '0));
+      xq.push_back(make_xfer(REG_MON_COUNT, 1'b0, '0));
+      ahb_run();
+      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) slice_sum[s] = xq[s].rdata;
+      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) row_sum[r] = xq[8 + r].rdata;
+      check(xq[12].rdata == seen, $sformatf("%s: MON_COUNT moved while the sums were read", what));
+      find_window_start(slice_sum, row_sum, window, end_word - START_SEARCH, end_word + START_SEARCH, start, fitting);
+      check(fitting == 1, $sformatf("%s: the restarted window's sums fit %0d first words", what, fitting));
+      if (fitting == 1) begin
+        check((advance == 1) == (start >= end_word + 2),
+              $sformatf("%s: window 2 %s, but the restarted window began with word %0d", what,
+                        advance == 1 ? "ended" : "did not end", start));
+        if (start == end_word + 2) hits++;
+      end
+      if (verbose) note($sformatf("%s: window 2 %s, restarted window from word %0d", what,
+                                  advance == 1 ? "ended" : "did not end", start));
+      stop_sequencer();
+    end
+
+    note($sformatf("%0d attempts, %0d with the restart on the last word of window 2", attempts, hits));
+    check(hits > 0, "no attempt put the restart on the last word of a window");
+  endtask
+
   // RUNS
   function automatic int watchdog_for(string name);
     case (name)
       "resets": return 400;
       "offset_search": return 200;
       "regs": return 100;
+      "busy_windows": return 120;
       default: return 80;
     endcase
   endfunction
@@ -3049,7 +3259,7 @@
   `SRX_RUN("eb_phases", run_eb_phases())
   `SRX_RUN("lane_skew", run_lane_skew())
   `SRX_RUN("offset_search", run_offset_search())
-  `SRX_RUN("busy_windows", run_busy_windows())
+  `SRX_RUN("busy_windows", begin run_busy_windows(); run_monitor_restart(); end)
   `SRX_RUN("snapshots", run_snapshots())
 
   task automatic run_selected();
