// Unit testbench of admission and the labeler with every live label in use
`timescale 1ns / 1ps

// The chip cannot run out of labels from its pins: at the largest latency and full rate about 30 labels
// are live, fewer than LIVE_LABELS. Here the bench stands in for the timebase, the lookup and the cluster
// table around fcls_remap and fcls_labeler. It holds the crossing count still, so that no close comes and
// every admitted hit keeps its label, and then steps the count by hand to close one crossing at a time.
module fcls_label_wait_tb;
  import fcls_pkg::*;

  localparam int LATENCY = 4;
  localparam int START = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  function void fail(string reason);
    errors++;
    $display("UNIT FAIL %s (cycle %0d)", reason, cycle);
  endfunction

  // receivers
  logic [3:0] rx_valid = '0;
  logic [RX_HIT_W-1:0] rx_hit [4];
  logic [3:0] rx_pop;
  logic [RX_HIT_W-1:0] rx_queue [4][$];

  // timebase as the specification defines it, with the crossing count set by the bench
  logic [EXT_W-1:0] crossing = EXT_W'(START);
  logic [EXT_W-1:0] closed = EXT_W'(START - LATENCY);
  logic [EXT_W-1:0] window_gap;
  logic close_req;
  logic close_more;
  logic close_far;
  logic close_ack;
  assign window_gap = crossing - EXT_W'(LATENCY) - closed;
  assign close_req = window_gap != '0 && !window_gap[EXT_W-1];
  assign close_more = window_gap >= EXT_W'(2) && window_gap <= EXT_W'(31);
  assign close_far = window_gap >= EXT_W'(32) && !window_gap[EXT_W-1];

  // admission and labeler
  logic free_valid;
  logic [LABEL_W-1:0] free_label;
  logic reserve;
  logic [LABEL_W-1:0] reserve_label;
  logic [7:0] reserve_e8;
  logic adm_valid;
  logic adm_token;
  hit_t adm_hit;
  logic [EXT_W-1:0] adm_close_t;
  logic [7:0] adm_close_b8;
  logic ev_hit_taken;
  logic ev_busy;
  logic ev_late;
  logic ev_label_wait;

  logic lk_valid = 1'b0;
  logic lk_ready;
  logic lk_token = 1'b0;
  hit_t lk_hit = '0;
  logic [EXT_W-1:0] lk_close_t = '0;
  logic [7:0] lk_close_b8 = '0;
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
    foreach (rx_hit[i]) rx_hit[i] = '0;
    foreach (lk_nb_label[i]) lk_nb_label[i] = '0;
  end

  fcls_remap u_remap (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_hit(rx_hit),
    .rx_pop(rx_pop),
    .crossing(crossing),
    .closed(closed),
    .window_latency(LATENCY_W'(LATENCY)),
    .close_req(close_req),
    .close_more(close_more),
    .close_far(close_far),
    .close_t(closed + EXT_W'(1)),
    .close_b8(8'd0),
    .close_ack(close_ack),
    .free_valid(free_valid),
    .free_label(free_label),
    .reserve(reserve),
    .reserve_label(reserve_label),
    .reserve_e8(reserve_e8),
    .adm_valid(adm_valid),
    .adm_ready(1'b1),
    .adm_token(adm_token),
    .adm_hit(adm_hit),
    .adm_close_t(adm_close_t),
    .adm_close_b8(adm_close_b8),
    .ev_hit_taken(ev_hit_taken),
    .ev_busy(ev_busy),
    .ev_late(ev_late),
    .ev_label_wait(ev_label_wait)
  );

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
    .lk_close_t(lk_close_t),
    .lk_close_b8(lk_close_b8),
    .lk_new(1'b1),
    .lk_first(1'b1),
    .lk_last(1'b1),
    .lk_nb_valid('0),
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

  // Lookup stand-in: every hit is new, with no neighbour, and tokens follow in order. The queue is deep,
  // so the lookup never holds admission back.
  logic token_queue[$];
  hit_t hit_queue[$];
  logic [EXT_W-1:0] close_queue[$];

  // counts and the label state seen by the bench
  int cycle = 0;
  int taken = 0;
  int late = 0;
  int waits = 0;
  int tokens = 0;
  int tokens_while_waiting = 0;
  int last_wait_cycle = -10;
  int completes = 0;
  int table_hits = 0;
  int early_reuses = 0;

  // A label is live from its reservation until the labeler releases it, which the label file shows as live
  // falling with gen toggled. Its completion may still be on the way to the table then, and the label may be
  // reserved again on the other page, so the pages owed by completions and hits are queued per label.
  bit live [LIVE_LABELS];
  bit due [LIVE_LABELS];
  bit page [LIVE_LABELS];
  logic [7:0] label_e8 [LIVE_LABELS];
  bit complete_pages [LIVE_LABELS][$];
  bit hit_pages [LIVE_LABELS][$];
  logic [LIVE_LABELS-1:0] file_live_seen = '0;
  logic [LIVE_LABELS-1:0] file_gen_seen = '0;

  initial begin
    foreach (live[i]) begin
      live[i] = 1'b0;
      due[i] = 1'b0;
      page[i] = 1'b0;
      label_e8[i] = '0;
    end
  end

  // label file as the labeler holds it
  function void follow_label_file();
    for (int i = 0; i < LIVE_LABELS; i++) begin
      if (!file_live_seen[i] && u_labeler.live[i]) begin
        if (!live[i]) fail($sformatf("label %0d made live without a reservation", i));
        if (int'(u_labeler.parent[i]) != i) fail($sformatf("reserved label %0d has parent %0d", i, u_labeler.parent[i]));
        if (u_labeler.last[i] != label_e8[i]) fail($sformatf("reserved label %0d has last %0d, reserved with %0d",
                                                            i, u_labeler.last[i], label_e8[i]));
      end
      if (file_live_seen[i] && !u_labeler.live[i]) begin
        if (u_labeler.gen[i] == file_gen_seen[i]) fail($sformatf("label %0d freed without a gen toggle", i));
        if (!live[i]) fail($sformatf("label %0d released while free", i));
        else if (!due[i]) fail($sformatf("label %0d released before a token that completes it", i));
        complete_pages[i].push_back(page[i]);
        page[i] = ~page[i];
        live[i] = 1'b0;
        due[i] = 1'b0;
      end
    end
    file_live_seen = u_labeler.live;
    file_gen_seen = u_labeler.gen;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // receivers pop on the edge that takes the hit
    for (int port = 0; port < 4; port++) begin
      if (rx_valid[port] && rx_pop[port]) void'(rx_queue[port].pop_front());
    end

    if (close_ack) closed <= closed + EXT_W'(1);

    if (rst_n) begin
      follow_label_file();
      if (ev_hit_taken) taken++;
      if (ev_late) late++;
      if (ev_label_wait) begin
        waits++;
        last_wait_cycle = cycle;
      end
      if (reserve) begin
        if (int'(reserve_label) >= LIVE_LABELS) fail($sformatf("label %0d reserved, beyond LIVE_LABELS", reserve_label));
        else if (live[reserve_label]) fail($sformatf("label %0d reserved while live", reserve_label));
        else begin
          live[reserve_label] = 1'b1;
          label_e8[reserve_label] = reserve_e8;
          hit_pages[reserve_label].push_back(page[reserve_label]);
          if (complete_pages[reserve_label].size() != 0) early_reuses++;
        end
      end
      if (adm_valid && !adm_token && adm_hit.ext[7:0] != label_e8[adm_hit.label]) begin
        fail($sformatf("hit of label %0d at crossing %0d, label reserved with %0d", adm_hit.label,
                       adm_hit.ext, label_e8[adm_hit.label]));
      end
      if (adm_valid) begin
        token_queue.push_back(adm_token);
        hit_queue.push_back(adm_hit);
        close_queue.push_back(adm_close_t);
        if (adm_token) begin
          tokens++;
          if (last_wait_cycle >= cycle - 2) tokens_while_waiting++;
        end
      end
      if (ct_valid) begin
        if (ct_op == OP_COMPLETE) begin
          completes++;
          if (int'(ct_dst) >= LIVE_LABELS || complete_pages[ct_dst].size() == 0) begin
            fail($sformatf("completion of label %0d, which was not released", ct_dst));
          end else if (ct_dst_gen != complete_pages[ct_dst].pop_front()) begin
            fail($sformatf("completion of label %0d on the page it was reused on", ct_dst));
          end
        end else if (ct_op == OP_HIT) begin
          table_hits++;
          if (!ct_new) fail($sformatf("hit of label %0d reaches the table as not new", ct_hit.label));
          if (int'(ct_dst) >= LIVE_LABELS || hit_pages[ct_dst].size() == 0) begin
            fail($sformatf("hit of label %0d, which was not reserved", ct_dst));
          end else if (ct_dst_gen != hit_pages[ct_dst].pop_front()) begin
            fail($sformatf("hit of label %0d on the page of its previous use", ct_dst));
          end
        end else begin
          fail("merge of hits that have no neighbours");
        end
      end
      if (lk_valid && lk_ready) begin
        if (lk_token) begin
          for (int i = 0; i < LIVE_LABELS; i++) begin
            logic [7:0] age;
            age = lk_close_t[7:0] - 8'd1 - label_e8[i];
            if (live[i] && !age[7]) due[i] = 1'b1;
          end
        end
        void'(token_queue.pop_front());
        void'(hit_queue.pop_front());
        void'(close_queue.pop_front());
      end
    end

    for (int port = 0; port < 4; port++) begin
      rx_valid[port] <= rx_queue[port].size() != 0;
      rx_hit[port] <= (rx_queue[port].size() != 0) ? rx_queue[port][0] : '0;
    end
    lk_valid <= token_queue.size() != 0;
    lk_token <= (token_queue.size() != 0) ? token_queue[0] : 1'b0;
    lk_hit <= (hit_queue.size() != 0) ? hit_queue[0] : '0;
    lk_close_t <= (close_queue.size() != 0) ? close_queue[0] : '0;
  end

  // hits of chip 0 on a sparse lattice, written with extended crossing e
  int next_pixel = 0;

  function void send(int port, int e);
    int column;
    int row;
    column = 2 + 3 * (next_pixel % 120);
    row = 2 + 3 * (next_pixel / 120);
    next_pixel++;
    rx_queue[port].push_back({9'(column), 8'(row), 4'd1, RX_EXT_W'(e)});
  endfunction

  function int live_count();
    int count;
    count = 0;
    foreach (live[i]) count += live[i];
    return count;
  endfunction

  task cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task settle();
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < 20 && waited < 1000) begin
      cycles(1);
      waited++;
      if (rx_valid != 0 || rx_pop != 0 || token_queue.size() != 0 || ct_valid || close_req) idle = 0;
      else idle++;
    end
    if (idle < 20) fail("admission and labeler still busy after 1000 cycles");
  endtask

  task step_crossing();
    crossing = crossing + EXT_W'(1);
  endtask

  function void check_value(string what, int actual, int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endfunction

  int waits_before;
  int taken_before;
  int tokens_before;

  initial begin
    cycles(4);
    rst_n = 1'b1;
    cycles(4);

    // every label taken: half by hits of the oldest open crossing, half by hits of the current one
    for (int i = 0; i < LIVE_LABELS; i++) send(i % 4, (i < LIVE_LABELS / 2) ? START - LATENCY + 1 : START);
    settle();
    check_value("hits taken with every label in use", taken, LIVE_LABELS);
    check_value("live labels", live_count(), LIVE_LABELS);
    check_value("label waits before the labels ran out", waits, 0);
    if (free_valid) fail("a label is offered with every label live");

    // one more hit waits, and no other work is in the way
    send(0, START);
    cycles(30);
    check_value("hits taken while no label is free", taken, LIVE_LABELS);
    if (waits < 25) fail($sformatf("only %0d label waits in 30 cycles without a free label", waits));

    // a close comes while the hit waits: its token goes first and releases nothing, so the hit still waits
    waits_before = waits;
    step_crossing();
    cycles(30);
    check_value("tokens issued while a hit waits for a label", tokens, 1);
    check_value("tokens issued next to label wait cycles", tokens_while_waiting, 1);
    check_value("closed crossing after the first token", int'(closed), START - LATENCY + 1);
    check_value("completions by a token with no complete root", completes, 0);
    check_value("hits taken before any label is released", taken, LIVE_LABELS);
    if (waits - waits_before < 25) fail("the hit stopped waiting although no label was released");

    // the next close completes the older half, and the waiting hit takes a released label; the events
    // may come a cycle after the decision, so a wait counted in the cycle of the reservation is allowed
    step_crossing();
    while (taken == LIVE_LABELS && cycle < 2000) cycles(1);
    waits_before = waits;
    settle();
    if (waits - waits_before > 1) fail($sformatf("%0d label waits after the waiting hit was taken",
                                                 waits - waits_before));
    check_value("completions of the older half", completes, LIVE_LABELS / 2);
    check_value("hits taken once labels are released", taken, LIVE_LABELS + 1);
    check_value("late hits", late, 0);
    check_value("live labels after the release", live_count(), LIVE_LABELS / 2 + 1);

    // fill again, then a hit of the oldest open crossing waits and is judged late at the next close
    for (int i = live_count(); i < LIVE_LABELS; i++) send(i % 4, START + 2);
    settle();
    check_value("live labels after the second fill", live_count(), LIVE_LABELS);
    taken_before = taken;
    send(1, int'(closed) + 1);
    cycles(30);
    if (waits == waits_before) fail("no label waits for the second waiting hit");
    waits_before = waits;
    tokens_before = tokens;
    step_crossing();
    settle();
    check_value("tokens of the closing crossing", tokens - tokens_before, 1);
    check_value("late hits after its crossing closed during the wait", late, 1);
    check_value("hits taken of the hit that turned late", taken - taken_before, 0);
    check_value("completions by a token after which no root is complete", completes, LIVE_LABELS / 2);
    if (waits - waits_before > 5) fail($sformatf("%0d label waits after the waiting hit turned late",
                                                 waits - waits_before));

    // recovery: the remaining closes release every label, and a new hit is taken without a wait
    repeat (LATENCY + 3) begin
      step_crossing();
      settle();
    end
    check_value("completions after every crossing closed", completes, taken);
    check_value("live labels after every crossing closed", live_count(), 0);
    check_value("table hits", table_hits, taken);
    waits_before = waits;
    send(2, int'(crossing));
    settle();
    check_value("hits taken after the recovery", taken - taken_before, 1);
    check_value("label waits after the recovery", waits - waits_before, 0);

    $display("label wait: %0d labels, %0d hits taken, %0d late, %0d label waits, %0d tokens, %0d completions",
             LIVE_LABELS, taken, late, waits, tokens, completes);
    $display("label wait: %0d labels reserved again before their completion reached the table", early_reuses);
    if (errors == 0) $display("UNIT PASS");
    else $fatal(1, "%0d checks failed", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog: label wait bench still going at cycle %0d", cycle);
  end

endmodule
