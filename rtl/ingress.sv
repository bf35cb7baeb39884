// Document and load ingress

module ingress
  import borax_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        srst,

  input  logic [DATA_WIDTH-1:0]       s_axis_tdata,
  input  logic [TAG_WIDTH-1:0]        s_axis_tuser,
  input  logic                        s_axis_tdest,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  input  logic                        cfg_enable,
  input  logic                        cfg_valid,
  input  logic                        credit_free,

  output logic                        lane_start,
  output logic                        lane_arm,
  output logic [2*DATA_WIDTH-1:0]     lane_features,
  output logic                        lane_wake,

  output logic                        load_valid,
  output logic [TABLE_WIDTH-1:0]      load_table,
  output logic [ROW_WIDTH-1:0]        load_row,
  output logic [DATA_WIDTH-1:0]       load_data,

  output logic                        doc_admit,
  output logic [TAG_WIDTH-1:0]        doc_tag,

  output logic [7:0]                  doc_drops,
  output logic [7:0]                  load_drops
);

  localparam int TPE = trees_per_engine(ENGINES);
  localparam int INTERVAL = doc_interval(ENGINES);
  localparam int TABLES = table_count(ENGINES);
  localparam int SUBTREE_ROWS = subtree_rows(ENGINES);
  // A load may reach the bus TPE + 23 edges after the latest lane start,
  // once that document has made its last subtree read.
  localparam int DRAIN = TPE + 22;
  localparam int START_LIMIT = TPE + 23 - INTERVAL;
  localparam int DRAIN_WIDTH = $clog2(DRAIN + 1);

  // Bit 0 alone marks a held beat 0, so lane_wake comes straight from a flop.
  typedef enum logic [1:0] {
    EXPECT_BEAT0 = 2'b00,
    EXPECT_BEAT1 = 2'b01,
    DISCARD      = 2'b10
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic beat_taken;
  logic load_beat;
  logic doc_beat;
  logic beat0_taken;
  logic doc_dropped;

  logic [TABLE_WIDTH-1:0] beat_table;
  logic [ROW_WIDTH-1:0] beat_row;
  logic table_exists;
  logic row_exists;
  logic load_in_range;
  logic load_waiting;
  logic load_pending;
  logic load_pending_next;
  logic load_go;

  logic [DRAIN_WIDTH-1:0] drain_count;
  logic lane_load;
  logic start_ready;
  logic beat0_ready;
  logic tready_next;
  logic tready_core;

  logic [DATA_WIDTH-1:0] beat0_data;
  logic [TAG_WIDTH-1:0] beat0_tag;

  logic doc_drop_event;
  logic load_drop_event;

  // classify the beat
  assign beat_taken = s_axis_tvalid & tready_core;
  assign load_beat = beat_taken & s_axis_tdest;
  assign doc_beat = beat_taken & ~s_axis_tdest;
  assign beat0_taken = doc_beat & (state == EXPECT_BEAT0) & ~s_axis_tlast;
  assign lane_start = doc_beat & (state == EXPECT_BEAT1) & s_axis_tlast;

  // frame the stream
  always_comb begin
    state_next = state;
    doc_dropped = 1'b0;
    if (load_beat) begin
      state_next = EXPECT_BEAT0;
      doc_dropped = (state == EXPECT_BEAT1);
    end else if (doc_beat) begin
      case (state)
        EXPECT_BEAT0: begin
          if (s_axis_tlast) begin
            doc_dropped = 1'b1;
          end else begin
            state_next = EXPECT_BEAT1;
          end
        end
        EXPECT_BEAT1: begin
          if (s_axis_tlast) begin
            state_next = EXPECT_BEAT0;
          end else begin
            state_next = DISCARD;
            doc_dropped = 1'b1;
          end
        end
        default: begin
          if (s_axis_tlast) begin
            state_next = EXPECT_BEAT0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      state <= EXPECT_BEAT0;
    end else begin
      state <= state_next;
    end
  end

  assign lane_wake = state[0];

  // The lanes load their features whenever beat 1 may arrive, so that the
  // wide load enables come from flops and not from s_axis_tvalid.
  assign lane_arm = state[0] & tready_core;

  // hold beat 0 and its tag, sampled while beat 0 may arrive
  always_ff @(posedge clk) begin
    if (state == EXPECT_BEAT0 && tready_core) begin
      beat0_data <= s_axis_tdata;
      beat0_tag <= s_axis_tuser;
    end
  end

  assign lane_features = {s_axis_tdata, beat0_data};
  assign doc_admit = lane_start;
  assign doc_tag = beat0_tag;

  // check the load address
  assign beat_table = s_axis_tuser[13:9];
  assign beat_row = s_axis_tuser[8:0];
  assign table_exists = (beat_table < TABLE_WIDTH'(TABLES));

  always_comb begin
    if (!beat_table[0]) begin
      row_exists = (beat_row < ROW_WIDTH'(COARSE_ROWS));
    end else if (beat_table < TABLE_WIDTH'(TABLE_ENGINE_BASE)) begin
      row_exists = (beat_row < ROW_WIDTH'(FINE_ROWS));
    end else begin
      row_exists = ({1'b0, beat_row} < (ROW_WIDTH + 1)'(SUBTREE_ROWS));
    end
  end

  assign load_in_range = table_exists & row_exists;

  // A load waits in the load register until the latest document has made
  // its last table read, then goes on the bus for exactly one cycle.
  assign load_waiting = (load_beat & load_in_range) | load_pending;
  assign load_go = load_waiting & (drain_count == '0);
  assign load_pending_next = load_waiting & ~load_go;

  // Sample every beat that may be taken. A waiting load holds tready_core
  // low, so nothing overwrites it.
  always_ff @(posedge clk) begin
    if (tready_core) begin
      load_table <= beat_table;
      load_row <= beat_row;
      load_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      load_valid <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      load_valid <= load_go;
      load_pending <= load_pending_next;
    end
  end

  // count down from the latest lane start
  always_ff @(posedge clk) begin
    if (srst) begin
      drain_count <= '0;
    end else if (lane_start) begin
      drain_count <= DRAIN_WIDTH'(DRAIN);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // A lane table write lands on the edge after next, so a lane start must
  // not follow on that edge. Engine tables are read far later and need no gap.
  assign lane_load = load_valid & (load_table < TABLE_WIDTH'(TABLE_ENGINE_BASE));

  // Decide for the next edge. A beat 0 is taken only when its beat 1 could
  // start the lanes on the edge after, so a waiting document never adds to
  // the latency from beat 0, and the drain count needs no second look once
  // beat 0 is held.
  assign beat0_ready = ~lane_start
                     & (drain_count <= DRAIN_WIDTH'(START_LIMIT + 2));

  // A held beat 0 means no lane start at this edge, and a credit can only
  // be freed, so the present credit count is safe to use.
  assign start_ready = ~lane_load & credit_free;

  always_comb begin
    if (state_next == EXPECT_BEAT1) begin
      tready_next = start_ready;
    end else begin
      tready_next = cfg_valid & cfg_enable & ~load_pending_next & beat0_ready;
    end
  end

  // The port register falls as soon as rst_n falls, and drives the port
  // alone. The logic behind it takes tready_core, the same state without an
  // asynchronous clear, so that no enable or data of a table write can change
  // at a time unrelated to clk. The two differ only from the fall of rst_n
  // until srst acts, where the logic may still take a beat that is offered.
  // Nothing that such a beat does is seen afterwards: the table wrappers write
  // no row while srst is high, the drop-count word takes the cleared counts
  // while srst is high, and srst clears the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (srst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= tready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      tready_core <= 1'b0;
    end else begin
      tready_core <= tready_next;
    end
  end

  // count drops one edge after the beat, off the input path
  always_ff @(posedge clk) begin
    if (srst) begin
      doc_drop_event <= 1'b0;
      load_drop_event <= 1'b0;
      doc_drops <= '0;
      load_drops <= '0;
    end else begin
      doc_drop_event <= doc_dropped;
      load_drop_event <= load_beat & ~load_in_range;
      if (doc_drop_event) begin
        doc_drops <= doc_drops + 1'b1;
      end
      if (load_drop_event) begin
        load_drops <= load_drops + 1'b1;
      end
    end
  end

  // check the ordering rules
  always @(posedge clk) begin
    if (!srst) begin
      assert (!(lane_start && (lane_load || load_go)));
      assert (!(lane_start && drain_count > DRAIN_WIDTH'(START_LIMIT)));
      assert (!(load_go && drain_count != '0));
      assert (!(load_beat && load_pending));
    end
  end

endmodule
