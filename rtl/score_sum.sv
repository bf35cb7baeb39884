// Engine sum adder tree

module score_sum
  import borax_pkg::*;
#(
  parameter int ENGINES = 8,
  localparam int ACC_W = acc_width(ENGINES),
  localparam int LEVELS = adder_levels(ENGINES)
) (
  input  logic                     clk,
  input  logic                     srst,
  input  logic [ENGINES*ACC_W-1:0] sums,
  input  logic                     sums_valid,
  output logic [31:0]              score,
  output logic                     score_valid
);

  logic [LEVELS-1:0] level_valid;

  // Missing engines at counts below a power of two enter as constant zeros,
  // which synthesis folds away.
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int WIDTH = ACC_W + level;
    localparam int COUNT = 2 ** (LEVELS - level);

    logic signed [WIDTH-1:0] partial [COUNT];

    for (genvar i = 0; i < COUNT; i++) begin : gen_node
      if (level == 0) begin : gen_input
        if (i < ENGINES) begin : gen_engine
          assign partial[i] = sums[ACC_W*i +: ACC_W];
        end else begin : gen_absent
          assign partial[i] = '0;
        end
      end else begin : gen_adder
        always_ff @(posedge clk) begin
          partial[i] <= WIDTH'(gen_level[level - 1].partial[2*i]) + WIDTH'(gen_level[level - 1].partial[2*i + 1]);
        end
      end
    end
  end

  // track the sum through the levels
  always_ff @(posedge clk) begin
    if (srst) begin
      level_valid <= '0;
    end else begin
      level_valid <= LEVELS'({level_valid, sums_valid});
    end
  end

  assign score = 32'(gen_level[LEVELS].partial[0]);
  assign score_valid = level_valid[LEVELS-1];

endmodule
