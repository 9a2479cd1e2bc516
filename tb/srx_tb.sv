`timescale 1ns/1ps

module srx_tb;

  import srx_pkg::*;
  import srx_tb_pkg::*;

  localparam int WORD_LOG = 16384;
  localparam int MODEL_WORDS = 4096;
  localparam real FAB_PERIOD = 4.0;
  localparam real FAB_DRIVE = 0.5;        // AHB inputs change this long after the edge
  localparam real FAB_SAMPLE = 3.5;       // AHB outputs are read this long after the edge
  localparam real FAB_RESET = 0.25;       // hresetn changes ahead of the AHB inputs
  localparam real DSP_SAMPLE = 0.25;      // fec_data is read this long after the edge
  localparam real ADC_DRIVE = 0.2;        // inside the 89 to 400 ps input window

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.888;
  int period_ps = 888;
  int errors = 0;
  bit verbose = 1'b0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  // PORTS
  logic         clk_dsp = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [7:0]   clk_adc = 8'h00;
  logic [319:0] adc_data = '0;
  logic [63:0]  fec_data;
  logic         fec_valid;
  logic         fec_freeze = 1'b1;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  // Another slave shares the bus, so hready follows whichever slave owns the data phase.
  logic owner_dut = 1'b1;
  logic other_ready = 1'b1;
  assign hready = owner_dut ? hreadyout : other_ready;

  srx_top dut (
    .clk_dsp    (clk_dsp),
    .clk_fab    (clk_fab),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .clk_adc    (clk_adc),
    .adc_data   (adc_data),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .fec_freeze (fec_freeze),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REPORTING
  function automatic real now_ns();
    return $realtime;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("CHECK FAIL %s at %0.3f ns, clk_dsp edge %0d: %s", test_name, now_ns(), dsp_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, errors);
      $finish;
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic note(string message);
    $display("NOTE %s at %0.3f ns: %s", test_name, now_ns(), message);
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rnd(int n);
    return int'(next_random() % n);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + rnd(high - low + 1);
  endfunction

  // CLOCKS
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #((period_ps / 2) / 1000.0);
      clk_dsp = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
      clk_dsp = 1'b1;
    end
  end

  int fab_phase_ps = 0;

  // scan_clk runs at its own period in every run; test_mode stays low, so it reaches no flop.
  initial begin
    wait (clocks_on);
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  initial begin
    wait (fab_phase_ps > 0);
    #(fab_phase_ps / 1000.0);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  // CONVERTER LANES
  // Lane g rises at n * period + lane_phase_ps[g] and launches stream word
  // n + stream_shift - lane_delay[g] just after that edge. With every phase
  // inside one clk_dsp period the lanes release aligned, and a lane delay of one
  // stands for a lane whose converter edge fell beyond the period.
  logic [319:0] stream [256];
  int lane_phase_ps [8];
  int lane_delay [8];
  bit lane_stop [8];
  int stream_shift = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic lane_clock(int g);
    longint now;
    longint n;
    longint rise;
    forever begin
      now = now_ps() + period_ps / 2 - lane_phase_ps[g];
      n = (now + period_ps - 1) / period_ps;
      rise = n * period_ps + lane_phase_ps[g];
      #((rise - now_ps()) / 1000.0);
      if (lane_stop[g]) begin
        wait (!lane_stop[g]);
        continue;
      end
      clk_adc[g] = 1'b1;
      #(ADC_DRIVE);
      adc_data[40*g +: 40] = stream[8'(n + stream_shift - lane_delay[g])][40*g +: 40];
      #((period_ps / 2) / 1000.0 - ADC_DRIVE);
      clk_adc[g] = 1'b0;
    end
  endtask

  for (genvar g = 0; g < 8; g++) begin : g_lane
    initial begin
      wait (clocks_on && lane_phase_ps[g] > 0);
      lane_clock(g);
    end
  end

  int adc_edges [8];
  for (genvar g = 0; g < 8; g++) begin : g_count
    always @(posedge clk_adc[g]) adc_edges[g]++;
  end

  initial begin
    #1;
    if ($test$plusargs("verbose")) begin
      #(200.0);
      $display("edges in 200 ns: dsp %0d adc %0d %0d %0d %0d %0d %0d %0d %0d", dsp_cycle, adc_edges[0], adc_edges[1],
               adc_edges[2], adc_edges[3], adc_edges[4], adc_edges[5], adc_edges[6], adc_edges[7]);
    end
  end

  task automatic random_lane_phases();
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g++) lane_phase_ps[g] = rnd_range(5, period_ps - 5);
  endtask

  // DECISION MONITOR AND FREEZE
  // Word m of a release is the word that fec_data shows m edges after
  // fec_valid rose. The freeze level driven after the edge that shows word w is
  // sampled at the next edge and decides the update of word w + 3.
  localparam int FREEZE_LEVEL = 0;
  localparam int FREEZE_BY_WORD = 1;

  longint dsp_cycle = 0;
  longint release_cycle = 0;
  longint release_ps = 0;
  longint fall_cycle = 0;
  int release_count = 0;
  int fall_count = 0;
  int word_now = -1;
  bit valid_seen = 1'b0;
  logic [63:0] fec_log [WORD_LOG];
  int freeze_mode = FREEZE_LEVEL;
  bit freeze_level = 1'b1;
  bit update_allow [WORD_LOG];
  longint valid_cycles = 0;

  always @(posedge clk_dsp) begin
    dsp_cycle++;
    #(DSP_SAMPLE);
    if (fec_valid === 1'b1 && !valid_seen) begin
      release_count++;
      release_cycle = dsp_cycle;
      release_ps = now_ps() - longint'(DSP_SAMPLE * 1000.0);
    end
    if (fec_valid !== 1'b1 && valid_seen) begin
      fall_count++;
      fall_cycle = dsp_cycle;
    end
    valid_seen = fec_valid === 1'b1;
    if (valid_seen) begin
      valid_cycles++;
      word_now = int'(dsp_cycle - release_cycle);
      if (word_now < WORD_LOG) fec_log[word_now] = fec_data;
    end else begin
      word_now = -1;
    end
    if (freeze_mode == FREEZE_BY_WORD && word_now >= 0 && word_now + FREEZE_LEAD < WORD_LOG) begin
      fec_freeze = !update_allow[word_now + FREEZE_LEAD];
    end else begin
      fec_freeze = freeze_level;
    end
  end

  task automatic clear_update_allow();
    /*verilator unroll_disable*/ for (int m = 0; m < WORD_LOG; m++) update_allow[m] = 1'b0;
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(posedge clk_dsp);
    #(DSP_SAMPLE + 0.01);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_word(int m, int timeout_cycles = 20000);
    int spent;
    spent = 0;
    while (word_now < m) begin
      wait_dsp(1);
      spent++;
      if (spent > timeout_cycles) begin
        fail($sformatf("word %0d never reached fec_data (word now %0d)", m, word_now));
        return;
      end
    end
  endtask

  // AHB MASTER
  typedef struct {
    logic [15:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          foreign;
    int          foreign_waits;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          done;
    real         edge_ns;      // clk_fab edge that registered the response
  } xfer_t;

  xfer_t xq [$];
  int last_waits = 0;
  bit ahb_aborted = 1'b0;
  bit ahb_cancel_on_error = 1'b1;
  int ahb_limit = 20000;
  int ahb_shape_errors = 0;

  function automatic xfer_t make_xfer(logic [15:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2);
    xfer_t x;
    x.addr = addr;
    x.write = write;
    x.size = size;
    x.wdata = wdata;
    x.foreign = 1'b0;
    x.foreign_waits = 0;
    x.rdata = '0;
    x.error = 1'b0;
    x.waits = 0;
    x.done = 1'b0;
    x.edge_ns = 0.0;
    return x;
  endfunction

  function automatic xfer_t foreign_xfer(int waits);
    xfer_t x;
    x = make_xfer(16'hBEE0, 1'b0, '0);
    x.foreign = 1'b1;
    x.foreign_waits = waits;
    return x;
  endfunction

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endtask

  // Runs the transfers in xq and waits for their results. The engine is a
  // process of its own so that its body is elaborated once.
  int ahb_requests = 0;
  int ahb_served = 0;

  task automatic ahb_run();
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  initial begin : ahb_engine
    forever begin
      wait (ahb_requests != ahb_served);
      if (single_pending) begin
        xq.delete();
        xq.push_back(make_xfer(single_addr, single_write, single_wdata, single_size));
      end
      ahb_execute();
      if (single_pending) begin
        single_rdata = xq[0].rdata;
        single_error = xq[0].error || !xq[0].done;
        last_waits = xq[0].waits;
        single_pending = 1'b0;
      end
      ahb_served++;
    end
  end

  // Runs the transfers in xq back to back, one address phase overlapping the
  // previous data phase, and leaves the results in xq. An error response
  // cancels the address phase behind it, which is then issued again. The
  // engine gives up its transfers when hresetn falls.
  task automatic ahb_execute();
    int next;
    int dp;
    int slot;
    bit cancel;
    bit ready;
    bit resp;
    logic [31:0] data;
    bit error_first;
    int foreign_left;
    next = 0;
    dp = -1;
    cancel = 1'b0;
    error_first = 1'b0;
    foreign_left = 0;
    ahb_aborted = 1'b0;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    forever begin
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        break;
      end

      // address phase
      slot = -1;
      if (next < xq.size() && !cancel) begin
        slot = next;
        hsel = !xq[slot].foreign;
        haddr = xq[slot].addr;
        htrans = 2'b10;
        hwrite = xq[slot].write;
        hsize = xq[slot].size;
      end else begin
        bus_idle();
      end
      cancel = 1'b0;

      // data phase
      owner_dut = dp < 0 || !xq[dp].foreign;
      hwdata = (dp >= 0 && xq[dp].write) ? xq[dp].wdata : 32'h0;
      other_ready = 1'b1;
      if (dp >= 0 && xq[dp].foreign && foreign_left > 0) begin
        other_ready = 1'b0;
        foreign_left--;
      end

      #(FAB_SAMPLE - FAB_DRIVE);
      ready = hready === 1'b1;
      resp = hresp === 1'b1;
      data = hrdata;
      if (dp >= 0) begin
        if (!ready) begin
          xq[dp].waits++;
          if (resp && !xq[dp].foreign) begin
            if (error_first) begin
              ahb_shape_errors++;
              fail($sformatf("AHB error response at 0x%04h holds hreadyout low for more than one cycle", xq[dp].addr));
            end
            error_first = 1'b1;
            if (ahb_cancel_on_error) cancel = 1'b1;
          end else if (error_first) begin
            ahb_shape_errors++;
            fail($sformatf("AHB error response at 0x%04h drops hresp in its second cycle", xq[dp].addr));
          end
          if (xq[dp].waits > ahb_limit) begin
            fail($sformatf("AHB transfer at 0x%04h hung for %0d wait states", xq[dp].addr, xq[dp].waits));
            ahb_aborted = 1'b1;
            break;
          end
        end else begin
          if (!xq[dp].foreign) begin
            if (resp && !error_first) begin
              ahb_shape_errors++;
              fail($sformatf("AHB error at 0x%04h in one cycle, without the low-ready first cycle", xq[dp].addr));
            end
            if (!resp && error_first) begin
              ahb_shape_errors++;
              fail($sformatf("AHB response at 0x%04h began as an error and ended OKAY", xq[dp].addr));
            end
          end
          xq[dp].error = resp;
          xq[dp].rdata = data;
          xq[dp].done = 1'b1;
          xq[dp].edge_ns = now_ns() - FAB_SAMPLE;
          dp = -1;
          error_first = 1'b0;
        end
      end else if (!ready) begin
        fail("hreadyout low with no transfer in its data phase");
      end
      if (ready && slot >= 0) begin
        dp = slot;
        next++;
        foreign_left = xq[dp].foreign_waits;
      end
      if (next >= xq.size() && dp < 0) begin
        @(posedge clk_fab);
        #(FAB_DRIVE);
        break;
      end
      @(posedge clk_fab);
      #(FAB_DRIVE);
    end
    bus_idle();
    owner_dut = 1'b1;
    other_ready = 1'b1;
  endtask

  // A single transfer is described by these variables, so that a call site
  // stays small where the elaboration inlines it.
  logic [15:0] single_addr = '0;
  bit          single_write = 1'b0;
  logic [31:0] single_wdata = '0;
  logic [2:0]  single_size = 3'd2;
  bit          single_pending = 1'b0;
  logic [31:0] single_rdata = '0;
  bit          single_error = 1'b0;

  task automatic ahb_single(logic [15:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input logic [2:0] size = 3'd2);
    single_addr = addr;
    single_write = write;
    single_wdata = wdata;
    single_size = size;
    single_pending = 1'b1;
    ahb_run();
    rdata = single_rdata;
    error = single_error;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_single(addr, 1'b1, data, unused, error);
    if (ahb_aborted) return;
    check(!error, $sformatf("write of 0x%08h to 0x%04h got an AHB error", data, addr));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_single(addr, 1'b0, '0, data, error);
    if (ahb_aborted) return;
    check(!error, $sformatf("read of 0x%04h got an AHB error", addr));
  endtask

  task automatic write_expect_error(logic [15:0] addr, logic [31:0] data, string why);
    logic [31:0] unused;
    bit error;
    ahb_single(addr, 1'b1, data, unused, error);
    check(error, $sformatf("write to 0x%04h (%s) got OKAY, expected an AHB error", addr, why));
  endtask

  task automatic read_expect_error(logic [15:0] addr, string why);
    logic [31:0] unused;
    bit error;
    ahb_single(addr, 1'b0, '0, unused, error);
    check(error, $sformatf("read of 0x%04h (%s) got OKAY, expected an AHB error", addr, why));
  endtask

  // Sends the writes queued in xq back to back and expects OKAY for each.
  task automatic run_writes(string what);
    int bad;
    ahb_run();
    bad = 0;
    /*verilator unroll_disable*/ foreach (xq[i]) if (xq[i].error || !xq[i].done) bad++;
    check(bad == 0, $sformatf("%0d of %0d writes of %s failed", bad, xq.size(), what));
  endtask

  // COMMANDS AND STATUS
  task automatic command(int code, int slot, output bit error);
    logic [31:0] unused;
    ahb_single(REG_CMD, 1'b1, 32'((slot << 4) | code), unused, error);
  endtask

  task automatic command_ok(int code, int slot, string what);
    bit error;
    command(code, slot, error);
    check(!error, $sformatf("command %s refused", what));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // Polls a register until the masked value hits_found, for at most timeout_ns.
  task automatic poll_reg(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, real timeout_ns, string what,
                          output logic [31:0] seen);
    real limit;
    limit = now_ns() + timeout_ns;
    forever begin
      read_reg(addr, seen);
      if ((seen & mask) == value) return;
      if (now_ns() > limit) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, seen, value, mask));
        return;
      end
    end
  endtask

  task automatic wait_state(int state, string what);
    logic [31:0] seen;
    poll_reg(REG_STATUS, 32'h7, 32'(state), 3000.0, what, seen);
  endtask

  task automatic wait_dsp_out_of_reset();
    logic [31:0] seen;
    poll_reg(REG_STATUS, 32'h20, 32'h0, 3000.0, "clk_dsp reset seen to end", seen);
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] seen;
    poll_reg(REG_STATUS, 32'h18, 32'h0, 20000.0, what, seen);
  endtask

  task automatic wait_valid(int count_before, int timeout_cycles, string what);
    int spent;
    spent = 0;
    while (release_count == count_before) begin
      wait_dsp(1);
      spent++;
      if (spent > timeout_cycles) begin
        fail($sformatf("%s: fec_valid did not rise within %0d cycles", what, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic start_sequencer(string what);
    int earlier;
    earlier = release_count;
    if (verbose) note($sformatf("START (%s)", what));
    command_ok(CMD_START, 0, what);
    if (verbose) note("START acknowledged");
    wait_valid(earlier, 3000, what);
  endtask

  task automatic stop_sequencer();
    command_ok(CMD_STOP, 0, "STOP");
    check(fec_valid === 1'b0, "fec_valid still high when STOP completed");
    wait_state(ST_IDLE, "IDLE after STOP");
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    @(posedge clk_fab);
    #(FAB_RESET);
    hresetn = 1'b0;
    #(20.0);
    wait_fab(3);
    #(FAB_RESET);
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_dsp_out_of_reset();
  endtask

  task automatic pulse_rst_n(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(int cycles);
    @(posedge clk_fab);
    #(FAB_RESET);
    hresetn = 1'b0;
    wait_fab(cycles);
    #(FAB_RESET);
    hresetn = 1'b1;
  endtask

  // SRAM WINDOWS
  logic [1:0] train_x [4096];
  logic [1:0] train_y [4096];

  task automatic queue_training();
    logic [31:0] half;
    xq.delete();
    /*verilator unroll_disable*/ for (int a = 0; a < 256; a++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) half[2*j +: 2] = train_x[16*a + j];
      xq.push_back(make_xfer(WIN_TRAIN_X + 16'(4 * a), 1'b1, half));
    end
    /*verilator unroll_disable*/ for (int a = 0; a < 256; a++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) half[2*j +: 2] = train_y[16*a + j];
      xq.push_back(make_xfer(WIN_TRAIN_Y + 16'(4 * a), 1'b1, half));
    end
  endtask

  task automatic write_training();
    queue_training();
    run_writes("the training windows");
  endtask

  logic [15:0] preset_acc [TAP_COUNT];

  task automatic write_preset(int slot, bit fill_unused);
    logic [15:0] value [4];
    xq.delete();
    /*verilator unroll_disable*/ for (int w = 0; w < 16; w++) begin
      /*verilator unroll_disable*/ for (int q = 0; q < 4; q++) begin
        value[q] = (4*w + q < TAP_COUNT) ? preset_acc[4*w + q] : (fill_unused ? 16'(next_random()) : 16'h0);
      end
      xq.push_back(make_xfer(WIN_PRESET + 16'(128 * slot + 8 * w), 1'b1, {value[1], value[0]}));
      xq.push_back(make_xfer(WIN_PRESET + 16'(128 * slot + 8 * w + 4), 1'b1, {value[3], value[2]}));
    end
    run_writes($sformatf("preset slot %0d", slot));
  endtask

  // The loader stalls under freeze, so freeze is lowered for the load; the
  // sequencer is IDLE or every update is held by freeze_mode.
  task automatic load_preset(int slot);
    bit level;
    level = freeze_level;
    freeze_level = 1'b0;
    command_ok(CMD_LOAD, slot, $sformatf("LOAD %0d", slot));
    wait_not_busy("preset load to finish");
    freeze_level = level;
  endtask

  logic [15:0] snap_acc [64];

  // Every slot as last read, either at the start of a run or after its own snapshot.
  logic [15:0] snap_image [8][64];

  // Takes a snapshot into the slot and reads the slot back once it is free.
  task automatic take_snapshot(int slot);
    xfer_t x;
    command_ok(CMD_SNAPSHOT, slot, $sformatf("SNAPSHOT %0d", slot));
    wait_not_busy("snapshot to finish");
    read_snapshot(slot);
  endtask

  task automatic read_snapshot(int slot);
    int bad_waits;
    xq.delete();
    /*verilator unroll_disable*/ for (int a = 0; a < 32; a++) xq.push_back(make_xfer(WIN_SNAPSHOT + 16'(128 * slot + 4 * a), 1'b0, '0));
    ahb_run();
    bad_waits = 0;
    /*verilator unroll_disable*/ foreach (xq[a]) begin
      check(!xq[a].error && xq[a].done, $sformatf("snapshot read at 0x%04h failed", xq[a].addr));
      if (xq[a].waits != 1) bad_waits++;
      snap_acc[2*a] = xq[a].rdata[15:0];
      snap_acc[2*a + 1] = xq[a].rdata[31:16];
    end
    check(bad_waits == 0, $sformatf("%0d snapshot reads without exactly one wait state", bad_waits));
    /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) snap_image[slot][i] = snap_acc[i];
  endtask

  // SNAPSHOT WINDOW
  // A run that reads back every snapshot it takes starts from an image of the whole window. At its end
  // each slot must still hold its last snapshot, or what it held at the start, so that every snapshot word
  // went to its own address and nothing was written outside its slot.
  task automatic image_snapshot_window();
    /*verilator unroll_disable*/ for (int slot = 0; slot < 8; slot++) read_snapshot(slot);
  endtask

  task automatic check_snapshot_window(string what);
    logic [15:0] expected [8][64];
    int bad;
    expected = snap_image;
    bad = 0;
    /*verilator unroll_disable*/ for (int slot = 0; slot < 8; slot++) begin
      read_snapshot(slot);
      /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) begin
        if (snap_acc[i] != expected[slot][i]) begin
          if (bad < 3) begin
            fail($sformatf("%s: snapshot slot %0d word %0d bits [%0d:%0d] read %04h, expected %04h",
                           what, slot, i / 4, 16 * (i % 4) + 15, 16 * (i % 4), snap_acc[i], expected[slot][i]));
          end
          bad++;
        end
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d accumulator fields of the snapshot window differ", what, bad));
  endtask

  task automatic check_snapshot_zero_tail(string what);
    int bad;
    bad = 0;
    /*verilator unroll_disable*/ for (int i = TAP_COUNT; i < 64; i++) if (snap_acc[i] != 16'h0) bad++;
    check(bad == 0, $sformatf("%s: %0d snapshot words beyond the accumulators are not zero", what, bad));
  endtask

  // STIMULUS
  // The identity preset sends S1 to row 0 and S2 to row 1 with a main tap of
  // 16, and the identity stream carries the training symbols at the levels that
  // this preset slices without error. Every decision then names its own
  // stream symbol, and neither training nor decision-directed updates move a tap.
  function automatic logic [63:0] identity_word(int w);
    logic [63:0] word;
    int n;
    /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) begin
      n = (16 * w + j) & 4095;
      word[2*j +: 2] = gray(int'(train_x[n]));
      word[32 + 2*j +: 2] = gray(int'(train_y[n]));
    end
    return word;
  endfunction

  task automatic make_identity_stream();
    int n;
    /*verilator unroll_disable*/ for (int i = 0; i < 4096; i++) begin
      train_x[i] = 2'(next_random());
      train_y[i] = 2'(next_random());
    end
    /*verilator unroll_disable*/ for (int w = 0; w < 256; w++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) begin
        n = 16 * w + j;
        stream[w][20*j +: 20] = symbol_bits(rnd_range(-16, 15), identity_level(int'(train_x[n])),
                                            identity_level(int'(train_y[n])), rnd_range(-16, 15));
      end
    end
  endtask

  task automatic make_identity_preset();
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'h0;
    preset_acc[tap_index(0, 1, 0)] = 16'h4000;
    preset_acc[tap_index(1, 2, 0)] = 16'h4000;
  endtask

  task automatic make_constant_stream(int i, int s1, int s2, int s3);
    /*verilator unroll_disable*/ for (int w = 0; w < 256; w++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) stream[w][20*j +: 20] = symbol_bits(i, s1, s2, s3);
    end
  endtask

  // Word 0 of a release meets whatever the wrap register held before it, so
  // slice 0's symbols of word 0 are left out of every comparison.
  function automatic logic [63:0] compare_mask(int m);
    return (m == 0) ? 64'hFFFF_FFF0_FFFF_FFF0 : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // Finds the stream word of release word 0 from words first to last.
  task automatic find_identity_shift(int first, int last, output int k);
    int hits;
    k = -1;
    hits = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < 256; c++) begin
      bit match;
      match = 1'b1;
      /*verilator unroll_disable*/ for (int m = first; m <= last; m++) begin
        if (((fec_log[m] ^ identity_word(c + m)) & compare_mask(m)) != 0) match = 1'b0;
      end
      if (match) begin
        hits++;
        k = c;
      end
    end
    check(hits == 1, $sformatf("release words %0d to %0d match %0d stream positions, expected one", first, last, hits));
  endtask

  // Compares words first to last of the current release with the identity stream from word k.
  task automatic check_identity_words(int k, int first, int last, string what);
    int bad;
    logic [63:0] expected;
    bad = 0;
    if (last >= WORD_LOG) last = WORD_LOG - 1;
    /*verilator unroll_disable*/ for (int m = first; m <= last; m++) begin
      expected = identity_word(k + m);
      if (((fec_log[m] ^ expected) & compare_mask(m)) != 0) begin
        if (bad < 3) begin
          fail($sformatf("%s: word %0d at clk_dsp edge %0d is %016h, expected %016h (slices %08b)",
                         what, m, release_cycle + m, fec_log[m], expected, slice_mismatch(fec_log[m], expected)));
        end
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d words wrong in all", what, bad));
  endtask

  // Prints, for each slice, the stream positions that its symbols match over a span of words.
  task automatic lane_positions(int first, int last);
    string line;
    /*verilator unroll_disable*/ for (int sl = 0; sl < 8; sl++) begin
      line = "";
      /*verilator unroll_disable*/ for (int c = 0; c < 256; c++) begin
        bit match;
        match = 1'b1;
        /*verilator unroll_disable*/ for (int m = first; m <= last; m++) if (slice_mismatch(fec_log[m], identity_word(c + m))[sl]) match = 1'b0;
        if (match) line = {line, $sformatf(" %0d", c)};
      end
      note($sformatf("slice %0d matches stream positions%s", sl, line));
    end
  endtask

  task automatic check_no_refill(int releases, string what);
    check(release_count == releases, $sformatf("%s: fec_valid fell and rose again (%0d releases, expected %0d)",
                                               what, release_count, releases));
  endtask

  // Configures and starts the identity channel in decision-directed operation.
  task automatic identity_setup(bit with_training);
    make_identity_stream();
    make_identity_preset();
    if (with_training) write_training();
    write_preset(0, 1'b0);
    load_preset(0);
    write_reg(REG_MU_SHIFT, 32'd3);
    write_reg(REG_XT_COEF, 32'd0);
    write_reg(REG_TRAIN_LEN, with_training ? 32'hFFFF : 32'd0);
    write_reg(REG_TRAIN_OFFSET, 32'd0);
  endtask

  // MODEL CASES
  // The cases of the reference model follow its vector contract: release
  // under freeze, learn the stream position from the frozen decisions, program
  // the training offset by UPDATE and let the phase-0 word's gradient be the
  // first one applied.
  logic [319:0] case_samples [256];
  logic [63:0]  case_train_x [128];
  logic [63:0]  case_train_y [128];
  logic [63:0]  case_preset [16];
  logic [63:0]  case_frozen [256];
  logic [31:0]  case_settings [5];
  logic [63:0]  case_expected [WORD_LOG];
  logic [15:0]  case_accum [TAP_COUNT];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string dir;
    string files [8];
    dir = {"tests/cases/", name, "/"};
    files = '{"samples.hex", "train_x.hex", "train_y.hex", "preset.hex", "frozen.hex", "settings.hex",
              "expected.hex", "accum.hex"};
    ok = 1'b1;
    /*verilator unroll_disable*/ foreach (files[i]) begin
      if (!file_exists({dir, files[i]})) begin
        fail($sformatf("case file %s%s is missing", dir, files[i]));
        ok = 1'b0;
      end
    end
    if (!ok) return;
    $readmemh({dir, "samples.hex"}, case_samples);
    $readmemh({dir, "train_x.hex"}, case_train_x);
    $readmemh({dir, "train_y.hex"}, case_train_y);
    $readmemh({dir, "preset.hex"}, case_preset);
    $readmemh({dir, "frozen.hex"}, case_frozen);
    $readmemh({dir, "settings.hex"}, case_settings);
    $readmemh({dir, "expected.hex"}, case_expected);
    $readmemh({dir, "accum.hex"}, case_accum);
    if (case_settings[4] == 0 || case_settings[4] > WORD_LOG - 512) begin
      fail($sformatf("case %s gives %0d expected words, outside 1 to %0d", name, case_settings[4], WORD_LOG - 512));
      ok = 1'b0;
    end
  endtask

  // Finds the stream word of release word 0 from the frozen decisions of words 0 to 8.
  task automatic find_frozen_shift(output int k);
    int hits;
    k = -1;
    hits = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < 256; c++) begin
      bit match;
      match = 1'b1;
      /*verilator unroll_disable*/ for (int m = 0; m <= 8; m++) begin
        if (((fec_log[m] ^ case_frozen[(c + m) & 255]) & compare_mask(m)) != 0) match = 1'b0;
      end
      if (match) begin
        hits++;
        k = c;
      end
    end
    check(hits == 1, $sformatf("first words match %0d positions of frozen.hex, expected one (word 1 is %016h)",
                               hits, fec_log[1]));
  endtask

  task automatic run_model_case(string name, bit workload, bit cross_rows);
    bit ok;
    int mu;
    int xt;
    int train_len;
    int offset0;
    int words;
    int k;
    int m0;
    int bad;
    bit error;
    longint window_cycles;
    longint window_valid;
    longint window_start;
    real start_ns;
    real end_ns;
    int releases;

    load_case(name, ok);
    if (!ok) return;
    mu = int'(case_settings[0]);
    xt = int'(case_settings[1]);
    train_len = int'(case_settings[2]);
    offset0 = int'(case_settings[3]);
    words = int'(case_settings[4]);
    note($sformatf("case %s: mu_shift %0d, xt_coef 0x%03h, train_len %0d, offset %0d, %0d words",
                   name, mu, xt, train_len, offset0, words));

    // configuration
    /*verilator unroll_disable*/ for (int w = 0; w < 256; w++) stream[w] = case_samples[w];
    /*verilator unroll_disable*/ for (int w = 0; w < 128; w++) begin
      /*verilator unroll_disable*/ for (int i = 0; i < 32; i++) begin
        train_x[32*w + i] = case_train_x[w][2*i +: 2];
        train_y[32*w + i] = case_train_y[w][2*i +: 2];
      end
    end
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = case_preset[i / 4][16 * (i % 4) +: 16];
    write_training();
    write_preset(0, 1'b0);
    load_preset(0);
    write_reg(REG_MU_SHIFT, 32'(mu));
    write_reg(REG_XT_COEF, 32'(xt));
    write_reg(REG_TRAIN_LEN, 32'hFFFF);
    write_reg(REG_TRAIN_OFFSET, 32'd0);
    write_reg(REG_EB_TRIM, 32'd0);

    // release under freeze
    stream_shift = rnd(256);
    freeze_mode = FREEZE_LEVEL;
    freeze_level = 1'b1;
    start_sequencer({"START of ", name});
    releases = release_count;
    wait_word(8);
    find_frozen_shift(k);
    if (k < 0) return;
    m0 = 128 + ((256 - ((k + 128) & 255)) & 255);
    note($sformatf("release word 0 is stream word %0d, phase-0 word %0d", k, m0));

    // adaptation from the phase-0 word
    clear_update_allow();
    /*verilator unroll_disable*/ for (int m = m0; m < m0 + words; m++) update_allow[m] = 1'b1;
    freeze_mode = FREEZE_BY_WORD;
    write_reg(REG_TRAIN_OFFSET, 32'((offset0 + 16 * k) & 4095));
    write_reg(REG_TRAIN_LEN, 32'(m0 + train_len));
    command_ok(CMD_UPDATE, 0, "UPDATE");
    check(word_now >= 0 && word_now < m0 - 16,
          $sformatf("UPDATE completed at word %0d, too late for the phase-0 word %0d", word_now, m0));

    wait_word(m0);
    window_start = dsp_cycle;
    window_valid = valid_cycles;
    start_ns = now_ns();
    wait_word(m0 + words - 1, words + 100);
    window_cycles = dsp_cycle - window_start;
    window_valid = valid_cycles - window_valid;
    end_ns = now_ns();
    wait_word(m0 + words + 12);
    check_no_refill(releases, name);

    bad = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < words; i++) begin
      if (fec_log[m0 + i] != case_expected[i]) begin
        if (bad < 3) begin
          fail($sformatf("%s: expected.hex line %0d (release word %0d, clk_dsp edge %0d) expected %016h, seen %016h",
                         name, i, m0 + i, release_cycle + m0 + i, case_expected[i], fec_log[m0 + i]));
        end
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d of %0d words differ from expected.hex", name, bad, words));
    if (bad == 0) note($sformatf("%s: %0d words match expected.hex", name, words));

    if (workload) begin
      // Every valid cycle carries 16 X and 16 Y symbols, so the figure is the
      // count of symbol pairs delivered with fec_valid per clk_dsp cycle.
      $display("FIGURE fec_symbols_per_cycle %0.3f", 16.0 * real'(window_valid) / real'(window_cycles));
      $display("FIGURE steady_start_ns %0.1f", start_ns);
      $display("FIGURE steady_end_ns %0.1f", end_ns);
    end

    // accumulators under freeze
    take_snapshot(1);
    bad = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      if (snap_acc[i] != case_accum[i]) begin
        if (bad < 3) fail($sformatf("%s: accumulator %0d is %04h, accum.hex gives %04h", name, i, snap_acc[i], case_accum[i]));
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d accumulators differ from accum.hex", name, bad));
    check_snapshot_zero_tail(name);

    if (cross_rows) begin
      /*verilator unroll_disable*/ for (int r = 2; r < 4; r++) begin
        int nonzero;
        nonzero = 0;
        /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) for (int t = 0; t < TAPS; t++) if (tap_of(snap_acc[tap_index(r, c, t)]) != 0) nonzero++;
        check(nonzero > 0, $sformatf("row %0d converged to all-zero taps", r));
        note($sformatf("row %0d has %0d non-zero taps", r, nonzero));
      end
    end
    stop_sequencer();
  endtask

  // CONSTANT STREAM MODEL
  // With every symbol equal, every slice computes the same outputs, so the
  // eight-way gradient sum is eight times one slice's and the specification's
  // arithmetic can be followed word by word in the bench.
  int model_acc [MODEL_WORDS][TAP_COUNT];
  logic [63:0] model_word [MODEL_WORDS];

  // Updates that the model clamped at each rail, per accumulator, and outputs and errors clamped at each rail.
  int model_acc_low [TAP_COUNT];
  int model_acc_high [TAP_COUNT];
  int model_y_low;
  int model_y_high;
  int model_e_low [4];
  int model_e_high [4];

  // Training pairs by stream block: with model_pattern set, word n trains against block
  // (model_block + n) mod 256 instead of the constant pair.
  bit model_pattern = 1'b0;
  int model_block = 0;
  int pattern_a [256];
  int pattern_b [256];

  task automatic constant_model(int words, int x [4], int mu, int xt2, int xt3, int train_len, int ta, int tb);
    int acc [TAP_COUNT];
    int taps [TAP_COUNT];
    int y [4];
    int e [4];
    int reference [4];
    int sum;
    int a;
    int b;
    int d0;
    int d1;
    int g;
    int step;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      acc[i] = int'($signed(preset_acc[i]));
      model_acc_low[i] = 0;
      model_acc_high[i] = 0;
    end
    model_y_low = 0;
    model_y_high = 0;
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      model_e_low[r] = 0;
      model_e_high[r] = 0;
    end
    /*verilator unroll_disable*/ for (int n = 0; n < words; n++) begin
      /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
        taps[i] = (n >= LOOP_WORDS) ? (model_acc[n - LOOP_WORDS][i] >>> 10) : (int'($signed(preset_acc[i])) >>> 10);
      end
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        sum = 0;
        /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) for (int k = 0; k < TAPS; k++) sum += taps[tap_index(r, c, k)] * x[c];
        y[r] = sat((sum + 2) >>> 2, 8);
        if (((sum + 2) >>> 2) < -128) model_y_low++;
        if (((sum + 2) >>> 2) > 127) model_y_high++;
      end
      d0 = decide(y[0]);
      d1 = decide(y[1]);
      model_word[n] = uniform_word(d0, d1);
      a = (n >= train_len) ? d0 : model_pattern ? pattern_a[(model_block + n) & 255] : ta;
      b = (n >= train_len) ? d1 : model_pattern ? pattern_b[(model_block + n) & 255] : tb;
      reference[0] = level(a);
      reference[1] = level(b);
      reference[2] = (amplitude_product(a, b) * xt2) >>> 2;
      reference[3] = (amplitude_product(a, b) * xt3) >>> 2;
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        e[r] = sat(y[r] - reference[r], 8);
        if (y[r] - reference[r] < -128) model_e_low[r]++;
        if (y[r] - reference[r] > 127) model_e_high[r]++;
      end
      if (update_allow[n]) begin
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
            g = sat((e[r] * x[c] + 32) >>> 6, 7);
            /*verilator unroll_disable*/ for (int k = 0; k < TAPS; k++) begin
              step = acc[tap_index(r, c, k)] - ((8 * g) <<< mu);
              if (step < -32768) model_acc_low[tap_index(r, c, k)]++;
              if (step > 32767) model_acc_high[tap_index(r, c, k)]++;
              acc[tap_index(r, c, k)] = sat(step, 16);
            end
          end
        end
      end
      /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) model_acc[n][i] = acc[i];
    end
  endtask

  task automatic check_model_words(int first, int last, string what);
    int bad;
    bad = 0;
    /*verilator unroll_disable*/ for (int m = first; m <= last; m++) begin
      if (((fec_log[m] ^ model_word[m]) & compare_mask(m)) != 0) begin
        if (bad < 3) begin
          fail($sformatf("%s: word %0d at clk_dsp edge %0d is %016h, expected %016h", what, m, release_cycle + m,
                         fec_log[m], model_word[m]));
        end
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d words wrong in all", what, bad));
  endtask

  function automatic bit snapshot_matches_model(int n);
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) if (int'($signed(snap_acc[i])) != model_acc[n][i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_snapshot_vs_model(int n, string what);
    int bad;
    bad = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      if (int'($signed(snap_acc[i])) != model_acc[n][i]) begin
        if (bad < 3) fail($sformatf("%s: accumulator %0d is %0d, expected %0d after word %0d", what, i,
                                    int'($signed(snap_acc[i])), model_acc[n][i], n));
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d accumulators differ", what, bad));
  endtask

  // FREEZE
  // A random freeze pattern over a constant stream, checked word by word
  // against the bench's own arithmetic; then snapshots under freeze and while
  // adapting.
  task automatic run_freeze();
    int x [4];
    int mu;
    int xt2;
    int xt3;
    int train_len;
    int ta;
    int tb;
    int words;
    int run_left;
    bit allow;
    int frozen_from;
    int adapt_from;
    int snap_issue;
    int snap_done;
    int releases;
    int hits_found;
    bit error;

    /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
      x[c] = rnd_range(3, 15);
      if (rnd(2) == 1) x[c] = -x[c];
    end
    mu = rnd_range(1, 5);
    xt2 = rnd_range(-32, 31);
    xt3 = rnd_range(-32, 31);
    train_len = rnd_range(20, 150);
    ta = rnd(4);
    tb = rnd(4);
    words = 600;
    note($sformatf("x = %0d %0d %0d %0d, mu_shift %0d, xt %0d %0d, train_len %0d, training pair %0d %0d",
                   x[0], x[1], x[2], x[3], mu, xt2, xt3, train_len, ta, tb));
    image_snapshot_window();

    make_constant_stream(x[0], x[1], x[2], x[3]);
    /*verilator unroll_disable*/ for (int i = 0; i < 4096; i++) begin
      train_x[i] = 2'(ta);
      train_y[i] = 2'(tb);
    end
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'(rnd_range(-6144, 6143));
    write_training();
    write_preset(1, 1'b1);
    load_preset(1);
    write_reg(REG_MU_SHIFT, 32'(mu));
    write_reg(REG_XT_COEF, 32'({6'(xt3), 6'(xt2)}));
    write_reg(REG_TRAIN_LEN, 32'(train_len));
    write_reg(REG_TRAIN_OFFSET, 32'(rnd(4096)));

    // freeze pattern: runs of one to twelve words, so single-cycle pulses of both levels occur
    clear_update_allow();
    allow = 1'b0;
    run_left = 0;
    /*verilator unroll_disable*/ for (int m = FREEZE_LEAD; m < words; m++) begin
      if (run_left == 0) begin
        allow = !allow;
        run_left = (rnd(3) == 0) ? 1 : rnd_range(1, 12);
      end
      update_allow[m] = allow;
      run_left--;
    end
    freeze_mode = FREEZE_BY_WORD;
    freeze_level = 1'b1;

    start_sequencer("START");
    releases = release_count;
    wait_word(words + 12);
    constant_model(words, x, mu, xt2, xt3, train_len, ta, tb);
    check_model_words(0, words - 1, "freeze pattern");

    // frozen stretch: two snapshots some hundreds of cycles apart hold the same taps
    take_snapshot(2);
    report_snapshot_vs_model(words - 1, "first snapshot under freeze");
    check_snapshot_zero_tail("first snapshot");
    wait_dsp(300);
    take_snapshot(3);
    report_snapshot_vs_model(words - 1, "second snapshot under freeze");

    check_no_refill(releases, "freeze");
    wait_state(ST_DD, "decision-directed after train_len");
    stop_sequencer();

    // A snapshot while the taps still move fast after a new release from the
    // preset must equal the model's taps after one single word.
    load_preset(1);
    clear_update_allow();
    for (int m = FREEZE_LEAD; m < MODEL_WORDS; m++) update_allow[m] = 1'b1;
    start_sequencer("START from the preset");
    releases = release_count;
    wait_word(rnd_range(12, 30));
    snap_issue = word_now;
    command(CMD_SNAPSHOT, 4, error);
    check(!error, "SNAPSHOT while adapting refused");
    snap_done = word_now;
    wait_not_busy("snapshot while adapting");
    read_snapshot(4);
    constant_model(snap_done + 40, x, mu, xt2, xt3, train_len, ta, tb);
    check_model_words(0, snap_issue - 1, "adaptation from the preset");
    hits_found = 0;
    /*verilator unroll_disable*/ for (int n = snap_issue - 4; n <= snap_done + 4; n++) begin
      if (snapshot_matches_model(n)) begin
        hits_found++;
        note($sformatf("snapshot while adapting holds the taps after word %0d (command at words %0d to %0d)",
                       n, snap_issue, snap_done));
      end
    end
    check(hits_found == 1, $sformatf("snapshot while adapting matches %0d single words' taps between words %0d and %0d",
                                     hits_found, snap_issue - 4, snap_done + 4));
    check_no_refill(releases, "freeze");
    stop_sequencer();

    // random taps and their complement, so that every tap bit is seen at both values
    make_random_stream();
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'(next_random());
    run_frozen_taps("random taps");
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = preset_acc[i] ^ 16'hFC00;
    run_frozen_taps("complemented taps");
    check_snapshot_window("freeze run");
  endtask

  // FROZEN TAPS
  // With the taps held at a preset, the bench follows the specification's FIR, slicer, references and
  // error classes for every symbol of the periodic stream. fec_data is checked word by word, and the
  // error monitor over windows of two stream periods, which hold every stream word twice whatever
  // their alignment.
  localparam int PERIOD_WORDS = 256;
  localparam int FROZEN_WINDOW = 2 * PERIOD_WORDS;

  logic [63:0] frozen_word [PERIOD_WORDS];
  int period_slice_sum [8];
  int period_row_sum [4];

  task automatic make_random_stream();
    /*verilator unroll_disable*/ for (int w = 0; w < PERIOD_WORDS; w++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) begin
        stream[w][20*j +: 20] = symbol_bits(rnd_range(-16, 15), rnd_range(-16, 15), rnd_range(-16, 15), rnd_range(-16, 15));
      end
    end
  endtask

  // Component c of symbol q of the periodic stream; q may reach into the word before.
  function automatic int stream_sample(int q, int c);
    int n;
    n = q & 4095;
    return int'($signed(stream[n >> 4][20 * (n & 15) + 5 * c +: 5]));
  endfunction

  task automatic frozen_model(int xt2, int xt3);
    int taps [TAP_COUNT];
    int y [4];
    int e [4];
    int reference [4];
    int sum;
    int d0;
    int d1;
    int magnitude;
    int symbol_class [16][4];
    int slice_class;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) taps[i] = int'($signed(preset_acc[i])) >>> 10;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) period_slice_sum[s] = 0;
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) period_row_sum[r] = 0;
    /*verilator unroll_disable*/ for (int w = 0; w < PERIOD_WORDS; w++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          sum = 0;
          /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
            /*verilator unroll_disable*/ for (int k = 0; k < TAPS; k++) sum += taps[tap_index(r, c, k)] * stream_sample(16 * w + j - k, c);
          end
          y[r] = sat((sum + 2) >>> 2, 8);
        end
        d0 = decide(y[0]);
        d1 = decide(y[1]);
        frozen_word[w][2*j +: 2] = gray(d0);
        frozen_word[w][32 + 2*j +: 2] = gray(d1);
        reference[0] = level(d0);
        reference[1] = level(d1);
        reference[2] = (amplitude_product(d0, d1) * xt2) >>> 2;
        reference[3] = (amplitude_product(d0, d1) * xt3) >>> 2;
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          e[r] = sat(y[r] - reference[r], 8);
          magnitude = (e[r] < 0) ? -e[r] : e[r];
          symbol_class[j][r] = (magnitude >>> 4) > 3 ? 3 : (magnitude >>> 4);
        end
      end
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          slice_class = (symbol_class[2*s][r] > symbol_class[2*s + 1][r]) ? symbol_class[2*s][r] : symbol_class[2*s + 1][r];
          period_row_sum[r] += slice_class;
          if (r < 2) period_slice_sum[s] += slice_class;
        end
      end
    end
  endtask

  task automatic run_frozen_taps(string what);
    int xt2;
    int xt3;
    int k;
    int hits;
    int bad;
    int releases;
    int last;
    logic [31:0] count_start;
    logic [31:0] count;
    bit consistent;

    xt2 = rnd_range(-32, 31);
    xt3 = rnd_range(-32, 31);
    frozen_model(xt2, xt3);
    note($sformatf("%s: xt %0d %0d, error classes over one period: rows %0d %0d %0d %0d", what, xt2, xt3,
                   period_row_sum[0], period_row_sum[1], period_row_sum[2], period_row_sum[3]));
    write_preset(7, 1'b1);
    load_preset(7);
    write_reg(REG_XT_COEF, 32'({6'(xt3), 6'(xt2)}));
    write_reg(REG_TRAIN_LEN, 32'd0);
    write_reg(REG_MU_SHIFT, 32'd7);
    write_reg(REG_MON_WINDOW, 32'(FROZEN_WINDOW));
    freeze_mode = FREEZE_LEVEL;
    freeze_level = 1'b1;
    start_sequencer({"START with ", what});
    releases = release_count;
    read_reg(REG_MON_COUNT, count_start);

    // stream position of release word 0
    wait_word(12);
    k = -1;
    hits = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < PERIOD_WORDS; c++) begin
      bit match;
      match = 1'b1;
      /*verilator unroll_disable*/ for (int m = 1; m <= 10; m++) if (fec_log[m] != frozen_word[(c + m) % PERIOD_WORDS]) match = 1'b0;
      if (match) begin
        hits++;
        k = c;
      end
    end
    check(hits == 1, $sformatf("%s: words 1 to 10 match %0d stream positions, expected one (word 1 is %016h)", what,
                               hits, fec_log[1]));
    if (k < 0) begin
      stop_sequencer();
      return;
    end

    // error monitor over the second or a later window of this run
    consistent = 1'b0;
    /*verilator unroll_disable*/ for (int attempt = 0; attempt < 4 && !consistent; attempt++) begin
      /*verilator unroll_disable*/ for (int polls = 0; polls < 1000; polls++) begin
        read_reg(REG_MON_COUNT, count);
        if (16'(count[15:0] - count_start[15:0]) >= 16'd2) break;
      end
      xq.delete();
      xq.push_back(make_xfer(REG_MON_COUNT, 1'b0, '0));
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) xq.push_back(make_xfer(REG_MON_SLICE + 16'(4 * s), 1'b0, '0));
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) xq.push_back(make_xfer(REG_MON_ROW + 16'(4 * r), 1'b0, '0));
      xq.push_back(make_xfer(REG_MON_COUNT, 1'b0, '0));
      ahb_run();
      consistent = xq[0].rdata == xq[13].rdata && 16'(xq[0].rdata[15:0] - count_start[15:0]) >= 16'd2;
    end
    check(consistent, $sformatf("%s: no steady monitor window to read", what));
    if (consistent) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        if (xq[1 + s].rdata != 32'(2 * period_slice_sum[s])) begin
          fail($sformatf("%s: MON_SLICE[%0d] is %0d, expected %0d", what, s, xq[1 + s].rdata, 2 * period_slice_sum[s]));
        end
      end
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        if (xq[9 + r].rdata != 32'(2 * period_row_sum[r])) begin
          fail($sformatf("%s: MON_ROW[%0d] is %0d, expected %0d", what, r, xq[9 + r].rdata, 2 * period_row_sum[r]));
        end
      end
    end

    // every word since the release
    last = word_now - 1;
    bad = 0;
    /*verilator unroll_disable*/ for (int m = 1; m <= last; m++) begin
      if (fec_log[m] != frozen_word[(k + m) % PERIOD_WORDS]) begin
        if (bad < 3) begin
          fail($sformatf("%s: word %0d at clk_dsp edge %0d is %016h, expected %016h (slices %08b)", what, m,
                         release_cycle + m, fec_log[m], frozen_word[(k + m) % PERIOD_WORDS],
                         slice_mismatch(fec_log[m], frozen_word[(k + m) % PERIOD_WORDS])));
        end
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d of %0d words wrong", what, bad, last));
    check_no_refill(releases, what);
    stop_sequencer();
    take_snapshot(7);
    check_preset_in_snapshot(what);
  endtask

  // LOOP
  // All taps start at zero and every sample is 15, so every decision is 2.
  // Only word u's gradient is let through. It raises every row 0 and 1 tap to
  // 4 (e = -16, g = -4, G = -32, shifted by 7), which turns every decision to 3.
  // Words u+1 to u+8 must still show 2 and word u+9 on must show 3: an
  // eight-stage loop changes word u+8 and fails a_loop_holds, a ten-stage loop
  // leaves word u+9 at 2 and fails a_loop_reaches.
  bit loop_armed = 1'b0;
  int loop_update_word = 0;
  logic [63:0] mon_data = '0;
  int mon_word = -1;
  localparam logic [63:0] LOOP_BEFORE = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] LOOP_AFTER = 64'hAAAA_AAAA_AAAA_AAAA;

  always @(posedge clk_dsp) begin
    #(DSP_SAMPLE + 0.01);
    mon_data = fec_data;
    mon_word = word_now;
  end

  a_loop_holds : assert property (@(posedge clk_dsp) disable iff (!loop_armed)
      (mon_word > loop_update_word && mon_word < loop_update_word + LOOP_WORDS) |-> mon_data == LOOP_BEFORE)
    else fail($sformatf("word %0d changed before the loop closed: %016h", mon_word, mon_data));

  a_loop_reaches : assert property (@(posedge clk_dsp) disable iff (!loop_armed)
      (mon_word >= loop_update_word + LOOP_WORDS && mon_word < loop_update_word + LOOP_WORDS + 32)
      |-> mon_data == LOOP_AFTER)
    else fail($sformatf("word %0d, %0d words after the update, still shows %016h", mon_word,
                        mon_word - loop_update_word, mon_data));

  task automatic run_loop();
    int x [4];
    int releases;
    make_constant_stream(15, 15, 15, 15);
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'h0;
    write_reg(REG_MU_SHIFT, 32'd7);
    write_reg(REG_XT_COEF, 32'd0);
    write_reg(REG_TRAIN_LEN, 32'd0);
    loop_update_word = rnd_range(12, 40);
    clear_update_allow();
    update_allow[loop_update_word] = 1'b1;
    freeze_mode = FREEZE_BY_WORD;
    freeze_level = 1'b1;
    start_sequencer("START");
    releases = release_count;
    loop_armed = 1'b1;
    wait_word(loop_update_word + LOOP_WORDS + 40);
    loop_armed = 1'b0;
    x = '{15, 15, 15, 15};
    constant_model(loop_update_word + LOOP_WORDS + 40, x, 7, 0, 0, 0, 0, 0);
    check(model_word[loop_update_word + LOOP_WORDS - 1] == LOOP_BEFORE && model_word[loop_update_word + LOOP_WORDS] == LOOP_AFTER,
          "loop stimulus does not give the intended decisions");
    check_model_words(0, loop_update_word + LOOP_WORDS + 39, "single update");
    take_snapshot(0);
    report_snapshot_vs_model(loop_update_word + LOOP_WORDS + 39, "taps after the single update");
    check_no_refill(releases, "loop");
    stop_sequencer();
    run_saturation();
  endtask

  // SATURATION
  // The training memory holds one random pair in each block of 16 symbols, so a constant stream trains
  // against the pair of block (offset / 16 + m) in word m. Large samples and taps with mu_shift 7 first
  // swing the loop from rail to rail, with every accumulator, y and the errors clamped at both rails.
  // Clamped values wash out of a swinging loop, so single updates follow, each from its own preset and
  // read back at once: near the rails for the accumulator clamps, and from moderate taps for the error
  // clamps of every row.
  task automatic write_pattern_training();
    /*verilator unroll_disable*/ for (int b = 0; b < 256; b++) begin
      pattern_a[b] = (b < 16) ? b % 4 : rnd(4);
      pattern_b[b] = (b < 16) ? b / 4 : rnd(4);
      /*verilator unroll_disable*/ for (int j = 0; j < 16; j++) begin
        train_x[16*b + j] = 2'(pattern_a[b]);
        train_y[16*b + j] = 2'(pattern_b[b]);
      end
    end
    write_training();
  endtask

  task automatic draw_large_samples(output int x [4]);
    /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
      x[c] = rnd_range(8, 16);
      if (x[c] == 16 || rnd(2) == 1) x[c] = -x[c];
    end
  endtask

  // Runs the model's stimulus from the preset and checks the words and the taps after the last one.
  task automatic run_constant_case(int x [4], int mu, int xt2, int xt3, int words, string what);
    int releases;
    make_constant_stream(x[0], x[1], x[2], x[3]);
    write_preset(5, 1'b1);
    load_preset(5);
    write_reg(REG_MU_SHIFT, 32'(mu));
    write_reg(REG_XT_COEF, 32'({6'(xt3), 6'(xt2)}));
    write_reg(REG_TRAIN_LEN, 32'hFFFF);
    write_reg(REG_TRAIN_OFFSET, 32'(16 * model_block));
    freeze_mode = FREEZE_BY_WORD;
    freeze_level = 1'b1;
    start_sequencer({"START of ", what});
    releases = release_count;
    wait_word(words + 12);
    check_model_words(0, words - 1, what);
    take_snapshot(6);
    report_snapshot_vs_model(words - 1, {"taps after ", what});
    check_snapshot_zero_tail(what);
    check_no_refill(releases, what);
    stop_sequencer();
  endtask

  // Counts the clamps of the model's single update that no earlier one showed, and marks them if asked.
  // An error clamp shows only where none of its row's accumulators is clamped as well.
  task automatic single_gain(inout bit low_done [TAP_COUNT], inout bit high_done [TAP_COUNT], inout bit e_low_done [4],
                             inout bit e_high_done [4], input bit mark, output int gained);
    bit row_clamped [4];
    gained = 0;
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) row_clamped[r] = 1'b0;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      if (model_acc_low[i] > 0 || model_acc_high[i] > 0) row_clamped[i / (4 * TAPS)] = 1'b1;
      if (model_acc_low[i] > 0 && !low_done[i]) gained++;
      if (model_acc_high[i] > 0 && !high_done[i]) gained++;
      if (mark && model_acc_low[i] > 0) low_done[i] = 1'b1;
      if (mark && model_acc_high[i] > 0) high_done[i] = 1'b1;
    end
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      if (!row_clamped[r] && model_e_low[r] > 0 && !e_low_done[r]) gained++;
      if (!row_clamped[r] && model_e_high[r] > 0 && !e_high_done[r]) gained++;
      if (mark && !row_clamped[r] && model_e_low[r] > 0) e_low_done[r] = 1'b1;
      if (mark && !row_clamped[r] && model_e_high[r] > 0) e_high_done[r] = 1'b1;
    end
  endtask

  task automatic run_saturation();
    localparam int SINGLE_WORD = 12;
    int x [4];
    int xt2;
    int xt3;
    int mu;
    int words;
    int tries;
    int short_rails;
    int episodes;
    int gained;
    int open_goals;
    bit found;
    bit low_done [TAP_COUNT];
    bit high_done [TAP_COUNT];
    bit e_low_done [4];
    bit e_high_done [4];
    int best_gain;
    int best_x [4];
    int best_mu;
    int best_xt2;
    int best_xt3;
    int best_block;
    logic [15:0] best_preset [TAP_COUNT];
    int row_rail [4];
    int x_sign [4];

    write_pattern_training();
    model_pattern = 1'b1;

    // rail to rail
    words = 240;
    found = 1'b0;
    clear_update_allow();
    /*verilator unroll_disable*/ for (int m = FREEZE_LEAD; m < words; m++) update_allow[m] = 1'b1;
    /*verilator unroll_disable*/ for (tries = 0; tries < 40 && !found; tries++) begin
      draw_large_samples(x);
      xt2 = rnd_range(-32, 31);
      xt3 = rnd_range(-32, 31);
      model_block = rnd(256);
      /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'(next_random());
      constant_model(words, x, 7, xt2, xt3, words, 0, 0);
      short_rails = 0;
      /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) if (model_acc_low[i] == 0 || model_acc_high[i] == 0) short_rails++;
      found = short_rails == 0 && model_y_low > 0 && model_y_high > 0;
    end
    check(found, "no stimulus found that swings every accumulator between the rails");
    note($sformatf("rails: x = %0d %0d %0d %0d, xt %0d %0d, block %0d after %0d draws; y clamped %0d low %0d high",
                   x[0], x[1], x[2], x[3], xt2, xt3, model_block, tries, model_y_low, model_y_high));
    run_constant_case(x, 7, xt2, xt3, words, "the swinging loop");

    // single updates
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      low_done[i] = 1'b0;
      high_done[i] = 1'b0;
    end
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      e_low_done[r] = 1'b0;
      e_high_done[r] = 1'b0;
    end
    words = SINGLE_WORD + LOOP_WORDS + 4;
    clear_update_allow();
    update_allow[SINGLE_WORD] = 1'b1;
    episodes = 0;
    open_goals = 2 * TAP_COUNT + 8;
    tries = 0;

    // Accumulator clamps: every row's taps sit on the rails with the signs that put y on a rail, but for
    // a quarter of them, whose own gradient then drives them into their rail. Eight rounds turn every
    // tap against its gradient once for each rail.
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) row_rail[r] = (rnd(2) == 1) ? 1 : -1;
    /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) x_sign[c] = (rnd(2) == 1) ? 1 : -1;
    /*verilator unroll_disable*/ for (int round = 0; round < 8; round++) begin
      tries++;
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) x[c] = x_sign[c] * ((x_sign[c] < 0) ? rnd_range(12, 16) : rnd_range(12, 15));
      xt2 = rnd_range(-32, 31);
      xt3 = rnd_range(-32, 31);
      model_block = rnd(256);
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
          /*verilator unroll_disable*/ for (int k = 0; k < TAPS; k++) begin
            int sign;
            sign = row_rail[r] * x_sign[c] * ((round >= 4) ? -1 : 1) * (((c * TAPS + k) % 4 == round % 4) ? -1 : 1);
            preset_acc[tap_index(r, c, k)] = (sign < 0) ? 16'(-32768 + rnd(1024)) : 16'(32767 - rnd(1024));
          end
        end
      end
      constant_model(words, x, 7, xt2, xt3, words, 0, 0);
      single_gain(low_done, high_done, e_low_done, e_high_done, 1'b1, gained);
      if (gained == 0) continue;
      open_goals -= gained;
      episodes++;
      run_constant_case(x, 7, xt2, xt3, words, $sformatf("single update %0d", episodes));
    end

    // Error clamps: every row's taps follow the signs of the samples, so that y sits on a rail of the
    // row's choice and a reference of the other sign takes the error past its range. The best of a few
    // draws runs until every row has shown both clamps.
    /*verilator unroll_disable*/ while (episodes < 14 && open_goals > 0) begin
      best_gain = 0;
      /*verilator unroll_disable*/ for (int draw = 0; draw < 40; draw++) begin
        tries++;
        draw_large_samples(x);
        xt2 = rnd_range(-32, 31);
        xt3 = rnd_range(-32, 31);
        model_block = rnd(256);
        mu = rnd(3);
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          int rail;
          rail = (rnd(2) == 1) ? 1 : -1;
          /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
            /*verilator unroll_disable*/ for (int k = 0; k < TAPS; k++) begin
              preset_acc[tap_index(r, c, k)] = 16'(rail * (x[c] < 0 ? -1 : 1) * rnd_range(6, 12) * 1024 + rnd(1024));
            end
          end
        end
        constant_model(words, x, mu, xt2, xt3, words, 0, 0);
        single_gain(low_done, high_done, e_low_done, e_high_done, 1'b0, gained);
        if (gained > best_gain) begin
          best_gain = gained;
          best_x = x;
          best_mu = mu;
          best_xt2 = xt2;
          best_xt3 = xt3;
          best_block = model_block;
          best_preset = preset_acc;
        end
      end
      if (best_gain == 0) break;
      preset_acc = best_preset;
      model_block = best_block;
      constant_model(words, best_x, best_mu, best_xt2, best_xt3, words, 0, 0);
      single_gain(low_done, high_done, e_low_done, e_high_done, 1'b1, gained);
      open_goals -= gained;
      episodes++;
      run_constant_case(best_x, best_mu, best_xt2, best_xt3, words, $sformatf("single update %0d", episodes));
    end
    note($sformatf("single updates: %0d episodes from %0d draws, %0d clamps left unseen", episodes, tries, open_goals));
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      if (!low_done[i]) note($sformatf("accumulator %0d never clamped low", i));
      if (!high_done[i]) note($sformatf("accumulator %0d never clamped high", i));
    end
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      if (!e_low_done[r]) note($sformatf("row %0d error never clamped low", r));
      if (!e_high_done[r]) note($sformatf("row %0d error never clamped high", r));
    end
    check(open_goals == 0, $sformatf("%0d accumulator or error clamps never reached by a single update", open_goals));
    model_pattern = 1'b0;
  endtask

  // ELASTIC BUFFERS
  task automatic read_depths(output int depth [8]);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(REG_EB_DEPTH0, low);
    read_reg(REG_EB_DEPTH1, high);
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++) begin
      depth[s] = int'(low[8*s +: 5]);
      depth[s + 4] = int'(high[8*s +: 5]);
    end
  endtask

  // The release comes 16 edges after eb_start rises at edge S, since every eb_ready is up by S+9. The
  // write side sees eb_start through the slice's input register and its synchronizer and writes its first
  // word at edge S+3, and the read side counts words written up to edge P-1. So every slice latches 13 when
  // each synchronizer resolves at its first edge, as in simulation; in silicon one may differ by one.
  task automatic check_depths(int depth [8], string what);
    int low;
    int high;
    low = 99;
    high = -1;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      if (depth[s] < low) low = depth[s];
      if (depth[s] > high) high = depth[s];
    end
    check(low == 13 && high == 13, $sformatf("%s: eb_depth %0d to %0d, expected 13", what, low, high));
    note($sformatf("%s: eb_depth %0d %0d %0d %0d %0d %0d %0d %0d", what, depth[0], depth[1], depth[2], depth[3],
                   depth[4], depth[5], depth[6], depth[7]));
  endtask

  // A word launched at converter edge n is written at edge n+2, and the read side counts it from clk_dsp
  // edge n+4, through the two-flop synchronizer. So the write count that the read pointer is loaded from at
  // P+2 ends with the word launched at edge P-3, and the pointer, 4 + eb_trim below that count, names the
  // word launched at edge P-6-eb_trim. It reaches fec_data at P+12, 18 + eb_trim periods later less the
  // lane's phase. Simulation resolves every synchronizer at its first edge, so the count is exact here.
  task automatic check_release_latency(int k, int trim, string what);
    longint launch_ps;
    longint n;
    int periods;
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g++) begin
      n = (release_ps - lane_phase_ps[g]) / period_ps;
      while (8'(n + stream_shift - lane_delay[g]) != 8'(k)) n--;
      launch_ps = n * period_ps + lane_phase_ps[g];
      periods = int'((release_ps - launch_ps + period_ps - 1) / period_ps);
      check(periods == 18 + trim,
            $sformatf("%s: lane %0d launched release word 0 %0d ps before fec_valid rose, within period %0d, expected %0d (eb_trim %0d)",
                      what, g, release_ps - launch_ps, periods, 18 + trim, trim));
    end
  endtask

  task automatic check_running_status(int state, string what);
    logic [31:0] status;
    read_status(status);
    check(status[2:0] == 3'(state), $sformatf("%s: state %0d, expected %0d", what, status[2:0], state));
    check(status[15:8] == 8'hFF, $sformatf("%s: eb_ready 0x%02h while running", what, status[15:8]));
    check(status[23:16] == 8'h00, $sformatf("%s: eb_error 0x%02h", what, status[23:16]));
    check(status[24] == 1'b1, $sformatf("%s: STATUS shows fec_valid low while running", what));
  endtask

  task automatic run_eb_phases();
    int depth [8];
    int k;
    int trim;
    int releases;
    logic [31:0] status;
    logic [31:0] pending;
    identity_setup(1'b0);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    /*verilator unroll_disable*/ for (int trial = 0; trial < 6; trial++) begin
      if (trial != 2) random_lane_phases();
      if (trial == 5) begin
        // lanes on one converter phase
        lane_phase_ps[0] = rnd_range(5, period_ps - 5);
        /*verilator unroll_disable*/ for (int g = 1; g < 8; g++) lane_phase_ps[g] = lane_phase_ps[0];
      end
      trim = rnd(4);
      write_reg(REG_EB_TRIM, 32'(trim * 16'h5555));
      stream_shift = rnd(256);
      note($sformatf("trial %0d: trim %0d, lane phases %0d %0d %0d %0d %0d %0d %0d %0d ps", trial, trim,
                     lane_phase_ps[0], lane_phase_ps[1], lane_phase_ps[2], lane_phase_ps[3],
                     lane_phase_ps[4], lane_phase_ps[5], lane_phase_ps[6], lane_phase_ps[7]));
      start_sequencer($sformatf("START of trial %0d", trial));
      releases = release_count;
      wait_word(40);
      check_running_status(ST_DD, $sformatf("trial %0d", trial));
      read_depths(depth);
      check_depths(depth, $sformatf("trial %0d", trial));
      if (trial == 5) begin
        /*verilator unroll_disable*/ for (int s = 1; s < 8; s++) check(depth[s] == depth[0], $sformatf("lanes on one phase latched eb_depth %0d in slice %0d and %0d in slice 0", depth[s], s, depth[0]));
      end
      wait_word(120);
      find_identity_shift(1, 8, k);
      if (k < 0) begin
        lane_positions(10, 10);
        lane_positions(11, 11);
      end
      check_identity_words(k, 0, 120, $sformatf("trial %0d", trial));
      if (k >= 0) check_release_latency(k, trim, $sformatf("trial %0d", trial));
      if (trial == 1 || trial == 4) move_every_lane(k, trim, $sformatf("trial %0d", trial));
      check_no_refill(releases, $sformatf("trial %0d", trial));
      if (trial == 3) begin
        // the next START follows within the 32-cycle run-on of this STOP
        command_ok(CMD_STOP, 0, "STOP followed at once by START");
        continue;
      end
      stop_sequencer();
      wait_fab(2);
      check(irq === 1'b0, $sformatf("trial %0d: irq raised", trial));
      poll_reg(REG_STATUS, 32'h00FF_FF07, 32'h0, 2000.0, "eb_ready and eb_error low in IDLE", status);
    end
    read_reg(REG_IRQ_STATUS, pending);
    check(pending[IRQ_EB_ERROR] == 1'b0, "an eb_error rose during the starts and stops");
  endtask

  // Gives every slice a new eb_trim by UPDATE while running. Each lane then shows the stream delayed by
  // its own trim change, with no new release and no eb_error.
  task automatic move_every_lane(int k, int trim, string what);
    int delta [8];
    logic [15:0] trims;
    int first;
    int bad;
    logic [7:0] wrong;
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      trims[2*s +: 2] = 2'((trim + rnd_range(1, 3)) % 4);
      delta[s] = int'(trims[2*s +: 2]) - trim;
    end
    note($sformatf("%s: eb_trim moved to 0x%04h", what, trims));
    write_reg(REG_EB_TRIM, 32'(trims));
    command_ok(CMD_UPDATE, 0, "UPDATE of every lane's EB_TRIM");
    first = word_now + 40;
    wait_word(first + 100);
    bad = 0;
    wrong = '0;
    /*verilator unroll_disable*/ for (int m = first; m <= first + 100; m++) begin
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
        if (slice_mismatch(fec_log[m], identity_word(k + m - delta[s]))[s]) begin
          bad++;
          wrong[s] = 1'b1;
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d slice words off their moved lane position after the trim change (slices %08b)",
                              what, bad, wrong));
    check_running_status(ST_DD, {what, " after the trim change"});
  endtask

  // Reads the error monitor after two windows that began after the last UPDATE.
  task automatic fresh_monitor(output logic [31:0] slice_sum [8], output logic [31:0] row_sum [4]);
    logic [31:0] count;
    logic [31:0] seen;
    read_reg(REG_MON_COUNT, count);
    poll_reg(REG_MON_COUNT, 32'hFFFF, 32'((count + 2) & 16'hFFFF), 20000.0, "error monitor windows", seen);
    if (verbose) note($sformatf("MON_COUNT %0d then %0d", count, seen));
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) read_reg(REG_MON_SLICE + 16'(4 * s), slice_sum[s]);
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) read_reg(REG_MON_ROW + 16'(4 * r), row_sum[r]);
  endtask

  // The same for the row sums of rows 0 and 1 alone, which is all the offset search needs.
  task automatic fresh_rows(output logic [31:0] row_sum [4]);
    logic [31:0] count;
    logic [31:0] seen;
    read_reg(REG_MON_COUNT, count);
    poll_reg(REG_MON_COUNT, 32'hFFFF, 32'((count + 2) & 16'hFFFF), 20000.0, "error monitor windows", seen);
    read_reg(REG_MON_ROW, row_sum[0]);
    read_reg(REG_MON_ROW + 16'h4, row_sum[1]);
    row_sum[2] = '0;
    row_sum[3] = '0;
  endtask

  // Matches the first words of a release slice by slice and returns the
  // stream position that most slices agree on.
  task automatic majority_shift(output int k, output logic [7:0] agree);
    int best;
    int votes;
    logic [7:0] slices;
    best = -1;
    k = -1;
    agree = '0;
    /*verilator unroll_disable*/ for (int c = 0; c < 256; c++) begin
      slices = 8'hFF;
      /*verilator unroll_disable*/ for (int m = 1; m <= 8; m++) slices &= ~slice_mismatch(fec_log[m], identity_word(c + m));
      votes = $countones(slices);
      if (votes > best) begin
        best = votes;
        k = c;
        agree = slices;
      end
    end
  endtask

  task automatic run_lane_skew();
    int lane;
    bit late;
    int k;
    logic [7:0] agree;
    logic [31:0] slice_sum [8];
    logic [31:0] row_sum [4];
    int depth [8];
    int depth_after [8];
    int high_slices [$];
    int found_lane;
    int found_delta;
    int releases;
    int fixed_word;
    logic [31:0] status;

    identity_setup(1'b1);
    write_reg(REG_EB_TRIM, 32'h5555);
    write_reg(REG_MON_WINDOW, 32'd64);
    lane = rnd(8);
    late = rnd(2) == 1;
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g++) lane_delay[g] = late ? int'(g == lane) : int'(g != lane);
    if (late) note($sformatf("lane %0d is one word late", lane));
    else note($sformatf("lane %0d is one word early", lane));
    stream_shift = rnd(256);
    start_sequencer("START");
    releases = release_count;
    wait_word(10);
    majority_shift(k, agree);
    check(agree == ~(8'h1 << lane), $sformatf("slices agreeing on the stream position: %08b", agree));
    write_reg(REG_TRAIN_OFFSET, 32'((16 * k) & 4095));
    command_ok(CMD_UPDATE, 0, "UPDATE of the training offset");

    // find the lane
    fresh_monitor(slice_sum, row_sum);
    read_depths(depth);
    check_depths(depth, "skewed release");
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) begin
      note($sformatf("MON_SLICE[%0d] = %0d", s, slice_sum[s]));
      if (slice_sum[s] != 0) high_slices.push_back(s);
    end
    check(high_slices.size() == 1 && high_slices[0] == lane,
          $sformatf("training error found in %0d slices, expected slice %0d alone", high_slices.size(), lane));

    // Alignment procedure: a slice whose training error stands out is moved
    // one word earlier, then one word later, by EB_TRIM and UPDATE, and the
    // trim that clears its error is kept.
    found_lane = -1;
    found_delta = 0;
    /*verilator unroll_disable*/ foreach (high_slices[i]) begin
      /*verilator unroll_disable*/ for (int delta = -1; delta <= 1 && found_lane < 0; delta += 2) begin
        write_reg(REG_EB_TRIM, 32'(16'h5555 + (delta << (2 * high_slices[i]))));
        command_ok(CMD_UPDATE, 0, "UPDATE of EB_TRIM");
        fresh_monitor(slice_sum, row_sum);
        if (slice_sum[high_slices[i]] == 0) begin
          found_lane = high_slices[i];
          found_delta = delta;
        end
      end
      if (found_lane < 0) begin
        write_reg(REG_EB_TRIM, 32'h5555);
        command_ok(CMD_UPDATE, 0, "UPDATE restoring EB_TRIM");
      end
    end
    check(found_lane == lane && found_delta == (late ? -1 : 1),
          $sformatf("alignment kept lane %0d trim change %0d", found_lane, found_delta));
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(slice_sum[s] == 0, $sformatf("slice %0d still shows training error %0d after alignment", s, slice_sum[s]));

    // decisions after the trim change, with no new release
    fixed_word = word_now;
    wait_word(fixed_word + 300);
    check_identity_words(k, fixed_word, fixed_word + 300, "after alignment");
    check_no_refill(releases, "lane alignment");
    read_depths(depth_after);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(depth_after[s] == depth[s], $sformatf("eb_depth of slice %0d changed without a release", s));
    read_status(status);
    check(status[23:16] == 8'h00, $sformatf("eb_error 0x%02h after the trim changes", status[23:16]));
    stop_sequencer();
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g++) lane_delay[g] = 0;
  endtask

  // TRAINING OFFSET SEARCH
  // The host steps the offset over the 256 word positions, one UPDATE and two
  // short monitor windows each, and stops at the first whose training error is zero.
  task automatic run_offset_search();
    int k;
    int found;
    int tried;
    int lowest_wrong;
    int total;
    logic [31:0] slice_sum [8];
    logic [31:0] row_sum [4];
    logic [31:0] status;
    int releases;

    identity_setup(1'b1);
    write_reg(REG_MON_WINDOW, 32'd16);
    stream_shift = rnd(256);
    start_sequencer("START");
    releases = release_count;
    found = -1;
    tried = 0;
    lowest_wrong = 1 << 30;
    /*verilator unroll_disable*/ for (int c = 0; c < 256 && found < 0; c++) begin
      write_reg(REG_TRAIN_OFFSET, 32'(16 * c));
      command_ok(CMD_UPDATE, 0, "UPDATE of the training offset");
      fresh_rows(row_sum);
      total = int'(row_sum[0] + row_sum[1]);
      if (verbose) note($sformatf("offset %0d: rows %0d %0d", 16 * c, row_sum[0], row_sum[1]));
      tried++;
      if (total == 0) found = 16 * c;
      else if (total < lowest_wrong) lowest_wrong = total;
    end
    read_status(status);
    check(status[2:0] == 3'(ST_TRAIN), $sformatf("search ended in state %0d, past the training length", status[2:0]));
    fresh_monitor(slice_sum, row_sum);
    find_identity_shift(1, 8, k);
    note($sformatf("offset %0d found after %0d candidates; release word 0 is stream word %0d; lowest wrong error %0d",
                   found, tried, k, lowest_wrong));
    check(found == ((16 * k) & 4095), $sformatf("search found offset %0d, the stream needs %0d", found, (16 * k) & 4095));
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(slice_sum[s] == 0, $sformatf("slice %0d error %0d at the found offset", s, slice_sum[s]));
    check(tried == 1 || lowest_wrong > 64, $sformatf("a wrong offset gave a low error sum %0d", lowest_wrong));
    check_identity_words(k, 1, word_now - 1, "during the search");
    check_no_refill(releases, "offset search");
    stop_sequencer();
  endtask

  // BUSY WINDOWS
  task automatic check_preset_in_snapshot(string what);
    int bad;
    bad = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      if (snap_acc[i] != preset_acc[i]) begin
        if (bad < 3) fail($sformatf("%s: accumulator %0d is %04h, preset %04h", what, i, snap_acc[i], preset_acc[i]));
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d accumulators differ from the preset", what, bad));
    check_snapshot_zero_tail(what);
  endtask

  // Runs freeze in short random pulses until stopped.
  bit pulse_freeze = 1'b0;

  task automatic freeze_pulses();
    while (pulse_freeze) begin
      freeze_level = 1'b1;
      wait_dsp(rnd_range(4, 40));
      freeze_level = rnd(4) != 0;
      wait_dsp(rnd_range(1, 3));
    end
    freeze_level = 1'b1;
  endtask

  task automatic run_busy_windows();
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] unused;
    logic [31:0] slice_sum [8];
    logic [31:0] row_sum [4];
    bit error;
    int refused;
    int tries;
    int k;
    int releases;
    int late_index;
    logic [31:0] late_data;

    image_snapshot_window();

    // load under freeze pulses, with writes and commands meeting it
    late_index = -1;
    late_data = '0;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'(next_random());
    write_preset(2, 1'b1);
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    freeze_mode = FREEZE_LEVEL;
    freeze_level = 1'b1;
    command_ok(CMD_LOAD, 2, "LOAD 2 under freeze");
    read_status(status);
    check(status[3] == 1'b1, "load busy not set while the load is stalled by freeze");
    write_expect_error(WIN_PRESET + 16'(128 * 2), 32'hDEAD_BEEF, "preset slot being loaded");
    write_expect_error(WIN_PRESET + 16'(128 * 5 + 12), 32'h1234_5678, "preset window during a load");
    command(CMD_LOAD, 3, error);
    check(error, "second LOAD during a load accepted");
    command(CMD_SNAPSHOT, 0, error);
    check(error, "SNAPSHOT during a load accepted");

    // A SNAPSHOT abandoned by hresetn keeps the snapshot window busy until the third status bundle
    // after its request, although clk_dsp refuses it while the load holds.
    fork
      command(CMD_SNAPSHOT, 0, error);
      hresetn_after_address(2);
    join
    read_expect_error(WIN_SNAPSHOT + 16'(4 * rnd(32)), "first access after hresetn abandoned a SNAPSHOT");
    wait_fab(20);
    ahb_single(WIN_SNAPSHOT + 16'(4 * rnd(32)), 1'b0, '0, unused, error);
    check(!error, "snapshot window still busy 80 ns after hresetn abandoned a refused SNAPSHOT");
    read_status(status);
    check(status[4:3] == 2'b01, $sformatf("STATUS 0x%08h after the abandoned SNAPSHOT, expected the load alone busy", status));
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    pulse_freeze = 1'b1;
    fork
      freeze_pulses();
    join_none
    refused = 0;
    tries = 0;
    forever begin
      read_status(status);
      if (status[3] == 1'b0) break;
      // A write that meets the end of the load may be taken, but only once STATUS shows the load over.
      begin
        logic [15:0] addr;
        logic [31:0] data;
        addr = WIN_PRESET + 16'(128 * 2 + 4 * rnd(32));
        data = next_random();
        ahb_single(addr, 1'b1, data, unused, error);
        if (!error) begin
          read_status(status);
          check(status[3] == 1'b0, $sformatf("preset write at 0x%04h taken while STATUS 0x%08h shows the load busy",
                                             addr, status));
          late_index = int'((addr - WIN_PRESET - 16'd256) / 4 * 2);
          late_data = data;
          note($sformatf("preset write at 0x%04h met the end of the load and was taken", addr));
          break;
        end
      end
      refused++;
      tries++;
      if (tries > 2000) begin
        fail("load under freeze pulses never finished");
        break;
      end
    end
    pulse_freeze = 1'b0;
    wait_dsp(50);
    note($sformatf("load finished after %0d refused writes", refused));
    check(refused >= 3, "load under freeze pulses too short to meet host writes");
    read_reg(REG_IRQ_STATUS, pending);
    check(pending[IRQ_LOAD] == 1'b1, "load done not flagged");
    wait_fab(2);
    check(irq === 1'b1, "irq low with load done enabled");
    write_reg(REG_IRQ_STATUS, 32'h1F);
    read_reg(REG_IRQ_STATUS, pending);
    check(pending[4:0] == 5'h0, $sformatf("IRQ_STATUS 0x%02h after clearing", pending[4:0]));
    wait_fab(2);
    check(irq === 1'b0, "irq high after clearing");
    take_snapshot(3);
    check_preset_in_snapshot("load under freeze pulses");
    if (late_index >= 0 && late_index + 1 < TAP_COUNT) begin
      preset_acc[late_index] = late_data[15:0];
      preset_acc[late_index + 1] = late_data[31:16];
    end

    // the refused writes left the preset SRAM as written
    freeze_level = 1'b0;
    load_preset(2);
    freeze_level = 1'b1;
    take_snapshot(4);
    check_preset_in_snapshot("second load of the slot");

    // snapshot window during a snapshot
    command_ok(CMD_SNAPSHOT, 5, "SNAPSHOT 5");
    refused = 0;
    tries = 0;
    forever begin
      ahb_single(WIN_SNAPSHOT + 16'(128 * 5 + 4 * rnd(32)), 1'b0, '0, unused, error);
      if (!error) break;
      refused++;
      tries++;
      if (tries > 500) begin
        fail("snapshot window never became readable");
        break;
      end
    end
    check(refused >= 1, "snapshot window read during SNAPSHOT got OKAY");
    read_snapshot(5);
    check_preset_in_snapshot("snapshot 5");

    // host reads of write-only windows, writes to the read-only one
    read_expect_error(WIN_TRAIN_X + 16'h10, "training X read");
    read_expect_error(WIN_TRAIN_Y + 16'h3FC, "training Y read");
    read_expect_error(WIN_PRESET + 16'h84, "preset read");
    write_expect_error(WIN_SNAPSHOT + 16'h8, 32'h0, "snapshot write");

    // training windows while running
    identity_setup(1'b1);
    write_reg(REG_MON_WINDOW, 32'd512);
    start_sequencer("START");
    releases = release_count;
    wait_word(10);
    find_identity_shift(1, 8, k);
    write_reg(REG_TRAIN_OFFSET, 32'((16 * k) & 4095));
    command_ok(CMD_UPDATE, 0, "UPDATE");
    command(CMD_START, 0, error);
    check(error, "START outside IDLE accepted");
    /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) begin
      write_expect_error(WIN_TRAIN_X + 16'(4 * rnd(256)), next_random(), "training X while running");
      write_expect_error(WIN_TRAIN_Y + 16'(4 * rnd(256)), next_random(), "training Y while running");
    end
    fresh_monitor(slice_sum, row_sum);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(slice_sum[s] == 0, $sformatf("slice %0d training error %0d after refused writes", s, slice_sum[s]));
    check_identity_words(k, 1, word_now - 1, "while the training windows were busy");
    check_no_refill(releases, "busy windows");
    stop_sequencer();
    wait_dsp(64);
    write_training();
    check_snapshot_window("busy windows run");
  endtask

  // RESETS
  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
  } field_t;

  field_t rw_fields [7];

  task automatic init_fields();
    rw_fields[0] = '{REG_MU_SHIFT, 32'h7};
    rw_fields[1] = '{REG_TRAIN_LEN, 32'hFFFF};
    rw_fields[2] = '{REG_TRAIN_OFFSET, 32'hFFF};
    rw_fields[3] = '{REG_XT_COEF, 32'hFFF};
    rw_fields[4] = '{REG_MON_WINDOW, 32'hFFFF};
    rw_fields[5] = '{REG_EB_TRIM, 32'hFFFF};
    rw_fields[6] = '{REG_IRQ_ENABLE, 32'h1F};
  endtask

  task automatic expect_reset_values(string what, bit with_irq = 1'b1);
    logic [31:0] value;
    /*verilator unroll_disable*/ foreach (rw_fields[i]) begin
      read_reg(rw_fields[i].addr, value);
      if (rw_fields[i].addr == REG_MON_WINDOW) begin
        check(value == 1, $sformatf("%s: MON_WINDOW reads 0x%08h after reset, expected 1", what, value));
      end else begin
        check(value == 0, $sformatf("%s: register 0x%04h reads 0x%08h after reset", what, rw_fields[i].addr, value));
      end
    end
    if (with_irq) begin
      read_reg(REG_IRQ_STATUS, value);
      check(value == 0, $sformatf("%s: IRQ_STATUS reads 0x%08h after reset", what, value));
    end
  endtask

  // While the port sees clk_dsp in reset, the status registers read as the reset leaves clk_dsp: IDLE
  // with nothing busy, no lane ready or in error, and cleared depths and monitor results.
  task automatic expect_reset_bundle(string what);
    logic [31:0] expected;
    xq.delete();
    xq.push_back(make_xfer(REG_STATUS, 1'b0, '0));
    xq.push_back(make_xfer(REG_EB_DEPTH0, 1'b0, '0));
    xq.push_back(make_xfer(REG_EB_DEPTH1, 1'b0, '0));
    xq.push_back(make_xfer(REG_MON_COUNT, 1'b0, '0));
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) xq.push_back(make_xfer(REG_MON_SLICE + 16'(4 * s), 1'b0, '0));
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) xq.push_back(make_xfer(REG_MON_ROW + 16'(4 * r), 1'b0, '0));
    ahb_run();
    /*verilator unroll_disable*/ foreach (xq[i]) begin
      expected = (i == 0) ? 32'h20 : 32'h0;
      check(!xq[i].error && xq[i].rdata == expected, $sformatf("%s: 0x%04h reads 0x%08h (error %0d), expected 0x%08h",
                                                             what, xq[i].addr, xq[i].rdata, xq[i].error, expected));
    end
  endtask

  // Register values that survive rst_n; the trim and training length keep the identity channel aligned.
  logic [31:0] kept_values [7];

  task automatic write_kept_config();
    kept_values = '{32'd5, 32'd0, 32'h345, 32'h000, 32'h123, 32'h0000, 32'h0};
    /*verilator unroll_disable*/ foreach (rw_fields[i]) write_reg(rw_fields[i].addr, kept_values[i]);
  endtask

  task automatic expect_kept_config(string what);
    logic [31:0] value;
    /*verilator unroll_disable*/ foreach (rw_fields[i]) begin
      read_reg(rw_fields[i].addr, value);
      check(value == kept_values[i], $sformatf("%s: register 0x%04h reads 0x%08h, written 0x%08h", what,
                                               rw_fields[i].addr, value, kept_values[i]));
    end
  endtask

  // No command is replayed: the sequencer stays IDLE and nothing is released.
  task automatic expect_quiet(int cycles, string what);
    int earlier;
    earlier = release_count;
    wait_dsp(cycles);
    check(release_count == earlier && fec_valid === 1'b0, $sformatf("%s: a release followed without a command", what));
  endtask

  // Lowers rst_n at the given time after the address phase of the command now on the bus.
  task automatic rst_n_after_address(real delay_ns, real length_ns);
    wait (hsel === 1'b1 && htrans === 2'b10 && haddr == REG_CMD);
    #(FAB_PERIOD - FAB_DRIVE + delay_ns);
    pulse_rst_n(length_ns);
  endtask

  task automatic hresetn_after_address(int cycles);
    wait (hsel === 1'b1 && htrans === 2'b10 && haddr == REG_CMD);
    #(FAB_PERIOD - FAB_DRIVE);
    repeat (cycles) @(posedge clk_fab);
    #(FAB_RESET);
    hresetn = 1'b0;
    wait_fab(3);
    #(FAB_RESET);
    hresetn = 1'b1;
  endtask

  // rst_n reaches the top's clk_dsp logic at the fourth clk_dsp edge after it falls. The port learns of it
  // through its two-stage synchronizer or from a status bundle copied in the reset, whose flag passes a
  // synchronizer too, so STATUS[5] must stay 0 in a read registered before the third clk_fab edge at or
  // after that clk_dsp edge. A bundle copied before the reset must not report it. From the fourth such
  // edge until well after rst_n rises STATUS[5] must be 1.
  task automatic reset_seen_by_port(output int early_reads, output int late_reads);
    longint fab_ps;
    longint fall_ps;
    longint reached_ps;
    longint first_fab_ps;
    longint rise_ps;
    longint edge_ps;
    fab_ps = longint'(FAB_PERIOD * 1000.0);
    xq.delete();
    /*verilator unroll_disable*/ for (int i = 0; i < 12; i++) xq.push_back(make_xfer(REG_STATUS, 1'b0, '0));
    fork
      ahb_run();
      begin
        wait_fab(2);
        @(posedge clk_dsp);
        #(rnd_range(50, period_ps - 50) / 1000.0);
        rst_n = 1'b0;
        fall_ps = now_ps();
        repeat (4) @(posedge clk_dsp);
        reached_ps = now_ps();
        first_fab_ps = fab_phase_ps + (reached_ps - fab_phase_ps + fab_ps - 1) / fab_ps * fab_ps;
        #((fall_ps + 20000 - now_ps()) / 1000.0);
        rst_n = 1'b1;
        rise_ps = now_ps();
      end
    join
    early_reads = 0;
    late_reads = 0;
    /*verilator unroll_disable*/ foreach (xq[i]) begin
      edge_ps = longint'(xq[i].edge_ns * 1000.0 + 0.5);
      check(!xq[i].error && xq[i].done, "STATUS read around rst_n failed");
      if (edge_ps < first_fab_ps + 2 * fab_ps) begin
        early_reads++;
        check(xq[i].rdata[5] == 1'b0,
              $sformatf("STATUS[5] set in the read at %0d ps, before the reset that rst_n (low at %0d ps) brought at %0d ps could cross",
                        edge_ps, fall_ps, reached_ps));
      end else if (edge_ps >= first_fab_ps + 3 * fab_ps && edge_ps <= rise_ps + 2 * fab_ps) begin
        late_reads++;
        check(xq[i].rdata[5] == 1'b1,
              $sformatf("STATUS[5] clear in the read at %0d ps, with rst_n low from %0d to %0d ps", edge_ps, fall_ps, rise_ps));
      end
    end
  endtask

  task automatic restart_identity(string what, output int k);
    start_sequencer(what);
    wait_word(12);
    find_identity_shift(1, 8, k);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int k;
    int releases;
    int word_before;
    int okay_count;
    int error_count;
    int depth [8];
    int address_to_valid;
    longint issued;
    real delay;

    // both resets at their minimum length from the random power-up state
    init_fields();
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_fab(10);
    #(FAB_RESET);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(20.0);
        rst_n = 1'b1;
      end
      begin
        wait_fab(3);
        #(FAB_RESET);
        hresetn = 1'b1;
      end
    join
    check(hreadyout === 1'b1 && hresp === 1'b0, "AHB outputs not idle after hresetn");
    check(fec_valid === 1'b0, "fec_valid not low after rst_n");
    wait_fab(2);
    check(irq === 1'b0, "irq not low after hresetn");
    wait_dsp_out_of_reset();
    wait_state(ST_IDLE, "IDLE after power-up resets");
    expect_reset_values("power-up");
    identity_setup(1'b0);
    restart_identity("START after power-up", k);
    check_identity_words(k, 0, 12, "after power-up");

    // rst_n alone in mid-traffic, with an eb_error set beforehand
    write_kept_config();
    // The write side has no clock, so the read side alone must flag the fill.
    lane_stop[5] = 1'b1;
    wait_dsp(40);
    poll_reg(REG_STATUS, 32'h0020_0000, 32'h0020_0000, 2000.0, "eb_error of slice 5 while its clock is stopped", status);
    lane_stop[5] = 1'b0;
    #(rnd(4000) / 1000.0);
    pulse_rst_n(20.0);
    check(fec_valid === 1'b0, "fec_valid still high at the end of rst_n");
    xq.delete();
    xq.push_back(make_xfer(REG_MU_SHIFT, 1'b0, '0));
    xq.push_back(make_xfer(REG_TRAIN_LEN, 1'b1, 32'd0));
    ahb_run();
    check(!xq[0].error && xq[0].rdata == 32'd5, $sformatf("first read after rst_n: error %0d, MU_SHIFT 0x%08h",
                                                          xq[0].error, xq[0].rdata));
    check(!xq[1].error, "second transfer after rst_n refused");
    wait_dsp_out_of_reset();
    wait_dsp(40);
    poll_reg(REG_STATUS, 32'h00FF_FF07, 32'h0, 2000.0, "IDLE with eb_ready and eb_error clear after rst_n", status);
    read_depths(depth);
    /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(depth[s] == 0, $sformatf("eb_depth of slice %0d reads %0d after rst_n alone", s, depth[s]));
    expect_quiet(200, "rst_n alone");
    expect_kept_config("after rst_n");

    // a command in the first cycle after rst_n
    load_preset(0);
    restart_identity("START ahead of the second rst_n", k);
    #(rnd(4000) / 1000.0);
    pulse_rst_n(20.0);
    xq.delete();
    xq.push_back(make_xfer(REG_CMD, 1'b1, 32'(CMD_START)));
    xq.push_back(make_xfer(REG_ID, 1'b0, '0));
    releases = release_count;
    ahb_run();
    check(!xq[1].error && xq[1].rdata == 32'h5358_0000 + TAPS, "ID read behind the command failed");
    if (xq[0].error) begin
      note("START in the first cycle after rst_n refused");
      wait_dsp_out_of_reset();
      expect_quiet(300, "refused START after rst_n");
      wait_state(ST_IDLE, "IDLE after the refused START");
    end else begin
      note("START in the first cycle after rst_n accepted");
      wait_valid(releases, 400, "START accepted after rst_n");
      stop_sequencer();
    end

    // a command while clk_dsp is in reset, after a run that left depths and monitor results
    write_reg(REG_MON_WINDOW, 32'd16);
    load_preset(0);
    restart_identity("START ahead of the held rst_n", k);
    wait_word(80);
    read_reg(REG_MON_COUNT, value);
    check(value != 0, "error monitor counted no window ahead of the held rst_n");
    rst_n = 1'b0;
    #(40.0);
    read_status(status);
    check(status[5] == 1'b1, "STATUS does not show clk_dsp in reset");
    expect_reset_bundle("rst_n held low");
    write_reg(WIN_TRAIN_X, {train_x[15], train_x[14], train_x[13], train_x[12], train_x[11], train_x[10], train_x[9],
                            train_x[8], train_x[7], train_x[6], train_x[5], train_x[4], train_x[3], train_x[2],
                            train_x[1], train_x[0]});
    command(CMD_START, 0, error);
    check(error && last_waits == 1, $sformatf("command during rst_n: error %0d after %0d wait states", error, last_waits));
    #(160.0);
    rst_n = 1'b1;
    wait_dsp_out_of_reset();
    expect_quiet(300, "command during rst_n");
    wait_state(ST_IDLE, "IDLE after the command during rst_n");

    // hresetn alone in mid-traffic: busy views, the sequencer and the training SRAM
    load_preset(0);
    write_training();
    write_reg(REG_TRAIN_LEN, 32'hFFFF);
    write_reg(REG_MON_WINDOW, 32'd512);
    write_reg(REG_MU_SHIFT, 32'd3);
    restart_identity("START in training", k);
    releases = release_count;
    write_reg(REG_TRAIN_OFFSET, 32'((16 * k) & 4095));
    command_ok(CMD_UPDATE, 0, "UPDATE");
    word_before = word_now;
    pulse_hresetn(3);
    write_expect_error(WIN_TRAIN_X + 16'(4 * rnd(256)), next_random(), "training window in the first cycle after hresetn");
    read_status(status);
    check(status[2:0] == 3'(ST_TRAIN) && status[24] == 1'b1,
          $sformatf("STATUS 0x%08h right after hresetn, expected TRAIN with fec_valid", status));
    read_reg(REG_IRQ_STATUS, value);
    check((value & ~32'h2) == 0, $sformatf("IRQ_STATUS 0x%08h right after hresetn", value));
    pulse_hresetn(3);
    command_ok(CMD_SNAPSHOT, 6, "SNAPSHOT in the first cycle after hresetn");
    wait_not_busy("snapshot after hresetn");
    read_snapshot(6);
    check_preset_in_snapshot("snapshot after hresetn");
    expect_reset_values("after hresetn alone", 1'b0);
    write_reg(REG_TRAIN_OFFSET, 32'((16 * k) & 4095));
    write_reg(REG_TRAIN_LEN, 32'hFFFF);
    write_reg(REG_MU_SHIFT, 32'd3);
    write_reg(REG_MON_WINDOW, 32'd512);
    command_ok(CMD_UPDATE, 0, "UPDATE after hresetn");
    begin
      logic [31:0] slice_sum [8];
      logic [31:0] row_sum [4];
      fresh_monitor(slice_sum, row_sum);
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(slice_sum[s] == 0, $sformatf("slice %0d training error %0d after hresetn", s, slice_sum[s]));
    end
    check_identity_words(k, word_before, word_now - 1, "across hresetn");
    check_no_refill(releases, "hresetn alone");
    stop_sequencer();

    // hresetn at each cycle of a STOP handshake
    /*verilator unroll_disable*/ for (int d = 0; d < 8; d++) begin
      restart_identity($sformatf("START earlier hresetn %0d", d), k);
      fork
        command(CMD_STOP, 0, error);
        hresetn_after_address(d);
      join
      command(CMD_STOP, 0, error);
      check(!error, $sformatf("STOP in the first cycle after hresetn %0d refused", d));
      check(fec_valid === 1'b0, $sformatf("fec_valid high after the STOP behind hresetn %0d", d));
      releases = release_count;
      start_sequencer($sformatf("START after hresetn %0d", d));
      wait_dsp(150);
      check(fec_valid === 1'b1 && release_count == releases + 1,
            $sformatf("release after hresetn %0d did not hold: a command was replayed", d));
      stop_sequencer();
    end

    // rst_n at each clk_dsp cycle of a START handshake
    okay_count = 0;
    error_count = 0;
    /*verilator unroll_disable*/ for (int d = 0; d < 40; d++) begin
      delay = d * period_ps / 1000.0 + rnd(100) / 1000.0;
      fork
        command(CMD_START, 0, error);
        rst_n_after_address(delay, 20.0);
      join
      if (error) error_count++;
      else okay_count++;
      wait (rst_n === 1'b1);
      wait_dsp_out_of_reset();
      expect_quiet(150, $sformatf("rst_n %0.3f ns into START", delay));
      releases = release_count;
      start_sequencer($sformatf("START after rst_n %0.3f ns into the previous one", delay));
      stop_sequencer();
    end
    note($sformatf("START meeting rst_n: %0d OKAY, %0d error", okay_count, error_count));

    // STATUS[5] at the start of rst_n, which meets the 16-cycle status copy at a random phase each time
    begin
      int early_reads;
      int late_reads;
      int early_total;
      int late_total;
      early_total = 0;
      late_total = 0;
      /*verilator unroll_disable*/ for (int trial = 0; trial < 32; trial++) begin
        reset_seen_by_port(early_reads, late_reads);
        early_total += early_reads;
        late_total += late_reads;
        wait_dsp_out_of_reset();
        wait_dsp(rnd(16));
      end
      note($sformatf("STATUS[5] around 32 rst_n pulses: %0d reads before the reset could cross, %0d while it must show",
                     early_total, late_total));
    end

    // rst_n at its minimum length in each clk_dsp cycle around a release: while the elastic buffers fill and
    // their pointers cross between the clocks, at the release and in the first words, at a random clk_adc
    // phase each time. Cycles count from the START's address phase.
    load_preset(0);
    releases = release_count;
    fork
      command(CMD_START, 0, error);
      begin
        wait (hsel === 1'b1 && htrans === 2'b10 && haddr == REG_CMD);
        #(FAB_PERIOD - FAB_DRIVE);
        issued = dsp_cycle;
      end
    join
    wait_valid(releases, 400, "release timed from the START's address phase");
    address_to_valid = int'(release_cycle - issued);
    stop_sequencer();
    /*verilator unroll_disable*/ for (int d = address_to_valid - 36; d <= address_to_valid + 2; d++) begin
      load_preset(0);
      fork
        command(CMD_START, 0, error);
        begin
          wait (hsel === 1'b1 && htrans === 2'b10 && haddr == REG_CMD);
          #(FAB_PERIOD - FAB_DRIVE + d * period_ps / 1000.0 + rnd(period_ps) / 1000.0);
          pulse_rst_n(20.0);
        end
      join
      wait (rst_n === 1'b1);
      wait_dsp_out_of_reset();
      poll_reg(REG_STATUS, 32'h00FF_FF07, 32'h0, 2000.0,
               $sformatf("IDLE with eb_ready and eb_error clear after rst_n %0d cycles into START", d), status);
      read_depths(depth);
      /*verilator unroll_disable*/ for (int s = 0; s < 8; s++) check(depth[s] == 0, $sformatf("eb_depth of slice %0d reads %0d after rst_n %0d cycles into START", s, depth[s], d));
      load_preset(0);
      restart_identity($sformatf("START after rst_n %0d cycles into the previous one", d), k);
      wait_word(40);
      check_identity_words(k, 0, 40, $sformatf("after rst_n %0d cycles into START", d));
      if (k >= 0) check_release_latency(k, 0, $sformatf("after rst_n %0d cycles into START", d));
      read_depths(depth);
      check_depths(depth, $sformatf("after rst_n %0d cycles into START", d));
      read_status(status);
      check(status[23:16] == 8'h00, $sformatf("eb_error 0x%02h after rst_n %0d cycles into START", status[23:16], d));
      stop_sequencer();
    end
    note($sformatf("rst_n swept over the 39 cycles ahead of fec_valid %0d cycles after a START's address phase",
                   address_to_valid));

    // rst_n alone while every buffer writes its word 0. Falling between clk_dsp edges f-1 and f, rst_n reaches
    // the slices' input registers at f+4, and their clk_adc synchronizers stop the write side after the
    // converter edge f+5, which still writes the word launched at f+3. Release word 0 has write index 9 and
    // was launched at P-6, so that word is buffer word 0 when f+3-(P-15) is a multiple of 16. The read
    // register then shows it while idle, and a preset load passes it to fec_data with the identity taps.
    /*verilator unroll_disable*/ for (int trial = 0; trial < 4; trial++) begin
      longint written;
      longint fall;
      int hits;
      int position;
      load_preset(0);
      restart_identity($sformatf("START ahead of rst_n at buffer word 0, trial %0d", trial), k);
      wait_word(20 + rnd(16));
      written = release_cycle - 12 - 15;
      while (written < dsp_cycle + 8) written += 16;
      fall = written - 3;
      #(((fall - 1) * period_ps + rnd_range(50, period_ps - 50)) / 1000.0 - $realtime);
      pulse_rst_n(20.0);
      wait_dsp_out_of_reset();
      load_preset(0);
      wait_dsp(60);
      hits = 0;
      position = -1;
      /*verilator unroll_disable*/ for (int c = 0; c < 256; c++) begin
        if (fec_data == identity_word(c)) begin
          hits++;
          position = c;
        end
      end
      check(hits == 1 && position == int'((written + stream_shift) & 255),
            $sformatf("idle fec_data %016h after rst_n at buffer word 0 matches %0d stream words (last %0d), expected word %0d only",
                      fec_data, hits, position, (written + stream_shift) & 255));
    end

    // both resets together at their minimum length in mid-traffic
    load_preset(0);
    restart_identity("START earlier both resets", k);
    #(rnd(4000) / 1000.0);
    @(posedge clk_fab);
    #(FAB_RESET);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(20.0);
        rst_n = 1'b1;
      end
      begin
        wait_fab(3);
        #(FAB_RESET);
        hresetn = 1'b1;
      end
    join
    wait_dsp_out_of_reset();
    wait_state(ST_IDLE, "IDLE after both resets");
    expect_reset_values("both resets");
    expect_quiet(100, "both resets");
    load_preset(0);
    restart_identity("START after both resets", k);
    wait_word(100);
    check_identity_words(k, 0, 100, "after both resets");
    stop_sequencer();
  endtask

  // REGISTER MAP
  task automatic run_regs();
    string policy [2];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] pattern;
    logic [31:0] written [7];
    logic [15:0] read_only [16];
    logic [15:0] unmapped [12];
    bit error;
    int k;

    init_fields();
    read_reg(REG_ID, value);
    check(value == 32'h5358_0000 + TAPS, $sformatf("ID reads 0x%08h", value));
    read_status(status);
    check(status == 32'h0, $sformatf("STATUS reads 0x%08h after reset", status));
    expect_reset_values("reset");
    read_only = '{REG_ID, REG_STATUS, REG_EB_DEPTH0, REG_EB_DEPTH1, REG_MON_COUNT,
                  REG_MON_SLICE, REG_MON_SLICE + 16'h4, REG_MON_SLICE + 16'h8, REG_MON_SLICE + 16'hC,
                  REG_MON_SLICE + 16'h10, REG_MON_SLICE + 16'h14, REG_MON_SLICE + 16'h18, REG_MON_SLICE + 16'h1C,
                  REG_MON_ROW, REG_MON_ROW + 16'h4, REG_MON_ROW + 16'hC};
    /*verilator unroll_disable*/ foreach (read_only[i]) begin
      if (read_only[i] == REG_ID) continue;
      read_reg(read_only[i], value);
      check(value == 0, $sformatf("0x%04h reads 0x%08h after reset", read_only[i], value));
    end

    // read-write fields, one transfer at a time
    /*verilator unroll_disable*/ foreach (rw_fields[i]) begin
      /*verilator unroll_disable*/ for (int p = 0; p < 4; p++) begin
        pattern = (p == 0) ? 32'hFFFF_FFFF : (p == 1) ? 32'hA5A5_A5A5 : (p == 2) ? 32'h5A5A_5A5A : next_random();
        write_reg(rw_fields[i].addr, pattern);
        check(last_waits == 0, $sformatf("write of 0x%04h took %0d wait states", rw_fields[i].addr, last_waits));
        read_reg(rw_fields[i].addr, value);
        check(last_waits == 0, $sformatf("read of 0x%04h took %0d wait states", rw_fields[i].addr, last_waits));
        check(value == (pattern & rw_fields[i].mask), $sformatf("0x%04h reads 0x%08h after writing 0x%08h",
                                                               rw_fields[i].addr, value, pattern));
      end
    end
    write_reg(REG_MON_WINDOW, 32'h0);
    read_reg(REG_MON_WINDOW, value);
    check(value == 32'h1, $sformatf("MON_WINDOW reads 0x%08h after writing 0, expected 1", value));

    // back to back, with another slave's wait states between
    xq.delete();
    /*verilator unroll_disable*/ foreach (rw_fields[i]) begin
      written[i] = next_random() & rw_fields[i].mask;
      if (rw_fields[i].addr == REG_MON_WINDOW && written[i] == 0) written[i] = 32'h2;
      xq.push_back(make_xfer(rw_fields[i].addr, 1'b1, written[i]));
      if (rnd(2) == 1) xq.push_back(foreign_xfer(rnd_range(1, 3)));
    end
    begin
      xfer_t other_write;
      other_write = make_xfer(REG_MU_SHIFT, 1'b1, 32'h0);
      other_write.foreign = 1'b1;
      other_write.foreign_waits = 2;
      xq.push_back(other_write);
    end
    /*verilator unroll_disable*/ foreach (rw_fields[i]) begin
      xq.push_back(make_xfer(rw_fields[i].addr, 1'b0, '0));
      if (rnd(2) == 1) xq.push_back(foreign_xfer(rnd_range(1, 3)));
    end
    ahb_run();
    begin
      int field;
      int writes_seen;
      field = 0;
      writes_seen = 0;
      /*verilator unroll_disable*/ foreach (xq[i]) begin
        if (xq[i].foreign) continue;
        check(!xq[i].error && xq[i].waits == 0, $sformatf("back-to-back transfer %0d at 0x%04h: error %0d, %0d waits",
                                                          i, xq[i].addr, xq[i].error, xq[i].waits));
        if (xq[i].write) begin
          writes_seen++;
        end else begin
          check(xq[i].rdata == written[field], $sformatf("back-to-back read of 0x%04h gave 0x%08h, written 0x%08h",
                                                         xq[i].addr, xq[i].rdata, written[field]));
          field++;
        end
      end
      check(field == 7 && writes_seen == 7, "back-to-back sequence incomplete");
    end

    // a read right behind a write to the same register sees the written value
    xq.delete();
    xq.push_back(make_xfer(REG_TRAIN_LEN, 1'b1, 32'h1234));
    xq.push_back(make_xfer(REG_TRAIN_LEN, 1'b0, '0));
    xq.push_back(make_xfer(REG_TRAIN_LEN, 1'b1, 32'h4321));
    xq.push_back(make_xfer(REG_TRAIN_LEN, 1'b0, '0));
    ahb_run();
    check(xq[1].rdata == 32'h1234 && xq[3].rdata == 32'h4321,
          $sformatf("read right behind a write of 0x1234 and 0x4321 to TRAIN_LEN gave 0x%08h and 0x%08h",
                    xq[1].rdata, xq[3].rdata));

    // read-only registers
    /*verilator unroll_disable*/ foreach (read_only[i]) write_expect_error(read_only[i], 32'hFFFF_FFFF, "read-only register");
    read_reg(REG_ID, value);
    check(value == 32'h5358_0000 + TAPS, "ID changed by a write");
    read_status(status);
    check(status == 32'h0, $sformatf("STATUS reads 0x%08h after writes", status));

    // unmapped addresses, both directions
    unmapped = '{16'h068, 16'h06C, 16'h080, 16'h0FC, 16'h100, 16'h400, 16'h800, 16'h0FFC, 16'h2000, 16'h4000,
                 16'h8000, 16'hFFFC};
    /*verilator unroll_disable*/ foreach (unmapped[i]) begin
      read_expect_error(unmapped[i], "unmapped");
      write_expect_error(unmapped[i], 32'h1, "unmapped");
    end

    // addresses that are not word aligned
    /*verilator unroll_disable*/ for (int offset = 1; offset < 4; offset++) begin
      read_expect_error(REG_MU_SHIFT + 16'(offset), "unaligned");
      write_expect_error(REG_MU_SHIFT + 16'(offset), 32'h1, "unaligned");
      read_expect_error(WIN_SNAPSHOT + 16'(offset), "unaligned snapshot read");
      write_expect_error(WIN_TRAIN_Y + 16'(offset), 32'h1, "unaligned training write");
    end

    // command codes without a command
    /*verilator unroll_disable*/ for (int code = 0; code < 16; code++) begin
      if (code >= CMD_START && code <= CMD_UPDATE) continue;
      command(code, 0, error);
      check(error, $sformatf("command code %0d got OKAY", code));
    end
    expect_quiet(50, "unused command codes");

    // sizes other than 32 bits
    write_reg(REG_MU_SHIFT, 32'h3);
    /*verilator unroll_disable*/ for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_single(REG_ID, 1'b0, '0, value, error, 3'(size));
      check(error, $sformatf("read of ID with hsize %0d got OKAY", size));
      ahb_single(REG_MU_SHIFT, 1'b1, 32'h5, value, error, 3'(size));
      check(error, $sformatf("write of MU_SHIFT with hsize %0d got OKAY", size));
      ahb_single(REG_CMD, 1'b1, 32'(CMD_START), value, error, 3'(size));
      check(error, $sformatf("START with hsize %0d got OKAY", size));
      ahb_single(WIN_TRAIN_X, 1'b1, 32'h0, value, error, 3'(size));
      check(error, $sformatf("training write with hsize %0d got OKAY", size));
      ahb_single(WIN_SNAPSHOT, 1'b0, '0, value, error, 3'(size));
      check(error, $sformatf("snapshot read with hsize %0d got OKAY", size));
    end
    read_reg(REG_MU_SHIFT, value);
    check(value == 32'h3, $sformatf("MU_SHIFT 0x%08h after refused writes", value));
    expect_quiet(100, "START of the wrong size");

    // errors inside a back-to-back stream, cancelling the next transfer and keeping it
    policy = '{"cancelling", "keeping"};
    /*verilator unroll_disable*/ for (int keep = 0; keep < 2; keep++) begin
      ahb_cancel_on_error = keep == 0;
      xq.delete();
      xq.push_back(make_xfer(REG_MU_SHIFT, 1'b1, 32'h1));
      xq.push_back(make_xfer(16'h0100, 1'b1, 32'h7));
      xq.push_back(make_xfer(REG_MU_SHIFT, 1'b0, '0));
      xq.push_back(make_xfer(REG_ID, 1'b1, 32'h0));
      xq.push_back(make_xfer(REG_MU_SHIFT, 1'b1, 32'h6));
      xq.push_back(make_xfer(REG_MU_SHIFT, 1'b0, '0));
      ahb_run();
      check(!xq[0].error && xq[1].error && !xq[2].error && xq[2].rdata == 32'h1 && xq[3].error && !xq[4].error &&
            !xq[5].error && xq[5].rdata == 32'h6,
            $sformatf("mixed stream with the master %0s the next transfer: errors %0d%0d%0d%0d%0d%0d, reads 0x%08h 0x%08h",
                      policy[keep], xq[0].error, xq[1].error, xq[2].error, xq[3].error, xq[4].error,
                      xq[5].error, xq[2].rdata, xq[5].rdata));
    end
    ahb_cancel_on_error = 1'b1;
    check(ahb_shape_errors == 0, "error responses of the wrong shape");

    // interrupts
    write_reg(REG_TRAIN_LEN, 32'd0);
    write_reg(REG_EB_TRIM, 32'd0);
    write_reg(REG_MON_WINDOW, 32'd8);
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    make_identity_stream();
    make_identity_preset();
    write_preset(0, 1'b0);
    freeze_level = 1'b0;
    command_ok(CMD_LOAD, 0, "LOAD 0");
    poll_reg(REG_IRQ_STATUS, 32'h1F, 32'h04, 2000.0, "load done alone", pending);
    wait_fab(2);
    check(irq === 1'b1, "irq low with load done pending and enabled");
    write_reg(REG_IRQ_STATUS, 32'h0);
    read_reg(REG_IRQ_STATUS, pending);
    check(pending == 32'h04, "writing 0 to IRQ_STATUS changed it");
    write_reg(REG_IRQ_STATUS, 32'h04);
    read_reg(REG_IRQ_STATUS, pending);
    check(pending == 32'h0, $sformatf("IRQ_STATUS 0x%08h after clearing load done", pending));
    wait_fab(2);
    check(irq === 1'b0, "irq high after clearing");
    command_ok(CMD_SNAPSHOT, 1, "SNAPSHOT 1");
    poll_reg(REG_IRQ_STATUS, 32'h1F, 32'h08, 2000.0, "snapshot done alone", pending);
    write_reg(REG_IRQ_ENABLE, 32'h17);
    wait_fab(2);
    check(irq === 1'b0, "irq follows a disabled status bit");
    write_reg(REG_IRQ_STATUS, 32'h08);
    command_ok(CMD_STOP, 0, "STOP in IDLE");
    expect_quiet(100, "STOP in IDLE");
    command_ok(CMD_UPDATE, 0, "UPDATE in IDLE");
    expect_quiet(50, "UPDATE in IDLE");

    restart_identity("START", k);
    read_reg(REG_MON_COUNT, value);
    poll_reg(REG_IRQ_STATUS, 32'h12, 32'h12, 2000.0, "DD entered and window done", pending);
    check(pending[IRQ_EB_ERROR] == 1'b0, "eb_error flagged in a clean start");
    check_running_status(ST_DD, "running");
    begin
      logic [31:0] later;
      wait_dsp(100);
      read_reg(REG_MON_COUNT, later);
      check(later[15:0] - value[15:0] >= 8, $sformatf("MON_COUNT moved from %0d to %0d in 100 cycles of 8-cycle windows",
                                                      value[15:0], later[15:0]));
    end
    write_reg(REG_IRQ_ENABLE, 32'h0);
    wait_fab(2);
    check(irq === 1'b0, "irq high with every source disabled");
    write_reg(REG_IRQ_STATUS, 32'h1F);
    write_reg(REG_IRQ_ENABLE, 32'h01);
    lane_stop[3] = 1'b1;
    wait_dsp(40);
    lane_stop[3] = 1'b0;
    poll_reg(REG_STATUS, 32'h00FF_0000, 32'h0008_0000, 2000.0, "eb_error of slice 3 alone", status);
    poll_reg(REG_IRQ_STATUS, 32'h01, 32'h01, 2000.0, "eb_error flagged", pending);
    wait_fab(2);
    check(irq === 1'b1, "irq low with an eb_error pending and enabled");
    stop_sequencer();
    poll_reg(REG_STATUS, 32'h00FF_0000, 32'h0, 2000.0, "eb_error cleared in IDLE", status);
    write_reg(REG_IRQ_STATUS, 32'h01);
    wait_fab(2);
    check(irq === 1'b0, "irq high after clearing eb_error");
  endtask

  // SNAPSHOTS
  // Every accumulator gets a value of its own through a LOAD in IDLE, accumulator i = 257 i + 1, with random
  // words in the preset slot beyond the accumulators. Snapshots into two slots must each read back every
  // accumulator in its place and zeros beyond them. The complement, loaded from another slot and taken into
  // the first snapshot slot again, must replace it, and every other slot must keep what it held. At TAPS 4
  // the accumulators fill the whole slot.
  task automatic check_snapshot_values(string what);
    int bad;
    bad = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) begin
      if (snap_acc[i] != preset_acc[i]) begin
        if (bad < 3) fail($sformatf("%s: accumulator %0d reads %04h, expected %04h", what, i, snap_acc[i], preset_acc[i]));
        bad++;
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d of %0d accumulators wrong", what, bad, TAP_COUNT));
    check_snapshot_zero_tail(what);
  endtask

  task automatic run_snapshots();
    image_snapshot_window();
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = 16'(257 * i + 1);
    write_preset(0, 1'b1);
    load_preset(0);
    take_snapshot(1);
    check_snapshot_values("SNAPSHOT 1 after LOAD 0");
    take_snapshot(6);
    check_snapshot_values("SNAPSHOT 6 after LOAD 0");
    /*verilator unroll_disable*/ for (int i = 0; i < TAP_COUNT; i++) preset_acc[i] = ~16'(257 * i + 1);
    write_preset(5, 1'b1);
    load_preset(5);
    take_snapshot(1);
    check_snapshot_values("SNAPSHOT 1 after LOAD 5");
    check_snapshot_window("snapshots");
  endtask

  // RUNS
  function automatic int watchdog_for(string name);
    case (name)
      "resets": return 400;
      "offset_search": return 200;
      "regs": return 100;
      default: return 80;
    endcase
  endfunction

  // Each run is a process of its own, so that the elaboration keeps every
  // run's inlined tasks in a separate function.
  bit run_go = 1'b0;
  int runs_done = 0;
  string run_names [13] = '{"regs", "workload", "train_converge", "dd_track", "cross_term", "freeze", "loop",
                            "resets", "eb_phases", "lane_skew", "offset_search", "busy_windows", "snapshots"};

  `define SRX_RUN(NAME, BODY) \
    initial begin \
      wait (run_go); \
      if (test_name == NAME) begin \
        if (test_name != "resets") reset_both(); \
        BODY; \
        runs_done++; \
      end \
    end

  `SRX_RUN("regs", run_regs())
  `SRX_RUN("workload", run_model_case("workload", 1'b1, 1'b0))
  `SRX_RUN("train_converge", run_model_case("train_converge", 1'b0, 1'b0))
  `SRX_RUN("dd_track", run_model_case("dd_track", 1'b0, 1'b0))
  `SRX_RUN("cross_term", run_model_case("cross_term", 1'b0, 1'b1))
  `SRX_RUN("freeze", run_freeze())
  `SRX_RUN("loop", run_loop())
  `SRX_RUN("resets", run_resets())
  `SRX_RUN("eb_phases", run_eb_phases())
  `SRX_RUN("lane_skew", run_lane_skew())
  `SRX_RUN("offset_search", run_offset_search())
  `SRX_RUN("busy_windows", run_busy_windows())
  `SRX_RUN("snapshots", run_snapshots())

  task automatic run_selected();
    bit known;
    known = 1'b0;
    foreach (run_names[i]) if (run_names[i] == test_name) known = 1'b1;
    if (!known) begin
      fail($sformatf("no run named %s", test_name));
      return;
    end
    run_go = 1'b1;
    wait (runs_done == 1);
  endtask


  // MAIN
  int watchdog_us = 40;

  initial begin
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g++) begin
      lane_phase_ps[g] = 0;
      lane_delay[g] = 0;
      lane_stop[g] = 1'b0;
    end
    /*verilator unroll_disable*/ for (int w = 0; w < 256; w++) stream[w] = '0;
    clear_update_allow();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    rng_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    void'(next_random());
    fab_phase_ps = rnd_range(100, 3900);
    random_lane_phases();
    watchdog_us = watchdog_for(test_name);
    clocks_on = 1'b1;
    $display("RUN %s seed %0d clk_dsp period %0d ps", test_name, seed, period_ps);
    run_selected();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
    end
    $finish;
  end

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog at %0d us", test_name, watchdog_us);
    $finish;
  end

endmodule
