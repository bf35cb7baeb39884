// Binner lane

module bin_lane
  import borax_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         srst,
  input  logic         scan_en,
  input  logic         lane_start,
  input  logic         lane_arm,
  input  logic [255:0] features,
  input  logic         lane_wake,
  input  logic         load_valid,
  input  logic [4:0]   load_table,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   load_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] load_data,
  output logic         code_valid,
  output logic [3:0]   code_index,
  output logic [7:0]   code
);

  localparam logic [4:0] COARSE_TABLE = 5'(2 * LANE);
  localparam logic [4:0] FINE_TABLE = 5'(2 * LANE + 1);

  // add three bits
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // count boundaries 1 to 15 that are at or below the feature
  // Sum the 15 compares in a tree of eleven full adders, because synthesis turns
  // an adder expression into a carry chain that is too slow here.
  function automatic logic [3:0] count_boundaries(
    input logic [239:0] boundaries,
    input logic [15:0]  feature
  );
    logic [14:0] below;
    logic [1:0]  first [5];
    logic [1:0]  ones [2];
    logic [1:0]  twos [3];
    logic [1:0]  fours;
    for (int j = 0; j < 15; j++) begin
      below[j] = boundaries[16*j +: 16] <= feature;
    end
    for (int i = 0; i < 5; i++) begin
      first[i] = full_add(below[3*i], below[3*i + 1], below[3*i + 2]);
    end
    ones[0] = full_add(first[0][0], first[1][0], first[2][0]);
    ones[1] = full_add(first[3][0], first[4][0], ones[0][0]);
    twos[0] = full_add(first[0][1], first[1][1], first[2][1]);
    twos[1] = full_add(first[3][1], first[4][1], ones[0][1]);
    twos[2] = full_add(twos[0][0], twos[1][0], ones[1][1]);
    fours = full_add(twos[0][1], twos[1][1], twos[2][1]);
    return {fours, twos[2][0], ones[1][0]};
  endfunction

  logic gated_clk;
  logic gate_enable;
  logic reset_gate;

  logic coarse_hit;
  logic fine_hit;
  logic write_pending;

  logic       read_active;
  logic [3:0] coarse_row;
  logic [3:0] coarse_row_next;

  logic       coarse_read_valid;
  logic [3:0] coarse_read_number;
  logic       coarse_row_valid;
  logic [3:0] coarse_row_number;
  logic       fine_address_valid;
  logic [3:0] fine_address_number;
  logic       fine_read_valid;
  logic [3:0] fine_read_number;
  logic       fine_row_valid;
  logic [3:0] fine_row_number;

  logic [15:0]  feature_queue [16];
  logic [15:0]  coarse_feature;
  logic [15:0]  fine_address_feature;
  logic [15:0]  fine_read_feature;
  logic [15:0]  fine_row_feature;
  logic [3:0]   coarse_index;
  logic [3:0]   fine_address_index;
  logic [3:0]   fine_read_index;
  logic [3:0]   fine_row_index;
  logic [239:0] coarse_boundaries;
  logic [239:0] fine_boundaries;

  logic [5:0]   coarse_address;
  logic [7:0]   fine_address;
  // entry 0 of a boundary row is never compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] coarse_rdata;
  logic [255:0] fine_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // decode table writes
  assign coarse_hit = load_valid && (load_table == COARSE_TABLE);
  assign fine_hit = load_valid && (load_table == FINE_TABLE);

  always_ff @(posedge clk) begin
    if (srst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= coarse_hit | fine_hit;
    end
  end

  // The clock gate is clocked a tree's depth ahead of the unit's registers, so
  // keep the reset's wide buffer tree off its enable. A registered copy opens the
  // gate from the reset's second cycle, and the reset lasts at least two.
  always_ff @(posedge clk) begin
    reset_gate <= srst;
  end

  // open the gate one edge ahead of every read, register and write
  assign gate_enable = reset_gate
                     | lane_wake
                     | coarse_read_valid
                     | coarse_row_valid
                     | fine_address_valid
                     | fine_read_valid
                     | coarse_hit
                     | fine_hit
                     | write_pending;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // step the coarse row, which rests at row 0
  assign read_active = lane_start | (coarse_row != 4'd0);
  assign coarse_row_next = read_active ? coarse_row + 4'd1 : coarse_row;

  always_ff @(posedge clk) begin
    if (srst) begin
      coarse_row <= '0;
    end else begin
      coarse_row <= coarse_row_next;
    end
  end

  // track each feature through the lookups
  always_ff @(posedge clk) begin
    if (srst) begin
      coarse_read_valid <= 1'b0;
      coarse_row_valid <= 1'b0;
      fine_address_valid <= 1'b0;
      fine_read_valid <= 1'b0;
      fine_row_valid <= 1'b0;
    end else begin
      coarse_read_valid <= read_active;
      coarse_row_valid <= coarse_read_valid;
      fine_address_valid <= coarse_row_valid;
      fine_read_valid <= fine_address_valid;
      fine_row_valid <= fine_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_read_number <= coarse_row;
    coarse_row_number <= coarse_read_number;
    fine_address_number <= coarse_row_number;
    fine_read_number <= fine_address_number;
    fine_row_number <= fine_read_number;
  end

  // take the features and shift one out each cycle
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (lane_arm) begin
        feature_queue[i] <= features[16*i +: 16];
      end else if (i < 15) begin
        feature_queue[i] <= feature_queue[i + 1];
      end
    end
  end

  // coarse lookup
  assign coarse_address = coarse_hit ? load_row[5:0] : {2'b00, coarse_row_next};

  sram_64x256 u_coarse (
    .clk   (gated_clk),
    .srst  (srst),
    .we    (coarse_hit),
    .wdata_en (load_valid),
    .addr  (coarse_address),
    .wdata (load_data),
    .rdata (coarse_rdata)
  );

  always_ff @(posedge gated_clk) begin
    coarse_boundaries <= coarse_rdata[255:16];
    coarse_feature <= feature_queue[0];
  end

  assign coarse_index = count_boundaries(coarse_boundaries, coarse_feature);

  // fine lookup at {feature, coarse index}
  // Park the address at row 0 between features, so that a stale coarse row never
  // drives an unknown address into the macro.
  always_comb begin
    if (fine_hit) begin
      fine_address = load_row[7:0];
    end else if (coarse_row_valid) begin
      fine_address = {coarse_row_number, coarse_index};
    end else begin
      fine_address = '0;
    end
  end

  sram_256x256 u_fine (
    .clk   (gated_clk),
    .srst  (srst),
    .we    (fine_hit),
    .wdata_en (load_valid),
    .addr  (fine_address),
    .wdata (load_data),
    .rdata (fine_rdata)
  );

  always_ff @(posedge gated_clk) begin
    fine_address_feature <= coarse_feature;
    fine_address_index <= coarse_index;
    fine_read_feature <= fine_address_feature;
    fine_read_index <= fine_address_index;
    fine_row_feature <= fine_read_feature;
    fine_row_index <= fine_read_index;
    fine_boundaries <= fine_rdata[255:16];
  end

  // code from the registered fine row
  assign code_valid = fine_row_valid;
  assign code_index = fine_row_number;
  assign code = {fine_row_index, count_boundaries(fine_boundaries, fine_row_feature)};

endmodule
