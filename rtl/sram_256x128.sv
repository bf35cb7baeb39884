// Subtree table wrapper

module sram_256x128 #(
  parameter int DEPTH = 256,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              srst,
  input  logic              we,
  input  logic              wdata_en,
  input  logic [ADDR_W-1:0] addr,
  input  logic [127:0]      wdata,
  output logic [127:0]      rdata
);

  logic [127:0] wdata_q;

  // The write data register takes its input only when wdata_en is high.
  always_ff @(posedge clk) begin
    if (wdata_en) begin
      wdata_q <= wdata;
    end
  end

  if (DEPTH == 256) begin : gen_one_bank
    logic       we_q;
    logic [7:0] addr_q;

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

    // No write lands on an edge where srst is high (as in sram_64x256).
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (1'b1),
      .we_in   (we_q & ~srst),
      .addr_in (addr_q),
      .wd_in   (wdata_q),
      .rd_out  (rdata)
    );
  end else begin : gen_two_banks
    logic [1:0]   we_q;
    logic [8:0]   addr_q;
    logic         bank_q;
    logic [127:0] rdata_0;
    logic [127:0] rdata_1;

    // register the macro inputs, one write enable a bank
    always_ff @(posedge clk) begin
      if (srst) begin
        we_q <= '0;
        addr_q <= '0;
      end else begin
        we_q[0] <= we & ~addr[8];
        we_q[1] <= we & addr[8];
        addr_q <= addr;
      end
    end

    // hold the bank of the read in flight
    always_ff @(posedge clk) begin
      bank_q <= addr_q[8];
    end

    // No write lands on an edge where srst is high (as in sram_64x256).
    fakeram_256x128 u_macro_0 (
      .clk     (clk),
      .ce_in   (1'b1),
      .we_in   (we_q[0] & ~srst),
      .addr_in (addr_q[7:0]),
      .wd_in   (wdata_q),
      .rd_out  (rdata_0)
    );

    fakeram_256x128 u_macro_1 (
      .clk     (clk),
      .ce_in   (1'b1),
      .we_in   (we_q[1] & ~srst),
      .addr_in (addr_q[7:0]),
      .wd_in   (wdata_q),
      .rd_out  (rdata_1)
    );

    assign rdata = bank_q ? rdata_1 : rdata_0;
  end

endmodule
