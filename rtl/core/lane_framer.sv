module lane_framer (
  input  logic       clk,
  input  logic       reset,

  input  logic       phase,
  input  logic       opening,
  input  logic       sending,
  input  logic       closing,
  input  logic [4:0] select,
  input  logic [7:0] header_byte,

  input  logic [8:0] read_data,
  input  logic [4:0] read_flags,
  output logic       parity_error,

  output logic [3:0] bits
);

  // select is one-hot: header, pixel, flag byte, CRC upper byte, CRC lower byte
  function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] nibble);
    logic [15:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      if (value[15] ^ nibble[i])
        value = {value[14:0], 1'b0} ^ 16'h1021;
      else
        value = {value[14:0], 1'b0};
    end
    return value;
  endfunction

  logic [15:0] crc;
  logic [8:0]  data_in;
  logic [4:0]  flags_in;
  logic [8:0]  pixel;
  logic [4:0]  flags;
  logic        parity_seen;
  logic [7:0]  flag_byte;
  logic [7:0]  current_byte;
  logic [3:0]  nibble;

  // byte and nibble of the current cycle
  assign flag_byte = {3'b000, flags[4], flags[3] || parity_seen, flags[2:0]};
  assign current_byte = ({8{select[0]}} & header_byte)
                      | ({8{select[1]}} & pixel[7:0])
                      | ({8{select[2]}} & flag_byte)
                      | ({8{select[3]}} & crc[15:8])
                      | ({8{select[4]}} & crc[7:0]);
  assign nibble = phase ? current_byte[3:0] : current_byte[7:4];

  // buffer word and flags, registered beside the lane
  always_ff @(posedge clk) begin
    data_in <= read_data;
    flags_in <= read_flags;
  end

  // packet contents
  // the flags are taken during the header, long after the row was completed
  always_ff @(posedge clk) begin
    if (opening) begin
      crc <= 16'hFFFF;
      parity_seen <= 1'b0;
    end else if (sending) begin
      if (select[0] || select[1] || select[2])
        crc <= crc_nibble(crc, nibble);
      if (select[0] && phase)
        flags <= flags_in;
      if (phase) begin
        pixel <= data_in;
        if (select[1] && ^pixel)
          parity_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      parity_error <= 1'b0;
      bits <= 4'h0;
    end else begin
      bits <= sending ? nibble : 4'h0;
      if (closing)
        parity_error <= parity_seen;
    end
  end

endmodule
