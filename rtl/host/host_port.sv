module host_port #(
  parameter int REGISTER_TIMEOUT = 256,
  parameter int MDC_DIVIDER      = 64,
  parameter int PHY_RESET_CYCLES = 1250000
) (
  input  logic        eth_rx_clk,
  input  logic        eth_rx_reset,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [2:0]  stat_addr,
  output logic [31:0] stat_data,

  input  logic        eth_tx_clk,
  input  logic        eth_tx_reset,
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  output logic        eth_reset_go,
  input  logic        reply_clear,

  input  logic        proc_clk,
  input  logic        proc_reset,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic        host_address_written,
  input  logic        eth_reset_request,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status,
  output logic        reg_pending
);

  // unit resets
  // Every unit takes the eth domain resets through a copy of its own, so that the reset comes from nearby.
  logic mac_reset, filter_reset, rx_config_reset, rx_link_reset;
  logic engine_reset, sender_reset, mdio_reset, tx_config_reset, tx_link_reset, reply_reset;

  reset_copy mac_reset_copy (.clk(eth_rx_clk), .reset_in(eth_rx_reset), .reset_out(mac_reset));
  reset_copy filter_reset_copy (.clk(eth_rx_clk), .reset_in(eth_rx_reset), .reset_out(filter_reset));
  reset_copy rx_config_reset_copy (.clk(eth_rx_clk), .reset_in(eth_rx_reset), .reset_out(rx_config_reset));
  reset_copy rx_link_reset_copy (.clk(eth_rx_clk), .reset_in(eth_rx_reset), .reset_out(rx_link_reset));
  reset_copy engine_reset_copy (.clk(eth_tx_clk), .reset_in(eth_tx_reset), .reset_out(engine_reset));
  reset_copy sender_reset_copy (.clk(eth_tx_clk), .reset_in(eth_tx_reset), .reset_out(sender_reset));
  reset_copy mdio_reset_copy (.clk(eth_tx_clk), .reset_in(eth_tx_reset), .reset_out(mdio_reset));
  reset_copy tx_config_reset_copy (.clk(eth_tx_clk), .reset_in(eth_tx_reset), .reset_out(tx_config_reset));
  reset_copy tx_link_reset_copy (.clk(eth_tx_clk), .reset_in(eth_tx_reset), .reset_out(tx_link_reset));
  reset_copy reply_reset_copy (.clk(eth_tx_clk), .reset_in(reply_clear), .reset_out(reply_reset));

  // own address into the receive domain, own and host address into the
  // transmit domain, where the engine filters the writes
  logic        rx_config_valid, rx_config_restart;
  logic [47:0] rx_own_mac;
  logic [31:0] rx_own_ip;

  host_config_sync #(.WIDTH(80)) rx_config (
    .src_clk     (proc_clk),
    .src_rst     (proc_reset),
    .src_value   ({own_mac, own_ip}),
    .dst_clk     (eth_rx_clk),
    .dst_rst     (rx_config_reset),
    .dst_value   ({rx_own_mac, rx_own_ip}),
    .dst_valid   (rx_config_valid),
    .dst_restart (rx_config_restart)
  );

  logic        tx_config_valid, tx_config_restart;
  logic [47:0] tx_own_mac, tx_host_mac;
  logic [31:0] tx_own_ip, tx_host_ip;

  host_config_sync #(.WIDTH(160)) tx_config (
    .src_clk     (proc_clk),
    .src_rst     (proc_reset),
    .src_value   ({own_mac, own_ip, host_mac, host_ip}),
    .dst_clk     (eth_tx_clk),
    .dst_rst     (tx_config_reset),
    .dst_value   ({tx_own_mac, tx_own_ip, tx_host_mac, tx_host_ip}),
    .dst_valid   (tx_config_valid),
    .dst_restart (tx_config_restart)
  );

  logic host_written_tx, host_written_ready;

  sync_pulse host_written (
    .src_clk   (proc_clk),
    .src_rst   (proc_reset),
    .src_pulse (host_address_written),
    .src_ready (host_written_ready),
    .dst_clk   (eth_tx_clk),
    .dst_rst   (tx_link_reset),
    .dst_pulse (host_written_tx)
  );

  // SOFT_RESET bit 5, restarted by the eth_tx reset, so that it is sampled again only after the bank has cleared it
  logic eth_reset_seen;

  sync_bit eth_request_sync (
    .clk   (eth_tx_clk),
    .rst   (tx_link_reset),
    .clear (1'b0),
    .d     (eth_reset_request),
    .q     (eth_reset_seen)
  );

  // receive
  logic        frame_start, byte_valid, frame_end, frame_good;
  logic [7:0]  byte_data;
  logic [10:0] byte_offset, frame_length;

  host_rx_mac rx_mac (
    .clk          (eth_rx_clk),
    .reset        (mac_reset),
    .rx_data      (rx_data),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .frame_start  (frame_start),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_offset  (byte_offset),
    .frame_end    (frame_end),
    .frame_good   (frame_good),
    .frame_length (frame_length)
  );

  logic        queue_free, queue_slot, queue_rx_clear, commit;
  logic [17:0] rx_descriptor;
  logic        source_drop_rx;
  logic        buffer_write;
  logic [10:0] buffer_write_address;
  logic [7:0]  buffer_write_data;

  host_rx_filter rx_filter (
    .clk            (eth_rx_clk),
    .reset          (filter_reset),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_offset    (byte_offset),
    .frame_end      (frame_end),
    .frame_good     (frame_good),
    .frame_length   (frame_length),
    .config_valid   (rx_config_valid),
    .own_mac        (rx_own_mac),
    .own_ip         (rx_own_ip),
    .queue_free     (queue_free),
    .queue_slot     (queue_slot),
    .queue_clear    (queue_rx_clear),
    .commit         (commit),
    .descriptor     (rx_descriptor),
    .source_drop    (source_drop_rx),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_write_address),
    .buffer_data    (buffer_write_data),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data)
  );

  // accepted frames, two slots, into the transmit domain
  logic        pending, request_slot, queue_tx_clear, release_slot;
  logic [17:0] tx_descriptor;
  logic        source_drop, source_drop_ready;

  host_frame_queue #(.WIDTH(18)) queue (
    .rx_clk        (eth_rx_clk),
    .rx_reset      (rx_link_reset),
    .rx_free       (queue_free),
    .rx_slot       (queue_slot),
    .rx_clear      (queue_rx_clear),
    .rx_commit     (commit),
    .rx_descriptor (rx_descriptor),
    .tx_clk        (eth_tx_clk),
    .tx_reset      (tx_link_reset),
    .tx_pending    (pending),
    .tx_slot       (request_slot),
    .tx_descriptor (tx_descriptor),
    .tx_clear      (queue_tx_clear),
    .tx_release    (release_slot)
  );

  logic [10:0] frame_read_address;
  logic        frame_read;
  logic [7:0]  frame_read_data;

  host_frame_buffer request_buffer (
    .write_clk     (eth_rx_clk),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (eth_tx_clk),
    .read_enable   (frame_read),
    .read_address  (frame_read_address),
    .read_data     (frame_read_data)
  );

  // register bus, from eth_tx_clk into proc_clk
  logic        bus_ready, bus_valid, bus_write, bus_done, bus_error, bus_timeout;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic [33:0] bus_read_data;
  logic        far_request, far_write, far_response;
  logic [11:0] far_address;
  logic [33:0] far_write_data, far_read_data;

  sync_handshake #(
    .ADDRESS_WIDTH (12),
    .DATA_WIDTH    (34),
    .TIMEOUT       (REGISTER_TIMEOUT)
  ) bus_crossing (
    .src_clk        (eth_tx_clk),
    .src_rst        (tx_link_reset),
    .src_valid      (bus_valid),
    .src_ready      (bus_ready),
    .src_write      (bus_write),
    .src_address    (bus_address),
    .src_write_data ({2'b00, bus_write_data}),
    .src_done       (bus_done),
    .src_error      (bus_error),
    .src_timeout    (bus_timeout),
    .src_read_data  (bus_read_data),
    .dst_clk        (proc_clk),
    .dst_rst        (proc_reset),
    .dst_request    (far_request),
    .dst_write      (far_write),
    .dst_address    (far_address),
    .dst_write_data (far_write_data),
    .dst_response   (far_response),
    .dst_read_data  (far_read_data),
    .dst_busy       (reg_pending)
  );

  host_bus_master bus_master (
    .clk        (proc_clk),
    .reset      (proc_reset),
    .request    (far_request),
    .write      (far_write),
    .address    (far_address),
    .write_data (far_write_data[31:0]),
    .response   (far_response),
    .read_data  (far_read_data),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ready  (reg_ready),
    .reg_rdata  (reg_rdata),
    .reg_status (reg_status)
  );

  // requests and replies
  logic        reply_write, send_start, send_arp, send_slot, send_done;
  logic [10:0] reply_write_address, reply_read_address;
  logic [7:0]  reply_write_data, reply_read_data;
  logic [9:0]  send_length;
  logic [15:0] send_sum, peer_port;
  logic [47:0] peer_mac, source_mac;
  logic [31:0] peer_ip, source_ip;
  logic        mdio_start, mdio_busy, phy_reset_start, phy_reset_active;
  logic [26:0] mdio_command;
  logic [15:0] mdio_read_data;

  host_engine engine (
    .clk                  (eth_tx_clk),
    .reset                (engine_reset),
    .config_valid         (tx_config_valid),
    .own_mac              (tx_own_mac),
    .own_ip               (tx_own_ip),
    .host_mac             (tx_host_mac),
    .host_ip              (tx_host_ip),
    .host_address_written (host_written_tx),
    .reply_clear          (reply_reset),
    .eth_reset_request    (eth_reset_seen),
    .eth_reset_go         (eth_reset_go),
    .pending              (pending),
    .slot                 (request_slot),
    .descriptor           (tx_descriptor),
    .queue_clear          (queue_tx_clear),
    .release_slot         (release_slot),
    .source_drop          (source_drop),
    .frame_address        (frame_read_address),
    .frame_read           (frame_read),
    .frame_data           (frame_read_data),
    .reply_write          (reply_write),
    .reply_address        (reply_write_address),
    .reply_data           (reply_write_data),
    .bus_ready            (bus_ready),
    .bus_valid            (bus_valid),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_done             (bus_done),
    .bus_error            (bus_error),
    .bus_timeout          (bus_timeout),
    .bus_read_data        (bus_read_data),
    .mdio_start           (mdio_start),
    .mdio_command         (mdio_command),
    .mdio_busy            (mdio_busy),
    .mdio_read_data       (mdio_read_data),
    .phy_reset_start      (phy_reset_start),
    .phy_reset_active     (phy_reset_active),
    .send_start           (send_start),
    .send_arp             (send_arp),
    .send_slot            (send_slot),
    .send_length          (send_length),
    .send_sum             (send_sum),
    .source_mac           (source_mac),
    .source_ip            (source_ip),
    .peer_mac             (peer_mac),
    .peer_ip              (peer_ip),
    .peer_port            (peer_port),
    .send_done            (send_done)
  );

  host_frame_buffer reply_buffer (
    .write_clk     (eth_tx_clk),
    .write_enable  (reply_write),
    .write_address (reply_write_address),
    .write_data    (reply_write_data),
    .read_clk      (eth_tx_clk),
    .read_enable   (1'b1),
    .read_address  (reply_read_address),
    .read_data     (reply_read_data)
  );

  host_tx tx (
    .clk           (eth_tx_clk),
    .reset         (sender_reset),
    .own_mac       (source_mac),
    .own_ip        (source_ip),
    .start         (send_start),
    .arp           (send_arp),
    .slot          (send_slot),
    .length        (send_length),
    .sum           (send_sum),
    .peer_mac      (peer_mac),
    .peer_ip       (peer_ip),
    .peer_port     (peer_port),
    .done          (send_done),
    .reply_address (reply_read_address),
    .reply_data    (reply_read_data),
    .tx_data       (tx_data),
    .tx_en         (tx_en),
    .tx_er         (tx_er)
  );

  host_mdio #(
    .MDC_DIVIDER      (MDC_DIVIDER),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) mdio (
    .clk              (eth_tx_clk),
    .reset            (mdio_reset),
    .start            (mdio_start),
    .command          (mdio_command),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .phy_reset_start  (phy_reset_start),
    .phy_reset_active (phy_reset_active),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_enable      (mdio_enable),
    .mdio_in          (mdio_in),
    .phy_reset_n      (phy_reset_n)
  );

  // writes refused by the engine are counted in the receive domain
  sync_pulse refused_write (
    .src_clk   (eth_tx_clk),
    .src_rst   (tx_link_reset),
    .src_pulse (source_drop),
    .src_ready (source_drop_ready),
    .dst_clk   (eth_rx_clk),
    .dst_rst   (rx_link_reset),
    .dst_pulse (source_drop_rx)
  );

  // A pulse offered during a restart of its crossing is dropped. No host_address_written can come during an eth
  // reset that the port asked for, because the port is the only bus master and has no access open then. Every
  // other restart clears the stored reply anyway, and a refused write lost that way goes uncounted.
  logic unused;
  assign unused = &{1'b0, host_written_ready, source_drop_ready, rx_config_restart, tx_config_restart,
                    far_write_data[33:32]};

endmodule
