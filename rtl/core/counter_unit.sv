module counter_unit (
    input  logic            proc_clk,
    input  logic            proc_reset,

    input  logic [1:0]      rx_clk,
    input  logic [1:0]      rx_reset,
    output logic [2*3-1:0]  scan_link,
    input  logic [2*20-1:0] scan_counts,

    input  logic [15:0]     link_locked,
    input  logic [15:0]     link_lost,

    input  logic            count_read,
    input  logic [6:0]      count_addr,
    output logic [31:0]     count_data,
    output logic            overflow_event
);

  // register groups, address bits 6:4 as in the register map
  localparam logic [2:0] STATUS     = 3'd0;
  localparam logic [2:0] LINES      = 3'd1;
  localparam logic [2:0] CRC_ERRORS = 3'd2;
  localparam logic [2:0] LOSSES     = 3'd3;
  localparam logic [2:0] OVERFLOWS  = 3'd6;

  function automatic logic [2:0] group_of(input logic [1:0] item);
    case (item)
      2'd0:    return LINES;
      2'd1:    return CRC_ERRORS;
      2'd2:    return LOSSES;
      default: return OVERFLOWS;
    endcase
  endfunction

  // crossings, one per side
  // The side answers a cycle after the link is set, so the response is the request itself.
  logic [2:0]  link;
  logic [1:0]  request_valid, request_ready;
  logic [1:0]  answer_done, answer_error;
  logic [19:0] answer [2];

  for (genvar side = 0; side < 2; side++) begin : crossing
    logic        far_request;
    logic [2:0]  far_link;
    logic        unused_write, unused_timeout, unused_busy;
    logic [19:0] unused_data;

    sync_handshake #(
      .ADDRESS_WIDTH (3),
      .DATA_WIDTH    (20),
      .TIMEOUT       (64)
    ) access (
      .src_clk        (proc_clk),
      .src_rst        (proc_reset),
      .src_valid      (request_valid[side]),
      .src_ready      (request_ready[side]),
      .src_write      (1'b0),
      .src_address    (link),
      .src_write_data (20'd0),
      .src_done       (answer_done[side]),
      .src_error      (answer_error[side]),
      .src_timeout    (unused_timeout),
      .src_read_data  (answer[side]),
      .dst_clk        (rx_clk[side]),
      .dst_rst        (rx_reset[side]),
      .dst_request    (far_request),
      .dst_write      (unused_write),
      .dst_address    (far_link),
      .dst_write_data (unused_data),
      .dst_response   (far_request),
      .dst_read_data  (scan_counts[20*side +: 20]),
      .dst_busy       (unused_busy)
    );

    assign scan_link[3*side +: 3] = far_link;

    logic unused;
    assign unused = &{1'b0, unused_write, unused_timeout, unused_busy, unused_data};
  end

  // accumulated counts
  // One word per register at address bits 6:0. A count word keeps the narrow value of the last
  // read in bits 35:32.
  (* ram_style = "block" *) logic [35:0] memory [128];
  logic [6:0]  scan_address;
  logic [6:0]  read_address;
  logic [35:0] read_word;
  logic [35:0] stored;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [35:0] write_word;

  assign read_address = count_read ? count_addr : scan_address;

  always_ff @(posedge proc_clk)
    if (write_enable)
      memory[write_address] <= write_word;

  always_ff @(posedge proc_clk) begin
    read_word <= memory[read_address];
    stored    <= read_word;
  end

  // scan
  // Both sides are asked for the same link at once, and the counts of each side that answered
  // are then brought up to date in turn through the one adder. A side that refuses, because it
  // is in reset or its clock has stopped, is passed over until the next round.
  typedef enum logic [2:0] {ASK, ANSWERS, ISSUE, PENDING, LOADED, ADD, OFFSET} step_t;

  step_t       step;
  logic [1:0]  answered, usable;
  logic        side;
  logic [1:0]  item;
  logic [7:0]  known [2];
  logic [1:0]  primed;
  logic [3:0]  latest;
  logic [3:0]  narrow;
  logic [3:0]  difference;
  logic [31:0] base;
  logic        adding;
  logic        clear_count;
  logic        overflow_seen;

  assign latest = answer[side][4*item +: 4];
  assign primed = {&known[1], &known[0]};

  // adding and clear_count are set in LOADED, so the selects of write_word come from flip-flops.
  // Decoded in ADD, the lookup in known reached the LSR of the count field through four LUTs.
  always_ff @(posedge proc_clk) begin
    if (step == LOADED) begin
      difference <= latest - stored[35:32];
      base       <= stored[31:0];
      narrow     <= latest;
    end

    write_address <= {step == ADD ? group_of(item) : STATUS, side, link};
    if (!clear_count)
      write_word <= {narrow, base + 32'(difference)};
    else if (adding)
      write_word <= {narrow, 32'd0};
    else
      write_word <= {24'd0, answer[side][19:16], 8'd0};
  end

  always_ff @(posedge proc_clk) begin
    if (proc_reset) begin
      step          <= ASK;
      request_valid <= '0;
      answered      <= '0;
      usable        <= '0;
      side          <= 1'b0;
      link          <= '0;
      item          <= '0;
      scan_address  <= '0;
      known[0]      <= '0;
      known[1]      <= '0;
      write_enable  <= 1'b0;
      adding        <= 1'b0;
      clear_count   <= 1'b1;
      overflow_seen <= 1'b0;
    end else begin
      write_enable  <= 1'b0;
      adding        <= step == LOADED;
      clear_count   <= !(step == LOADED && known[side][link]);
      overflow_seen <= 1'b0;
      request_valid <= request_valid & ~request_ready;
      answered      <= answered | answer_done;
      usable        <= usable | (answer_done & ~answer_error);

      case (step)
        ASK: begin
          request_valid <= 2'b11;
          answered      <= '0;
          usable        <= '0;
          step          <= ANSWERS;
        end

        ANSWERS:
          if (answered == 2'b11) begin
            side         <= !usable[0];
            item         <= '0;
            scan_address <= {LINES, !usable[0], link};
            if (usable == 2'b00) begin
              link <= link + 3'd1;
              step <= ASK;
            end else begin
              step <= ISSUE;
            end
          end

        // a register read takes the RAM port first and comes at most every other cycle
        ISSUE:
          if (!count_read)
            step <= PENDING;

        PENDING: step <= LOADED;
        LOADED:  step <= ADD;

        ADD: begin
          write_enable  <= 1'b1;
          overflow_seen <= item == 2'd3 && !clear_count && difference != 4'd0;
          item          <= item + 2'd1;
          scan_address  <= {group_of(item + 2'd1), side, link};
          if (item == 2'd3)
            step <= OFFSET;
          else
            step <= ISSUE;
        end

        OFFSET: begin
          write_enable       <= 1'b1;
          known[side][link]  <= 1'b1;
          item               <= '0;
          side               <= 1'b1;
          scan_address       <= {LINES, 1'b1, link};
          if (!side && usable[1]) begin
            step <= ISSUE;
          end else begin
            link <= link + 3'd1;
            step <= ASK;
          end
        end

        default: step <= ASK;
      endcase
    end
  end

  // register reads, two cycles after count_read
  // A side reads zero until each of its links has been read once after a proc_clk reset.
  logic [1:0] read_side;
  logic [2:0] read_group [2];
  logic [1:0] read_link_state [2];
  logic       read_primed;

  always_ff @(posedge proc_clk) begin
    read_side          <= {read_side[0], count_addr[3]};
    read_group[0]      <= count_addr[6:4];
    read_group[1]      <= read_group[0];
    read_link_state[0] <= {link_lost[count_addr[3:0]], link_locked[count_addr[3:0]]};
    read_link_state[1] <= read_link_state[0];
  end

  assign read_primed = primed[read_side[1]];

  always_comb
    case (read_group[1])
      STATUS:     count_data = {20'd0, read_primed ? stored[11:8] : 4'd0, 6'd0, read_link_state[1]};
      LINES, CRC_ERRORS, LOSSES, OVERFLOWS:
                  count_data = read_primed ? stored[31:0] : 32'd0;
      default:    count_data = 32'd0;
    endcase

  always_ff @(posedge proc_clk)
    overflow_event <= overflow_seen;

endmodule
