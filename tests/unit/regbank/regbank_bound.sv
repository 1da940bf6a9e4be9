module regbank_bound #(
  parameter int TIMEOUT = 64,
  parameter int LIMIT = TIMEOUT + 1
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
  input  logic [31:0]      eth_stat_data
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

  regbank #(.TIMEOUT(TIMEOUT)) dut (.*);

  // every domain starts in reset
  logic started = 1'b0;

  always @(posedge proc_clk) started <= 1'b1;

  always_comb
    if (!started)
      assume (proc_reset && tx_reset == 2'b11 && eth_rx_reset);

  // requester holds a request until ready and drops it in the next cycle
  logic holding;
  logic answered;
  logic [6:0] waited;

  always_ff @(posedge proc_clk or posedge proc_reset)
    if (proc_reset) begin
      holding <= 1'b0;
      answered <= 1'b0;
      waited <= 7'd0;
    end else begin
      holding <= reg_valid && !reg_ready;
      answered <= reg_ready;
      if (!reg_valid || reg_ready)
        waited <= 7'd0;
      else if (waited != 7'd127)
        waited <= waited + 7'd1;
    end

  always_comb begin
    if (!proc_reset && holding)
      assume (reg_valid);
    if (!proc_reset && answered)
      assume (!reg_valid);
    if (started && !proc_reset)
      assert (!(reg_valid && !reg_ready && waited >= 7'(LIMIT)));
  end

endmodule
