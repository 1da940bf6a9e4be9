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

  // The invariants below are proved with the bounds. They tie the waiting count to the bank's own state, so that
  // k-induction closes within a few steps instead of searching the whole wait.
  logic       copy_hold;
  logic [5:0] pending;
  int         hold_end;

  // A hold that a START began is told from the clear by its count running behind since_reset. A request made
  // after the clear comes at least three cycles into such a hold, so it has waited three cycles less when the
  // hold ends.
  assign copy_hold = dut.map_hold && int'(dut.hold_count) != int'(since_reset);
  assign hold_end = after_clear ? MAP_WORDS - 3 : MAP_WORDS;
  assign pending = dut.map_read_pending[6:1];

  always_comb
    if (started && !proc_reset) begin
      // sequencing
      assert (reg_ready == (dut.state == dut.ANSWER));
      assert (holding == (dut.state != dut.IDLE));
      if (dut.state == dut.IDLE)
        assert (waited == '0);

      // decode of the held request
      if (holding) begin
        assert (dut.map_hit == (held_addr[11:6] == 6'b001000));
        assert (!(dut.map_hit && (dut.remote_hit || dut.counter_hit || dut.control_hit)));
      end
      if (holding && after_clear)
        assert (int'(since_reset) >= MAP_WORDS);

      // other accesses
      if (holding && !dut.map_hit) begin
        assert (dut.state != dut.MAP_READ);
        if (dut.state == dut.DECODE)
          assert (waited == WIDTH'(1));
        if (dut.state == dut.READ)
          assert (waited == WIDTH'(2));
        if (dut.state == dut.COUNT)
          assert (waited == WIDTH'(3));
        if (dut.state == dut.WAIT)
          assert (dut.remote_hit && int'(waited) == int'(dut.timer) + 2);
      end

      // map accesses
      if (holding && dut.map_hit) begin
        assert (dut.state == dut.DECODE || dut.state == dut.READ || dut.state == dut.MAP_READ
                || dut.state == dut.ANSWER);
        if (dut.state == dut.DECODE && dut.map_hold && !dut.map_go)
          assert (int'(waited) <= int'(dut.hold_count));
        if (dut.state == dut.DECODE && !dut.map_hold && !dut.map_go)
          assert (int'(waited) <= hold_end);
        if (dut.state == dut.DECODE && dut.map_go)
          assert (int'(waited) <= hold_end + 1);
        if (dut.state == dut.READ)
          assert (int'(waited) <= hold_end + 2);
        if (dut.state == dut.MAP_READ) begin
          assert (!dut.address_write && !dut.map_read_pending[0]);
          assert (pending != 6'd0 && (pending & (pending - 6'd1)) == 6'd0);
          for (int i = 1; i < 7; i++)
            if (dut.map_read_pending[i])
              assert (int'(waited) <= hold_end + 2 + i);
        end
      end
      if (dut.map_go)
        assert (dut.state == dut.DECODE && dut.map_hit);
      if (dut.state == dut.READ)
        assert (dut.map_read_pending == {6'd0, dut.map_hit && !dut.address_write});
      else if (dut.state != dut.MAP_READ)
        assert (dut.map_read_pending == 7'd0);

      // hold after a START
      if (copy_hold)
        assert ((dut.state == dut.READ && dut.hold_count == '0 && dut.address_write && !dut.map_hit)
                || (dut.state == dut.ANSWER && int'(dut.hold_count) == 1)
                || (dut.state == dut.IDLE && int'(dut.hold_count) == 2 && answered)
                || int'(waited) + 3 <= int'(dut.hold_count));
    end

endmodule
