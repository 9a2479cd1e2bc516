// Tap accumulators with their update, preset and snapshot paths.
module srx_accumulators
  import srx_pkg::*;
(
  input  logic                               clk_dsp,          // ungated trunk
  input  logic                               clk_acc,          // accumulator gate
  input  logic                               dsp_reset,
  input  logic [TAP_COUNT-1:0][SUM_BITS+6:0] e7_step,      // gradient sums, already shifted
  input  logic                               adapt,
  input  logic                               freeze,
  input  logic                               preset_valid,
  input  logic [INDEX_BITS-1:0]              preset_index,
  input  logic [ACC_BITS-1:0]                preset_data,
  input  logic                               snap_request,
  input  logic [INDEX_BITS-1:0]              snap_index,
  output logic                               snap_valid,
  output logic [INDEX_BITS-1:0]              snap_data_index,
  output logic [ACC_BITS-1:0]                snap_data,
  output logic                               acc_on,           // accumulator gate enable
  output logic [TAP_COUNT-1:0][ACC_BITS-1:0] acc
);

  localparam int STEP_BITS = SUM_BITS + 7;
  localparam int DIFFERENCE_BITS = STEP_BITS + 1;

  logic adapt_spine;
  logic preset_spine_valid;
  logic [INDEX_BITS-1:0] preset_spine_index;
  logic [ACC_BITS-1:0] preset_spine_data;
  logic update;

  logic [TAP_COUNT-1:0][ACC_BITS-1:0] updated;

  logic snap_spine_request;
  logic [INDEX_BITS-1:0] snap_spine_index;
  logic [ACC_BITS-1:0] snap_selected;
  logic snap_centre_valid;
  logic [INDEX_BITS-1:0] snap_centre_index;
  logic [ACC_BITS-1:0] snap_centre_data;

  // SPINE REGISTERS
  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      adapt_spine <= 1'b0;
      preset_spine_valid <= 1'b0;
    end else begin
      adapt_spine <= adapt;
      preset_spine_valid <= preset_valid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    preset_spine_index <= preset_index;
    preset_spine_data <= preset_data;
  end

  // GATE ENABLE
  // A preset word already on the spine is written even under freeze, so no word is lost.
  assign update = adapt_spine & ~freeze;
  assign acc_on = update | preset_spine_valid;

  // UPDATE
  // The difference fits 18 bits, so it is in range exactly when its top three bits agree.
  for (genvar i = 0; i < TAP_COUNT; i++) begin : g_update
    logic signed [DIFFERENCE_BITS-1:0] difference;
    logic [2:0] top_bits;
    logic in_range;

    assign difference = DIFFERENCE_BITS'(signed'(acc[i])) - DIFFERENCE_BITS'(signed'(e7_step[i]));
    assign top_bits = difference[DIFFERENCE_BITS-1 -: 3];
    assign in_range = top_bits == 3'b000 || top_bits == 3'b111;
    assign updated[i] = in_range ? difference[ACC_BITS-1:0] : {top_bits[2], {(ACC_BITS-1){~top_bits[2]}}};
  end

  // ACCUMULATORS
  always_ff @(posedge clk_acc) begin
    for (int i = 0; i < TAP_COUNT; i++) begin
      if (dsp_reset) begin
        acc[i] <= '0;
      end else if (preset_spine_valid && preset_spine_index == INDEX_BITS'(i)) begin
        acc[i] <= preset_spine_data;
      end else if (update) begin
        acc[i] <= updated[i];
      end
    end
  end

  // SNAPSHOT READ
  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      snap_spine_request <= 1'b0;
      snap_centre_valid <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      snap_spine_request <= snap_request;
      snap_centre_valid <= snap_spine_request;
      snap_valid <= snap_centre_valid;
    end
  end

  // Compared in int: at TAPS 4 the count, 64, does not fit the index's six bits.
  always_comb begin
    if (int'(snap_spine_index) < TAP_COUNT) begin
      snap_selected = acc[snap_spine_index];
    end else begin
      snap_selected = '0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    snap_spine_index <= snap_index;
    snap_centre_index <= snap_spine_index;
    snap_centre_data <= snap_selected;
    snap_data_index <= snap_centre_index;
    snap_data <= snap_centre_data;
  end

endmodule
