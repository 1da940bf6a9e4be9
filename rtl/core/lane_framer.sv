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

  logic [8:0]  data_in;
  logic [4:0]  flags_in;
  logic [8:0]  pixel;
  logic [4:0]  flags;
  logic        parity_seen;
  logic [7:0]  flag_byte;
  logic [7:0]  data_byte;

  // buffer word and flags, registered beside the lane
  always_ff @(posedge clk) begin
    data_in <= read_data;
    flags_in <= read_flags;
  end

  // row contents
  // the flags are taken during the header, long after the row was completed
  always_ff @(posedge clk) begin
    if (opening) begin
      parity_seen <= 1'b0;
    end else if (sending && phase) begin
      if (select[0])
        flags <= flags_in;
      pixel <= data_in;
      if (select[1] && ^pixel)
        parity_seen <= 1'b1;
    end
  end

  assign flag_byte = {3'b000, flags[4], flags[3] || parity_seen, flags[2:0]};
  assign data_byte = ({8{select[0]}} & header_byte)
                   | ({8{select[1]}} & pixel[7:0])
                   | ({8{select[2]}} & flag_byte);

  // packet stage
  // The lane runs one cycle behind the sequencer, so that the byte choice is registered before the CRC and the
  // output nibble. Each byte is loaded in its high-nibble cycle and shifted by four bits for the low nibble, and
  // the CRC shifts out in the same way, so both outputs take their nibble from bits 15:12 or 7:4.
  logic [7:0]  byte_value;
  logic [15:0] crc;
  logic        crc_open, crc_step, crc_out, packet;

  always_ff @(posedge clk) begin
    byte_value <= phase ? {byte_value[3:0], 4'h0} : data_byte;
    crc_open   <= opening;
    crc_step   <= sending && (select[0] || select[1] || select[2]);
    crc_out    <= sending && (select[3] || select[4]);
  end

  always_ff @(posedge clk)
    if (crc_open)
      crc <= 16'hFFFF;
    else if (crc_step)
      crc <= crc_nibble(crc, byte_value[7:4]);
    else if (crc_out)
      crc <= {crc[11:0], 4'h0};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      packet <= 1'b0;
      parity_error <= 1'b0;
      bits <= 4'h0;
    end else begin
      packet <= sending;
      bits <= !packet ? 4'h0 : crc_out ? crc[15:12] : byte_value[7:4];
      if (closing)
        parity_error <= parity_seen;
    end
  end

endmodule
