// Crossing count, epoch base and window close
//
// The port side keeps a 2-bit Gray state that steps forward at every clk_port edge and
// backward when bcr is high, so exactly one bit changes per crossing. The core side
// synchronizes it and counts one crossing per step seen, in either direction, and a backward
// step also starts a new epoch. The newest closed crossing K follows the count at the window
// latency, one close token at a time, and only ever advances. Each close carries the epoch base in force
// when it fell due, however long its token then waits and however many epochs start meanwhile.
module fcls_timebase
  import fcls_pkg::*;
#(
  parameter int OWED_SLOTS = 320,
  localparam int SPAN_W = $clog2(OWED_SLOTS) + 1
)
(
  input  logic clk_port,
  input  logic chip_port_rst_n,
  input  logic bcr,
  output logic [RX_EXT_W-1:0] port_crossing,
  output logic [7:0] port_in_epoch,
  input  logic clk,
  input  logic chip_rst_n,
  input  logic rst_n,
  input  logic [LATENCY_W-1:0] window_latency,
  output logic [EXT_W-1:0] crossing,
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
  logic [EXT_W-1:0] epoch_base;
  logic [1:0] state_synced;
  logic [1:0] state_seen;
  logic step_forward;
  logic step_backward;
  logic [EXT_W-1:0] latency;
  logic [EXT_W-1:0] closed_next;
  logic [EXT_W-1:0] close_distance;
  logic closed_valid;
  logic [LATENCY_W-1:0] latency_used;
  logic [LATENCY_W-1:0] latency_next;
  logic latency_change;
  logic latency_raised;
  logic [EXT_W-1:0] owed_count;
  logic owed_any;
  logic [EXT_W-1:0] step_due;
  logic [EXT_W-1:0] step_span;
  logic step_marks;
  logic [EXT_W-1:0] step_slot;
  logic [OWED_SLOTS-1:0] due_at_start;
  logic change_valid;
  logic [SPAN_W-1:0] change_old_last;
  logic [SPAN_W-1:0] change_new_last;
  logic [LATENCY_W-1:0] change_latency;
  logic [7:0] change_base;
  logic [SPAN_W-1:0] due_before_new;
  logic [SPAN_W-1:0] head_after_old;
  logic [SPAN_W-1:0] head_after_new;
  logic head_in_batch;
  logic head_start;
  logic [LATENCY_W-1:0] head_latency;
  logic [7:0] head_base;

  // Port side. The receivers map their hits with a copy of the count's low bits and of the crossing's number
  // in the epoch. It steps at the same edges as the Gray state, and rst_n releases the core side first, so
  // the core's count follows it exactly, a few core cycles later.
  always_ff @(posedge clk_port or negedge chip_port_rst_n) begin
    if (!chip_port_rst_n) begin
      port_state <= 2'b00;
      port_crossing <= '0;
      port_in_epoch <= '0;
    end else begin
      port_crossing <= port_crossing + RX_EXT_W'(1);
      if (bcr) begin
        port_state <= gray_previous(port_state);
        port_in_epoch <= '0;
      end else begin
        port_state <= gray_next(port_state);
        port_in_epoch <= port_in_epoch + 8'd1;
      end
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

  // Newest closed crossing; a latency of 0 acts as 1. A new latency is taken only in a cycle without a
  // crossing step, so that the closes falling due at a step all fall due under one latency, and only once
  // the closes that the last change left owed have been acknowledged. The request flags are registered from
  // the count, the next K and the next latency, so that a close acknowledged in this cycle is not requested
  // again in the next one, and a raised latency withdraws a request at once. close_more marks a backlog of
  // 2 to 31 tokens, as a lowered latency leaves. A longer one (close_far) follows a full record queue, or a
  // held close on top of a lowered latency, and admission then keeps hits back until K is near C again,
  // because the labeler compares last crossings with the tokens on 8 bits.
  assign latency = (window_latency == '0) ? EXT_W'(1) : EXT_W'(window_latency);
  assign latency_change = closed_valid & ~(step_forward | step_backward) & ~change_valid &
                          (latency[LATENCY_W-1:0] != latency_used);
  assign latency_raised = latency[LATENCY_W-1:0] > latency_used;
  assign latency_next = latency_change ? latency[LATENCY_W-1:0] : latency_used;
  assign closed_next = (close_req & close_ack) ? close_t : closed;
  assign close_distance = crossing - EXT_W'(latency_next) - closed_next;
  assign owed_count = crossing - EXT_W'(latency_used) - closed;
  assign owed_any = (owed_count != '0) & ~owed_count[EXT_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
      latency_used <= '0;
      closed <= '0;
      close_req <= 1'b0;
      close_more <= 1'b0;
      close_far <= 1'b0;
    end else if (!closed_valid) begin
      closed_valid <= 1'b1;
      latency_used <= latency[LATENCY_W-1:0];
      closed <= crossing - latency;
    end else begin
      latency_used <= latency_next;
      closed <= closed_next;
      close_req <= (close_distance != '0) & ~close_distance[EXT_W-1];
      close_more <= (close_distance > EXT_W'(1)) & (close_distance < EXT_W'(32));
      close_far <= (close_distance >= EXT_W'(32)) & ~close_distance[EXT_W-1];
    end
  end

  assign close_t = closed + EXT_W'(1);

  // Base of each owed close. Bit i marks the close of K + 1 + i when it fell due at a backward step, and so
  // at the first crossing of an epoch, C = T + L. Its base is T + L. Any other close fell due in the epoch
  // of the close before it, or, when none was owed, in the current one, and head_base holds that base. The
  // bits shift down by one at each acknowledged close. A full record queue stops the pipeline with up to
  // about 270 closes owed, fewer than OWED_SLOTS.
  assign step_due = crossing + EXT_W'(1) - EXT_W'(latency_used);
  assign step_span = step_due - closed;
  assign step_marks = (step_span != '0) & ~step_span[EXT_W-1];

  assign step_slot = step_span - EXT_W'(1) - EXT_W'(close_req & close_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_at_start <= '0;
    end else if (!closed_valid) begin
      due_at_start <= '0;
    end else begin
      for (int i = 0; i < OWED_SLOTS; i++) begin
        if ((step_forward | step_backward) & step_marks & (step_slot == EXT_W'(i))) begin
          due_at_start[i] <= step_backward;
        end else if (close_req & close_ack) begin
          due_at_start[i] <= (i + 1 < OWED_SLOTS) ? due_at_start[(i + 1) % OWED_SLOTS] : 1'b0;
        end
      end
    end
  end

  // A latency change is recorded while closes it found owed, or made due, still wait. Those owed before it
  // fell due under the old latency, up to C - L for the higher of the two. Those a lowered latency makes
  // due at once fell due in the current epoch, together with the close before them, and a raised latency
  // can leave stale bits on their crossings, so their bits are ignored. A raised latency also leaves a gap
  // of crossings before the next close falls due, in which epochs can start, so change_base follows the
  // base until that close falls due and then passes it on at the last recorded close.
  assign due_before_new = change_new_last - (crossing[SPAN_W-1:0] - SPAN_W'(latency_used));

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && closed_valid) begin
      if ((step_forward | step_backward) & step_marks) begin
        assert (step_span <= EXT_W'(OWED_SLOTS));
      end
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
      change_old_last <= '0;
      change_new_last <= '0;
      change_latency <= '0;
      change_base <= '0;
    end else if (latency_change) begin
      change_valid <= 1'b1;
      change_old_last <= crossing[SPAN_W-1:0] - SPAN_W'(latency_raised ? latency[LATENCY_W-1:0] : latency_used);
      change_new_last <= crossing[SPAN_W-1:0] - SPAN_W'(latency[LATENCY_W-1:0]);
      change_latency <= latency_used;
      change_base <= epoch_base[7:0];
    end else begin
      if (!owed_any | (close_req & close_ack & (close_t[SPAN_W-1:0] == change_new_last))) begin
        change_valid <= 1'b0;
      end
      if (!due_before_new[SPAN_W-1]) begin
        change_base <= epoch_base[7:0];
      end
    end
  end

  assign head_after_old = change_old_last - close_t[SPAN_W-1:0];
  assign head_after_new = change_new_last - close_t[SPAN_W-1:0];
  assign head_in_batch = change_valid & head_after_old[SPAN_W-1] & ~head_after_new[SPAN_W-1];
  assign head_start = due_at_start[0] & ~head_in_batch;
  assign head_latency = (change_valid & ~head_after_old[SPAN_W-1]) ? change_latency : latency_used;
  assign close_b8 = head_start ? close_t[7:0] + 8'(head_latency) : head_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_base <= '0;
    end else if (!closed_valid) begin
      head_base <= epoch_base[7:0];
    end else if (close_req & close_ack & change_valid & (close_t[SPAN_W-1:0] == change_new_last)) begin
      head_base <= change_base;
    end else if (close_req & close_ack) begin
      head_base <= close_b8;
    end else if (!owed_any) begin
      head_base <= epoch_base[7:0];
    end
  end

endmodule
