// the sender beside a line FIFO: no word follows a header until the intake has taken it
module line_sender_model (
  input  logic        clk,
  input  logic        reset,
  input  logic        fifo_empty,
  input  logic [17:0] fifo_word,
  output logic        send,
  input  logic        intake_reset,
  input  logic        header_taken,
  output logic [17:0] line_word,
  output logic        line_valid
);

  logic header_out;
  logic taken_seen;
  logic intake_reset_seen;

  assign send = !fifo_empty && !intake_reset_seen && (!header_out || taken_seen);

  always @(posedge clk) begin
    taken_seen <= header_taken;
    intake_reset_seen <= intake_reset;
    line_valid <= send;
    if (send)
      line_word <= fifo_word;
    if (reset || intake_reset_seen)
      header_out <= 1'b0;
    else if (send)
      header_out <= fifo_word[17:16] == 2'b01;
    else if (taken_seen)
      header_out <= 1'b0;
  end

endmodule
