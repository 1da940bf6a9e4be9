module host_rx_filter
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [10:0] byte_offset,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic [10:0] frame_length,

  input  logic        config_valid,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        queue_free,
  input  logic        queue_slot,
  input  logic        queue_clear,
  output logic        commit,
  output logic [17:0] descriptor,
  input  logic        source_drop,

  output logic        buffer_write,
  output logic [10:0] buffer_address,
  output logic [7:0]  buffer_data,

  input  logic [2:0]  stat_addr,
  output logic [31:0] stat_data
);

  function automatic logic [7:0] byte_of48(input logic [47:0] value, input logic [2:0] index);
    return value[47 - 8 * index -: 8];
  endfunction

  function automatic logic [7:0] byte_of32(input logic [31:0] value, input logic [1:0] index);
    return value[31 - 8 * index -: 8];
  endfunction

  // frame bytes, registered as they arrive from the mac
  logic        mac_start, mac_valid, mac_end, mac_good;
  logic [7:0]  mac_data;
  logic [10:0] mac_offset, mac_length;

  always_ff @(posedge clk)
    if (reset) begin
      mac_start <= 1'b0;
      mac_valid <= 1'b0;
      mac_end   <= 1'b0;
    end else begin
      mac_start <= frame_start;
      mac_valid <= byte_valid;
      mac_end   <= frame_end;
    end

  always_ff @(posedge clk) begin
    mac_data   <= byte_data;
    mac_offset <= byte_offset;
    mac_good   <= frame_good;
    mac_length <= frame_length;
  end

  // byte decode, one stage ahead of the field checks
  logic        start, valid, last, good;
  logic [7:0]  data;
  logic [10:0] offset, length;
  logic [15:0] udp_length;
  logic [10:0] udp_end;
  logic        udp_short;

  logic        at_own_mac, at_ip_header, at_target_ip, at_arp_target;
  logic        at_arp_fixed, at_udp, at_payload, at_address_top, at_address_third;
  logic [7:0]  own_mac_byte, own_ip_byte, arp_expected, arp_expected_r;
  logic        high_byte;

  always_comb
    case (mac_offset[2:0])
      3'd7:    arp_expected = 8'h01;
      3'd0:    arp_expected = 8'h08;
      3'd2:    arp_expected = 8'h06;
      3'd3:    arp_expected = 8'h04;
      3'd5:    arp_expected = 8'h01;
      default: arp_expected = 8'h00;
    endcase

  always_ff @(posedge clk)
    if (reset) begin
      start <= 1'b0;
      valid <= 1'b0;
      last  <= 1'b0;
    end else begin
      start <= mac_start;
      valid <= mac_valid;
      last  <= mac_end;
    end

  // Bytes past offset 41 can use the udp length, which arrived at offset 39. Its end and range are registered
  // from it a cycle later, still before offset 42 is decoded.
  always_ff @(posedge clk) begin
    data             <= mac_data;
    offset           <= mac_offset;
    good             <= mac_good;
    length           <= mac_length;
    high_byte        <= !mac_offset[0];
    at_own_mac       <= mac_offset < 11'd6;
    at_arp_fixed     <= mac_offset >= 11'd14 && mac_offset < 11'd22;
    at_ip_header     <= mac_offset >= 11'd14 && mac_offset < 11'd34;
    at_target_ip     <= mac_offset >= 11'd30 && mac_offset < 11'd34;
    at_arp_target    <= mac_offset >= 11'd38 && mac_offset < 11'd42;
    at_udp           <= mac_offset >= 11'd26 && (mac_offset < 11'd42 || (!udp_short && mac_offset < udp_end));
    at_payload       <= mac_offset >= 11'(PAYLOAD) && !udp_short && mac_offset < udp_end;
    at_address_top   <= mac_offset >= 11'(ENTRIES) && (mac_offset[2:0] == 3'd2 || mac_offset[2:0] == 3'd3);
    at_address_third <= mac_offset >= 11'(ENTRIES) && mac_offset[2:0] == 3'd4;
    own_mac_byte     <= byte_of48(own_mac, mac_offset[2:0]);
    own_ip_byte      <= byte_of32(own_ip, mac_offset[1:0] - 2'd2);
    arp_expected_r   <= arp_expected;
    udp_end          <= 11'd34 + udp_length[10:0];
    udp_short        <= udp_length[15:11] != '0;
  end

  // header compares, registered before they are collected
  logic compared, compared_own_mac, compared_arp_fixed, compared_target_ip, compared_arp_target;
  logic own_mac_equal, broadcast_equal, own_ip_equal, arp_equal;

  always_ff @(posedge clk) begin
    compared            <= valid && !start;
    compared_own_mac    <= at_own_mac;
    compared_arp_fixed  <= at_arp_fixed;
    compared_target_ip  <= at_target_ip;
    compared_arp_target <= at_arp_target;
    own_mac_equal       <= data == own_mac_byte;
    broadcast_equal     <= data == 8'hFF;
    own_ip_equal        <= data == own_ip_byte;
    arp_equal           <= data == arp_expected_r;
  end

  // per-frame fields
  logic        active, storing, slot;
  logic        to_own, to_broadcast, to_own_ip, arp_target;
  logic        arp_format, ip_format, fragment_free, checksum_zero, status_zero, addresses_low;
  logic [15:0] ethertype, ip_total, udp_port, magic;
  logic [7:0]  protocol, operation, count;
  logic [31:0] ip_sum, udp_sum;
  logic [15:0] payload_crc;
  logic [15:0] word_part;

  assign word_part = high_byte ? {data, 8'd0} : {8'd0, data};

  always_ff @(posedge clk)
    if (reset) begin
      active  <= 1'b0;
      storing <= 1'b0;
      slot    <= 1'b0;
    end else if (start) begin
      active  <= config_valid;
      storing <= config_valid && queue_free;
      slot    <= queue_slot;
    end else if (queue_clear)
      storing <= 1'b0;

  // the header fields end at offset 41, long before the frame does
  always_ff @(posedge clk)
    if (start) begin
      to_own       <= 1'b1;
      to_broadcast <= 1'b1;
      to_own_ip    <= 1'b1;
      arp_target   <= 1'b1;
      arp_format   <= 1'b1;
    end else if (compared) begin
      if (compared_own_mac) begin
        to_own       <= to_own && own_mac_equal;
        to_broadcast <= to_broadcast && broadcast_equal;
      end
      if (compared_arp_fixed)
        arp_format <= arp_format && arp_equal;
      if (compared_arp_target)
        arp_target <= arp_target && own_ip_equal;
      if (compared_target_ip)
        to_own_ip <= to_own_ip && own_ip_equal;
    end

  always_ff @(posedge clk)
    if (start) begin
      ip_format     <= 1'b1;
      fragment_free <= 1'b1;
      checksum_zero <= 1'b1;
      status_zero   <= 1'b1;
      addresses_low <= 1'b1;
      ethertype     <= '0;
      ip_total      <= '0;
      udp_port      <= '0;
      udp_length    <= '0;
      magic         <= '0;
      protocol      <= '0;
      operation     <= '0;
      count         <= '0;
      ip_sum        <= '0;
      udp_sum       <= '0;
      payload_crc   <= '1;
    end else if (valid) begin
      // ethernet
      if (offset == 11'd12) ethertype[15:8] <= data;
      if (offset == 11'd13) ethertype[7:0] <= data;

      // ipv4 header
      if (offset == 11'd14) ip_format <= data == 8'h45;
      if (offset == 11'd16) ip_total[15:8] <= data;
      if (offset == 11'd17) ip_total[7:0] <= data;
      if (offset == 11'd20) fragment_free <= (data & 8'hBF) == 8'h00;
      if (offset == 11'd21) fragment_free <= fragment_free && data == 8'h00;
      if (offset == 11'd23) protocol <= data;
      if (at_ip_header)
        ip_sum <= ip_sum + {16'd0, word_part};

      // udp header, with the addresses of the pseudo-header
      if (offset == 11'd36) udp_port[15:8] <= data;
      if (offset == 11'd37) udp_port[7:0] <= data;
      if (offset == 11'd38) udp_length[15:8] <= data;
      if (offset == 11'd39) udp_length[7:0] <= data;
      if ((offset == 11'd40 || offset == 11'd41) && data != 8'h00)
        checksum_zero <= 1'b0;
      if (at_udp)
        udp_sum <= udp_sum + {16'd0, word_part};

      // request header and entry addresses
      if (at_payload) begin
        payload_crc <= crc16_next(payload_crc, data);
        if (offset == 11'd42) magic[15:8] <= data;
        if (offset == 11'd43) magic[7:0] <= data;
        if (offset == 11'd46) operation <= data;
        if (offset == 11'd47) count <= data;
        if ((offset == 11'd48 || offset == 11'd49) && data != 8'h00)
          status_zero <= 1'b0;
        if (at_address_top && data != 8'h00)
          addresses_low <= 1'b0;
        if (at_address_third && data[7:4] != 4'h0)
          addresses_low <= 1'b0;
      end
    end

  // Judgement, five cycles after the frame ends. Everything it needs is
  // copied in the first cycle, because the next frame may start soon after.
  logic [4:0]  judging;
  logic        j_good, j_runt, j_long_enough, j_for_us, j_arp, j_ipv4, j_arp_good, j_ip_format;
  logic        j_ip_length, j_for_port, j_udp_length, j_checksum_zero, j_magic;
  logic        j_request, j_storing, j_ip_good, j_udp_good;
  logic [15:0] j_crc;
  logic [16:0] ip_partial, udp_partial;
  logic [31:0] udp_total;
  logic [15:0] payload_length;

  assign payload_length = udp_length - 16'd8;

  // length checks, formed while the rest of the frame arrives, because the shortest frame that is not a runt
  // ends 16 bytes after the request count
  logic length_udp, length_ip, length_payload, length_request;

  always_ff @(posedge clk) begin
    length_udp     <= udp_length >= 16'd8;
    length_ip      <= udp_length == ip_total - 16'd20;
    length_payload <= payload_length >= 16'd8 && !payload_length[15];
    length_request <= payload_length == {5'd0, count, 3'd0} + 16'd8;
  end

  always_ff @(posedge clk)
    if (reset)
      judging <= '0;
    else
      judging <= {judging[3:0], last && active};

  always_ff @(posedge clk) begin
    if (last) begin
      j_good          <= good;
      j_runt          <= length < 11'd64;
      j_long_enough   <= {6'd0, length} >= 17'd18 + {1'b0, ip_total};
      j_for_us        <= to_own || (to_broadcast && ethertype == TYPE_ARP);
      j_arp           <= ethertype == TYPE_ARP;
      j_ipv4          <= ethertype == TYPE_IPV4;
      j_arp_good      <= arp_format && arp_target;
      j_ip_format     <= ip_format && fragment_free && ip_total >= 16'd20;
      j_ip_length     <= length_ip;
      j_for_port      <= protocol == 8'd17 && to_own_ip && udp_port == UDP_PORT;
      j_udp_length    <= length_udp;
      j_checksum_zero <= checksum_zero;
      j_magic         <= length_payload && magic == MAGIC;
      j_request       <= (operation == 8'd1 || operation == 8'd2) && count != 8'd0 && count <= 8'd64 &&
                         length_request && status_zero && addresses_low;
      j_storing       <= storing;
      j_crc           <= payload_crc;
      ip_partial      <= {1'b0, ip_sum[15:0]} + {1'b0, ip_sum[31:16]};
      udp_total       <= udp_sum + 32'd17 + {16'd0, udp_length};
    end
    if (judging[0]) begin
      j_ip_good   <= ip_partial[15:0] + {15'd0, ip_partial[16]} == 16'hFFFF;
      udp_partial <= {1'b0, udp_total[15:0]} + {1'b0, udp_total[31:16]};
    end
    if (judging[1])
      j_udp_good <= j_checksum_zero || udp_partial[15:0] + {15'd0, udp_partial[16]} == 16'hFFFF;
    if (queue_clear)
      j_storing <= 1'b0;
  end

  logic       accept, drop, decided_accept, decided_drop;
  logic [2:0] cause, decided_cause;
  logic [1:0] kind, decided_kind;

  always_comb begin
    accept = 1'b0;
    drop   = 1'b1;
    cause  = 3'(DROP_OTHER);
    kind   = KIND_REQUEST;
    if (j_runt)
      cause = 3'(DROP_RUNT);
    else if (!j_good)
      cause = 3'(DROP_FCS);
    else if (!j_for_us)
      cause = 3'(DROP_OTHER);
    else if (j_arp) begin
      if (j_arp_good) begin
        accept = 1'b1;
        drop   = 1'b0;
        kind   = KIND_ARP;
      end
    end else if (!j_ipv4)
      cause = 3'(DROP_OTHER);
    else if (!(j_ip_format && j_ip_good && j_long_enough))
      cause = 3'(DROP_IPV4);
    else if (!j_for_port)
      cause = 3'(DROP_OTHER);
    else if (!(j_udp_length && j_ip_length && j_udp_good))
      cause = 3'(DROP_UDP);
    else if (!j_magic)
      cause = 3'(DROP_REQUEST);
    else if (!j_request) begin
      // counted, and still answered with status 3
      cause  = 3'(DROP_REQUEST);
      accept = 1'b1;
      kind   = KIND_BAD;
    end else begin
      accept = 1'b1;
      drop   = 1'b0;
    end

    if (accept && !drop && !j_storing) begin
      drop  = 1'b1;
      cause = 3'(DROP_OVERRUN);
    end
  end

  always_ff @(posedge clk)
    if (judging[2]) begin
      decided_accept <= accept;
      decided_drop   <= drop;
      decided_cause  <= cause;
      decided_kind   <= kind;
    end

  assign commit     = judging[3] && decided_accept && j_storing;
  assign descriptor = {decided_kind, j_crc};

  // frame store, slot chosen at the start of the frame
  assign buffer_write   = valid && storing && offset < 11'd1024;
  assign buffer_address = {slot, offset[9:0]};
  assign buffer_data    = data;

  // Drop counters, read by the register bank, with one adder for all eight.
  // The engine reports the writes that it refuses, and such a report waits
  // while a frame of this side is being counted.
  logic [31:0] drops [8];
  logic [31:0] drop_count;
  logic [7:0]  count_enable;
  logic        source_waiting, clearing;

  // Each counter has an enable flag of its own, and the counters clear
  // through it from a registered copy of the reset. The enable of an ECP5
  // flip-flop also gates its synchronous reset, so a reset over the enable
  // would put the reset and the cause decode into 256 enables. The reset
  // copy lasts at least two cycles, so the counters read zero before the
  // reset ends.
  always_ff @(posedge clk)
    if (reset) begin
      source_waiting <= 1'b0;
      count_enable   <= '1;
    end else begin
      count_enable <= '0;
      if (source_drop)
        source_waiting <= 1'b1;
      if (judging[3])
        count_enable[decided_cause] <= decided_drop;
      else if (source_waiting && !judging[2] && !judging[4]) begin
        source_waiting            <= source_drop;
        count_enable[DROP_SOURCE] <= 1'b1;
      end
    end

  // the count is loaded in reset too, where no enable uses it, so that the
  // reset copy stays out of its enable
  always_ff @(posedge clk)
    if (judging[3])
      drop_count <= drops[decided_cause];
    else if (source_waiting && !judging[2] && !judging[4])
      drop_count <= drops[DROP_SOURCE];

  always_ff @(posedge clk) begin
    clearing <= reset;
    for (int i = 0; i < 8; i++)
      if (count_enable[i])
        drops[i] <= clearing ? '0 : drop_count + 1'b1;
  end

  always_ff @(posedge clk)
    if (reset)
      stat_data <= '0;
    else
      stat_data <= drops[stat_addr];

endmodule
