module sync_handshake #(
  parameter int ADDRESS_WIDTH = 16,
  parameter int DATA_WIDTH    = 32,
  parameter int TIMEOUT       = 256,
  parameter int STAGES        = 2
) (
  input  logic                     src_clk,
  input  logic                     src_rst,
  input  logic                     src_valid,
  output logic                     src_ready,
  input  logic                     src_write,
  input  logic [ADDRESS_WIDTH-1:0] src_address,
  input  logic [DATA_WIDTH-1:0]    src_write_data,
  output logic                     src_done,
  output logic                     src_error,
  output logic                     src_timeout,
  output logic [DATA_WIDTH-1:0]    src_read_data,

  input  logic                     dst_clk,
  input  logic                     dst_rst,
  output logic                     dst_request,
  output logic                     dst_write,
  output logic [ADDRESS_WIDTH-1:0] dst_address,
  output logic [DATA_WIDTH-1:0]    dst_write_data,
  input  logic                     dst_response,
  input  logic [DATA_WIDTH-1:0]    dst_read_data,
  output logic                     dst_busy
);

  logic src_clear, src_freeze, src_zero;
  logic dst_clear, dst_freeze, dst_zero;

  // A reset on either side aborts the access in flight and clears the far
  // end, so a request from before the reset is never executed after it.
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

  // request payload, stable from one cycle before the request rises
  logic                     request;
  logic                     request_write;
  logic [ADDRESS_WIDTH-1:0] request_address;
  logic [DATA_WIDTH-1:0]    request_data;

  // far state and result, stable from the cycle that done rises
  logic                  active, done;
  logic [DATA_WIDTH-1:0] result;
  logic                  active_seen, done_seen;

  // requesting side
  typedef enum logic [2:0] {IDLE, LOAD, WAIT, RETURN, CANCEL} src_state_t;

  src_state_t               src_state;
  localparam int ELAPSED_WIDTH = $clog2(TIMEOUT) + 1;

  logic [ELAPSED_WIDTH-1:0] elapsed;

  sync_bit #(.WIDTH(2), .STAGES(STAGES)) src_view (
    .clk   (src_clk),
    .rst   (1'b0),
    .clear (src_clear),
    .d     ({active, done}),
    .q     ({active_seen, done_seen})
  );

  assign src_ready = src_state == IDLE || src_state == CANCEL;

  always_ff @(posedge src_clk)
    if (src_ready && src_valid) begin
      request_write   <= src_write;
      request_address <= src_address;
      request_data    <= src_write_data;
    end

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      src_state   <= IDLE;
      request     <= 1'b0;
      elapsed     <= '0;
      src_done    <= 1'b0;
      src_error   <= 1'b0;
      src_timeout <= 1'b0;
    end else begin
      src_done    <= 1'b0;
      src_error   <= 1'b0;
      src_timeout <= 1'b0;
      case (src_state)
        IDLE:
          if (src_valid) begin
            if (src_clear) begin
              src_done  <= 1'b1;
              src_error <= 1'b1;
            end else
              src_state <= LOAD;
          end
        LOAD:
          if (src_clear) begin
            src_done  <= 1'b1;
            src_error <= 1'b1;
            src_state <= IDLE;
          end else begin
            request   <= 1'b1;
            elapsed   <= '0;
            src_state <= WAIT;
          end
        WAIT:
          if (src_clear) begin
            src_done  <= 1'b1;
            src_error <= 1'b1;
            request   <= 1'b0;
            src_state <= CANCEL;
          end else if (done_seen) begin
            src_done  <= 1'b1;
            request   <= 1'b0;
            elapsed   <= '0;
            src_state <= RETURN;
          end else if (elapsed == ELAPSED_WIDTH'(TIMEOUT - 1)) begin
            // A far clock that stops and restarts without a far reset could
            // still run this access later, so TIMEOUT should exceed the time
            // in which the far clock monitor puts that domain in reset.
            src_done    <= 1'b1;
            src_error   <= 1'b1;
            src_timeout <= 1'b1;
            request     <= 1'b0;
            src_state   <= CANCEL;
          end else
            elapsed <= elapsed + 1'b1;
        RETURN:
          if (!active_seen && !done_seen)
            src_state <= IDLE;
          else if (elapsed == ELAPSED_WIDTH'(TIMEOUT - 1))
            src_state <= CANCEL;
          else
            elapsed <= elapsed + 1'b1;
        CANCEL: begin
          // A cancelled access may still finish at the far end, so the next
          // one is refused until the far side is idle. Refusing rather than
          // waiting keeps the bus alive when the far clock has stopped.
          if (src_valid) begin
            src_done  <= 1'b1;
            src_error <= 1'b1;
          end
          if (!active_seen && !done_seen)
            src_state <= IDLE;
        end
        default:
          src_state <= IDLE;
      endcase
    end

  always_ff @(posedge src_clk)
    if (src_state == WAIT && !src_clear && done_seen)
      src_read_data <= result;

  // far side
  typedef enum logic [1:0] {FAR_IDLE, FAR_ISSUE, FAR_BUSY, FAR_HOLD} dst_state_t;

  dst_state_t dst_state;
  logic       request_seen;

  sync_bit #(.STAGES(STAGES)) dst_view (
    .clk   (dst_clk),
    .rst   (1'b0),
    .clear (dst_clear),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk)
    if (dst_state == FAR_IDLE && request_seen && !dst_clear) begin
      dst_write      <= request_write;
      dst_address    <= request_address;
      dst_write_data <= request_data;
    end

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_state   <= FAR_IDLE;
      dst_request <= 1'b0;
      active      <= 1'b0;
      done        <= 1'b0;
    end else begin
      dst_request <= 1'b0;
      if (dst_clear) begin
        dst_state <= FAR_IDLE;
        active    <= 1'b0;
        done      <= 1'b0;
      end else
        case (dst_state)
          FAR_IDLE:
            if (request_seen) begin
              active    <= 1'b1;
              dst_state <= FAR_ISSUE;
            end
          FAR_ISSUE: begin
            dst_request <= 1'b1;
            dst_state   <= FAR_BUSY;
          end
          FAR_BUSY:
            if (dst_response) begin
              done      <= 1'b1;
              dst_state <= FAR_HOLD;
            end
          FAR_HOLD:
            if (!request_seen) begin
              active    <= 1'b0;
              done      <= 1'b0;
              dst_state <= FAR_IDLE;
            end
          default:
            dst_state <= FAR_IDLE;
        endcase
    end

  always_ff @(posedge dst_clk)
    if (dst_state == FAR_BUSY && dst_response && !dst_clear)
      result <= dst_read_data;

  // from the request's arrival until the requester has taken the answer
  assign dst_busy = active;

  // single-bit flags need no freeze or zero
  logic unused;
  assign unused = &{1'b0, src_freeze, src_zero, dst_freeze, dst_zero};

endmodule
