// Unit testbench of the labeler: two passes on one root in consecutive cycles
`timescale 1ns / 1ps

// The bench stands in for admission and the lookup around fcls_labeler and sends, in consecutive beats, a
// new hit A of crossing X on root r, a hit B of X + 1 whose only neighbour is r, and the close tokens of X
// and X + 1. The passes of A and B then fire in consecutive cycles, A's last crossing is written while B's
// pass waits in the root stage, and the token of X + 1 takes its set before B's last crossing is written.
// A hit C of X + 2 on r follows, so the cluster is complete only at the close of X + 3 (Fitzroy-CLS
// interface, section Clusters). A lone hit D of X on root q > r completes at the close of X + 1.
module fcls_label_release_tb;
  import fcls_pkg::*;

  localparam int X = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  function void fail(string reason);
    errors++;
    $display("UNIT FAIL %s (cycle %0d)", reason, cycle);
  endfunction

  function void check_value(string what, int actual, int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endfunction

  // labeler ports
  logic free_valid;
  logic [LABEL_W-1:0] free_label;
  logic reserve = 1'b0;
  logic [LABEL_W-1:0] reserve_label = '0;
  logic [7:0] reserve_e8 = '0;
  logic lk_valid = 1'b0;
  logic lk_ready;
  logic lk_token = 1'b0;
  hit_t lk_hit = '0;
  logic lk_new = 1'b0;
  logic [NB_SLOTS-1:0] lk_nb_valid = '0;
  logic [LABEL_W-1:0] lk_nb_label [NB_SLOTS];
  logic ct_valid;
  ct_op_t ct_op;
  logic [LABEL_W-1:0] ct_dst;
  logic ct_dst_gen;
  logic [LABEL_W-1:0] ct_src;
  logic ct_src_gen;
  logic ct_new;
  hit_t ct_hit;
  logic [7:0] ct_last8;
  logic [7:0] ct_b8;

  initial begin
    foreach (lk_nb_label[i]) lk_nb_label[i] = '0;
  end

  // A token carries its close crossing in ext and its epoch base in mcol, as the lookup sends it
  fcls_labeler u_labeler (
    .clk(clk),
    .rst_n(rst_n),
    .free_valid(free_valid),
    .free_label(free_label),
    .reserve(reserve),
    .reserve_label(reserve_label),
    .reserve_e8(reserve_e8),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_token(lk_token),
    .lk_hit(lk_hit),
    .lk_close_t(lk_hit.ext),
    .lk_close_b8(lk_hit.mcol[7:0]),
    .lk_new(lk_new),
    .lk_first(1'b1),
    .lk_last(1'b1),
    .lk_nb_valid(lk_nb_valid),
    .lk_nb_label(lk_nb_label),
    .ct_valid(ct_valid),
    .ct_ready(1'b1),
    .ct_op(ct_op),
    .ct_dst(ct_dst),
    .ct_dst_gen(ct_dst_gen),
    .ct_src(ct_src),
    .ct_src_gen(ct_src_gen),
    .ct_new(ct_new),
    .ct_hit(ct_hit),
    .ct_last8(ct_last8),
    .ct_b8(ct_b8)
  );

  // lookup stand-in: one beat per cycle while the labeler takes them
  typedef struct packed {
    logic token;
    logic fresh;
    logic neighbour;
    logic [LABEL_W-1:0] neighbour_label;
    hit_t hit;
  } beat_t;

  beat_t beats[$];

  function void send_hit(int label, int crossing, bit fresh, int neighbour = -1);
    beat_t beat;
    beat = '0;
    beat.fresh = fresh;
    beat.neighbour = neighbour >= 0;
    beat.neighbour_label = LABEL_W'(neighbour);
    beat.hit.pcol = PCOL_W'(10 + 2 * label);
    beat.hit.prow = PROW_W'(20);
    beat.hit.charge = 4'd1;
    beat.hit.ext = EXT_W'(crossing);
    beat.hit.label = LABEL_W'(label);
    beats.push_back(beat);
  endfunction

  // the base byte of the token of close crossing c is 100 + c - X, so a completion shows its token
  function void send_token(int close_crossing);
    beat_t beat;
    beat = '0;
    beat.token = 1'b1;
    beat.hit.ext = EXT_W'(close_crossing);
    beat.hit.mcol = MCOL_W'(100 + close_crossing - X);
    beats.push_back(beat);
  endfunction

  always @(negedge clk) begin
    lk_valid = beats.size() != 0;
    if (beats.size() != 0) begin
      lk_token = beats[0].token;
      lk_new = beats[0].fresh;
      lk_hit = beats[0].hit;
      lk_nb_valid = NB_SLOTS'(beats[0].neighbour);
      lk_nb_label[0] = beats[0].neighbour_label;
    end else begin
      lk_token = 1'b0;
      lk_new = 1'b0;
      lk_hit = '0;
      lk_nb_valid = '0;
    end
  end

  task reserve_for(input int crossing, output int label);
    @(negedge clk);
    if (!free_valid) fail("no label offered for a reservation");
    reserve = 1'b1;
    reserve_label = free_label;
    reserve_e8 = 8'(crossing);
    label = int'(free_label);
    @(posedge clk);
    #1;
    reserve = 1'b0;
  endtask

  task cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  int r;
  int q;
  int label_b;
  int label_c;

  // what the bench sees of the sequence
  int fire_a = -1;
  int fire_b = -1;
  int write_a = -1;
  int write_b = -1;
  bit write_a_with_b_waiting = 1'b0;
  int snapshot_x1 = -1;
  int snapshot_last = -1;

  // table operations seen per label
  int hits_on[LIVE_LABELS];
  int hit_page[LIVE_LABELS];
  int completions[LIVE_LABELS];
  int completion_cycle[LIVE_LABELS];
  int completion_last[LIVE_LABELS];
  int completion_close[LIVE_LABELS];
  int completion_page[LIVE_LABELS];
  int newest_completed = -1;

  initial begin
    foreach (hits_on[i]) begin
      hits_on[i] = 0;
      hit_page[i] = -1;
      completions[i] = 0;
      completion_cycle[i] = -1;
      completion_last[i] = -1;
      completion_close[i] = -1;
      completion_page[i] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (lk_valid && lk_ready) void'(beats.pop_front());

    if (rst_n) begin
      // passes, last crossing writes and the snapshot of the token of X + 1
      if (u_labeler.pass_fire && !u_labeler.pass_release && int'(u_labeler.smaller_root) == r) begin
        if (u_labeler.pass_hit.ext == EXT_W'(X) && u_labeler.pass_hit.label == LABEL_W'(r)) fire_a = cycle;
        if (u_labeler.pass_hit.ext == EXT_W'(X + 1)) fire_b = cycle;
      end
      if (u_labeler.update_bit[r] && u_labeler.root_last_new == 8'(X)) begin
        write_a = cycle;
        write_a_with_b_waiting = u_labeler.root_valid && int'(u_labeler.root_small) == r &&
                                 u_labeler.root_hit.ext == EXT_W'(X + 1);
      end
      if (u_labeler.update_bit[r] && u_labeler.root_last_new == 8'(X + 1)) write_b = cycle;
      if (u_labeler.snapshot && u_labeler.beat_before == 8'(X)) begin
        snapshot_x1 = cycle;
        snapshot_last = int'(u_labeler.last[r]);
      end

      // table operations
      if (ct_valid) begin
        if (int'(ct_dst) >= LIVE_LABELS) begin
          fail($sformatf("table operation on label %0d, beyond LIVE_LABELS", ct_dst));
        end else if (ct_op == OP_HIT) begin
          if (completions[ct_dst] != 0)
            fail($sformatf("hit of crossing %0d on label %0d after its completion", ct_hit.ext, ct_dst));
          if (hit_page[ct_dst] >= 0 && hit_page[ct_dst] != int'(ct_dst_gen))
            fail($sformatf("hit of crossing %0d on label %0d on another page", ct_hit.ext, ct_dst));
          hits_on[ct_dst]++;
          hit_page[ct_dst] = int'(ct_dst_gen);
        end else if (ct_op == OP_COMPLETE) begin
          if (int'(ct_last8) < newest_completed)
            fail($sformatf("completion of label %0d, last crossing %0d, after one of last crossing %0d", ct_dst,
                           ct_last8, newest_completed));
          if (int'(ct_last8) > newest_completed) newest_completed = int'(ct_last8);
          completions[ct_dst]++;
          completion_cycle[ct_dst] = cycle;
          completion_last[ct_dst] = int'(ct_last8);
          completion_close[ct_dst] = int'(ct_b8) - 100 + X;
          completion_page[ct_dst] = int'(ct_dst_gen);
        end else begin
          fail($sformatf("merge into label %0d, although no hit has two neighbour labels", ct_dst));
        end
      end
    end
  end

  initial begin
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    send_token(X - 1);
    cycles(8);

    // r below q, so that a release of both takes r first
    reserve_for(X, r);
    reserve_for(X, q);
    reserve_for(X + 1, label_b);
    reserve_for(X + 2, label_c);
    cycles(2);
    send_hit(q, X, 1'b1);
    cycles(8);

    // A, B and both tokens in consecutive beats
    send_hit(r, X, 1'b1);
    send_hit(label_b, X + 1, 1'b0, r);
    send_token(X);
    send_token(X + 1);
    cycles(12);

    // C joins the cluster after the close of X + 1
    send_hit(label_c, X + 2, 1'b0, r);
    send_token(X + 2);
    cycles(12);
    send_token(X + 3);
    cycles(20);
    if (beats.size() != 0) fail($sformatf("%0d beats not taken by the labeler", beats.size()));

    // the sequence itself
    if (fire_a < 0 || fire_b < 0) begin
      fail($sformatf("passes of A and B on root %0d not seen (cycles %0d and %0d)", r, fire_a, fire_b));
    end else if (fire_b != fire_a + 1) begin
      fail($sformatf("passes of A and B on root %0d in cycles %0d and %0d, not consecutive", r, fire_a, fire_b));
    end
    if (write_a != fire_a + 2 || !write_a_with_b_waiting)
      fail($sformatf("last crossing %0d of root %0d written in cycle %0d, expected %0d with B in the root stage",
                     X, r, write_a, fire_a + 2));
    if (snapshot_x1 < 0) begin
      fail($sformatf("token of %0d took no set", X + 1));
    end else if (snapshot_last != X || write_b < snapshot_x1) begin
      fail($sformatf("token of %0d took its set in cycle %0d with last[%0d] = %0d, B written in cycle %0d",
                     X + 1, snapshot_x1, r, snapshot_last, write_b));
    end

    // the clusters
    check_value("completions of q", completions[q], 1);
    check_value("token that completed q", completion_close[q], X + 1);
    check_value("last crossing in the completion of q", completion_last[q], X);
    check_value("hits on q", hits_on[q], 1);
    check_value("completions of r", completions[r], 1);
    check_value("token that completed r", completion_close[r], X + 3);
    check_value("last crossing in the completion of r", completion_last[r], X + 2);
    check_value("hits on r", hits_on[r], 3);
    check_value("page of the completion of r", completion_page[r], hit_page[r]);
    if (completion_cycle[q] < 0 || completion_cycle[r] < completion_cycle[q])
      fail($sformatf("completion of r in cycle %0d, not after q's in cycle %0d", completion_cycle[r],
                     completion_cycle[q]));
    check_value("completions of B's unused label", completions[label_b], 0);
    check_value("completions of C's unused label", completions[label_c], 0);
    if (u_labeler.live != '0) fail($sformatf("labels still live: %h", u_labeler.live));

    $display("label release: passes on root %0d in cycles %0d and %0d, last crossing %0d written in cycle %0d",
             r, fire_a, fire_b, X, write_a);
    $display("label release: token of %0d took its set in cycle %0d, root %0d completed by the token of %0d",
             X + 1, snapshot_x1, r, completion_close[r]);
    if (errors == 0) $display("UNIT PASS");
    else $fatal(1, "%0d checks failed", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "watchdog: label release bench still going at cycle %0d", cycle);
  end

endmodule
