// Scan shift test of the stitched srx_top netlist with its eight slices: a pseudo-random pattern through all 18 chains.
`timescale 1ns/10ps
module srx_top_scan_tb;

  localparam int CHAINS = 18;
  localparam int SLICES = 8;
  localparam int PATTERN = 512;
  localparam int DEPTH = 16384;

  logic        scan_clk = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        clk_fab = 1'b0;
  logic [7:0]  clk_adc = '0;
  logic [17:0] scan_in = '0;
  wire  [17:0] scan_out;

  srx_top dut (
    .clk_dsp    (clk_dsp),
    .clk_fab    (clk_fab),
    .rst_n      (1'b0),
    .hresetn    (1'b0),
    .clk_adc    (clk_adc),
    .adc_data   ('0),
    .fec_data   (),
    .fec_valid  (),
    .fec_freeze (1'b0),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .irq        (),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The functional clocks keep running at unrelated periods, so a test mux that lets one of them through
  // corrupts its chain.
  always #5 scan_clk = ~scan_clk;
  always #0.444 clk_dsp = ~clk_dsp;
  always #2.0 clk_fab = ~clk_fab;
  for (genvar group = 0; group < SLICES; group++) begin : g_adc
    always #(0.431 + 0.003 * group) clk_adc[group] = ~clk_adc[group];
  end

  int length [CHAINS];
  int cycles;
  bit history [CHAINS][DEPTH];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  // CHAIN LENGTHS
  // Slice s carries its chain d as top chain 2s+d, so the slice's two lengths repeat eight times.
  function automatic int plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "scan: +%s is required", name);
    end
    return value;
  endfunction

  initial begin
    int passed;
    int failed;
    int slice_flops;
    int top_flops;
    int longest;
    slice_flops = plusarg("slice_flops");
    top_flops = plusarg("top_flops");
    for (int slice = 0; slice < SLICES; slice++) begin
      length[2 * slice] = plusarg("slice_length0");
      length[2 * slice + 1] = plusarg("slice_length1");
    end
    length[16] = plusarg("length16");
    length[17] = plusarg("length17");

    failed = 0;
    if (length[0] + length[1] != slice_flops) begin
      $display("scan: slice chains hold %0d flops, the slice netlist has %0d", length[0] + length[1], slice_flops);
      failed++;
    end
    if (length[16] + length[17] != top_flops) begin
      $display("scan: top chains hold %0d flops, the top netlist has %0d", length[16] + length[17], top_flops);
      failed++;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN;
    if (cycles > DEPTH) begin
      $fatal(1, "scan: chains longer than the bench's history");
    end

    // SHIFT
    // Each chain has an inverter at its port where its length is odd, so scan_out shows the bit that was
    // on scan_in before edge k - length + 1, without inversion. Zeros follow the pseudo-random pattern, so
    // the logic behind a chain goes quiet once the pattern has passed, which keeps the run short.
    for (int k = 1; k <= cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = k <= PATTERN ? lfsr[chain][0] : 1'b0;
        history[chain][k - 1] = scan_in[chain];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== history[chain][k - length[chain]]) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // RESULTS
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits checked, %0d mismatched, %0d unknown",
               chain, length[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] > 0 && mismatches[chain] == 0 && unknown[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
