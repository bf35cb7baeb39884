// Tree engine

module tree_engine
  import borax_pkg::*;
#(
  parameter int ENGINES = 8,
  parameter int INDEX = 0,
  localparam int TPE = trees_per_engine(ENGINES),
  localparam int ACC_W = acc_width(ENGINES),
  localparam int SUBTREE_ROWS = subtree_rows(ENGINES)
) (
  input  logic                    clk,
  input  logic                    srst,
  input  logic                    scan_en,
  input  logic                    doc_start,
  input  logic                    doc_parity,
  input  logic [511:0]            code_slots,
  input  logic                    load_valid,
  input  logic [4:0]              load_table,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]              load_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]            load_data,
  output logic signed [ACC_W-1:0] sum,
  output logic                    sum_valid
);

  localparam int TREE_W = $clog2(TPE);
  localparam int SUBTREE_ADDR_W = $clog2(SUBTREE_ROWS);
  localparam logic [TREE_W-1:0] LAST_TREE = TREE_W'(TPE - 1);
  localparam logic [4:0] TOP_TABLE = 5'(top_table(INDEX));
  localparam logic [4:0] SUBTREE_TABLE = 5'(subtree_table(INDEX));

  // Slots whose tree number is 128 or more exist only when the forest does not
  // divide evenly, and their leaves are forced to zero.
  localparam int LIVE_TREES = (TREES - INDEX * TPE < TPE) ? TREES - INDEX * TPE : TPE;
  localparam bit PARTIAL = LIVE_TREES < TPE;

  // walk stages, counted in edges after the top read
  localparam int LEVEL3 = 4;
  localparam int LEAF = 10;

  typedef struct packed {
    logic [7:0] threshold;
    logic [4:0] feature;
  } node_t;

  logic gated_clk;
  logic gate_enable;
  logic reset_gate;

  logic top_hit;
  logic subtree_hit;
  logic write_pending;

  logic              top_read;
  logic [TREE_W-1:0] tree_count;
  logic [TREE_W-1:0] tree_next;
  logic [LEAF:0]     walk_valid;

  logic [5:0] level_select [6];
  logic [7:0] level_code [6];
  logic       level_right [6];

  logic              walk_parity;
  logic [TREE_W-1:0] top_read_tree;
  logic              top_row_parity;
  logic [TREE_W-1:0] top_row_tree;
  node_t             top_nodes [15];
  node_t             level0_node;

  logic              level1_parity;
  logic [TREE_W-1:0] level1_tree;
  node_t             level1_node;
  logic              level1_path;
  node_t             level1_lower [12];

  logic              level2_parity;
  logic [TREE_W-1:0] level2_tree;
  node_t             level2_node;
  logic [1:0]        level2_path;
  node_t             level2_lower [4];

  logic              level3_parity;
  logic [TREE_W-1:0] level3_tree;
  node_t             level3_node;
  logic [2:0]        level3_path;

  logic                      subtree_parity [3];
  logic                      subtree_live [3];
  logic                      subtree_first [3];
  logic                      subtree_last [3];
  logic [SUBTREE_ADDR_W-1:0] subtree_address;
  node_t                     subtree_node4;
  node_t                     subtree_node5 [2];
  logic [15:0]               subtree_leaves [4];

  logic        level5_parity;
  logic        level5_live;
  logic        level5_first;
  logic        level5_last;
  node_t       level5_node;
  logic        level5_turn;
  logic [15:0] level5_leaves [4];

  logic        choice_live;
  logic        choice_first;
  logic        choice_last;
  logic        choice_right;
  logic [15:0] choice_leaves [2];

  logic                    leaf_first;
  logic                    leaf_last;
  logic signed [15:0]      leaf;
  logic signed [ACC_W-1:0] accumulator;
  logic signed [ACC_W-1:0] total;

  logic [5:0]   top_address;
  // reserved node bits and row fields are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] top_rdata;
  logic [127:0] subtree_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // decode table writes
  assign top_hit = load_valid && (load_table == TOP_TABLE);
  assign subtree_hit = load_valid && (load_table == SUBTREE_TABLE);

  always_ff @(posedge clk) begin
    if (srst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= top_hit | subtree_hit;
    end
  end

  // The clock gate is clocked a tree's depth ahead of the unit's registers, so
  // keep the reset's wide buffer tree off its enable. A registered copy opens the
  // gate from the reset's second cycle, and the reset lasts at least two.
  always_ff @(posedge clk) begin
    reset_gate <= srst;
  end

  // open the gate one edge ahead of the walk and of every write
  assign gate_enable = reset_gate
                     | doc_start
                     | (|walk_valid)
                     | top_hit
                     | subtree_hit
                     | write_pending;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // step the tree number, which rests at tree 0
  assign top_read = doc_start | (tree_count != '0);

  always_comb begin
    if (!top_read) begin
      tree_next = tree_count;
    end else if (tree_count == LAST_TREE) begin
      tree_next = '0;
    end else begin
      tree_next = tree_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      tree_count <= '0;
      walk_valid <= '0;
    end else begin
      tree_count <= tree_next;
      walk_valid <= {walk_valid[LEAF-1:0], top_read};
    end
  end

  // code select points, one a level, by {parity, feature}
  assign level0_node = top_nodes[0];

  assign level_select[0] = {top_row_parity, level0_node.feature};
  assign level_select[1] = {level1_parity, level1_node.feature};
  assign level_select[2] = {level2_parity, level2_node.feature};
  assign level_select[3] = {level3_parity, level3_node.feature};
  assign level_select[4] = {subtree_parity[2], subtree_node4.feature};
  assign level_select[5] = {level5_parity, level5_node.feature};

  // Each select point is a one-hot AND-OR rather than a mux tree, because it maps
  // to about half the cells and levels of logic in the kit's library.
  for (genvar level = 0; level < 6; level++) begin : gen_select
    logic [63:0] one_hot;
    logic [7:0]  selected;

    assign one_hot = 64'd1 << level_select[level];

    always_comb begin
      selected = '0;
      for (int i = 0; i < 64; i++) begin
        selected = selected | (code_slots[8*i +: 8] & {8{one_hot[i]}});
      end
    end

    assign level_code[level] = selected;
  end

  assign level_right[0] = level_code[0] > level0_node.threshold;
  assign level_right[1] = level_code[1] > level1_node.threshold;
  assign level_right[2] = level_code[2] > level2_node.threshold;
  assign level_right[3] = level_code[3] > level3_node.threshold;
  assign level_right[4] = level_code[4] > subtree_node4.threshold;
  assign level_right[5] = level_code[5] > level5_node.threshold;

  // top table read
  assign top_address = top_hit ? load_row[5:0] : 6'(tree_next);

  sram_64x256 u_top (
    .clk   (gated_clk),
    .srst  (srst),
    .we    (top_hit),
    .wdata_en (load_valid),
    .addr  (top_address),
    .wdata (load_data),
    .rdata (top_rdata)
  );

  always_ff @(posedge gated_clk) begin
    if (doc_start) begin
      walk_parity <= doc_parity;
    end
  end

  always_ff @(posedge gated_clk) begin
    top_read_tree <= tree_count;
    top_row_parity <= walk_parity;
    top_row_tree <= top_read_tree;
    for (int i = 0; i < 15; i++) begin
      top_nodes[i] <= top_rdata[16*i +: 13];
    end
  end

  // level 0, keeping every lower node
  always_ff @(posedge gated_clk) begin
    level1_parity <= top_row_parity;
    level1_tree <= top_row_tree;
    level1_node <= level_right[0] ? top_nodes[2] : top_nodes[1];
    level1_path <= level_right[0];
    for (int i = 0; i < 12; i++) begin
      level1_lower[i] <= top_nodes[i + 3];
    end
  end

  // level 1, keeping the level 3 nodes under the level 0 choice
  always_ff @(posedge gated_clk) begin
    level2_parity <= level1_parity;
    level2_tree <= level1_tree;
    if (level_right[1]) begin
      level2_node <= level1_path ? level1_lower[3] : level1_lower[1];
    end else begin
      level2_node <= level1_path ? level1_lower[2] : level1_lower[0];
    end
    level2_path <= {level1_path, level_right[1]};
    for (int i = 0; i < 4; i++) begin
      level2_lower[i] <= level1_path ? level1_lower[i + 8] : level1_lower[i + 4];
    end
  end

  // level 2
  always_ff @(posedge gated_clk) begin
    level3_parity <= level2_parity;
    level3_tree <= level2_tree;
    if (level_right[2]) begin
      level3_node <= level2_path[0] ? level2_lower[3] : level2_lower[1];
    end else begin
      level3_node <= level2_path[0] ? level2_lower[2] : level2_lower[0];
    end
    level3_path <= {level2_path, level_right[2]};
  end

  // level 3 addresses the subtree row {tree, path}
  // Park the address at row 0 between trees, so that a stale node never drives
  // an unknown address into the macro.
  always_comb begin
    if (subtree_hit) begin
      subtree_address = load_row[SUBTREE_ADDR_W-1:0];
    end else if (walk_valid[LEVEL3]) begin
      subtree_address = SUBTREE_ADDR_W'({level3_tree, level3_path, level_right[3]});
    end else begin
      subtree_address = '0;
    end
  end

  sram_256x128 #(
    .DEPTH (SUBTREE_ROWS)
  ) u_subtree (
    .clk   (gated_clk),
    .srst  (srst),
    .we    (subtree_hit),
    .wdata_en (load_valid),
    .addr  (subtree_address),
    .wdata (load_data[127:0]),
    .rdata (subtree_rdata)
  );

  // carry the slot flags past the subtree read
  always_ff @(posedge gated_clk) begin
    subtree_parity[0] <= level3_parity;
    subtree_live[0] <= !PARTIAL || (int'(level3_tree) < LIVE_TREES);
    subtree_first[0] <= level3_tree == '0;
    subtree_last[0] <= level3_tree == LAST_TREE;
    for (int i = 1; i < 3; i++) begin
      subtree_parity[i] <= subtree_parity[i - 1];
      subtree_live[i] <= subtree_live[i - 1];
      subtree_first[i] <= subtree_first[i - 1];
      subtree_last[i] <= subtree_last[i - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    subtree_node4 <= subtree_rdata[12:0];
    subtree_node5[0] <= subtree_rdata[28:16];
    subtree_node5[1] <= subtree_rdata[44:32];
    for (int i = 0; i < 4; i++) begin
      subtree_leaves[i] <= subtree_rdata[48 + 16*i +: 16];
    end
  end

  // level 4
  always_ff @(posedge gated_clk) begin
    level5_parity <= subtree_parity[2];
    level5_live <= subtree_live[2];
    level5_first <= subtree_first[2];
    level5_last <= subtree_last[2];
    level5_node <= level_right[4] ? subtree_node5[1] : subtree_node5[0];
    level5_turn <= level_right[4];
    for (int i = 0; i < 4; i++) begin
      level5_leaves[i] <= subtree_leaves[i];
    end
  end

  // level 5, keeping the leaf pair under the level 4 choice
  always_ff @(posedge gated_clk) begin
    choice_live <= level5_live;
    choice_first <= level5_first;
    choice_last <= level5_last;
    choice_right <= level_right[5];
    choice_leaves[0] <= level5_turn ? level5_leaves[2] : level5_leaves[0];
    choice_leaves[1] <= level5_turn ? level5_leaves[3] : level5_leaves[1];
  end

  // register the leaf, zero for a slot past the forest
  always_ff @(posedge gated_clk) begin
    leaf_first <= choice_first;
    leaf_last <= choice_last;
    if (!choice_live) begin
      leaf <= '0;
    end else if (choice_right) begin
      leaf <= choice_leaves[1];
    end else begin
      leaf <= choice_leaves[0];
    end
  end

  // accumulate, restarting at tree 0
  assign total = (leaf_first ? '0 : accumulator) + ACC_W'(leaf);

  always_ff @(posedge gated_clk) begin
    accumulator <= total;
    if (walk_valid[LEAF] && leaf_last) begin
      sum <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= walk_valid[LEAF] && leaf_last;
    end
  end

endmodule
