// Admission: arbitration of the four receivers, coordinate and crossing mapping, labels
//
// Each receiver's head hit comes with the low bits of its extended crossing, which the receiver took when it
// wrote the hit. A round-robin pick moves one head into a holding register, which maps it to pixel and
// module coordinates, drops it if its crossing is already closed, and otherwise reserves the labeler's
// offered label and queues it for the lookup. A pending close request goes ahead of any hit and never waits for a
// label, except that hits and tokens take turns while several tokens are owed, and that a close waits for
// the hits of its own crossing that arrived before it was due. The output queue holds two entries so that
// the decision does not wait on the lookup's ready in the same cycle.
module fcls_remap
  import fcls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] rx_valid,
  input  logic [RX_HIT_W-1:0] rx_hit [4],
  output logic [3:0] rx_pop,
  input  logic [EXT_W-1:0] crossing,
  input  logic [EXT_W-1:0] closed,
  input  logic [LATENCY_W-1:0] window_latency,
  input  logic close_req,
  input  logic close_more,
  input  logic close_far,
  input  logic [EXT_W-1:0] close_t,
  input  logic [7:0] close_b8,
  output logic close_ack,
  input  logic free_valid,
  input  logic [LABEL_W-1:0] free_label,
  output logic reserve,
  output logic [LABEL_W-1:0] reserve_label,
  output logic [7:0] reserve_e8,
  output logic adm_valid,
  input  logic adm_ready,
  output logic adm_token,
  output hit_t adm_hit,
  output logic [EXT_W-1:0] adm_close_t,
  output logic [7:0] adm_close_b8,
  output logic ev_hit_taken,
  output logic ev_busy,
  output logic ev_late,
  output logic ev_label_wait
);

  localparam logic [8:0] LAST_COLUMN = 9'd399;
  localparam logic [8:0] LAST_ROW = 9'd191;

  // receiver heads
  logic [RX_EXT_W-1:0] head_age [4];
  logic [3:0] head_valid;
  logic [3:0] head_early;
  logic [7:0] head_e8 [4];
  logic [3:0] head_ready;
  logic [3:0] head_block;
  logic [3:0] pick_from;

  // holding register
  logic held_valid;
  logic [1:0] held_port;
  logic [RX_HIT_W-1:RX_EXT_W] held_hit;
  logic [RX_EXT_W-1:0] held_ext;
  logic held_early;
  logic [1:0] rr_next;
  logic pick_valid;
  logic [1:0] pick_port;
  logic held_free;

  // mapping
  logic [8:0] column;
  logic [8:0] row;
  logic [PCOL_W-1:0] map_pcol;
  logic [PROW_W-1:0] map_prow;
  logic [MCOL_W-1:0] map_mcol;
  logic [MROW_W-1:0] map_mrow;
  logic map_wide;
  logic map_tall;
  logic [RX_EXT_W-1:0] held_age;
  logic [EXT_W-1:0] map_ext;
  logic [EXT_W-1:0] open_span;
  logic map_late;
  hit_t map_hit;

  // decision
  logic queue_room;
  logic held_block;
  logic close_held;
  logic token_before;
  logic hit_turn;
  logic token_first;
  logic take_token;
  logic drop_late;
  logic take_hit;
  logic wait_label;

  // output queue, two entries
  logic [1:0] queue_count;
  logic queue_head;
  logic [1:0] queue_token;
  hit_t queue_hit [2];
  logic [EXT_W-1:0] queue_close_t [2];
  logic [7:0] queue_close_b8 [2];
  logic queue_push;
  logic queue_pop;
  logic queue_tail;

  // A head is early when its crossing's close was not yet due in the cycle in which it shows. Its low byte is
  // registered too, which keeps the FIFO's read out of the close decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_early <= '0;
      for (int i = 0; i < 4; i++) begin
        head_e8[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (rx_pop[i] || !rx_valid[i]) begin
          head_valid[i] <= 1'b0;
        end else if (!head_valid[i]) begin
          head_valid[i] <= 1'b1;
          head_early[i] <= head_age[i] < RX_EXT_W'(window_latency);
          head_e8[i] <= rx_hit[i][7:0];
        end
      end
    end
  end

  // A hit's age in crossings is below 1024: it waits in its FIFO for far fewer than the 768 crossings that
  // would take it there. With fewer than 32 tokens owed, T lies within 62 crossings of C, so the low byte
  // tells T's own hits.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_age[i] = crossing[RX_EXT_W-1:0] - rx_hit[i][RX_EXT_W-1:0];
      head_ready[i] = head_valid[i] & rx_valid[i];
      head_block[i] = head_ready[i] & head_early[i] & (head_e8[i] == close_t[7:0]);
    end
  end

  // round-robin pick, starting at the port after the one last served; a close that waits takes the
  // heads of its own crossing first
  assign pick_from = (close_held & ~held_block & (head_block != '0)) ? head_block : head_ready;

  always_comb begin
    pick_valid = 1'b0;
    pick_port = rr_next;
    for (int i = 3; i >= 0; i--) begin
      if (pick_from[2'(rr_next + 2'(i))]) begin
        pick_valid = 1'b1;
        pick_port = 2'(rr_next + 2'(i));
      end
    end
  end

  assign held_free = ~held_valid | drop_late | take_hit;

  always_comb begin
    rx_pop = '0;
    if (held_free & pick_valid) begin
      rx_pop[pick_port] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_port <= '0;
      held_hit <= '0;
      held_ext <= '0;
      held_early <= 1'b0;
      rr_next <= '0;
    end else if (held_free) begin
      held_valid <= pick_valid;
      if (pick_valid) begin
        held_port <= pick_port;
        held_hit <= rx_hit[pick_port][RX_HIT_W-1:RX_EXT_W];
        held_ext <= rx_hit[pick_port][RX_EXT_W-1:0];
        held_early <= head_early[pick_port];
        rr_next <= pick_port + 2'd1;
      end
    end
  end

  // chip to pixel and module coordinates; chips 2 and 3 are turned by 180 degrees
  assign column = held_hit[RX_HIT_W-1 -: 9];
  assign row = {1'b0, held_hit[RX_HIT_W-10 -: 8]};

  always_comb begin
    map_wide = 1'b0;
    map_tall = 1'b0;
    case (held_port)
      2'd0: begin
        map_pcol = PCOL_W'(column);
        map_mcol = MCOL_W'(column);
        map_wide = column == LAST_COLUMN;
      end
      2'd1: begin
        map_pcol = PCOL_W'(column) + PCOL_W'(400);
        map_mcol = (column == 9'd0) ? MCOL_W'(401) : MCOL_W'(column) + MCOL_W'(402);
        map_wide = column == 9'd0;
      end
      2'd2: begin
        map_pcol = PCOL_W'(399) - PCOL_W'(column);
        map_mcol = (column == 9'd0) ? MCOL_W'(399) : MCOL_W'(399) - MCOL_W'(column);
        map_wide = column == 9'd0;
      end
      default: begin
        map_pcol = PCOL_W'(799) - PCOL_W'(column);
        map_mcol = (column == LAST_COLUMN) ? MCOL_W'(401) : MCOL_W'(801) - MCOL_W'(column);
        map_wide = column == LAST_COLUMN;
      end
    endcase
    if (held_port[1]) begin
      map_prow = PROW_W'(383) - PROW_W'(row);
      map_mrow = (row == LAST_ROW) ? MROW_W'(193) : MROW_W'(385) - MROW_W'(row);
    end else begin
      map_prow = PROW_W'(row);
      map_mrow = MROW_W'(row);
    end
    map_tall = row == LAST_ROW;
  end

  // extended crossing, and lateness against the newest closed crossing
  always_comb begin
    held_age = crossing[RX_EXT_W-1:0] - held_ext;
    map_ext = crossing - EXT_W'(held_age);
    open_span = crossing - closed;
    map_late = EXT_W'(held_age) >= open_span;
  end

  always_comb begin
    map_hit.pcol = map_pcol;
    map_hit.prow = map_prow;
    map_hit.mcol = map_mcol;
    map_hit.mrow = map_mrow;
    map_hit.wide = map_wide;
    map_hit.tall = map_tall;
    map_hit.charge = held_hit[RX_EXT_W +: 4];
    map_hit.ext = map_ext;
    map_hit.label = free_label;
  end

  // Decision: a due close token goes first. While more than one token is owed, a held hit that can go
  // takes every other turn, so that K stepping through a lowered latency does not hold up the hits waiting
  // in the receivers. A close also waits while an early hit of its own crossing has arrived and can go, so
  // that a hit in time at the pins is not judged against its own close. A hit that waits for a label
  // never holds a close back, and neither does one behind a backlog of 32 or more tokens. The tokens that
  // pass a held hit only complete roots older than its crossing.
  assign queue_room = queue_count != 2'd2;
  assign held_block = held_valid & held_early & (held_ext[7:0] == close_t[7:0]);
  assign close_held = close_req & ~close_far & free_valid & (held_block | (head_block != '0));
  assign hit_turn = close_more & token_before & held_valid & (map_late | free_valid);
  assign token_first = close_req & ~hit_turn & ~close_held;
  assign take_token = queue_room & token_first;
  assign drop_late = queue_room & ~token_first & held_valid & map_late;
  assign take_hit = queue_room & ~token_first & held_valid & ~map_late & free_valid;
  assign wait_label = queue_room & ~close_req & held_valid & ~map_late & ~free_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_before <= 1'b0;
    end else if (take_token) begin
      token_before <= 1'b1;
    end else if (drop_late | take_hit) begin
      token_before <= 1'b0;
    end
  end

  assign close_ack = take_token;
  assign reserve = take_hit;
  assign reserve_label = free_label;
  assign reserve_e8 = held_ext[7:0];

  // output queue
  assign queue_push = take_token | take_hit;
  assign queue_pop = adm_valid & adm_ready;
  assign queue_tail = queue_head ^ (queue_count != 2'd0);

  assign adm_valid = queue_count != 2'd0;
  assign adm_token = queue_token[queue_head];
  assign adm_hit = queue_hit[queue_head];
  assign adm_close_t = queue_close_t[queue_head];
  assign adm_close_b8 = queue_close_b8[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_token <= '0;
      for (int i = 0; i < 2; i++) begin
        queue_hit[i] <= '0;
        queue_close_t[i] <= '0;
        queue_close_b8[i] <= '0;
      end
    end else begin
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 2'd1;
      end
      if (queue_push) begin
        queue_token[queue_tail] <= take_token;
        queue_hit[queue_tail] <= take_token ? '0 : map_hit;
        queue_close_t[queue_tail] <= close_t;
        queue_close_b8[queue_tail] <= close_b8;
      end
    end
  end

  // Counter events. A busy cycle takes, drops or holds a hit, or issues a token; a token waiting in the
  // queue while no hit waits behind it is not busy. fcls_core adds the row buffer clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_hit_taken <= 1'b0;
      ev_busy <= 1'b0;
      ev_late <= 1'b0;
      ev_label_wait <= 1'b0;
    end else begin
      ev_hit_taken <= take_hit;
      ev_busy <= take_token | drop_late | take_hit | wait_label | (held_valid & ~queue_room);
      ev_late <= drop_late;
      ev_label_wait <= wait_label;
    end
  end

endmodule
