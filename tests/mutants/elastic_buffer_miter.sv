// The elastic buffer against a mutant of it, behind the slice's input registers, under free clocks.
module elastic_buffer_miter
  import srx_pkg::*;
(
  input  logic                  clk_adc,
  input  logic                  clk_dsp,
  input  logic [GROUP_BITS-1:0] adc_data,
  input  logic                  reset_in,
  input  logic                  start_in,
  input  logic                  release_in,
  input  logic [1:0]            trim_in
);

  logic [GROUP_BITS-1:0] design_word;
  logic                  design_ready;
  logic [4:0]            design_depth;
  logic                  design_error;
  logic [GROUP_BITS-1:0] mutant_word;
  logic                  mutant_ready;
  logic [4:0]            mutant_depth;
  logic                  mutant_error;

  // CLOCKS
  // The converter clock is frequency-locked to clk_dsp at a phase other than zero, so once both clocks run
  // their edges alternate. A stopped converter clock is a lane fault, which eb_error reports.
  logic       adc_toggle;
  logic       adc_toggle_seen;
  logic [1:0] dsp_edges_alone;             // clk_dsp edges with no clk_adc edge since the one before
  logic       dsp_locked;
  logic       dsp_toggle;
  logic       dsp_toggle_seen;
  logic [1:0] adc_edges_alone;
  logic       adc_locked;

  always_ff @(posedge clk_adc) begin
    adc_toggle <= !adc_toggle;
    dsp_toggle_seen <= dsp_toggle;
    if (dsp_toggle != dsp_toggle_seen) begin
      adc_edges_alone <= '0;
      adc_locked <= 1'b1;
    end else if (adc_edges_alone != 2'd3) begin
      adc_edges_alone <= adc_edges_alone + 2'd1;
    end
  end

  always_ff @(posedge clk_dsp) begin
    dsp_toggle <= !dsp_toggle;
    adc_toggle_seen <= adc_toggle;
    if (adc_toggle != adc_toggle_seen) begin
      dsp_edges_alone <= '0;
      dsp_locked <= 1'b1;
    end else if (dsp_edges_alone != 2'd3) begin
      dsp_edges_alone <= dsp_edges_alone + 2'd1;
    end
  end

  always_comb begin
    assume (dsp_edges_alone < 2'd2 && (!dsp_locked || dsp_edges_alone == 2'd0));
    assume (adc_edges_alone < 2'd2 && (!adc_locked || adc_edges_alone == 2'd0));
  end

  // SLICE INPUT REGISTERS
  // The sequencer keeps the buffer's rules: eb_start low for at least 8 cycles between runs, and a release
  // no earlier than the second edge after eb_ready rises. An UPDATE takes effect at a 16-word boundary, so
  // eb_trim changes at most once in 16 cycles.
  logic       reset;
  logic       start;
  logic [3:0] start_low_age;
  logic       release_pulse;
  logic       ready_before;
  logic [1:0] trim;
  logic [3:0] trim_age;

  always_ff @(posedge clk_dsp) begin
    reset <= reset_in;
  end

  always_ff @(posedge clk_dsp) begin
    ready_before <= design_ready;
    if (reset) begin
      start <= 1'b0;
      start_low_age <= '0;
      release_pulse <= 1'b0;
    end else begin
      start <= start_in && (start || start_low_age >= 4'd8);
      if (start) begin
        start_low_age <= '0;
      end else if (start_low_age != 4'd15) begin
        start_low_age <= start_low_age + 4'd1;
      end
      release_pulse <= release_in && design_ready && ready_before;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      trim <= '0;
      trim_age <= '0;
    end else if (trim_age == 4'd15 && trim_in != trim) begin
      trim <= trim_in;
      trim_age <= '0;
    end else if (trim_age != 4'd15) begin
      trim_age <= trim_age + 4'd1;
    end
  end

  srx_elastic_buffer u_design (
    .clk_adc       (clk_adc),
    .adc_data      (adc_data),
    .clk_dsp       (clk_dsp),
    .reset         (reset),
    .start         (start),
    .release_pulse (release_pulse),
    .trim          (trim),
    .word          (design_word),
    .ready         (design_ready),
    .depth         (design_depth),
    .error         (design_error)
  );

  srx_elastic_buffer_mutant u_mutant (
    .clk_adc       (clk_adc),
    .adc_data      (adc_data),
    .clk_dsp       (clk_dsp),
    .reset         (reset),
    .start         (start),
    .release_pulse (release_pulse),
    .trim          (trim),
    .word          (mutant_word),
    .ready         (mutant_ready),
    .depth         (mutant_depth),
    .error         (mutant_error)
  );

  // OUTPUTS
  always_comb begin
    assert (mutant_word == design_word);
    assert (mutant_ready == design_ready);
    assert (mutant_depth == design_depth);
    assert (mutant_error == design_error);
  end

  // STATE
  // The write count and the buffer words are the same in both copies. Stating it here spares the prover
  // from finding these equalities itself.
  always_comb begin
    assert (u_mutant.memory == u_design.memory);
    assert (u_mutant.sample == u_design.sample);
    assert (u_mutant.write_count == u_design.write_count);
    assert (u_mutant.write_error == u_design.write_error);
  end

endmodule
