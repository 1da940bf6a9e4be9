module host_config_sync #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_valid,
  output logic             dst_restart
);

  logic src_clear, src_freeze, src_zero;
  logic dst_clear, dst_freeze, dst_zero;

  reset_bridge #(.STAGES(STAGES)) bridge (
    .src_clk    (src_clk),
    .src_rst    (src_rst),
    .src_clear  (src_clear),
    .src_freeze (src_freeze),
    .src_zero   (src_zero),
    .dst_clk    (dst_clk),
    .dst_rst    (dst_rst),
    .dst_clear  (dst_clear),
    .dst_freeze (dst_freeze),
    .dst_zero   (dst_zero)
  );

  assign dst_restart = dst_clear;

  // source copy, changed only after the previous copy has been taken
  logic [WIDTH-1:0] held;
  logic             toggle, taken, taken_seen, toggle_seen;
  logic             resend, send, changed;

  sync_bit #(.STAGES(STAGES)) taken_view (
    .clk   (src_clk),
    .rst   (1'b0),
    .clear (src_clear),
    .d     (taken),
    .q     (taken_seen)
  );

  // The comparison is registered in groups of 8 bits and then as a whole,
  // so it lags the copy by two cycles after a send, when the acknowledge
  // cannot have returned yet.
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [GROUPS*8-1:0] held_wide, value_wide;
  logic [GROUPS-1:0]   differs;

  assign held_wide  = (GROUPS*8)'(held);
  assign value_wide = (GROUPS*8)'(src_value);

  always_ff @(posedge src_clk) begin
    for (int group = 0; group < GROUPS; group++)
      differs[group] <= held_wide[8*group +: 8] != value_wide[8*group +: 8];
    changed <= differs != '0;
  end

  assign send = !src_clear && toggle == taken_seen && (resend || changed);

  // every restart sends the value again, because the far copy may have been reset
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      resend <= 1'b1;
    else if (src_zero)
      resend <= 1'b1;
    else if (send)
      resend <= 1'b0;

  always_ff @(posedge src_clk)
    if (src_zero)
      toggle <= 1'b0;
    else if (send) begin
      held   <= src_value;
      toggle <= !toggle;
    end

  // destination copy
  sync_bit #(.STAGES(STAGES)) toggle_view (
    .clk   (dst_clk),
    .rst   (1'b0),
    .clear (dst_clear),
    .d     (toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge dst_clk)
    if (dst_zero)
      taken <= 1'b0;
    else if (!dst_clear && toggle_seen != taken)
      taken <= toggle_seen;

  // the copy outlives a source reset, so the port keeps working while
  // proc_clk is in reset and refuses only the register accesses
  always_ff @(posedge dst_clk)
    if (dst_rst) begin
      dst_value <= '0;
      dst_valid <= 1'b0;
    end else if (!dst_clear && toggle_seen != taken) begin
      dst_value <= held;
      dst_valid <= 1'b1;
    end

  logic unused;
  assign unused = &{1'b0, src_freeze, dst_freeze};

endmodule
