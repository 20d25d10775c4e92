// Ring-to-core crossing for one register access at a time. A four-phase request and
// acknowledge pair runs through two-flop synchronisers, while each side holds the data
// that the other registers when it sees the handshake. The logic of each side sees the
// other side's reset only through a synchroniser, so what it reads from the crossing
// changes only at its own clock edges or with its own reset.
module top_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [15:0] ring_wdata,
  output logic        ring_idle,
  output logic        ring_done,
  output logic        ring_link,
  output logic [15:0] ring_rdata,

  output logic        core_valid,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [15:0] core_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [15:0] core_rdata
);

  logic        core_rst_ring_n;
  logic        request_rst_n;
  logic        request;
  logic        pending;
  logic        acknowledge_ring;
  logic        ring_rst_core_n;
  logic        request_core;
  logic        acknowledge;
  logic        capture;

  // Ring side
  // The core reset reaches the ring side through a reset synchroniser, which clears
  // the request toward the core at once, and through the link synchroniser, whose
  // output the station and the pending state read.
  cmc_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_ring_n)
  );

  assign request_rst_n = ring_rst_n & core_rst_ring_n;

  cmc_sync #(.WIDTH(1)) u_link_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request_rst_n),
    .q     (ring_link)
  );

  // Request toward the core, read only by the core's synchroniser
  always_ff @(posedge ring_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (ring_start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // The station's view of the request: it ends with the acknowledge, or when the
  // link synchroniser shows the core reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (ring_start) begin
      pending <= 1'b1;
    end else if (acknowledge_ring || !ring_link) begin
      pending <= 1'b0;
    end
  end

  cmc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  assign ring_done = pending & acknowledge_ring;
  assign ring_idle = ~pending & ~acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_done) begin
      ring_rdata <= core_rdata;
    end
  end

  // Core side
  // The ring reset reaches the core side through a two-flop synchroniser, and the
  // handshake flops clear on its output at a clk edge. A new request waits while
  // top_regs still finishes an access whose ring side was reset, so that access
  // and the next never overlap.
  cmc_sync #(.WIDTH(1)) u_ring_reset_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_rst_core_n)
  );

  cmc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign capture = ring_rst_core_n & request_core & ~acknowledge & ~core_valid & ~core_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_valid  <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!ring_rst_core_n) begin
      core_valid  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (capture) begin
        core_valid <= 1'b1;
      end else if (core_done) begin
        core_valid <= 1'b0;
      end
      if (core_valid && core_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      core_write <= ring_write;
      core_addr  <= ring_addr;
      core_wdata <= ring_wdata;
    end
  end

endmodule
