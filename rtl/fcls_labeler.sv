// Union-find labeler over the live-label file
//
// The label file keeps a flat forest in flip-flops: every live label points straight at its root, the smaller
// label. A pass compares two roots, read one cycle ahead and corrected for the join in between, and rewrites
// every parent equal to the larger root, so a hit with k neighbour labels takes max(1, k - 1) passes. A close
// token takes the complete roots in its beat cycle, leaving out the roots of the pass still waiting ahead of
// it, and releases them one per cycle, lowest label first. A flag per label keeps its last crossing's age
// against the beat's close. A release takes one pass cycle and leaves its completion in a register of its
// own, so later beats go on while it waits for the table. Table operations leave through a root stage, an
// update stage for the last crossing and a one-slot output stage.
module fcls_labeler
  import fcls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 free_valid,
  output logic [LABEL_W-1:0]   free_label,
  input  logic                 reserve,
  input  logic [LABEL_W-1:0]   reserve_label,
  input  logic [7:0]           reserve_e8,
  input  logic                 lk_valid,
  output logic                 lk_ready,
  input  logic                 lk_token,
  input  hit_t                 lk_hit,
  input  logic [EXT_W-1:0]     lk_close_t,
  input  logic [7:0]           lk_close_b8,
  input  logic                 lk_new,
  input  logic                 lk_first,
  input  logic                 lk_last,
  input  logic [NB_SLOTS-1:0]  lk_nb_valid,
  input  logic [LABEL_W-1:0]   lk_nb_label [NB_SLOTS],
  output logic                 ct_valid,
  input  logic                 ct_ready,
  output ct_op_t               ct_op,
  output logic [LABEL_W-1:0]   ct_dst,
  output logic                 ct_dst_gen,
  output logic [LABEL_W-1:0]   ct_src,
  output logic                 ct_src_gen,
  output logic                 ct_new,
  output hit_t                 ct_hit,
  output logic [7:0]           ct_last8,
  output logic [7:0]           ct_b8
);

  // Labels run from 0 to LIVE_LABELS - 1 in a 7-bit field, so the file is indexed by the low INDEX_W bits and
  // the label sets are SLOTS wide.
  localparam int INDEX_W = $clog2(LIVE_LABELS);
  localparam int SLOTS = 2 ** INDEX_W;

  // lowest member of a label set, as a balanced tree of constant selects
  function automatic logic [LABEL_W:0] lowest_label(input logic [SLOTS-1:0] set);
    logic [SLOTS-1:0] found;
    logic [LABEL_W-1:0] index [SLOTS];
    for (int i = 0; i < SLOTS; i++) begin
      found[i] = set[i];
      index[i] = LABEL_W'(i);
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1];
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // a label set without its lowest member, from a prefix OR
  function automatic logic [SLOTS-1:0] without_lowest(input logic [SLOTS-1:0] set);
    logic [SLOTS-1:0] below;
    below = set;
    for (int shift = 1; shift < SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return set & (below << 1);
  endfunction

  // two or more members in a label set
  function automatic logic several(input logic [SLOTS-1:0] set);
    logic [SLOTS-1:0] any;
    logic [SLOTS-1:0] two;
    any = set;
    two = '0;
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2 * i] | two[2 * i + 1] | (any[2 * i] & any[2 * i + 1]);
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    return two[0];
  endfunction

  // stamp in the crossing before a close or earlier, (close - 1 - stamp) mod 256 below 128
  function automatic logic closed_by(input logic [7:0] close8, input logic [7:0] stamp);
    logic [7:0] age;
    age = close8 + ~stamp;
    return ~age[7];
  endfunction

  // stamp at a crossing or earlier
  function automatic logic not_after(input logic [7:0] crossing, input logic [7:0] stamp);
    logic [7:0] age;
    age = crossing - stamp;
    return ~age[7];
  endfunction

  // newer of two crossing stamps
  function automatic logic [7:0] newer(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7] ? b : a;
  endfunction

  function automatic logic [SLOTS-1:0] label_bit(input logic [LABEL_W-1:0] label);
    logic [SLOTS-1:0] decoded;
    decoded = '0;
    decoded[INDEX_W'(label)] = 1'b1;
    return decoded;
  endfunction

  // label file
  logic [LABEL_W-1:0] parent [LIVE_LABELS];
  logic [7:0]         last [LIVE_LABELS];
  logic [LIVE_LABELS-1:0] live;
  logic [LIVE_LABELS-1:0] gen;
  logic [LIVE_LABELS-1:0] aged;
  logic [LIVE_LABELS-1:0] update_bit;

  // input skid register, so that lk_ready comes from a flip-flop
  logic                 skid_valid;
  logic                 skid_token;
  logic [7:0]           skid_close8;
  logic [7:0]           skid_b8;
  logic                 skid_first;
  logic                 skid_last;
  logic                 skid_new;
  hit_t                 skid_hit;
  logic [NB_SLOTS-1:0]  skid_mask;
  logic [LABEL_W-1:0]   skid_label [NB_SLOTS];

  // beat register
  logic                 beat_valid;
  logic                 beat_token;
  logic [7:0]           beat_before;
  logic [7:0]           beat_b8;
  logic                 beat_last;
  logic                 beat_new;
  hit_t                 beat_hit;
  logic [NB_SLOTS-1:0]  beat_mask;
  logic [LABEL_W-1:0]   beat_label [NB_SLOTS];
  logic                 started;

  // completion scan
  logic [SLOTS-1:0]     pending;
  logic                 scanning;
  logic [LABEL_W-1:0]   release_label;
  logic [7:0]           scan_b8;

  // pass register
  logic                 pass_valid;
  logic                 pass_release;
  logic [LABEL_W-1:0]   pass_a;
  logic [LABEL_W-1:0]   pass_b;
  logic                 pass_a_root;
  logic                 pass_b_root;
  logic [LABEL_W-1:0]   read_root_a;
  logic [LABEL_W-1:0]   read_root_b;
  logic                 joined;
  logic [LABEL_W-1:0]   joined_small;
  logic [LABEL_W-1:0]   joined_big;
  logic                 pass_final;
  logic                 pass_new;
  hit_t                 pass_hit;
  logic [7:0]           pass_b8;
  logic [LABEL_W-1:0]   chain_root;
  logic                 pass_older;

  // completion register
  logic                 done_valid;
  logic [LABEL_W-1:0]   done_label;
  logic                 done_gen;
  logic [7:0]           done_last8;
  logic [7:0]           done_b8;

  // root stage
  logic                 root_valid;
  logic [LABEL_W-1:0]   root_small;
  logic [LABEL_W-1:0]   root_big;
  logic                 root_merge;
  logic                 root_final;
  logic                 root_new;
  hit_t                 root_hit;

  // update stage
  logic                 update_valid;
  logic                 update_fresh;
  logic [LABEL_W-1:0]   update_small;
  logic [LABEL_W-1:0]   update_big;
  logic                 update_merge;
  logic                 update_final;
  logic                 update_new;
  hit_t                 update_hit;
  logic [7:0]           update_last_small;
  logic [7:0]           update_last_big;
  logic                 update_gen_small;
  logic                 update_gen_big;

  // output stage
  logic                 out_merge;
  logic                 out_hit;
  logic                 out_complete;
  logic [LABEL_W-1:0]   out_dst;
  logic                 out_dst_gen;
  logic [LABEL_W-1:0]   out_src;
  logic                 out_src_gen;
  logic                 out_new;
  hit_t                 out_hit_data;
  logic [7:0]           out_last8;
  logic [7:0]           out_b8;

  // handshakes between the stages
  logic out_drain;
  logic out_free;
  logic root_move;
  logic update_move;
  logic pass_fire;
  logic pass_load_ok;
  logic done_move;
  logic done_free;

  assign ct_valid = out_merge | out_hit | out_complete;
  assign out_drain = ct_valid & ct_ready & ~(out_merge & out_hit);
  assign out_free = ~ct_valid | out_drain;
  assign update_move = update_valid & out_free;
  assign root_move = root_valid & (~update_valid | update_move);
  // A completion may pass hit operations still in the root stage, because none of them belongs to a complete
  // root, but it follows the operation in the update stage, which may.
  assign done_move = done_valid & ~update_valid & out_free;
  assign done_free = ~done_valid | done_move;
  assign pass_fire = pass_valid & (pass_release ? done_free : (~root_valid | root_move));
  assign pass_load_ok = ~pass_valid | pass_fire;

  // Pass: root compare and decoded rewrite of the larger root. A parent read one cycle ahead misses only
  // the join of the pass that fired in that cycle, so a read equal to its larger root becomes its smaller.
  logic [LABEL_W-1:0] fixed_a;
  logic [LABEL_W-1:0] fixed_b;
  logic [LABEL_W-1:0] root_a;
  logic [LABEL_W-1:0] root_b;
  logic [LABEL_W-1:0] smaller_root;
  logic [LABEL_W-1:0] larger_root;
  logic [LIVE_LABELS-1:0] joins;

  assign fixed_a = (joined && read_root_a == joined_big) ? joined_small : read_root_a;
  assign fixed_b = (joined && read_root_b == joined_big) ? joined_small : read_root_b;
  assign root_a = pass_a_root ? pass_a : fixed_a;
  assign root_b = pass_b_root ? pass_b : fixed_b;
  assign smaller_root = (root_a < root_b) ? root_a : root_b;
  assign larger_root = (root_a < root_b) ? root_b : root_a;

  always_comb begin
    for (int i = 0; i < LIVE_LABELS; i++) begin
      joins[i] = live[i] & (parent[i] == larger_root);
    end
  end

  // The root stage reads the last crossings of both roots, and the update stage writes the newest of them
  // and the hit's own into the smaller root. A read of the root written in the same cycle takes the new
  // value directly.
  logic [7:0] root_last_new;
  logic [7:0] last_small;
  logic [7:0] last_big;
  logic       small_over_big;
  logic       small_over_hit;
  logic       big_over_hit;
  logic       update_writes;

  assign update_writes = update_valid & update_fresh;
  assign last_small = (update_writes && update_small == root_small) ? root_last_new : last[INDEX_W'(root_small)];
  assign last_big = (update_writes && update_small == root_big) ? root_last_new : last[INDEX_W'(root_big)];

  assign small_over_big = newer(update_last_small, update_last_big) == update_last_small;
  assign small_over_hit = newer(update_last_small, update_hit.ext[7:0]) == update_last_small;
  assign big_over_hit = newer(update_last_big, update_hit.ext[7:0]) == update_last_big;

  always_comb begin
    if (small_over_big) begin
      root_last_new = small_over_hit ? update_last_small : update_hit.ext[7:0];
    end else begin
      root_last_new = big_over_hit ? update_last_big : update_hit.ext[7:0];
    end
  end

  // beat decode
  logic [NB_SLOTS-1:0] first_bit;
  logic [NB_SLOTS-1:0] second_bit;
  logic [LABEL_W-1:0]  first_label;
  logic [LABEL_W-1:0]  second_label;
  logic                has_first;
  logic                has_second;

  always_comb begin
    first_bit = '0;
    second_bit = '0;
    first_label = beat_label[0];
    second_label = beat_label[0];
    for (int slot = NB_SLOTS - 1; slot >= 0; slot--) begin
      if (beat_mask[slot]) begin
        second_bit = first_bit;
        second_label = first_label;
        first_bit = '0;
        first_bit[slot] = 1'b1;
        first_label = beat_label[slot];
      end
    end
  end

  assign has_first = |first_bit;
  assign has_second = |second_bit;

  // The parent reads take the beat's own labels. A chained root and a new hit's label are roots already and
  // their reads are not used, so the read address does not wait for the compare of the firing pass.
  logic [LABEL_W-1:0] read_a;
  logic [LABEL_W-1:0] read_b;

  assign read_a = first_label;
  assign read_b = has_second ? second_label : first_label;

  // next pass from the beat
  logic [LABEL_W-1:0]  chain_next;
  logic [LABEL_W-1:0]  beat_a;
  logic [LABEL_W-1:0]  beat_b;
  logic                beat_a_root;
  logic                beat_b_root;
  logic [NB_SLOTS-1:0] beat_mask_next;
  logic                beat_final;

  // a chained pass loaded behind a firing pass takes that pass's root straight from the compare
  assign chain_next = (pass_valid & ~pass_release) ? smaller_root : chain_root;

  // the reserved label of a new hit and the running root of a chain are roots already
  always_comb begin
    beat_a = first_label;
    beat_b = first_label;
    beat_a_root = 1'b0;
    beat_b_root = 1'b0;
    beat_mask_next = '0;
    if (!started) begin
      if (beat_new || !has_first) begin
        beat_a = beat_hit.label;
        beat_b = beat_hit.label;
        beat_a_root = 1'b1;
        beat_b_root = 1'b1;
      end else if (has_second) begin
        beat_b = second_label;
        beat_mask_next = beat_mask & ~first_bit & ~second_bit;
      end
    end else begin
      beat_b = chain_next;
      beat_b_root = 1'b1;
      if (has_first) begin
        beat_mask_next = beat_mask & ~first_bit;
      end else begin
        beat_a = chain_next;
        beat_a_root = 1'b1;
      end
    end
  end

  assign beat_final = beat_last & (beat_mask_next == '0);

  // Completion: live roots whose last crossing is T - 1 or older. Every hit between the token before and this
  // one has a crossing of T or later, so a root that one of its passes touched is not complete even while its
  // last crossing is still on the way through the update stage; touched marks such roots from the pass until
  // the write of the last pass on them. A pass that fired before the token before may belong to a hit of
  // crossing T - 1, so such a pass must have written its last crossing first; older marks these passes in the
  // root and update stages.
  logic                 snapshot;
  logic                 root_older;
  logic                 update_older;
  logic                 root_older_now;
  logic [7:0]           root_age;
  logic [7:0]           update_age;
  logic                 older_waits;
  logic [SLOTS-1:0]     complete;
  logic [LABEL_W:0]     pick;
  logic [SLOTS-1:0]     pending_next;
  logic                 beat_pass;
  logic [LIVE_LABELS-1:0] touched;
  logic                 pass_waits;
  logic [LABEL_W-1:0]   pass_root_a;
  logic [LABEL_W-1:0]   pass_root_b;
  logic                 snapshot_direct;

  assign root_age = beat_before - root_hit.ext[7:0];
  assign update_age = beat_before - update_hit.ext[7:0];
  assign older_waits = (root_valid & root_older & ~root_age[7]) | (update_fresh & update_older & ~update_age[7]);
  assign snapshot = beat_valid & beat_token & ~scanning & ~(pass_waits & pass_older) & ~older_waits;
  assign root_older_now = root_older | snapshot;

  // The roots in the pass register are left out: a release is taken already, and a hit pass that waits here
  // belongs to a hit after the token before, so its roots are not complete. The read root may miss the join
  // of the last cycle, but then it is no root any more and the smaller one is touched.
  assign pass_waits = pass_valid & ~pass_release;
  assign pass_root_a = pass_a_root ? pass_a : read_root_a;
  assign pass_root_b = pass_b_root ? pass_b : read_root_b;
  assign snapshot_direct = snapshot & pass_load_ok;

  always_comb begin
    complete = '0;
    for (int i = 0; i < LIVE_LABELS; i++) begin
      complete[i] = live[i] & (parent[i] == LABEL_W'(i)) & ~touched[i] & aged[i]
                  & ~(pass_valid & ((pass_root_a == LABEL_W'(i)) | (pass_root_b == LABEL_W'(i))));
    end
  end

  // the snapshot picks the first complete root at once when the pass register is free, the scan the rest
  logic [LABEL_W:0]     first_pick;
  logic [SLOTS-1:0]     complete_rest;
  logic [LABEL_W-1:0]   release_next;

  assign first_pick = lowest_label(complete);
  assign complete_rest = without_lowest(complete);
  assign pick = lowest_label(pending);
  assign pending_next = without_lowest(pending);
  assign release_next = snapshot_direct ? first_pick[LABEL_W-1:0] : pick[LABEL_W-1:0];
  assign beat_pass = beat_valid & ~beat_token & ~scanning & pass_load_ok;

  // the token waits in the beat register until earlier passes have fired
  logic beat_done;
  logic beat_free;
  logic beat_load;
  logic lk_take;

  assign beat_done = (beat_pass & (beat_mask_next == '0)) | snapshot;
  assign beat_free = ~beat_valid | beat_done;
  assign beat_load = beat_free & (skid_valid | lk_valid);
  assign lk_ready = ~skid_valid;
  assign lk_take = lk_valid & lk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_token <= 1'b0;
      skid_close8 <= '0;
      skid_b8 <= '0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
      skid_new <= 1'b0;
      skid_hit <= '0;
      skid_mask <= '0;
      skid_label <= '{default: '0};
    end else begin
      if (lk_take && !beat_free) begin
        skid_valid <= 1'b1;
        skid_token <= lk_token;
        skid_close8 <= lk_close_t[7:0];
        skid_b8 <= lk_close_b8;
        skid_first <= lk_first;
        skid_last <= lk_last;
        skid_new <= lk_new;
        skid_hit <= lk_hit;
        skid_mask <= lk_nb_valid;
        skid_label <= lk_nb_label;
      end else if (beat_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_token <= 1'b0;
      beat_before <= '0;
      beat_b8 <= '0;
      beat_last <= 1'b0;
      beat_new <= 1'b0;
      beat_hit <= '0;
      beat_mask <= '0;
      beat_label <= '{default: '0};
      started <= 1'b0;
    end else begin
      if (beat_load && skid_valid) begin
        beat_valid <= 1'b1;
        beat_token <= skid_token;
        beat_before <= skid_close8 - 8'd1;
        beat_b8 <= skid_b8;
        beat_last <= skid_last;
        beat_mask <= skid_mask;
        beat_label <= skid_label;
        if (skid_first) begin
          beat_new <= skid_new;
          beat_hit <= skid_hit;
        end
      end else if (beat_load) begin
        beat_valid <= 1'b1;
        beat_token <= lk_token;
        beat_before <= lk_close_t[7:0] - 8'd1;
        beat_b8 <= lk_close_b8;
        beat_last <= lk_last;
        beat_mask <= lk_nb_valid;
        beat_label <= lk_nb_label;
        if (lk_first) begin
          beat_new <= lk_new;
          beat_hit <= lk_hit;
        end
      end else if (beat_done) begin
        beat_valid <= 1'b0;
      end else if (beat_pass) begin
        beat_mask <= beat_mask_next;
      end
      if (beat_pass) begin
        started <= ~beat_final;
      end
    end
  end

  // roots touched by a fired pass whose last crossing is not yet written: a write of the root's last
  // crossing clears the flag only when no later pass on the same root waits in the root stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int i = 0; i < LIVE_LABELS; i++) begin
        if (pass_fire && !pass_release && smaller_root == LABEL_W'(i)) begin
          touched[i] <= 1'b1;
        end else if (update_bit[i] && !(root_valid && root_small == LABEL_W'(i))) begin
          touched[i] <= 1'b0;
        end
      end
    end
  end

  // scan state: the rest of the complete set is registered when the token leaves, and the scan takes one root
  // per cycle
  logic release_load;

  assign release_load = (snapshot_direct & first_pick[LABEL_W]) | (scanning & pass_load_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      scanning <= 1'b0;
      scan_b8 <= '0;
    end else begin
      if (snapshot_direct) begin
        pending <= complete_rest;
        scanning <= several(complete);
        scan_b8 <= beat_b8;
      end else if (snapshot) begin
        pending <= complete;
        scanning <= first_pick[LABEL_W];
        scan_b8 <= beat_b8;
      end else if (release_load) begin
        pending <= pending_next;
        scanning <= several(pending);
      end
    end
  end

  // pass register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_release <= 1'b0;
      pass_a <= '0;
      pass_b <= '0;
      release_label <= '0;
      pass_a_root <= 1'b0;
      pass_b_root <= 1'b0;
      read_root_a <= '0;
      read_root_b <= '0;
      joined <= 1'b0;
      joined_small <= '0;
      joined_big <= '0;
      pass_final <= 1'b0;
      pass_new <= 1'b0;
      pass_hit <= '0;
      pass_b8 <= '0;
      chain_root <= '0;
      pass_older <= 1'b0;
    end else begin
      if (release_load || beat_pass) begin
        pass_older <= 1'b0;
      end else if (snapshot) begin
        pass_older <= 1'b1;
      end
      if (pass_fire && !pass_release) begin
        chain_root <= smaller_root;
      end
      joined <= pass_fire & ~pass_release;
      joined_small <= smaller_root;
      joined_big <= larger_root;
      if (beat_pass && !release_load) begin
        read_root_a <= parent[INDEX_W'(read_a)];
        read_root_b <= parent[INDEX_W'(read_b)];
      end else begin
        read_root_a <= fixed_a;
        read_root_b <= fixed_b;
      end
      if (release_load) begin
        pass_valid <= 1'b1;
        pass_release <= 1'b1;
        pass_a <= release_next;
        pass_b <= release_next;
        release_label <= release_next;
        pass_a_root <= 1'b1;
        pass_b_root <= 1'b1;
        pass_final <= 1'b0;
        pass_b8 <= snapshot_direct ? beat_b8 : scan_b8;
      end else if (beat_pass) begin
        pass_valid <= 1'b1;
        pass_release <= 1'b0;
        pass_a <= beat_a;
        pass_b <= beat_b;
        pass_a_root <= beat_a_root;
        pass_b_root <= beat_b_root;
        pass_final <= beat_final;
        pass_new <= beat_new & ~started;
        pass_hit <= beat_hit;
      end else if (pass_fire) begin
        pass_valid <= 1'b0;
      end
    end
  end

  // root stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_small <= '0;
      root_big <= '0;
      root_merge <= 1'b0;
      root_final <= 1'b0;
      root_new <= 1'b0;
      root_hit <= '0;
      root_older <= 1'b0;
    end else begin
      root_older <= root_older_now;
      if (pass_fire && !pass_release) begin
        root_valid <= 1'b1;
        root_small <= smaller_root;
        root_big <= larger_root;
        root_merge <= (root_a != root_b);
        root_final <= pass_final;
        root_new <= pass_new;
        root_hit <= pass_hit;
        root_older <= snapshot | pass_older;
      end else if (root_move) begin
        root_valid <= 1'b0;
      end
    end
  end

  // update stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_fresh <= 1'b0;
      update_small <= '0;
      update_big <= '0;
      update_merge <= 1'b0;
      update_final <= 1'b0;
      update_new <= 1'b0;
      update_hit <= '0;
      update_last_small <= '0;
      update_last_big <= '0;
      update_gen_small <= 1'b0;
      update_gen_big <= 1'b0;
      update_older <= 1'b0;
    end else begin
      update_fresh <= 1'b0;
      if (root_move) begin
        update_valid <= 1'b1;
        update_fresh <= 1'b1;
        update_small <= root_small;
        update_big <= root_big;
        update_merge <= root_merge;
        update_final <= root_final;
        update_new <= root_new;
        update_hit <= root_hit;
        update_older <= root_older_now;
        update_last_small <= last_small;
        update_last_big <= last_big;
        update_gen_small <= gen[INDEX_W'(root_small)];
        update_gen_big <= gen[INDEX_W'(root_big)];
      end else if (update_move) begin
        update_valid <= 1'b0;
      end
    end
  end

  // completion register, loaded by a firing release before the label file toggles the generation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_label <= '0;
      done_gen <= 1'b0;
      done_last8 <= '0;
      done_b8 <= '0;
    end else if (pass_fire && pass_release) begin
      done_valid <= 1'b1;
      done_label <= release_label;
      done_gen <= gen[INDEX_W'(release_label)];
      done_last8 <= last[INDEX_W'(release_label)];
      done_b8 <= pass_b8;
    end else if (done_move) begin
      done_valid <= 1'b0;
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_merge <= 1'b0;
      out_hit <= 1'b0;
      out_complete <= 1'b0;
      out_dst <= '0;
      out_dst_gen <= 1'b0;
      out_src <= '0;
      out_src_gen <= 1'b0;
      out_new <= 1'b0;
      out_hit_data <= '0;
      out_last8 <= '0;
      out_b8 <= '0;
    end else begin
      if (update_move) begin
        out_merge <= update_merge;
        out_hit <= update_final;
        out_complete <= 1'b0;
        out_dst <= update_small;
        out_dst_gen <= update_gen_small;
        out_src <= update_big;
        out_src_gen <= update_gen_big;
        out_new <= update_new;
        out_hit_data <= update_hit;
        out_last8 <= root_last_new;
      end else if (done_move) begin
        out_merge <= 1'b0;
        out_hit <= 1'b0;
        out_complete <= 1'b1;
        out_dst <= done_label;
        out_dst_gen <= done_gen;
        out_last8 <= done_last8;
        out_b8 <= done_b8;
      end else if (out_drain) begin
        out_merge <= 1'b0;
        out_hit <= 1'b0;
        out_complete <= 1'b0;
      end else if (ct_valid && ct_ready) begin
        out_merge <= 1'b0;
      end
    end
  end

  assign ct_op = out_merge ? OP_MERGE : (out_hit ? OP_HIT : OP_COMPLETE);
  assign ct_dst = out_dst;
  assign ct_dst_gen = out_dst_gen;
  assign ct_src = out_src;
  assign ct_src_gen = out_src_gen;
  assign ct_new = out_new;
  assign ct_hit = out_hit_data;
  assign ct_last8 = out_last8;
  assign ct_b8 = out_b8;

  // Label file writes. A reservation is registered first and written in the next cycle, which keeps the
  // admission decision away from the label file, and the offer leaves that label out meanwhile.
  logic                   release_unused;
  logic                   reserved;
  logic [LABEL_W-1:0]     reserved_label;
  logic [7:0]             reserved_e8;
  logic [LIVE_LABELS-1:0] reserve_bit;
  logic [LIVE_LABELS-1:0] unused_bit;

  assign release_unused = lk_valid & lk_ready & ~lk_token & lk_first & ~lk_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      reserved_label <= '0;
      reserved_e8 <= '0;
    end else begin
      reserved <= reserve;
      reserved_label <= reserve_label;
      reserved_e8 <= reserve_e8;
    end
  end

  always_comb begin
    for (int i = 0; i < LIVE_LABELS; i++) begin
      reserve_bit[i] = reserved & (reserved_label == LABEL_W'(i));
      unused_bit[i] = release_unused & (lk_hit.label == LABEL_W'(i));
      update_bit[i] = update_writes & (update_small == LABEL_W'(i));
    end
  end

  // Reserve wins over every other write. The reserved label is not live, so a join or release cannot
  // reach it, and a label released in this cycle is offered no earlier than two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent <= '{default: '0};
      last <= '{default: '0};
      live <= '0;
      gen <= '0;
    end else begin
      for (int i = 0; i < LIVE_LABELS; i++) begin
        if (reserve_bit[i]) begin
          parent[i] <= LABEL_W'(i);
          live[i] <= 1'b1;
          last[i] <= reserved_e8;
        end else begin
          if (pass_fire && !pass_release && joins[i]) begin
            parent[i] <= smaller_root;
          end
          if ((pass_fire && pass_release && joins[i]) || unused_bit[i]) begin
            live[i] <= 1'b0;
          end
          if (update_bit[i]) begin
            last[i] <= root_last_new;
          end
        end
        if (pass_fire && pass_release && joins[i]) begin
          gen[i] <= ~gen[i];
        end
      end
    end
  end

  // Age flags: aged[i] is set while last[i] lies in the crossing before the beat's close or earlier. A beat
  // load compares its close with the label file, and a write of last[i] compares the new crossing with the
  // close in force, so the completion test starts from a flip-flop per label and not from 64 subtractors.
  logic [7:0]             load_close8;
  logic                   load_reserved;
  logic                   load_update;
  logic                   hold_reserved;
  logic                   hold_update;
  logic [LIVE_LABELS-1:0] aged_load;
  logic [LIVE_LABELS-1:0] aged_hold;

  assign load_close8 = skid_valid ? skid_close8 : lk_close_t[7:0];
  assign load_reserved = closed_by(load_close8, reserved_e8);
  assign load_update = closed_by(load_close8, root_last_new);
  assign hold_reserved = not_after(beat_before, reserved_e8);
  assign hold_update = not_after(beat_before, root_last_new);

  always_comb begin
    for (int i = 0; i < LIVE_LABELS; i++) begin
      if (reserve_bit[i]) begin
        aged_load[i] = load_reserved;
        aged_hold[i] = hold_reserved;
      end else if (update_bit[i]) begin
        aged_load[i] = load_update;
        aged_hold[i] = hold_update;
      end else begin
        aged_load[i] = closed_by(load_close8, last[i]);
        aged_hold[i] = aged[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= '1;
    end else if (beat_load) begin
      aged <= aged_load;
    end else begin
      aged <= aged_hold;
    end
  end

  // age flags against the subtraction they replace
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      for (int i = 0; i < LIVE_LABELS; i++) begin
        assert (aged[i] == not_after(beat_before, last[i]));
      end
    end
  end
`endif

  // Lowest free label offer. Both picks, with and without the label on offer now, are made from registers
  // alone, so a reservation late in the cycle only selects between them.
  logic [SLOTS-1:0] free_set;
  logic [SLOTS-1:0] free_rest;
  logic [LABEL_W:0] free_pick;
  logic [LABEL_W:0] free_rest_pick;

  always_comb begin
    free_set = '0;
    for (int i = 0; i < LIVE_LABELS; i++) begin
      free_set[i] = ~live[i] & ~reserve_bit[i];
    end
  end

  assign free_rest = free_set & ~label_bit(free_label);
  assign free_pick = lowest_label(free_set);
  assign free_rest_pick = lowest_label(free_rest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_label <= '0;
    end else if (reserve) begin
      free_valid <= free_rest_pick[LABEL_W];
      free_label <= free_rest_pick[LABEL_W-1:0];
    end else begin
      free_valid <= free_pick[LABEL_W];
      free_label <= free_pick[LABEL_W-1:0];
    end
  end

endmodule
