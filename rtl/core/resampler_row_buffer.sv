module resampler_row_buffer (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [10:0] write_data,
  input  logic [8:0]  first_address,
  input  logic [8:0]  second_address,
  output logic [10:0] first_data,
  output logic [10:0] second_data
);

  // two rows of along pixels with the halo pixels on either side, at index m + 8 for m = -6 to 133, each
  // with its bad bit in bit 10; both EBRs hold the same words, so that the two taps of a pair are read in one
  // cycle, one from each
  (* ram_style = "block", no_rw_check *)
  logic [10:0] copy_a [0:511];
  (* ram_style = "block", no_rw_check *)
  logic [10:0] copy_b [0:511];

  always_ff @(posedge clk) begin
    if (write) begin
      copy_a[write_address] <= write_data;
      copy_b[write_address] <= write_data;
    end
    first_data <= copy_a[first_address];
    second_data <= copy_b[second_address];
  end

endmodule
