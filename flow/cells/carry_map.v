// The low half of the first CCU2C generates the carry, so that nextpnr needs no feed-in cell for a constant
// carry-in (doc/area.rst, Carry chains). Other adders fall through to the standard mapping.
(* techmap_celltype = "$alu" *)
module constant_carry_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;
  parameter _TECHMAP_CONSTMSK_BI_ = 0;
  parameter _TECHMAP_CONSTVAL_BI_ = 0;

  (* force_downto *) input [A_WIDTH-1:0] A;
  (* force_downto *) input [B_WIDTH-1:0] B;
  input CI, BI;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y, CO;

  localparam integer EVEN = Y_WIDTH % 2 == 0;
  // the standard mapping keeps adders of four bits or fewer in LUTs
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || _TECHMAP_CONSTMSK_CI_ != 1 || (EVEN && _TECHMAP_CONSTMSK_BI_ != 1);

  // bit k of the sum sits in half k + 1 - EVEN; half 0 generates the carry
  localparam integer SLICES = (Y_WIDTH + 1 - EVEN) / 2;
  localparam integer HALVES = 2 * SLICES;

  function [3:0] generate_lut2;
    input even, carry_in, invert_b;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1)
        generate_lut2[i] = even ? ((i[0] & (i[1] ^ invert_b)) | (carry_in & (i[0] | (i[1] ^ invert_b))))
                                : carry_in;
    end
  endfunction

  localparam [15:0] GENERATE_INIT = {12'h000, generate_lut2(EVEN, _TECHMAP_CONSTVAL_CI_, _TECHMAP_CONSTVAL_BI_)};
  localparam [15:0] SUM_INIT = 16'b1001011010101010;

  (* force_downto *) wire [Y_WIDTH-1:0] a_ext, b_ext;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_conv (.A(A), .Y(a_ext));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_conv (.A(B), .Y(b_ext));

  (* force_downto *) wire [Y_WIDTH-1:0] b_eff = BI ? ~b_ext : b_ext;
  // operands by half; the generating half takes bit 0 for an even width and ties its inputs high otherwise
  (* force_downto *) wire [HALVES-1:0] a_half = EVEN ? a_ext : {a_ext, 1'b1};
  (* force_downto *) wire [HALVES-1:0] b_half = EVEN ? b_ext : {b_ext, 1'b1};
  (* force_downto *) wire [SLICES-1:0] cout;
  (* force_downto *) wire [HALVES-1:0] sum;

  genvar i;
  generate
    for (i = 0; i < SLICES; i = i + 1) begin : slice
      if (i == 0) begin : first
        CCU2C #(.INIT0(GENERATE_INIT), .INIT1(SUM_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c (
          .CIN(1'b0),
          .A0(a_half[0]), .B0(b_half[0]), .C0(1'b1), .D0(1'b1),
          .A1(a_half[1]), .B1(b_half[1]), .C1(BI), .D1(1'b1),
          .S0(sum[0]), .S1(sum[1]), .COUT(cout[0]));
      end else begin : next
        CCU2C #(.INIT0(SUM_INIT), .INIT1(SUM_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c (
          .CIN(cout[i-1]),
          .A0(a_half[2*i]), .B0(b_half[2*i]), .C0(BI), .D0(1'b1),
          .A1(a_half[2*i+1]), .B1(b_half[2*i+1]), .C1(BI), .D1(1'b1),
          .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(cout[i]));
      end
    end

    // the carry out of bit k: the chain's own where bit k is the upper half of a slice, otherwise formed from
    // the carry into its half, or for bit 0 of an even width from the operands
    for (i = 0; i < Y_WIDTH; i = i + 1) begin : carry
      localparam integer H = i + 1 - EVEN;
      if (H % 2 == 1)
        assign CO[i] = cout[H / 2];
      else if (H == 0)
        assign CO[i] = (a_ext[0] && b_eff[0]) || (CI && (a_ext[0] || b_eff[0]));
      else
        assign CO[i] = (a_ext[i] && b_eff[i]) || (cout[H / 2 - 1] && (a_ext[i] || b_eff[i]));
    end
  endgenerate

  if (EVEN) begin : low_bit
    assign Y = {sum[HALVES-1:1], a_ext[0] ^ b_eff[0] ^ CI};
  end else begin : all_bits
    assign Y = sum[HALVES-1:1];
  end
  assign X = a_ext ^ b_eff;
endmodule
