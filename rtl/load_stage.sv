// Load bus column register

module load_stage (
  input  logic         clk,
  input  logic         srst,
  input  logic         in_valid,
  input  logic [4:0]   in_table,
  input  logic [8:0]   in_row,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [4:0]   out_table,
  output logic [8:0]   out_row,
  output logic [255:0] out_data
);

  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The column register holds between load beats, so that the bus does not follow every
  // document beat that the ingress samples.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_table <= in_table;
      out_row <= in_row;
      out_data <= in_data;
    end
  end

endmodule
