// Score egress

module egress
  import borax_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   srst,

  input  logic                   doc_admit,
  input  logic [TAG_WIDTH-1:0]   doc_tag,
  output logic                   credit_free,

  input  logic                   sum_valid,
  // the bits above the score width only repeat its sign
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            sum_score,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [OUT_WIDTH-1:0]   score_data,
  output logic                   score_valid,
  input  logic                   score_ready
);

  localparam int CREDITS = egress_credits(ENGINES);
  localparam int TAG_DEPTH = CREDITS;
  localparam int SCORE_DEPTH = CREDITS - 1;
  localparam int TAG_POINTER = $clog2(TAG_DEPTH);
  localparam int SCORE_POINTER = $clog2(SCORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic [TAG_WIDTH-1:0] tag_queue [TAG_DEPTH];
  logic [TAG_POINTER-1:0] tag_head;
  logic [TAG_POINTER-1:0] tag_tail;

  logic [SCORE_WIDTH-1:0] score_queue [SCORE_DEPTH];
  logic [SCORE_POINTER-1:0] score_head;
  logic [SCORE_POINTER-1:0] score_tail;
  logic [COUNT_WIDTH-1:0] score_count;

  logic [COUNT_WIDTH-1:0] held_count;
  logic scores_queued;
  logic head_ready;
  logic [SCORE_WIDTH-1:0] head_score;
  logic output_load;
  logic pop;
  logic push_score;
  logic taken;
  logic valid_core;

  // pick the oldest score, from the queue or straight from the adder tree
  assign scores_queued = (score_count != '0);
  assign head_ready = scores_queued | sum_valid;
  assign head_score = scores_queued ? score_queue[score_head] : sum_score[SCORE_WIDTH-1:0];

  // score_ready reaches the load enable and the pop through one gate
  assign output_load = score_ready | ~valid_core;
  assign pop = output_load & head_ready;
  assign push_score = sum_valid & ~(pop & ~scores_queued);
  assign taken = valid_core & score_ready;

  // tag queue
  always_ff @(posedge clk) begin
    if (doc_admit) begin
      tag_queue[tag_tail] <= doc_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (doc_admit) begin
        tag_tail <= (tag_tail == TAG_POINTER'(TAG_DEPTH - 1)) ? '0 : tag_tail + 1'b1;
      end
      if (pop) begin
        tag_head <= (tag_head == TAG_POINTER'(TAG_DEPTH - 1)) ? '0 : tag_head + 1'b1;
      end
    end
  end

  // score queue
  always_ff @(posedge clk) begin
    if (push_score) begin
      score_queue[score_tail] <= sum_score[SCORE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      score_head <= '0;
      score_tail <= '0;
      score_count <= '0;
    end else begin
      if (push_score) begin
        score_tail <= (score_tail == SCORE_POINTER'(SCORE_DEPTH - 1)) ? '0 : score_tail + 1'b1;
      end
      if (pop && scores_queued) begin
        score_head <= (score_head == SCORE_POINTER'(SCORE_DEPTH - 1)) ? '0 : score_head + 1'b1;
      end
      score_count <= score_count + COUNT_WIDTH'(push_score) - COUNT_WIDTH'(pop & scores_queued);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (pop) begin
      score_data <= {tag_queue[tag_head], {(32 - SCORE_WIDTH){head_score[SCORE_WIDTH-1]}}, head_score};
    end
  end

  // The port register falls as soon as rst_n falls, and drives the port
  // alone. The logic behind it takes valid_core, the same state without an
  // asynchronous clear, so that no register takes an enable that changes at
  // a time unrelated to clk. The two differ only from the fall of rst_n
  // until srst acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else if (srst) begin
      score_valid <= 1'b0;
    end else if (output_load) begin
      score_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      valid_core <= 1'b0;
    end else if (output_load) begin
      valid_core <= head_ready;
    end
  end

  // Count every admitted document until its score is taken. The ingress
  // sees a freed credit one edge late, which the credit count allows for.
  always_ff @(posedge clk) begin
    if (srst) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + COUNT_WIDTH'(doc_admit) - COUNT_WIDTH'(taken);
    end
  end

  assign credit_free = (held_count != COUNT_WIDTH'(CREDITS));

  // check the queues
  always @(posedge clk) begin
    if (!srst) begin
      assert (!(doc_admit && held_count == COUNT_WIDTH'(CREDITS)));
      assert (!(sum_valid && held_count <= score_count + COUNT_WIDTH'(valid_core)));
    end
  end

endmodule
