module host_engine
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        config_valid,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic        host_address_written,
  input  logic        reply_clear,
  input  logic        eth_reset_request,
  output logic        eth_reset_go,

  input  logic        pending,
  input  logic        slot,
  input  logic [17:0] descriptor,
  input  logic        queue_clear,
  output logic        release_slot,
  output logic        source_drop,

  output logic [10:0] frame_address,
  output logic        frame_read,
  input  logic [7:0]  frame_data,

  output logic        reply_write,
  output logic [10:0] reply_address,
  output logic [7:0]  reply_data,

  input  logic        bus_ready,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic        bus_timeout,
  input  logic [33:0] bus_read_data,

  output logic        mdio_start,
  output logic [26:0] mdio_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  output logic        phy_reset_start,
  input  logic        phy_reset_active,

  output logic        send_start,
  output logic        send_arp,
  output logic        send_slot,
  output logic [9:0]  send_length,
  output logic [15:0] send_sum,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,
  input  logic        send_done
);

  typedef enum logic [3:0] {
    IDLE, TAKE, FETCH, MATCH, COMBINE, DECIDE, ENTRY_READ, DECODE, ACCESS, WAIT_BUS, ENTRY_WRITE,
    HEADER, CLOSE, FINISH, SEND, WAIT_SEND
  } state_t;

  state_t state;

  // request in hand
  logic [1:0]   kind;
  logic         from_host, request_slot, reply_slot;
  logic [9:0]   host_match;
  logic [15:0]  crc, sequence_number;
  logic [7:0]   operation, count;
  logic [127:0] fields;
  logic         abort;

  // entry in hand
  logic [6:0]   entry;
  logic [4:0]   step;
  logic         issuing, step_valid, read_valid, byte_valid;
  logic         take_field, take_entry;
  logic [7:0]   frame_byte;
  logic [9:0]   entry_pointer;
  logic [9:0]   read_offset;
  logic [63:0]  entry_word;
  logic [31:0]  result;
  logic [1:0]   status;
  logic [23:0]  reply_sum;
  logic         reply_high;
  logic         phy_reset_wanted, last_entry;
  logic         eth_reset_wanted;

  // replay cache
  logic         cache_valid, hit;
  logic [16:0]  cache_match;
  logic [15:0]  cache_sequence, cache_port, cache_crc, cache_sum;
  logic [9:0]   cache_length;
  logic [47:0]  cache_mac;
  logic [31:0]  cache_ip;

  logic         is_write, local_access;
  // the port's own register, decoded with the entry so that ACCESS chooses on flip-flops
  logic         local_command, local_data;
  logic [11:0]  entry_address;
  logic [5:0]   fetch_offset;
  logic [4:0]   fetch_last;

  // The stored reply answers a request from the machine that sent the
  // stored request, whether or not that machine is still the host.
  assign is_write  = operation == 8'd2;

  // The compares are registered byte by byte and combined a cycle later, before DECIDE, because a whole field
  // compare did not fit an eth_tx_clk cycle in the crowded band of the port.
  logic [127:0] cache_key, request_key;
  logic [79:0]  host_key;
  logic [15:0]  cache_bytes;
  logic [9:0]   host_bytes;

  assign cache_key   = {cache_mac, cache_ip, cache_port, cache_sequence, cache_crc};
  assign request_key = {fields[127:16], crc};
  assign host_key    = {host_mac, host_ip};

  always_comb begin
    for (int i = 0; i < 16; i++)
      cache_bytes[i] = cache_key[8*i +: 8] == request_key[8*i +: 8];
    for (int i = 0; i < 10; i++)
      host_bytes[i] = host_key[8*i +: 8] == fields[48 + 8*i +: 8];
  end

  // source address, source port and request header of a request, or the
  // sender of an arp request
  always_comb
    if (kind == KIND_ARP)
      fetch_offset = 6'd22 + {1'b0, step};
    else
      case (step[3:0])
        4'd0:    fetch_offset = 6'd6;
        4'd1:    fetch_offset = 6'd7;
        4'd2:    fetch_offset = 6'd8;
        4'd3:    fetch_offset = 6'd9;
        4'd4:    fetch_offset = 6'd10;
        4'd5:    fetch_offset = 6'd11;
        4'd6:    fetch_offset = 6'd26;
        4'd7:    fetch_offset = 6'd27;
        4'd8:    fetch_offset = 6'd28;
        4'd9:    fetch_offset = 6'd29;
        4'd10:   fetch_offset = 6'd34;
        4'd11:   fetch_offset = 6'd35;
        4'd12:   fetch_offset = 6'd44;
        4'd13:   fetch_offset = 6'd45;
        4'd14:   fetch_offset = 6'd46;
        default: fetch_offset = 6'd47;
      endcase

  // The read address is registered, and the block RAM output is registered
  // again before any logic because it comes late after the clock, so a byte
  // is taken three cycles after its step.
  assign read_offset = state == ENTRY_READ ? entry_pointer : {4'd0, fetch_offset};
  assign frame_read  = step_valid;

  always_ff @(posedge clk) begin
    frame_address <= {request_slot, read_offset};
    frame_byte    <= frame_data;
  end

  // The shift enables are flags set a cycle ahead from the fetch state, so that
  // neither the reset nor the state decode reaches the enables of the 192 bits.
  always_ff @(posedge clk) begin
    if (take_field)
      fields <= {fields[119:0], frame_byte};
    if (take_entry)
      entry_word <= {entry_word[55:0], frame_byte};
  end

  assign bus_valid      = state == ACCESS && !abort && !local_access && bus_ready;
  assign bus_write      = is_write;
  assign bus_address    = entry_address;
  assign bus_write_data = entry_word[31:0];

  // reply bytes, header after the entries once the status is known
  logic [63:0] reply_word;

  assign reply_word = state == HEADER ?
                      {MAGIC, sequence_number, operation | 8'h80, count, 14'd0, status} :
                      {entry_word[63:32], result};

  always_ff @(posedge clk)
    if (reset) begin
      state            <= IDLE;
      abort            <= 1'b0;
      release_slot     <= 1'b0;
      source_drop      <= 1'b0;
      reply_write      <= 1'b0;
      mdio_start       <= 1'b0;
      phy_reset_start  <= 1'b0;
      send_start       <= 1'b0;
      phy_reset_wanted <= 1'b0;
      eth_reset_wanted <= 1'b0;
      eth_reset_go     <= 1'b0;
      step             <= '0;
      issuing          <= 1'b0;
      step_valid       <= 1'b0;
      read_valid       <= 1'b0;
      byte_valid       <= 1'b0;
      take_field       <= 1'b0;
      take_entry       <= 1'b0;
      mdio_command     <= '0;
      // the stored request and reply outlive an eth reset that the port asked for
      if (reply_clear)
        cache_valid <= 1'b0;
    end else begin
      take_field      <= state == FETCH && read_valid;
      take_entry      <= state == ENTRY_READ && read_valid;
      release_slot    <= 1'b0;
      source_drop     <= 1'b0;
      reply_write     <= 1'b0;
      mdio_start      <= 1'b0;
      phy_reset_start <= 1'b0;
      send_start      <= 1'b0;

      // reply_clear withdraws the request until eth_reset_go has risen, and from then on only the eth_tx reset
      // clears it
      eth_reset_wanted <= (eth_reset_request && !reply_clear) || eth_reset_go;

      if (queue_clear)
        abort <= 1'b1;

      case (state)
        // A phy or eth reset starts only once the reply of its request is on the wire. Once eth_reset_go is
        // high, no frame is taken until the eth_tx reset that it asks for.
        IDLE:
          if (phy_reset_wanted) begin
            phy_reset_start  <= 1'b1;
            phy_reset_wanted <= 1'b0;
          end else if (eth_reset_wanted)
            eth_reset_go <= 1'b1;
          else if (pending && config_valid)
            state <= TAKE;

        // The descriptor has settled for a cycle before it is taken. The own
        // address is kept with the request, so the reply to a write of
        // OWN_MAC or OWN_IP leaves from the address that the request reached.
        TAKE: begin
          source_mac   <= own_mac;
          source_ip    <= own_ip;
          kind         <= descriptor[17:16];
          crc          <= descriptor[15:0];
          request_slot <= slot;
          abort        <= queue_clear || !pending;
          fetch_last   <= descriptor[17:16] == KIND_ARP ? 5'd9 : 5'd15;
          step         <= '0;
          issuing      <= 1'b1;
          step_valid   <= 1'b0;
          read_valid   <= 1'b0;
          byte_valid   <= 1'b0;
          state        <= FETCH;
        end

        FETCH: begin
          step_valid <= issuing;
          read_valid <= step_valid;
          byte_valid <= read_valid;
          if (issuing) begin
            step <= step + 1'b1;
            if (step == fetch_last)
              issuing <= 1'b0;
          end
          if (byte_valid && !read_valid)
            state <= MATCH;
        end

        // The host is judged here, before the request executes, so a request
        // queued behind one that moves the host is judged by the new host.
        MATCH: begin
          cache_match <= {cache_valid, cache_bytes};
          host_match  <= host_bytes;
          state       <= COMBINE;
        end

        COMBINE: begin
          hit       <= &cache_match;
          from_host <= &host_match;
          state     <= DECIDE;
        end

        DECIDE: begin
          if (kind == KIND_ARP) begin
            peer_mac <= fields[79:32];
            peer_ip  <= fields[31:0];
          end else begin
            peer_mac <= fields[127:80];
            peer_ip  <= fields[79:48];
          end
          peer_port       <= fields[47:32];
          sequence_number <= fields[31:16];
          operation       <= fields[15:8];
          count           <= fields[7:0];
          reply_sum       <= '0;
          status          <= STATUS_OK;
          entry           <= '0;
          entry_pointer   <= 10'(ENTRIES);
          step            <= '0;
          issuing         <= 1'b1;
          step_valid      <= 1'b0;
          read_valid      <= 1'b0;
          byte_valid      <= 1'b0;

          if (abort)
            state <= IDLE;
          else if (kind == KIND_ARP) begin
            send_arp     <= 1'b1;
            release_slot <= 1'b1;
            state        <= SEND;
          end else if (kind == KIND_BAD) begin
            send_arp   <= 1'b0;
            reply_slot <= 1'b1;
            status     <= STATUS_BAD;
            state      <= HEADER;
          end else if (hit && cache_valid) begin
            send_arp     <= 1'b0;
            send_slot    <= 1'b0;
            send_length  <= cache_length;
            send_sum     <= cache_sum;
            release_slot <= 1'b1;
            state        <= SEND;
          end else if (fields[15:8] == 8'd2 && !from_host) begin
            release_slot <= 1'b1;
            source_drop  <= 1'b1;
            state        <= IDLE;
          end else begin
            send_arp   <= 1'b0;
            reply_slot <= !from_host;
            if (from_host)
              cache_valid <= 1'b0;
            state <= ENTRY_READ;
          end
        end

        ENTRY_READ: begin
          last_entry <= entry + 7'd1 == count[6:0];
          step_valid <= issuing;
          read_valid <= step_valid;
          byte_valid <= read_valid;
          if (issuing) begin
            step          <= step + 1'b1;
            entry_pointer <= entry_pointer + 1'b1;
            if (step == 5'd7)
              issuing <= 1'b0;
          end
          if (byte_valid && !read_valid)
            state <= DECODE;
        end

        DECODE: begin
          entry_address <= entry_word[43:32];
          local_access  <= entry_word[43:32] >= ADDRESS_MDIO_COMMAND && entry_word[43:32] <= ADDRESS_PHY_RESET;
          local_command <= entry_word[43:32] == ADDRESS_MDIO_COMMAND;
          local_data    <= entry_word[43:32] == ADDRESS_MDIO_DATA;
          state         <= ACCESS;
        end

        // registers of the port itself are answered here, the rest go to the core
        ACCESS:
          if (abort)
            state <= IDLE;
          else if (local_access) begin
            result <= '0;
            if (local_command) begin
              if (is_write) begin
                if (mdio_busy)
                  status <= status == STATUS_TIMEOUT ? STATUS_TIMEOUT : STATUS_REFUSED;
                else begin
                  mdio_start   <= 1'b1;
                  mdio_command <= entry_word[26:0];
                end
              end else
                result <= {5'd0, mdio_command};
            end else if (local_data) begin
              result <= {15'd0, mdio_busy, mdio_read_data};
            end else begin
              if (is_write)
                phy_reset_wanted <= phy_reset_wanted || entry_word[0];
              else
                result <= {31'd0, phy_reset_active || phy_reset_wanted};
            end
            if (is_write)
              result <= entry_word[31:0];
            step  <= '0;
            state <= ENTRY_WRITE;
          end else if (bus_ready)
            state <= WAIT_BUS;

        WAIT_BUS:
          if (bus_done) begin
            if (bus_error) begin
              result <= is_write ? entry_word[31:0] : 32'd0;
              if (bus_timeout)
                status <= STATUS_TIMEOUT;
              else if (status == STATUS_OK)
                status <= STATUS_REFUSED;
            end else begin
              result <= is_write ? entry_word[31:0] : bus_read_data[31:0];
              if (bus_read_data[33:32] == STATUS_TIMEOUT)
                status <= STATUS_TIMEOUT;
              else if (bus_read_data[33:32] != STATUS_OK && status == STATUS_OK)
                status <= STATUS_REFUSED;
            end
            step  <= '0;
            state <= ENTRY_WRITE;
          end

        ENTRY_WRITE, HEADER: begin
          reply_write   <= 1'b1;
          reply_address <= state == HEADER ? {reply_slot, 7'd0, step[2:0]} :
                                             {reply_slot, 10'd8 + {entry, 3'd0} + {7'd0, step[2:0]}};
          reply_data    <= reply_word[63 - 8 * step[2:0] -: 8];
          reply_high    <= !step[0];
          step          <= step + 1'b1;
          if (step == 5'd7) begin
            step       <= '0;
            issuing    <= 1'b1;
            step_valid <= 1'b0;
            read_valid <= 1'b0;
            byte_valid <= 1'b0;
            if (state == HEADER)
              state <= CLOSE;
            else if (last_entry)
              state <= HEADER;
            else begin
              entry <= entry + 1'b1;
              state <= ENTRY_READ;
            end
          end
        end

        // the last reply byte reaches the sum
        CLOSE:
          state <= FINISH;

        FINISH: begin
          send_slot   <= reply_slot;
          send_length <= kind == KIND_BAD ? 10'd8 : {count[6:0], 3'd0} + 10'd8;
          send_sum    <= fold({8'd0, reply_sum});
          if (abort)
            state <= IDLE;
          else begin
            // A request from the host is kept, also one that moved the host.
            // The stored reply was cleared when it began, so the write of
            // the host address clears it before this reply is stored.
            if (kind == KIND_REQUEST && from_host) begin
              cache_valid    <= 1'b1;
              cache_sequence <= sequence_number;
              cache_port     <= peer_port;
              cache_crc      <= crc;
              cache_mac      <= peer_mac;
              cache_ip       <= peer_ip;
              cache_length   <= {count[6:0], 3'd0} + 10'd8;
              cache_sum      <= fold({8'd0, reply_sum});
            end
            release_slot <= 1'b1;
            state        <= SEND;
          end
        end

        SEND: begin
          send_start <= 1'b1;
          state      <= WAIT_SEND;
        end

        WAIT_SEND:
          if (send_done)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase

      // reply sum from the registered reply byte, one cycle behind the write
      if (reply_write)
        reply_sum <= reply_sum + (reply_high ? {8'd0, reply_data, 8'd0} : {16'd0, reply_data});

      if (host_address_written || reply_clear)
        cache_valid <= 1'b0;
    end

endmodule
