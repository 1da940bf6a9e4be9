module resampler #(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [31:0]      tbase,

  input  logic             sender_reset,
  input  logic [17:0]      line_word,
  input  logic             line_valid,
  output logic             header_taken,
  input  logic             link_locked,
  input  logic             link_lost,

  output logic             query_valid,
  output logic [15:0]      query_stamp,
  input  logic             query_ready,
  input  logic             answer_valid,
  input  logic [39:0]      answer_y,
  input  logic [25:0]      answer_x,
  input  logic             answer_invalid,
  input  logic [39:0]      y_now,
  // y_now[15:0] is not zero, from a register beside y_now's
  input  logic             y_now_fraction,
  input  logic             line_tick,
  input  logic             fill_tick,
  input  logic [7:0]       live_floor,
  input  logic             any_live,
  input  logic [7:0]       start_limit,

  input  logic [5:0]       stagger,
  input  logic [9:0]       offset,
  input  logic [15:0]      gain,
  input  logic [9:0]       pixel_slope,
  input  logic [9:0]       seam_dx_limit,
  input  logic [7:0]       fill_value,
  input  logic [23:0]      swath_rows,
  input  logic             map_write,
  input  logic [3:0]       map_address,
  input  logic [7:0]       map_data,
  input  logic             owner_left,
  input  logic             owner_right,
  input  logic             swath_start,
  input  logic             swath_abort,
  // a swath pulse in the cycle before swath_start or swath_abort, from which the sequencer's clear is registered
  input  logic             swath_pulse_next,

  output logic [7:0]       published,
  output logic             live,
  output logic [7:0]       next_row,
  input  logic             left_live,
  input  logic [7:0]       left_next_row,
  input  logic             right_live,
  input  logic [7:0]       right_next_row,

  output logic             left_halo_write,
  output logic [9:0]       left_halo_write_address,
  output logic [17:0]      left_halo_write_data,
  output logic             left_halo_read,
  output logic [9:0]       left_halo_read_address,
  input  logic [17:0]      left_halo_read_data,
  output logic             right_halo_write,
  output logic [9:0]       right_halo_write_address,
  output logic [17:0]      right_halo_write_data,
  output logic             right_halo_read,
  output logic [9:0]       right_halo_read_address,
  input  logic [17:0]      right_halo_read_data,

  output logic             own_write_valid,
  output logic [5:0]       own_write_slot,
  output logic [6:0]       own_write_column,
  output logic [7:0]       own_write_pixel,
  input  logic             own_write_ready,
  output logic             left_write_valid,
  output logic [5:0]       left_write_slot,
  output logic [6:0]       left_write_column,
  output logic [7:0]       left_write_pixel,
  input  logic             left_write_ready,
  output logic             right_write_valid,
  output logic [5:0]       right_write_slot,
  output logic [6:0]       right_write_column,
  output logic [7:0]       right_write_pixel,
  input  logic             right_write_ready,
  input  logic             write_idle,

  output logic             flag_write,
  output logic [5:0]       flag_slot,
  output logic [2:0]       flags,
  output logic             left_seam_flag_write,
  output logic [5:0]       left_seam_flag_slot,
  output logic             left_seam_degraded,
  output logic             right_seam_flag_write,
  output logic [5:0]       right_seam_flag_slot,
  output logic             right_seam_degraded,

  output logic             obs_line,
  output logic [31:0]      obs_line_stamp,
  output logic [9:0]       obs_line_number,
  output logic             obs_line_crc_ok,
  output logic             obs_line_first,
  output logic             obs_row,
  output logic [23:0]      obs_row_number,
  output logic             obs_row_fill,

  output logic             buffer_full,
  output logic             history_overflow
);

  // local copies of the reset, the settings and the time base
  // The reset is asserted at once and released a cycle later. The settings change only when START copies the
  // shadows, at least two cycles before swath_start, and a stamp is always older than the cycle that the time
  // base copy trails. The beat and the reset copy are kept, because the sixteen resamplers' copies are alike and
  // synthesis would otherwise merge them into one register whose nets span the die.
  (* keep *) logic local_reset;
  logic [31:0] local_tbase;
  logic [5:0]  local_stagger;
  logic [9:0]  local_offset;
  logic [15:0] local_gain;
  logic [9:0]  local_pixel_slope;
  logic [9:0]  local_seam_dx_limit;
  logic [7:0]  local_fill_value;
  logic [23:0] local_swath_rows;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      local_reset <= 1'b1;
    else
      local_reset <= 1'b0;
  end

  // The sequencer's clear, local_reset || swath_start || swath_abort, from a flip-flop of its own: asserted with
  // the reset, released with local_reset, and loaded from the swath pulse a cycle ahead, so that the clear of
  // the sequencer's state does not pass the OR of three registers that synthesis shares across the strip.
  logic local_clear;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      local_clear <= 1'b1;
    else
      local_clear <= swath_pulse_next;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (local_clear !== (local_reset || swath_start || swath_abort))
      $error("resampler: the sequencer's clear differs from its reset and swath pulses");
