// The snapshot writer against a mutant of it, with the SRAM's address and data compared only when written.
module snapshot_writer_miter
  import srx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  input  logic [2:0]            slot,
  input  logic                  snap_valid,
  input  logic [INDEX_BITS-1:0] snap_data_index,
  input  logic [15:0]           snap_data
);

  logic                  design_collected;
  logic                  design_finished;
  logic                  design_snap_request;
  logic [INDEX_BITS-1:0] design_snap_index;
  logic                  design_write;
  logic [6:0]            design_write_address;
  logic [63:0]           design_write_data;

  logic                  mutant_collected;
  logic                  mutant_finished;
  logic                  mutant_snap_request;
  logic [INDEX_BITS-1:0] mutant_snap_index;
  logic                  mutant_write;
  logic [6:0]            mutant_write_address;
  logic [63:0]           mutant_write_data;

  srx_snapshot_writer u_design (
    .clk             (clk),
    .reset           (reset),
    .start           (start),
    .slot            (slot),
    .collected       (design_collected),
    .finished        (design_finished),
    .snap_request    (design_snap_request),
    .snap_index      (design_snap_index),
    .snap_valid      (snap_valid),
    .snap_data_index (snap_data_index),
    .snap_data       (snap_data),
    .write           (design_write),
    .write_address   (design_write_address),
    .write_data      (design_write_data)
  );

  srx_snapshot_writer_mutant u_mutant (
    .clk             (clk),
    .reset           (reset),
    .start           (start),
    .slot            (slot),
    .collected       (mutant_collected),
    .finished        (mutant_finished),
    .snap_request    (mutant_snap_request),
    .snap_index      (mutant_snap_index),
    .snap_valid      (snap_valid),
    .snap_data_index (snap_data_index),
    .snap_data       (snap_data),
    .write           (mutant_write),
    .write_address   (mutant_write_address),
    .write_data      (mutant_write_data)
  );

  // OUTPUTS
  // The snapshot SRAM takes its address and data only with its write enable.
  always_comb begin
    assert (mutant_collected == design_collected);
    assert (mutant_finished == design_finished);
    assert (mutant_snap_request == design_snap_request);
    assert (mutant_snap_index == design_snap_index);
    assert (mutant_write == design_write);
    assert (!design_write || mutant_write_address == design_write_address);
    assert (!design_write || mutant_write_data == design_write_data);
  end

endmodule
