// Runs of cmc_top_tb: host programs from tests/cases/top and the reset, bus and ring runs
// Also listed as a bench file after its includer, so the guard leaves that read empty
`ifndef TOP_RUNS_SV
`define TOP_RUNS_SV

  localparam int PROGRAM_WORDS = 8192;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ32 = 8'h03;
  localparam logic [7:0] OP_FIELD = 8'h10;
  localparam logic [7:0] OP_WAIT_VIDEO = 8'h11;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h12;
  localparam logic [7:0] OP_WAIT_EOF = 8'h13;
  localparam logic [7:0] OP_SOLVE_WAIT = 8'h20;
  localparam logic [7:0] OP_LOCK_WAIT = 8'h21;
  localparam logic [7:0] OP_RESET_AFTER_EOF = 8'h30;
  localparam logic [7:0] OP_CORE_RESET = 8'h31;
  localparam logic [7:0] OP_END = 8'hFF;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] ID = 12'h003;
  localparam logic [11:0] STATS_X0 = 12'h008;
  localparam logic [11:0] STATS_Y0 = 12'h009;
  localparam logic [11:0] STATS_SIZE = 12'h00C;
  localparam logic [11:0] STATS_GRID = 12'h00D;
  localparam logic [11:0] LUT_INDEX = 12'h010;
  localparam logic [11:0] LUT_B = 12'h013;
  localparam logic [11:0] MATRIX = 12'h020;
  localparam logic [11:0] KNOT_X = 12'h100;
  localparam logic [11:0] KNOT_SLOPE = 12'h140;
  localparam logic [11:0] STATS_MEM = 12'h800;
  localparam logic [15:0] SOLVER_CTRL = 16'h4000;
  localparam logic [15:0] SOLVER_LAMBDA = 16'h4001;
  localparam logic [15:0] SOLVER_PIVOT = 16'h4002;
  localparam logic [15:0] SOLVER_MIN_NEUTRAL = 16'h4003;
  localparam logic [15:0] SOLVER_STATUS = 16'h4004;
  localparam logic [15:0] SOLVER_CYCLES_LOW = 16'h4005;
  localparam logic [15:0] SOLVER_CYCLES_HIGH = 16'h4006;
  localparam logic [15:0] HOST_LOCK = 16'h4007;

  // The solver's cycle count starts at stats_done, which leaves the partition 8 edges after
  // P0 takes the eof pixel, one edge after the top's input register samples it
  localparam int STATS_DONE_DELAY = 9;
  localparam int KNOTS = 9;
  localparam logic [15:0] ID_VALUE = 16'hC300 + 16'(KNOTS);

  // LUT indices above 728 are dropped, so LUT_B writes there only count
  localparam logic [15:0] SPARE_INDEX = 16'h0300;

  logic [95:0] program_mem [PROGRAM_WORDS];
  realtime ring_release_ns;
  int unsigned solve_figure;
  int solves_timed;

  function automatic int run_budget_us(input string name);
    case (name)
      "workload": return 4000;
      "guard", "lambda", "interlaced": return 3000;
      default: return 1500;
    endcase
  endfunction

  function automatic logic [15:0] lane_address(input int lane, input logic [11:0] register);
    return {2'b00, 2'(lane), register};
  endfunction

  // Resets

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_edge = clk_cycle;
    core_resets++;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_edge = clk_cycle;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_resets++;
  endtask

  // Rising ring_clk edges lie at ring_phase_ns + 20 ns + 40 ns * k, and ring_cycle counts them
  function automatic int unsigned ring_edge_after(input realtime time_ns);
    realtime first;
    first = ring_phase_ns + RING_PERIOD_NS / 2.0;
    if (time_ns < first)
      return 1;
    return int'($floor((time_ns - first) / RING_PERIOD_NS)) + 2;
  endfunction

  function automatic bit ring_edge_near(input realtime time_ns);
    realtime offset;
    offset = time_ns - ring_phase_ns - RING_PERIOD_NS / 2.0;
    offset = offset - RING_PERIOD_NS * $floor(offset / RING_PERIOD_NS);
    return offset < 0.5 || offset > RING_PERIOD_NS - 0.5;
  endfunction

  // A release on a ring_clk edge would race the station's synchroniser, and the edge from
  // which the station samples words again would be undefined, so it is moved off the edge.
  task automatic release_ring_reset();
    if (!ring_rst_n) begin
      while (ring_edge_near($realtime))
        #1;
      ring_release_ns = $realtime;
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    assert_core_reset();
    #(cycles * RING_PERIOD_NS);
    release_core_reset();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    assert_ring_reset();
    #(cycles * RING_PERIOD_NS);
    release_ring_reset();
  endtask

  // Both resets from the start, released apart at random. From the all-zero start of a
  // two-state simulation the reset synchronisers' outputs never fall, so flops behind closed
  // clock gates miss the first reset. Every run but the reset run pulses the resets once
  // before the real power-on reset to give those flops an asynchronous reset edge.
  task automatic power_on_reset(input bit settle = 1'b1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (settle) begin
      #(CORE_RESET_CYCLES * RING_PERIOD_NS);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #(8 * RING_PERIOD_NS);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    core_reset_edge = clk_cycle;
    #((CORE_RESET_CYCLES + (settle ? 1 : 0)) * RING_PERIOD_NS);
    if ($urandom % 2) begin
      release_core_reset();
      #(real'($urandom % 50));
      release_ring_reset();
    end else begin
      release_ring_reset();
      #(real'($urandom % 50));
      release_core_reset();
    end
    video_enable = 1'b1;
    if (settle)
      repeat (8) @(negedge ring_clk);
  endtask

  task automatic run_test();
    case (test_name)
      "workload", "guard", "lambda", "interlaced": run_program(test_name);
      "bus": run_bus();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "resets": run_resets();
      "busy": run_busy();
      "foreign": run_foreign();
      "reset_cross": run_reset_cross();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Host programs

  task automatic read32(input logic [15:0] address, input logic [31:0] first, input logic [31:0] second);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(address, low);
    reg_read(address + 16'd1, high);
    if ({high, low} != first && {high, low} != second)
      fail($sformatf("statistics word at %h reads %h, expected %h or %h", address, {high, low}, first, second));
  endtask

  // The busy period starts at the first frame's eof, or at period_start where it is given
  task automatic solve_wait(input logic [3:0] guard, input logic [3:0] enabled,
                            input int unsigned period_start = 0);
    logic [15:0] status;
    int unsigned eof_first;
    int unsigned busy_edge;
    int unsigned request_edge;
    bit busy_seen;
    int unsigned upper;
    int unsigned lower;
    int unsigned counted;
    logic [15:0] low;
    logic [15:0] high;

    if (!frame_eof_seen) begin
      fail("solver wait with no frame ended");
      return;
    end
    eof_first = '1;
    for (int lane = 0; lane < LANES; lane++)
      if (enabled[lane] && frame_eof_lane[lane] < eof_first)
        eof_first = frame_eof_lane[lane];
    if (period_start != 0)
      eof_first = period_start;
    while (clk_cycle < frame_eof_last + 64)
      @(negedge clk);

    busy_seen = 1'b0;
    busy_edge = 0;
    forever begin
      request_edge = clk_cycle;
      reg_read(SOLVER_STATUS, status);
      if (status[7:4] == 4'b0000)
        break;
      busy_seen = 1'b1;
      busy_edge = request_edge;
      if (clk_cycle - eof_first > 400000) begin
        fail($sformatf("solver still busy (status %h) %0d cycles after the frame", status, clk_cycle - eof_first));
        return;
      end
    end
    upper = clk_cycle - eof_first;

    if (enabled != 4'b0000 && !busy_seen)
      fail("solver never seen busy after a frame with solves enabled");
    if (status[3:0] != guard)
      fail($sformatf("SOLVER_STATUS guard bits %b, expected %b", status[3:0], guard));

    // The count must fall between the last busy poll and the first idle one
    reg_read(SOLVER_CYCLES_LOW, low);
    reg_read(SOLVER_CYCLES_HIGH, high);
    counted = {high, low} + STATS_DONE_DELAY;
    lower = busy_seen ? busy_edge - eof_first : 0;
    if (counted < lower || counted > upper)
      fail($sformatf("SOLVER_CYCLES gives %0d cycles from the first eof, the ring polls %0d to %0d",
                     counted, lower, upper));
    solves_timed++;
    if (counted > solve_figure)
      solve_figure = counted;
    $display("solve %0d: %0d cycles from the first eof by SOLVER_CYCLES, %0d to %0d by polling, guard bits %b",
             solves_timed, counted, lower, upper, status[3:0]);
  endtask

  // The host lock of an enabled input is granted at the frame start that applies the
  // solver's last commit, and not before. A read sent a few cycles after that frame
  // start must see the grant.
  task automatic lock_wait(input logic [3:0] lanes);
    int unsigned starts [LANES];
    int unsigned request_edge;
    logic [15:0] value;
    for (int lane = 0; lane < LANES; lane++)
      starts[lane] = frame_starts[lane];
    for (int poll = 0; poll < 400; poll++) begin
      request_edge = clk_cycle;
      reg_read(HOST_LOCK, value);
      if ((value[7:4] & lanes) != lanes)
        fail($sformatf("HOST_LOCK reads %h, the lock of lanes %b is not shown as requested", value, lanes));
      if ((value[3:0] & lanes) == lanes) begin
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && frame_starts[lane] == starts[lane])
            fail($sformatf("lock of lane %0d granted before the frame start that applies the solver's commit", lane));
        $display("lock of lanes %b granted after %0d polls", lanes, poll + 1);
        return;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && frame_starts[lane] != starts[lane] && request_edge > frame_start_edge[lane] + 4) begin
          fail($sformatf("lock of lane %0d not granted %0d cycles after the frame start", lane,
                         request_edge - frame_start_edge[lane]));
          return;
        end
    end
    fail($sformatf("lock of lanes %b never granted", lanes));
  endtask

  task automatic reset_after_eof(input int unsigned delay);
    wait_video_idle(40000);
    if (!frame_eof_seen)
      fail("reset after an eof with no frame ended");
    while (clk_cycle < frame_eof_first + delay)
      @(negedge clk);
    #(real'($urandom % 7));
    core_reset_pulse(CORE_RESET_CYCLES);
    $display("core reset %0d cycles after the first eof", clk_cycle - frame_eof_first);
  endtask

  task automatic run_program(input string name);
    string path;
    int handle;
    logic [95:0] word;
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] a;
    logic [31:0] b;
    logic [7:0] c;

    solve_figure = 0;
    solves_timed = 0;
    path = {"tests/cases/top/", name, ".cmd"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < PROGRAM_WORDS; i++)
      program_mem[i] = {OP_END, 88'h0};
    $readmemh(path, program_mem);
    load_video({"tests/cases/top/", name, ".vid"});
    video_synthetic = 1'b0;
    power_on_reset();

    for (int pc = 0; pc < PROGRAM_WORDS; pc++) begin
      word = program_mem[pc];
      op = word[95:88];
      address = word[87:72];
      a = word[71:40];
      b = word[39:8];
      c = word[7:0];
      case (op)
        OP_WRITE: reg_write(address, a[15:0]);
        OP_READ: reg_expect(address, a[15:0], b[15:0]);
        OP_READ32: read32(address, a, b);
        OP_FIELD: start_fields(c[3:0], c[4], int'(a));
        OP_WAIT_VIDEO: wait_video_idle(40000);
        OP_WAIT_CYCLES: repeat (a) @(negedge clk);
        OP_WAIT_EOF: wait_fields_ended(c[3:0], a);
        OP_SOLVE_WAIT: solve_wait(a[3:0], b[3:0]);
        OP_LOCK_WAIT: lock_wait(c[3:0]);
        OP_RESET_AFTER_EOF: reset_after_eof(a);
        OP_CORE_RESET: core_reset_pulse(CORE_RESET_CYCLES);
        OP_END: break;
        default: begin
          fail($sformatf("program word %0d has unknown operation %h", pc, op));
          break;
        end
      endcase
    end

    wait_video_idle(40000);
    if (solves_timed != 0)
      $display("FIGURE solve_cycles %0d", solve_figure);
  endtask

  // One busy period over 2^16 cycles, so that SOLVER_CYCLES carries into bit 16. All four
  // inputs are enabled and every lane ends a frame while the others are solved, so the queue
  // never runs empty. With one patch a frame has at most one neutral patch, fewer than
  // SOLVER_MIN_NEUTRAL (3), so every solve fails its guard and the period is made of short
  // solves.
  localparam int BUSY_CYCLES = 66000;

  task automatic run_busy();
    int unsigned period_start;
    int frames;

    solve_figure = 0;
    solves_timed = 0;
    video_synthetic = 1'b1;
    power_on_reset();
    video_enable = 1'b0;
    wait_video_idle(4000);
    video_flat = 1'b1;
    video_flat_data = {10'd600, 10'd400, 10'd200};
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, STATS_X0), 16'h0000);
      reg_write(lane_address(lane, STATS_Y0), 16'h0000);
      reg_write(lane_address(lane, STATS_SIZE), 16'h0003);
      reg_write(lane_address(lane, STATS_GRID), 16'h0011);
      reg_write(lane_address(lane, CTRL), 16'h0004);
    end
    reg_write(SOLVER_CTRL, 16'h000F);

    start_fields(4'b1111, 1'b1);
    wait_fields_ended(4'b1111, 0);
    period_start = frame_eof_first;
    frames = 1;
    while (clk_cycle < period_start + BUSY_CYCLES) begin
      start_fields(4'b1111, 1'b1);
      wait_fields_ended(4'b1111, 0);
      frames++;
    end
    solve_wait(4'b1111, 4'b1111, period_start);
    $display("busy period: %0d frames on each lane", frames);
    if (solve_figure <= 32'h10000)
      fail($sformatf("busy period of %0d cycles does not reach bit 16 of SOLVER_CYCLES", solve_figure));
  endtask

  // Bus with core resets in mid-traffic

  task automatic run_bus();
    int length;
    video_synthetic = 1'b1;
    power_on_reset();
    for (int i = 0; i < 24; i++) begin
      repeat (50 + $urandom % 400) @(negedge clk);
      #(real'($urandom % 7));
      length = CORE_RESET_CYCLES + (i % 3 == 0 ? $urandom % 4 : 0);
      if (i % 4 == 3) begin
        // In test mode the reset synchronisers pass rst_n straight through, so the pixels
        // sampled on the first clk edge after the release must come out. test_mode falls
        // again only once every synchroniser has let go, so that it cuts no reset short.
        test_mode = 1'b1;
        assert_core_reset();
        #(length * RING_PERIOD_NS);
        @(posedge clk);
        #1;
        release_core_reset();
        repeat (4) @(negedge ring_clk);
        test_mode = 1'b0;
      end else
        core_reset_pulse(length);
      if (i % 4 == 1) begin
        ring_reset_pulse(RING_RESET_CYCLES);
        repeat (4) @(negedge ring_clk);
      end
      repeat (2 + $urandom % 30) @(negedge clk);
      reg_expect(lane_address(i % LANES, CTRL), 16'h0004);
      reg_write(lane_address(i % LANES, STATS_X0), 16'(i + 1));
      reg_expect(lane_address(i % LANES, STATS_X0), 16'(i + 1));
    end
    repeat (200) @(negedge clk);
    $display("test mode: %0d pixels sampled on the first clk edge after a release", test_release_pixels);
    if (test_release_pixels == 0)
      fail("no pixel met the first clk edge after a release in test mode");
  endtask

  // An undisturbed LUT_B write, in ring cycles from its header to its acknowledge
  task automatic measure_access(input int lane, output int unsigned ring_cycles);
    int unsigned start;
    reg_write(lane_address(lane, LUT_INDEX), SPARE_INDEX);
    start = ring_cycle;
    reg_write(lane_address(lane, LUT_B), 16'h1234);
    ring_cycles = ring_cycle - start;
    reg_expect(lane_address(lane, LUT_INDEX), SPARE_INDEX + 16'd1);
  endtask

  task automatic send_and_wait_header(input logic [47:0] request);
    ring_tx_q.push_back(request);
    while (ring_tx_q.size() != 0)
      @(negedge ring_clk);
    while (ring_cycle < ring_header_edge)
      @(posedge ring_clk);
  endtask

  // Ring reset alone in each ring_clk cycle of a transfer

  task automatic run_ring_reset();
    int unsigned span;
    logic [47:0] request;
    logic [47:0] packet;
    logic [15:0] index;
    bit acknowledged;
    int lane;

    video_synthetic = 1'b1;
    power_on_reset();
    measure_access(0, span);
    $display("a LUT_B write takes %0d ring cycles from request to acknowledge", span);

    for (int offset = 0; offset <= int'(span) + 3; offset++) begin
      lane = offset % LANES;
      reg_write(lane_address(lane, LUT_INDEX), SPARE_INDEX);
      request = host_request(1'b1, lane_address(lane, LUT_B), 16'($urandom));
      send_and_wait_header(request);
      while (ring_cycle < ring_header_edge + offset)
        @(posedge ring_clk);
      #(2.0 + real'($urandom % 35));
      acknowledged = 1'b0;
      if (host_rx_q.size() != 0) begin
        packet = host_rx_q.pop_front();
        void'(host_rx_edge_q.pop_front());
        acknowledged = response_matches(request, packet);
      end
      ring_reset_pulse(RING_RESET_CYCLES);

      // Next access once the station's reset synchroniser has let go; the access in the
      // first cycle after a reset belongs to the reset run. LUT_INDEX shows how often the
      // cut write ran.
      repeat (4) @(negedge ring_clk);
      reg_read(lane_address(lane, LUT_INDEX), index);
      if (acknowledged ? index != SPARE_INDEX + 16'd1
                       : index != SPARE_INDEX && index != SPARE_INDEX + 16'd1)
        fail($sformatf("ring reset %0d cycles into a write: LUT_INDEX %h after it (acknowledged %0d)",
                       offset, index, acknowledged));
      reg_write(lane_address(lane, LUT_B), 16'($urandom));
      reg_expect(lane_address(lane, LUT_INDEX), index + 16'd1);
      repeat (20) @(negedge ring_clk);
      reg_expect(lane_address(lane, LUT_INDEX), index + 16'd1);
    end

    cut_waiting_write(0);
    cut_waiting_write(3);
  endtask

  // A line with a pixel in every clk cycle, which holds a LUT_B write until its end. It is
  // driven just after the synthetic driver's noise on a lane that has no field, and the
  // checker expects it unchanged, because the lane keeps its reset settings.
  localparam int DENSE_WIDTH = 400;

  realtime dense_end_ns;

  task automatic dense_line(input int lane);
    pixel_t entry;
    for (int x = 0; x < DENSE_WIDTH; x++) begin
      @(negedge clk);
      #1;
      entry.sample_edge = clk_cycle + 1;
      entry.data = 30'($urandom);
      entry.known = 1'b1;
      entry.sof = x == 0;
      entry.eol = x == DENSE_WIDTH - 1;
      entry.eof = entry.eol;
      entry.field = 1'b0;
      entry.optional = 1'b0;
      vin_valid[lane] = 1'b1;
      vin_data[lane] = entry.data;
      vin_sof[lane] = entry.sof;
      vin_eol[lane] = entry.eol;
      vin_eof[lane] = entry.eof;
      vin_field[lane] = entry.field;
      expect_q[lane].push_back(entry);
      if (entry.sof) begin
        sof_in_q[lane].push_back(entry.sample_edge);
        frame_starts[lane]++;
        frame_start_edge[lane] = entry.sample_edge;
      end
    end
    dense_end_ns = $realtime;
  endtask

  // A LUT_B write held by a dense line makes a second one to that lane wait at the port,
  // where ring_rst_n cuts it. The first request after the reset writes STATS_X0 of the next
  // lane. It must wait until the cut write has run once at its own lane, and only that
  // register may change.
  task automatic cut_waiting_write(input int lane);
    logic [15:0] origin [LANES];
    logic [15:0] value;
    logic [47:0] request;
    logic [47:0] packet;
    int unsigned header_edge;
    int unsigned first_edge;
    int other;
    realtime cut;
    bit got;

    other = (lane + 1) % LANES;
    video_enable = 1'b0;
    wait_video_idle(4000);
    for (int l = 0; l < LANES; l++) begin
      origin[l] = 16'($urandom % 2048);
      reg_write(lane_address(l, STATS_X0), origin[l]);
    end
    reg_write(lane_address(lane, LUT_INDEX), SPARE_INDEX);

    // First write held, second one waiting behind it
    dense_end_ns = 0.0;
    fork
      dense_line(lane);
    join_none
    repeat (12) @(negedge clk);
    reg_write(lane_address(lane, LUT_B), 16'($urandom));
    header_edge = ring_cycle + 3;
    request = host_request(1'b1, lane_address(lane, LUT_B), 16'($urandom));
    send_at_edge(request, header_edge);

    // Cut a cycle after the hand-over, then the first request that the interface allows
    cut = off_clk_edge(ring_edge_time(header_edge + 5) + RING_PERIOD_NS / 2.0);
    #(cut - $realtime);
    if (host_rx_q.size() != 0)
      fail($sformatf("LUT_B write behind a held one on lane %0d answered before the line ended", lane));
    ring_reset_pulse(RING_RESET_CYCLES);
    first_edge = ring_edge_after(ring_release_ns) + 2;
    if (first_edge < ring_header_edge + 6)
      first_edge = ring_header_edge + 6;
    value = ~origin[other] & 16'h07FF;
    request = host_request(1'b1, lane_address(other, STATS_X0), value);
    timed_access(request, first_edge, "write behind a cut LUT_B write", packet, got);

    if (got && (dense_end_ns == 0.0 || ring_edge_time(host_packet_edge) < dense_end_ns))
      fail($sformatf("write behind a cut LUT_B write on lane %0d answered before the line that holds it ended", lane));
    else if (dense_end_ns < ring_edge_time(first_edge + 3))
      fail($sformatf("dense line on lane %0d ended before the write behind the cut one came in", lane));

    // Read back once the held writes have had their slot
    while (dense_end_ns == 0.0)
      @(negedge clk);
    repeat (20) @(negedge clk);
    reg_expect(lane_address(lane, LUT_INDEX), SPARE_INDEX + 16'd2);
    for (int l = 0; l < LANES; l++)
      reg_expect(lane_address(l, STATS_X0), l == other ? value : origin[l]);
    wait_video_idle(4000);
  endtask

  // Core reset alone in each clk cycle of a transfer (R2, S5)

  // Rising edge n of ring_clk, the one after which ring_cycle reads n
  function automatic realtime ring_edge_time(input int unsigned edge_number);
    return ring_phase_ns + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * (edge_number - 1);
  endfunction

  // How a cut request ended
  localparam int CUT_HELD = 0;
  localparam int CUT_UNKNOWN = 1;
  localparam int CUT_AFTER = 2;
  localparam int CUT_EITHER = 3;

  int cut_outcomes [2][4];

  // Word 0x95 of the statistics macro, low half, which no run's statistics reach
  localparam logic [11:0] CUT_STATS_WORD = STATS_MEM + 12'h12A;

  // The station completes a request two ring_clk edges after the first stage of its acknowledge
  // synchroniser takes the acknowledge, and the response header goes onto ring_out at that edge
  // or at the next one. The interface does not say which, so the first stage took the
  // acknowledge two or three edges before the edge that drives the header (host_packet_edge).
  localparam int ACK_STAGE_LEAD_MIN = 2;
  localparam int ACK_STAGE_LEAD_MAX = 3;

  // Sends a request, pulses rst_n at the given clk offset after its header and returns its one
  // response. A reset before the edge that samples the data word (header + 2) finds the request
  // still held, and the station runs it after the release. One after the station has handed it
  // on (header + 4) and before the first stage of the acknowledge synchroniser takes the
  // acknowledge must give the outcome-unknown flag. A response without the flag puts that stage
  // no earlier than ACK_STAGE_LEAD_MAX edges before its header, so such a response after an
  // earlier fall is an error. A flag after a late fall needs the undisturbed timing, which the
  // reset_cross run measures. Half a nanosecond round each edge is left open.
  task automatic cut_request(input logic [47:0] request, input int offset, input bit write,
                             output logic [47:0] packet, output int outcome);
    int unsigned header_edge;
    realtime cut;
    bit got;
    bit unknown;
    send_and_wait_header(request);
    header_edge = ring_header_edge;
    repeat (offset) @(posedge clk);
    #(0.5 + real'($urandom % 6));
    cut = $realtime;
    core_reset_pulse(CORE_RESET_CYCLES);

    outcome = CUT_EITHER;
    wait_host_packet(ring_timeout, got, packet);
    if (!got) begin
      fail($sformatf("core reset %0d cycles into request %h: no response", offset, request));
      return;
    end
    if (packet == request) begin
      fail($sformatf("core reset %0d cycles into request %h: sent back unchanged", offset, request));
      return;
    end
    if (!response_matches(request, packet))
      return;
    unknown = packet[45];
    if (cut < ring_edge_time(header_edge + 2) - 0.5) begin
      if (unknown)
        fail($sformatf("core reset %0d cycles into request %h, before its hand-off: outcome unknown", offset, request));
      outcome = CUT_HELD;
    end else if (unknown)
      outcome = cut > ring_edge_time(header_edge + 2) + 0.5 ? CUT_UNKNOWN : CUT_EITHER;
    else if (cut > ring_edge_time(host_packet_edge - ACK_STAGE_LEAD_MAX) + 0.5)
      outcome = CUT_AFTER;
    else if (cut > ring_edge_time(header_edge + 4) + 0.5
             && cut < ring_edge_time(host_packet_edge - ACK_STAGE_LEAD_MAX) - 0.5)
      fail($sformatf("core reset %0d cycles into request %h, before the station took its acknowledge: response %h without the outcome-unknown flag",
                     offset, request, packet));
    if (outcome != CUT_EITHER)
      cut_outcomes[write][outcome]++;
  endtask

  // Writes alternate between LUT_B and the high half of a STATS_MEM word, whose repetition
  // after the reset would show: the reset clears LUT_INDEX and the held low half. Reads of ID
  // follow. Every cut is followed by an access that must work normally. A sweep ends once
  // eight offsets in a row fall after the acknowledge, past the end of the transfer.
  task automatic run_core_reset();
    int unsigned write_span;
    int unsigned read_span;
    int unsigned start;
    logic [47:0] request;
    logic [47:0] packet;
    logic [15:0] index;
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] stats_word [LANES];
    logic [31:0] value;
    int outcome;
    int lane;
    int after_run;
    string kind;

    for (int write = 0; write < 2; write++)
      for (int i = 0; i < 4; i++)
        cut_outcomes[write][i] = 0;
    video_synthetic = 1'b1;
    power_on_reset();
    measure_access(1, write_span);
    start = ring_cycle;
    reg_expect(lane_address(0, ID), ID_VALUE);
    read_span = ring_cycle - start;
    $display("core reset offsets cover up to %0d clk cycles of a write and %0d of a read", write_span * 6, read_span * 6);
    for (int i = 0; i < LANES; i++) begin
      stats_word[i] = $urandom;
      reg_write(lane_address(i, CUT_STATS_WORD), stats_word[i][15:0]);
      reg_write(lane_address(i, CUT_STATS_WORD + 12'd1), stats_word[i][31:16]);
    end

    after_run = 0;
    for (int offset = 0; offset <= int'(write_span) * 6 && after_run < 8; offset++) begin
      lane = offset % LANES;
      if (offset % 2 == 0) begin
        request = host_request(1'b1, lane_address(lane, LUT_B), 16'($urandom));
        cut_request(request, offset, 1'b1, packet, outcome);
        reg_read(lane_address(lane, LUT_INDEX), index);
        if (outcome == CUT_HELD ? index != 16'd1 : outcome == CUT_EITHER ? index > 16'd1 : index != 16'd0)
          fail($sformatf("core reset %0d cycles into a LUT_B write: LUT_INDEX %h after it (outcome %0d)",
                         offset, index, outcome));
      end else begin
        low = 16'($urandom);
        reg_write(lane_address(lane, CUT_STATS_WORD), low);
        request = host_request(1'b1, lane_address(lane, CUT_STATS_WORD + 12'd1), 16'($urandom));
        cut_request(request, offset, 1'b1, packet, outcome);
        reg_read(lane_address(lane, CUT_STATS_WORD), value[15:0]);
        reg_read(lane_address(lane, CUT_STATS_WORD + 12'd1), value[31:16]);
        high = request[15:0];
        case (outcome)
          CUT_HELD: if (value != {high, 16'h0000})
            fail($sformatf("core reset %0d cycles into a held STATS_MEM high half: word %h, expected %h",
                           offset, value, {high, 16'h0000}));
          CUT_AFTER: if (value != {high, low})
            fail($sformatf("core reset %0d cycles after a STATS_MEM high half: word %h, expected %h",
                           offset, value, {high, low}));
          CUT_UNKNOWN: if (value != stats_word[lane] && value != {high, low})
            fail($sformatf("core reset %0d cycles into a STATS_MEM high half: word %h, expected %h or %h",
                           offset, value, stats_word[lane], {high, low}));
          default: if (value != stats_word[lane] && value != {high, low} && value != {high, 16'h0000})
            fail($sformatf("core reset %0d cycles into a STATS_MEM high half: word %h", offset, value));
        endcase
        stats_word[lane] = value;
      end
      after_run = outcome == CUT_AFTER ? after_run + 1 : 0;
    end

    after_run = 0;
    for (int offset = 0; offset <= int'(read_span) * 6 && after_run < 8; offset++) begin
      lane = offset % LANES;
      request = host_request(1'b0, lane_address(lane, ID), 16'($urandom));
      cut_request(request, offset, 1'b0, packet, outcome);
      if (!packet[45] && packet[15:0] != ID_VALUE)
        fail($sformatf("ID reads %h across a core reset", packet[15:0]));
      reg_expect(SOLVER_PIVOT, 16'h0100);
      after_run = outcome == CUT_AFTER ? after_run + 1 : 0;
    end

    for (int write = 0; write < 2; write++) begin
      kind = write ? "writes" : "reads";
      $display("core resets into %s: %0d held, %0d outcome unknown, %0d after the acknowledge", kind,
               cut_outcomes[write][CUT_HELD], cut_outcomes[write][CUT_UNKNOWN], cut_outcomes[write][CUT_AFTER]);
      if (cut_outcomes[write][CUT_HELD] == 0 || cut_outcomes[write][CUT_UNKNOWN] == 0
          || cut_outcomes[write][CUT_AFTER] == 0)
        fail($sformatf("the core reset offsets of the %s miss a part of the transfer", kind));
    end

    // A late second response to any cut request would arrive by now
    repeat (40) @(negedge ring_clk);
    if (host_rx_q.size() != 0)
      fail($sformatf("stray response %h after the last cut request", host_rx_q[0]));

    release_sweep();
  endtask

  // Requests around the release of a core reset

  function automatic realtime clk_edge_time(input int unsigned edge_number);
    return (real'(edge_number) - 0.5) * clk_period_ns;
  endfunction

  function automatic realtime clk_edge_distance(input realtime time_ns);
    realtime offset;
    offset = time_ns + clk_period_ns / 2.0;
    offset = offset - clk_period_ns * $floor(offset / clk_period_ns);
    return offset < clk_period_ns - offset ? offset : clk_period_ns - offset;
  endfunction

  // The station hands a request on at the fifth ring_clk edge after the top's clk logic
  // leaves reset (its second clk edge after rst_n rises) at the earliest, and otherwise
  // two edges after the request's data word. The time from the hand-over to the response
  // depends only on the phase of the hand-over edge to clk, which repeats every second
  // ring_clk edge, so an undisturbed read handed over on an edge of the same parity gives
  // the exact response edge. Ring edges drift against clk by 4 ps a cycle. A trial with an
  // edge within a quarter nanosecond of a clk edge is not judged, because the drift between
  // the trial and its reference could move that edge across.
  localparam int RELEASE_OFFSETS = 8;
  localparam int RELEASE_PASSES = 2;
  localparam realtime RELEASE_MARGIN_NS = 0.25;

  task automatic release_trial(input int offset, output bit judged);
    int unsigned release_ring;
    int unsigned core_edge;
    int unsigned first_ring;
    int unsigned data_edge;
    int unsigned handover;
    int unsigned answer;
    int unsigned base;
    int unsigned latency;
    realtime release_ns;
    realtime closest;
    logic [47:0] request;
    logic [47:0] reference;
    logic [47:0] packet;
    bit got;

    judged = 1'b0;
    if (ring_tx_q.size() != 0 || host_rx_q.size() != 0)
      fail("ring traffic still pending before a release trial");

    // The release falls at a random point of the ring_clk cycle before release_ring, away
    // from clk edges. The reset starts six cycles earlier, so a request held over it was
    // never seen by a live link.
    release_ring = ring_cycle + 10;
    release_ns = ring_edge_time(release_ring) - 1.0 - real'($urandom % 3700) / 100.0;
    while (clk_edge_distance(release_ns) < 0.5)
      release_ns = release_ns + 0.6;
    core_edge = clk_edge_after(release_ns) + 1;
    first_ring = ring_edge_after(clk_edge_time(core_edge));

    // The data word is sampled from two edges before the release edge to five after it
    data_edge = release_ring - 2 + offset;
    handover = data_edge + 2 > first_ring + 4 ? data_edge + 2 : first_ring + 4;

    while ($realtime < ring_edge_time(release_ring - 6) + 5.0)
      @(negedge clk);
    assert_core_reset();
    request = host_request(1'b0, SOLVER_PIVOT, 16'($urandom));
    send_at_edge(request, data_edge - 2);
    #(release_ns - $realtime);
    release_core_reset();
    wait_host_packet(ring_timeout, got, packet);
    if (ring_header_edge != data_edge - 2)
      fail($sformatf("release trial request sampled at ring edge %0d, not at %0d", ring_header_edge, data_edge - 2));
    if (!got || packet == request) begin
      fail($sformatf("read sent %0d edges after a core release was %s", offset, got ? "sent back" : "lost"));
      return;
    end
    if (response_matches(request, packet) && packet[15:0] != 16'h0100)
      fail($sformatf("SOLVER_PIVOT reads %h after a core reset", packet[15:0]));
    if (packet[45])
      fail($sformatf("read sent %0d edges after a core release answered with the outcome unknown", offset));
    answer = host_packet_edge + 1;

    // Reference read, handed over on an edge of the same parity
    repeat (4) @(negedge ring_clk);
    base = ring_cycle + 3;
    if ((base + 4 - handover) % 2 != 0)
      base++;
    reference = host_request(1'b0, SOLVER_PIVOT, 16'($urandom));
    send_at_edge(reference, base);
    wait_host_packet(ring_timeout, got, packet);
    if (!got || packet == reference || ring_header_edge != base) begin
      fail($sformatf("reference read after a release trial was %s", got ? "sent back or late" : "lost"));
      return;
    end
    void'(response_matches(reference, packet));
    latency = host_packet_edge + 1 - (base + 4);

    closest = clk_period_ns;
    for (int unsigned edge_number = first_ring - 1; edge_number <= base + 12; edge_number++)
      if (clk_edge_distance(ring_edge_time(edge_number)) < closest)
        closest = clk_edge_distance(ring_edge_time(edge_number));
    if (closest < RELEASE_MARGIN_NS)
      return;
    judged = 1'b1;
    if (answer != handover + latency)
      fail($sformatf("read with its data word %0d edges after the release edge answered at ring edge %0d, expected %0d (handed over at edge %0d, first ring edge after the clk logic's release %0d, %0d edges to the answer)",
                     int'(data_edge) - int'(release_ring), answer, handover + latency, handover, first_ring,
                     latency));
  endtask

  // Every offset of the data word from two edges before the release edge to five after it
  task automatic release_sweep();
    int judged_count;
    bit judged;
    judged_count = 0;
    for (int pass = 0; pass < RELEASE_PASSES; pass++)
      for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
        release_trial(offset, judged);
        if (judged)
          judged_count++;
        repeat (2 + $urandom % 8) @(negedge ring_clk);
      end
    $display("core release: %0d of %0d trials judged, requests held to the fifth ring edge after the clk logic's release",
             judged_count, RELEASE_PASSES * RELEASE_OFFSETS);
    if (judged_count < RELEASE_PASSES * RELEASE_OFFSETS / 2)
      fail($sformatf("only %0d release trials judged, too many ring edges close to clk edges", judged_count));
  endtask

  // Resets at their minimum length, alone and together

  // The access right after a reset is timed so that its header is sampled at the first edge
  // that the interface allows. It must be taken and answered once, with the expected data.
  task automatic send_at_edge(input logic [47:0] request, input int unsigned first_edge);
    if (ring_tx_q.size() != 0 || host_rx_q.size() != 0)
      fail("ring traffic still pending at the access after a reset");
    ring_tx_at_edge = first_edge;
    ring_tx_q.push_back(request);
  endtask

  task automatic expect_first_reply(input logic [47:0] request, input logic [15:0] expected,
                                    input int unsigned first_edge);
    logic [47:0] packet;
    bit got;
    wait_host_packet(ring_timeout, got, packet);
    if (ring_tx_q.size() != 0 || ring_header_edge != first_edge)
      fail($sformatf("access after the reset sampled at ring edge %0d, not at edge %0d", ring_header_edge,
                     first_edge));
    if (!got || packet == request)
      fail($sformatf("first access to %h after the reset was %s", request[31:16], got ? "sent back" : "lost"));
    else if (response_matches(request, packet) && packet[15:0] != expected)
      fail($sformatf("first access after the reset reads %h from %h, expected %h", packet[15:0], request[31:16],
                     expected));

    // A second reply would come within this wait
    repeat (24) @(negedge ring_clk);
    while (host_rx_q.size() != 0) begin
      packet = host_rx_q.pop_front();
      void'(host_rx_edge_q.pop_front());
      fail($sformatf("access to %h after the reset answered again with %h", request[31:16], packet));
    end
  endtask

  // The station samples words again from the third ring_clk edge after ring_rst_n rises
  task automatic first_access_after_ring_reset(input logic [15:0] address, input logic [15:0] expected);
    logic [47:0] request;
    int unsigned first_edge;
    if (!ring_rst_n)
      fail("access after a ring reset sent before its release");
    first_edge = ring_edge_after(ring_release_ns) + 2;
    request = host_request(1'b0, address, 16'($urandom));
    send_at_edge(request, first_edge);
    expect_first_reply(request, expected, first_edge);
  endtask

  task automatic run_resets();
    logic [15:0] lambda;
    logic [15:0] origin;
    logic [15:0] pivot;
    logic [3:0] lock;
    logic [47:0] request;
    logic [47:0] packet;
    bit got;
    int unsigned first_edge;
    int unsigned release_edge;
    int kind;
    int variant;
    int lane;

    // From the random start state, one reset of minimum length
    video_synthetic = 1'b1;
    power_on_reset(1'b0);
    first_access_after_ring_reset(SOLVER_PIVOT, 16'h0100);
    reg_expect(lane_address(2, STATS_GRID), 16'h0011);
    reg_expect(lane_address(3, KNOT_X + 12'(KNOTS - 1)), 16'd1023);
    reg_expect(lane_address(0, KNOT_SLOPE + 12'h085), 16'h0100);
    reg_expect(lane_address(1, MATRIX + 12'd4), 16'h0200);
    reg_expect(lane_address(1, MATRIX + 12'd5), 16'h0000);
    reg_expect(lane_address(1, STATUS), 16'h0000, 16'h0005);
    reg_expect(SOLVER_MIN_NEUTRAL, 16'd3);
    reg_expect(SOLVER_STATUS, 16'h0000);
    reg_expect(SOLVER_CYCLES_LOW, 16'h0000);
    reg_expect(SOLVER_CYCLES_HIGH, 16'h0000);
    reg_expect(HOST_LOCK, 16'h0000);

    // Read-only and unused top addresses
    reg_write(SOLVER_MIN_NEUTRAL, 16'h1204);
    reg_expect(SOLVER_MIN_NEUTRAL, 16'h0004);
    for (int i = 4; i <= 6; i++) begin
      reg_write(16'h4000 + 16'(i), 16'hFFFF);
      reg_expect(16'h4000 + 16'(i), 16'h0000);
    end

    // With the solver idle and no commit pending, a lock is granted at once
    reg_write(HOST_LOCK, 16'hFFF5);
    reg_expect(HOST_LOCK, 16'h0055);
    reg_write(16'h40FF, 16'h1234);
    reg_expect(16'h40FF, 16'h0000);
    reg_expect(16'h8000, 16'h0000);
    reg_expect(16'h4100, 16'h0000);

    for (int i = 0; i < 18; i++) begin
      kind = i % 3;
      variant = i / 3;
      lane = i % LANES;
      lambda = 16'($urandom);
      origin = 16'($urandom) & 16'h07FF;
      pivot = 16'($urandom);
      lock = 4'($urandom);
      reg_write(SOLVER_LAMBDA, lambda);
      reg_write(SOLVER_PIVOT, pivot);
      reg_write(lane_address(lane, STATS_X0), origin);
      reg_write(HOST_LOCK, 16'(lock));
      repeat ($urandom % 40) @(negedge ring_clk);
      #(real'($urandom % 40));

      if (kind == 0 && variant % 2 == 0) begin
        // A write that reaches the station during a core reset runs after the release, and
        // goes on about five ring_clk cycles later. The release is placed 2 to 5 ns before the
        // edge after its data word, so the request goes on five edges after that edge at the
        // earliest. Its header follows four or more edges later, as for any request, which is
        // handed on two edges after its data word and answered six or more after it.
        assert_core_reset();
        #(RING_PERIOD_NS / 2.0);
        request = host_request(1'b1, SOLVER_LAMBDA, lambda ^ 16'h5A5A);
        ring_tx_q.push_back(request);
        while (ring_tx_q.size() != 0)
          @(negedge ring_clk);
        release_edge = ring_header_edge + 3;
        #(ring_edge_time(release_edge) - $realtime - 2.0 - real'($urandom % 4));
        release_core_reset();
        wait_host_packet(ring_timeout, got, packet);
        if (got && host_packet_edge + 1 < release_edge + 9)
          fail($sformatf("write held over a core reset answered on ring_clk edge %0d after the release",
                         host_packet_edge + 1 - release_edge));
        if (!got || packet == request)
          fail($sformatf("write held over a core reset was %s", got ? "sent back" : "lost"));
        else if (response_matches(request, packet))
          reg_expect(SOLVER_LAMBDA, lambda ^ 16'h5A5A);
        reg_expect(lane_address(lane, STATS_X0), 16'h0000);
      end else if (kind == 0) begin
        // The station holds requests during rst_n, so the next one is sampled at the first
        // ring_clk edge after the release
        assert_core_reset();
        first_edge = ring_edge_after($realtime + CORE_RESET_CYCLES * RING_PERIOD_NS);
        request = host_request(1'b0, SOLVER_LAMBDA, 16'($urandom));
        send_at_edge(request, first_edge);
        #(CORE_RESET_CYCLES * RING_PERIOD_NS);
        release_core_reset();
        expect_first_reply(request, 16'h0000, first_edge);
        reg_expect(lane_address(lane, STATS_X0), 16'h0000);
        reg_expect(SOLVER_PIVOT, 16'h0100);
        reg_expect(HOST_LOCK, 16'h0000);
        reg_expect(lane_address(lane, CTRL), 16'h0004);
        reg_expect(lane_address(lane, STATUS), 16'h0000, 16'h0005);
      end else if (kind == 1 && variant % 3 == 0) begin
        // A write sent into the station while it is in reset is lost. The reset is held
        // longer here so that the whole packet falls inside it.
        assert_ring_reset();
        #(RING_PERIOD_NS);
        request = host_request(1'b1, SOLVER_PIVOT, ~pivot);
        ring_tx_q.push_back(request);
        #((RING_RESET_CYCLES + 6) * RING_PERIOD_NS);
        release_ring_reset();
        first_access_after_ring_reset(SOLVER_LAMBDA, lambda);
        reg_expect(lane_address(lane, STATS_X0), origin);
        reg_expect(SOLVER_PIVOT, pivot);
      end else if (kind == 1) begin
        // Released 2 ns after a rising edge in one variant and 3 ns before one in the other
        @(posedge ring_clk);
        #(variant % 3 == 1 ? RING_PERIOD_NS - 3.0 : 2.0);
        ring_reset_pulse(RING_RESET_CYCLES);
        first_access_after_ring_reset(SOLVER_LAMBDA, lambda);
        reg_expect(lane_address(lane, STATS_X0), origin);
        reg_expect(HOST_LOCK, {8'h00, lock, lock});
      end else begin
        assert_core_reset();
        #(real'($urandom % 30));
        assert_ring_reset();
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        if (variant % 2)
          release_ring_reset();
        else
          release_core_reset();
        #(real'($urandom % 30));
        release_ring_reset();
        if (!rst_n)
          release_core_reset();
        first_access_after_ring_reset(lane_address(lane, STATS_X0), 16'h0000);
        reg_expect(SOLVER_LAMBDA, 16'h0000);
        reg_expect(HOST_LOCK, 16'h0000);
        reg_expect(lane_address(lane, ID), ID_VALUE);
      end
    end
  endtask

  // One reset alone at fine offsets across an access

  // Successive cuts lie one step apart, and CROSS_STEPS steps make a ring_clk cycle. The first
  // lies CROSS_FIRST_NS after a ring_clk edge, so no fall of rst_n comes within half a
  // nanosecond of one. Falls of ring_rst_n are moved off clk edges instead.
  localparam int CROSS_STEPS = 13;
  localparam realtime CROSS_STEP_NS = RING_PERIOD_NS / CROSS_STEPS;
  localparam realtime CROSS_FIRST_NS = 0.77;

  // A ring_clk edge this close to a clk edge may cross it between a reference access and the
  // cut one, so the reference does not give the cut access's timing
  localparam realtime CROSS_MARGIN_NS = 0.25;

  // Outcomes of each part: rst_n into reads, ring_rst_n into partition writes and into top
  // register writes
  localparam int CROSS_HELD = 0;
  localparam int CROSS_UNKNOWN = 1;
  localparam int CROSS_NORMAL = 2;
  localparam int CROSS_ACKNOWLEDGED = 0;
  localparam int CROSS_LOST_RAN = 1;
  localparam int CROSS_LOST_NOT_RUN = 2;

  int cross_counts [3][3];
  int cross_judged;

  function automatic realtime off_clk_edge(input realtime time_ns);
    while (clk_edge_distance(time_ns) < 0.5)
      time_ns = time_ns + 0.6;
    return time_ns;
  endfunction

  // An access whose header is sampled at header_edge. host_packet_edge then gives the edge
  // that drives the response header.
  task automatic timed_access(input logic [47:0] request, input int unsigned header_edge,
                              input string what, output logic [47:0] packet, output bit got);
    send_at_edge(request, header_edge);
    wait_host_packet(ring_timeout, got, packet);
    if (ring_header_edge != header_edge)
      fail($sformatf("%s sampled at ring edge %0d, not at %0d", what, ring_header_edge, header_edge));
    if (!got || packet == request) begin
      fail($sformatf("%s %h was %s", what, request, got ? "sent back" : "lost"));
      got = 1'b0;
    end else if (!response_matches(request, packet))
      got = 1'b0;
    else if (packet[45]) begin
      fail($sformatf("%s %h answered with the outcome unknown and no reset", what, request));
      got = 1'b0;
    end
  endtask

  // A reference read of ID, then the same read with rst_n falling offset_ns after its header
  // edge H. Both headers fall on edges of the same parity, so the reference gives the edge N
  // that drives the cut read's response header if nothing disturbs it. The first stage of the
  // acknowledge synchroniser takes the acknowledge at N - 3 or N - 2. The cut must give:
  //   - before H + 2 (data word), the request held and answered normally after the release
  //   - from H + 4 (hand-over) to N - 3, the outcome-unknown flag
  //   - after N - 2, the normal response at N
  // Between H + 2 and H + 4 either is right, and so between N - 3 and N - 2. A flagged
  // response ends at the third or fourth edge after the fall, and its header follows at that
  // edge or the next. A response without the flag always reads ID_VALUE.
  task automatic cross_core_read(input int lane, input realtime offset_ns);
    logic [47:0] request;
    logic [47:0] packet;
    int unsigned reference_edge;
    int unsigned header_edge;
    int unsigned normal_edge;
    int unsigned fall_edge;
    realtime cut;
    bit got;
    bit judged;

    reference_edge = ring_cycle + 3;
    request = host_request(1'b0, lane_address(lane, ID), 16'($urandom));
    timed_access(request, reference_edge, "reference read of ID", packet, got);
    if (!got)
      return;
    if (packet[15:0] != ID_VALUE)
      fail($sformatf("ID reads %h", packet[15:0]));

    header_edge = ring_cycle + 3;
    if ((header_edge - reference_edge) % 2 != 0)
      header_edge++;
    normal_edge = header_edge + host_packet_edge - reference_edge;
    judged = 1'b1;
    for (int unsigned edge_number = header_edge + 2; edge_number <= normal_edge + 1; edge_number++)
      if (clk_edge_distance(ring_edge_time(edge_number)) < CROSS_MARGIN_NS)
        judged = 1'b0;
    if (judged)
      cross_judged++;

    request = host_request(1'b0, lane_address(lane, ID), 16'($urandom));
    send_at_edge(request, header_edge);
    cut = ring_edge_time(header_edge) + offset_ns;
    #(cut - $realtime);
    core_reset_pulse(CORE_RESET_CYCLES);
    fall_edge = ring_edge_after(cut) - 1;

    wait_host_packet(ring_timeout, got, packet);
    if (!got || packet == request) begin
      fail($sformatf("rst_n %.2f ns after the header of a read of ID: read %s", offset_ns,
                     got ? "sent back" : "lost"));
      return;
    end
    if (!response_matches(request, packet))
      return;
    if (packet[45]) begin
      cross_counts[0][CROSS_UNKNOWN]++;
      if (cut < ring_edge_time(header_edge + 2) - 0.5)
        fail($sformatf("rst_n %.2f ns after the header of a read of ID, before its data word: outcome unknown",
                       offset_ns));
      if (judged && cut > ring_edge_time(normal_edge - ACK_STAGE_LEAD_MIN) + 0.5)
        fail($sformatf("rst_n %.2f ns after the header of a read of ID, after the station took the acknowledge (response due at edge %0d): outcome unknown",
                       offset_ns, normal_edge - header_edge));
      if (host_packet_edge < fall_edge + 3 || host_packet_edge > fall_edge + 5)
        fail($sformatf("rst_n %.2f ns after the header of a read of ID: flagged response driven at edge %0d after the fall",
                       offset_ns, host_packet_edge - fall_edge));
      return;
    end

    if (packet[15:0] != ID_VALUE)
      fail($sformatf("rst_n %.2f ns after the header of a read of ID: response %h without the flag reads %h",
                     offset_ns, packet, packet[15:0]));
    if (cut < ring_edge_time(header_edge + 2) - 0.5) begin
      cross_counts[0][CROSS_HELD]++;
      return;
    end
    cross_counts[0][CROSS_NORMAL]++;
    if (cut > ring_edge_time(header_edge + 4) + 0.5
        && cut < ring_edge_time(host_packet_edge - ACK_STAGE_LEAD_MAX) - 0.5)
      fail($sformatf("rst_n %.2f ns after the header of a read of ID, before the station took the acknowledge: response %h at edge %0d without the outcome-unknown flag",
                     offset_ns, packet, host_packet_edge - header_edge));
    else if (judged && cut > ring_edge_time(header_edge + 4) + 0.5 && host_packet_edge != normal_edge)
      fail($sformatf("rst_n %.2f ns after the header of a read of ID: normal response at edge %0d, undisturbed at %0d",
                     offset_ns, host_packet_edge - header_edge, normal_edge - header_edge));
  endtask

  // The first access after a ring reset, with its header on the first edge that the station
  // samples again, or on the first one after the gap behind the cut request
  task automatic cross_first_read(input logic [15:0] address, output logic [15:0] data, output bit got);
    logic [47:0] request;
    logic [47:0] packet;
    int unsigned first_edge;
    first_edge = ring_edge_after(ring_release_ns) + 2;
    if (first_edge < ring_header_edge + 6)
      first_edge = ring_header_edge + 6;
    request = host_request(1'b0, address, 16'($urandom));
    timed_access(request, first_edge, "first access after a ring reset", packet, got);
    data = packet[15:0];
  endtask

  // ring_rst_n falls offset_ns after the header of a LUT_B write. A write acknowledged before
  // the cut ran once; one that was not may have run once or not at all, and its response is lost.
  task automatic cross_ring_partition(input int lane, input realtime offset_ns);
    logic [47:0] request;
    logic [47:0] packet;
    logic [15:0] index;
    int unsigned header_edge;
    realtime cut;
    bit acknowledged;
    bit got;

    reg_write(lane_address(lane, LUT_INDEX), SPARE_INDEX);
    header_edge = ring_cycle + 3;
    request = host_request(1'b1, lane_address(lane, LUT_B), 16'($urandom));
    send_at_edge(request, header_edge);
    cut = off_clk_edge(ring_edge_time(header_edge) + offset_ns);
    #(cut - $realtime);
    acknowledged = host_rx_q.size() != 0;
    if (acknowledged) begin
      packet = host_rx_q.pop_front();
      void'(host_rx_edge_q.pop_front());
      void'(response_matches(request, packet));
    end
    ring_reset_pulse(RING_RESET_CYCLES);

    cross_first_read(lane_address(lane, LUT_INDEX), index, got);
    if (!got)
      return;
    if (acknowledged ? index != SPARE_INDEX + 16'd1 : index != SPARE_INDEX && index != SPARE_INDEX + 16'd1)
      fail($sformatf("ring_rst_n %.2f ns after the header of a LUT_B write: LUT_INDEX %h after it (acknowledged %0d)",
                     offset_ns, index, acknowledged));
    cross_counts[1][acknowledged ? CROSS_ACKNOWLEDGED : index == SPARE_INDEX ? CROSS_LOST_NOT_RUN : CROSS_LOST_RAN]++;
  endtask

  // ring_rst_n falls offset_ns after the header of a write that inverts every bit of
  // SOLVER_LAMBDA or of the lock requests in HOST_LOCK. The register then reads its old or
  // its new value and nothing in between, the new one if the write was acknowledged, and the
  // other register keeps its value. With the solver off every requested lock is granted.
  function automatic logic [15:0] top_image(input bit lock_register, input logic [15:0] value);
    return lock_register ? {8'h00, value[3:0], value[3:0]} : value;
  endfunction

  task automatic cross_ring_top(input bit lock_register, input realtime offset_ns,
                                inout logic [15:0] lambda, inout logic [15:0] lock);
    logic [47:0] request;
    logic [47:0] packet;
    logic [15:0] address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    int unsigned header_edge;
    realtime cut;
    bit acknowledged;
    bit got;

    address = lock_register ? HOST_LOCK : SOLVER_LAMBDA;
    old_value = lock_register ? lock : lambda;
    new_value = ~old_value;
    header_edge = ring_cycle + 3;
    request = host_request(1'b1, address, new_value);
    send_at_edge(request, header_edge);
    cut = off_clk_edge(ring_edge_time(header_edge) + offset_ns);
    #(cut - $realtime);
    acknowledged = host_rx_q.size() != 0;
    if (acknowledged) begin
      packet = host_rx_q.pop_front();
      void'(host_rx_edge_q.pop_front());
      void'(response_matches(request, packet));
    end
    ring_reset_pulse(RING_RESET_CYCLES);

    cross_first_read(address, value, got);
    if (!got)
      return;
    if (acknowledged ? value != top_image(lock_register, new_value)
                     : value != top_image(lock_register, old_value) && value != top_image(lock_register, new_value))
      fail($sformatf("ring_rst_n %.2f ns after the header of a write of %h to %h: reads %h, old value %h (acknowledged %0d)",
                     offset_ns, new_value, address, value, top_image(lock_register, old_value), acknowledged));
    if (value == top_image(lock_register, new_value)) begin
      if (lock_register)
        lock = new_value;
      else
        lambda = new_value;
    end
    cross_counts[2][acknowledged ? CROSS_ACKNOWLEDGED : value == top_image(lock_register, new_value) ? CROSS_LOST_RAN
                                                                                                      : CROSS_LOST_NOT_RUN]++;
    if (lock_register)
      reg_expect(SOLVER_LAMBDA, lambda);
    else
      reg_expect(HOST_LOCK, top_image(1'b1, lock));
  endtask

  task automatic run_reset_cross();
    logic [47:0] request;
    logic [47:0] packet;
    logic [15:0] lambda;
    logic [15:0] lock;
    logic [15:0] pivot;
    int unsigned read_latency;
    int unsigned write_latency;
    int unsigned top_latency;
    int trials;
    bit got;

    for (int part = 0; part < 3; part++)
      for (int i = 0; i < 3; i++)
        cross_counts[part][i] = 0;
    cross_judged = 0;
    video_synthetic = 1'b1;
    power_on_reset();

    // Undisturbed accesses give the span of each sweep
    request = host_request(1'b0, lane_address(0, ID), 16'($urandom));
    timed_access(request, ring_cycle + 3, "read of ID", packet, got);
    read_latency = host_packet_edge - ring_header_edge;
    reg_write(lane_address(0, LUT_INDEX), SPARE_INDEX);
    request = host_request(1'b1, lane_address(0, LUT_B), 16'($urandom));
    timed_access(request, ring_cycle + 3, "write of LUT_B", packet, got);
    write_latency = host_packet_edge - ring_header_edge;
    request = host_request(1'b1, SOLVER_LAMBDA, 16'($urandom));
    timed_access(request, ring_cycle + 3, "write of SOLVER_LAMBDA", packet, got);
    top_latency = host_packet_edge - ring_header_edge;
    $display("response headers %0d edges after the request header for a read of ID, %0d for a write of LUT_B, %0d for a write of SOLVER_LAMBDA",
             read_latency, write_latency, top_latency);

    // rst_n from the second word of a read of ID to the edge after its response header
    trials = 0;
    for (int step = CROSS_STEPS; step < (read_latency + 2) * CROSS_STEPS; step++) begin
      cross_core_read(step % LANES, CROSS_FIRST_NS + step * CROSS_STEP_NS);
      trials++;
    end
    $display("rst_n into %0d reads of ID: %0d held, %0d outcome unknown, %0d normal responses, %0d judged against a reference",
             trials, cross_counts[0][CROSS_HELD], cross_counts[0][CROSS_UNKNOWN], cross_counts[0][CROSS_NORMAL],
             cross_judged);
    if (cross_counts[0][CROSS_HELD] == 0 || cross_counts[0][CROSS_UNKNOWN] == 0 || cross_counts[0][CROSS_NORMAL] == 0)
      fail("the rst_n cuts of the reads miss a part of the access");
    if (cross_judged < trials / 2)
      fail($sformatf("only %0d of %0d rst_n cuts judged against a reference", cross_judged, trials));

    // ring_rst_n from the header of a LUT_B write to the end of its response
    trials = 0;
    for (int step = 0; step < (write_latency + 3) * CROSS_STEPS; step++) begin
      cross_ring_partition(step % LANES, CROSS_FIRST_NS + step * CROSS_STEP_NS);
      trials++;
    end
    $display("ring_rst_n into %0d LUT_B writes: %0d acknowledged, %0d lost after they ran, %0d lost before",
             trials, cross_counts[1][CROSS_ACKNOWLEDGED], cross_counts[1][CROSS_LOST_RAN],
             cross_counts[1][CROSS_LOST_NOT_RUN]);
    if (cross_counts[1][CROSS_ACKNOWLEDGED] == 0 || cross_counts[1][CROSS_LOST_RAN] == 0
        || cross_counts[1][CROSS_LOST_NOT_RUN] == 0)
      fail("the ring_rst_n cuts of the LUT_B writes miss a part of the access");

    // ring_rst_n from the header of a top register write to the end of its response, with
    // SOLVER_PIVOT as a register that no cut write addresses
    lambda = 16'($urandom);
    lock = 16'($urandom);
    pivot = 16'($urandom);
    reg_write(SOLVER_LAMBDA, lambda);
    reg_write(HOST_LOCK, lock);
    reg_write(SOLVER_PIVOT, pivot);
    trials = 0;
    for (int step = 0; step < (top_latency + 3) * CROSS_STEPS; step++) begin
      cross_ring_top(step % 2 == 1, CROSS_FIRST_NS + step * CROSS_STEP_NS, lambda, lock);
      trials++;
    end
    reg_expect(SOLVER_PIVOT, pivot);
    $display("ring_rst_n into %0d writes of SOLVER_LAMBDA and HOST_LOCK: %0d acknowledged, %0d lost with the new value, %0d with the old",
             trials, cross_counts[2][CROSS_ACKNOWLEDGED], cross_counts[2][CROSS_LOST_RAN],
             cross_counts[2][CROSS_LOST_NOT_RUN]);
    if (cross_counts[2][CROSS_ACKNOWLEDGED] == 0 || cross_counts[2][CROSS_LOST_RAN] == 0
        || cross_counts[2][CROSS_LOST_NOT_RUN] == 0)
      fail("the ring_rst_n cuts of the top register writes miss a part of the access");
  endtask

  // Foreign packets, before, around and during the station's own responses

  // Bits 13:8 are drawn whole, and some packets carry this station's number with bit 13
  // set or as a response, which the station must forward too
  function automatic logic [47:0] foreign_packet();
    logic [47:0] packet;
    do begin
      packet = {2'($urandom), 6'($urandom), 1'b1, 7'($urandom), 16'($urandom), 16'($urandom)};
      if ($urandom % 4 == 0)
        packet[47:46] = $urandom % 2 ? KIND_READ_RESPONSE : KIND_WRITE_ACK;
      if ($urandom % 4 == 0)
        packet[45:40] = {1'($urandom), STATION};
    end while (for_station(packet));
    return packet;
  endfunction

  task automatic send_foreign(input int count);
    logic [47:0] packet;
    for (int i = 0; i < count; i++) begin
      packet = foreign_packet();
      forward_q.push_back(packet);
      ring_tx_q.push_back(packet);
    end
  endtask

  task automatic run_foreign();
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] packet;
    bit got;
    bit second_done;
    int first_replies;
    int second_returns;
    int unsigned late;
    int lane;

    video_synthetic = 1'b1;
    power_on_reset();

    // Foreign traffic alone, back to back
    ring_tx_dense = 1'b1;
    send_foreign(40);
    while (ring_tx_q.size() != 0 || forward_q.size() != 0) begin
      @(negedge ring_clk);
      if (ring_cycle > 4000)
        break;
    end

    // Host accesses inside a dense foreign stream
    for (int i = 0; i < 24; i++) begin
      ring_tx_dense = i % 2 == 0;
      fork
        send_foreign(1 + $urandom % 4);
        begin
          repeat ($urandom % 6) @(negedge ring_clk);
          reg_write(lane_address(i % LANES, STATS_Y0), 16'(i * 37));
          send_foreign($urandom % 3);
          reg_expect(lane_address(i % LANES, STATS_Y0), 16'(i * 37));
        end
      join
    end

    // A second request while the first is served: forwarded unchanged, or served
    for (int i = 0; i < 8; i++) begin
      ring_tx_dense = 1'b1;
      reg_write(lane_address(i % LANES, STATS_SIZE), 16'h0003);
      first = host_request(1'b0, lane_address(i % LANES, ID), '0);
      second = host_request(1'b1, lane_address(i % LANES, STATS_SIZE), 16'h0045);
      ring_tx_q.push_back(first);
      send_foreign(1);
      ring_tx_q.push_back(second);
      second_done = 1'b0;
      for (int replies = 0; replies < 2; replies++) begin
        wait_host_packet(ring_timeout, got, packet);
        if (!got) begin
          fail("no reply to two requests sent together");
          break;
        end
        if (packet == second) begin
          host_bounces++;
          continue;
        end
        if (packet[39:32] == first[39:32]) begin
          if (response_matches(first, packet) && packet[15:0] != ID_VALUE)
            fail($sformatf("ID reads %h", packet[15:0]));
        end else if (response_matches(second, packet))
          second_done = 1'b1;
      end
      reg_expect(lane_address(i % LANES, STATS_SIZE), second_done ? 16'h0045 : 16'h0003);
    end

    // Back-pressure (S4): a second request at the minimum gap behind the first finds the
    // station busy, so it comes back unchanged and is never executed. The first is answered
    // once.
    ring_tx_dense = 1'b1;
    for (int i = 0; i < 4; i++) begin
      lane = i % LANES;
      reg_write(lane_address(lane, STATS_SIZE), 16'h0003);
      first = i % 2 ? host_request(1'b1, SOLVER_LAMBDA, 16'(i * 4111))
                    : host_request(1'b0, lane_address(lane, ID), '0);
      second = host_request(1'b1, lane_address(lane, STATS_SIZE), 16'h0045);
      ring_tx_q.push_back(first);
      ring_tx_q.push_back(second);
      repeat (40) @(negedge ring_clk);
      first_replies = 0;
      second_returns = 0;
      while (host_rx_q.size() != 0) begin
        packet = host_rx_q.pop_front();
        void'(host_rx_edge_q.pop_front());
        if (packet == second)
          second_returns++;
        else if (packet[39:32] == first[39:32]) begin
          first_replies++;
          if (response_matches(first, packet) && first[47:46] == KIND_READ && packet[15:0] != ID_VALUE)
            fail($sformatf("ID reads %h", packet[15:0]));
        end else
          fail($sformatf("reply %h to neither of two requests sent back to back", packet));
      end
      if (first_replies != 1 || second_returns != 1)
        fail($sformatf("two requests back to back: %0d responses to the first, the second sent back %0d times",
                       first_replies, second_returns));
      host_bounces += second_returns;
      reg_expect(lane_address(lane, STATS_SIZE), 16'h0003);
      if (i % 2)
        reg_expect(SOLVER_LAMBDA, 16'(i * 4111));
    end

    // Foreign packets at the minimum gap for as long as a response waits (S4): the
    // response leaves at the first gap, and the packets behind it run late by six cycles
    // at most
    for (int i = 0; i < 4; i++) begin
      late = forwarded_late;
      first = host_request(1'b0, lane_address(i, ID), '0);
      send_foreign(i);
      ring_tx_q.push_back(first);
      send_foreign(12);
      wait_host_packet(ring_timeout, got, packet);
      if (!got)
        fail("no response inside a stream of foreign packets");
      else if (response_matches(first, packet) && packet[15:0] != ID_VALUE)
        fail($sformatf("ID reads %h", packet[15:0]));
      if (ring_tx_q.size() == 0)
        fail("response held back until a stream of foreign packets ended");
      for (int wait_cycles = 0; wait_cycles < 400 && (ring_tx_q.size() != 0 || forward_q.size() != 0); wait_cycles++)
        @(negedge ring_clk);
      if (forward_q.size() != 0)
        fail($sformatf("%0d foreign packets lost behind a response", forward_q.size()));
      if (forwarded_late == late)
        fail("no foreign packet was held back behind the response");
    end
    ring_tx_dense = 1'b0;
    repeat (100) @(negedge ring_clk);

    run_port_sharing();
  endtask

  // Port sharing with the solver

  // Rising clk edge n lies at (n - 0.5) periods, and clk_cycle reads n after it
  function automatic int unsigned clk_edge_after(input realtime time_ns);
    return int'($floor(time_ns / clk_period_ns + 0.5)) + 1;
  endfunction

  // One frame on lane 0 whose stats_done starts a solve, and a read of lane 0's ID whose
  // header is sampled on a chosen ring edge. The frame's eof is sampled the given number of
  // clk edges after the first clk edge that follows that ring edge, so the offset sets which
  // of the two reaches the port first. Ring edges within half a nanosecond of a clk edge are
  // skipped, so that the same offset always gives the same order. Returns SOLVER_CYCLES.
  task automatic port_race(input int offset, input bit ring_had_port, output int unsigned cycles);
    int unsigned header_edge;
    int unsigned clock_edge;
    realtime header_time;
    realtime lead;
    logic [47:0] request;
    logic [47:0] packet;
    logic [15:0] value;
    bit got;

    if (ring_had_port)
      reg_expect(lane_address(0, ID), ID_VALUE);

    header_edge = ring_cycle + 36;
    forever begin
      header_time = ring_edge_time(header_edge);
      clock_edge = clk_edge_after(header_time);
      lead = (real'(clock_edge) - 0.5) * clk_period_ns - header_time;
      if (lead > 0.5 && lead < clk_period_ns - 0.5)
        break;
      header_edge++;
    end
    eof_edge[0] = clock_edge + offset;
    start_fields(4'b0001, 1'b1, 1);
    request = host_request(1'b0, lane_address(0, ID), 16'($urandom));
    send_at_edge(request, header_edge);
    wait_host_packet(ring_timeout, got, packet);
    if (ring_header_edge != header_edge)
      fail($sformatf("race request sampled at ring edge %0d, not at %0d", ring_header_edge, header_edge));
    if (!got || packet == request)
      fail($sformatf("read of ID racing the solver was %s", got ? "sent back" : "lost"));
    else if (response_matches(request, packet) && packet[15:0] != ID_VALUE)
      fail($sformatf("ID reads %h while the solver starts", packet[15:0]));

    wait_fields_ended(4'b0001, 20);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(SOLVER_STATUS, value);
      if (value[4] == 1'b0)
        break;
    end
    if (value[4] != 1'b0)
      fail("solver of lane 0 still busy after a one-patch frame");
    reg_read(SOLVER_CYCLES_LOW, value);
    cycles = value;
  endtask

  // The ring's read and the solver's first access of a solve reach the port of lane 0 in
  // the same cycle at one offset, which the run finds by sweeping this window. There the
  // port goes to the one that did not have it last, so the ring's read goes first, and
  // delays the solve, only when the solver had the port last. At every other offset the
  // order does not depend on who had the port, and the solves take equally long. The
  // window spans two ring_clk cycles either side of the offset seen so far (13), so a
  // change of the crossing by a cycle or two still leaves the tie inside it.
  localparam int RACE_FIRST = 2;
  localparam int RACE_LAST = 24;
  localparam int RACE_SPAN = RACE_LAST - RACE_FIRST + 1;

  // Two quiet solves of the same one-patch frame on lane 0, whose eof comes long after the
  // ring's read of ID is done, so no ring access meets the solve: the first after reset, with
  // the running equations not yet valid, and one after the sweep, with them valid, which adds
  // the write-back's read of each word 0xC0 + e as a low half and a high half. Their
  // SOLVER_CYCLES are the figures of doc/solver.rst, measured on the RTL, and the run compares
  // them exactly: a change of the solver's requests or of the port's timing moves them.
  localparam int QUIET_OFFSET = RACE_LAST + 30;
  localparam int unsigned QUIET_FRESH_CYCLES = 616;
  localparam int unsigned QUIET_VALID_CYCLES = 841;

  task automatic run_port_sharing();
    int unsigned warm;
    int unsigned settled;
    int unsigned ring_had [RACE_SPAN];
    int unsigned solver_had [RACE_SPAN];
    int tie;
    int ties;

    video_enable = 1'b0;
    wait_video_idle(4000);
    video_flat = 1'b1;
    video_flat_data = {10'd600, 10'd400, 10'd200};
    reg_write(lane_address(0, STATS_X0), 16'h0000);
    reg_write(lane_address(0, STATS_Y0), 16'h0000);
    reg_write(lane_address(0, STATS_SIZE), 16'h0003);
    reg_write(lane_address(0, STATS_GRID), 16'h0011);
    reg_write(lane_address(0, CTRL), 16'h0004);
    reg_write(SOLVER_CTRL, 16'h0001);

    // The first solve after reset starts the running equations afresh and takes longer
    port_race(QUIET_OFFSET, 1'b0, warm);

    // Each offset twice, first with the ring and then with the solver as the last owner
    ties = 0;
    tie = -1;
    for (int i = 0; i < RACE_SPAN; i++) begin
      port_race(RACE_FIRST + i, 1'b1, ring_had[i]);
      port_race(RACE_FIRST + i, 1'b0, solver_had[i]);
      if (solver_had[i] != ring_had[i]) begin
        ties++;
        tie = i;
      end
      if (solver_had[i] < ring_had[i])
        fail($sformatf("offset %0d: solve of %0d cycles after the solver had the port, %0d after the ring had it",
                       RACE_FIRST + i, solver_had[i], ring_had[i]));
    end

    // The tie lies inside the window, where the two requests meet in the same cycle. With
    // the ring as the last owner the solver is served first, as one offset below. With the
    // solver as the last owner the ring's read goes first, and the solver waits one cycle
    // longer than one offset above, where the ring's read starts a cycle ahead of it.
    if (ties != 1 || tie == 0 || tie == RACE_SPAN - 1) begin
      fail($sformatf("%0d offsets of the race window %0d to %0d depend on who had the port last, expected one inside it",
                     ties, RACE_FIRST, RACE_LAST));
      for (int i = 0; i < RACE_SPAN; i++)
        $display("port race offset %0d: solve of %0d cycles after the ring had the port, %0d after the solver",
                 RACE_FIRST + i, ring_had[i], solver_had[i]);
    end else begin
      if (ring_had[tie] != ring_had[tie - 1])
        fail($sformatf("tie at offset %0d: solve of %0d cycles with the solver served first, %0d one offset below",
                       RACE_FIRST + tie, ring_had[tie], ring_had[tie - 1]));
      if (solver_had[tie] != solver_had[tie + 1] + 1)
        fail($sformatf("tie at offset %0d: solve of %0d cycles with the ring served first, %0d one offset above",
                       RACE_FIRST + tie, solver_had[tie], solver_had[tie + 1]));
      $display("port race: tie at offset %0d of %0d to %0d, solve of %0d cycles after the ring had the port, %0d after the solver",
               RACE_FIRST + tie, RACE_FIRST, RACE_LAST, ring_had[tie], solver_had[tie]);
    end

    port_race(QUIET_OFFSET, 1'b0, settled);
    $display("quiet solve: %0d cycles with the running equations fresh, %0d with them valid",
             warm, settled);
    if (warm != QUIET_FRESH_CYCLES)
      fail($sformatf("quiet solve with the running equations fresh took %0d cycles, expected %0d",
                     warm, QUIET_FRESH_CYCLES));
    if (settled != QUIET_VALID_CYCLES)
      fail($sformatf("quiet solve with the running equations valid took %0d cycles, expected %0d",
                     settled, QUIET_VALID_CYCLES));

    reg_write(SOLVER_CTRL, 16'h0000);
    video_flat = 1'b0;
    video_enable = 1'b1;
  endtask

`endif
