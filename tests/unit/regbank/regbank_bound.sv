module regbank_bound #(
  parameter int TIMEOUT = 64,
  parameter int MAP_WORDS = 32,
  parameter int LIMIT = TIMEOUT + 1,
  // a map access requested in the first cycle after a proc reset is taken once the clear has written every word
  parameter int MAP_LIMIT = MAP_WORDS + 9,
  // one requested after the clear waits at most for the copy of a START taken five cycles earlier, because the
  // requester drops reg_valid in the cycle after ready
  parameter int COPY_LIMIT = MAP_WORDS + 6
) (
  input  logic             proc_clk,
  input  logic             proc_reset,
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic             swath_sent,
  input  logic [23:0]      completion,
  input  logic             pos_locked,
  input  logic             pos_invalid,
  input  logic [1:0]       rx_clock_present,
  input  logic [1:0]       tx_in_reset,
  input  logic [15:0]      link_locked,
  input  logic [15:0]      row_fill,
  input  logic [15:0]      buffer_full,
  input  logic             sample_overflow,
  input  logic [2*32-1:0]  rows_dropped,
  input  logic [31:0]      count_data,
  input  logic             overflow_event,
  input  logic [31:0]      pos_stat_data,
  input  logic [1:0]       tx_clk,
  input  logic [1:0]       tx_reset,
  input  logic [2*32-1:0]  tx_stat_data,
  input  logic             eth_rx_clk,
  input  logic             eth_rx_reset,
  input  logic [31:0]      eth_stat_data,
  input  logic             eth_reset_applied,
  input  logic             reg_pending
);

  logic             reg_ready;
  logic [31:0]      reg_rdata;
  logic [1:0]       reg_status;
  logic             swath_start;
  logic             swath_abort;
  logic             swath_start_next;
  logic             swath_abort_next;
  logic             swath_run;
  logic [23:0]      swath_rows;
  logic [27:0]      y_origin;
  logic [17:0]      y_scale;
  logic [23:0]      x_origin;
  logic [17:0]      x_scale;
  logic [15:0]      pos_latency;
  logic [9:0]       seam_dx_limit;
  logic [7:0]       fill_value;
  logic [9:0]       pixel_slope;
  logic [31:0]      slew_rate;
  logic             frame_load;
  logic [16*6-1:0]  stagger;
  logic [16*10-1:0] offset;
  logic [16*16-1:0] gain;
  logic [125:0]     delay_tap;
  logic [6:0]       soft_reset;
  logic [47:0]      own_mac;
  logic [31:0]      own_ip;
  logic [31:0]      host_ip;
  logic [47:0]      host_mac;
  logic             host_changed;
  logic             count_read;
  logic [6:0]       count_addr;
  logic [1:0]       pos_stat_addr;
  logic [1:0]       tx_stat_addr;
  logic [2:0]       eth_stat_addr;
  logic [15:0]      map_write;
  logic [16*4-1:0]  map_address;
  logic [16*8-1:0]  map_data;

  regbank #(.TIMEOUT(TIMEOUT), .MAP_WORDS(MAP_WORDS)) dut (.*);

  // every domain starts in reset
  logic started = 1'b0;

  always @(posedge proc_clk) started <= 1'b1;

  always_comb
    if (!started)
      assume (proc_reset && tx_reset == 2'b11 && eth_rx_reset);

  // requester holds a request until ready and drops it in the next cycle
  localparam int WIDTH = $clog2(LIMIT + 2);

  logic             holding;
  logic             answered;
  logic [WIDTH-1:0] waited;
  logic             map_request;
  logic             after_clear;
  logic [5:0]       since_reset;
  logic             held_write;
  logic [11:0]      held_addr;
  logic [31:0]      held_wdata;

  assign map_request = reg_addr[11:6] == 6'b001000;

  always_ff @(posedge proc_clk or posedge proc_reset)
    if (proc_reset) begin
      holding <= 1'b0;
      answered <= 1'b0;
      waited <= '0;
      after_clear <= 1'b0;
      since_reset <= 6'd0;
    end else begin
      holding <= reg_valid && !reg_ready;
      answered <= reg_ready;
      if (!reg_valid || reg_ready)
        waited <= '0;
      else if (waited != '1)
        waited <= waited + 1'b1;
      if (since_reset != 6'd63)
        since_reset <= since_reset + 6'd1;
      if (reg_valid && !holding)
        after_clear <= since_reset >= 6'(MAP_WORDS);
    end

  always_ff @(posedge proc_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  always_comb begin
    if (!proc_reset && holding)
      assume (reg_valid);
    if (!proc_reset && holding)
      assume (reg_addr == held_addr && reg_write == held_write && reg_wdata == held_wdata);
    if (!proc_reset && answered)
      assume (!reg_valid);
    if (started && !proc_reset) begin
      assert (!(reg_valid && !reg_ready && waited >= WIDTH'(LIMIT)));
      assert (!(reg_valid && map_request && !reg_ready && waited >= WIDTH'(MAP_LIMIT)));
      assert (!(reg_valid && map_request && holding && after_clear && !reg_ready && waited >= WIDTH'(COPY_LIMIT)));
    end
  end

endmodule
