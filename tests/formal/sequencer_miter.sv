// The sequencer and its mutant side by side on the same inputs; every output must agree
module sequencer_miter #(
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  input_number,
  input  logic [15:0] lambda,
  input  logic [15:0] pivot_threshold,
  input  logic [7:0]  min_neutral,
  input  logic        request_ready,
  input  logic        response_valid,
  input  logic [15:0] response_rdata,
  input  logic        engine_busy,
  input  logic        engine_failed,
  input  logic [31:0] register_data
);

  typedef struct packed {
    logic        finish;
    logic [3:0]  failed;
    logic        request_valid;
    logic        request_write;
    logic [1:0]  request_partition;
    logic [11:0] request_addr;
    logic [15:0] request_wdata;
    logic        engine_start;
    logic [2:0]  engine_segment;
    logic [3:0]  engine_index;
    logic        engine_clear;
    logic [35:0] mean;
    logic [29:0] target;
    logic        accumulate;
    logic [31:0] read_word;
    logic [9:0]  knot_position;
    logic [5:0]  count;
    logic [16:0] mu;
    logic [15:0] threshold;
    logic [4:0]  register_address;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;
  logic [11:0] original_mean [3];
  logic [9:0]  original_target [3];
  logic [11:0] mutant_mean [3];
  logic [9:0]  mutant_target [3];

  solver_sequencer u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .input_number      (input_number),
    .finish            (original.finish),
    .lambda            (lambda),
    .pivot_threshold   (pivot_threshold),
    .min_neutral       (min_neutral),
    .failed            (original.failed),
    .request_valid     (original.request_valid),
    .request_ready     (request_ready),
    .request_write     (original.request_write),
    .request_partition (original.request_partition),
    .request_addr      (original.request_addr),
    .request_wdata     (original.request_wdata),
    .response_valid    (response_valid),
    .response_rdata    (response_rdata),
    .engine_start      (original.engine_start),
    .engine_segment    (original.engine_segment),
    .engine_index      (original.engine_index),
    .engine_clear      (original.engine_clear),
    .engine_busy       (engine_busy),
    .engine_failed     (engine_failed),
    .mean              (original_mean),
    .target            (original_target),
    .accumulate        (original.accumulate),
    .read_word         (original.read_word),
    .knot_position     (original.knot_position),
    .count             (original.count),
    .mu                (original.mu),
    .threshold         (original.threshold),
    .register_address  (original.register_address),
    .register_data     (register_data)
  );

  solver_sequencer_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .input_number      (input_number),
    .finish            (mutant.finish),
    .lambda            (lambda),
    .pivot_threshold   (pivot_threshold),
    .min_neutral       (min_neutral),
    .failed            (mutant.failed),
    .request_valid     (mutant.request_valid),
    .request_ready     (request_ready),
    .request_write     (mutant.request_write),
    .request_partition (mutant.request_partition),
    .request_addr      (mutant.request_addr),
    .request_wdata     (mutant.request_wdata),
    .response_valid    (response_valid),
    .response_rdata    (response_rdata),
    .engine_start      (mutant.engine_start),
    .engine_segment    (mutant.engine_segment),
    .engine_index      (mutant.engine_index),
    .engine_clear      (mutant.engine_clear),
    .engine_busy       (engine_busy),
    .engine_failed     (engine_failed),
    .mean              (mutant_mean),
    .target            (mutant_target),
    .accumulate        (mutant.accumulate),
    .read_word         (mutant.read_word),
    .knot_position     (mutant.knot_position),
    .count             (mutant.count),
    .mu                (mutant.mu),
    .threshold         (mutant.threshold),
    .register_address  (mutant.register_address),
    .register_data     (register_data)
  );

  assign original.mean = {original_mean[2], original_mean[1], original_mean[0]};
  assign original.target = {original_target[2], original_target[1], original_target[0]};
  assign mutant.mean = {mutant_mean[2], mutant_mean[1], mutant_mean[0]};
  assign mutant.target = {mutant_target[2], mutant_target[1], mutant_target[0]};

  always_comb begin
    assert (original == mutant);
  end

  // Induction needs every register of the two copies to agree, except that the mutant may
  // already hold valid for the current input while the last write of the running equations
  // waits for the port. The control run leaves these out, so that it fails on an output.
  localparam logic [4:0] UPDATE_WRITE = 5'd8;

  logic       window;
  logic [3:0] early;

  assign window = u_original.state == UPDATE_WRITE && u_original.step[0] && u_original.engine_index == 4'd14;
  assign early = window ? 4'b0001 << u_original.current : 4'b0000;

  always_comb if (INVARIANTS) begin
    assert ((u_original.valid & ~early) == (u_mutant.valid & ~early));
    assert ((u_original.valid & ~u_mutant.valid) == 4'b0000);
    assert (u_original.state == u_mutant.state);
    assert (u_original.current == u_mutant.current);
    assert (u_original.step == u_mutant.step);
    assert (u_original.row == u_mutant.row);
    assert (u_original.column == u_mutant.column);
    assert (u_original.channel == u_mutant.channel);
    assert (u_original.knot == u_mutant.knot);
    assert (u_original.first_patch == u_mutant.first_patch);
    assert (u_original.neutral == u_mutant.neutral);
    assert (u_original.neutral_minimum == u_mutant.neutral_minimum);
    assert (u_original.waiting == u_mutant.waiting);
    assert (u_original.low_half == u_mutant.low_half);
    assert (u_original.interlaced == u_mutant.interlaced);
    assert (u_original.width_log2 == u_mutant.width_log2);
    assert (u_original.height_log2 == u_mutant.height_log2);
    assert (u_original.columns == u_mutant.columns);
    assert (u_original.rows == u_mutant.rows);
    assert (u_original.knots == u_mutant.knots);
    assert (u_original.fetch_mean[0] == u_mutant.fetch_mean[0]);
    assert (u_original.fetch_mean[1] == u_mutant.fetch_mean[1]);
    assert (u_original.fetch_mean[2] == u_mutant.fetch_mean[2]);
    assert (u_original.fetch_target == u_mutant.fetch_target);
  end

endmodule
