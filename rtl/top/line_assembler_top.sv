module line_assembler_top (
  input  logic        osc_clk,
  input  logic [1:0]  beam_clk,
  input  logic [15:0] beam_data,
  input  logic        pos_link_clk,
  input  logic [1:0]  pos_link_data,
  output logic [15:0] lane_data,
  output logic [1:0]  lane_clk,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  logic         osc_global;
  logic         proc_clk;
  logic         pos_clk;
  logic         eth_rx_clk;
  logic         eth_tx_clk;
  logic         eth_tx_clk_90;
  logic [1:0]   edge_clk;
  logic [1:0]   edge_clk_90;
  logic [1:0]   rx_clk;
  logic [1:0]   tx_clk;
  logic         osc_reset;
  logic         proc_reset;
  logic         pos_reset;
  logic         eth_rx_reset;
  logic         eth_tx_reset;
  logic [1:0]   rx_side_reset;
  logic [1:0]   tx_side_reset;
  logic [1:0]   rx_reset;
  logic [1:0]   tx_reset;
  logic [1:0]   rx_sequence_active;
  logic [3:0]   clock_present;
  logic [2:0]   pll_locked;
  logic [63:0]  rx_bits;
  logic [63:0]  tx_bits;
  logic [3:0]   pos_bits;
  logic [125:0] delay_tap;
  logic [6:0]   soft_reset;
  logic         eth_reset_request;
  logic         eth_reset_applied;
  logic         eth_reset_go;
  logic         reply_clear;

  // clocks and resets
  clock_reset clocks (
    .osc_pad            (osc_clk),
    .osc_global         (osc_global),
    .rx_clk             (rx_clk),
    .pos_clk            (pos_clk),
    .eth_rx_clk         (eth_rx_clk),
    .rx_sequence_active (rx_sequence_active),
    .soft_reset         (soft_reset),
    .eth_reset_go       (eth_reset_go),
    .proc_clk           (proc_clk),
    .edge_clk           (edge_clk),
    .edge_clk_90        (edge_clk_90),
    .eth_tx_clk         (eth_tx_clk),
    .eth_tx_clk_90      (eth_tx_clk_90),
    .osc_reset          (osc_reset),
    .proc_reset         (proc_reset),
    .rx_side_reset      (rx_side_reset),
    .tx_side_reset      (tx_side_reset),
    .pos_reset          (pos_reset),
    .eth_rx_reset       (eth_rx_reset),
    .eth_tx_reset       (eth_tx_reset),
    .eth_reset_applied  (eth_reset_applied),
    .reply_clear        (reply_clear),
    .clock_present      (clock_present),
    .pll_locked         (pll_locked)
  );

  // beamlet receivers
  for (genvar side = 0; side < 2; side++) begin : receive
    rx_side_io pins (
      .osc_clk         (osc_global),
      .side_reset      (rx_side_reset[side]),
      .beam_clk        (beam_clk[side]),
      .beam_data       (beam_data[8*side +: 8]),
      .delay_tap       (delay_tap[56*side +: 56]),
      .rx_clk          (rx_clk[side]),
      .rx_reset        (rx_reset[side]),
      .rx_bits         (rx_bits[32*side +: 32]),
      .sequence_active (rx_sequence_active[side])
    );
  end

  // position link
  pos_io position (
    .osc_clk       (osc_global),
    .osc_reset     (osc_reset),
    .pos_link_clk  (pos_link_clk),
    .pos_link_data (pos_link_data),
    .delay_tap     (delay_tap[125:112]),
    .pos_clk       (pos_clk),
    .pos_bits      (pos_bits)
  );

  // output lanes
  for (genvar side = 0; side < 2; side++) begin : transmit
    tx_side_io pins (
      .osc_clk     (osc_global),
      .side_reset  (tx_side_reset[side]),
      .edge_clk    (edge_clk[side]),
      .edge_clk_90 (edge_clk_90[side]),
      .tx_bits     (tx_bits[32*side +: 32]),
      .tx_clk      (tx_clk[side]),
      .tx_reset    (tx_reset[side]),
      .lane_data   (lane_data[8*side +: 8]),
      .lane_clk    (lane_clk[side])
    );
  end

  // host port pins
  logic [7:0] eth_rx_data;
  logic       eth_rx_dv;
  logic       eth_rx_er;
  logic [7:0] eth_tx_data;
  logic       eth_tx_en;
  logic       eth_tx_er;

  rgmii_io rgmii (
    .eth_tx_clk    (eth_tx_clk),
    .eth_tx_clk_90 (eth_tx_clk_90),
    .eth_tx_reset  (eth_tx_reset),
    .eth_rx_reset  (eth_rx_reset),
    .tx_data       (eth_tx_data),
    .tx_en         (eth_tx_en),
    .tx_er         (eth_tx_er),
    .eth_rx_clk    (eth_rx_clk),
    .rx_data       (eth_rx_data),
    .rx_dv         (eth_rx_dv),
    .rx_er         (eth_rx_er),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd)
  );

  logic mdio_out;
  logic mdio_enable;

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  // host port
  logic        host_valid;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ready;
  logic [31:0] host_rdata;
  logic [1:0]  host_status;
  logic        host_pending;
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic        host_address_written;
  logic [2:0]  eth_stat_addr;
  logic [31:0] eth_stat_data;

  host_port host (
    .eth_rx_clk           (eth_rx_clk),
    .eth_rx_reset         (eth_rx_reset),
    .rx_data              (eth_rx_data),
    .rx_dv                (eth_rx_dv),
    .rx_er                (eth_rx_er),
    .stat_addr            (eth_stat_addr),
    .stat_data            (eth_stat_data),
    .eth_tx_clk           (eth_tx_clk),
    .eth_tx_reset         (eth_tx_reset),
    .tx_data              (eth_tx_data),
    .tx_en                (eth_tx_en),
    .tx_er                (eth_tx_er),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_enable          (mdio_enable),
    .mdio_in              (mdio),
    .phy_reset_n          (phy_reset_n),
    .eth_reset_go         (eth_reset_go),
    .reply_clear          (reply_clear),
    .proc_clk             (proc_clk),
    .proc_reset           (proc_reset),
    .own_mac              (own_mac),
    .own_ip               (own_ip),
    .host_mac             (host_mac),
    .host_ip              (host_ip),
    .host_address_written (host_address_written),
    .eth_reset_request    (eth_reset_request),
    .reg_valid            (host_valid),
    .reg_write            (host_write),
    .reg_addr             (host_addr),
    .reg_wdata            (host_wdata),
    .reg_ready            (host_ready),
    .reg_rdata            (host_rdata),
    .reg_status           (host_status),
    .reg_pending          (host_pending)
  );

  line_assembler_core core (
    .proc_clk             (proc_clk),
    .proc_reset           (proc_reset),
    .rx_clk               (rx_clk),
    .rx_reset             (rx_reset),
    .rx_bits              (rx_bits),
    .pos_clk              (pos_clk),
    .pos_reset            (pos_reset),
    .pos_bits             (pos_bits),
    .tx_clk               (tx_clk),
    .tx_reset             (tx_reset),
    .tx_bits              (tx_bits),
    .rx_clock_present     (clock_present[1:0]),
    .eth_rx_clk           (eth_rx_clk),
    .eth_rx_reset         (eth_rx_reset),
    .eth_stat_addr        (eth_stat_addr),
    .eth_stat_data        (eth_stat_data),
    .reg_valid            (host_valid),
    .reg_write            (host_write),
    .reg_addr             (host_addr),
    .reg_wdata            (host_wdata),
    .reg_ready            (host_ready),
    .reg_rdata            (host_rdata),
    .reg_status           (host_status),
    .reg_pending          (host_pending),
    .own_mac              (own_mac),
    .own_ip               (own_ip),
    .host_mac             (host_mac),
    .host_ip              (host_ip),
    .host_address_written (host_address_written),
    .delay_tap            (delay_tap),
    .soft_reset           (soft_reset),
    .eth_reset_request    (eth_reset_request),
    .eth_reset_applied    (eth_reset_applied)
  );

  logic unused;
  assign unused = &{1'b0, clock_present[3:2], pll_locked};

endmodule
