module pos_convert (
    input  logic        clk,
    input  logic        reset,

    input  logic [71:0] sample_data,
    input  logic        sample_empty,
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
  logic [41:0] y_offset;
  logic [27:0] x_offset;

  always_ff @(posedge clk) begin
    y_offset <= {14'(-y_scale[13:0]), 28'd0};
    x_offset <= {4'(-x_scale[3:0]), 24'd0};
  end

  logic [6:0]  step;
  logic [15:0] stamp;
  logic        stamp_wrapped;
  logic [15:0] now_high;
  logic [28:0] y_difference;
  logic [24:0] x_difference;
  logic [17:0] multiplicand, multiplier;
  logic [35:0] product;
  logic [41:0] sum;
  logic [31:0] last_t, gap;

  assign sample_read = !sample_empty && !busy && !done;

  always_ff @(posedge clk) begin
    product <= multiplicand * multiplier;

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

    // y low, y high, x low, x high through one multiplier
    case (1'b1)
      step[0]: begin
        // the stamp is the low half of t, and a stamp above the time base borrows from the high half
        t            <= {now_high - 16'(stamp_wrapped), stamp};
        multiplicand <= {1'b0, y_difference[16:0]};
        multiplier   <= y_scale;
      end
      step[1]: begin
        gap          <= t - last_t;
        multiplicand <= {6'd0, !y_difference[28], y_difference[27:17]};
        multiplier   <= y_scale;
      end
      step[2]: begin
        gap_ok       <= gap[31:6] == '0 && gap[5:0] != '0;
        gap_index    <= (gap[31:6] != '0) ? 6'd63 : (gap[5:0] == '0) ? 6'd1 : gap[5:0];
        gap_span     <= (gap[31:24] != '0) ? 24'hFF_FFFF : gap[23:0];
        multiplicand <= {1'b0, x_difference[16:0]};
        multiplier   <= x_scale;
        sum          <= y_offset + 42'(product);
      end
      step[3]: begin
        multiplicand <= {10'd0, !x_difference[24], x_difference[23:17]};
        sum          <= sum + {product[24:0], 17'd0};
      end
      step[4]: begin
        y   <= sum[41:2];
        sum <= 42'(x_offset) + 42'(product);
      end
      step[5]:
        sum <= sum + {product[24:0], 17'd0};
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
