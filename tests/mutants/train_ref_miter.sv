// The training reference against a mutant of it, with the SRAMs' read address compared only when read.
module train_ref_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic        switch_offset,
  input  logic [11:0] offset,
  input  logic        step,
  input  logic [15:0] train_length,
  input  logic [63:0] read_data_x,
  input  logic [63:0] read_data_y
);

  logic        design_ready;
  logic        design_switched;
  logic [63:0] design_ref_in;
  logic        design_ref_train;
  logic        design_read;
  logic [6:0]  design_read_address;

  logic        mutant_ready;
  logic        mutant_switched;
  logic [63:0] mutant_ref_in;
  logic        mutant_ref_train;
  logic        mutant_read;
  logic [6:0]  mutant_read_address;

  srx_train_ref u_design (
    .clk           (clk),
    .reset         (reset),
    .load          (load),
    .switch_offset (switch_offset),
    .offset        (offset),
    .step          (step),
    .train_length  (train_length),
    .ready         (design_ready),
    .switched      (design_switched),
    .ref_in        (design_ref_in),
    .ref_train     (design_ref_train),
    .read          (design_read),
    .read_address  (design_read_address),
    .read_data_x   (read_data_x),
    .read_data_y   (read_data_y)
  );

  srx_train_ref_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .load          (load),
    .switch_offset (switch_offset),
    .offset        (offset),
    .step          (step),
    .train_length  (train_length),
    .ready         (mutant_ready),
    .switched      (mutant_switched),
    .ref_in        (mutant_ref_in),
    .ref_train     (mutant_ref_train),
    .read          (mutant_read),
    .read_address  (mutant_read_address),
    .read_data_x   (read_data_x),
    .read_data_y   (read_data_y)
  );

  // OUTPUTS
  // The training SRAMs take the read address only with their read enable.
  always_comb begin
    assert (mutant_ready == design_ready);
    assert (mutant_switched == design_switched);
    assert (mutant_ref_in == design_ref_in);
    assert (mutant_ref_train == design_ref_train);
    assert (mutant_read == design_read);
    assert (!design_read || mutant_read_address == design_read_address);
  end

  // STATE
  // Every register but the read address and the length in use is the same in both copies. Stating it
  // here spares the prover from finding these equalities itself.
  always_comb begin
    assert (u_mutant.chunk == u_design.chunk);
    assert (u_mutant.fine == u_design.fine);
    assert (u_mutant.live == u_design.live);
    assert (u_mutant.fetch_word == u_design.fetch_word);
    assert (u_mutant.restart_pending == u_design.restart_pending);
    assert (u_mutant.restart_offset == u_design.restart_offset);
    assert (u_mutant.restart_tag == u_design.restart_tag);
    assert (u_mutant.mark_pending == u_design.mark_pending);
    assert (u_mutant.credit == u_design.credit);
    assert (u_mutant.read_prime == u_design.read_prime);
    assert (u_mutant.read_lower == u_design.read_lower);
    assert (u_mutant.read_restart == u_design.read_restart);
    assert (u_mutant.read_fine == u_design.read_fine);
    assert (u_mutant.read_mark == u_design.read_mark);
    assert (u_mutant.phase1 == u_design.phase1);
    assert (u_mutant.phase1_prime == u_design.phase1_prime);
    assert (u_mutant.phase1_lower == u_design.phase1_lower);
    assert (u_mutant.phase1_restart == u_design.phase1_restart);
    assert (u_mutant.phase1_fine == u_design.phase1_fine);
    assert (u_mutant.phase1_mark == u_design.phase1_mark);
    assert (u_mutant.phase2 == u_design.phase2);
    assert (u_mutant.phase2_fine == u_design.phase2_fine);
    assert (u_mutant.upper_x == u_design.upper_x);
    assert (u_mutant.upper_y == u_design.upper_y);
    assert (u_mutant.prime_x == u_design.prime_x);
    assert (u_mutant.prime_y == u_design.prime_y);
    assert (u_mutant.previous_x == u_design.previous_x);
    assert (u_mutant.previous_y == u_design.previous_y);
    assert (u_mutant.fifo_mark[0] == u_design.fifo_mark[0]);
    assert (u_mutant.fifo_mark[1] == u_design.fifo_mark[1]);
    assert (u_mutant.fifo_mark[2] == u_design.fifo_mark[2]);
    assert (u_mutant.fifo_mark[3] == u_design.fifo_mark[3]);
    assert (u_mutant.fifo_mark[4] == u_design.fifo_mark[4]);
    assert (u_mutant.fifo_mark[5] == u_design.fifo_mark[5]);
    assert (u_mutant.fifo_x[0] == u_design.fifo_x[0]);
    assert (u_mutant.fifo_x[1] == u_design.fifo_x[1]);
    assert (u_mutant.fifo_x[2] == u_design.fifo_x[2]);
    assert (u_mutant.fifo_x[3] == u_design.fifo_x[3]);
    assert (u_mutant.fifo_x[4] == u_design.fifo_x[4]);
    assert (u_mutant.fifo_x[5] == u_design.fifo_x[5]);
    assert (u_mutant.fifo_y[0] == u_design.fifo_y[0]);
    assert (u_mutant.fifo_y[1] == u_design.fifo_y[1]);
    assert (u_mutant.fifo_y[2] == u_design.fifo_y[2]);
    assert (u_mutant.fifo_y[3] == u_design.fifo_y[3]);
    assert (u_mutant.fifo_y[4] == u_design.fifo_y[4]);
    assert (u_mutant.fifo_y[5] == u_design.fifo_y[5]);
    assert (u_mutant.write_pointer == u_design.write_pointer);
    assert (u_mutant.read_pointer == u_design.read_pointer);
    assert (u_mutant.count == u_design.count);
    assert (u_mutant.out_word == u_design.out_word);
    assert (u_mutant.length_pending == u_design.length_pending);
  end

endmodule
