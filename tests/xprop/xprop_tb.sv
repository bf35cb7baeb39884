// Reset X-propagation testbench

`timescale 1ns / 1ps

module xprop_tb;

  logic clk = 1'b0;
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
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic [7:0] ring_in;
  logic ring_in_frame;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  borax_tse dut (.*);

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  integer cycle;
  integer errors = 0;
  integer checks = 0;

  // Report an unknown bit on a port
  task automatic check_known(input string name, input logic [255:0] value, input integer width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (errors < 20) begin
          $display("xprop_tb: %s has an unknown bit at %0.1f ns, %0d cycles after release",
                   name, $realtime, cycle);
        end
        errors++;
        return;
      end
    end
  endtask

  initial begin
    // Drive every input with a known value and hold both resets
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tdata = {8{32'h5a3c_96e1}};
    s_axis_tuser = 32'h0000_1234;
    s_axis_tdest = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    score_ready = 1'b0;
    ring_in = 8'h00;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    $display("xprop_tb: both resets asserted");
    repeat (40) @(posedge clk);

    // Release both resets away from the clock edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xprop_tb: both resets released at %0.1f ns", $realtime);

    // Check the control outputs every core cycle, first with score_ready low
    for (cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if (cycle == 200) begin
        score_ready = 1'b1;
      end
      check_known("s_axis_tready", s_axis_tready, 1);
      check_known("score_valid", score_valid, 1);
      check_known("ring_out_frame", ring_out_frame, 1);
      check_known("ring_out", ring_out, 8);
      check_known("scan_out", scan_out, 8);
      if (score_valid === 1'b1) begin
        check_known("score_data", score_data, 64);
      end
      checks++;
    end

    if (errors == 0) begin
      $display("xprop_tb: PASS, no unknown control output in %0d cycles after reset", checks);
    end else begin
      $display("xprop_tb: FAIL, %0d unknown values", errors);
    end
    $finish;
  end

endmodule
