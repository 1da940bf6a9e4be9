module pos_convert (
    input  logic        clk,
    input  logic        reset,

    input  logic [71:0] sample_data,
    input  logic        sample_empty,
    input  logic        sample_hold,
    output logic        sample_read,
    input  logic [31:0] tbase,

    input  logic [27:0] y_origin,
    input  logic [17:0] y_scale,
    input  logic [23:0] x_origin,
    input  logic [17:0] x_scale,

    output logic        busy,
    output logic        done,
    input  logic        take,
    input  logic        kept,
    output logic [31:0] t,
    output logic [39:0] y,
    output logic [25:0] x,
    output logic [3:0]  counter,
    output logic [27:0] y_raw,
    output logic [23:0] x_raw,
    output logic        gap_ok,
    output logic [5:0]  gap_index,
    output logic [23:0] gap_span
);

  // The differences are offset by half their range so that both multiplier operands are
  // unsigned, and the offset times the scale is added back as a constant per scale setting.
  // The multiplier is signed, so it takes the low 17 bits of the scale, and the top bit of the
  // scale times the whole difference is added with the offset.
  logic [41:0] y_base;
  logic [27:0] x_base;
  logic [28:0] y_difference;
  logic [24:0] x_difference;

  always_ff @(posedge clk) begin
    y_base <= {(y_scale[17] ? y_difference[24:11] : 14'd0) - y_scale[13:0],
               y_scale[17] ? y_difference[10:0] : 11'd0, 17'd0};
    x_base <= {(x_scale[17] ? x_difference[10:7] : 4'd0) - x_scale[3:0],
               x_scale[17] ? x_difference[6:0] : 7'd0, 17'd0};
  end

  logic [6:0]  step;
  logic [15:0] stamp;
  logic        stamp_wrapped;
  logic [15:0] now_high;
  logic signed [17:0] multiplicand, multiplier;
  logic signed [35:0] product;
  logic [41:0] sum, sum_base;
  logic        sum_start, sum_add;
  logic [31:0] last_t, gap;

  assign sample_read = !sample_empty && !sample_hold && !busy && !done;

  // operands go straight into the multiplier's own input registers, so that the product keeps its cycle
  always_comb begin
    multiplicand = {1'b0, y_difference[16:0]};
    multiplier   = {1'b0, y_scale[16:0]};
    if (step[1])
      multiplicand = {6'd0, !y_difference[28], y_difference[27:17]};
    if (step[2])
      multiplicand = {1'b0, x_difference[16:0]};
    if (step[3])
      multiplicand = {10'd0, !x_difference[24], x_difference[23:17]};
    if (step[2] || step[3])
      multiplier = {1'b0, x_scale[16:0]};
  end

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(18)) multiply (.clk(clk), .a(multiplicand), .b(multiplier), .product(product));

  always_ff @(posedge clk) begin
    if (sample_read) begin
      stamp         <= sample_data[71:56];
      stamp_wrapped <= tbase[15:0] < sample_data[71:56];
      now_high     <= tbase[31:16];
      y_difference <= {sample_data[51], sample_data[51:24]} - {y_origin[27], y_origin};
      x_difference <= {sample_data[23], sample_data[23:0]} - {x_origin[23], x_origin};
      counter      <= sample_data[55:52];
      y_raw        <= sample_data[51:24];
      x_raw        <= sample_data[23:0];
    end

    // the gap is taken to the last sample committed, so that a dropped sample is not counted
    if (kept)
      last_t <= t;

    // y low, y high, x low, x high through one multiplier, each sum started from a base taken a cycle ahead,
    // so that the adder behind the multiplier sees two-way selects
    sum_base  <= step[1] ? y_base : 42'(x_base);
    sum_start <= step[1] || step[3];
    sum_add   <= step[1] || step[2] || step[3] || step[4];
    if (sum_add)
      sum <= (sum_start ? sum_base : sum) + (sum_start ? 42'(product) : {product[24:0], 17'd0});

    case (1'b1)
      // the stamp is the low half of t, and a stamp above the time base borrows from the high half
      step[0]:
        t <= {now_high - 16'(stamp_wrapped), stamp};
      step[1]:
        gap <= t - last_t;
      step[2]: begin
        gap_ok       <= gap[31:6] == '0 && gap[5:0] != '0;
        gap_index    <= (gap[31:6] != '0) ? 6'd63 : (gap[5:0] == '0) ? 6'd1 : gap[5:0];
        gap_span     <= (gap[31:24] != '0) ? 24'hFF_FFFF : gap[23:0];
      end
      step[4]:
        y <= sum[41:2];
      step[6]:
        x <= sum[27:2];
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      step <= {step[5:0], sample_read};
      if (sample_read)
        busy <= 1'b1;
      if (step[6]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (take) begin
        done <= 1'b0;
      end
    end
  end

endmodule
