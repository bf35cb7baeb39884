// Load path monitor

module load_monitor
  import borax_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input logic         clk,
  input logic         srst,
  input logic [255:0] s_axis_tdata,
  input logic [31:0]  s_axis_tuser,
  input logic         s_axis_tdest,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready
);

  localparam int COLUMNS = columns(ENGINES);
  localparam int TABLES = table_count(ENGINES);
  localparam int SUBTREE_ROWS = subtree_rows(ENGINES);
  localparam int LANE_TABLES = TABLE_ENGINE_BASE;
  localparam int FAIL_LINES = 20;
  localparam string LANE_WRAPPERS [2] = '{"coarse", "fine"};
  localparam string HELD_WORD = "the column's held word";
  localparam string OTHER_WORD = "another word";

  typedef struct packed {
    logic [4:0]   table_number;
    logic [8:0]   row;
    logic [255:0] data;
    int unsigned  number;
  } load_t;

  // ingress register
  logic         load_valid;
  logic [269:0] ingress_bits;

  assign load_valid = u_ingress.load_valid;
  assign ingress_bits = {u_ingress.load_table, u_ingress.load_row, u_ingress.load_data};

  // column stages
  logic         column_valid [COLUMNS];
  logic [269:0] column_bits [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column_probe
    assign column_valid[c] = gen_column[c].u_load_stage.out_valid;
    assign column_bits[c] = {gen_column[c].u_load_stage.out_table,
                             gen_column[c].u_load_stage.out_row,
                             gen_column[c].u_load_stage.out_data};
  end

  // table macro write ports, by table number
  // A wrapper's macro sits on the unit's gated clock, so a write counts only on an edge
  // where that gate is open. The gate enable is sampled with the other inputs.
  logic         write_seen [TABLES];
  logic [8:0]   write_row [TABLES];
  logic [255:0] write_data [TABLES];

  // lane wrappers
  logic [255:0] lane_bits [LANE_TABLES];
  logic [1:0]   lane_gate;

  assign lane_gate[0] = u_lane0.u_clock_gate.en | u_lane0.u_clock_gate.test_en;
  assign lane_gate[1] = u_lane1.u_clock_gate.en | u_lane1.u_clock_gate.test_en;

  assign lane_bits[0] = u_lane0.u_coarse.wdata_q;
  assign lane_bits[1] = u_lane0.u_fine.wdata_q;
  assign lane_bits[2] = u_lane1.u_coarse.wdata_q;
  assign lane_bits[3] = u_lane1.u_fine.wdata_q;

  assign write_seen[0] = lane_gate[0] & u_lane0.u_coarse.u_macro.ce_in & u_lane0.u_coarse.u_macro.we_in;
  assign write_seen[1] = lane_gate[0] & u_lane0.u_fine.u_macro.ce_in & u_lane0.u_fine.u_macro.we_in;
  assign write_seen[2] = lane_gate[1] & u_lane1.u_coarse.u_macro.ce_in & u_lane1.u_coarse.u_macro.we_in;
  assign write_seen[3] = lane_gate[1] & u_lane1.u_fine.u_macro.ce_in & u_lane1.u_fine.u_macro.we_in;

  assign write_row[0] = 9'(u_lane0.u_coarse.u_macro.addr_in);
  assign write_row[1] = 9'(u_lane0.u_fine.u_macro.addr_in);
  assign write_row[2] = 9'(u_lane1.u_coarse.u_macro.addr_in);
  assign write_row[3] = 9'(u_lane1.u_fine.u_macro.addr_in);

  assign write_data[0] = u_lane0.u_coarse.u_macro.wd_in;
  assign write_data[1] = u_lane0.u_fine.u_macro.wd_in;
  assign write_data[2] = u_lane1.u_coarse.u_macro.wd_in;
  assign write_data[3] = u_lane1.u_fine.u_macro.wd_in;

  // engine wrappers, top data above subtree data
  logic [383:0] engine_bits [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine_probe
    localparam int TOP = TABLE_ENGINE_BASE + 2 * e;
    logic gate;

    assign gate = gen_engine[e].u_engine.u_clock_gate.en | gen_engine[e].u_engine.u_clock_gate.test_en;
    assign engine_bits[e] = {gen_engine[e].u_engine.u_top.wdata_q, gen_engine[e].u_engine.u_subtree.wdata_q};

    assign write_seen[TOP] = gate & gen_engine[e].u_engine.u_top.u_macro.ce_in
                           & gen_engine[e].u_engine.u_top.u_macro.we_in;
    assign write_row[TOP] = 9'(gen_engine[e].u_engine.u_top.u_macro.addr_in);
    assign write_data[TOP] = gen_engine[e].u_engine.u_top.u_macro.wd_in;

    if (SUBTREE_ROWS == 256) begin : gen_one_bank
      assign write_seen[TOP + 1] = gate & gen_engine[e].u_engine.u_subtree.gen_one_bank.u_macro.ce_in
                                 & gen_engine[e].u_engine.u_subtree.gen_one_bank.u_macro.we_in;
      assign write_row[TOP + 1] = 9'(gen_engine[e].u_engine.u_subtree.gen_one_bank.u_macro.addr_in);
      assign write_data[TOP + 1] = 256'(gen_engine[e].u_engine.u_subtree.gen_one_bank.u_macro.wd_in);
    end else begin : gen_two_banks
      assign write_seen[TOP + 1] = 1'b0;
      assign write_row[TOP + 1] = '0;
      assign write_data[TOP + 1] = '0;

      initial $fatal(1, "load_monitor: two-bank subtree tables (ENGINES %0d) are not monitored", ENGINES);
    end
  end

  // run state
  bit reset_seen = 0;
  bit srst_before = 1;
  bit load_valid_before = 0;
  bit corrupt = 0;
  real from_ns = 0.0;
  real to_ns = 1.0e12;
  longint unsigned checked_cycles = 0;
  longint unsigned cycles = 0;
  longint unsigned load_beats = 0;
  longint unsigned counted_load_beats = 0;
  longint unsigned loads_in_range = 0;
  longint unsigned writes = 0;
  longint unsigned hold_fails = 0;
  longint unsigned land_fails = 0;
  int unsigned load_number = 0;

  logic [269:0] ingress_before;
  logic         column_valid_before [COLUMNS];
  logic [269:0] column_before [COLUMNS];
  logic [255:0] lane_before [LANE_TABLES];
  logic [383:0] engine_before [ENGINES];

  longint unsigned ingress_toggles = 0;
  longint unsigned column_toggles = 0;
  longint unsigned lane_toggles = 0;
  longint unsigned engine_toggles = 0;

  // A queue a table would be natural, but Verilator 5.046 mixes up an unpacked array of
  // queues, so every pending load waits in one queue with its table number.
  load_t pending [$];

  initial begin
    if ($test$plusargs("load_monitor_corrupt=1")) begin
      corrupt = 1;
      $display("load_monitor: expected load words corrupted in bit 0");
    end
    void'($value$plusargs("load_monitor_from_ns=%f", from_ns));
    void'($value$plusargs("load_monitor_to_ns=%f", to_ns));
    if (from_ns > 0.0 || to_ns < 1.0e12) begin
      $display("load_monitor: toggles counted from %0.1f ns to %0.1f ns", from_ns, to_ns);
    end
  end

  // report a violation, the first few in full
  function automatic void fail_hold(input string reason);
    hold_fails++;
    if (hold_fails + land_fails <= FAIL_LINES) begin
      $display("LOAD_HOLD FAIL hold: %s (cycle %0d, %0.3f ns)", reason, checked_cycles, $realtime);
    end
  endfunction

  function automatic void fail_land(input string reason);
    land_fails++;
    if (hold_fails + land_fails <= FAIL_LINES) begin
      $display("LOAD_HOLD FAIL land: %s (cycle %0d, %0.3f ns)", reason, checked_cycles, $realtime);
    end
  endfunction

  // number of rows of a table, 0 when the table does not exist
  function automatic int table_rows(input int table_number);
    if (table_number >= TABLES) return 0;
    if (table_number % 2 == 0) return COARSE_ROWS;
    if (table_number < TABLE_ENGINE_BASE) return FINE_ROWS;
    return SUBTREE_ROWS;
  endfunction

  // engine wrapper word that a column register holds
  function automatic logic [383:0] column_word(input int c);
    return {column_bits[c][255:0], column_bits[c][127:0]};
  endfunction

  // Sample at the falling edge, where every register holds what the next rising edge sees
  // and the bench's drive point has passed.
  always @(negedge clk) begin
    bit checking;
    bit counting;
    load_t load;
    int table_number;
    int row;
    int found [$];

    if (srst) begin
      reset_seen = 1;
      pending.delete();
    end

    checking = reset_seen && !srst && !srst_before;
    if (checking) checked_cycles++;

    // count toggles of the last edge
    counting = checking && $realtime >= from_ns && $realtime <= to_ns;
    if (counting) begin
      cycles++;
      ingress_toggles += $countones(ingress_bits ^ ingress_before);
      for (int c = 0; c < COLUMNS; c++) column_toggles += $countones(column_bits[c] ^ column_before[c]);
      for (int l = 0; l < LANE_TABLES; l++) lane_toggles += $countones(lane_bits[l] ^ lane_before[l]);
      for (int e = 0; e < ENGINES; e++) engine_toggles += $countones(engine_bits[e] ^ engine_before[e]);
    end

    // check that the last edge moved only loads
    if (checking) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (column_bits[c] != column_before[c] && !load_valid_before)
          fail_hold($sformatf("column %0d load stage changed without load_valid", c));
      end
      for (int l = 0; l < LANE_TABLES; l++) begin
        if (lane_bits[l] != lane_before[l] && !load_valid_before)
          fail_hold($sformatf("lane %0d %0s wdata_q changed without load_valid", l / 2, LANE_WRAPPERS[l % 2]));
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_bits[e] != engine_before[e] && !column_valid_before[e / 2])
          fail_hold($sformatf("engine %0d wdata_q changed without out_valid of column %0d, to %0s", e, e / 2,
                              engine_bits[e] == column_word(e / 2) ? HELD_WORD : OTHER_WORD));
      end
    end

    // take load beats that the next edge accepts
    if (reset_seen && !srst && s_axis_tvalid && s_axis_tready && s_axis_tdest) begin
      load_beats++;
      if (counting) counted_load_beats++;
      table_number = int'(s_axis_tuser[13:9]);
      row = int'(s_axis_tuser[8:0]);
      if (row < table_rows(table_number)) begin
        loads_in_range++;
        load.table_number = s_axis_tuser[13:9];
        load.row = s_axis_tuser[8:0];
        load.data = s_axis_tdata;
        if (table_number >= TABLE_ENGINE_BASE && table_number % 2 == 1) load.data[255:128] = '0;
        if (corrupt) load.data[0] = ~load.data[0];
        load.number = load_number;
        pending.push_back(load);
      end
      load_number++;
    end

    // match each write that the next edge makes with the oldest load to its table
    if (reset_seen && !srst) begin
      for (int t = 0; t < TABLES; t++) begin
        if (write_seen[t]) begin
          writes++;
          found = pending.find_first_index(item) with (item.table_number == 5'(t));
          if (found.size() == 0) begin
            fail_land($sformatf("table %0d row %0d written with no load pending", t, write_row[t]));
          end else begin
            load = pending[found[0]];
            pending.delete(found[0]);
            if (write_row[t] != load.row)
              fail_land($sformatf("table %0d load %0d to row %0d written to row %0d", t, load.number, load.row, write_row[t]));
            if (write_data[t] != load.data)
              fail_land($sformatf("table %0d row %0d load %0d written with %h, expected %h", t, load.row,
                                  load.number, write_data[t], load.data));
          end
        end
      end
    end

    // keep this sample
    srst_before = srst;
    load_valid_before = load_valid;
    ingress_before = ingress_bits;
    for (int c = 0; c < COLUMNS; c++) begin
      column_valid_before[c] = column_valid[c];
      column_before[c] = column_bits[c];
    end
    for (int l = 0; l < LANE_TABLES; l++) lane_before[l] = lane_bits[l];
    for (int e = 0; e < ENGINES; e++) engine_before[e] = engine_bits[e];
  end

  // print one group's toggles
  function automatic void print_toggles(input string group, input int bits, input longint unsigned toggles);
    real rate;
    rate = cycles == 0 ? 0.0 : real'(toggles) / (real'(bits) * real'(cycles));
    $display("LOAD_TOGGLES %s %0d %0d %0d %0.6f", group, bits, toggles, cycles, rate);
  endfunction

  final begin
    foreach (pending[index]) begin
      fail_land($sformatf("load %0d to table %0d row %0d never written", pending[index].number,
                          pending[index].table_number, pending[index].row));
    end

    $display("load_monitor: %0d cycles counted with %0d load beats, run total %0d load beats, %0d in range, %0d table writes",
             cycles, counted_load_beats, load_beats, loads_in_range, writes);
    print_toggles("ingress", 270, ingress_toggles);
    print_toggles("column", 270 * COLUMNS, column_toggles);
    print_toggles("lane", 256 * LANE_TABLES, lane_toggles);
    print_toggles("engine", 384 * ENGINES, engine_toggles);

    if (!reset_seen || checked_cycles == 0) begin
      $display("LOAD_HOLD FAIL the core reset was never seen, so nothing was checked");
    end else if (hold_fails + land_fails != 0) begin
      $display("LOAD_HOLD FAIL hold %0d land %0d", hold_fails, land_fails);
    end else begin
      $display("LOAD_HOLD PASS");
    end
  end

endmodule

bind borax_tse load_monitor #(
  .ENGINES (ENGINES)
) u_load_monitor (
  .clk           (clk),
  .srst          (srst),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tdest  (s_axis_tdest),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready)
);
