module host_mdio #(
  parameter int MDC_DIVIDER      = 64,
  parameter int PHY_RESET_CYCLES = 1250000
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [26:0] command,
  output logic        busy,
  output logic [15:0] read_data,

  input  logic        phy_reset_start,
  output logic        phy_reset_active,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_reset_n
);

  localparam int HALF        = MDC_DIVIDER / 2;
  localparam int PHASE_WIDTH = $clog2(MDC_DIVIDER);
  localparam int RESET_WIDTH = $clog2(PHY_RESET_CYCLES + 1);

  // phy reset, also after every reset of this domain
  logic [RESET_WIDTH-1:0] reset_count;

  always_ff @(posedge clk)
    if (reset || phy_reset_start)
      reset_count <= RESET_WIDTH'(PHY_RESET_CYCLES);
    else if (reset_count != '0)
      reset_count <= reset_count - 1'b1;

  assign phy_reset_active = reset_count != '0;

  always_ff @(posedge clk)
    phy_reset_n <= !phy_reset_active;

  // management frame of clause 22: 32 ones, start, operation, phy and
  // register address, turnaround and 16 data bits
  logic mdio_seen;

  sync_bit sample (
    .clk   (clk),
    .rst   (1'b0),
    .clear (1'b0),
    .d     (mdio_in),
    .q     (mdio_seen)
  );

  logic [PHASE_WIDTH-1:0] phase, phase_next;
  logic [5:0]             bit_index;
  logic [63:0]            frame;
  logic                   reading;
  logic                   bit_start, bit_rise, bit_sample, bit_end, last_bit;

  // The points of the mdc period are flags registered from the next phase, so that the frame's shift enable and
  // the other enables come from a flop each instead of a phase compare.
  assign phase_next = busy ? phase + 1'b1 : '0;

  always_ff @(posedge clk) begin
    bit_start  <= phase_next == '0;
    bit_rise   <= phase_next == PHASE_WIDTH'(HALF);
    bit_sample <= phase_next == PHASE_WIDTH'(HALF - 2);
    bit_end    <= phase_next == PHASE_WIDTH'(MDC_DIVIDER - 1);
  end

  // The frame takes the command in every idle cycle, so that its enable comes
  // from two flops and carries neither the reset nor start.
  always_ff @(posedge clk)
    if (!busy)
      frame <= {32'hFFFFFFFF, 2'b01, command[26] ? 2'b10 : 2'b01, command[25:21], command[20:16],
                2'b10, command[15:0]};
    else if (bit_start)
      frame <= {frame[62:0], 1'b0};

  // the phy drives a read bit up to 300 ns after the rising edge of mdc that
  // precedes it, so the bit is taken just before its own rising edge
  always_ff @(posedge clk)
    if (reset) begin
      busy        <= 1'b0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
      phase       <= '0;
      bit_index   <= '0;
      last_bit    <= 1'b0;
      reading     <= 1'b0;
      read_data   <= '0;
    end else if (!busy) begin
      mdc         <= 1'b0;
      mdio_enable <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= command[26];
        phase     <= '0;
        bit_index <= '0;
        last_bit  <= 1'b0;
      end
    end else begin
      phase <= phase + 1'b1;
      if (bit_start) begin
        mdc         <= 1'b0;
        mdio_out    <= frame[63];
        mdio_enable <= !(reading && bit_index >= 6'd46);
      end
      if (bit_rise)
        mdc <= 1'b1;
      if (bit_sample && reading && bit_index >= 6'd48)
        read_data <= {read_data[14:0], mdio_seen};
      if (bit_end) begin
        bit_index <= bit_index + 1'b1;
        last_bit  <= bit_index == 6'd62;
        if (last_bit) begin
          busy        <= 1'b0;
          mdio_enable <= 1'b0;
          mdc         <= 1'b0;
        end
      end
    end

endmodule
