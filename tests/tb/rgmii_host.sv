`timescale 1ps / 1ps

module rgmii_host #(
    parameter real RXC_INSERTION_PS = 2500.0
) (
    input  logic       rgmii_rxc,
    output logic       rgmii_rx_ctl,
    output logic [3:0] rgmii_rxd,
    input  logic       rgmii_txc,
    input  logic       rgmii_tx_ctl,
    input  logic [3:0] rgmii_txd,
    input  logic       mdc,
    inout  wire        mdio,
    input  logic       phy_reset_n,
    input  logic       eth_tx_reset,
    input  int         core_accesses
);

  localparam int FRAME_BYTES = 2048;
  localparam int RING = 16;
  localparam int MAX_ENTRIES = 64;
  localparam logic [15:0] PORT = 16'h4C41;
  localparam logic [15:0] HOST_PORT = 16'd50000;

  // build defaults of the register bank
  logic [47:0] own_mac = 48'h02_00_00_4C_41_01;
  logic [31:0] own_ip = 32'hC0_A8_0A_02;
  logic [47:0] host_mac = 48'h02_00_00_4C_41_FE;
  logic [31:0] host_ip = 32'hC0_A8_0A_01;

  string error_text = "";
  int error_count = 0;

  function automatic void error(input string text);
    if (error_count == 0) error_text = text;
    error_count++;
    $display("%0.3f us: host model: %s", $realtime / 1.0e6, text);
  endfunction

  // the link is used by one transaction at a time
  bit link_busy = 1'b0;

  task automatic acquire();
    while (link_busy) @(posedge rgmii_rxc);
    link_busy = 1'b1;
  endtask

  task automatic release_link();
    link_busy = 1'b0;
  endtask

  // PHY receive side
  // The design delays RXD and RX_CTL to match the insertion delay of RXC, which the simulation does not have.
  // The data therefore leaves this model that much earlier than the PHY's 2 ns ahead of each edge.
  localparam real LEAD_PS = 2000.0 + RXC_INSERTION_PS;

  initial begin
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
  end

  task automatic drive_byte(input logic [7:0] value, input bit valid, input bit receive_error);
    @(posedge rgmii_rxc);
    #(8000.0 - LEAD_PS);
    rgmii_rxd = value[3:0];
    rgmii_rx_ctl = valid;
    #(4000.0);
    rgmii_rxd = value[7:4];
    rgmii_rx_ctl = valid ^ receive_error;
  endtask

  logic [7:0] send_bytes[FRAME_BYTES];
  int send_length = 0;

  task automatic send_frame(input int error_at);
    for (int i = 0; i < 7; i++) drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hD5, 1'b1, 1'b0);
    for (int i = 0; i < send_length; i++) drive_byte(send_bytes[i], 1'b1, i == error_at);
    for (int i = 0; i < 12; i++) drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // PHY transmit side, both TXC edges
  logic [7:0] captured[RING][FRAME_BYTES];
  int captured_length[RING];
  real captured_end[RING];
  real byte_time = 0.0;
  int captured_count = 0;
  int consumed = 0;
  logic [3:0] low_nibble;
  logic low_enable = 1'b0;
  bit in_frame = 1'b0;
  bit past_lead = 1'b0;
  int position = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable === 1'b1) begin
      if (rgmii_tx_ctl !== 1'b1) error("transmit error signalled on TX_CTL");
      if (!in_frame) begin
        in_frame = 1'b1;
        past_lead = 1'b0;
        position = 0;
      end
      if (!past_lead) begin
        if ({rgmii_txd, low_nibble} == 8'hD5) past_lead = 1'b1;
      end else if (position < FRAME_BYTES) begin
        captured[captured_count%RING][position] = {rgmii_txd, low_nibble};
        byte_time = $realtime;
        position++;
      end
    end else if (in_frame) begin
      in_frame = 1'b0;
      captured_length[captured_count%RING] = position;
      captured_end[captured_count%RING] = byte_time;
      captured_count++;
    end
  end

  // waits for the next reply and returns its ring index, or -1 after the time-out
  task automatic next_reply(input real timeout_ps, output int index);
    real deadline;
    deadline = $realtime + timeout_ps;
    while (captured_count == consumed && $realtime < deadline) @(posedge rgmii_rxc);
    if (captured_count == consumed) begin
      index = -1;
      return;
    end
    if (captured_count - consumed >= RING) error("reply ring overrun");
    index = consumed % RING;
    consumed++;
  endtask

  task automatic forget_replies();
    consumed = captured_count;
  endtask

  // expected frame, compared byte for byte with a reply
  logic [7:0] expect_bytes[FRAME_BYTES];
  int expect_length = 0;

  function automatic bit same_frame(input int index, input string name);
    int first_wrong;
    first_wrong = -1;
    for (int i = 0; i < expect_length && i < captured_length[index]; i++)
      if (captured[index][i] !== expect_bytes[i] && first_wrong < 0) first_wrong = i;
    if (first_wrong < 0 && captured_length[index] == expect_length) return 1'b1;
    for (int i = 0; i < expect_length || i < captured_length[index]; i++)
      $display("    %4d  %h  %h", i, i < captured_length[index] ? captured[index][i] : 8'hxx,
               i < expect_length ? expect_bytes[i] : 8'hxx);
    if (captured_length[index] != expect_length)
      error($sformatf("%s: reply of %0d bytes, expected %0d", name, captured_length[index], expect_length));
    else
      error($sformatf("%s: reply byte %0d is %h, expected %h", name, first_wrong, captured[index][first_wrong],
                      expect_bytes[first_wrong]));
    return 1'b0;
  endfunction

  // frame arithmetic, on the frame under construction
  logic [7:0] work[FRAME_BYTES];
  int work_length = 0;

  function automatic logic [31:0] work_crc32(input int length);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < length; i++)
      for (int b = 0; b < 8; b++) crc = (crc[0] ^ work[i][b]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return ~crc;
  endfunction

  function automatic logic [15:0] work_checksum(input int first, input int length, input logic [31:0] start);
    logic [31:0] total;
    total = start;
    for (int i = 0; i < length; i += 2) total += {16'd0, work[first+i], (i + 1 < length) ? work[first+i+1] : 8'h00};
    while (total > 32'hFFFF) total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
    return ~total[15:0];
  endfunction

  // UDP, IPv4 and Ethernet headers around the payload at byte 42, the padding and the FCS
  task automatic wrap_udp(input int payload_length, input logic [47:0] destination_mac,
                          input logic [47:0] source_mac, input logic [31:0] source_ip,
                          input logic [31:0] destination_ip, input logic [15:0] source_port,
                          input logic [15:0] destination_port, input logic [15:0] ident);
    logic [15:0] total, udp_length, sum;
    logic [31:0] fcs;
    total = 16'(28 + payload_length);
    udp_length = 16'(8 + payload_length);
    for (int i = 0; i < 6; i++) begin
      work[i] = destination_mac[47-8*i-:8];
      work[6+i] = source_mac[47-8*i-:8];
    end
    {work[12], work[13]} = 16'h0800;
    {work[14], work[15], work[16], work[17]} = {8'h45, 8'h00, total};
    {work[18], work[19], work[20], work[21]} = {ident, 16'h4000};
    {work[22], work[23], work[24], work[25]} = {8'd64, 8'd17, 16'h0000};
    {work[26], work[27], work[28], work[29]} = source_ip;
    {work[30], work[31], work[32], work[33]} = destination_ip;
    sum = work_checksum(14, 20, 32'd0);
    {work[24], work[25]} = sum;
    {work[34], work[35], work[36], work[37]} = {source_port, destination_port};
    {work[38], work[39], work[40], work[41]} = {udp_length, 16'h0000};
    sum = work_checksum(34, 8 + payload_length,
                        {16'd0, source_ip[31:16]} + {16'd0, source_ip[15:0]} + {16'd0, destination_ip[31:16]} +
                        {16'd0, destination_ip[15:0]} + 32'd17 + {16'd0, udp_length});
    if (sum == 16'h0000) sum = 16'hFFFF;
    {work[40], work[41]} = sum;
    work_length = 42 + payload_length;
    while (work_length < 60) begin
      work[work_length] = 8'h00;
      work_length++;
    end
    fcs = work_crc32(work_length);
    for (int i = 0; i < 4; i++) work[work_length+i] = fcs[8*i+:8];
    work_length += 4;
  endtask

  // register requests from the configured host
  // the caller fills entry_address and, for a write, entry_data
  logic [11:0] entry_address[MAX_ENTRIES];
  logic [31:0] entry_data[MAX_ENTRIES];
  logic [15:0] sequence_number = 16'd1;
  int request_count = 0;

  task automatic put_payload(input logic [15:0] sequence_value, input logic [7:0] operation, input int count,
                             input logic [15:0] status);
    {work[42], work[43], work[44], work[45]} = {PORT, sequence_value};
    {work[46], work[47], work[48], work[49]} = {operation, 8'(count), status};
    for (int i = 0; i < count; i++) begin
      {work[50+8*i], work[51+8*i], work[52+8*i], work[53+8*i]} = {20'd0, entry_address[i]};
      {work[54+8*i], work[55+8*i], work[56+8*i], work[57+8*i]} = entry_data[i];
    end
  endtask

  // One request of count entries, all reads or all writes. A write must be answered byte for byte, status 0
  // included. A read takes its status and data from the reply into entry_data, and every other byte of the reply
  // must be as expected.
  task automatic request(input bit write, input int count, output logic [1:0] status, output bit answered,
                         input real timeout_ps);
    int index;
    logic [15:0] sequence_value;
    logic [15:0] reply_status;
    sequence_value = sequence_number;
    sequence_number++;
    request_count++;
    if (!write) for (int i = 0; i < count; i++) entry_data[i] = 32'd0;
    put_payload(sequence_value, write ? 8'd2 : 8'd1, count, 16'd0);
    wrap_udp(8 + 8 * count, own_mac, host_mac, host_ip, own_ip, HOST_PORT, PORT, 16'h1234);
    for (int i = 0; i < work_length; i++) send_bytes[i] = work[i];
    send_length = work_length;
    forget_replies();
    send_frame(-1);
    next_reply(timeout_ps, index);
    answered = index >= 0;
    status = 2'd3;
    if (!answered) return;

    reply_status = {captured[index][48], captured[index][49]};
    if (!write)
      for (int i = 0; i < count; i++)
        entry_data[i] = {captured[index][54+8*i], captured[index][55+8*i], captured[index][56+8*i],
                         captured[index][57+8*i]};
    put_payload(sequence_value, write ? 8'h82 : 8'h81, count, write ? 16'd0 : reply_status);
    wrap_udp(8 + 8 * count, host_mac, own_mac, own_ip, host_ip, PORT, HOST_PORT, 16'h0000);
    for (int i = 0; i < work_length; i++) expect_bytes[i] = work[i];
    expect_length = work_length;
    if (!same_frame(index, $sformatf("request %0d", sequence_value))) return;
    if (reply_status > 16'd2) error($sformatf("request %0d: reply status %0d", sequence_value, reply_status));
    status = reply_status[1:0];
  endtask

  // reads ID until the core answers, as a host tool would before it configures the design
  task automatic wait_ready(input real limit_ps);
    logic [1:0] status;
    bit answered;
    real deadline;
    int tries;
    deadline = $realtime + limit_ps;
    tries = 0;
    do begin
      entry_address[0] = 12'h000;
      tries++;
      request(1'b0, 1, status, answered, 2.0e6);
    end while (!(answered && status == 2'd0 && entry_data[0] == 32'h4C413031) && $realtime < deadline);
    if (!(answered && status == 2'd0)) error("the host port did not answer a read of ID");
    else $display("%0.3f us: host port answers after %0d tries", $realtime / 1.0e6, tries);
  endtask

  // PHY management registers, clause 22
  logic [15:0] phy_register[32][32];
  logic phy_enable = 1'b0;
  logic phy_out = 1'b1;
  int mdio_ones = 0;
  int mdio_bits = -1;
  int management_frames = 0;
  logic [13:0] mdio_header;
  logic [17:0] mdio_payload;

  initial
    for (int p = 0; p < 32; p++)
      for (int r = 0; r < 32; r++) phy_register[p][r] = 16'hFFFF;

  assign mdio = phy_enable ? phy_out : 1'bz;

  always @(posedge mdc) begin
    if (mdio_bits < 0) begin
      if (mdio === 1'b1) mdio_ones++;
      else begin
        if (mdio_ones >= 32) mdio_bits = 0;
        mdio_ones = 0;
      end
    end else if (mdio_bits < 13) begin
      mdio_header = {mdio_header[12:0], mdio};
      mdio_bits++;
      // a read turns the line round, and the PHY drives 100 ns after each rising edge
      if (mdio_bits == 13) begin
        if (mdio_header[12] !== 1'b1) error("management frame without its start bits");
        if (mdio_header[11:10] == 2'b10)
          fork
            begin : phy_answer
              logic [15:0] answer;
              answer = phy_register[mdio_header[9:5]][mdio_header[4:0]];
              @(posedge mdc);
              #100000;
              phy_enable = 1'b1;
              phy_out = 1'b0;
              for (int i = 15; i >= 0; i--) begin
                @(posedge mdc);
                #100000 phy_out = answer[i];
              end
              @(posedge mdc);
              #100000 phy_enable = 1'b0;
            end
          join_none
      end
    end else begin
      mdio_payload = {mdio_payload[16:0], mdio};
      mdio_bits++;
      if (mdio_bits == 31) begin
        if (mdio_header[11:10] == 2'b01) begin
          if (mdio_payload[17:16] !== 2'b10) error("management write without its turnaround bits");
          phy_register[mdio_header[9:5]][mdio_header[4:0]] = mdio_payload[15:0];
        end
        management_frames++;
        mdio_bits = -1;
      end
    end
  end

  // the last rise of eth_tx_reset, for the reset that SOFT_RESET bit 5 asks for after its reply
  real reset_rose = -1.0;

  always @(posedge eth_tx_reset) reset_rose = $realtime;

  // prepared frames of a case: steps and files written by tests/cases/host_cases.py
  int step_count = 0;
  bit steps_done = 1'b0;
  int accesses_seen = 0;
  logic [31:0] drops_base[8];

  task automatic read_drops(output bit ok);
    logic [1:0] status;
    bit answered;
    for (int i = 0; i < 8; i++) entry_address[i] = 12'h110 + 12'(i);
    request(1'b0, 8, status, answered, 20.0e6);
    ok = answered && status == 2'd0;
    if (!ok) error($sformatf("ETH_DROPS read: answered %0d, status %0d", answered, status));
  endtask

  task automatic load_frame(input string path, output bit ok);
    int fd, count, value, length;
    fd = $fopen(path, "r");
    ok = fd != 0;
    if (!ok) begin
      error({"cannot open ", path});
      return;
    end
    count = $fscanf(fd, "%d", length);
    if (count != 1 || length <= 0 || length > FRAME_BYTES) begin
      error({"bad frame file ", path});
      ok = 1'b0;
    end else begin
      for (int i = 0; i < length; i++) begin
        count = $fscanf(fd, "%h", value);
        expect_bytes[i] = 8'(value);
      end
      expect_length = length;
    end
    $fclose(fd);
  endtask

  task automatic run_steps(input string folder);
    int fd, n, number, index, phy, register, value;
    string text, key, name;
    real time_ns, amount;
    bit ok;
    fd = $fopen({folder, "/host_steps.txt"}, "r");
    if (fd == 0) begin
      error({"cannot open ", folder, "/host_steps.txt"});
      return;
    end
    while ($fgets(text, fd) != 0) begin
      key = "";
      n = $sscanf(text, "%s", key);
      if (n <= 0 || key == "" || key.substr(0, 0) == "#") continue;
      step_count++;
      if (key == "at") begin
        n = $sscanf(text, "%s %f", key, time_ns);
        if (time_ns * 1.0e3 > $realtime) #(time_ns * 1.0e3 - $realtime);
        acquire();
        forget_replies();
        read_drops(ok);
        for (int i = 0; i < 8; i++) drops_base[i] = entry_data[i];
        accesses_seen = core_accesses;
      end else if (key == "send") begin
        n = $sscanf(text, "%s %s %d", key, name, number);
        load_frame({folder, "/", name}, ok);
        if (!ok) break;
        for (int i = 0; i < expect_length; i++) send_bytes[i] = expect_bytes[i];
        send_length = expect_length;
        send_frame(number);
      end else if (key == "expect") begin
        n = $sscanf(text, "%s %s %f", key, name, amount);
        load_frame({folder, "/", name}, ok);
        if (!ok) break;
        next_reply(amount * 1.0e6, index);
        if (index < 0) error({"no reply, expected ", name});
        else if (same_frame(index, name)) $display("%0.3f us: host model: %s as expected", $realtime / 1.0e6, name);
      end else if (key == "quiet") begin
        n = $sscanf(text, "%s %f", key, amount);
        number = captured_count;
        #(amount * 1.0e6);
        if (captured_count != number || in_frame) error($sformatf("unexpected frame at step %0d", step_count));
        forget_replies();
      end else if (key == "wait") begin
        n = $sscanf(text, "%s %f", key, amount);
        #(amount * 1.0e6);
      end else if (key == "mdio_set") begin
        n = $sscanf(text, "%s %d %d %h", key, phy, register, value);
        phy_register[phy][register] = 16'(value);
      end else if (key == "mdio_check") begin
        n = $sscanf(text, "%s %d %d %h", key, phy, register, value);
        if (phy_register[phy][register] !== 16'(value))
          error($sformatf("PHY %0d register %0d holds %h, expected %h", phy, register, phy_register[phy][register],
                          16'(value)));
      end else if (key == "accesses") begin
        n = $sscanf(text, "%s %d", key, number);
        if (core_accesses - accesses_seen != number)
          error($sformatf("%0d accesses to the core, expected %0d", core_accesses - accesses_seen, number));
        accesses_seen = core_accesses;
      end else if (key == "drops_delta") begin
        int delta[8];
        n = $sscanf(text, "%s %d %d %d %d %d %d %d %d", key, delta[0], delta[1], delta[2], delta[3], delta[4],
                    delta[5], delta[6], delta[7]);
        if (n != 9) n = 0;
        read_drops(ok);
        for (int i = 0; i < 8; i++)
          if (ok && entry_data[i] - drops_base[i] != 32'(delta[i]))
            error($sformatf("ETH_DROPS %0d rose by %0d, expected %0d", i, entry_data[i] - drops_base[i], delta[i]));
        // the read itself is an access of eight entries
        accesses_seen = core_accesses;
      end else if (key == "reset_after_reply") begin
        real reply_end, deadline;
        n = $sscanf(text, "%s %f", key, amount);
        if (consumed == 0) begin
          error("reset_after_reply: no reply taken yet");
        end else begin
          reply_end = captured_end[(consumed - 1) % RING];
          deadline = $realtime + 10.0e6;
          while (reset_rose <= reply_end && $realtime < deadline) @(posedge rgmii_rxc);
          if (reset_rose <= reply_end)
            error("eth_tx_reset did not assert within 10 us of the end of the reply");
          else if (reset_rose - reply_end > amount * 1.0e6)
            error($sformatf("eth_tx_reset asserted %0.3f us after the last byte of the reply, limit %0.3f us",
                            (reset_rose - reply_end) / 1.0e6, amount));
          else
            $display("%0.3f us: host model: eth_tx_reset asserted %0.3f us after the last byte of the reply",
                     $realtime / 1.0e6, (reset_rose - reply_end) / 1.0e6);
        end
      end else if (key == "phy_reset") begin
        n = $sscanf(text, "%s %d", key, value);
        if (phy_reset_n !== 1'(value)) error($sformatf("phy_reset_n is %b, expected %0d", phy_reset_n, value));
      end else begin
        n = 0;
      end
      if (n < 2 && key != "at") error({"host steps: cannot parse '", text, "'"});
    end
    $fclose(fd);
    release_link();
    steps_done = 1'b1;
  endtask

endmodule