`endif

  // map bytes land here and reach the map RAM a cycle later
  (* keep *) logic       map_write_landed;
  (* keep *) logic [3:0] map_address_landed;
  (* keep *) logic [7:0] map_data_landed;

  always_ff @(posedge clk) begin
    if (local_reset)
      map_write_landed <= 1'b0;
    else
      map_write_landed <= map_write;
    map_address_landed <= map_address;
    map_data_landed <= map_data;
  end

  always_ff @(posedge clk) begin
    local_tbase <= tbase;
    local_stagger <= stagger;
    local_offset <= offset;
    local_gain <= gain;
    local_pixel_slope <= pixel_slope;
    local_seam_dx_limit <= seam_dx_limit;
    local_fill_value <= fill_value;
    local_swath_rows <= swath_rows;
  end

  logic link_ok;
  logic flush;
  (* keep *) logic beat;

  // the link state comes from a synchronizer at the edge of the die, so it is registered in the strip
  always_ff @(posedge clk)
    link_ok <= link_locked && !link_lost;
  assign flush = swath_start || swath_abort;

  always_ff @(posedge clk) begin
    if (local_reset)
      beat <= 1'b0;
    else
      beat <= !beat;
  end

  // positions are kept modulo 1,024 rows
  logic unused_position;
  assign unused_position = &{1'b0, answer_y[39:26], y_now[39:26], y_now[15:0]};

`ifndef SYNTHESIS
  always @(posedge clk)
    if (y_now_fraction !== (y_now[15:0] != 16'd0))
      $error("resampler: y_now_fraction does not follow y_now");
`endif

  // line intake
  logic        history_write;
  logic [9:0]  history_write_address;
  logic [9:0]  history_write_data;
  logic [2:0]  line_slot;
  logic [25:0] line_y;
  logic [9:0]  line_dx8;
  logic        line_clamped;
  logic [7:0]  line_bad;
  logic [7:0]  line_position_invalid;
  logic [7:0]  line_done;
  logic [7:0]  history_start;
  logic        history_valid;
  logic        history_restart;
  logic        protect_valid;
  logic [7:0]  protect_base;

  resampler_intake intake (
    .clk                   (clk),
    .reset                 (local_reset),
    .tbase                 (local_tbase),
    .offset                (local_offset),
    .gain                  (local_gain),
    .link_ok               (link_ok),
    .swath_start           (swath_start),
    .sender_reset          (sender_reset),
    .line_word             (line_word),
    .line_valid            (line_valid),
    .header_taken          (header_taken),
    .query_valid           (query_valid),
    .query_stamp           (query_stamp),
    .query_ready           (query_ready),
    .answer_valid          (answer_valid),
    .answer_y              (answer_y[25:0]),
    .answer_x              (answer_x),
    .answer_invalid        (answer_invalid),
    .history_write         (history_write),
    .history_address       (history_write_address),
    .history_data          (history_write_data),
    .line_slot             (line_slot),
    .line_y                (line_y),
    .line_dx8              (line_dx8),
    .line_clamped          (line_clamped),
    .line_bad              (line_bad),
    .line_position_invalid (line_position_invalid),
    .line_done             (line_done),
    .history_start         (history_start),
    .history_valid         (history_valid),
    .history_restart       (history_restart),
    .protect_valid         (protect_valid),
    .protect_base          (protect_base),
    .history_overflow      (history_overflow),
    .obs_line              (obs_line),
    .obs_line_stamp        (obs_line_stamp),
    .obs_line_number       (obs_line_number),
    .obs_line_crc_ok       (obs_line_crc_ok),
    .obs_line_first        (obs_line_first)
  );

  // the history state reaches the sequencer a cycle late, through registers beside it
  logic [7:0]  sequencer_line_done;
  logic [7:0]  sequencer_history_start;
  logic        sequencer_history_valid;
  logic        sequencer_history_restart;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      sequencer_line_done <= 8'd0;
      sequencer_history_start <= 8'd0;
      sequencer_history_valid <= 1'b0;
      sequencer_history_restart <= 1'b0;
    end else begin
      sequencer_line_done <= line_done;
      sequencer_history_start <= history_start;
      sequencer_history_valid <= history_valid;
      sequencer_history_restart <= history_restart;
    end
  end

  // row sequencer
  logic        row_valid;
  logic [7:0]  row_tag;
  logic [7:0]  row_tag_next;
  logic        row_fill;
  logic [7:0]  row_base;
  logic [15:0] row_fraction;
  logic [9:0]  row_shift;
  logic [2:0]  row_flags;
  logic        row_take;
  logic        searching;
  logic [7:0]  search_base;

  resampler_sequencer sequencer (
    .clk                   (clk),
    .reset                 (local_reset),
    .clear                 (local_clear),
    .swath_start           (swath_start),
    .swath_abort           (swath_abort),
    .swath_rows            (local_swath_rows),
    .start_limit           (start_limit),
    .stagger               (local_stagger),
    .link_ok               (link_ok),
    .live                  (live),
    .y_now                 (y_now[25:16]),
    .y_now_fraction        (y_now_fraction),
    .line_tick             (line_tick),
    .fill_tick             (fill_tick),
    .live_floor            (live_floor),
    .any_live              (any_live),
    .line_slot             (line_slot),
    .line_y                (line_y),
    .line_dx8              (line_dx8),
    .line_clamped          (line_clamped),
    .line_bad              (line_bad),
    .line_position_invalid (line_position_invalid),
    .line_done             (sequencer_line_done),
    .history_start         (sequencer_history_start),
    .history_valid         (sequencer_history_valid),
    .history_restart       (sequencer_history_restart),
    .row_valid             (row_valid),
    .row_tag               (row_tag),
    .row_tag_next          (row_tag_next),
    .row_fill              (row_fill),
    .row_base              (row_base),
    .row_fraction          (row_fraction),
    .row_shift             (row_shift),
    .row_flags             (row_flags),
    .row_take              (row_take),
    .searching             (searching),
    .search_base           (search_base),
    .buffer_full           (buffer_full)
  );

  // history protection
  // a line that the oldest row in flight still needs (k - 2 on) is never overwritten; the floor only
  // rises while it is valid, so taking it one cycle late errs on the safe side
  logic       along_busy;
  logic [7:0] along_base;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      protect_valid <= 1'b0;
      protect_base <= 8'd0;
    end else begin
      protect_valid <= along_busy || (row_valid && !row_fill) || searching;
      if (along_busy)
        protect_base <= along_base;
      else if (row_valid && !row_fill)
        protect_base <= row_base;
      else
        protect_base <= search_base;
    end
  end

  // memories
  logic [9:0]  history_address_a;
  logic [9:0]  history_address_b;
  logic [9:0]  history_data_a;
  logic [9:0]  history_data_b;
  logic [6:0]  along_weight_address;
  logic [17:0] along_weight_word;
  logic [7:0]  engine_weight_address;
  logic [13:0] engine_weight;
  logic        rowbuf_write;
  logic [8:0]  rowbuf_write_address;
  logic [10:0] rowbuf_write_data;
  logic        along_write;
  logic [8:0]  along_write_address;
  logic [10:0] along_write_data;
  logic        copy_write;
  logic [8:0]  copy_write_address;
  logic [10:0] copy_write_data;
  logic [8:0]  rowbuf_first_address;
  logic [8:0]  rowbuf_second_address;
  logic [10:0] rowbuf_first_data;
  logic [10:0] rowbuf_second_data;

  resampler_history history (
    .clk            (clk),
    .write          (history_write),
    .write_address  (history_write_address),
    .write_data     (history_write_data),
    .read_address_a (history_address_a),
    .read_address_b (history_address_b),
    .read_data_a    (history_data_a),
    .read_data_b    (history_data_b)
  );

  resampler_weights weight_table (
    .clk            (clk),
    .along_address  (along_weight_address),
    .along_word     (along_weight_word),
    .engine_address (engine_weight_address),
    .engine_weight  (engine_weight)
  );

  resampler_row_buffer row_buffer (
    .clk            (clk),
    .write          (rowbuf_write),
    .write_address  (rowbuf_write_address),
    .write_data     (rowbuf_write_data),
    .first_address  (rowbuf_first_address),
    .second_address (rowbuf_second_address),
    .first_data     (rowbuf_first_data),
    .second_data    (rowbuf_second_data)
  );

  // the along pass writes on beat 1, the halo pixels of the owned seams on beat 0
  assign rowbuf_write = along_write || copy_write;
  assign rowbuf_write_address = along_write ? along_write_address : copy_write_address;
  assign rowbuf_write_data = along_write ? along_write_data : copy_write_data;

  // along pass
  logic        across_ready;
  logic        push;
  logic [7:0]  push_tag;
  logic        push_fill;
  logic [9:0]  push_shift;
  logic [2:0]  push_flags;
  logic        push_buffer;
  logic        along_done;

  resampler_along #(
    .INDEX (INDEX)
  ) along (
    .clk                (clk),
    .reset              (local_reset),
    .flush              (flush),
    .beat               (beat),
    .pixel_slope        (local_pixel_slope),
    .map_write          (map_write_landed),
    .map_address        (map_address_landed),
    .map_data           (map_data_landed),
    .owner_left         (owner_left),
    .owner_right        (owner_right),
    .link_ok            (link_ok),
    .history_valid      (history_valid),
    .row_valid          (row_valid),
    .row_tag            (row_tag),
    .row_tag_next       (row_tag_next),
    .row_fill           (row_fill),
    .row_base           (row_base),
    .row_fraction       (row_fraction),
    .row_shift          (row_shift),
    .row_flags          (row_flags),
    .row_take           (row_take),
    .across_ready       (across_ready),
    .push               (push),
    .push_tag           (push_tag),
    .push_fill          (push_fill),
    .push_shift         (push_shift),
    .push_flags         (push_flags),
    .push_buffer        (push_buffer),
    .done               (along_done),
    .history_address_a  (history_address_a),
    .history_address_b  (history_address_b),
    .history_data_a     (history_data_a),
    .history_data_b     (history_data_b),
    .weight_address     (along_weight_address),
    .weight_word        (along_weight_word),
    .rowbuf_write       (along_write),
    .rowbuf_address     (along_write_address),
    .rowbuf_data        (along_write_data),
    .left_halo_write    (left_halo_write),
    .left_halo_address  (left_halo_write_address),
    .left_halo_data     (left_halo_write_data),
    .right_halo_write   (right_halo_write),
    .right_halo_address (right_halo_write_address),
    .right_halo_data    (right_halo_write_data),
    .next_row           (next_row),
    .live               (live),
    .busy               (along_busy),
    .busy_base          (along_base)
  );

  // seam zones: halo entries, weight engine and halo copies
  logic        prepared;
  logic        take;
  logic [7:0]  p_tag;
  logic        p_fill;
  logic [2:0]  p_flags;
  logic        p_buffer;
  logic [1:0]  p_offset_own;
  logic [1:0]  p_offset_left;
  logic [1:0]  p_offset_right;
  logic [55:0] p_interior;
  logic        p_found_left;
  logic        p_found_right;
  logic        p_degraded_left;
  logic        p_degraded_right;
  logic        set_write;
  logic        set_half;
  logic [27:0] set_data;

  resampler_seams seams (
    .clk                  (clk),
    .reset                (local_reset),
    .flush                (flush),
    .beat                 (beat),
    .owner_left           (owner_left),
    .owner_right          (owner_right),
    .seam_dx_limit        (local_seam_dx_limit),
    .push                 (push),
    .push_tag             (push_tag),
    .push_fill            (push_fill),
    .push_shift           (push_shift),
    .push_flags           (push_flags),
    .push_buffer          (push_buffer),
    .along_done           (along_done),
    .ready                (across_ready),
    .left_live            (left_live),
    .left_next_row        (left_next_row),
    .right_live           (right_live),
    .right_next_row       (right_next_row),
    .left_halo_read       (left_halo_read),
    .left_halo_address    (left_halo_read_address),
    .left_halo_data       (left_halo_read_data),
    .right_halo_read      (right_halo_read),
    .right_halo_address   (right_halo_read_address),
    .right_halo_data      (right_halo_read_data),
    .weight_address       (engine_weight_address),
    .weight               (engine_weight),
    .rowbuf_write         (copy_write),
    .rowbuf_write_address (copy_write_address),
    .rowbuf_write_data    (copy_write_data),
    .set_write            (set_write),
    .set_half             (set_half),
    .set_data             (set_data),
    .prepared             (prepared),
    .take                 (take),
    .p_tag                (p_tag),
    .p_fill               (p_fill),
    .p_flags              (p_flags),
    .p_buffer             (p_buffer),
    .p_offset_own         (p_offset_own),
    .p_offset_left        (p_offset_left),
    .p_offset_right       (p_offset_right),
    .p_interior           (p_interior),
    .p_found_left         (p_found_left),
    .p_found_right        (p_found_right),
    .p_degraded_left      (p_degraded_left),
    .p_degraded_right     (p_degraded_right)
  );

  logic unused_tag;
  assign unused_tag = &{1'b0, p_tag[7:6]};

  // across pass and publishing
  resampler_across #(
    .INDEX (INDEX)
  ) across (
    .clk                   (clk),
    .reset                 (local_reset),
    .flush                 (flush),
    .swath_start           (swath_start),
    .owner_left            (owner_left),
    .owner_right           (owner_right),
    .fill_value            (local_fill_value),
    .prepared              (prepared),
    .take                  (take),
    .p_tag                 (p_tag[5:0]),
    .p_fill                (p_fill),
    .p_flags               (p_flags),
    .p_buffer              (p_buffer),
    .p_offset_own          (p_offset_own),
    .p_offset_left         (p_offset_left),
    .p_offset_right        (p_offset_right),
    .p_interior            (p_interior),
    .p_found_left          (p_found_left),
    .p_found_right         (p_found_right),
    .p_degraded_left       (p_degraded_left),
    .p_degraded_right      (p_degraded_right),
    .set_write             (set_write),
    .set_half              (set_half),
    .set_data              (set_data),
    .rowbuf_first_address  (rowbuf_first_address),
    .rowbuf_second_address (rowbuf_second_address),
    .rowbuf_first_data     (rowbuf_first_data),
    .rowbuf_second_data    (rowbuf_second_data),
    .own_write_valid       (own_write_valid),
    .own_write_slot        (own_write_slot),
    .own_write_column      (own_write_column),
    .own_write_pixel       (own_write_pixel),
    .own_write_ready       (own_write_ready),
    .left_write_valid      (left_write_valid),
    .left_write_slot       (left_write_slot),
    .left_write_column     (left_write_column),
    .left_write_pixel      (left_write_pixel),
    .left_write_ready      (left_write_ready),
    .right_write_valid     (right_write_valid),
    .right_write_slot      (right_write_slot),
    .right_write_column    (right_write_column),
    .right_write_pixel     (right_write_pixel),
    .right_write_ready     (right_write_ready),
    .write_idle            (write_idle),
    .flag_write            (flag_write),
    .flag_slot             (flag_slot),
    .flags                 (flags),
    .left_seam_flag_write  (left_seam_flag_write),
    .left_seam_flag_slot   (left_seam_flag_slot),
    .left_seam_degraded    (left_seam_degraded),
    .right_seam_flag_write (right_seam_flag_write),
    .right_seam_flag_slot  (right_seam_flag_slot),
    .right_seam_degraded   (right_seam_degraded),
    .published             (published),
    .obs_row               (obs_row),
    .obs_row_number        (obs_row_number),
    .obs_row_fill          (obs_row_fill)
  );

endmodule
