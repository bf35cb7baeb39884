// Configuration ring node and crossings

module config_ring
  import borax_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_srst,
  input  logic [RING_WIDTH-1:0] ring_in,
  input  logic                  ring_in_frame,
  output logic [RING_WIDTH-1:0] ring_out,
  output logic                  ring_out_frame,

  input  logic                  clk,
  input  logic                  srst,
  input  logic [7:0]            doc_drops,
  input  logic [7:0]            load_drops,
  output logic                  cfg_enable,
  output logic                  cfg_valid
);

  // ring node state
  logic frame_prev;
  logic frame_active;
  logic frame_start;
  logic forward;
  logic [1:0] byte_count;
  logic [1:0] byte_index;
  logic for_node;
  logic command_write;
  logic [6:0] command_address;
  logic [RING_WIDTH-1:0] read_data;
  logic [RING_WIDTH-1:0] byte_out;
  logic register_write;

  // ring registers
  logic control_enable;
  logic [7:0] ring_doc_drops;
  logic [7:0] ring_load_drops;

  // crossing to the core
  logic cfg_busy;
  logic cfg_req;
  logic cfg_req_sync;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic cfg_hold;
  logic cfg_copy;

  // crossing to the ring
  logic status_req;
  logic status_req_sync;
  logic status_ack;
  logic status_ack_sync;
  logic [15:0] status_hold;
  logic status_copy;

  // frame_prev has no reset and samples in reset too, so a frame already
  // under way when the reset ends is never taken up in its middle.
  always_ff @(posedge ring_clk) begin
    frame_prev <= ring_in_frame;
  end

  // track frames
  assign frame_start = ring_in_frame & ~frame_prev;
  assign forward = ring_in_frame & (frame_start | frame_active);
  assign byte_index = frame_start ? 2'd0 : byte_count;

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      frame_active <= 1'b0;
      byte_count <= 2'd0;
    end else begin
      frame_active <= forward;
      if (forward && byte_index != 2'd3) begin
        byte_count <= byte_index + 2'd1;
      end
    end
  end

  // decode the header
  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      for_node <= 1'b0;
      command_write <= 1'b0;
      command_address <= '0;
    end else if (forward) begin
      if (byte_index == 2'd0) begin
        for_node <= (ring_in == '0);
      end
      if (byte_index == 2'd1) begin
        command_write <= ring_in[7];
        command_address <= ring_in[6:0];
      end
    end
  end

  // read a register
  always_comb begin
    case (command_address)
      REG_CONTROL: read_data = {7'd0, control_enable};
      REG_DOC_DROPS: read_data = ring_doc_drops;
      REG_LOAD_DROPS: read_data = ring_load_drops;
      default: read_data = '0;
    endcase
  end

  // rewrite the hop count and the read data
  always_comb begin
    byte_out = ring_in;
    if (byte_index == 2'd0) begin
      byte_out = ring_in - 1'b1;
    end else if (byte_index == 2'd2 && for_node && !command_write) begin
      byte_out = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      ring_out <= '0;
    end else begin
      ring_out <= forward ? byte_out : '0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
    end else if (ring_srst) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= forward;
    end
  end

  // write CONTROL
  assign register_write = forward & (byte_index == 2'd2) & for_node & command_write
                        & (command_address == REG_CONTROL);

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      control_enable <= CONTROL_DEFAULT[0];
    end else if (register_write) begin
      control_enable <= ring_in[0];
    end
  end

  // send CONTROL to the core
  // cfg_busy is the request as the node keeps it, and cfg_hold changes only
  // on the edge it rises. cfg_req is the copy that crosses: the ring reset
  // clears it as soon as ring_rst_n falls, so the core takes no copy from a
  // node in reset, while cfg_hold stays as it was for a copy already under way.
  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      cfg_busy <= 1'b0;
    end else if (!cfg_busy && !cfg_ack_sync) begin
      cfg_busy <= 1'b1;
    end else if (cfg_busy && cfg_ack_sync) begin
      cfg_busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_req <= 1'b0;
    end else if (ring_srst) begin
      cfg_req <= 1'b0;
    end else if (!cfg_busy && !cfg_ack_sync) begin
      cfg_req <= 1'b1;
    end else if (cfg_busy && cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!cfg_busy && !cfg_ack_sync) begin
      cfg_hold <= control_enable;
    end
  end

  sync_2ff u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  // take CONTROL in the core
  sync_2ff u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  assign cfg_copy = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (srst) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_copy) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_copy) begin
      cfg_enable <= cfg_hold;
    end
  end

  // send the drop counts to the ring
  // The request rises when the synchronized acknowledge is low and falls when
  // it is high, so it is the inverse of it. The core reset leaves the
  // handshake alone, and the ring holds its acknowledge high while it is in
  // reset, so status_hold changes only on the edge the request rises, when
  // the ring cannot be copying it.
  always_ff @(posedge clk) begin
    status_req <= ~status_ack_sync;
  end

  // While srst is high the counters are being cleared, and on the first such edge they may still
  // hold a drop of a beat that the ingress took on an edge where s_axis_tready was already low,
  // so the word takes the cleared counts then.
  always_ff @(posedge clk) begin
    if (!status_req && !status_ack_sync) begin
      status_hold <= srst ? '0 : {doc_drops, load_drops};
    end
  end

  sync_2ff u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // take the drop counts in the ring
  sync_2ff u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_copy = status_req_sync & ~status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      status_ack <= 1'b1;
      ring_doc_drops <= '0;
      ring_load_drops <= '0;
    end else begin
      status_ack <= status_req_sync;
      if (status_copy) begin
        ring_doc_drops <= status_hold[15:8];
        ring_load_drops <= status_hold[7:0];
      end
    end
  end

endmodule
