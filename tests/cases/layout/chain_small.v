// Small stitched netlist for the scan checks

module chain_case (clk, ring_clk, rst_n, ring_rst_n, din, dout, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input din;
  output dout;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire clk_buffered;
  wire gated_clk;
  wire link_0;
  wire sync_first_qn;
  wire sync_second_d;
  wire f0_0_qn;
  wire f1_0_qn;
  wire f2_0_qn;
  wire f3_0_qn;
  wire f4_0_qn;
  wire f5_0_qn;
  wire f6_0_qn;
  wire f7_0_qn;

  BUFx4_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_L u_clock_gate (.CLK(clk_buffered), .ENA(din), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_link_buffer (.A(f0_0_qn), .Y(link_0));
  SDFHx1_ASAP7_75t_L f0_0 (.CLK(gated_clk), .D(din), .SE(scan_en), .SI(scan_in[0]), .QN(f0_0_qn));
  SDFHx1_ASAP7_75t_L f0_1 (.CLK(gated_clk), .D(f0_0_qn), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L f1_0 (.CLK(clk_buffered), .D(din), .SE(scan_en), .SI(scan_in[1]), .QN(f1_0_qn));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(clk_buffered), .D(f1_0_qn), .SE(scan_en), .SI(f1_0_qn), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_SL f2_0 (.CLK(clk_buffered), .D(din), .SE(scan_en), .SI(scan_in[2]), .QN(f2_0_qn));
  SDFHx1_ASAP7_75t_SL f2_1 (.CLK(clk_buffered), .D(f2_0_qn), .SE(scan_en), .SI(f2_0_qn), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L f3_0 (.CLK(clk_buffered), .D(din), .SE(scan_en), .SI(scan_in[3]), .QN(f3_0_qn));
  SDFHx1_ASAP7_75t_L f3_1 (.CLK(clk_buffered), .D(f3_0_qn), .SE(scan_en), .SI(f3_0_qn), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L f4_0 (.CLK(clk_buffered), .D(din), .SE(scan_en), .SI(scan_in[4]), .QN(f4_0_qn));
  SDFHx1_ASAP7_75t_L f4_1 (.CLK(clk_buffered), .D(f4_0_qn), .SE(scan_en), .SI(f4_0_qn), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L f5_0 (.CLK(clk_buffered), .D(din), .SE(scan_en), .SI(scan_in[5]), .QN(f5_0_qn));
  SDFHx1_ASAP7_75t_L f5_1 (.CLK(clk_buffered), .D(f5_0_qn), .SE(scan_en), .SI(f5_0_qn), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L f6_0 (.CLK(clk_buffered), .D(din), .SE(scan_en), .SI(scan_in[6]), .QN(f6_0_qn));
  SDFHx1_ASAP7_75t_L f6_1 (.CLK(clk_buffered), .D(f6_0_qn), .SE(scan_en), .SI(f6_0_qn), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L f7_0 (.CLK(ring_clk), .D(din), .SE(scan_en), .SI(scan_in[7]), .QN(f7_0_qn));
  SDFHx1_ASAP7_75t_L f7_1 (.CLK(ring_clk), .D(f7_0_qn), .SE(scan_en), .SI(f7_0_qn), .QN(scan_out[7]));
  DFFHQNx1_ASAP7_75t_L sync_first (.CLK(clk_buffered), .D(f7_0_qn), .QN(sync_first_qn));
  INVx1_ASAP7_75t_R u_sync_inverter (.A(sync_first_qn), .Y(sync_second_d));
  DFFHQNx1_ASAP7_75t_L sync_second (.CLK(clk_buffered), .D(sync_second_d), .QN(dout));
endmodule
