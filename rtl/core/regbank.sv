module regbank #(
  parameter logic [47:0] OWN_MAC = 48'h02_00_00_4C_41_01,
  parameter logic [31:0] OWN_IP = 32'hC0_A8_0A_02,
  parameter logic [31:0] HOST_IP = 32'hC0_A8_0A_01,
  parameter logic [47:0] HOST_MAC = 48'h02_00_00_4C_41_FE,
  parameter int          TIMEOUT = 64,
  parameter int          MAP_WORDS = 32
) (
  input  logic             proc_clk,
  input  logic             proc_reset,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ready,
  output logic [31:0]      reg_rdata,
  output logic [1:0]       reg_status,
  input  logic             reg_pending,

  output logic             swath_start,
  output logic             swath_abort,
  output logic             swath_start_next,
  output logic             swath_abort_next,
  output logic             swath_run,
  input  logic             swath_sent,
  input  logic [23:0]      completion,

  output logic [23:0]      swath_rows,
  output logic [27:0]      y_origin,
  output logic [17:0]      y_scale,
  output logic [23:0]      x_origin,
  output logic [17:0]      x_scale,
  output logic [15:0]      pos_latency,
  output logic [9:0]       seam_dx_limit,
  output logic [7:0]       fill_value,
  output logic [9:0]       pixel_slope,
  output logic [31:0]      slew_rate,
  // one cycle with the first values of the conversion settings and SLEW_RATE after START
  output logic             frame_load,
  output logic [16*6-1:0]  stagger,
  output logic [16*10-1:0] offset,
  output logic [16*16-1:0] gain,
  output logic [125:0]     delay_tap,
  output logic [6:0]       soft_reset,
  input  logic             eth_reset_applied,

  output logic [47:0]      own_mac,
  output logic [31:0]      own_ip,
  output logic [31:0]      host_ip,
  output logic [47:0]      host_mac,
  output logic             host_changed,

  input  logic             pos_locked,
  input  logic             pos_invalid,
  input  logic [1:0]       rx_clock_present,
  input  logic [1:0]       tx_in_reset,
  input  logic [15:0]      link_locked,
  input  logic [15:0]      row_fill,
  input  logic [15:0]      buffer_full,
  input  logic             sample_overflow,
  input  logic [2*32-1:0]  rows_dropped,

  // link counters and status, count_data two cycles after count_read
  output logic             count_read,
  output logic [6:0]       count_addr,
  input  logic [31:0]      count_data,
  input  logic             overflow_event,

  // position counters, read one cycle after pos_stat_addr
  output logic [1:0]       pos_stat_addr,
  input  logic [31:0]      pos_stat_data,

  // registers kept in other domains, read one cycle after stat_addr
  input  logic [1:0]       tx_clk,
  input  logic [1:0]       tx_reset,
  output logic [1:0]       tx_stat_addr,
  input  logic [2*32-1:0]  tx_stat_data,
  input  logic             eth_rx_clk,
  input  logic             eth_rx_reset,
  output logic [2:0]       eth_stat_addr,
  input  logic [31:0]      eth_stat_data,

  // bad-column maps in force, a byte a cycle to each strip after START
  output logic [15:0]      map_write,
  output logic [16*4-1:0]  map_address,
  output logic [16*8-1:0]  map_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  // SLEW_LIMIT as generated into cubic_table.svh; the model tests hold the two equal
  localparam logic [31:0] SLEW_LIMIT = 32'h0007B665;
  localparam int SLEW_BITS = $clog2(SLEW_LIMIT + 1);
  localparam int MAP_BITS = $clog2(MAP_WORDS);

  // reset by part
  // The bank's parts lie apart on the die: the shadows and active settings of each group of four beamlets
  // towards its strips, the read copies and the read choice near the host port, each delay tap towards its
  // link's pins. Each part (below, and the beamlet groups and delay taps further down) takes
  // the reset from a copy of its own, which asserts with proc_reset and releases a cycle after it, so that no
  // reset net spans the bank. A write lands two cycles after its request is taken at the earliest, a cycle
  // after the parts leave reset; in a beamlet group's shadows and in a delay tap it lands two cycles later,
  // through a copy per half of the die and the group's or the tap's own write stage. The bus sequencing, the crossings and the swath control keep proc_reset.
  logic shadow_reset, read_reset, active_reset, host_reset;

  reset_copy shadow_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(shadow_reset));
  reset_copy read_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(read_reset));
  reset_copy active_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(active_reset));
  reset_copy host_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(host_reset));

  // copies of start_taken for the active settings of each group of four beamlets, which lie towards their strips
  logic start_taken_group0, start_taken_group1, start_taken_group2, start_taken_group3;

  // remote domains
  // 1 tx left, 2 tx right, 3 eth
  logic        counter_hit;
  logic        remote_hit;
  logic [1:0]  remote_domain;
  logic [5:0]  remote_index;

  // the request is registered when it is taken, and decoded from the copy in the next cycle
  logic        address_write;
  // CONTROL is decoded as the request is taken, because the swath pulses that follow it fan out over the die
  logic        control_hit;
  logic [7:0]  early_hit;
  logic [1:0]  address;
  logic [31:0] write_data;
  // BAD_COLUMNS_b_w, b at bits 5:2 and w at bits 1:0 of map_index
  logic        map_hit;
  logic [5:0]  map_index;
  logic        map_go;
  logic [6:0]  map_read_pending;
  logic [1:0][31:0] map_gathered;

  // pages 0 to 3, 4 to 6 and 13 to 15 take their line from copies of their own, because one address register
  // would drive some 500 multiplexer inputs spread over the bank
  logic [3:0] line_settings;
  // ID, STATUS, ERRORS, ROW_COMPLETE and SOFT_RESET are chosen by one-hot lines, because their sources lie
  // apart on the die and a binary choice put three LUTs after the longest of those nets
  logic       line_id;
  logic       line_status;
  logic       line_errors;
  logic       line_complete;
  logic       line_reset;
  logic [1:0] group0_slot;
  logic [3:0] line_delays;
  logic [3:0] line_counts;
  logic [1:0] page_low;
  logic [1:0] page_high;
  logic [31:0] group_word [4];
  logic        group_chosen;
  logic [31:0] local_word;

  // the remote and counter decodes are registered with the request, so that DECODE and READ choose on
  // flip-flops
  logic        remote_hit_next;
  logic [1:0]  remote_domain_next;
  logic [5:0]  remote_index_next;

  always_comb begin
    remote_hit_next = 1'b1;
    remote_domain_next = 2'd0;
    remote_index_next = 6'd0;
    if (reg_addr == 12'h0D0 || reg_addr == 12'h0D1 || reg_addr == 12'h0D4 || reg_addr == 12'h0D5) begin
      remote_domain_next = 2'd1 + {1'b0, reg_addr[0]};
      remote_index_next = {5'b00000, reg_addr[2]};
    end else if (reg_addr[11:3] == 9'h022) begin
      remote_domain_next = 2'd3;
      remote_index_next = {3'b000, reg_addr[2:0]};
    end else begin
      remote_hit_next = 1'b0;
    end
  end

  // LINK_STATUS, LINE_COUNT, CRC_ERRORS, LOSS_COUNT and FIFO_OVERFLOWS come from the counter unit, decoded
  // with the request below

  // POS_SAMPLES, POS_ERRORS and POS_LOSSES come from the position link in proc_clk, chosen by local_pos below
  assign pos_stat_addr = address;

  logic [3:0]      remote_valid;
  logic [3:0]      remote_ready;
  logic [3:0]      remote_done;
  logic [3:0]      remote_error;
  logic [31:0]     remote_data [4];
  logic [5:0]      request_index;
  logic [1:0]      clock_present;

  sync_bit #(.WIDTH(2)) clock_present_sync (
    .clk   (proc_clk),
    .rst   (proc_reset),
    .clear (1'b0),
    .d     (rx_clock_present),
    .q     (clock_present)
  );

  // each far end answers one cycle after its address is loaded, so the response is the request itself
  assign remote_ready[0] = 1'b0;
  assign remote_done[0] = 1'b0;
  assign remote_error[0] = 1'b0;
  assign remote_data[0] = 32'd0;

  for (genvar d = 1; d < 4; d++) begin : remote
    logic        clk;
    logic        reset;
    logic        request;
    logic [5:0]  far_address;
    logic [31:0] data;
    logic        unused_write;
    logic [31:0] unused_data;
    logic        unused_timeout;
    logic        unused_busy;

    if (d < 3) begin : tx
      assign clk = tx_clk[d-1];
      assign reset = tx_reset[d-1];
      assign tx_stat_addr[d-1] = far_address[0];
      assign data = tx_stat_data[32*(d-1) +: 32];
    end else begin : eth
      assign clk = eth_rx_clk;
      assign reset = eth_rx_reset;
      assign eth_stat_addr = far_address[2:0];
      assign data = eth_stat_data;
    end

    sync_handshake #(
      .ADDRESS_WIDTH (6),
      .DATA_WIDTH    (32),
      .TIMEOUT       (TIMEOUT - 4)
    ) access (
      .src_clk        (proc_clk),
      .src_rst        (proc_reset),
      .src_valid      (remote_valid[d]),
      .src_ready      (remote_ready[d]),
      .src_write      (1'b0),
      .src_address    (request_index),
      .src_write_data (32'd0),
      .src_done       (remote_done[d]),
      .src_error      (remote_error[d]),
      .src_timeout    (unused_timeout),
      .src_read_data  (remote_data[d]),
      .dst_clk        (clk),
      .dst_rst        (reset),
      .dst_request    (request),
      .dst_write      (unused_write),
      .dst_address    (far_address),
      .dst_write_data (unused_data),
      .dst_response   (request),
      .dst_read_data  (data),
      .dst_busy       (unused_busy)
    );

    logic unused;
    if (d == 3) begin : narrow
      assign unused = &{1'b0, unused_write, unused_data, unused_timeout, unused_busy, far_address[5:3]};
    end else begin : narrow
      assign unused = &{1'b0, unused_write, unused_data, unused_timeout, unused_busy, far_address[5:1]};
    end
  end

  // a link is recovering while it is locked again and its rows are still filled
  // The flags come from every resampler across the die, so they are registered here and the bit is chosen a
  // cycle ahead of its use, while the address is held from IDLE to ANSWER.
  logic [15:0] recovering;

  always_ff @(posedge proc_clk)
    recovering <= link_locked & row_fill;

  // the counter unit returns bits 11:8, 1 and 0 of LINK_STATUS, and bit 2 is added here, chosen by a line copy
  // and a flag loaded with the request
  logic [31:0] linked_status;
  logic [3:0]  line_links;
  logic        link_line;

  always_ff @(posedge proc_clk)
    linked_status <= {29'd0, recovering[line_links] && link_line, 2'b00};

  // register file
  logic [23:0] shadow_swath_rows;
  logic [27:0] shadow_y_origin;
  logic [17:0] shadow_y_scale;
  logic [23:0] shadow_x_origin;
  logic [17:0] shadow_x_scale;
  logic [15:0] shadow_pos_latency;
  logic [9:0]  shadow_seam_dx_limit;
  logic [7:0]  shadow_fill_value;
  logic [9:0]  shadow_pixel_slope;
  logic [31:0] shadow_slew_rate;
  // read copies of the shadows, written with them, so that the read choice does not follow the shadows towards
  // the strips that their active registers feed
  logic [23:0] read_swath_rows;
  logic [27:0] read_y_origin;
  logic [17:0] read_y_scale;
  logic [23:0] read_x_origin;
  logic [17:0] read_x_scale;
  logic [15:0] read_pos_latency;
  logic [9:0]  read_seam_dx_limit;
  logic [7:0]  read_fill_value;
  logic [9:0]  read_pixel_slope;
  logic [5:0]  read_stagger [16];
  logic [9:0]  read_offset [16];
  logic [15:0] read_gain [16];
  logic [6:0]  delay [18];
  logic [5:0]  reset_request;
  // read copies of SOFT_RESET, because the request levels and the proc pulse run to the reset unit
  logic [5:0]  read_reset_request;
  logic        read_proc_reset;
  logic [3:0]  errors;
  logic [31:0] stall_count;
  logic        done;
  logic        start_pending;
  logic [4:0]  quiet;

  // bus sequencing
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] ANSWER = 3'd4;
  localparam logic [2:0] CHOOSE = 3'd5;
  localparam logic [2:0] COUNT = 3'd6;
  localparam logic [2:0] MAP_READ = 3'd7;

  logic [2:0]  state;

  // The bank ends a remote read itself after TIMEOUT - 1 cycles. The crossing times out four cycles earlier, but
  // it counts only from the cycle in which it takes the request, which can be late while its previous access
  // is still being cleared by a slow far clock.
  logic [6:0]  timer;
  logic [1:0]  waiting_domain;
  logic        accept;
  logic        local_write;
  logic [31:0] local_data;

  // write lines and the local read choice, one-hot registers loaded with the request, so that the write selects
  // and the local word are an and of flip-flops in DECODE and not a decode of the address
  logic [15:0] stagger_line;
  logic [15:0] offset_line;
  logic [15:0] gain_line;
  logic [17:0] delay_line;
  logic [9:0]  setting_line;
  logic        local_pos;
  logic        local_slew;
  logic        local_page1;
  logic        group_line;

  assign accept = state == DECODE;
  assign local_write = accept && address_write;

  // a domain in reset or restarting its crossing answers at once with an error, which is reported as a timeout
  logic issued;

  always_ff @(posedge proc_clk) begin
    if (state == IDLE && reg_valid) begin
      address_write <= reg_write;
      address <= reg_addr[1:0];
      line_settings <= reg_addr[3:0];
      line_id <= reg_addr[3:0] == 4'h0;
      line_status <= reg_addr[3:0] == 4'h2;
      line_errors <= reg_addr[3:0] == 4'h3;
      line_complete <= reg_addr[3:0] == 4'h5;
      line_reset <= reg_addr[3:0] == 4'h6;
      group0_slot <= (reg_addr[5:4] == 2'd0 && (reg_addr[3] || reg_addr[3:0] == 4'h4)) ? 2'd1 : reg_addr[5:4];
      line_delays <= reg_addr[3:0];
      line_counts <= reg_addr[3:0];
      page_low <= reg_addr[5:4];
      page_high <= reg_addr[7:6];
      write_data <= reg_wdata;
      remote_hit <= remote_hit_next;
      remote_domain <= remote_domain_next;
      remote_index <= remote_index_next;
      counter_hit <= reg_addr[11:6] == 6'b000010 || reg_addr[11:4] == 8'h0E;
      for (int b = 0; b < 16; b++) begin
        stagger_line[b] <= reg_write && reg_addr == 12'h020 + 12'(b);
        offset_line[b] <= reg_write && reg_addr == 12'h030 + 12'(b);
        gain_line[b] <= reg_write && reg_addr == 12'h040 + 12'(b);
      end
      for (int i = 0; i < 18; i++)
        delay_line[i] <= reg_write && reg_addr == 12'h050 + 12'(i);
      setting_line[0] <= reg_write && reg_addr == 12'h004;
      for (int i = 1; i < 10; i++)
        setting_line[i] <= reg_write && reg_addr == 12'h007 + 12'(i);
      local_pos <= reg_addr[11:2] == 10'h030 && reg_addr[1:0] != 2'b11;
      line_links <= reg_addr[3:0];
      link_line <= reg_addr[11:4] == 8'h08;
      local_slew <= reg_addr == 12'h010;
      local_page1 <= reg_addr[11:4] == 8'h10;
      group_line <= !(reg_addr[11:6] == 6'b000010 || reg_addr[11:4] == 8'h0E)
                    && !(reg_addr[11:2] == 10'h030 && reg_addr[1:0] != 2'b11)
                    && reg_addr[11:8] == 4'h0 && reg_addr[7:4] != 4'h1;
      control_hit <= reg_addr == 12'h001;
      map_hit <= reg_addr[11:6] == 6'b001000;
      map_index <= reg_addr[5:0];
      early_hit <= {reg_addr == 12'h105, reg_addr == 12'h104, reg_addr == 12'h103, reg_addr == 12'h102,
                    reg_addr == 12'h101, reg_addr == 12'h100, reg_addr == 12'h006, reg_addr == 12'h003};
    end
  end

  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      state <= IDLE;
      timer <= 7'd0;
      waiting_domain <= 2'd0;
      remote_valid <= 4'd0;
      issued <= 1'b0;
      request_index <= 6'd0;
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= 1'b0;

      case (state)
        IDLE: begin
          if (reg_valid)
            state <= DECODE;
        end

        DECODE: begin
          if (remote_hit && !address_write) begin
            state <= WAIT;
            timer <= 7'd0;
            waiting_domain <= remote_domain;
            request_index <= remote_index;
            remote_valid[remote_domain] <= 1'b1;
            issued <= 1'b0;
          // a map access held by the copy or the clear stays here until map_go
          end else if (!map_hit || map_go) begin
            state <= READ;
          end
        end

        // a write is answered in READ, and a read a cycle later, after its page group is chosen; a counter read
        // waits a cycle more for the counter unit's word
        READ: begin
          if (address_write) begin
            state <= ANSWER;
            reg_ready <= 1'b1;
          end else if (counter_hit) begin
            state <= COUNT;
          end else if (map_hit) begin
            state <= MAP_READ;
          end else begin
            state <= CHOOSE;
          end
        end

        COUNT: state <= CHOOSE;

        MAP_READ: begin
          if (map_read_pending[6]) begin
            state <= ANSWER;
            reg_ready <= 1'b1;
          end
        end

        CHOOSE: begin
          state <= ANSWER;
          reg_ready <= 1'b1;
        end

        WAIT: begin
          timer <= timer + 7'd1;
          if (remote_valid[waiting_domain] && remote_ready[waiting_domain]) begin
            remote_valid <= 4'd0;
            issued <= 1'b1;
          end
          if (issued && remote_done[waiting_domain]) begin
            state <= ANSWER;
            reg_ready <= 1'b1;
          end else if (timer == 7'(TIMEOUT - 2)) begin
            state <= ANSWER;
            remote_valid <= 4'd0;
            reg_ready <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the answer's word and status carry no reset; they are read only with reg_ready
  logic [31:0] counter_word;

  always_ff @(posedge proc_clk) begin
    case (state)
      READ: begin
        reg_rdata <= 32'd0;
        reg_status <= STATUS_OK;
      end
      CHOOSE: begin
        reg_rdata <= group_chosen ? group_word[page_high] : counter_hit ? counter_word | linked_status : local_word;
        reg_status <= STATUS_OK;
      end
      MAP_READ:
        if (map_read_pending[6]) begin
          reg_rdata <= map_gathered[0] | map_gathered[1];
          reg_status <= STATUS_OK;
        end
      WAIT:
        if (issued && remote_done[waiting_domain]) begin
          reg_rdata <= remote_error[waiting_domain] ? 32'd0 : remote_data[waiting_domain] | linked_status;
          reg_status <= remote_error[waiting_domain] ? STATUS_TIMEOUT : STATUS_OK;
        end else if (timer == 7'(TIMEOUT - 2)) begin
          reg_rdata <= 32'd0;
          reg_status <= STATUS_TIMEOUT;
        end
      default: ;
    endcase
  end

  // read multiplexer
  // the status inputs are registered first, and the word is chosen within a page of 16 addresses and then
  // among the pages, with no priority chain
  logic [23:0] completion_copy;
  logic [63:0] dropped_copy;
  logic [7:0]  status_copy;
  logic [31:0] page_word [16];
  logic [31:0] settings_word;
  logic [31:0] shadow_slew_copy;

  always_ff @(posedge proc_clk) begin
    completion_copy <= completion;
    dropped_copy <= rows_dropped;
    status_copy <= {tx_in_reset[1], tx_in_reset[0], clock_present[1], clock_present[0],
                    pos_invalid, pos_locked, done, swath_run};
    shadow_slew_copy <= shadow_slew_rate;
  end

  always_comb begin
    for (int page = 0; page < 16; page++)
      page_word[page] = 32'd0;

    page_word[0] = (32'h4C413031 & {32{line_id}})
                 | {24'd0, status_copy & {8{line_status}}}
                 | {28'd0, errors & {4{line_errors}}}
                 | {8'd0, completion_copy & {24{line_complete}}}
                 | {25'd0, read_proc_reset & line_reset, read_reset_request & {6{line_reset}}};

    // the settings of page 0 are chosen apart and take the place of page 1 in group 0, which is
    // answered from local_word
    case (line_settings)
      4'h4: settings_word = {8'd0, read_swath_rows};
      4'h8: settings_word = {{4{read_y_origin[27]}}, read_y_origin};
      4'h9: settings_word = {14'd0, read_y_scale};
      4'hA: settings_word = {{8{read_x_origin[23]}}, read_x_origin};
      4'hB: settings_word = {14'd0, read_x_scale};
      4'hC: settings_word = {16'd0, read_pos_latency};
      4'hD: settings_word = {22'd0, read_seam_dx_limit};
      4'hE: settings_word = {24'd0, read_fill_value};
      4'hF: settings_word = {22'd0, read_pixel_slope};
      default: settings_word = 32'd0;
    endcase

    // page 1 holds the host settings of 0x100 to 0x105, because 0x010 is read from its own copy
    case (line_settings)
      4'h0: page_word[1] = {16'd0, own_mac[47:32]};
      4'h1: page_word[1] = own_mac[31:0];
      4'h2: page_word[1] = own_ip;
      4'h3: page_word[1] = host_ip;
      4'h4: page_word[1] = {16'd0, host_mac[47:32]};
      4'h5: page_word[1] = host_mac[31:0];
      default: ;
    endcase
    page_word[2] = {26'd0, read_stagger[line_settings]};
    page_word[3] = {22'd0, read_offset[line_settings]};
    page_word[4] = {16'd0, read_gain[line_delays]};
    page_word[5] = {25'd0, delay[{1'b0, line_delays}]};
    page_word[6] = (line_delays[3:1] == 3'd0) ? {25'd0, delay[{4'b1000, line_delays[0]}]} : 32'd0;
    case (line_counts)
      4'h2: page_word[13] = dropped_copy[31:0];
      4'h3: page_word[13] = dropped_copy[63:32];
      default: ;
    endcase
    page_word[15] = (line_counts == 4'h0) ? stall_count : 32'd0;
  end

  // the page words are registered in DECODE, a word of each group of four pages in READ, and the group in CHOOSE
  logic [31:0] page_copy [16];
  logic [31:0] settings_copy;

  always_ff @(posedge proc_clk) begin
    for (int page = 0; page < 16; page++)
      page_copy[page] <= page_word[page];
    settings_copy <= settings_word;
    case (group0_slot)
      2'd0: group_word[0] <= page_copy[0];
      2'd1: group_word[0] <= settings_copy;
      2'd2: group_word[0] <= page_copy[2];
      default: group_word[0] <= page_copy[3];
    endcase
    for (int group = 1; group < 4; group++)
      group_word[group] <= page_copy[{2'(group), page_low}];
    group_chosen <= group_line;
    local_word <= local_data;
  end

  // a counter read is started from registers loaded as the request is taken, so that the requester's signals do
  // not reach the counter unit, and its word arrives in COUNT
  logic       count_request;
  logic [6:0] count_address;

  always_ff @(posedge proc_clk or posedge proc_reset)
    if (proc_reset)
      count_request <= 1'b0;
    else
      count_request <= state == IDLE && reg_valid && !reg_write;

  always_ff @(posedge proc_clk)
    if (state == IDLE && reg_valid)
      count_address <= reg_addr[6:0];

  assign count_read = count_request;
  assign count_addr = count_address;

  // the counter unit's word is registered on its own, beside nothing else, so that it can sit between the unit
  // and the answer register
  always_ff @(posedge proc_clk)
    counter_word <= count_data;

  always_comb begin
    local_data = (pos_stat_data & {32{local_pos}}) | (shadow_slew_copy & {32{local_slew}})
               | (page_copy[1] & {32{local_page1}});
  end

  // write selects
  // The settings decode is registered, so that a write lands in READ, the cycle of reg_ready, and the select
  // can sit between the decode and a shadow that the placer puts near its users.
  logic [15:0] stagger_select;
  logic [15:0] offset_select;
  logic [15:0] gain_select;
  logic [17:0] delay_select;
  logic [9:0]  setting_select;
  logic [27:0] late_data;
  logic [5:0]  late_stagger;
  logic [9:0]  late_slope;
  logic [31:0] late_slew;

  always_ff @(posedge proc_clk) begin
    late_data <= write_data[27:0];
    late_stagger <= (write_data > 32'd48) ? 6'd48 : write_data[5:0];
    late_slope <= (write_data > 32'd516) ? 10'd516 : write_data[9:0];
    late_slew <= (write_data > SLEW_LIMIT) ? SLEW_LIMIT : 32'(write_data[SLEW_BITS-1:0]);
  end

  // The write word reaches the far shadows and taps through a tree: a kept copy per half of the die (groups 0
  // and 1 and the left taps, groups 2 and 3 and the right taps), then the stage of each group or tap.
  logic [15:0] late_left_data, late_right_data;
  logic [5:0]  late_left_stagger, late_right_stagger;

  always_ff @(posedge proc_clk) begin
    late_left_data <= late_data[15:0];
    late_right_data <= late_data[15:0];
    late_left_stagger <= late_stagger;
    late_right_stagger <= late_stagger;
  end

  // The read copies and the DELAY registers take the write from registers of their own, kept apart from those
  // of the shadows, so that the write path does not draw them towards the strips and away from the read choice.
  logic [15:0] read_stagger_select;
  logic [15:0] read_offset_select;
  logic [15:0] read_gain_select;
  logic [17:0] read_delay_select;
  logic [8:0]  read_setting_select;
  logic [27:0] read_data;
  logic [5:0]  read_stagger_value;
  logic [9:0]  read_slope_value;

  always_ff @(posedge proc_clk) begin
    read_data <= write_data[27:0];
    read_stagger_value <= (write_data > 32'd48) ? 6'd48 : write_data[5:0];
    read_slope_value <= (write_data > 32'd516) ? 10'd516 : write_data[9:0];
    read_stagger_select <= accept ? stagger_line : 16'd0;
    read_offset_select <= accept ? offset_line : 16'd0;
    read_gain_select <= accept ? gain_line : 16'd0;
    read_delay_select <= accept ? delay_line : 18'd0;
    read_setting_select <= accept ? setting_line[8:0] : 9'd0;
  end

  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      stagger_select <= 16'd0;
      offset_select <= 16'd0;
      gain_select <= 16'd0;
      delay_select <= 18'd0;
      setting_select <= 10'd0;
    end else begin
      stagger_select <= accept ? stagger_line : 16'd0;
      offset_select <= accept ? offset_line : 16'd0;
      gain_select <= accept ? gain_line : 16'd0;
      delay_select <= accept ? delay_line : 18'd0;
      setting_select <= accept ? setting_line : 10'd0;
    end
  end

  // writes
  // the shadows, in their reset part
  always_ff @(posedge proc_clk or posedge shadow_reset) begin
    if (shadow_reset) begin
      shadow_swath_rows <= 24'd0;
      shadow_y_origin <= 28'd0;
      shadow_y_scale <= 18'h10000;
      shadow_x_origin <= 24'd0;
      shadow_x_scale <= 18'h10000;
      shadow_pos_latency <= 16'd0;
      shadow_seam_dx_limit <= 10'd128;
      shadow_fill_value <= 8'd0;
      shadow_pixel_slope <= 10'd492;
      shadow_slew_rate <= 32'h00045E7B;
    end else begin
      if (setting_select[0])
        shadow_swath_rows <= late_data[23:0];
      if (setting_select[1])
        shadow_y_origin <= late_data[27:0];
      if (setting_select[2])
        shadow_y_scale <= late_data[17:0];
      if (setting_select[3])
        shadow_x_origin <= late_data[23:0];
      if (setting_select[4])
        shadow_x_scale <= late_data[17:0];
      if (setting_select[5])
        shadow_pos_latency <= late_data[15:0];
      if (setting_select[6])
        shadow_seam_dx_limit <= late_data[9:0];
      if (setting_select[7])
        shadow_fill_value <= late_data[7:0];
      if (setting_select[8])
        shadow_pixel_slope <= late_slope;
      if (setting_select[9])
        shadow_slew_rate <= late_slew;
    end
  end

  // STAGGER_b, OFFSET_b and GAIN_b, shadow and active, by group of four beamlets
  // Each group lies towards its strips and takes the reset from a copy of its own and START from its own copy
  // of start_taken.
  for (genvar g = 0; g < 4; g++) begin : beamlet_group
    logic        reset;
    logic        taken;
    logic [5:0]  stagger_shadow [4];
    logic [9:0]  offset_shadow [4];
    logic [15:0] gain_shadow [4];
    logic [5:0]  stagger_active [4];
    logic [9:0]  offset_active [4];
    logic [15:0] gain_active [4];

    reset_copy group_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(reset));

    // The group's write stage: the word from its half's copy and the selects, two cycles late, pass registers of
    // the group's own between the bank and the shadows, so that no net of the write spans the die. The copies
    // are kept apart in synthesis.
    logic [15:0] group_data;
    logic [5:0]  group_stagger;
    logic [3:0]  group_stagger_early;
    logic [3:0]  group_offset_early;
    logic [3:0]  group_gain_early;
    logic [3:0]  group_stagger_hit;
    logic [3:0]  group_offset_hit;
    logic [3:0]  group_gain_hit;

    always_ff @(posedge proc_clk) begin
      group_data <= g < 2 ? late_left_data : late_right_data;
      group_stagger <= g < 2 ? late_left_stagger : late_right_stagger;
    end

    always_ff @(posedge proc_clk or posedge reset) begin
      if (reset) begin
        group_stagger_early <= 4'd0;
        group_offset_early <= 4'd0;
        group_gain_early <= 4'd0;
        group_stagger_hit <= 4'd0;
        group_offset_hit <= 4'd0;
        group_gain_hit <= 4'd0;
      end else begin
        group_stagger_early <= stagger_select[4*g +: 4];
        group_offset_early <= offset_select[4*g +: 4];
        group_gain_early <= gain_select[4*g +: 4];
        group_stagger_hit <= group_stagger_early;
        group_offset_hit <= group_offset_early;
        group_gain_hit <= group_gain_early;
      end
    end

    assign taken = g == 0 ? start_taken_group0 : g == 1 ? start_taken_group1 : g == 2 ? start_taken_group2
                   : start_taken_group3;

    always_ff @(posedge proc_clk or posedge reset) begin
      if (reset) begin
        for (int i = 0; i < 4; i++) begin
          stagger_shadow[i] <= 6'd0;
          offset_shadow[i] <= 10'd0;
          gain_shadow[i] <= 16'h4000;
          stagger_active[i] <= 6'd0;
          offset_active[i] <= 10'd0;
          gain_active[i] <= 16'h4000;
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (group_stagger_hit[i])
            stagger_shadow[i] <= group_stagger;
          if (group_offset_hit[i])
            offset_shadow[i] <= group_data[9:0];
          if (group_gain_hit[i])
            gain_shadow[i] <= group_data;
          if (taken) begin
            stagger_active[i] <= stagger_shadow[i];
            offset_active[i] <= offset_shadow[i];
            gain_active[i] <= gain_shadow[i];
          end
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : beamlet
      assign stagger[6*(4*g + i) +: 6] = stagger_active[i];
      assign offset[10*(4*g + i) +: 10] = offset_active[i];
      assign gain[16*(4*g + i) +: 16] = gain_active[i];
    end
  end

  // SOFT_RESET bit 5 is a request that stays pending until the eth_tx reset is seen, whatever its cause, and a
  // write with the bit clear does not withdraw it
  logic eth_applied;

  sync_bit eth_applied_sync (
    .clk   (proc_clk),
    .rst   (proc_reset),
    .clear (1'b0),
    .d     (eth_reset_applied),
    .q     (eth_applied)
  );

  // the read copies and the DELAY registers, in theirs
  always_ff @(posedge proc_clk or posedge read_reset) begin
    if (read_reset) begin
      read_swath_rows <= 24'd0;
      read_y_origin <= 28'd0;
      read_y_scale <= 18'h10000;
      read_x_origin <= 24'd0;
      read_x_scale <= 18'h10000;
      read_pos_latency <= 16'd0;
      read_seam_dx_limit <= 10'd128;
      read_fill_value <= 8'd0;
      read_pixel_slope <= 10'd492;
      for (int b = 0; b < 16; b++) begin
        read_stagger[b] <= 6'd0;
        read_offset[b] <= 10'd0;
        read_gain[b] <= 16'h4000;
      end
      for (int i = 0; i < 18; i++)
        delay[i] <= 7'd0;
      read_reset_request <= 6'd0;
    end else begin
      if (read_setting_select[0])
        read_swath_rows <= read_data[23:0];
      if (read_setting_select[1])
        read_y_origin <= read_data[27:0];
      if (read_setting_select[2])
        read_y_scale <= read_data[17:0];
      if (read_setting_select[3])
        read_x_origin <= read_data[23:0];
      if (read_setting_select[4])
        read_x_scale <= read_data[17:0];
      if (read_setting_select[5])
        read_pos_latency <= read_data[15:0];
      if (read_setting_select[6])
        read_seam_dx_limit <= read_data[9:0];
      if (read_setting_select[7])
        read_fill_value <= read_data[7:0];
      if (read_setting_select[8])
        read_pixel_slope <= read_slope_value;
      for (int b = 0; b < 16; b++) begin
        if (read_stagger_select[b])
          read_stagger[b] <= read_stagger_value;
        if (read_offset_select[b])
          read_offset[b] <= read_data[9:0];
        if (read_gain_select[b])
          read_gain[b] <= read_data[15:0];
      end
      for (int i = 0; i < 18; i++)
        if (read_delay_select[i])
          delay[i] <= read_data[6:0];
      if (local_write && early_hit[1])
        read_reset_request[4:0] <= write_data[4:0];
      if (eth_applied)
        read_reset_request[5] <= 1'b0;
      else if (local_write && early_hit[1] && write_data[5])
        read_reset_request[5] <= 1'b1;
    end
  end

  // host addresses and soft reset levels, written in DECODE because the host port and the reset timing count
  // from that cycle
  always_ff @(posedge proc_clk or posedge host_reset) begin
    if (host_reset) begin
      reset_request <= 6'd0;
      own_mac <= OWN_MAC;
      own_ip <= OWN_IP;
      host_ip <= HOST_IP;
      host_mac <= HOST_MAC;
      host_changed <= 1'b0;
    end else begin
      if (local_write && early_hit[1])
        reset_request[4:0] <= write_data[4:0];
      if (eth_applied)
        reset_request[5] <= 1'b0;
      else if (local_write && early_hit[1] && write_data[5])
        reset_request[5] <= 1'b1;
      if (local_write && early_hit[2])
        own_mac[47:32] <= write_data[15:0];
      if (local_write && early_hit[3])
        own_mac[31:0] <= write_data;
      if (local_write && early_hit[4])
        own_ip <= write_data;
      if (local_write && early_hit[5])
        host_ip <= write_data;
      if (local_write && early_hit[6])
        host_mac[47:32] <= write_data[15:0];
      if (local_write && early_hit[7])
        host_mac[31:0] <= write_data;
      host_changed <= local_write && early_hit[7:5] != 3'd0;
    end
  end

  // proc_clk soft reset
  // The pulse waits until the requester has taken the answer across its crossing (reg_pending low), because the
  // reset clears the crossing's far end and would otherwise turn a finished write into a refused one. It then
  // starts three cycles later. Neither register has a reset, so the pulse outlives the reset that it causes.
  logic [4:0] proc_reset_count;
  logic       proc_reset_pending;

  initial begin
    proc_reset_count   = 5'd0;
    proc_reset_pending = 1'b0;
  end

  always_ff @(posedge proc_clk) begin
    if (local_write && early_hit[1] && write_data[6] && proc_reset_count == 5'd0)
      proc_reset_pending <= 1'b1;
    else if (!reg_pending)
      proc_reset_pending <= 1'b0;

    if (proc_reset_pending && !reg_pending)
      proc_reset_count <= 5'd18;
    else if (proc_reset_count != 5'd0)
      proc_reset_count <= proc_reset_count - 5'd1;
  end

  assign soft_reset = {proc_reset_count != 5'd0 && proc_reset_count <= 5'd16, reset_request};

  // the copy of bit 6 is decoded from the count a cycle ahead, so it equals soft_reset[6] in every cycle
  initial read_proc_reset = 1'b0;

  always_ff @(posedge proc_clk)
    read_proc_reset <= proc_reset_count >= 5'd2 && proc_reset_count <= 5'd17;

  // The taps are written beside the DELAY registers, not copied from them, so that a DELAY register has no load
  // but the read choice and stays near the bank while its tap goes to the pins. Synthesis keeps the two apart.
  // Each tap has a reset copy of its own, because the taps lie at the pins of their links around the die.
  // Each tap takes the word from its side's copy (the right receive side's taps 8 to 15 on the right, the left
  // side's and the position link's on the left) through a write stage of its own, and its select two cycles late.
  logic [6:0] delay_left_data, delay_right_data;

  always_ff @(posedge proc_clk) begin
    delay_left_data <= late_data[6:0];
    delay_right_data <= late_data[6:0];
  end

  for (genvar i = 0; i < 18; i++) begin : delay_tap_slice
    localparam int SIDE = (i >= 8 && i < 16) ? 1 : 0;

    logic       reset;
    logic [6:0] value;
    logic [6:0] tap_data;
    logic       tap_early;
    logic       tap_hit;

    reset_copy tap_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(reset));

    always_ff @(posedge proc_clk)
      tap_data <= SIDE == 1 ? delay_right_data : delay_left_data;

    always_ff @(posedge proc_clk or posedge reset)
      if (reset) begin
        tap_early <= 1'b0;
        tap_hit <= 1'b0;
        value <= 7'd0;
      end else begin
        tap_early <= delay_select[i];
        tap_hit <= tap_early;
        if (tap_hit)
          value <= tap_data;
      end

    assign delay_tap[7*i +: 7] = value;
  end

  // swath control
  // a start waits until run has been low for 16 cycles, so each transmit side sees the low level
  logic control_write;
  logic start_accept;
  logic start_taken;
  logic start_now;

  assign control_write = local_write && control_hit;
  assign start_accept = control_write && write_data[0] && !write_data[1] && !swath_run;
  assign start_now = start_pending && !swath_run && quiet == 5'd16;

  // the next values of the two pulses, for the registered copies in each resampler
  assign swath_start_next = !(control_write && write_data[1]) && start_now;
  assign swath_abort_next = control_write && write_data[1] && swath_run;

  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      swath_run <= 1'b0;
      swath_start <= 1'b0;
      swath_abort <= 1'b0;
      start_taken <= 1'b0;
      start_taken_group0 <= 1'b0;
      start_taken_group1 <= 1'b0;
      start_taken_group2 <= 1'b0;
      start_taken_group3 <= 1'b0;
      start_pending <= 1'b0;
      done <= 1'b0;
      quiet <= 5'd0;
    end else begin
      swath_start <= 1'b0;
      swath_abort <= 1'b0;
      start_taken <= start_accept;
      start_taken_group0 <= start_accept;
      start_taken_group1 <= start_accept;
      start_taken_group2 <= start_accept;
      start_taken_group3 <= start_accept;

      if (swath_run || start_now)
        quiet <= 5'd0;
      else if (quiet != 5'd16)
        quiet <= quiet + 5'd1;

      if (control_write && write_data[1]) begin
        swath_run <= 1'b0;
        swath_abort <= swath_run;
        start_pending <= 1'b0;
      end else begin
        if (start_taken)
          start_pending <= 1'b1;
        if (start_now) begin
          start_pending <= 1'b0;
          swath_run <= 1'b1;
          swath_start <= 1'b1;
          done <= 1'b0;
        end else if (swath_run && swath_sent) begin
          swath_run <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // bad-column maps
  // A map access is taken only while neither the copy after START nor the clear after a reset uses the RAMs.
  // The hold starts again with every START accepted, and runs from the bank's reset for the clear.
  logic                map_hold;
  logic [MAP_BITS-1:0] hold_count;

  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      map_hold <= 1'b1;
      hold_count <= '0;
      map_go <= 1'b0;
      map_read_pending <= 7'd0;
    end else begin
      if (start_accept) begin
        map_hold <= 1'b1;
        hold_count <= '0;
      end else if (map_hold) begin
        hold_count <= hold_count + 1'b1;
        if (hold_count == MAP_BITS'(MAP_WORDS - 1))
          map_hold <= 1'b0;
      end

      map_go <= !map_hold && ((state == IDLE && reg_valid && reg_addr[11:6] == 6'b001000)
                              || (state == DECODE && map_hit && !map_go));
      map_read_pending <= {map_read_pending[5:0], map_go && !address_write};
    end
  end

  // Each half of the die has its map RAM beside its strips. The half takes the bank's request registers into
  // copies of its own and decodes them there, so that no logic follows the nets that cross the die. Byte lane g
  // of word 16 s + q holds columns 8q to 8q + 7 of beamlet 8h + 2g + s.
  for (genvar h = 0; h < 2; h++) begin : map_half
    logic reset;

    reset_copy map_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(reset));

    logic        start_copy;
    logic        go_copy;
    logic        write_copy;
    logic [5:0]  index_copy;
    logic [31:0] data_copy;

    always_ff @(posedge proc_clk or posedge reset)
      if (reset) begin
        start_copy <= 1'b0;
        go_copy <= 1'b0;
      end else begin
        start_copy <= start_accept;
        go_copy <= map_go;
      end

    always_ff @(posedge proc_clk) begin
      write_copy <= address_write;
      index_copy <= map_index;
      data_copy <= write_data;
    end

    logic read_now;
    logic write_now;

    assign read_now = go_copy && !write_copy && index_copy[5] == 1'(h);
    assign write_now = go_copy && write_copy && index_copy[5] == 1'(h);

    // read port, shared by the copy and the read-back
    // The read address rests at zero, so the copy reads word 0 in the cycle of start_copy.
    logic                copying;
    logic                copy_read;
    logic                reading;
    logic [MAP_BITS-1:0] read_address;
    logic [MAP_BITS-1:0] ram_read_address;

    assign copy_read = start_copy || copying;
    assign ram_read_address = read_now ? MAP_BITS'({index_copy[2:0], 2'b00}) : read_address;

    always_ff @(posedge proc_clk or posedge reset) begin
      if (reset) begin
        copying <= 1'b0;
        reading <= 1'b0;
        read_address <= '0;
      end else begin
        if (read_now) begin
          reading <= 1'b1;
          read_address <= MAP_BITS'({index_copy[2:0], 2'b01});
        end else if (copy_read) begin
          copying <= read_address != MAP_BITS'(MAP_WORDS - 1);
          read_address <= read_address + 1'b1;
        end else if (reading) begin
          reading <= read_address[1:0] != 2'd3;
          read_address <= read_address[1:0] == 2'd3 ? '0 : read_address + 1'b1;
        end
      end
    end

    // write port, one byte a cycle, and the clear after a reset
    logic                writing;
    logic [1:0]          write_step;
    logic                clearing;
    logic [3:0]          ram_enable;
    logic [MAP_BITS-1:0] ram_write_address;
    logic [7:0]          ram_byte;

    always_ff @(posedge proc_clk or posedge reset) begin
      if (reset) begin
        writing <= 1'b0;
        write_step <= 2'd0;
        clearing <= 1'b1;
        ram_enable <= 4'hF;
        ram_write_address <= '0;
      end else begin
        if (write_now || writing) begin
          writing <= write_step != 2'd3;
          write_step <= write_step + 2'd1;
        end

        if (clearing) begin
          ram_write_address <= ram_write_address + 1'b1;
          if (ram_write_address == MAP_BITS'(MAP_WORDS - 1)) begin
            clearing <= 1'b0;
            ram_enable <= 4'h0;
          end
        end else begin
          ram_enable <= (write_now || writing) ? 4'(1) << index_copy[4:3] : 4'h0;
          ram_write_address <= MAP_BITS'({index_copy[2:0], write_step});
        end
      end
    end

    always_ff @(posedge proc_clk)
      if (clearing)
        ram_byte <= 8'd0;
      else
        ram_byte <= data_copy[8*write_step +: 8];

    // the RAM and its output register
    (* ram_style = "block", no_rw_check *)
    logic [31:0] memory [MAP_WORDS];
    logic [31:0] ram_word;
    logic [31:0] ram_out;

    always_ff @(posedge proc_clk)
      for (int byte_lane = 0; byte_lane < 4; byte_lane++)
        if (ram_enable[byte_lane])
          memory[ram_write_address][8*byte_lane +: 8] <= ram_byte;

    always_ff @(posedge proc_clk) begin
      ram_word <= memory[ram_read_address];
      ram_out <= ram_word;
    end

    // which read each output word belongs to
    logic [1:0]          copy_out;
    logic [2:0]          gather_out;
    logic [MAP_BITS-1:0] copy_word [2];

    always_ff @(posedge proc_clk or posedge reset) begin
      if (reset) begin
        copy_out <= 2'd0;
        gather_out <= 3'd0;
      end else begin
        copy_out <= {copy_out[0], copy_read};
        gather_out <= {gather_out[1:0], read_now || reading};
      end
    end

    always_ff @(posedge proc_clk) begin
      copy_word[0] <= read_address;
      copy_word[1] <= copy_word[0];
    end

    // read-back, the byte of the access's lane from each of its four words
    // The word is cleared in the cycle in which the bank takes it, so the bank ors the words of both halves
    // without a select.
    logic [31:0] gather;

    always_ff @(posedge proc_clk)
      if (clearing || (gather_out[2] && !gather_out[1]))
        gather <= 32'd0;
      else if (gather_out[1])
        gather <= {ram_out[8*index_copy[4:3] +: 8], gather[31:8]};

    assign map_gathered[h] = gather;

    // copy to the strips, a lane per pair of strips
    for (genvar g = 0; g < 4; g++) begin : lane_pair
      localparam int PAIR = 4*h + g;

      logic       lane_valid;
      logic [7:0] lane_byte;
      logic [4:0] lane_word;

      always_ff @(posedge proc_clk or posedge reset)
        if (reset) lane_valid <= 1'b0;
        else lane_valid <= copy_out[1];

      always_ff @(posedge proc_clk) begin
        lane_byte <= ram_out[8*g +: 8];
        lane_word <= 5'(copy_word[1]);
      end

      // the pair's stage beside its strips, which picks the strip
      logic       pair_reset;
      logic [1:0] pair_write;
      logic [7:0] pair_data;
      logic [3:0] pair_address;

      reset_copy pair_reset_copy (.clk(proc_clk), .reset_in(proc_reset), .reset_out(pair_reset));

      always_ff @(posedge proc_clk or posedge pair_reset)
        if (pair_reset) pair_write <= 2'b00;
        else pair_write <= {lane_valid && lane_word[4], lane_valid && !lane_word[4]};

      always_ff @(posedge proc_clk) begin
        pair_data <= lane_byte;
        pair_address <= lane_word[3:0];
      end

      assign map_write[2*PAIR +: 2] = pair_write;
      assign map_address[8*PAIR +: 8] = {pair_address, pair_address};
      assign map_data[16*PAIR +: 16] = {pair_data, pair_data};
    end
  end

  // shadows are copied one cycle after the START write
  always_ff @(posedge proc_clk or posedge active_reset) begin
    if (active_reset) begin
      swath_rows <= 24'd0;
      y_origin <= 28'd0;
      y_scale <= 18'h10000;
      x_origin <= 24'd0;
      x_scale <= 18'h10000;
      pos_latency <= 16'd0;
      seam_dx_limit <= 10'd128;
      fill_value <= 8'd0;
      pixel_slope <= 10'd492;
      slew_rate <= 32'h00045E7B;
      frame_load <= 1'b0;
    end else begin
      frame_load <= start_taken;
      if (start_taken) begin
        swath_rows <= shadow_swath_rows;
        y_origin <= shadow_y_origin;
        y_scale <= shadow_y_scale;
        x_origin <= shadow_x_origin;
        x_scale <= shadow_x_scale;
        pos_latency <= shadow_pos_latency;
        seam_dx_limit <= shadow_seam_dx_limit;
        fill_value <= shadow_fill_value;
        pixel_slope <= shadow_pixel_slope;
        slew_rate <= shadow_slew_rate;
      end
    end
  end

  // errors and counters
  logic remote_timeout;

  assign remote_timeout = state == WAIT
                       && ((issued && remote_done[waiting_domain] && remote_error[waiting_domain])
                           || (!(issued && remote_done[waiting_domain]) && timer == 7'(TIMEOUT - 2)));

  // stall sum
  // The flags come from all sixteen strips, so they are summed by four, near each group of strips, and then the
  // four sums are added. The count and ERRORS bit 0 follow the flags two cycles later.
  logic [4:0] full_total;

  stall_sum stall (
    .clk   (proc_clk),
    .reset (proc_reset),
    .flags (buffer_full),
    .total (full_total)
  );

  always_ff @(posedge proc_clk or posedge proc_reset) begin
    if (proc_reset) begin
      errors <= 4'd0;
      stall_count <= 32'd0;
    end else begin
      if (local_write && early_hit[0])
        errors <= errors & ~write_data[3:0];
      if (full_total != 5'd0)
        errors[0] <= 1'b1;
      if (overflow_event)
        errors[1] <= 1'b1;
      if (sample_overflow)
        errors[2] <= 1'b1;
      if (remote_timeout)
        errors[3] <= 1'b1;

      stall_count <= stall_count + 32'(full_total);
    end
  end

endmodule

module stall_sum (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] flags,
  output logic [4:0]  total
);

  logic [2:0] group_sum [4];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      for (int group = 0; group < 4; group++)
        group_sum[group] <= 3'd0;
      total <= 5'd0;
    end else begin
      for (int group = 0; group < 4; group++)
        group_sum[group] <= 3'(flags[4*group]) + 3'(flags[4*group+1]) + 3'(flags[4*group+2])
                            + 3'(flags[4*group+3]);
      total <= 5'(group_sum[0]) + 5'(group_sum[1]) + 5'(group_sum[2]) + 5'(group_sum[3]);
    end
  end

endmodule
