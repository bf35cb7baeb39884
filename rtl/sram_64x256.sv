// 64 x 256 table wrapper

module sram_64x256 (
  input  logic         clk,
  input  logic         srst,
  input  logic         we,
  input  logic         wdata_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;

  // register the macro inputs
  always_ff @(posedge clk) begin
    if (srst) begin
      we_q <= 1'b0;
      addr_q <= '0;
    end else begin
      we_q <= we;
      addr_q <= addr;
    end
  end

  // The write data register takes its input only when wdata_en is high.
  always_ff @(posedge clk) begin
    if (wdata_en) begin
      wdata_q <= wdata;
    end
  end

  // No write lands on an edge where srst is high. A load beat that the ingress takes on the two
  // edges after rst_n falls, while s_axis_tready is already low, reaches the macro no earlier
  // than the third, where srst has risen, so the beat that the port refused writes no row.
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we_q & ~srst),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
