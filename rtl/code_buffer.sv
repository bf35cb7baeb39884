// Code buffer

module code_buffer (
  input  logic         clk,
  input  logic         srst,
  input  logic         lane0_code_valid,
  input  logic [3:0]   lane0_code_index,
  input  logic [7:0]   lane0_code,
  // Lane 1 runs in lockstep with lane 0, so its valid and index go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         lane1_code_valid,
  input  logic [3:0]   lane1_code_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   lane1_code,
  output logic [511:0] code_slots,
  output logic         doc_start,
  output logic         doc_parity
);

  logic [7:0]   assembly_low [15];
  logic [7:0]   assembly_high [15];
  logic [255:0] document;
  logic [255:0] slot [2];
  logic         assemble;
  logic         slot_load;
  logic         write_slot;

  assign assemble = lane0_code_valid && (lane0_code_index != 4'd15);
  assign slot_load = lane0_code_valid && (lane0_code_index == 4'd15);

  // collect codes 0 to 14 of each lane
  always_ff @(posedge clk) begin
    if (assemble) begin
      assembly_low[lane0_code_index] <= lane0_code;
      assembly_high[lane0_code_index] <= lane1_code;
    end
  end

  // bypass the last two codes into the free slot
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      document[8*k +: 8] = assembly_low[k];
      document[8*(k + 16) +: 8] = assembly_high[k];
    end
    document[8*15 +: 8] = lane0_code;
    document[8*31 +: 8] = lane1_code;
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot[write_slot] <= document;
    end
  end

  assign code_slots = {slot[1], slot[0]};

  // announce the slot load one cycle ahead
  always_ff @(posedge clk) begin
    if (srst) begin
      write_slot <= 1'b0;
      doc_start <= 1'b0;
    end else begin
      if (slot_load) begin
        write_slot <= ~write_slot;
      end
      doc_start <= lane0_code_valid && (lane0_code_index == 4'd14);
    end
  end

  assign doc_parity = write_slot;

endmodule
