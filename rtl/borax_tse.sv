// Borax-TSE tree scorer

module borax_tse
  import borax_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [DATA_WIDTH-1:0]  s_axis_tdata,
  input  logic [TAG_WIDTH-1:0]   s_axis_tuser,
  input  logic                   s_axis_tdest,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  output logic [OUT_WIDTH-1:0]   score_data,
  output logic                   score_valid,
  input  logic                   score_ready,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [RING_WIDTH-1:0]  ring_in,
  input  logic                   ring_in_frame,
  output logic [RING_WIDTH-1:0]  ring_out,
  output logic                   ring_out_frame,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ACC_W = acc_width(ENGINES);
  localparam int COLUMNS = columns(ENGINES);

  // resets
  logic core_rst_n;
  logic core_rst;
  logic srst;
  logic ring_core_rst_n;
  logic ring_rst;
  logic ring_srst;

  // ingress outputs
  logic lane_start;
  logic lane_arm;
  logic [2*DATA_WIDTH-1:0] lane_features;
  logic lane_wake;
  logic load_valid;
  logic [TABLE_WIDTH-1:0] load_table;
  logic [ROW_WIDTH-1:0] load_row;
  logic [DATA_WIDTH-1:0] load_data;
  logic doc_admit;
  logic [TAG_WIDTH-1:0] doc_tag;
  logic [7:0] doc_drops;
  logic [7:0] load_drops;

  // configuration and credits
  logic cfg_enable;
  logic cfg_valid;
  logic credit_free;

  // lanes
  logic [1:0] code_valid;
  logic [3:0] code_index [2];
  logic [7:0] code [2];

  // code buffer
  logic [2*DATA_WIDTH-1:0] code_slots;
  logic doc_start;
  logic doc_parity;

  // column load bus
  logic column_load_valid [COLUMNS];
  logic [TABLE_WIDTH-1:0] column_load_table [COLUMNS];
  logic [ROW_WIDTH-1:0] column_load_row [COLUMNS];
  logic [DATA_WIDTH-1:0] column_load_data [COLUMNS];

  // engine sums
  // The engines run in lockstep, so the adder tree follows engine 0's valid
  // and the other copies are left for synthesis to remove.
  logic [ENGINES*ACC_W-1:0] engine_sums;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINES-1:0] engine_sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sum_score;
  logic sum_valid;

  // synchronize the core reset
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  assign core_rst = ~core_rst_n;

  sync_2ff u_core_srst (
    .clk (clk),
    .d   (core_rst),
    .q   (srst)
  );

  // synchronize the ring reset
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  assign ring_rst = ~ring_core_rst_n;

  sync_2ff u_ring_srst (
    .clk (ring_clk),
    .d   (ring_rst),
    .q   (ring_srst)
  );

  // ingress
  ingress #(
    .ENGINES (ENGINES)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .srst          (srst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_enable    (cfg_enable),
    .cfg_valid     (cfg_valid),
    .credit_free   (credit_free),
    .lane_start    (lane_start),
    .lane_arm      (lane_arm),
    .lane_features (lane_features),
    .lane_wake     (lane_wake),
    .load_valid    (load_valid),
    .load_table    (load_table),
    .load_row      (load_row),
    .load_data     (load_data),
    .doc_admit     (doc_admit),
    .doc_tag       (doc_tag),
    .doc_drops     (doc_drops),
    .load_drops    (load_drops)
  );

  // binner lanes
  bin_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk        (clk),
    .srst       (srst),
    .scan_en    (scan_en),
    .lane_start (lane_start),
    .lane_arm   (lane_arm),
    .features   (lane_features[DATA_WIDTH-1:0]),
    .lane_wake  (lane_wake),
    .load_valid (load_valid),
    .load_table (load_table),
    .load_row   (load_row),
    .load_data  (load_data),
    .code_valid (code_valid[0]),
    .code_index (code_index[0]),
    .code       (code[0])
  );

  bin_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk        (clk),
    .srst       (srst),
    .scan_en    (scan_en),
    .lane_start (lane_start),
    .lane_arm   (lane_arm),
    .features   (lane_features[2*DATA_WIDTH-1:DATA_WIDTH]),
    .lane_wake  (lane_wake),
    .load_valid (load_valid),
    .load_table (load_table),
    .load_row   (load_row),
    .load_data  (load_data),
    .code_valid (code_valid[1]),
    .code_index (code_index[1]),
    .code       (code[1])
  );

  // code buffer
  code_buffer u_code_buffer (
    .clk         (clk),
    .srst        (srst),
    .lane0_code_valid (code_valid[0]),
    .lane0_code_index (code_index[0]),
    .lane0_code       (code[0]),
    .lane1_code_valid (code_valid[1]),
    .lane1_code_index (code_index[1]),
    .lane1_code       (code[1]),
    .code_slots       (code_slots),
    .doc_start        (doc_start),
    .doc_parity       (doc_parity)
  );

  // load bus, one register per engine column
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    load_stage u_load_stage (
      .clk      (clk),
      .srst     (srst),
      .in_valid  (load_valid),
      .in_table  (load_table),
      .in_row    (load_row),
      .in_data   (load_data),
      .out_valid (column_load_valid[c]),
      .out_table (column_load_table[c]),
      .out_row   (column_load_row[c]),
      .out_data  (column_load_data[c])
    );
  end

  // tree engines
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    tree_engine #(
      .ENGINES (ENGINES),
      .INDEX   (e)
    ) u_engine (
      .clk        (clk),
      .srst       (srst),
      .scan_en    (scan_en),
      .doc_start  (doc_start),
      .doc_parity (doc_parity),
      .code_slots (code_slots),
      .load_valid (column_load_valid[e / 2]),
      .load_table (column_load_table[e / 2]),
      .load_row   (column_load_row[e / 2]),
      .load_data  (column_load_data[e / 2]),
      .sum        (engine_sums[e*ACC_W +: ACC_W]),
      .sum_valid  (engine_sum_valid[e])
    );
  end

  // adder tree
  score_sum #(
    .ENGINES (ENGINES)
  ) u_score_sum (
    .clk         (clk),
    .srst        (srst),
    .sums        (engine_sums),
    .sums_valid  (engine_sum_valid[0]),
    .score       (sum_score),
    .score_valid (sum_valid)
  );

  // egress
  egress #(
    .ENGINES (ENGINES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srst        (srst),
    .doc_admit   (doc_admit),
    .doc_tag     (doc_tag),
    .credit_free (credit_free),
    .sum_valid   (sum_valid),
    .sum_score   (sum_score),
    .score_data  (score_data),
    .score_valid (score_valid),
    .score_ready (score_ready)
  );

  // configuration ring
  config_ring u_config_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_srst      (ring_srst),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .srst           (srst),
    .doc_drops      (doc_drops),
    .load_drops     (load_drops),
    .cfg_enable     (cfg_enable),
    .cfg_valid      (cfg_valid)
  );

  // Tie the scan outputs low. The chains are stitched after placement and
  // drive these ports then.
  assign scan_out = '0;

endmodule
