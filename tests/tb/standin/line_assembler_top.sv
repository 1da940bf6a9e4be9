`timescale 1ps / 1ps

// Behavioural stand-in with the pins and observation names of the real top level. It exists
// only to develop the testbench before the RTL is complete, and +standin_fault=N plants one
// testbench failure at a time.
module line_assembler_top (
    input  logic        osc_clk,
    input  logic [ 1:0] beam_clk,
    input  logic [15:0] beam_data,
    input  logic        pos_link_clk,
    input  logic [ 1:0] pos_link_data,
    output logic [15:0] lane_data,
    output logic [ 1:0] lane_clk,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [ 3:0] rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [ 3:0] rgmii_txd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n
);

  assign rgmii_txc = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = 4'h0;
  assign mdc = 1'b0;
  assign mdio = 1'bz;
  assign phy_reset_n = 1'b1;

  standin_core core (
      .osc_clk      (osc_clk),
      .beam_clk     (beam_clk),
      .beam_data    (beam_data),
      .pos_link_clk (pos_link_clk),
      .pos_link_data(pos_link_data),
      .lane_data    (lane_data),
      .lane_clk     (lane_clk),
      .reg_valid    (1'b0),
      .reg_write    (1'b0),
      .reg_addr     (12'h000),
      .reg_wdata    (32'h0),
      .reg_ready    (),
      .reg_rdata    (),
      .reg_status   ()
  );

endmodule

module standin_core (
    input  logic        osc_clk,
    input  logic [ 1:0] beam_clk,
    input  logic [15:0] beam_data,
    input  logic        pos_link_clk,
    input  logic [ 1:0] pos_link_data,
    output logic [15:0] lane_data,
    output logic [ 1:0] lane_clk,
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ready,
    output logic [31:0] reg_rdata,
    output logic [ 1:0] reg_status
);

  int fault = 0;
  initial if (!$value$plusargs("standin_fault=%d", fault)) fault = 0;

  // clocks
  logic proc_clk = 1'b0;
  logic [1:0] edge_clk = '0;
  real osc_last = 0.0;
  real osc_period = 40000.0;

  always @(posedge osc_clk) begin
    if (osc_last > 0.0) osc_period = $realtime - osc_last;
    osc_last = $realtime;
  end

  initial forever #(osc_period / 9.0) proc_clk = ~proc_clk;
  initial begin
    #1234;
    forever #(osc_period / 20.0) edge_clk = ~edge_clk;
  end

  // resets
  logic proc_reset = 1'b1;
  logic power_reset = 1'b1;
  logic [1:0] rx_reset = 2'b11;
  logic pos_reset = 1'b1;
  logic [1:0] tx_reset = 2'b11;
  logic [6:0] soft_reset = '0;
  logic [14:0] soft_delayed = '0;
  int proc_soft_count = 0;
  real rx_edge_time[0:1];
  bit [1:0] rx_present;

  initial begin
    reg_ready = 1'b0;
    reg_rdata = '0;
    reg_status = '0;
  end

  logic [63:0] tx_bits = '0;
  logic [1:0] rx_clock_present;
  logic [125:0] delay_tap = '0;
  assign rx_clock_present = rx_present;

  initial begin
    rx_edge_time[0] = -1.0e9;
    rx_edge_time[1] = -1.0e9;
    #2000000;
    @(posedge proc_clk) power_reset = 1'b0;
  end

  always @(posedge beam_clk[0] or negedge beam_clk[0]) rx_edge_time[0] = $realtime;
  always @(posedge beam_clk[1] or negedge beam_clk[1]) rx_edge_time[1] = $realtime;

  always @(posedge proc_clk) begin
    for (int s = 0; s < 2; s++) rx_present[s] <= $realtime - rx_edge_time[s] < 500000.0;
    soft_delayed <= {soft_delayed[9:0], soft_reset[4:0]};
    for (int s = 0; s < 2; s++) begin
      rx_reset[s] <= proc_reset || soft_delayed[10+s] || !rx_present[s];
      tx_reset[s] <= proc_reset || soft_delayed[13+s];
    end
    pos_reset <= proc_reset || soft_delayed[12];
    if (soft_reset[6] && proc_soft_count == 0) proc_soft_count <= 16;
    else if (proc_soft_count > 0) proc_soft_count <= proc_soft_count - 1;
    proc_reset <= power_reset || proc_soft_count > 1;
  end

  logic [31:0] tbase = '0;
  always @(posedge proc_clk) tbase <= proc_reset ? '0 : tbase + 1;

  // swath state shared with the stand-in resamplers
  logic [23:0] swath_rows = '0;
  logic swath_start = 1'b0;
  logic swath_run = 1'b0;
  logic swath_sent = 1'b0;
  logic [31:0] errors = '0;
  logic [23:0] published[0:15];
  logic [23:0] complete;

  always @* begin
    complete = published[0];
    for (int b = 1; b < 16; b++) if (published[b] < complete) complete = published[b];
  end

  // the testbench records the completion pointer under the core's name
  logic [23:0] completion;
  assign completion = complete;

  // position answers, which the stand-in never gives
  logic [15:0] answer_valid = '0;
  logic [16*16-1:0] query_stamp = '0;
  logic [39:0] answer_y = '0;
  logic answer_invalid = 1'b0;

  // line ticks, which it never gives either
  logic line_tick = 1'b0;
  logic [39:0] y_now = '0;

  for (genvar b = 0; b < 16; b++) begin : beamlet
    standin_resampler #(
        .BEAMLET(b)
    ) resampler_b (
        .proc_clk   (proc_clk),
        .proc_reset (proc_reset),
        .rx_clk     (beam_clk[b/8]),
        .rx_reset   (rx_reset[b/8]),
        .rx_data    (beam_data[b]),
        .tbase      (tbase),
        .swath_start(swath_start),
        .swath_rows (swath_rows),
        .published  (published[b])
    );
  end

  standin_position pos_interp_0 (
      .proc_clk (proc_clk),
      .pos_reset(pos_reset),
      .pos_clk  (pos_link_clk),
      .pos_data (pos_link_data),
      .tbase    (tbase)
  );

  for (genvar s = 0; s < 2; s++) begin : tx
    standin_framer #(
        .SIDE(s)
    ) framer (
        .edge_clk (edge_clk[s]),
        .tx_reset (tx_reset[s]),
        .proc_reset(proc_reset),
        .complete (complete),
        .lane_data(lane_data[8*s+:8]),
        .lane_clk (lane_clk[s])
    );
  end

  // register bank
  logic busy = 1'b0;
  int wait_count = 0;
  int wait_limit = 0;
  logic [1:0] pending_status;
  logic [31:0] pending_data;

  always @(posedge proc_clk) begin
    reg_ready <= 1'b0;
    swath_start <= 1'b0;
    if (proc_reset) begin
      busy <= 1'b0;
      soft_reset <= '0;
      errors <= '0;
      swath_rows <= '0;
    end else if (busy) begin
      wait_count <= wait_count + 1;
      if (wait_count >= wait_limit) begin
        busy <= 1'b0;
        if (!(fault == 7 && reg_addr == 12'h0F0)) reg_ready <= 1'b1;
        reg_rdata <= pending_data;
        reg_status <= pending_status;
        if (pending_status == 2'd2) errors[3] <= 1'b1;
      end
    end else if (reg_valid && !reg_ready) begin
      busy <= 1'b1;
      wait_count <= 0;
      wait_limit <= 2;
      pending_status <= 2'd0;
      pending_data <= '0;
      if (reg_write) begin
        case (reg_addr)
          12'h001: swath_start <= reg_wdata[0];
          12'h003: errors <= errors & ~reg_wdata;
          12'h004: swath_rows <= reg_wdata[23:0];
          12'h006: soft_reset <= reg_wdata[6:0];
          default: ;
        endcase
      end else begin
        case (reg_addr)
          12'h000: pending_data <= fault == 8 ? 32'h4C413030 : 32'h4C413031;
          12'h003: pending_data <= fault == 6 ? errors | 32'h2 : errors;
          12'h005: pending_data <= {8'h0, complete};
          12'h006: pending_data <= {25'h0, soft_reset};
          default: pending_data <= '0;
        endcase
        if (reg_addr >= 12'h090 && reg_addr < 12'h0C0 &&
            (rx_reset[reg_addr[3]] || $realtime - rx_edge_time[reg_addr[3]] > 100000.0) && fault == 12) begin
          wait_limit <= 64;
          pending_status <= 2'd2;
        end
      end
    end
  end

endmodule

module standin_resampler #(
    parameter int BEAMLET = 0
) (
    input  logic        proc_clk,
    input  logic        proc_reset,
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic        rx_data,
    input  logic [31:0] tbase,
    input  logic        swath_start,
    input  logic [23:0] swath_rows,
    output logic [23:0] published
);

  int fault = 0;
  initial if (!$value$plusargs("standin_fault=%d", fault)) fault = 0;

  // receive side, both clock edges
  logic [19:0] window = '0;
  bit in_line = 1'b0;
  int bit_count = 0;
  logic [15:0] stamp_rx;
  logic [9:0] number_rx;
  logic toggle_rx = 1'b0;
  int good_lines = 0;

  always @(posedge rx_clk or negedge rx_clk) begin
    window = {window[18:0], rx_data};
    if (rx_reset) begin
      in_line = 1'b0;
      good_lines = 0;
    end else if (!in_line) begin
      if (window == {10'h0FA, 10'h305}) begin
        in_line = 1'b1;
        bit_count = 10;
        stamp_rx = tbase[15:0];
      end
    end else begin
      bit_count++;
      if (bit_count == 20) number_rx = window[9:0];
      if (bit_count == 1320) begin
        in_line = 1'b0;
        good_lines++;
        if (good_lines >= 3) toggle_rx = ~toggle_rx;
      end
    end
  end

  // proc side
  logic obs_line = 1'b0;
  logic [31:0] obs_line_stamp;
  logic [9:0] obs_line_number;
  logic obs_line_crc_ok;
  logic obs_line_first;
  logic obs_row = 1'b0;
  logic [23:0] obs_row_number;
  logic obs_row_fill;
  logic [2:0] toggle_sync = '0;
  bit active = 1'b0;
  bit first_pending = 1'b1;
  int lines_in_swath = 0;
  logic [31:0] extended;

  always @* begin
    extended = {tbase[31:16], stamp_rx};
    if (extended > tbase) extended = extended - 32'h10000;
  end

  always @(posedge proc_clk) begin
    toggle_sync <= {toggle_sync[1:0], toggle_rx};
    obs_line <= 1'b0;
    obs_row <= 1'b0;
    if (proc_reset) begin
      active <= 1'b0;
      published <= '0;
    end else begin
      if (swath_start) begin
        active <= 1'b1;
        lines_in_swath <= 0;
        published <= '0;
      end
      if (toggle_sync[2] != toggle_sync[1]) begin
        obs_line <= 1'b1;
        obs_line_stamp <= extended + ((fault == 1 && BEAMLET == 5 && number_rx == 10'd20) ? 32'd3 : 32'd0);
        obs_line_number <= (fault == 11 && BEAMLET == 3 && number_rx == 10'd15) ? 10'd900 : number_rx;
        obs_line_crc_ok <= 1'b1;
        obs_line_first <= first_pending;
        first_pending <= 1'b0;
        if (active) begin
          lines_in_swath <= lines_in_swath + 1;
          if (lines_in_swath >= 3 && lines_in_swath - 3 < int'(swath_rows)) begin
            obs_row <= 1'b1;
            obs_row_number <= 24'(lines_in_swath - 3);
            obs_row_fill <= fault == 9 && BEAMLET == 2;
            published <= 24'(lines_in_swath - 2);
          end
        end
      end
    end
  end

endmodule

module standin_position (
    input logic        proc_clk,
    input logic        pos_reset,
    input logic        pos_clk,
    input logic [ 1:0] pos_data,
    input logic [31:0] tbase
);

  int fault = 0;
  initial if (!$value$plusargs("standin_fault=%d", fault)) fault = 0;

  function automatic logic [15:0] crc64(input logic [63:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  logic [39:0] lane0 = '0, lane1 = '0;
  int phase = -1;
  bit locked = 1'b0;
  logic [79:0] sample;
  logic [15:0] stamp_pos;
  logic toggle_pos = 1'b0;
  logic lock_toggle = 1'b0;
  int count = 0;

  always @(posedge pos_clk or negedge pos_clk) begin
    lane0 = {lane0[38:0], pos_data[0]};
    lane1 = {lane1[38:0], pos_data[1]};
    if (pos_reset) begin
      phase = -1;
      locked = 1'b0;
    end else begin
      if (phase >= 0) phase = (phase + 1) % 40;
      if ((phase < 0 || phase == 0) && lane0[39:32] == 8'hB5 && crc64({lane0, lane1[39:16]}) == lane1[15:0]) begin
        phase = 0;
        sample = {lane0, lane1};
        stamp_pos = tbase[15:0];
        count++;
        toggle_pos = ~toggle_pos;
        if (!locked && count >= 2) begin
          locked = 1'b1;
          lock_toggle = ~lock_toggle;
        end
      end
    end
  end

  logic obs_sample = 1'b0;
  logic [31:0] obs_sample_stamp;
  logic [3:0] obs_sample_counter;
  logic [27:0] obs_sample_y;
  logic [23:0] obs_sample_x;
  logic obs_locked = 1'b0;
  logic [31:0] obs_locked_stamp;
  logic [2:0] sync = '0, lock_sync = '0;
  logic [31:0] extended;
  int seen = 0;

  always @* begin
    extended = {tbase[31:16], stamp_pos};
    if (extended > tbase) extended = extended - 32'h10000;
  end

  always @(posedge proc_clk) begin
    sync <= {sync[1:0], toggle_pos};
    lock_sync <= {lock_sync[1:0], lock_toggle};
    obs_sample <= 1'b0;
    obs_locked <= 1'b0;
    if (sync[2] != sync[1]) begin
      seen <= seen + 1;
      obs_sample <= 1'b1;
      obs_sample_stamp <= extended + ((fault == 2 && seen == 100) ? 32'd3 : 32'd0);
      obs_sample_counter <= sample[71:68];
      obs_sample_y <= sample[67:40];
      obs_sample_x <= sample[39:16];
    end
    if (lock_sync[2] != lock_sync[1]) begin
      obs_locked <= 1'b1;
      obs_locked_stamp <= extended;
    end
  end

endmodule

module standin_framer #(
    parameter int SIDE = 0
) (
    input  logic        edge_clk,
    input  logic        tx_reset,
    input  logic        proc_reset,
    input  logic [23:0] complete,
    output logic [ 7:0] lane_data,
    output logic        lane_clk
);

  int fault = 0;
  initial if (!$value$plusargs("standin_fault=%d", fault)) fault = 0;

  function automatic logic [15:0] crc_bytes(input logic [1087:0] packet);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 134 * 8; i++) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ packet[1087-i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  logic [23:0] next_row = '0;
  logic [1087:0] packet[0:7];
  int position = -1;
  int gap = 0;

  initial begin
    lane_data = '0;
    lane_clk = 1'b0;
  end

  // one bit per edge, the forwarded clock a quarter period later
  bit after_reset = 1'b0;

  always @(posedge edge_clk or negedge edge_clk) begin
    if (tx_reset || proc_reset) begin
      position = -1;
      lane_data = '0;
      if (proc_reset) begin
        next_row = '0;
        after_reset = fault == 13;
        gap = 0;
      end
    end else if (position >= 0) begin
      for (int l = 0; l < 8; l++) lane_data[l] = packet[l][1087-position];
      position++;
      if (position == 1088) begin
        position = -1;
        gap = 0;
      end
    end else begin
      lane_data = '0;
      gap++;
      if (fault == 4 && SIDE == 1 && next_row == 24'd5 && gap == 3) lane_data[2] = 1'b1;
      if (gap >= 8 && (next_row < complete || after_reset && gap > 1000) &&
          !(fault == 5 && next_row == 24'd4 && gap < 12000)) begin
        after_reset = 1'b0;
        for (int l = 0; l < 8; l++) begin
          packet[l][1087:1048] = {16'hB54C, next_row};
          for (int c = 0; c < 128; c++) packet[l][1047-8*c-:8] = 8'(next_row + 24'(c) + 24'(l));
          packet[l][23:16] = 8'h00;
          packet[l][15:0] = crc_bytes(packet[l]);
          if (fault == 3 && SIDE == 0 && l == 1 && next_row == 24'd7) packet[l][100] = ~packet[l][100];
        end
        next_row = next_row + 1;
        position = 0;
      end
    end
    #500 lane_clk = ~lane_clk;
    if (fault == 10 && SIDE == 0 && next_row == 24'd9) lane_data[0] = 1'bx;
  end

endmodule
