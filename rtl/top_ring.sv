// Register ring station. Every word passes an input and an output register, and a
// read or write request for this station is taken off the ring and handed to
// top_cdc while other packets go on unchanged. The response packet goes out once
// the output has been idle for three cycles, and foreign words that arrive in the
// meantime wait in a small FIFO, which also keeps three idle cycles between packets.
module top_ring #(
  parameter logic [4:0] STATION = 5'h05
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic        request_start,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [15:0] request_wdata,
  input  logic        request_idle,
  input  logic        request_done,
  input  logic        link_up,
  input  logic [15:0] response_rdata
);

  // A response holds the forwarded words back by at most six cycles, three words
  // and three idle, and the gap rule lets at most three words arrive in that time.
  localparam int FIFO_DEPTH = 3;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    HELD,
    ISSUED,
    REPLY
  } state_t;

  state_t                state;
  logic [15:0]           in_data;
  logic                  in_valid;
  logic [1:0]            in_index;
  logic                  in_header;
  logic                  in_taken;
  logic                  taking;
  logic                  accept;
  logic                  forward;
  logic [7:0]            request_tag;
  logic                  returned;
  logic [1:0]            reply_count;
  logic                  reply_go;
  logic [1:0]            reply_kind;
  logic [15:0]           reply_word;
  logic [16:0]           fifo_word [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]  fifo_read;
  logic [FIFO_BITS-1:0]  fifo_write;
  logic [COUNT_BITS-1:0] fifo_count;
  logic                  fifo_empty;
  logic [16:0]           fifo_head;
  logic                  head_valid;
  logic                  head_first;
  logic [15:0]           head_data;
  logic                  head_go;
  logic                  push;
  logic                  pop;
  logic [1:0]            idle_run;

  // Input register and word position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_index <= 2'd0;
      taking   <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      taking   <= in_taken;
      if (!in_valid) begin
        in_index <= 2'd0;
      end else if (in_index != 2'd3) begin
        in_index <= in_index + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Own request detection
  assign in_header = in_valid & (in_index == 2'd0);
  assign accept    = in_header & (in_data[15] ^ in_data[14]) & (in_data[13:8] == {1'b0, STATION}) & (state == IDLE);
  assign in_taken  = in_valid & (in_header ? accept : taking);
  assign forward   = in_valid & ~in_taken;

  // Request capture
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write <= in_data[15];
      request_tag   <= in_data[7:0];
    end
    if (in_taken && in_index == 2'd1) begin
      request_addr <= in_data;
    end
    if (in_taken && in_index == 2'd2) begin
      request_wdata <= in_data;
    end
  end

  // Request sequence
  assign request_start = (state == HELD) & link_up & request_idle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state       <= IDLE;
      returned    <= 1'b0;
      reply_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (in_taken && in_index == 2'd2) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (request_start) begin
            state <= ISSUED;
          end
        end
        ISSUED: begin
          if (request_done) begin
            state    <= REPLY;
            returned <= 1'b0;
          end else if (!link_up) begin
            state    <= REPLY;
            returned <= 1'b1;
          end
        end
        REPLY: begin
          if (reply_go && reply_count == 2'd2) begin
            state <= IDLE;
          end
        end
      endcase
      if (reply_go) begin
        reply_count <= (reply_count == 2'd2) ? 2'd0 : reply_count + 2'd1;
      end
    end
  end

  // Response packet
  // A request cut off by a core reset may or may not have been executed, so its
  // response carries the unknown-outcome flag and a read returns zero. The host
  // decides whether to repeat it, because a repeated write is not always harmless.
  assign reply_go   = (state == REPLY) & ((reply_count != 2'd0) | (fifo_empty & (idle_run == 2'd3)));
  assign reply_kind = {~request_write, ~request_write};

  always_comb begin
    case (reply_count)
      2'd0:    reply_word = {reply_kind, returned, STATION, request_tag};
      2'd1:    reply_word = request_addr;
      default: reply_word = request_write ? request_wdata : (returned ? 16'h0000 : response_rdata);
    endcase
  end

  // Forwarding FIFO with bypass
  assign fifo_empty = (fifo_count == '0);
  assign head_valid = ~fifo_empty | forward;
  // Read mux over the words that exist
  // Indexing the array by fifo_read left synthesis a fourth mux input with no word behind it.
  always_comb begin
    fifo_head = fifo_word[FIFO_DEPTH-1];
    for (int word = 0; word < FIFO_DEPTH - 1; word++) begin
      if (fifo_read == FIFO_BITS'(word)) begin
        fifo_head = fifo_word[word];
      end
    end
  end

  assign head_first = fifo_empty ? in_header : fifo_head[16];
  assign head_data  = fifo_empty ? in_data : fifo_head[15:0];
  assign head_go    = ~reply_go & head_valid & (~head_first | (idle_run == 2'd3));
  assign push       = forward & ~(fifo_empty & head_go);
  assign pop        = ~fifo_empty & head_go;

  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo_word[fifo_write] <= {in_header, in_data};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= (fifo_write == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (pop) begin
        fifo_read <= (fifo_read == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // Output register and idle count
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'h0000;
      idle_run       <= 2'd3;
    end else begin
      ring_out_valid <= reply_go | head_go;
      if (reply_go) begin
        ring_out_data <= reply_word;
      end else if (head_go) begin
        ring_out_data <= head_data;
      end
      if (reply_go || head_go) begin
        idle_run <= 2'd0;
      end else if (idle_run != 2'd3) begin
        idle_run <= idle_run + 2'd1;
      end
    end
  end

endmodule
