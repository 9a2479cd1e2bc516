// The reset, clocks and accumulators against the same with a mutant of the clocks, under free clocks.
module acc_gate_miter
  import srx_pkg::*;
(
  input  logic                               clk_dsp_port,
  input  logic                               scan_clk,
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic                               rst_n,
  input  logic [TAP_COUNT-1:0][SUM_BITS+6:0] e7_step,
  input  logic                               adapt,
  input  logic                               freeze,
  input  logic                               preset_valid,
  input  logic [INDEX_BITS-1:0]              preset_index,
  input  logic [ACC_BITS-1:0]                preset_data,
  input  logic                               snap_request,
  input  logic [INDEX_BITS-1:0]              snap_index
);

  // DESIGN
  logic                               design_clk_dsp;
  logic                               design_clk_acc;
  logic                               design_dsp_reset;
  logic                               design_reset_active;
  logic                               design_acc_on;
  logic                               design_snap_valid;
  logic [INDEX_BITS-1:0]              design_snap_data_index;
  logic [ACC_BITS-1:0]                design_snap_data;
  logic [TAP_COUNT-1:0][ACC_BITS-1:0] design_acc;

  srx_reset u_design_reset (
    .clk_dsp      (design_clk_dsp),
    .rst_n        (rst_n),
    .dsp_reset    (design_dsp_reset),
    .slice_rst_n  (),
    .reset_active (design_reset_active)
  );

  srx_clocks u_design_clocks (
    .clk_dsp_port (clk_dsp_port),
    .clk_fab_port (1'b0),
    .clk_adc_port (8'h00),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .slices_on    (1'b0),
    .train_on     (1'b0),
    .acc_on       (design_acc_on),
    .reset_active (design_reset_active),
    .clk_dsp      (design_clk_dsp),
    .clk_fab      (),
    .clk_adc      (),
    .clk_slice    (),
    .clk_train    (),
    .clk_acc      (design_clk_acc)
  );

  srx_accumulators u_design_accumulators (
    .clk_dsp         (design_clk_dsp),
    .clk_acc         (design_clk_acc),
    .dsp_reset       (design_dsp_reset),
    .e7_step         (e7_step),
    .adapt           (adapt),
    .freeze          (freeze),
    .preset_valid    (preset_valid),
    .preset_index    (preset_index),
    .preset_data     (preset_data),
    .snap_request    (snap_request),
    .snap_index      (snap_index),
    .snap_valid      (design_snap_valid),
    .snap_data_index (design_snap_data_index),
    .snap_data       (design_snap_data),
    .acc_on          (design_acc_on),
    .acc             (design_acc)
  );

  // MUTANT
  logic                               mutant_clk_dsp;
  logic                               mutant_clk_acc;
  logic                               mutant_dsp_reset;
  logic                               mutant_reset_active;
  logic                               mutant_acc_on;
  logic                               mutant_snap_valid;
  logic [INDEX_BITS-1:0]              mutant_snap_data_index;
  logic [ACC_BITS-1:0]                mutant_snap_data;
  logic [TAP_COUNT-1:0][ACC_BITS-1:0] mutant_acc;

  srx_reset u_mutant_reset (
    .clk_dsp      (mutant_clk_dsp),
    .rst_n        (rst_n),
    .dsp_reset    (mutant_dsp_reset),
    .slice_rst_n  (),
    .reset_active (mutant_reset_active)
  );

  srx_clocks_mutant u_mutant_clocks (
    .clk_dsp_port (clk_dsp_port),
    .clk_fab_port (1'b0),
    .clk_adc_port (8'h00),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .slices_on    (1'b0),
    .train_on     (1'b0),
    .acc_on       (mutant_acc_on),
    .reset_active (mutant_reset_active),
    .clk_dsp      (mutant_clk_dsp),
    .clk_fab      (),
    .clk_adc      (),
    .clk_slice    (),
    .clk_train    (),
    .clk_acc      (mutant_clk_acc)
  );

  srx_accumulators u_mutant_accumulators (
    .clk_dsp         (mutant_clk_dsp),
    .clk_acc         (mutant_clk_acc),
    .dsp_reset       (mutant_dsp_reset),
    .e7_step         (e7_step),
    .adapt           (adapt),
    .freeze          (freeze),
    .preset_valid    (preset_valid),
    .preset_index    (preset_index),
    .preset_data     (preset_data),
    .snap_request    (snap_request),
    .snap_index      (snap_index),
    .snap_valid      (mutant_snap_valid),
    .snap_data_index (mutant_snap_data_index),
    .snap_data       (mutant_snap_data),
    .acc_on          (mutant_acc_on),
    .acc             (mutant_acc)
  );

  // OUTPUTS
  // The accumulator gate clock itself differs, and nothing but the accumulators reads it.
  always_comb begin
    assert (mutant_acc_on == design_acc_on);
    assert (mutant_snap_valid == design_snap_valid);
    assert (mutant_snap_data_index == design_snap_data_index);
    assert (mutant_snap_data == design_snap_data);
    assert (mutant_acc == design_acc);
  end

endmodule
