// Borax-TSE testbench at other engine counts

module borax_tse_engines_tb #(
  parameter int ENGINES = 6
);

  logic clk;
  logic rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tuser;
  logic s_axis_tdest;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] score_data;
  logic score_valid;
  logic score_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in;
  logic ring_in_frame;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  borax_tse #(.ENGINES(ENGINES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .score_data(score_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  borax_bench #(.ENGINES(ENGINES)) bench (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .score_data(score_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in)
  );

endmodule
