// Snapshot: reads the accumulators one a cycle and writes them into one slot of the snapshot SRAM.
module srx_snapshot_writer
  import srx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  input  logic [2:0]            slot,
  output logic                  collected,       // one cycle, after the last accumulator arrived
  output logic                  finished,        // one cycle, after the last SRAM write

  // ACCUMULATORS
  output logic                  snap_request,
  output logic [INDEX_BITS-1:0] snap_index,
  input  logic                  snap_valid,
  input  logic [INDEX_BITS-1:0] snap_data_index,
  input  logic [15:0]           snap_data,

  // SNAPSHOT SRAM
  output logic                  write,
  output logic [6:0]            write_address,
  output logic [63:0]           write_data
);

  localparam int WORDS = TAP_COUNT / 4;

  logic                  busy;
  logic [2:0]            slot_hold;
  logic                  requesting;
  logic                  collecting;
  logic [INDEX_BITS-1:0] next_index;
  logic [47:0]           assembly;
  logic [3:0]            fill_word;
  logic                  filling;

  // The last gradient update lands one edge after adapt falls, so requests start one cycle after
  // start.
  always_ff @(posedge clk) begin
    collected <= 1'b0;
    finished <= 1'b0;
    snap_request <= 1'b0;
    write <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      requesting <= 1'b0;
      collecting <= 1'b0;
      filling <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      slot_hold <= slot;
      requesting <= 1'b1;
      collecting <= 1'b1;
      next_index <= '0;
      // The zero fill writes words WORDS to 15 and ends when fill_word wraps to 0. At TAPS 4 the
      // accumulators fill all 16 words, so it starts at 0 and writes none.
      fill_word <= 4'(WORDS % 16);
    end else if (busy) begin
      // REQUESTS
      if (requesting) begin
        snap_request <= 1'b1;
        snap_index <= next_index;
        next_index <= next_index + 1'b1;
        if (next_index == INDEX_BITS'(TAP_COUNT - 1)) begin
          requesting <= 1'b0;
        end
      end

      // ASSEMBLY AND DATA WRITES
      if (collecting && snap_valid) begin
        case (snap_data_index[1:0])
          2'd0: assembly[15:0] <= snap_data;
          2'd1: assembly[31:16] <= snap_data;
          2'd2: assembly[47:32] <= snap_data;
          default: ;
        endcase
        if (snap_data_index[1:0] == 2'd3) begin
          write <= 1'b1;
          write_address <= {slot_hold, snap_data_index[5:2]};
          write_data <= {snap_data, assembly};
        end
        if (snap_data_index == INDEX_BITS'(TAP_COUNT - 1)) begin
          collecting <= 1'b0;
          collected <= 1'b1;
          filling <= 1'b1;
        end
      end

      // ZERO FILL
      if (filling) begin
        if (fill_word == 4'd0) begin
          filling <= 1'b0;
          busy <= 1'b0;
          finished <= 1'b1;
        end else begin
          write <= 1'b1;
          write_address <= {slot_hold, fill_word};
          write_data <= '0;
          fill_word <= fill_word + 4'd1;
        end
      end
    end
  end

endmodule
