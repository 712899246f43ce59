// Unit testbench of the timebase: close crossings and their epoch bases
`timescale 1ns / 1ps

module fcls_timebase_tb;
  import fcls_pkg::*;

  localparam int HISTORY = 65536;
  localparam int SHOWN_FAILURES = 8;

  logic clk_port = 1'b0;
  logic clk = 1'b0;
  bit port_running = 1'b1;
  always #12.5 if (port_running || clk_port) clk_port = ~clk_port;
  initial begin
    #1.3;
    forever #3.759 clk = ~clk;
  end

  logic chip_port_rst_n = 1'b0;
  logic chip_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic bcr = 1'b0;
  logic [LATENCY_W-1:0] window_latency = LATENCY_W'(LATENCY_RESET);
  logic close_ack = 1'b0;
  logic [RX_EXT_W-1:0] port_crossing;
  logic [7:0] port_in_epoch;
  logic [EXT_W-1:0] crossing;
  logic [EXT_W-1:0] closed;
  logic close_req;
  logic close_more;
  logic close_far;
  logic [EXT_W-1:0] close_t;
  logic [7:0] close_b8;

  fcls_timebase u_timebase (
    .clk_port(clk_port),
    .chip_port_rst_n(chip_port_rst_n),
    .bcr(bcr),
    .port_crossing(port_crossing),
    .port_in_epoch(port_in_epoch),
    .clk(clk),
    .chip_rst_n(chip_rst_n),
    .rst_n(rst_n),
    .window_latency(window_latency),
    .crossing(crossing),
    .closed(closed),
    .close_req(close_req),
    .close_more(close_more),
    .close_far(close_far),
    .close_t(close_t),
    .close_b8(close_b8),
    .close_ack(close_ack)
  );

  int cycle = 0;
  int errors = 0;
  int scenario_errors = 0;
  string scenario = "start";
  int shown[string];

  // print the first few failures of each kind in a scenario, and count them all
  function void fail(string reason, string kind = "other");
    errors++;
    scenario_errors++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= SHOWN_FAILURES) $display("UNIT FAIL %s: %s (cycle %0d)", scenario, reason, cycle);
  endfunction

  function void check_value(string what, int actual, int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endfunction

  // port side: crossing numbers since the port side left reset and the base after each
  int port_count = 0;
  int base_after[] = new[HISTORY];
  bit bcr_plan[int];
  int bcr_edges = 0;

  initial base_after[0] = 0;

  always @(negedge clk_port) bcr <= bcr_plan.exists(port_count + 1);

  always @(posedge clk_port) begin
    if (chip_port_rst_n) begin
      check_value("port_crossing", int'(port_crossing), port_count % 1024);
      check_value("port_in_epoch", int'(port_in_epoch), (port_count - base_after[port_count]) % 256);
      port_count++;
      base_after[port_count] = bcr ? port_count : base_after[port_count - 1];
      if (bcr) bcr_edges++;
    end
  end

  // single bcr at random edges and runs of two to six consecutive ones
  function void plan_bcr(int span, int percent, int runs);
    int first;
    int start;
    int length;
    first = port_count + 1;
    for (int n = first; n < first + span; n++) begin
      if ($urandom_range(99) < percent) bcr_plan[n] = 1'b1;
    end
    repeat (runs) begin
      start = first + $urandom_range(span - 1);
      length = $urandom_range(2, 6);
      for (int i = 0; i < length; i++) bcr_plan[start + i] = 1'b1;
    end
  endfunction

  function void plan_bcr_run(int offset, int length);
    for (int i = 0; i < length; i++) bcr_plan[port_count + offset + i] = 1'b1;
  endfunction

  // model of the core side
  typedef enum {ACK_EVERY, ACK_NONE, ACK_SLOW} policy_t;
  policy_t policy = ACK_EVERY;

  int count_seen = 0;
  bit datapath_up = 1'b0;
  int release_cycle = 0;
  int latency_used = LATENCY_RESET;
  int latency_pending = -1;
  int latency_written_at = 0;
  int closed_model = 0;
  int due_last = 0;
  int base_of[int];
  bit record_valid = 1'b0;
  int record_last = 0;
  int record_free_at = 0;
  int slow_wait = 0;

  bit write_wanted = 1'b0;
  int write_value = 0;
  bit release_wanted = 1'b0;

  // figures of the current scenario
  int closes_checked = 0;
  int wrong_bases = 0;
  int owed_peak = 0;
  int bcr_edges_before = 0;
  string takes = "";

  function int owed();
    return due_last - closed_model;
  endfunction

  function void make_due(int limit);
    while (due_last < limit) begin
      due_last++;
      base_of[due_last] = base_after[count_seen];
    end
  endfunction

  // A change records the closes up to C - L with its new L, and a later write waits until the last of them
  // is made. The timebase keeps the record in a register, so a write can be taken from the cycle after that
  // close is acknowledged, or two cycles after a change that left no close owed. A raised L takes back the
  // owed closes after C - L, and each falls due again, with the base then in force, once C - L reaches it.
  function void try_take();
    if (latency_pending == latency_used) latency_pending = -1;
    if (latency_pending < 0 || cycle < record_free_at) return;
    takes = {takes, $sformatf(", L = %0d written at C = %0d and taken at %0d with K = %0d", latency_pending,
                              latency_written_at, count_seen, closed_model)};
    latency_used = latency_pending;
    latency_pending = -1;
    if (due_last > count_seen - latency_used)
      due_last = closed_model > count_seen - latency_used ? closed_model : count_seen - latency_used;
    make_due(count_seen - latency_used);
    record_last = count_seen - latency_used;
    record_valid = record_last > closed_model;
    record_free_at = record_valid ? cycle + HISTORY : cycle + 2;
  endfunction

  function void check_close();
    int close_crossing;
    int expected_base;
    close_crossing = closed_model + 1 + int'($signed(EXT_W'(close_t - EXT_W'(closed_model + 1))));
    if (close_crossing != closed_model + 1)
      fail($sformatf("close_t is %0d, expected %0d after the close of %0d", close_t,
                     EXT_W'(closed_model + 1), EXT_W'(closed_model)), "order");
    if (close_crossing > due_last) begin
      fail($sformatf("close of %0d requested at C = %0d before it fell due (L = %0d)", close_crossing,
                     count_seen, latency_used), "early");
    end else begin
      if (close_crossing > count_seen - latency_used)
        fail($sformatf("close of %0d requested at C = %0d, paused by L = %0d", close_crossing, count_seen,
                       latency_used), "paused");
      expected_base = base_of[close_crossing] % 256;
      if (int'(close_b8) != expected_base) begin
        wrong_bases++;
        fail($sformatf("base of the close of %0d is %0d, expected %0d", close_crossing, close_b8,
                       expected_base), "base");
      end
    end
    closes_checked++;
    closed_model = close_crossing;
    if (record_valid && closed_model == record_last) begin
      record_valid = 1'b0;
      record_free_at = cycle + 1;
    end
  endfunction

  // admission stand-in, a little after each clk edge
  always @(posedge clk) begin
    int step;
    bit stepped;
    bit ack;
    #1;
    cycle++;

    step = int'(EXT_W'(crossing - EXT_W'(count_seen)));
    stepped = step != 0;
    if (step > 1) fail($sformatf("crossing went from %0d to %0d in one cycle", EXT_W'(count_seen), crossing));
    count_seen += step;
    if (port_count - count_seen < 0 || port_count - count_seen > 1)
      fail($sformatf("crossing is %0d after %0d clk_port edges", count_seen, port_count));

    ack = 1'b0;
    if (!rst_n) begin
      if (close_req) fail("close requested while the core datapath is in reset");
      if (release_wanted && stepped) begin
        rst_n = 1'b1;
        release_wanted = 1'b0;
        datapath_up = 1'b1;
        release_cycle = cycle;
        latency_used = int'(window_latency);
        latency_pending = -1;
        record_valid = 1'b0;
        record_free_at = cycle;
        closed_model = count_seen - latency_used;
        due_last = closed_model;
      end
    end else if (datapath_up) begin
      if (cycle > release_cycle + 1 && closed != EXT_W'(closed_model))
        fail($sformatf("closed is %0d, expected %0d", closed, EXT_W'(closed_model)));
      make_due(count_seen - latency_used);
      if (owed() > owed_peak) owed_peak = owed();

      // Acknowledge the close that frees a waiting latency only right after a step of C. The timebase then
      // takes that latency a cycle later, before the next step, at the count that the model expects.
      if (slow_wait > 0) slow_wait--;
      if (close_req && cycle > release_cycle + 2) begin
        case (policy)
          ACK_EVERY: ack = 1'b1;
          ACK_SLOW: ack = slow_wait == 0;
          default: ack = 1'b0;
        endcase
        if (latency_pending >= 0 && record_valid && closed_model + 1 == record_last && !stepped) ack = 1'b0;
      end
      if (ack) begin
        slow_wait = $urandom_range(1, 2);
        check_close();
      end

      // A close acknowledged in the cycle of a latency write was requested under the old latency, so the
      // model takes the write after it.
      if (write_wanted && stepped) begin
        window_latency = LATENCY_W'(write_value);
        write_wanted = 1'b0;
        if (write_value != latency_used || latency_pending >= 0) begin
          latency_pending = write_value;
          latency_written_at = count_seen;
        end
      end
      try_take();
    end
    close_ack = ack;
  end

  task crossings(int count);
    repeat (count) @(posedge clk_port);
  endtask

  task core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task write_latency(int value);
    write_value = value;
    write_wanted = 1'b1;
    wait (!write_wanted);
  endtask

  task begin_scenario(string name);
    scenario = name;
    closes_checked = 0;
    wrong_bases = 0;
    owed_peak = owed();
    bcr_edges_before = bcr_edges;
    takes = "";
    scenario_errors = 0;
    shown.delete();
  endtask

  // Stop clk_port once every close has been made, so that C is still and the count, the closed crossing
  // and the request can be compared exactly.
  task drain();
    int waited;
    policy = ACK_EVERY;
    waited = 0;
    while ((owed() != 0 || latency_pending >= 0) && waited < 3000) begin
      crossings(1);
      waited++;
    end
    if (waited == 3000) fail($sformatf("%0d closes still owed after 3000 crossings", owed()));
    port_running = 1'b0;
    core_cycles(40);
    check_value("crossing with clk_port stopped", count_seen, port_count);
    check_value("closes owed with clk_port stopped", owed(), 0);
    check_value("closed with clk_port stopped", int'(closed), int'(EXT_W'(count_seen - latency_used)));
    if (close_req) fail("close requested with every due close made");
    if (latency_pending >= 0) fail($sformatf("latency %0d written but never taken", latency_pending));
    port_running = 1'b1;
  endtask

  task end_scenario();
    drain();
    $display("timebase: %s: %0d closes checked, %0d bcr edges, largest owed %0d, %0d wrong bases, %0d failed checks%s",
             scenario, closes_checked, bcr_edges - bcr_edges_before, owed_peak, wrong_bases, scenario_errors, takes);
  endtask

  task stall(int length, policy_t drain_policy, int drain_crossings);
    string rate;
    rate = "at a slow rate";
    if (drain_policy == ACK_EVERY) rate = "at one close per cycle";
    begin_scenario($sformatf("stall of %0d crossings, drained %s", length, rate));
    policy = ACK_EVERY;
    crossings(20);
    plan_bcr(length + drain_crossings, 5, 2 + length / 60);
    plan_bcr_run(length - 1, 3);
    policy = ACK_NONE;
    crossings(length);
    policy = drain_policy;
    crossings(drain_crossings);
    end_scenario();
  endtask

  initial begin
    void'($urandom(11));

    // chip reset: the core side leaves it first, so it sees every step
    core_cycles(10);
    chip_rst_n = 1'b1;
    core_cycles(10);
    @(negedge clk_port);
    chip_port_rst_n = 1'b1;
    crossings(40);
    release_wanted = 1'b1;
    wait (rst_n);

    // 1: steady closes at L = 16
    begin_scenario("steady at L = 16");
    policy = ACK_EVERY;
    plan_bcr(400, 4, 0);
    plan_bcr_run(100, 2);
    plan_bcr_run(200, 3);
    plan_bcr_run(300, 6);
    crossings(410);
    end_scenario();

    // 2: stalls with bcr, drained fast and slowly
    stall(50, ACK_EVERY, 40);
    stall(50, ACK_SLOW, 120);
    stall(100, ACK_EVERY, 60);
    stall(100, ACK_SLOW, 240);
    stall(200, ACK_EVERY, 110);
    stall(200, ACK_SLOW, 500);
    stall(300, ACK_EVERY, 160);
    stall(300, ACK_SLOW, 750);

    // core datapath reset with closes owed
    begin_scenario("core datapath reset with 30 closes owed");
    policy = ACK_NONE;
    plan_bcr(60, 5, 1);
    crossings(30);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    datapath_up = 1'b0;
    crossings(8);
    plan_bcr_run(1, 2);
    release_wanted = 1'b1;
    wait (rst_n);
    policy = ACK_EVERY;
    crossings(40);
    end_scenario();

    // 3: latency changes in a stall
    begin_scenario("L lowered from 31 to 5 in a stall");
    policy = ACK_EVERY;
    write_latency(31);
    crossings(40);
    plan_bcr(170, 5, 2);
    policy = ACK_NONE;
    crossings(110);
    plan_bcr_run(1, 2);
    write_latency(5);
    crossings(30);
    policy = ACK_EVERY;
    plan_bcr(60, 5, 1);
    crossings(60);
    end_scenario();

    begin_scenario("L raised from 5 to 31 in a stall");
    policy = ACK_EVERY;
    crossings(30);
    plan_bcr(140, 5, 2);
    policy = ACK_NONE;
    crossings(120);
    plan_bcr_run(1, 2);
    write_latency(31);
    crossings(10);
    policy = ACK_EVERY;
    plan_bcr(80, 8, 2);
    crossings(80);
    end_scenario();

    begin_scenario("L 31 to 5, then 20 written while those closes wait");
    policy = ACK_EVERY;
    crossings(40);
    plan_bcr(80, 5, 1);
    policy = ACK_NONE;
    crossings(80);
    write_latency(5);
    plan_bcr(30, 5, 1);
    crossings(30);
    plan_bcr_run(1, 2);
    write_latency(20);
    plan_bcr(30, 8, 1);
    crossings(30);
    policy = ACK_EVERY;
    plan_bcr(80, 8, 2);
    crossings(80);
    end_scenario();

    begin_scenario("L 31 to 12, then 5 written while those closes wait");
    policy = ACK_EVERY;
    write_latency(31);
    crossings(40);
    plan_bcr(60, 5, 1);
    policy = ACK_NONE;
    crossings(60);
    write_latency(12);
    plan_bcr(20, 5, 1);
    crossings(20);
    write_latency(5);
    plan_bcr(20, 8, 1);
    crossings(20);
    policy = ACK_SLOW;
    plan_bcr(200, 6, 3);
    crossings(200);
    end_scenario();

    begin_scenario("L 5 to 31, then 10 written while those closes wait");
    policy = ACK_EVERY;
    write_latency(5);
    crossings(30);
    plan_bcr(60, 5, 1);
    policy = ACK_NONE;
    crossings(60);
    write_latency(31);
    policy = ACK_EVERY;
    crossings(5);
    write_latency(10);
    plan_bcr(60, 8, 2);
    crossings(60);
    end_scenario();

    $display("timebase: %0d clk_port edges, %0d bcr edges", port_count, bcr_edges);
    if (errors == 0) $display("UNIT PASS");
    else $fatal(1, "%0d checks failed", errors);
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "watchdog: timebase bench still going at cycle %0d", cycle);
  end

endmodule
