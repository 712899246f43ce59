// Crossing count, epoch base and window close
//
// The port side keeps a 2-bit Gray state that steps forward at every clk_port edge and
// backward when bcr is high, so exactly one bit changes per crossing. The core side
// synchronizes it and counts one crossing per step seen, in either direction, and a backward
// step also starts a new epoch. The newest closed crossing K follows the count at the window
// latency, one close token at a time, and only ever advances. Each close carries the epoch base in force
// when it fell due, however long its token then waits.
module fcls_timebase
  import fcls_pkg::*;
(
  input  logic clk_port,
  input  logic chip_port_rst_n,
  input  logic bcr,
  input  logic clk,
  input  logic chip_rst_n,
  input  logic rst_n,
  input  logic [LATENCY_W-1:0] window_latency,
  output logic [EXT_W-1:0] crossing,
  output logic [EXT_W-1:0] epoch_base,
  output logic [EXT_W-1:0] closed,
  output logic close_req,
  output logic close_more,
  output logic close_far,
  output logic [EXT_W-1:0] close_t,
  output logic [7:0] close_b8,
  input  logic close_ack
);

  // Gray order 00, 01, 11, 10
  function automatic logic [1:0] gray_next(input logic [1:0] state);
    return {state[0], ~state[1]};
  endfunction

  function automatic logic [1:0] gray_previous(input logic [1:0] state);
    return {~state[0], state[1]};
  endfunction

  logic [1:0] port_state;
  logic [1:0] state_synced;
  logic [1:0] state_seen;
  logic step_forward;
  logic step_backward;
  logic [EXT_W-1:0] latency;
  logic [EXT_W-1:0] closed_next;
  logic [EXT_W-1:0] close_distance;
  logic closed_valid;
  logic owed_valid;
  logic [EXT_W-1:0] owed_last;
  logic [7:0] owed_b8;

  // port side
  always_ff @(posedge clk_port or negedge chip_port_rst_n) begin
    if (!chip_port_rst_n) begin
      port_state <= 2'b00;
    end else if (bcr) begin
      port_state <= gray_previous(port_state);
    end else begin
      port_state <= gray_next(port_state);
    end
  end

  fcls_sync #(.WIDTH(2)) u_state_sync (
    .clk(clk),
    .rst_n(chip_rst_n),
    .d(port_state),
    .q(state_synced)
  );

  // crossing count and epoch base
  assign step_forward = state_synced == gray_next(state_seen);
  assign step_backward = state_synced == gray_previous(state_seen);

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      state_seen <= 2'b00;
      crossing <= '0;
      epoch_base <= '0;
    end else begin
      state_seen <= state_synced;
      if (step_forward | step_backward) begin
        crossing <= crossing + EXT_W'(1);
      end
      if (step_backward) begin
        epoch_base <= crossing + EXT_W'(1);
      end
    end
  end

  // Newest closed crossing; a latency of 0 acts as 1. The request flags are registered from the count
  // and the next K, so that a close acknowledged in this cycle is not requested again in the next one.
  // close_more marks a backlog of 2 to 31 tokens, as a lowered latency leaves. A longer one (close_far)
  // only follows a stopped pipeline, and admission then keeps hits back until K is near C again, because
  // the labeler compares last crossings with the tokens on 8 bits.
  assign latency = (window_latency == '0) ? EXT_W'(1) : EXT_W'(window_latency);
  assign closed_next = (close_req & close_ack) ? close_t : closed;
  assign close_distance = crossing - latency - closed_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
      closed <= '0;
      close_req <= 1'b0;
      close_more <= 1'b0;
      close_far <= 1'b0;
    end else if (!closed_valid) begin
      closed_valid <= 1'b1;
      closed <= crossing - latency;
    end else begin
      closed <= closed_next;
      close_req <= (close_distance != '0) & ~close_distance[EXT_W-1];
      close_more <= (close_distance > EXT_W'(1)) & (close_distance < EXT_W'(32));
      close_far <= (close_distance >= EXT_W'(32)) & ~close_distance[EXT_W-1];
    end
  end

  assign close_t = closed + EXT_W'(1);

  // A backward step records the closes owed at that moment, up to C - L before the step, with the base
  // before it. Those closes fell due in the old epoch, so their tokens take the recorded base until the
  // last of them is acknowledged or until no close is owed, as after a raised latency; every later close
  // falls due in the current epoch. A second backward step
  // while closes of the first are still owed records the base between the two for all of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_valid <= 1'b0;
      owed_last <= '0;
      owed_b8 <= '0;
    end else if (!closed_valid) begin
      owed_valid <= 1'b0;
    end else if (step_backward) begin
      owed_valid <= (close_distance != '0) & ~close_distance[EXT_W-1];
      owed_last <= crossing - latency;
      owed_b8 <= epoch_base[7:0];
    end else if ((close_distance == '0) | close_distance[EXT_W-1] | (close_req & close_ack & (close_t == owed_last))) begin
      owed_valid <= 1'b0;
    end
  end

  assign close_b8 = owed_valid ? owed_b8 : epoch_base[7:0];

endmodule
