// Bound by type into the design, so every instance is watched. The edges counted in reset let a
// reset case show that its own ports were checked.
module reset_port_check #(
    parameter int PORT = 0,
    parameter int FAR_LIMIT = 1 << 30
) (
    input logic clk,
    input logic reset,
    input logic far_reset,
    input logic accept
);

  // The far side's reset reaches this side through a synchronizer, so a transfer is allowed for
  // FAR_LIMIT edges after the far reset starts.
  int far_edges = 0;

  initial tb_top.port_instances[PORT]++;

  always @(posedge clk) begin
    if (far_reset === 1'b1) far_edges++;
    else far_edges = 0;
    if (reset === 1'b1 || far_edges > FAR_LIMIT) begin
      if ($realtime >= tb_top.port_count_from) tb_top.port_edges[PORT]++;
      if (accept !== 1'b0) tb_top.port_accepted(PORT, $sformatf("%m"), reset === 1'b1);
    end
  end

endmodule

// line FIFOs (1,024 words) and the position word FIFO (16 words)
bind async_fifo reset_port_check #(.PORT(DEPTH == 16 ? 2 : 0), .FAR_LIMIT(STAGES + 2)) tb_write_port (
    .clk      (wr_clk),
    .reset    (wr_rst),
    .far_reset(rd_rst),
    .accept   (write_accept)
);

bind async_fifo reset_port_check #(.PORT(DEPTH == 16 ? 3 : 1), .FAR_LIMIT(STAGES + 2)) tb_read_port (
    .clk      (rd_clk),
    .reset    (rd_rst),
    .far_reset(wr_rst),
    .accept   (take)
);

// line words taken by a resampler intake; the sender's reset reaches it through one register
bind resampler_intake reset_port_check #(.PORT(10), .FAR_LIMIT(1)) tb_line_port (
    .clk      (clk),
    .reset    (reset),
    .far_reset(sender_reset),
    .accept   (word_valid)
);

// register bus of the core
bind regbank reset_port_check #(.PORT(4)) tb_bus_port (
    .clk      (proc_clk),
    .reset    (proc_reset),
    .far_reset(1'b0),
    .accept   (reg_ready || state != IDLE)
);

// register crossings, both ends
bind sync_handshake reset_port_check #(.PORT(5)) tb_far_port (
    .clk      (dst_clk),
    .reset    (dst_rst),
    .far_reset(1'b0),
    .accept   (dst_request)
);

bind sync_handshake reset_port_check #(.PORT(6)) tb_near_port (
    .clk      (src_clk),
    .reset    (src_rst),
    .far_reset(1'b0),
    .accept   (src_state != IDLE || src_done || request)
);

// swath buffer reads, row frees and lane bits of a transmit side
bind tx_side reset_port_check #(.PORT(7)) tb_read_port (
    .clk      (clk),
    .reset    (reset),
    .far_reset(1'b0),
    .accept   (packet || row_done || bits != 32'd0)
);

// host requests into the queue, and their release to the transmit engine
bind host_frame_queue reset_port_check #(.PORT(8), .FAR_LIMIT(STAGES + 2)) tb_request_port (
    .clk      (rx_clk),
    .reset    (rx_reset),
    .far_reset(tx_reset),
    .accept   (rx_commit && rx_free)
);

bind host_frame_queue reset_port_check #(.PORT(9), .FAR_LIMIT(STAGES + 2)) tb_release_port (
    .clk      (tx_clk),
    .reset    (tx_reset),
    .far_reset(rx_reset),
    .accept   (tx_release && tx_pending)
);

// the eth domain resets, seen by the first-cycle access of tb_top
bind clock_reset reset_view tb_eth_view (
    .eth_rx_reset(eth_rx_reset),
    .eth_tx_reset(eth_tx_reset)
);

module reset_view (
    input logic eth_rx_reset,
    input logic eth_tx_reset
);
  always @(eth_rx_reset or eth_tx_reset) tb_top.eth_reset = {eth_tx_reset, eth_rx_reset};
endmodule
