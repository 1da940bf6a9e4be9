module host_tx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        start,
  input  logic        arp,
  input  logic        slot,
  input  logic [9:0]  length,
  input  logic [15:0] sum,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  output logic        done,

  output logic [10:0] reply_address,
  input  logic [7:0]  reply_data,

  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er
);

  localparam int PREAMBLE = 8;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {QUIET, LEAD, DATA, FCS, GAP_WAIT} phase_t;

  // The frame boundaries are set when the transmission starts, and every
  // counter below runs freely from there, so no adder lies in front of the
  // byte multiplexer or the buffer address.
  phase_t      phase;
  logic [10:0] offset, data_end, fcs_end, gap_end, payload_end;
  logic [9:0]  buffer_index;
  logic [4:0]  step;
  logic [15:0] ip_total, udp_length;
  logic [19:0] ip_sum, udp_sum;
  logic [15:0] ip_checksum, udp_checksum;
  logic        short;

  // a frame is padded to 60 bytes before the fcs
  assign short = arp || length < 10'd18;

  // The checksums are final three bytes into the frame, long before their header bytes, and are registered so
  // that the header byte choice does not hold the compare.
  always_ff @(posedge clk) begin
    ip_checksum  <= ~ip_sum[15:0];
    udp_checksum <= udp_sum[15:0] == 16'hFFFF ? 16'hFFFF : ~udp_sum[15:0];
  end

  always_ff @(posedge clk)
    if (reset) begin
      phase <= QUIET;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        QUIET:
          if (start)
            phase <= LEAD;
        LEAD:
          if (offset == 11'h7FF)
            phase <= DATA;
        DATA:
          if (offset == data_end)
            phase <= FCS;
        FCS:
          if (offset == fcs_end)
            phase <= GAP_WAIT;
        GAP_WAIT:
          if (offset == gap_end) begin
            phase <= QUIET;
            done  <= 1'b1;
          end
        default:
          phase <= QUIET;
      endcase
    end

  always_ff @(posedge clk)
    if (start) begin
      offset       <= 11'(-PREAMBLE);
      buffer_index <= 10'(-PREAMBLE - 42);
      step         <= '0;
      ip_total     <= 16'd28 + {6'd0, length};
      udp_length   <= 16'd8 + {6'd0, length};
      data_end     <= short ? 11'd59 : 11'd41 + {1'b0, length};
      fcs_end      <= short ? 11'd63 : 11'd45 + {1'b0, length};
      gap_end      <= short ? 11'(63 + GAP) : 11'(45 + GAP) + {1'b0, length};
      payload_end  <= 11'd42 + {1'b0, length};
    end else begin
      offset       <= offset + 1'b1;
      buffer_index <= buffer_index + 1'b1;
      if (step != '1)
        step <= step + 1'b1;
    end

  // Checksum terms. They are loaded into a shift register when the frame
  // starts and leave it one per cycle, so each sum adds a register and no
  // term choice lies between the far sources and the adders. The fixed
  // header words start the sums (4500 + 4000 + 4011 for IP, protocol 17 and
  // port 4C41 for UDP), and the UDP length, counted twice, is one term.
  logic [15:0] terms [8];
  logic        ip_add, ip_fold, udp_add, udp_fold;

  always_ff @(posedge clk)
    if (start) begin
      terms[0] <= 16'd28 + {6'd0, length};
      terms[1] <= own_ip[31:16];
      terms[2] <= own_ip[15:0];
      terms[3] <= peer_ip[31:16];
      terms[4] <= peer_ip[15:0];
      terms[5] <= {4'd0, {1'b0, length} + 11'd8, 1'b0};
      terms[6] <= peer_port;
      terms[7] <= sum;
    end else
      for (int i = 0; i < 7; i++)
        terms[i] <= terms[i + 1];

  // add and fold windows, flags for the step that follows
  always_ff @(posedge clk) begin
    ip_add   <= start || step < 5'd4;
    ip_fold  <= !start && (step == 5'd4 || step == 5'd5);
    udp_add  <= !start && step < 5'd7;
    udp_fold <= !start && (step == 5'd7 || step == 5'd8);
  end

  always_ff @(posedge clk)
    if (start) begin
      ip_sum  <= 20'h0C511;
      udp_sum <= 20'h04C52;
    end else begin
      if (ip_add)
        ip_sum <= ip_sum + {4'd0, terms[0]};
      else if (ip_fold)
        ip_sum <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
      if (udp_add)
        udp_sum <= udp_sum + {4'd0, terms[0]};
      else if (udp_fold)
        udp_sum <= {4'd0, udp_sum[15:0]} + {16'd0, udp_sum[19:16]};
    end

  // Frame byte at the current offset. A 64-way choice is too deep for one
  // cycle, so the eight candidates that share the low offset bits are
  // registered a step ahead, and the high bits choose among them in the
  // next cycle. The low bits are a rotating one-hot register, a copy per
  // pair of groups, so that each candidate bit is an and-or of flops two
  // LUTs deep. One binary counter for all sixteen byte choices was routed
  // around the crowded top band of the die.
  logic [7:0]  hot [4];
  logic [7:0]  arp_candidate [8], udp_candidate [8];
  logic [7:0]  arp_byte, udp_byte;
  logic        in_udp_header, from_buffer;

  function automatic logic [7:0] arp_at(input logic [5:0] index);
    case (index)
      6'd0:    return peer_mac[47:40];
      6'd1:    return peer_mac[39:32];
      6'd2:    return peer_mac[31:24];
      6'd3:    return peer_mac[23:16];
      6'd4:    return peer_mac[15:8];
      6'd5:    return peer_mac[7:0];
      6'd6:    return own_mac[47:40];
      6'd7:    return own_mac[39:32];
      6'd8:    return own_mac[31:24];
      6'd9:    return own_mac[23:16];
      6'd10:   return own_mac[15:8];
      6'd11:   return own_mac[7:0];
      6'd12:   return 8'h08;
      6'd13:   return 8'h06;
      6'd15:   return 8'h01;
      6'd16:   return 8'h08;
      6'd18:   return 8'h06;
      6'd19:   return 8'h04;
      6'd21:   return 8'h02;
      6'd22:   return own_mac[47:40];
      6'd23:   return own_mac[39:32];
      6'd24:   return own_mac[31:24];
      6'd25:   return own_mac[23:16];
      6'd26:   return own_mac[15:8];
      6'd27:   return own_mac[7:0];
      6'd28:   return own_ip[31:24];
      6'd29:   return own_ip[23:16];
      6'd30:   return own_ip[15:8];
      6'd31:   return own_ip[7:0];
      6'd32:   return peer_mac[47:40];
      6'd33:   return peer_mac[39:32];
      6'd34:   return peer_mac[31:24];
      6'd35:   return peer_mac[23:16];
      6'd36:   return peer_mac[15:8];
      6'd37:   return peer_mac[7:0];
      6'd38:   return peer_ip[31:24];
      6'd39:   return peer_ip[23:16];
      6'd40:   return peer_ip[15:8];
      6'd41:   return peer_ip[7:0];
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] udp_at(input logic [5:0] index);
    case (index)
      6'd0:    return peer_mac[47:40];
      6'd1:    return peer_mac[39:32];
      6'd2:    return peer_mac[31:24];
      6'd3:    return peer_mac[23:16];
      6'd4:    return peer_mac[15:8];
      6'd5:    return peer_mac[7:0];
      6'd6:    return own_mac[47:40];
      6'd7:    return own_mac[39:32];
      6'd8:    return own_mac[31:24];
      6'd9:    return own_mac[23:16];
      6'd10:   return own_mac[15:8];
      6'd11:   return own_mac[7:0];
      6'd12:   return 8'h08;
      6'd14:   return 8'h45;
      6'd16:   return ip_total[15:8];
      6'd17:   return ip_total[7:0];
      6'd20:   return 8'h40;
      6'd22:   return 8'h40;
      6'd23:   return 8'h11;
      6'd24:   return ip_checksum[15:8];
      6'd25:   return ip_checksum[7:0];
      6'd26:   return own_ip[31:24];
      6'd27:   return own_ip[23:16];
      6'd28:   return own_ip[15:8];
      6'd29:   return own_ip[7:0];
      6'd30:   return peer_ip[31:24];
      6'd31:   return peer_ip[23:16];
      6'd32:   return peer_ip[15:8];
      6'd33:   return peer_ip[7:0];
      6'd34:   return UDP_PORT[15:8];
      6'd35:   return UDP_PORT[7:0];
      6'd36:   return peer_port[15:8];
      6'd37:   return peer_port[7:0];
      6'd38:   return udp_length[15:8];
      6'd39:   return udp_length[7:0];
      6'd40:   return udp_checksum[15:8];
      6'd41:   return udp_checksum[7:0];
      default: return 8'h00;
    endcase
  endfunction

  logic [7:0] arp_next [8], udp_next [8];

  always_comb
    for (int g = 0; g < 8; g++) begin
      arp_next[g] = '0;
      udp_next[g] = '0;
      for (int k = 0; k < 8; k++) begin
        arp_next[g] |= {8{hot[g / 2][k]}} & arp_at(6'(8 * g + k));
        udp_next[g] |= {8{hot[g / 2][k]}} & udp_at(6'(8 * g + k));
      end
    end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      hot[p] <= start ? 8'b1 << 3'(1 - PREAMBLE) : {hot[p][6:0], hot[p][7]};
    for (int g = 0; g < 8; g++) begin
      arp_candidate[g] <= arp_next[g];
      udp_candidate[g] <= udp_next[g];
    end
  end

  assign arp_byte      = arp_candidate[offset[5:3]];
  assign udp_byte      = udp_candidate[offset[5:3]];
  assign in_udp_header = offset < 11'd42;

  assign from_buffer   = !arp && !offset[10] && offset >= 11'd42 && offset < payload_end;
  assign reply_address = {slot, buffer_index};

  // Output stages. The buffer byte arrives one cycle after its address and
  // goes straight into a register, because the block RAM output is slow.
  phase_t      phase_late, phase_byte;
  logic [7:0]  arp_late, udp_late, header_late, header_byte, buffer_byte, frame_byte;
  logic        lead_late, sfd_late, in_udp_header_late;
  logic        from_buffer_late, from_buffer_byte;
  logic [1:0]  fcs_index;
  logic [31:0] crc;

  always_comb
    if (lead_late)
      header_late = sfd_late ? 8'hD5 : 8'h55;
    else if (arp)
      header_late = arp_late;
    else if (in_udp_header_late)
      header_late = udp_late;
    else
      header_late = 8'h00;

  assign frame_byte = from_buffer_byte ? buffer_byte : header_byte;

  always_ff @(posedge clk) begin
    arp_late           <= arp_byte;
    udp_late           <= udp_byte;
    lead_late          <= phase == LEAD;
    sfd_late           <= offset == 11'h7FF;
    in_udp_header_late <= in_udp_header;
    header_byte        <= header_late;
    buffer_byte        <= reply_data;
  end

  always_ff @(posedge clk)
    if (reset) begin
      phase_late       <= QUIET;
      phase_byte       <= QUIET;
      from_buffer_late <= 1'b0;
      from_buffer_byte <= 1'b0;
      fcs_index        <= '0;
      crc              <= '1;
      tx_data          <= '0;
      tx_en            <= 1'b0;
    end else begin
      phase_late       <= phase;
      from_buffer_late <= phase == DATA && from_buffer;
      phase_byte       <= phase_late;
      from_buffer_byte <= from_buffer_late;

      case (phase_byte)
        LEAD: begin
          tx_data   <= frame_byte;
          tx_en     <= 1'b1;
          crc       <= '1;
          fcs_index <= '0;
        end
        DATA: begin
          tx_data <= frame_byte;
          tx_en   <= 1'b1;
          crc     <= crc32_next(crc, frame_byte);
        end
        FCS: begin
          tx_data   <= ~crc[8 * fcs_index +: 8];
          tx_en     <= 1'b1;
          fcs_index <= fcs_index + 1'b1;
        end
        default: begin
          tx_data <= '0;
          tx_en   <= 1'b0;
        end
      endcase
    end

  assign tx_er = 1'b0;

endmodule
