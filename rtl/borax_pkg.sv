// Borax-TSE package

package borax_pkg;

  // model sizes
  localparam int TREES = 128;
  localparam int LANE_FEATURES = 16;
  localparam int LEAF_WIDTH = 16;
  localparam int SCORE_WIDTH = 23;

  // stream widths
  localparam int DATA_WIDTH = 256;
  localparam int TAG_WIDTH = 32;
  localparam int OUT_WIDTH = 64;
  localparam int RING_WIDTH = 8;
  localparam int SCAN_CHAINS = 8;

  // load bus
  localparam int TABLE_WIDTH = 5;
  localparam int ROW_WIDTH = 9;

  // engine tables start after the four lane tables
  localparam int TABLE_ENGINE_BASE = 4;

  // table depths
  localparam int COARSE_ROWS = 64;
  localparam int FINE_ROWS = 256;

  // ring registers
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_DOC_DROPS = 7'h01;
  localparam logic [6:0] REG_LOAD_DROPS = 7'h02;
  localparam logic [7:0] CONTROL_DEFAULT = 8'h01;

  // number of tables for an engine count
  function automatic int table_count(input int engines);
    return TABLE_ENGINE_BASE + 2 * engines;
  endfunction

  function automatic int top_table(input int engine);
    return TABLE_ENGINE_BASE + 2 * engine;
  endfunction

  function automatic int subtree_table(input int engine);
    return TABLE_ENGINE_BASE + 2 * engine + 1;
  endfunction

  function automatic int trees_per_engine(input int engines);
    return (TREES + engines - 1) / engines;
  endfunction

  function automatic int doc_interval(input int engines);
    int trees;
    trees = trees_per_engine(engines);
    return (trees > LANE_FEATURES) ? trees : LANE_FEATURES;
  endfunction

  function automatic int acc_width(input int engines);
    return LEAF_WIDTH + $clog2(trees_per_engine(engines));
  endfunction

  function automatic int subtree_rows(input int engines);
    return (trees_per_engine(engines) * 16 <= 256) ? 256 : 512;
  endfunction

  function automatic int adder_levels(input int engines);
    return $clog2(engines);
  endfunction

  function automatic int columns(input int engines);
    return (engines + 1) / 2;
  endfunction

  // edge of the egress output register after the lane start
  function automatic int score_latency(input int engines);
    return 31 + trees_per_engine(engines) + adder_levels(engines);
  endfunction

  // A credit freed by a taken score is seen by the ingress two edges later,
  // so the credits cover every lane start in that window.
  function automatic int egress_credits(input int engines);
    int window;
    window = score_latency(engines) + 3;
    return (window + doc_interval(engines) - 1) / doc_interval(engines);
  endfunction

endpackage
