// Borax-TSE stimulus and checks

module borax_bench #(
  parameter int ENGINES = 8
) (
  output logic clk,
  output logic rst_n,
  output logic [255:0] s_axis_tdata,
  output logic [31:0] s_axis_tuser,
  output logic s_axis_tdest,
  output logic s_axis_tlast,
  output logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic [63:0] score_data,
  input logic score_valid,
  output logic score_ready,
  output logic ring_clk,
  output logic ring_rst_n,
  output logic [7:0] ring_in,
  output logic ring_in_frame,
  input logic [7:0] ring_out,
  input logic ring_out_frame,
  output logic scan_en,
  output logic [7:0] scan_in
);

  localparam int TREES = 128;
  localparam int TREES_PER_ENGINE = (TREES + ENGINES - 1) / ENGINES;
  localparam int DOC_INTERVAL = TREES_PER_ENGINE > 16 ? TREES_PER_ENGINE : 16;
  localparam int MODEL_ROWS = 2720;
  localparam int STREAM_LINES = 2048;
  localparam int HEADER_LINES = 2;

  // Stream line control bits, as written by the case generator
  localparam logic [15:0] TDEST = 16'h0001;
  localparam logic [15:0] TLAST = 16'h0002;
  localparam logic [15:0] SCORED = 16'h0004;
  localparam logic [15:0] CHECK = 16'h0008;
  localparam logic [15:0] REPEAT = 16'h0010;
  localparam logic [15:0] CORE_RESET = 16'h0020;
  localparam logic [15:0] EITHER = 16'h0040;
  localparam logic [15:0] END = 16'h0080;
  localparam logic [15:0] LATE_RESET = 16'h0100;

  // Ring registers
  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] DOC_DROPS = 7'h01;
  localparam logic [6:0] LOAD_DROPS = 7'h02;

  // The ring node leaves reset on the fourth ring_clk edge after ring_rst_n rises (two edges in the
  // reset synchronizer, two in the synchronous copy), so a frame starting on the fifth edge is the first one taken.
  localparam int RING_RELEASE_EDGES = 4;

  // Status and configuration cross in handshake rounds of a few ring_clk cycles, so the bench allows several rounds.
  localparam int SETTLE_RING_CYCLES = 40;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  string test = "workload";
  logic [31:0] seed = '0;
  real period_ns = 0.909;
  real clock_high = 0.454;
  real clock_low = 0.455;
  real drive_delay = 0.2;
  real ring_drive_delay = 2.5;
  longint cycle = 0;
  real last_rise_ns = 0.0;

  logic [271:0] model_lines [0:4095];
  logic [415:0] stream_lines [0:STREAM_LINES-1];

  logic [63:0] expected_q [$];
  longint expected_edge_q [$];
  int expected_line_q [$];
  bit expected_either_q [$];
  logic [31:0] expected_other_q [$];
  int expected_group_q [$];

  // A load cut short by a core reset may be written or not, and every document after that reset must
  // agree. Each such reset starts a group, and the first document that tells the two apart fixes it.
  int reset_group = 0;
  int settled_group = -1;
  bit settled_written = 0;
  int cut_written = 0;
  int cut_unwritten = 0;
  string expected_stream = "";

  logic [31:0] gap_state = 32'h6d2b_79f5;
  logic [31:0] junk_state = 32'h1f12_3bb5;
  logic [31:0] ready_state = 32'h2545_f491;

  int ready_mode = READY_HIGH;
  bit core_monitor_on = 0;
  bit ring_monitor_on = 0;
  bit ring_follow = 0;
  bit ring_busy = 0;
  bit beats_forbidden = 0;
  bit traffic_stop = 0;
  bit random_gaps = 0;
  bit document_open = 0;

  longint beats_accepted = 0;
  longint docs_admitted = 0;
  longint scores_taken = 0;
  longint latency_max = 0;
  longint first_doc_edge = -1;
  longint last_doc_edge = -1;
  longint timed_docs = 0;
  real first_doc_ns = 0.0;
  bit timing_on = 0;

  bit score_shown = 0;
  bit score_stalled = 0;
  logic [63:0] stalled_data = '0;

  logic [63:0] ring_frame_bytes = '0;
  int ring_frame_length = 0;
  logic [63:0] ring_frames_q [$];
  int ring_lengths_q [$];
  logic ring_in_frame_seen = 1'b0;
  int ring_reset_edges = 0;

  // Report and stop

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.3f ns, cycle %0d)", test, message, $realtime, cycle);
    $finish;
  endtask

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[32*word +: 32] = next_random(junk_state);
    return value;
  endfunction

  // Clocks

  task automatic next_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Core inputs change only at the drive point, a fixed delay after the rising edge. A process that
  // comes back from the ring domain waits for the next drive point first.
  task automatic align();
    if (!clk || $realtime - last_rise_ns < drive_delay - 0.0005 || $realtime - last_rise_ns > drive_delay + 0.0005)
      next_cycle();
  endtask

  task automatic ring_next();
    @(posedge ring_clk);
    #(ring_drive_delay);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_reset_edges <= 0;
    else ring_reset_edges <= ring_reset_edges + 1;
  end

  // Score monitor

  task automatic drop_expected();
    void'(expected_q.pop_front());
    void'(expected_edge_q.pop_front());
    void'(expected_line_q.pop_front());
    void'(expected_either_q.pop_front());
    void'(expected_other_q.pop_front());
    void'(expected_group_q.pop_front());
  endtask

  task automatic clear_expected();
    expected_q.delete();
    expected_edge_q.delete();
    expected_line_q.delete();
    expected_either_q.delete();
    expected_other_q.delete();
    expected_group_q.delete();
  endtask

  task automatic push_expected(input logic [63:0] expected, input logic [31:0] other, input bit either,
                               input longint beat0_edge, input int line, input string name);
    expected_q.push_back(expected);
    expected_other_q.push_back(other);
    expected_either_q.push_back(either);
    expected_edge_q.push_back(beat0_edge);
    expected_line_q.push_back(line);
    expected_group_q.push_back(reset_group);
    expected_stream = name;
  endtask

  // Accept the score with the load written or not, as the first document of the group decided.
  task automatic check_either();
    bit written;
    if (score_data[63:32] != expected_q[0][63:32] ||
        (score_data[31:0] != expected_q[0][31:0] && score_data[31:0] != expected_other_q[0]))
      fail($sformatf("%s line %0d: expected tag %h score %h (load written) or %h (not written), seen tag %h score %h",
                     expected_stream, expected_line_q[0], expected_q[0][63:32], expected_q[0][31:0],
                     expected_other_q[0], score_data[63:32], score_data[31:0]));
    written = score_data[31:0] == expected_q[0][31:0];
    if (settled_group != expected_group_q[0]) begin
      settled_group = expected_group_q[0];
      settled_written = written;
      if (written) cut_written++;
      else cut_unwritten++;
    end else if (written != settled_written) begin
      if (written) fail($sformatf("%s line %0d: scored with the load written, after an earlier document without it",
                                  expected_stream, expected_line_q[0]));
      else fail($sformatf("%s line %0d: scored without the load, after an earlier document with it written",
                          expected_stream, expected_line_q[0]));
    end
  endtask

  // Outputs are sampled at the falling edge, where they hold what the next rising edge will see.
  always @(negedge clk) begin
    if (core_monitor_on) begin
      if (!rst_n) begin
        if (score_valid) fail("score_valid is high during core reset");
        if (s_axis_tready) fail("s_axis_tready is high during core reset");
        score_shown = 0;
        score_stalled = 0;
      end else begin
        if (score_stalled && !score_valid)
          fail($sformatf("score_valid fell while score_ready was low (score %h)", stalled_data));
        if (score_stalled && score_data != stalled_data)
          fail($sformatf("score_data changed from %h to %h while score_ready was low", stalled_data, score_data));
        if (score_valid) begin
          if (expected_q.size() == 0)
            fail($sformatf("unexpected score: tag %h score %h", score_data[63:32], score_data[31:0]));
          if (expected_either_q[0]) check_either();
          else if (score_data != expected_q[0])
            fail($sformatf("%s line %0d: expected tag %h score %h, seen tag %h score %h",
                           expected_stream, expected_line_q[0], expected_q[0][63:32], expected_q[0][31:0],
                           score_data[63:32], score_data[31:0]));
          if (!score_shown) begin
            score_shown = 1;
            if (cycle - expected_edge_q[0] > latency_max) latency_max = cycle - expected_edge_q[0];
          end
          if (score_ready) begin
            drop_expected();
            scores_taken++;
            score_shown = 0;
            score_stalled = 0;
          end else begin
            score_stalled = 1;
            stalled_data = score_data;
          end
        end
      end
    end
  end

  // Score ready patterns

  task automatic ready_loop();
    forever begin
      next_cycle();
      case (ready_mode)
        READY_TOGGLE: score_ready = !score_ready;
        READY_RANDOM: score_ready = next_random(ready_state) % 10 < 7;
        READY_LOW: score_ready = 0;
        default: score_ready = 1;
      endcase
    end
  endtask

  // Ingress beats

  task automatic drive_idle();
    align();
    s_axis_tvalid = 0;
    s_axis_tdata = random_data();
    s_axis_tuser = next_random(junk_state);
    s_axis_tdest = next_random(junk_state) % 2 == 1;
    s_axis_tlast = next_random(junk_state) % 2 == 1;
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      drive_idle();
      next_cycle();
    end
  endtask

  task automatic drive_beat(input logic dest, input logic last, input logic [31:0] user, input logic [255:0] data);
    align();
    s_axis_tvalid = 1;
    s_axis_tdest = dest;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tdata = data;
  endtask

  // Present the driven beat until it is taken. accepted_at numbers the accepting clock edge.
  task automatic wait_accept(output longint accepted_at);
    longint waited;
    logic taken;
    waited = 0;
    taken = 0;
    while (!taken) begin
      @(negedge clk);
      taken = rst_n && s_axis_tready;
      next_cycle();
      waited++;
      if (!taken && waited > 20000) fail("s_axis_tready stayed low for 20000 cycles");
    end
    accepted_at = cycle;
    beats_accepted++;
    if (beats_forbidden) fail("a beat was accepted while ENABLE was 0");
  endtask

  task automatic send(input logic dest, input logic last, input logic [31:0] user, input logic [255:0] data,
                      output longint accepted_at);
    drive_beat(dest, last, user, data);
    wait_accept(accepted_at);
  endtask

  // Resets

  task automatic core_reset(input int hold, input bit in_flight);
    int dropped;
    align();
    rst_n = 0;
    dropped = expected_q.size();
    if (in_flight && dropped == 0) fail("core reset: no score was in flight, so none is seen dropped");
    clear_expected();
    #0.01;
    if (s_axis_tready) fail("s_axis_tready did not fall at once with rst_n");
    if (score_valid) fail("score_valid did not fall at once with rst_n");
    for (int count = 0; count < hold; count++) next_cycle();
    rst_n = 1;
    $display("bench: core reset held for %0d cycles, released at cycle %0d, %0d scores in flight dropped", hold, cycle, dropped);
  endtask

  task automatic ring_reset(input int hold);
    ring_next();
    ring_follow = 0;
    ring_rst_n = 0;
    #0.01;
    if (ring_out_frame) fail("ring_out_frame did not fall at once with ring_rst_n");
    for (int count = 0; count < hold; count++) ring_next();
    ring_rst_n = 1;
    $display("bench: ring reset held for %0d ring cycles, released at %0.1f ns", hold, $realtime);
  endtask

  // Ring monitor

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if (!ring_rst_n) begin
        if (ring_out_frame) fail("ring_out_frame is high during ring reset");
        if (ring_reset_edges >= RING_RELEASE_EDGES && ring_out != 8'h00)
          fail($sformatf("ring_out is %h during ring reset", ring_out));
      end else if (ring_follow && ring_out_frame != ring_in_frame_seen) begin
        fail("ring_out_frame does not follow ring_in_frame one ring_clk later");
      end
      if (ring_out_frame) begin
        if (ring_frame_length == 8) fail("an output frame is longer than 8 bytes");
        ring_frame_bytes[8*ring_frame_length +: 8] = ring_out;
        ring_frame_length++;
      end else if (ring_frame_length > 0) begin
        ring_frames_q.push_back(ring_frame_bytes);
        ring_lengths_q.push_back(ring_frame_length);
        ring_frame_bytes = '0;
        ring_frame_length = 0;
      end
    end
    ring_in_frame_seen = ring_in_frame;
  end

  // Ring frames

  task automatic ring_drive(input logic [63:0] bytes, input int length);
    for (int index = 0; index < length; index++) begin
      ring_next();
      ring_in_frame = 1;
      ring_in = bytes[8*index +: 8];
    end
    ring_next();
    ring_in_frame = 0;
    ring_in = next_random(junk_state);
  endtask

  task automatic ring_collect(input logic [63:0] expected, input int length, input string what);
    for (int count = 0; count < 6 && ring_frames_q.size() == 0; count++) ring_next();
    if (ring_frames_q.size() == 0) fail($sformatf("%s: no frame came out of the ring", what));
    if (ring_lengths_q[0] != length || ring_frames_q[0] != expected)
      fail($sformatf("%s: ring_out frame %h of %0d bytes, expected %h of %0d bytes", what,
                     ring_frames_q[0], ring_lengths_q[0], expected, length));
    void'(ring_frames_q.pop_front());
    void'(ring_lengths_q.pop_front());
  endtask

  task automatic ring_claim();
    while (ring_busy) ring_next();
    ring_busy = 1;
    if (ring_frames_q.size() != 0)
      fail($sformatf("an output frame %h came out of the ring unasked", ring_frames_q[0]));
  endtask

  task automatic ring_frame(input logic [63:0] sent, input int length, input logic [63:0] expected,
                            input int expected_length, input string what);
    ring_claim();
    ring_drive(sent, length);
    ring_collect(expected, expected_length, what);
    ring_busy = 0;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    ring_frame({40'h0, data, 1'b1, address, 8'h00}, 3, {40'h0, data, 1'b1, address, 8'hff}, 3,
               $sformatf("write %h to register %h", data, address));
  endtask

  task automatic ring_read(input logic [6:0] address, input logic [7:0] expected);
    ring_frame({40'h0, 8'h5a, 1'b0, address, 8'h00}, 3, {40'h0, expected, 1'b0, address, 8'hff}, 3,
               $sformatf("read of register %h", address));
  endtask

  task automatic ring_wait(input int cycles);
    for (int count = 0; count < cycles; count++) ring_next();
  endtask

  // Traffic must move within a settle time, or stay stopped through a window.

  task automatic expect_traffic(input string what);
    longint accepted_before;
    accepted_before = beats_accepted;
    for (int count = 0; count < SETTLE_RING_CYCLES && beats_accepted == accepted_before; count++) ring_next();
    if (beats_accepted == accepted_before) fail($sformatf("%s: no beat accepted within %0d ring cycles", what, SETTLE_RING_CYCLES));
  endtask

  task automatic wait_stopped(input string what);
    longint accepted_before;
    ring_wait(SETTLE_RING_CYCLES);
    accepted_before = beats_accepted;
    ring_wait(2);
    if (beats_accepted != accepted_before) fail($sformatf("%s: beats are still accepted", what));
    if (document_open) fail($sformatf("%s: ingress stopped between the beats of a document", what));
  endtask

  task automatic expect_stopped(input int cycles, input string what);
    wait_stopped(what);
    beats_forbidden = 1;
    ring_wait(cycles);
    beats_forbidden = 0;
    $display("bench: %s: no beat accepted for %0d ring cycles", what, cycles);
  endtask

  // Table addresses

  // The case files address tables for eight engines. Tree n of engine e, slot t (n = 16e + t) moves to
  // engine n / TREES_PER_ENGINE, slot n % TREES_PER_ENGINE at other engine counts.
  function automatic logic [13:0] remap(input logic [4:0] table_8, input logic [8:0] row_8);
    int tree;
    int engine;
    int slot;
    logic subtree;
    if (table_8 < 4 || table_8 >= 20) return {table_8, row_8};
    subtree = table_8[0];
    if (subtree && row_8 >= 256) return {table_8, row_8};
    if (!subtree && row_8 >= 16) return {table_8, row_8};
    tree = 16 * ((table_8 - 4) / 2) + (subtree ? int'(row_8[7:4]) : int'(row_8));
    engine = tree / TREES_PER_ENGINE;
    slot = tree % TREES_PER_ENGINE;
    return {5'(4 + 2 * engine + int'(subtree)), subtree ? 9'(16 * slot + int'(row_8[3:0])) : 9'(slot)};
  endfunction

  function automatic bit is_subtree(input logic [4:0] table_number);
    return table_number >= 5 && table_number[0];
  endfunction

  // Model load

  task automatic load_model();
    logic [271:0] line;
    logic [13:0] address;
    logic [255:0] data;
    logic [31:0] junk;
    longint accepted_at;
    longint start;
    int rows;
    for (int index = 0; index < 4096; index++) model_lines[index] = {256'h0, 16'hffff};
    $readmemh("tests/cases/model.hex", model_lines);
    rows = 0;
    while (rows < 4096 && model_lines[rows][15:0] != 16'hffff) rows++;
    if (rows != MODEL_ROWS) fail($sformatf("tests/cases/model.hex holds %0d rows, not %0d", rows, MODEL_ROWS));
    start = cycle;
    for (int index = 0; index < rows; index++) begin
      line = model_lines[index];
      address = remap(line[13:9], line[8:0]);
      data = line[271:16];
      if (is_subtree(address[13:9])) data[255:128] = random_data() >> 128;
      junk = next_random(junk_state);
      send(1, junk[31], {junk[17:0], address}, data, accepted_at);
    end

    // Slots past tree 127 get leaves that would shift every score if they were added.
    for (int slot = 0; slot < TREES_PER_ENGINE; slot++) begin
      if ((ENGINES - 1) * TREES_PER_ENGINE + slot >= TREES) begin
        send(1, 0, {18'h0, 5'(2 * ENGINES + 2), 9'(slot)}, random_data(), accepted_at);
        for (int path = 0; path < 16; path++) begin
          data = random_data();
          data[111:48] = {4{16'h7fff}};
          send(1, 0, {18'h0, 5'(2 * ENGINES + 3), 9'(16 * slot + path)}, data, accepted_at);
        end
      end
    end
    drive_idle();
    $display("bench: model loaded, %0d rows in %0d cycles", rows, cycle - start);
  endtask

  // Streams

  task automatic read_stream(input string name, output int lines);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < STREAM_LINES; index++) stream_lines[index] = '0;
    $readmemh(path, stream_lines);
    lines = 0;
    while (lines < STREAM_LINES && (stream_lines[lines][399:384] & END) == 0) lines++;
    if (lines == STREAM_LINES) fail($sformatf("%s has no end line", path));
  endtask

  function automatic int pick_gap();
    logic [31:0] value;
    value = next_random(gap_state);
    if (value[3:0] < 11) return 0;
    if (value[3:0] < 14) return 1 + int'(value[9:8]);
    return int'(value[14:10]) + 4;
  endfunction

  task automatic wait_drained(input string what);
    for (int count = 0; count < 20000 && expected_q.size() != 0; count++) next_cycle();
    if (expected_q.size() != 0) fail($sformatf("%s: %0d scores still missing after 20000 cycles", what, expected_q.size()));
  endtask

  task automatic check_counters(input logic [7:0] doc_drops, input logic [7:0] load_drops, input string what);
    drive_idle();
    wait_drained(what);
    ring_wait(SETTLE_RING_CYCLES);
    ring_read(DOC_DROPS, doc_drops);
    ring_read(LOAD_DROPS, load_drops);
    $display("bench: %s: DOC_DROPS %0d and LOAD_DROPS %0d as expected", what, doc_drops, load_drops);
  endtask

  // Play one stream. Tags are flipped by tag_flip, so that a stream can be replayed with fresh tags.
  // With stoppable set, the stream ends at the next document once traffic_stop is raised.
  task automatic play(input string name, input logic [31:0] tag_flip, input bit stoppable);
    logic [415:0] line;
    logic [15:0] gap;
    logic [15:0] control;
    logic [31:0] other;
    logic [63:0] expected;
    logic [31:0] user;
    logic [255:0] data;
    logic [13:0] address;
    longint accepted_at;
    longint beat0_edge;
    longint scores_before;
    int cuts_before;
    int lines;
    int count;
    read_stream(name, lines);
    cuts_before = cut_written + cut_unwritten;
    $display("bench: stream %s, %0d lines", name, lines);
    beat0_edge = 0;
    scores_before = scores_taken;
    for (int index = 0; index < lines; index++) begin
      line = stream_lines[index];
      gap = line[415:400];
      control = line[399:384];
      other = line[383:352];
      expected = line[351:288];
      user = line[287:256];
      data = line[255:0];

      if (stoppable && traffic_stop && (control & (TDEST | TLAST)) == 0) break;

      if ((control & CHECK) != 0) begin
        check_counters(expected[15:8], expected[7:0], $sformatf("%s line %0d", name, index + HEADER_LINES + 1));
        continue;
      end

      if (gap != 0 || random_gaps) begin
        if ((control & CORE_RESET) != 0) ready_mode = READY_LOW;
        idle(int'(gap) + (random_gaps ? pick_gap() : 0));
      end

      if ((control & (TDEST | TLAST)) == 0) user = user ^ tag_flip;

      if ((control & CORE_RESET) != 0) begin
        drive_beat(control[0], control[1], user, data);
        ready_mode = READY_HIGH;
        core_reset(int'(expected[7:0]), 1);
      end

      count = (control & REPEAT) != 0 ? int'(expected[15:0]) : 1;
      for (int repeat_index = 0; repeat_index < count; repeat_index++) begin
        if (control[0]) begin
          address = remap(user[13:9], user[8:0] + 9'(repeat_index));
          send(1, control[1], {user[31:14], address}, data, accepted_at);
        end else begin
          send(0, control[1], user, data, accepted_at);
        end
        if ((control & (TDEST | TLAST)) == 0) beat0_edge = accepted_at;
        document_open = (control & (TDEST | TLAST)) == 0;
      end

      // Reset the core a set number of cycles after the load beat was taken
      if ((control & LATE_RESET) != 0) begin
        drive_idle();
        for (int step = 0; step < int'(expected[15:8]); step++) next_cycle();
        reset_group++;
        core_reset(int'(expected[7:0]), 0);
      end

      if ((control & SCORED) != 0) begin
        push_expected({expected[63:32] ^ tag_flip, expected[31:0]}, other, (control & EITHER) != 0, beat0_edge,
                      index + HEADER_LINES + 1, name);
        docs_admitted++;
        if (timing_on) begin
          if (first_doc_edge < 0) begin
            first_doc_edge = beat0_edge;
            first_doc_ns = $realtime;
          end
          last_doc_edge = beat0_edge;
          timed_docs++;
        end
      end
    end
    drive_idle();
    wait_drained(name);
    $display("bench: stream %s done, %0d scores checked", name, scores_taken - scores_before);
    if (cut_written + cut_unwritten != cuts_before)
      $display("bench: of the loads cut short by a core reset, %0d were written and %0d were not, as every later document agreed",
               cut_written, cut_unwritten);
  endtask

  task automatic traffic();
    int pass;
    pass = 0;
    while (!traffic_stop) begin
      pass++;
      play("workload", 32'(pass) << 28, 1);
    end
  endtask

  // Ring register checks during traffic

  task automatic ring_run();
    $display("bench: ring reads of every register");
    ring_read(CONTROL, 8'h01);
    ring_read(DOC_DROPS, 8'd3);
    ring_read(LOAD_DROPS, 8'd2);
    ring_read(7'h03, 8'h00);
    ring_read(7'h40, 8'h00);
    ring_read(7'h7f, 8'h00);

    $display("bench: ring writes to read-only and unused addresses");
    ring_write(DOC_DROPS, 8'h55);
    ring_write(LOAD_DROPS, 8'haa);
    ring_write(7'h33, 8'h77);
    ring_read(DOC_DROPS, 8'd3);
    ring_read(LOAD_DROPS, 8'd2);
    ring_read(7'h33, 8'h00);

    $display("bench: CONTROL bits 7:1 read 0");
    ring_write(CONTROL, 8'hff);
    ring_read(CONTROL, 8'h01);
    expect_traffic("after CONTROL = ff");

    $display("bench: frames for other nodes pass with the hop count decremented");
    ring_frame(64'h00_80_01, 3, 64'h00_80_00, 3, "write for the next node");
    ring_frame(64'h3c_00_02, 3, 64'h3c_00_01, 3, "read for the second node");
    ring_frame(64'h12_00_80_ff, 4, 64'h12_00_80_fe, 4, "write for node 255");
    ring_wait(SETTLE_RING_CYCLES);
    expect_traffic("after frames for other nodes");
    ring_read(CONTROL, 8'h01);

    $display("bench: long and short frames");
    ring_frame(64'h22_11_99_00_00, 5, 64'h22_11_01_00_ff, 5, "five-byte read");
    ring_frame(64'h33_01_80_00, 4, 64'h33_01_80_ff, 4, "four-byte write");
    ring_frame(64'h00, 1, 64'hff, 1, "one-byte frame");
    ring_frame(64'h80_00, 2, 64'h80_ff, 2, "two-byte write frame");
    ring_wait(SETTLE_RING_CYCLES);
    expect_traffic("after short frames");
    ring_read(CONTROL, 8'h01);

    $display("bench: frames one idle cycle apart");
    ring_claim();
    ring_drive(64'h00_01_00, 3);
    ring_drive(64'h00_02_00, 3);
    ring_drive(64'h00_80_03, 3);
    ring_collect(64'h03_01_ff, 3, "first of three frames");
    ring_collect(64'h02_02_ff, 3, "second of three frames");
    ring_collect(64'h00_80_02, 3, "third of three frames");
    ring_busy = 0;

    $display("bench: ENABLE off during traffic");
    ring_write(CONTROL, 8'h00);
    expect_stopped(40, "ENABLE = 0");
    ring_read(CONTROL, 8'h00);
    ring_write(CONTROL, 8'h01);
    expect_traffic("ENABLE back to 1");

    $display("bench: ENABLE off and on in consecutive frames");
    ring_claim();
    ring_drive(64'h00_80_00, 3);
    ring_drive(64'h01_80_00, 3);
    ring_collect(64'h00_80_ff, 3, "ENABLE = 0");
    ring_collect(64'h01_80_ff, 3, "ENABLE = 1");
    ring_busy = 0;
    ring_wait(SETTLE_RING_CYCLES);
    expect_traffic("after ENABLE off and on");
    ring_read(CONTROL, 8'h01);
  endtask

  task automatic ring_reset_run();
    $display("bench: ring reset in mid-traffic, with a frame sent during it");
    ring_read(CONTROL, 8'h01);
    ring_claim();
    ring_next();
    ring_follow = 0;
    ring_rst_n = 0;
    #0.01;
    if (ring_out_frame) fail("ring_out_frame did not fall at once with ring_rst_n");
    fork
      ring_drive(64'h00_80_00, 3);
      expect_traffic("during ring reset");
    join
    ring_wait(2);
    ring_rst_n = 1;

    $display("bench: a frame in progress when the ring node leaves reset is ignored");
    ring_drive(64'h00_00_00_80_00, 5);
    ring_wait(6);
    if (ring_frames_q.size() != 0) fail($sformatf("ring reset: frame %h came out", ring_frames_q[0]));
    ring_follow = 1;
    ring_busy = 0;
    ring_read(CONTROL, 8'h01);
    expect_traffic("after ring reset");

    $display("bench: ring reset in the middle of a frame");
    ring_claim();
    fork
      ring_drive(64'h44_33_22_11_5a_00_00, 7);
      begin
        ring_wait(3);
        ring_follow = 0;
        ring_rst_n = 0;
        #0.01;
        if (ring_out_frame) fail("ring_out_frame did not fall at once with ring_rst_n");
        ring_wait(6);
        ring_rst_n = 1;
      end
    join
    ring_wait(RING_RELEASE_EDGES + 2);
    if (ring_frames_q.size() > 1) fail("ring reset in a frame: more than one frame came out");
    if (ring_frames_q.size() == 1) begin
      if (ring_lengths_q[0] > 3 || ring_frames_q[0] != (64'h44_33_22_11_01_00_ff & ((64'h1 << (8 * ring_lengths_q[0])) - 1)))
        fail($sformatf("ring reset in a frame: frame %h of %0d bytes came out", ring_frames_q[0], ring_lengths_q[0]));
      $display("bench: ring reset cut the output frame after %0d bytes", ring_lengths_q[0]);
      void'(ring_frames_q.pop_front());
      void'(ring_lengths_q.pop_front());
    end
    ring_follow = 1;
    ring_busy = 0;
    ring_read(CONTROL, 8'h01);

    $display("bench: status registers follow the core again after ring reset");
    ring_wait(SETTLE_RING_CYCLES);
    ring_read(DOC_DROPS, 8'd3);
    ring_read(LOAD_DROPS, 8'd2);

    $display("bench: the core keeps ENABLE = 0 while the ring node is held in reset");
    ring_write(CONTROL, 8'h00);
    expect_stopped(20, "ENABLE = 0 before a long ring reset");
    ring_claim();
    beats_forbidden = 1;
    ring_reset(SETTLE_RING_CYCLES);
    beats_forbidden = 0;
    expect_traffic("ENABLE default after a long ring reset");
    ring_wait(RING_RELEASE_EDGES + 2);
    ring_follow = 1;
    ring_busy = 0;
    ring_read(CONTROL, 8'h01);

    $display("bench: ring reset after two ENABLE writes delivers ENABLE = 1");
    ring_write(CONTROL, 8'h01);
    ring_write(CONTROL, 8'h00);
    expect_stopped(20, "ENABLE = 0 before ring reset");
    ring_claim();
    ring_reset(3);
    expect_traffic("ENABLE default after ring reset");
    ring_wait(RING_RELEASE_EDGES + 2);
    ring_follow = 1;
    ring_busy = 0;
    ring_read(CONTROL, 8'h01);

    $display("bench: frame on the first ring_clk edge the node takes after ring reset");
    ring_claim();
    ring_reset(4);
    ring_wait(RING_RELEASE_EDGES - 1);
    ring_follow = 1;
    ring_drive(64'h00_80_00, 3);
    ring_collect(64'h00_80_ff, 3, "first frame after ring reset");
    ring_busy = 0;
    expect_stopped(20, "ENABLE = 0 from the first frame");
    ring_write(CONTROL, 8'h01);
    expect_traffic("ENABLE back to 1");
    ring_read(CONTROL, 8'h01);
    ring_read(DOC_DROPS, 8'd3);
    ring_read(LOAD_DROPS, 8'd2);
  endtask

  // A core reset with ENABLE at 0 leaves CONTROL alone, and the core takes 0 from its fresh copy.
  task automatic core_reset_disabled();
    $display("bench: core reset with ENABLE = 0, the ring read during it");
    ring_write(CONTROL, 8'h00);
    wait_stopped("ENABLE = 0");
    beats_forbidden = 1;
    fork
      core_reset(120, 0);
      begin
        ring_next();
        ring_read(CONTROL, 8'h00);
        if (rst_n) fail("the ring read did not finish within the core reset");
      end
    join
    ring_wait(SETTLE_RING_CYCLES);
    ring_read(CONTROL, 8'h00);
    ring_read(DOC_DROPS, 8'd0);
    ring_read(LOAD_DROPS, 8'd0);
    beats_forbidden = 0;
    ring_write(CONTROL, 8'h01);
    expect_traffic("ENABLE = 1 after core reset");
  endtask

  // The core leaves reset only with a fresh copy of CONTROL, which cannot come while the ring node is in reset.
  task automatic core_reset_ring_held();
    logic [415:0] first;
    logic [415:0] second;
    longint accepted_at;
    longint beat0_edge;
    int lines;
    $display("bench: core reset while the ring node is held in reset, a document offered throughout");
    read_stream("workload", lines);
    first = stream_lines[0];
    second = stream_lines[1];
    ring_claim();
    ring_next();
    ring_follow = 0;
    ring_rst_n = 0;
    ring_wait(4);
    core_reset(6, 0);
    drive_beat(0, 0, first[287:256] ^ 32'he000_0000, first[255:0]);
    for (int count = 0; count < 400; count++) begin
      @(negedge clk);
      if (s_axis_tready) fail("s_axis_tready rose after a core reset while the ring node was in reset");
      next_cycle();
    end
    ring_next();
    ring_rst_n = 1;
    wait_accept(beat0_edge);
    send(0, 1, second[287:256], second[255:0], accepted_at);
    push_expected({second[351:320] ^ 32'he000_0000, second[319:288]}, 0, 0, beat0_edge, HEADER_LINES + 2, "workload");
    drive_idle();
    wait_drained("document after the ring release");
    ring_wait(RING_RELEASE_EDGES + 2);
    ring_follow = 1;
    ring_busy = 0;
    ring_read(CONTROL, 8'h01);
    $display("bench: the document waited for the ring release and was scored");
  endtask

  // Figures of the sustained workload

  task automatic report_timing();
    real interval;
    if (timed_docs < 2) fail("the workload admitted fewer than two documents");
    interval = real'(last_doc_edge - first_doc_edge) / real'(timed_docs - 1);
    $display("bench: %0d documents, mean interval %0.2f cycles, largest latency %0d cycles", timed_docs, interval, latency_max);
    $display("FIGURE doc_interval_cycles %0.3f", interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0.1f", first_doc_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (interval > real'(DOC_INTERVAL) + 0.001)
      fail($sformatf("mean document interval %0.2f cycles exceeds %0d at %0d engines", interval, DOC_INTERVAL, ENGINES));
  endtask

  // Runs

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      gap_state = gap_state ^ seed;
      ready_state = ready_state ^ (seed << 7);
      junk_state = junk_state ^ (seed << 13);
    end
    clock_high = $floor(period_ns * 500.0) / 1000.0;
    clock_low = period_ns - clock_high;
    drive_delay = clock_high / 2.0;

    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    score_ready = 1;
    ring_in = 8'h00;
    ring_in_frame = 0;
    scan_en = 0;
    scan_in = 8'h00;
    s_axis_tvalid = 0;
    s_axis_tdest = 0;
    s_axis_tlast = 0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    $display("bench: test %s, seed %0d, clk period %0.3f ns, ENGINES %0d", test, seed, period_ns, ENGINES);

    fork
      forever begin
        #(clock_low) clk = 1;
        #(clock_high) clk = 0;
      end
      begin
        #3.3;
        forever begin
          ring_clk = 1;
          #5.0 ring_clk = 0;
          #5.0;
        end
      end
      begin
        #150000;
        fail("watchdog: the run did not finish within 150 us");
      end
    join_none

    // Reset both domains together at start
    #1.0;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    core_monitor_on = 1;
    ring_monitor_on = 1;
    ring_wait(2);
    ring_rst_n = 1;
    next_cycle();
    rst_n = 1;
    fork
      ready_loop();
    join_none
    ring_wait(RING_RELEASE_EDGES + 2);
    ring_follow = 1;

    load_model();

    case (test)
      "workload": begin
        timing_on = 1;
        play("workload", 0, 0);
        timing_on = 0;
        report_timing();
      end
      "ready": begin
        fork
          begin
            wait (docs_admitted >= 30);
            ready_mode = READY_TOGGLE;
            wait (docs_admitted >= 70);
            ready_mode = READY_LOW;
            for (int count = 0; count < 100; count++) next_cycle();
            ready_mode = READY_HIGH;
            wait (docs_admitted >= 100);
            ready_mode = READY_RANDOM;
            wait (docs_admitted >= 140);
            ready_mode = READY_LOW;
            for (int count = 0; count < 100; count++) next_cycle();
            ready_mode = READY_TOGGLE;
          end
        join_none
        play("workload", 0, 0);
      end
      "gaps": begin
        random_gaps = 1;
        ready_mode = READY_RANDOM;
        play("workload", 0, 0);
      end
      "loads": play("loads", 0, 0);
      "malformed": play("malformed", 0, 0);
      "random": begin
        random_gaps = 1;
        ready_mode = READY_RANDOM;
        play("random", 0, 0);
      end
      "extremes": play("extremes", 0, 0);
      "ring": begin
        play("prefix", 0, 0);
        fork
          traffic();
          begin
            ring_run();
            traffic_stop = 1;
          end
        join
      end
      "ring_reset": begin
        play("prefix", 0, 0);
        fork
          traffic();
          begin
            ring_reset_run();
            traffic_stop = 1;
          end
        join
      end
      "core_reset": begin
        play("reset", 0, 0);
        fork
          traffic();
          begin
            core_reset_disabled();
            ring_wait(SETTLE_RING_CYCLES);
            traffic_stop = 1;
          end
        join
        core_reset_ring_held();
      end
      "engines": begin
        timing_on = 1;
        play("workload", 0, 0);
        timing_on = 0;
        report_timing();
        play("extremes", 0, 0);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Nothing more may come out once every expected score is taken.
    drive_idle();
    wait_drained("end of run");
    for (int count = 0; count < 200; count++) next_cycle();
    if (expected_q.size() != 0) fail("scores missing at the end of the run");
    $display("bench: %0d beats accepted, %0d scores checked", beats_accepted, scores_taken);
    $display("BENCH PASS");
    $finish;
  end

endmodule
