// Reset cases testbench

`timescale 1ns / 1ps

module reset_cases_tb;

  parameter int ENGINES = 8;

  localparam int TREES_PER_ENGINE = (128 + ENGINES - 1) / ENGINES;
  localparam int DOC_INTERVAL = TREES_PER_ENGINE > 16 ? TREES_PER_ENGINE : 16;
  localparam int GAP_LIMIT = 3 * DOC_INTERVAL;

  localparam real CLOCK_HIGH = 0.454;
  localparam real CLOCK_LOW = 0.455;
  localparam real CLOCK_PERIOD = CLOCK_HIGH + CLOCK_LOW;
  localparam real DRIVE_DELAY = 0.227;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_DRIVE_DELAY = 2.5;

  // The ring node runs again from the fifth edge after ring_rst_n rises, and
  // a CONTROL write or a status snapshot is given 20 ring cycles to cross.
  localparam int RING_RELEASE_EDGES = 4;
  localparam int SETTLE_RING_CYCLES = 20;

  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] DOC_DROPS = 7'h01;
  localparam logic [6:0] LOAD_DROPS = 7'h02;

  localparam int STREAM_IDLE = 0;
  localparam int STREAM_DOCUMENTS = 1;
  localparam int STREAM_MANUAL = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tuser = '0;
  logic s_axis_tdest = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] score_data;
  logic score_valid;
  logic score_ready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  borax_tse #(.ENGINES(ENGINES)) dut (.*);

  string test_case = "ring_enable_on";
  int phase_errors = 0;
  int phases_failed = 0;
  int phases_run = 0;
  logic [31:0] random_state = 32'h6d2b_79f5;

  // Clocks

  initial begin
    forever begin
      #(CLOCK_LOW) clk = 1'b1;
      #(CLOCK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[32*word +: 32] = next_random();
    return value;
  endfunction

  // Report a phase failure

  task automatic phase_fail(input string message);
    $display("reset_cases: %s: FAIL, %s (at %0.3f ns)", test_case, message, $realtime);
    phase_errors++;
  endtask

  // Stream master

  int stream_mode = STREAM_IDLE;
  bit second_beat = 0;
  longint cycle = 0;
  longint beats_accepted = 0;
  logic [287:0] beat_queue [$];
  logic [1:0] beat_kind_queue [$];

  bit window_on = 0;
  longint window_start = 0;
  longint window_accepts = 0;
  longint window_last = 0;
  longint window_max_gap = 0;
  longint window_first = 0;
  longint release_wait_max = 0;

  task automatic drive_document_beat();
    s_axis_tvalid = 1'b1;
    s_axis_tdest = 1'b0;
    s_axis_tlast = second_beat;
    s_axis_tuser = next_random();
    s_axis_tdata = random_data();
  endtask

  // The handshake is taken from the values at the edge, as the DUT sees them.
  // A beat stays on the port until it is taken, whatever the mode.
  always begin
    logic taken;
    @(posedge clk);
    cycle++;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      beats_accepted++;
      if (window_on) begin
        if (cycle - window_last > window_max_gap) window_max_gap = cycle - window_last;
        if (window_accepts == 0) window_first = cycle;
        window_last = cycle;
        window_accepts++;
      end
    end
    #(DRIVE_DELAY);
    if (stream_mode != STREAM_MANUAL && (taken || !s_axis_tvalid)) begin
      if (taken && !s_axis_tdest) second_beat = !s_axis_tlast;
      if (stream_mode == STREAM_DOCUMENTS || second_beat) begin
        drive_document_beat();
      end else if (beat_queue.size() != 0) begin
        {s_axis_tuser, s_axis_tdata} = beat_queue.pop_front();
        {s_axis_tdest, s_axis_tlast} = beat_kind_queue.pop_front();
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic queue_beat(input logic dest, input logic last, input logic [31:0] user, input logic [255:0] data);
    beat_queue.push_back({user, data});
    beat_kind_queue.push_back({dest, last});
  endtask

  // Let the beat on the port be taken, then go idle
  task automatic stream_stop();
    int waited;
    stream_mode = STREAM_IDLE;
    waited = 0;
    while ((s_axis_tvalid || beat_queue.size() != 0) && waited < 4000) begin
      next_cycle();
      waited++;
    end
    if (s_axis_tvalid || beat_queue.size() != 0) begin
      phase_fail("the stream did not drain within 4000 cycles");
      beat_queue.delete();
      beat_kind_queue.delete();
      s_axis_tvalid = 1'b0;
    end
    second_beat = 0;
  endtask

  task automatic window_open();
    window_start = cycle;
    window_last = cycle;
    window_accepts = 0;
    window_max_gap = 0;
    window_on = 1;
  endtask

  // Close the window and count its tail as a gap
  task automatic window_close();
    window_on = 0;
    if (cycle - window_last > window_max_gap) window_max_gap = cycle - window_last;
  endtask

  // Ring driver and output frames

  logic [63:0] frame_bytes = '0;
  int frame_length = 0;
  logic [63:0] frames_q [$];
  int lengths_q [$];

  always @(negedge ring_clk) begin
    if (ring_out_frame) begin
      if (frame_length < 8) frame_bytes[8*frame_length +: 8] = ring_out;
      frame_length++;
    end else if (frame_length > 0) begin
      frames_q.push_back(frame_bytes);
      lengths_q.push_back(frame_length);
      frame_bytes = '0;
      frame_length = 0;
    end
  end

  task automatic ring_next();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
  endtask

  task automatic ring_wait(input int cycles);
    for (int count = 0; count < cycles; count++) ring_next();
  endtask

  // Drive a frame, one byte after each edge, then a low cycle
  task automatic ring_drive(input logic [7:0] hops, input logic [7:0] command, input logic [7:0] data);
    logic [23:0] bytes;
    bytes = {data, command, hops};
    for (int index = 0; index < 3; index++) begin
      ring_next();
      ring_in_frame = 1'b1;
      ring_in = bytes[8*index +: 8];
    end
    ring_next();
    ring_in_frame = 1'b0;
    ring_in = next_random();
  endtask

  task automatic ring_access(input logic [6:0] address, input bit write, input logic [7:0] data,
                             output logic [7:0] value, output bit ok);
    logic [63:0] frame;
    frames_q.delete();
    lengths_q.delete();
    ring_drive(8'h00, {write, address}, data);
    for (int count = 0; count < 6 && frames_q.size() == 0; count++) ring_next();
    frame = frames_q.size() != 0 ? frames_q[0] : '0;
    ok = frames_q.size() == 1 && lengths_q[0] == 3 && frame[15:0] == {write, address, 8'hff};
    value = ok ? frame[23:16] : 8'hxx;
    if (!ok) phase_fail($sformatf("ring access to %h: no proper frame came back", address));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] value, output bit ok);
    ring_access(address, 1'b0, 8'h5a, value, ok);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] value;
    bit ok;
    ring_access(address, 1'b1, data, value, ok);
  endtask

  task automatic expect_control(input logic [7:0] expected, input string what);
    logic [7:0] value;
    bit ok;
    ring_read(CONTROL, value, ok);
    if (ok && value != expected) phase_fail($sformatf("%s: CONTROL reads %h, expected %h", what, value, expected));
  endtask

  // Status snapshot monitor
  // The ring copies status_hold on the second edge after the first
  // synchronizer stage sampled the request high. Changes are kept with their
  // times and checked a nanosecond after the copy edge, so that a change in the
  // same time step as the copy edge counts as well.

  real hold_changes [$];
  real request_seen_ns = -1.0;
  bit snapshot_armed = 0;
  int snapshot_faults = 0;
  int snapshot_copies = 0;

  always @(dut.u_config_ring.status_hold) begin
    if (snapshot_armed) hold_changes.push_back($realtime);
  end

  always @(posedge dut.u_config_ring.u_status_req_sync.stage) begin
    request_seen_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    if (snapshot_armed && dut.u_config_ring.status_copy === 1'b1 && dut.u_config_ring.ring_srst === 1'b0)
      check_snapshot($realtime, request_seen_ns);
  end

  task automatic check_snapshot(input real copy_ns, input real seen_ns);
    fork
      begin
        #1.0;
        snapshot_copies++;
        foreach (hold_changes[index]) begin
          if (hold_changes[index] >= seen_ns - 0.0005 && hold_changes[index] <= copy_ns + 0.0005) begin
            snapshot_faults++;
            $display("reset_cases: %s: status_hold changed at %0.3f ns, after the request was seen at %0.3f ns and by the copy edge at %0.3f ns",
                     test_case, hold_changes[index], seen_ns, copy_ns);
            break;
          end
        end
        while (hold_changes.size() != 0 && hold_changes[0] < copy_ns - 200.0) void'(hold_changes.pop_front());
      end
    join_none
  endtask

  // Both resets, then wait for the core to take ENABLE

  task automatic start();
    int waited;
    snapshot_armed = 0;
    stream_mode = STREAM_IDLE;
    beat_queue.delete();
    beat_kind_queue.delete();
    second_beat = 0;
    ring_next();
    s_axis_tvalid = 1'b0;
    ring_in_frame = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(4);
    ring_rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    ring_wait(RING_RELEASE_EDGES + 2);
    waited = 0;
    while (!s_axis_tready && waited < 2000) begin
      next_cycle();
      waited++;
    end
    if (!s_axis_tready) phase_fail("s_axis_tready did not rise after both resets");
    ring_wait(12);
    hold_changes.delete();
    snapshot_armed = 1;
  endtask

  task automatic phase_begin();
    phase_errors = 0;
    start();
  endtask

  task automatic phase_end(input string label);
    phases_run++;
    if (phase_errors != 0) phases_failed++;
    $display("reset_cases: %s %s: %s", test_case, label, phase_errors != 0 ? "FAIL" : "pass");
  endtask

  // Ring reset alone
  // A CONTROL write is cut by ring_rst_n, which falls after its byte 2 is
  // driven and before the edge that samples it, and stays low 40 cycles.
  // The delay counts ring cycles from the byte 2 edge of the previous write.

  task automatic ring_cut(input int delay, input logic [7:0] cut_data, input bit enable_before);
    logic [7:0] value;
    bit ok;
    logic [23:0] bytes;

    // start the documents
    stream_mode = STREAM_DOCUMENTS;
    ring_wait(4);

    // write ENABLE as it stands before the cut
    ring_drive(8'h00, {1'b1, CONTROL}, {7'h00, enable_before});
    ring_wait(delay - 4);

    // send the cut frame and drop ring_rst_n before its byte 2 edge
    bytes = {cut_data, 1'b1, CONTROL, 8'h00};
    if (!enable_before) begin
      window_open();
    end
    for (int index = 0; index < 3; index++) begin
      ring_next();
      ring_in_frame = 1'b1;
      ring_in = bytes[8*index +: 8];
    end
    #(RING_PERIOD / 2.0 - RING_DRIVE_DELAY);
    if (enable_before) begin
      window_open();
    end
    ring_rst_n = 1'b0;
    #0.01;
    if (ring_out_frame) phase_fail("ring_out_frame did not fall at once with ring_rst_n");
    ring_next();
    ring_in_frame = 1'b0;
    ring_wait(39);
    window_close();
    ring_rst_n = 1'b1;

    // check the traffic during the ring reset
    if (enable_before && window_max_gap > GAP_LIMIT)
      phase_fail($sformatf("no beat accepted for %0d cycles during the ring reset, ENABLE was 1", window_max_gap));
    if (!enable_before && window_accepts != 0)
      phase_fail($sformatf("%0d beats accepted from the cut frame to the ring release, ENABLE was 0", window_accepts));

    // read CONTROL after the release and see the stream go on
    window_open();
    ring_wait(RING_RELEASE_EDGES + 1);
    expect_control(8'h01, "after the ring release");
    ring_wait(SETTLE_RING_CYCLES);
    window_close();
    if (window_accepts == 0) phase_fail("the stream did not go on after the ring release");
    stream_stop();
  endtask

  // Ring reset with the core reset
  // ring_rst_n falls first by offset_ns, then rst_n. The core reset lasts
  // four clk edges and the ring reset 60 ring cycles, with beats offered.

  task automatic both_resets(input real phase_ns, input real offset_ns);
    longint release_cycle;

    // place the ring reset against the CONTROL handshake
    @(posedge dut.u_config_ring.cfg_req);
    #(phase_ns);
    ring_rst_n = 1'b0;
    if (offset_ns > 0.0) #(offset_ns);
    rst_n = 1'b0;
    window_open();
    stream_mode = STREAM_DOCUMENTS;
    #0.01;
    if (s_axis_tready) phase_fail("s_axis_tready did not fall at once with rst_n");

    // release the core after four edges and the ring after 60 cycles
    fork
      begin
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
    join_none
    #(60.0 * RING_PERIOD - offset_ns - 0.01);
    ring_rst_n = 1'b1;
    release_cycle = cycle;

    // check that no beat is taken until the ring node runs again
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    window_close();
    if (window_accepts != 0)
      phase_fail($sformatf("%0d beats accepted with the ring node in reset, the first %0d cycles after rst_n fell",
                           window_accepts, window_first - window_start));

    // see the stream start within the settle time
    window_open();
    ring_wait(SETTLE_RING_CYCLES);
    window_close();
    if (window_accepts == 0) phase_fail("no beat accepted after the ring release");
    else release_wait_max = window_first - release_cycle > release_wait_max ? window_first - release_cycle : release_wait_max;
    stream_stop();
  endtask

  // Core reset against the status handshake
  // Drops are counted first, and DOC_DROPS must reach the ring. The core
  // reset then falls offset_ns after the first synchronizer stage took the
  // request, and ring reads during and after it may return the old count or 0.

  localparam logic [7:0] DOC_DROP_COUNT = 8'h83;
  localparam logic [7:0] LOAD_DROP_COUNT = 8'h02;

  task automatic status_cut(input real offset_ns);
    logic [7:0] value;
    bit ok;
    bit seen;
    int faults_before;

    // count the drops
    for (int count = 0; count < DOC_DROP_COUNT; count++) queue_beat(1'b0, 1'b1, next_random(), random_data());
    for (int count = 0; count < LOAD_DROP_COUNT; count++) queue_beat(1'b1, 1'b0, {18'h0, 5'd31, 9'd0}, random_data());
    stream_stop();
    seen = 0;
    for (int attempt = 0; attempt < 6 && !seen; attempt++) begin
      ring_read(DOC_DROPS, value, ok);
      seen = ok && value == DOC_DROP_COUNT;
    end
    if (!seen) phase_fail($sformatf("DOC_DROPS did not reach %h before the core reset", DOC_DROP_COUNT));
    ring_read(LOAD_DROPS, value, ok);
    if (ok && value != LOAD_DROP_COUNT) phase_fail($sformatf("LOAD_DROPS reads %h, expected %h", value, LOAD_DROP_COUNT));

    // reset the core at the offset and read the counters during and after it
    faults_before = snapshot_faults;
    @(posedge dut.u_config_ring.u_status_req_sync.stage);
    fork
      begin
        #(offset_ns);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        for (int count = 0; count < 6; count++) begin
          ring_read(count % 2 == 0 ? DOC_DROPS : LOAD_DROPS, value, ok);
          if (ok && value != 8'h00 && value != (count % 2 == 0 ? DOC_DROP_COUNT : LOAD_DROP_COUNT))
            phase_fail($sformatf("%s reads %h after the core reset, neither the old count nor 0",
                                 count % 2 == 0 ? "DOC_DROPS" : "LOAD_DROPS", value));
        end
      end
    join

    // read the cleared counts
    ring_wait(SETTLE_RING_CYCLES);
    ring_read(DOC_DROPS, value, ok);
    if (ok && value != 8'h00) phase_fail($sformatf("DOC_DROPS reads %h once settled after the core reset, expected 0", value));
    ring_read(LOAD_DROPS, value, ok);
    if (ok && value != 8'h00) phase_fail($sformatf("LOAD_DROPS reads %h once settled after the core reset, expected 0", value));
    ring_wait(4);
    if (snapshot_faults != faults_before)
      phase_fail("status_hold changed while the ring was taking its snapshot");
  endtask

  // Load beat held at the port across the fall of rst_n
  // rst_n falls 50 ps before edge E1. The beat is on the port from E1 or
  // from E2, and the master holds it because s_axis_tready is low. The row is
  // read from the macro model just before s_axis_tready rises again.

  function automatic logic [255:0] table_row(input int table_number);
    if (table_number == 0) return dut.u_lane0.u_coarse.u_macro.memory[40];
    return dut.gen_engine[0].u_engine.u_top.u_macro.memory[60];
  endfunction

  task automatic load_cut(input int table_number, input int offered_edge, output string outcome);
    logic [31:0] user;
    logic [255:0] old_data;
    logic [255:0] new_data;
    logic [255:0] seen;
    int waited;

    user = {18'h0, 5'(table_number), table_number == 0 ? 9'd40 : 9'd60};
    old_data = random_data();
    new_data = random_data();

    // write the old row
    queue_beat(1'b1, 1'b0, user, old_data);
    stream_stop();
    repeat (60) next_cycle();
    if (table_row(table_number) !== old_data) begin
      phase_fail($sformatf("table %0d: the old row was not written", table_number));
      outcome = "not measured";
      return;
    end

    // offer the new row around the fall of rst_n
    stream_mode = STREAM_MANUAL;
    next_cycle();
    if (!s_axis_tready) phase_fail("s_axis_tready is low before the cut");
    if (offered_edge == 1) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 1'b1;
      s_axis_tlast = 1'b0;
      s_axis_tuser = user;
      s_axis_tdata = new_data;
    end
    #(CLOCK_PERIOD - DRIVE_DELAY - 0.05);
    rst_n = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY);
    if (offered_edge == 2) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 1'b1;
      s_axis_tlast = 1'b0;
      s_axis_tuser = user;
      s_axis_tdata = new_data;
    end
    repeat (3) next_cycle();
    rst_n = 1'b1;

    // look at the row before the port can take the beat
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!s_axis_tready && waited < 4000);
    seen = table_row(table_number);
    if (seen === new_data) outcome = "written whole";
    else if (seen === old_data) outcome = "not written";
    else outcome = "torn";

    // let the port take the beat and check the row
    stream_mode = STREAM_IDLE;
    stream_stop();
    repeat (60) next_cycle();
    if (table_row(table_number) !== new_data) phase_fail($sformatf("table %0d: the beat taken after the reset was not written", table_number));
  endtask

  // Beats offered by hand
  // A beat is driven after an edge and held until the master counts it taken.

  task automatic send_beat(input logic dest, input logic last, input logic [31:0] user, input logic [255:0] data);
    longint accepted_before;
    int waited;
    accepted_before = beats_accepted;
    s_axis_tvalid = 1'b1;
    s_axis_tdest = dest;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tdata = data;
    waited = 0;
    while (beats_accepted == accepted_before && waited < 4000) begin
      next_cycle();
      waited++;
    end
    s_axis_tvalid = 1'b0;
    if (beats_accepted == accepted_before) phase_fail("a beat was not accepted within 4000 cycles");
  endtask

  task automatic offer_beat(input logic dest, input logic last, input logic [31:0] user, input logic [255:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tdest = dest;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tdata = data;
  endtask

  // Random model
  // Every row of every table is written, so that no score depends on an
  // unwritten row. The bench keeps the lane tables to pick the rows under test.

  localparam int TABLES = borax_pkg::table_count(ENGINES);

  logic [255:0] lane_rows [4][256];

  function automatic int rows_of(input int table_number);
    if (table_number < 4) return table_number % 2 == 1 ? 256 : 64;
    return table_number % 2 == 1 ? borax_pkg::subtree_rows(ENGINES) : 64;
  endfunction

  task automatic load_model();
    logic [255:0] data;
    longint first;
    stream_mode = STREAM_MANUAL;
    first = cycle;
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      for (int row = 0; row < rows_of(table_number); row++) begin
        data = random_data();
        if (table_number < 4) lane_rows[table_number][row] = data;
        send_beat(1'b1, 1'b0, {18'h0, 5'(table_number), 9'(row)}, data);
      end
    end
    repeat (60) next_cycle();
    $display("reset_cases: %s: model of %0d tables loaded in %0d cycles", test_case, TABLES, cycle - first);
  endtask

  function automatic logic [255:0] lane_table_row(input int table_number, input int row);
    case (table_number)
      0: return dut.u_lane0.u_coarse.u_macro.memory[row];
      1: return dut.u_lane0.u_fine.u_macro.memory[row];
      2: return dut.u_lane1.u_coarse.u_macro.memory[row];
      default: return dut.u_lane1.u_fine.u_macro.memory[row];
    endcase
  endfunction

  // Entry 0 of a boundary row is never compared.
  function automatic int bucket(input logic [255:0] row, input logic [15:0] value);
    int count;
    count = 0;
    for (int index = 1; index < 16; index++) begin
      if (row[16*index +: 16] <= value) count++;
    end
    return count;
  endfunction

  // Move the bucket of value to the far end of the row
  function automatic logic [255:0] far_row(input logic [255:0] old_row, input logic [15:0] value);
    logic [255:0] row;
    logic [31:0] draw;
    bit to_top;
    to_top = bucket(old_row, value) < 8;
    row = random_data();
    for (int index = 1; index < 16; index++) begin
      draw = next_random();
      row[16*index +: 16] = to_top ? 16'(draw % (32'(value) + 1)) : 16'(32'(value) + 1 + draw % (32'hffff - 32'(value)));
    end
    return row;
  endfunction

  // Documents and their scores

  localparam int DOCUMENTS = 12;

  logic [255:0] document_beat0 [DOCUMENTS];
  logic [255:0] document_beat1 [DOCUMENTS];
  logic [31:0] document_tag [DOCUMENTS];
  logic [63:0] scored [DOCUMENTS];
  logic [63:0] scores_q [$];

  // Sample mid-cycle, where score_valid and score_data are settled for the next edge
  always @(negedge clk) begin
    if (score_valid === 1'b1 && score_ready) scores_q.push_back(score_data);
  end

  task automatic score_documents(input string what);
    int waited;
    scores_q.delete();
    for (int index = 0; index < DOCUMENTS; index++) begin
      send_beat(1'b0, 1'b0, document_tag[index], document_beat0[index]);
      send_beat(1'b0, 1'b1, next_random(), document_beat1[index]);
    end
    waited = 0;
    while (scores_q.size() < DOCUMENTS && waited < 4000) begin
      next_cycle();
      waited++;
    end
    if (scores_q.size() != DOCUMENTS)
      phase_fail($sformatf("%s: %0d of %0d scores came out", what, scores_q.size(), DOCUMENTS));
    for (int index = 0; index < DOCUMENTS; index++) begin
      scored[index] = index < scores_q.size() ? scores_q[index] : 64'hx;
      if ($isunknown(scored[index]) || scored[index][63:32] !== document_tag[index]) begin
        phase_fail($sformatf("%s: document %0d came out as %h, tag %h expected", what, index, scored[index], document_tag[index]));
        break;
      end
    end
  endtask

  // Refused load beat
  // rst_n falls fall_ps after edge E0, so s_axis_tready is low on E1 and E2
  // while the core may still take a beat on them. The beat is offered after
  // E0 or after E1 and dropped after its last edge while rst_n is low. Every
  // document reads the row under test, and its scores must be those of the old
  // row. The new row is then loaded through the port to see whether the
  // scores tell the two rows apart.

  task automatic refused_row(input int table_number, input int offered_edge, input int held_edges,
                             input int fall_ps, input int reset_edges, output bit taken, output bit told_apart);
    int lane;
    int index;
    int row;
    int differ;
    int first_differ;
    logic [15:0] value;
    logic [31:0] user;
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [63:0] reference [DOCUMENTS];

    stream_mode = STREAM_MANUAL;
    taken = 0;
    told_apart = 0;

    // pick a row that every document reads
    lane = table_number / 2;
    index = int'(next_random() % 16);
    value = 16'(next_random() % 32'hffff);
    row = table_number % 2 == 0 ? index : 16 * index + bucket(lane_rows[2 * lane][index], value);
    old_row = lane_rows[table_number][row];
    new_row = far_row(old_row, value);
    user = {18'h0, 5'(table_number), 9'(row)};
    for (int document = 0; document < DOCUMENTS; document++) begin
      document_tag[document] = next_random();
      document_beat0[document] = random_data();
      document_beat1[document] = random_data();
      if (lane == 0) document_beat0[document][16*index +: 16] = value;
      else document_beat1[document][16*index +: 16] = value;
    end

    // score the documents with the old row
    score_documents("before the cut");
    reference = scored;

    // offer the new row around the fall of rst_n
    next_cycle();
    if (!s_axis_tready) phase_fail("s_axis_tready is low before the cut");
    @(posedge clk);
    fork
      begin
        #(fall_ps / 1000.0);
        rst_n = 1'b0;
      end
      begin
        if (offered_edge == 1) begin
          #(DRIVE_DELAY);
          offer_beat(1'b1, 1'b0, user, new_row);
        end
      end
    join
    @(negedge clk);
    if (s_axis_tready !== 1'b0) phase_fail("s_axis_tready is not low before E1");
    if (dut.u_ingress.load_beat === 1'b1) taken = 1;
    @(posedge clk);
    #(DRIVE_DELAY);
    if (offered_edge == 2) offer_beat(1'b1, 1'b0, user, new_row);
    else if (held_edges == 1) s_axis_tvalid = 1'b0;
    @(negedge clk);
    if (s_axis_tready !== 1'b0) phase_fail("s_axis_tready is not low before E2");
    if (dut.u_ingress.load_beat === 1'b1) taken = 1;
    @(posedge clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    repeat (reset_edges - 2) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // score the documents again from the first cycle after the reset
    score_documents("after the reset");
    differ = 0;
    first_differ = -1;
    for (int document = 0; document < DOCUMENTS; document++) begin
      if (scored[document] !== reference[document]) begin
        differ++;
        if (first_differ < 0) first_differ = document;
      end
    end
    if (differ != 0)
      phase_fail($sformatf("%0d of %0d scores differ from those with the old row, document %0d scored %h, expected %h",
                           differ, DOCUMENTS, first_differ, scored[first_differ], reference[first_differ]));
    if (lane_table_row(table_number, row) !== old_row)
      phase_fail($sformatf("table %0d row %0d no longer holds the old row after the reset", table_number, row));

    // load the new row through the port and score once more
    send_beat(1'b1, 1'b0, user, new_row);
    lane_rows[table_number][row] = new_row;
    score_documents("with the new row");
    for (int document = 0; document < DOCUMENTS; document++) begin
      if (scored[document] !== reference[document]) told_apart = 1;
    end
  endtask

  // Refused drop
  // DOC_DROPS holds 39 and LOAD_DROPS 5 when rst_n falls between E0 and E1,
  // with a one-beat document or a load to a missing table offered after E0.
  // E0 is drawn from the 16 clk edges after the status request falls in the
  // ring, which include the edge three before the one on which status_hold
  // takes the counters. Every ring read, and every value that the ring's copy
  // takes, must give the old count and then 0.

  localparam logic [7:0] DOC_DROPS_BEFORE = 8'd39;
  localparam logic [7:0] LOAD_DROPS_BEFORE = 8'd5;
  localparam logic [4:0] MISSING_TABLE = 5'd31;

  bit drops_watched = 0;
  logic [7:0] doc_drops_copies [$];
  logic [7:0] load_drops_copies [$];

  always @(dut.u_config_ring.ring_doc_drops) begin
    if (drops_watched) doc_drops_copies.push_back(dut.u_config_ring.ring_doc_drops);
  end

  always @(dut.u_config_ring.ring_load_drops) begin
    if (drops_watched) load_drops_copies.push_back(dut.u_config_ring.ring_load_drops);
  end

  task automatic check_drop_value(input string name, input string what, input logic [7:0] value,
                                  input logic [7:0] old_count, inout bit cleared);
    if (value === 8'h00) begin
      cleared = 1;
    end else if (value !== old_count || cleared) begin
      phase_fail($sformatf("%s %s %0d, expected %0d until the next snapshot and then 0",
                           name, what, value, old_count));
    end
  endtask

  task automatic refused_drop(input bit load_kind, input int edge_offset, input int fall_ps, input int held_edges,
                              input int reset_edges, input int read_delay, output bit taken, output bit on_copy_edge);
    logic [7:0] value;
    bit ok;
    bit seen;
    bit doc_cleared;
    bit load_cleared;

    stream_mode = STREAM_MANUAL;
    taken = 0;
    on_copy_edge = 0;

    // count the drops and see them reach the ring
    for (int count = 0; count < DOC_DROPS_BEFORE; count++) send_beat(1'b0, 1'b1, next_random(), random_data());
    for (int count = 0; count < LOAD_DROPS_BEFORE; count++)
      send_beat(1'b1, 1'b0, {18'h0, MISSING_TABLE, 9'(next_random())}, random_data());
    seen = 0;
    for (int attempt = 0; attempt < 6 && !seen; attempt++) begin
      ring_read(DOC_DROPS, value, ok);
      seen = ok && value == DOC_DROPS_BEFORE;
    end
    if (!seen) phase_fail($sformatf("DOC_DROPS did not reach %0d before the core reset", DOC_DROPS_BEFORE));
    ring_read(LOAD_DROPS, value, ok);
    if (ok && value != LOAD_DROPS_BEFORE)
      phase_fail($sformatf("LOAD_DROPS reads %0d before the core reset, expected %0d", value, LOAD_DROPS_BEFORE));

    // watch the ring copies from the fall of the status request
    doc_drops_copies.delete();
    load_drops_copies.delete();
    doc_cleared = 0;
    load_cleared = 0;
    @(negedge dut.u_config_ring.status_req_sync);
    drops_watched = 1;
    fork
      begin
        // drop rst_n after E0 with the beat on the port
        repeat (edge_offset) @(posedge clk);
        fork
          begin
            #(fall_ps / 1000.0);
            rst_n = 1'b0;
          end
          begin
            #(DRIVE_DELAY);
            if (load_kind) offer_beat(1'b1, 1'b0, {18'h0, MISSING_TABLE, 9'(next_random())}, random_data());
            else offer_beat(1'b0, 1'b1, next_random(), random_data());
          end
        join
        @(negedge clk);
        if (s_axis_tready !== 1'b0) phase_fail("s_axis_tready is not low before E1");
        if (dut.u_ingress.beat_taken === 1'b1) taken = 1;
        @(posedge clk);
        #(DRIVE_DELAY);
        if (held_edges == 1) s_axis_tvalid = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
        s_axis_tvalid = 1'b0;
        @(negedge clk);
        on_copy_edge = dut.u_config_ring.status_req === 1'b0 && dut.u_config_ring.status_ack_sync === 1'b0;
        repeat (reset_edges - 2) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
      begin
        // read both counters back to back
        ring_wait(read_delay);
        for (int count = 0; count < 6; count++) begin
          ring_read(count % 2 == 0 ? DOC_DROPS : LOAD_DROPS, value, ok);
          if (ok && count % 2 == 0) check_drop_value("DOC_DROPS", "reads", value, DOC_DROPS_BEFORE, doc_cleared);
          if (ok && count % 2 == 1) check_drop_value("LOAD_DROPS", "reads", value, LOAD_DROPS_BEFORE, load_cleared);
        end
      end
    join

    // read the cleared counts
    ring_wait(SETTLE_RING_CYCLES);
    ring_read(DOC_DROPS, value, ok);
    if (ok && value != 8'h00) phase_fail($sformatf("DOC_DROPS reads %0d once settled after the core reset, expected 0", value));
    ring_read(LOAD_DROPS, value, ok);
    if (ok && value != 8'h00) phase_fail($sformatf("LOAD_DROPS reads %0d once settled after the core reset, expected 0", value));
    drops_watched = 0;

    // check every copy the ring took
    doc_cleared = 0;
    load_cleared = 0;
    foreach (doc_drops_copies[index])
      check_drop_value("DOC_DROPS", "in the ring took", doc_drops_copies[index], DOC_DROPS_BEFORE, doc_cleared);
    foreach (load_drops_copies[index])
      check_drop_value("LOAD_DROPS", "in the ring took", load_drops_copies[index], LOAD_DROPS_BEFORE, load_cleared);
  endtask

  // Runs

  initial begin
    string outcome;
    string where;
    string kind;
    int table_order [4];
    int table_number;
    int fall_ps;
    int held_edges;
    int reset_edges;
    int phases_taken;
    int phases_told_apart;
    int phases_on_copy_edge;
    int failed_by_kind [2];
    int run_by_kind [2];
    bit taken;
    bit told_apart;
    bit on_copy_edge;
    void'($value$plusargs("case=%s", test_case));
    $display("reset_cases: case %s, ENGINES %0d", test_case, ENGINES);

    // Icarus does not compare strings in a case statement, so the runs are picked by if
    if (test_case == "ring_enable_on") begin
      for (int step = 0; step < 16; step++) begin
        phase_begin();
        ring_cut(4 + step, 8'h00, 1'b1);
        phase_end($sformatf("phase %0d (write 00 cut %0d ring cycles after ENABLE = 1)", step, 4 + step));
      end
    end else if (test_case == "ring_enable_off") begin
      for (int step = 0; step < 16; step++) begin
        phase_begin();
        ring_cut(24 + step, 8'h01, 1'b0);
        phase_end($sformatf("phase %0d (write 01 cut %0d ring cycles after ENABLE = 0)", step, 24 + step));
      end
    end else if (test_case == "both_resets") begin
      // Step from 1.25 ns so that ring_rst_n never falls in the time step of a ring_clk edge.
      for (int offset = 0; offset < 5; offset++) begin
        for (int step = 0; step < 32; step++) begin
          phase_begin();
          both_resets(1.25 + 2.5 * step, 2.5 * offset);
          phase_end($sformatf("phase %0d.%0d (ring reset %0.2f ns after the CONTROL request, %0.1f ns before rst_n)",
                              offset, step, 1.25 + 2.5 * step, 2.5 * offset));
        end
      end
      $display("reset_cases: both_resets: the first beat came at most %0d cycles after ring_rst_n rose", release_wait_max);
    end else if (test_case == "status_snapshot") begin
      for (int step = 0; step < 72; step++) begin
        phase_begin();
        status_cut(1.25 * step);
        phase_end($sformatf("phase %0d (rst_n falls %0.2f ns after the request was seen)", step, 1.25 * step));
      end
      if (snapshot_copies == 0) begin
        $display("reset_cases: status_snapshot: FAIL, the monitor saw no snapshot copy");
        phases_failed++;
      end
    end else if (test_case == "load_cut") begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
          phase_begin();
          load_cut(4 * table_index, edge_number, outcome);
          phase_end($sformatf("load beat from E%0d, table %0d", edge_number, 4 * table_index));
          where = table_index == 0 ? "lane 0 coarse, row 40" : "engine 0 top, row 60";
          $display("NOTE load_cut: rst_n fell 50 ps before E1, load beat to table %0d (%s) offered from E%0d and held: row %s before the port took it",
                   4 * table_index, where, edge_number, outcome);
        end
      end
    end else if (test_case == "refused_row") begin
      phase_begin();
      load_model();
      phase_end("model load");
      table_order = '{0, 2, 1, 3};
      phases_taken = 0;
      phases_told_apart = 0;
      failed_by_kind = '{0, 0};
      run_by_kind = '{0, 0};
      for (int round = 0; round < 8; round++) begin
        for (int table_index = 0; table_index < 4; table_index++) begin
          for (int edge_number = 1; edge_number <= 2; edge_number++) begin
            table_number = table_order[table_index];
            fall_ps = 1 + int'(next_random() % 300);
            held_edges = edge_number == 1 ? 1 + int'(next_random() % 2) : 1;
            reset_edges = 4 + int'(next_random() % 6);
            phase_begin();
            refused_row(table_number, edge_number, held_edges, fall_ps, reset_edges, taken, told_apart);
            outcome = "taken by the core";
            if (!taken) outcome = "not taken by the core";
            where = "rows told apart";
            if (!told_apart) where = "rows not told apart";
            phase_end($sformatf("phase %0d (table %0d, beat from E%0d held %0d edges, rst_n falls %0d ps after E0 and stays low %0d edges, %s, %s)",
                                8 * round + 2 * table_index + edge_number - 1, table_number, edge_number, held_edges,
                                fall_ps, reset_edges, outcome, where));
            phases_taken += taken;
            phases_told_apart += told_apart;
            run_by_kind[edge_number - 1]++;
            if (phase_errors != 0) failed_by_kind[edge_number - 1]++;
          end
        end
      end
      $display("NOTE refused_row: the core took the refused beat in %0d of %0d phases and the scores told the two rows apart in %0d",
               phases_taken, run_by_kind[0] + run_by_kind[1], phases_told_apart);
      $display("NOTE refused_row: %0d of %0d phases with the beat from E1 failed, and %0d of %0d with the beat from E2",
               failed_by_kind[0], run_by_kind[0], failed_by_kind[1], run_by_kind[1]);
      if (phases_told_apart == 0) begin
        $display("reset_cases: refused_row: FAIL, no phase had scores that tell the two rows apart");
        phases_failed++;
      end
    end else if (test_case == "refused_drop") begin
      phases_taken = 0;
      phases_on_copy_edge = 0;
      failed_by_kind = '{0, 0};
      run_by_kind = '{0, 0};
      for (int step = 0; step < 256; step++) begin
        int edge_offset;
        int read_delay;
        edge_offset = 1 + int'(next_random() % 16);
        fall_ps = 1 + int'(next_random() % 300);
        held_edges = 1 + int'(next_random() % 2);
        reset_edges = 4 + int'(next_random() % 6);
        read_delay = int'(next_random() % 4);
        if (step % 2 == 1) kind = "load to table 31";
        else kind = "one-beat document";
        phase_begin();
        refused_drop(step % 2 == 1, edge_offset, fall_ps, held_edges, reset_edges, read_delay, taken, on_copy_edge);
        where = "";
        if (on_copy_edge) where = ", status_hold loads on E3";
        phase_end($sformatf("phase %0d (%s held %0d edges, E0 %0d edges after the status request fell, rst_n falls %0d ps after E0 and stays low %0d edges%s)",
                            step, kind, held_edges, edge_offset, fall_ps, reset_edges, where));
        phases_taken += taken;
        phases_on_copy_edge += on_copy_edge;
        run_by_kind[step % 2]++;
        if (phase_errors != 0) failed_by_kind[step % 2]++;
      end
      $display("NOTE refused_drop: the core took the refused beat in %0d of %0d resets, and status_hold loaded on E3 in %0d",
               phases_taken, run_by_kind[0] + run_by_kind[1], phases_on_copy_edge);
      $display("NOTE refused_drop: %0d of %0d phases with a document drop failed, and %0d of %0d with a load drop",
               failed_by_kind[0], run_by_kind[0], failed_by_kind[1], run_by_kind[1]);
      if (phases_on_copy_edge == 0) begin
        $display("reset_cases: refused_drop: FAIL, status_hold never loaded on E3");
        phases_failed++;
      end
    end else begin
      $display("reset_cases: unknown case %s", test_case);
      phases_failed = 1;
    end

    $display("reset_cases: %s: %0d of %0d phases failed, %0d snapshot copies checked, %0d changed during a copy",
             test_case, phases_failed, phases_run, snapshot_copies, snapshot_faults);
    if (phases_failed == 0 && phases_run > 0) $display("RESET CASES PASS %s", test_case);
    else $display("RESET CASES FAIL %s", test_case);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("reset_cases: %s: watchdog, the run did not finish", test_case);
    $display("RESET CASES FAIL %s", test_case);
    $finish;
  end

endmodule
