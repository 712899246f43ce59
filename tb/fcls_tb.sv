// Self-checking chip testbench of Fitzroy-CLS, driving and reading the pins only
`timescale 1ns / 1ps

module fcls_tb;
  import fcls_tb_pkg::*;

  // Stimulus, monitors and checks. The bench lives in a class so that its tasks stay separate functions.
  // The class never writes a pin. Module processes call it at every clk_port edge and at every step of
  // the SPI and reset sequencer, and drive what it returns, because a pin written from class code does not
  // clock the design in Verilator. The one class process, the run itself, waits by time alone.
  class fcls_bench;
    localparam real PORT_PERIOD = 25.0;
    localparam real SPI_HALF = 50.0;
    // inputs change 3 ns after the clk_port edge, inside the 2 ns hold and 11 ns valid window
    localparam real INPUT_DELAY = 3.0;
    // the sequencer looks for new requests this often while idle, so timed requests come at least this early
    localparam real SEQUENCER_POLL = 10.0;
    localparam int MAX_SLOTS = 65536;
    localparam int MAX_RECORDS = 32768;

    // run control
    string test_name = "";
    real core_period = 7.5;
    int errors = 0;
    int unsigned seed = 1;
    bit monitors_on = 1'b0;

    // failures and the end of a run
    function void fail(string reason);
      errors++;
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    endfunction

    task finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $error("%0d checks failed", errors);
      end
      $finish;
    endtask

    function void check(bit condition, string reason);
      if (!condition) fail(reason);
    endfunction

    function void check_value(string what, longint actual, longint expected);
      if (actual != expected) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual,
                                             expected, expected));
    endfunction

    // crossing count on the bench's own scale
    int crossing = 0;
    int epoch_base = 0;
    bit epoch_valid = 1'b0;
    int bcr_edges[$];
    realtime last_port_edge = 0;
    bit port_clock_on = 1'b1;

    // called at every rising clk_port edge with bcr as the chip samples it
    function void on_port_rise(logic bcr_pin);
      crossing = crossing + 1;
      last_port_edge = $realtime;
      if (bcr_pin === 1'b1) begin
        epoch_base = crossing;
        epoch_valid = 1'b1;
        bcr_edges.push_back(crossing);
      end
    endfunction

    function int epoch_at(int at_edge);
      int base;
      base = 0;
      foreach (bcr_edges[i]) begin
        if (bcr_edges[i] <= at_edge) base = bcr_edges[i];
      end
      return base;
    endfunction

    function realtime edge_time(int at_edge);
      return last_port_edge + PORT_PERIOD * (at_edge - crossing);
    endfunction

    function int stamp_of(int at_edge);
      return (at_edge - epoch_base) & 255;
    endfunction

    // waits: the port state changes only at rising clk_port edges, so the run sleeps from edge to edge
    task wait_edge();
      realtime next;
      next = last_port_edge + PORT_PERIOD + 0.5;
      while (next <= $realtime) next += PORT_PERIOD;
      #(next - $realtime);
    endtask

    task wait_crossings(int count);
      int target;
      target = crossing + count;
      while (crossing < target) wait_edge();
    endtask

    task wait_frame();
      int seen;
      seen = frames_started;
      while (frames_started == seen) wait_edge();
    endtask

    task wait_queue_empty();
      while (slot_queue.size() != 0) wait_edge();
    endtask

    // port driver: plays 128-bit slots, one frame of five beats per slot, with background traffic when the
    // queue runs dry
    logic [127:0] slot_queue[$];
    bit driver_hold = 1'b0;
    bit driver_held = 1'b0;
    int frame_crossing = 0;
    int frames_started = 0;
    logic [127:0] frame_slot = IDLE_SLOT;
    logic [127:0] driver_slot = IDLE_SLOT;
    int driver_beat = 5;
    int driver_gap = 0;

    // planned frames, keyed by the edge that samples beat 0; while plan_on the driver sends only these
    bit plan_on = 1'b0;
    logic [127:0] frame_plan[int];

    // beat as {bcr, rx_frame, rx3_data, rx2_data, rx1_data, rx0_data}
    function logic [25:0] beat_of(logic [127:0] slot, int beat);
      return {slot[120+beat], beat == 0, slot[3*30+24-6*beat+:6], slot[2*30+24-6*beat+:6],
              slot[1*30+24-6*beat+:6], slot[0*30+24-6*beat+:6]};
    endfunction

    function logic [127:0] next_slot(int at_edge);
      if (slot_queue.size() != 0) return slot_queue.pop_front();
      if (traffic_on) return traffic_slot(at_edge);
      return IDLE_SLOT;
    endfunction

    // called at every rising clk_port edge after on_port_rise: the beat to drive INPUT_DELAY later
    function logic [25:0] next_beat();
      logic [25:0] beat;
      if (driver_beat == 5 && plan_on) begin
        if (!frame_plan.exists(crossing + 1)) return '0;
        driver_slot = frame_plan[crossing+1];
        frame_plan.delete(crossing + 1);
        driver_gap = 0;
        driver_beat = 0;
      end else if (driver_beat == 5) begin
        if (driver_hold) begin
          driver_held = 1'b1;
          return '0;
        end
        driver_held = 1'b0;
        driver_slot = next_slot(crossing + 1);
        driver_gap = int'(driver_slot[127:125]);
        driver_beat = 0;
      end
      if (driver_gap > 0) begin
        driver_gap--;
        return '0;
      end
      if (driver_beat == 0) begin
        frame_crossing = crossing + 1;
        frame_slot = driver_slot;
        frames_started++;
      end
      beat = beat_of(driver_slot, driver_beat);
      driver_beat++;
      return beat;
    endfunction

    // holds the driver after its current frame, for resets
    task hold_driver();
      driver_hold = 1'b1;
      while (!driver_held) wait_edge();
    endtask

    // the next frame starts at the next clk_port edge, its beat 0 taken one edge later
    task release_driver();
      driver_hold = 1'b0;
    endtask

    task wait_slots_sent();
      wait_queue_empty();
      wait_frame();
      wait_crossings(5);
    endtask

    // record receiver
    logic [47:0] records[$];
    realtime record_times[$];
    realtime tx_frame_rise = 0;
    realtime last_record_time = 0;
    int receive_beat = 0;
    logic [47:0] assembling = '0;
    realtime assembling_time = 0;
    bit truncation_allowed = 1'b0;
    int truncated_records = 0;

    realtime frame_rises[$];

    function void on_tx_frame_rise();
      tx_frame_rise = $realtime;
      frame_rises.push_back($realtime);
    endfunction

    // called at every falling clk_port edge, half a period after the outputs change
    logic [15:0] tx_data_now = '0;
    logic tx_frame_now = 1'b0;
    logic spi_miso_now = 1'b0;

    function void on_port_fall(logic frame, logic [15:0] data);
      tx_frame_now = frame;
      tx_data_now = data;
      if (!monitors_on) begin
        receive_beat = 0;
      end else if (receive_beat == 0) begin
        if (tx_frame_now === 1'b1) begin
          assembling[47:32] = tx_data_now;
          assembling_time = tx_frame_rise;
          receive_beat = 1;
        end else if (tx_data_now !== 16'd0 || tx_frame_now !== 1'b0) begin
          fail($sformatf("tx_data is %h with tx_frame %b between records", tx_data_now, tx_frame_now));
        end
      end else begin
        if (tx_frame_now !== 1'b0) begin
          if (truncation_allowed) begin
            truncated_records++;
            assembling[47:32] = tx_data_now;
            assembling_time = tx_frame_rise;
            receive_beat = 1;
          end else begin
            fail($sformatf("tx_frame high in beat %0d of a record", receive_beat));
            receive_beat = 0;
          end
        end else begin
          if (receive_beat == 1) assembling[31:16] = tx_data_now;
          else assembling[15:0] = tx_data_now;
          receive_beat++;
          if (receive_beat == 3) begin
            receive_beat = 0;
            last_record_time = $realtime;
            if (record_count(assembling) == 0) begin
              if (truncation_allowed) truncated_records++;
              else fail($sformatf("record %s has no hits", record_text(assembling)));
            end else begin
              records.push_back(assembling);
              record_times.push_back(assembling_time);
            end
          end
        end
      end
    endfunction

    task wait_quiet(int crossings);
      realtime quiet_from;
      forever begin
        quiet_from = $realtime;
        wait_crossings(crossings);
        if (last_record_time < quiet_from && receive_beat == 0) break;
      end
    endtask

    task wait_records(int count, int timeout_crossings, string what);
      int waited;
      waited = 0;
      while (records.size() < count && waited < timeout_crossings) begin
        wait_crossings(1);
        waited++;
      end
      if (records.size() < count)
        fail($sformatf("%s: %0d records after %0d crossings, expected %0d", what, records.size(), waited, count));
    endtask


    // SPI and reset sequencer, mode 0. Rising edge i of a frame comes 95 + 100 i ns after spi_cs_n falls, and
    // the frame ends 150 + 100 n ns after it. A timed frame starts at its time and an untimed one only when it
    // ends before the next timed one. No frame starts while rst_n is low, and rst_n falls only between frames.
    logic pin_rst_n = 1'b0;
    logic pin_spi_sclk = 1'b0;
    logic pin_spi_cs_n = 1'b1;
    logic pin_spi_mosi = 1'b0;
    logic pin_test_mode = 1'b0;
    logic pin_scan_en = 1'b0;

    logic [47:0] spi_out_queue[$];
    int spi_count_queue[$];
    int spi_id_queue[$];
    logic [47:0] timed_out_queue[$];
    int timed_count_queue[$];
    int timed_id_queue[$];
    realtime timed_start_queue[$];
    string timed_what_queue[$];
    int spi_next_id = 0;
    logic [47:0] spi_results[int];
    realtime spi_starts[int];
    realtime spi_ends[int];
    int spi_frames = 0;

    bit spi_active = 1'b0;
    int spi_id = 0;
    logic [47:0] spi_bits = '0;
    logic [47:0] spi_in = '0;
    int spi_count = 0;
    int spi_index = 0;
    int spi_phase = 0;
    realtime spi_start = 0;
    realtime spi_next = 0;

    realtime reset_times[$];
    bit reset_values[$];
    int resets_submitted = 0;
    int resets_done = 0;
    realtime reset_applied = 0;

    function real frame_length(int count);
      return 150.0 + 100.0 * count;
    endfunction

    function void spi_begin(logic [47:0] bits, int count, int id);
      spi_active = 1'b1;
      spi_id = id;
      spi_bits = bits;
      spi_count = count;
      spi_in = '0;
      spi_index = 0;
      spi_phase = 0;
      spi_start = $realtime;
      spi_next = $realtime + SPI_HALF;
      pin_spi_cs_n = 1'b0;
      pin_spi_mosi = bits[47];
    endfunction

    function void spi_advance(logic miso);
      case (spi_phase)
        0: begin
          pin_spi_mosi = (spi_index < 48) ? spi_bits[47-spi_index] : 1'b0;
          spi_phase = 1;
          spi_next = spi_start + 95.0 + 100.0 * spi_index;
        end
        1: begin
          if (spi_index < 48) spi_in[47-spi_index] = miso;
          pin_spi_sclk = 1'b1;
          spi_phase = 2;
          spi_next = spi_start + 145.0 + 100.0 * spi_index;
        end
        2: begin
          pin_spi_sclk = 1'b0;
          spi_index++;
          if (spi_index < spi_count) begin
            spi_phase = 0;
            spi_next = spi_start + 50.0 + 100.0 * spi_index;
          end else begin
            spi_phase = 3;
            spi_next = spi_start + 100.0 + 100.0 * spi_count;
          end
        end
        3: begin
          pin_spi_cs_n = 1'b1;
          pin_spi_mosi = 1'b0;
          spi_phase = 4;
          spi_next = spi_start + frame_length(spi_count);
        end
        default: begin
          spi_results[spi_id] = spi_in;
          spi_starts[spi_id] = spi_start;
          spi_ends[spi_id] = $realtime;
          spi_frames++;
          spi_active = 1'b0;
        end
      endcase
    endfunction

    // one step of the sequencer at the current time; returns the time to the next step
    function real sequencer_step(logic miso);
      realtime now;
      real wake;
      now = $realtime;
      if (spi_active && spi_next <= now + 0.001) spi_advance(miso);
      while (!spi_active && reset_times.size() != 0 && reset_times[0] <= now + 0.001) begin
        pin_rst_n = reset_values.pop_front();
        void'(reset_times.pop_front());
        reset_applied = now;
        resets_done++;
      end
      if (!spi_active && pin_rst_n === 1'b1 && reset_times.size() == 0) begin
        if (timed_start_queue.size() != 0 && timed_start_queue[0] <= now + 0.001) begin
          if (timed_start_queue[0] < now - 0.5)
            fail($sformatf("%s starts %0.1f ns late, after the SPI frame before it", timed_what_queue[0],
                           now - timed_start_queue[0]));
          void'(timed_start_queue.pop_front());
          void'(timed_what_queue.pop_front());
          spi_begin(timed_out_queue.pop_front(), timed_count_queue.pop_front(), timed_id_queue.pop_front());
        end else if (spi_out_queue.size() != 0 && (timed_start_queue.size() == 0 ||
                     now + frame_length(spi_count_queue[0]) + SEQUENCER_POLL <= timed_start_queue[0])) begin
          spi_begin(spi_out_queue.pop_front(), spi_count_queue.pop_front(), spi_id_queue.pop_front());
        end
      end
      if (spi_active) return spi_next - now;
      wake = SEQUENCER_POLL;
      if (timed_start_queue.size() != 0 && timed_start_queue[0] - now < wake) wake = timed_start_queue[0] - now;
      if (reset_times.size() != 0 && reset_times[0] - now < wake) wake = reset_times[0] - now;
      return (wake < 0.01) ? SEQUENCER_POLL : wake;
    endfunction

    function void on_miso_change(logic miso, logic cs_n);
      spi_miso_now = miso;
      if (monitors_on && cs_n === 1'b1 && miso !== 1'b0) fail("spi_miso not 0 while spi_cs_n is high");
    endfunction

    // start and end of the last frame that spi_frame waited for
    realtime frame_started = 0;
    realtime frame_ended = 0;

    task spi_wait(int id, output logic [47:0] in_bits);
      while (!spi_results.exists(id)) #(SPI_HALF);
      in_bits = spi_results[id];
      frame_started = spi_starts[id];
      frame_ended = spi_ends[id];
      spi_results.delete(id);
      spi_starts.delete(id);
      spi_ends.delete(id);
    endtask

    task spi_frame(input logic [47:0] out_bits, input int bit_count, output logic [47:0] in_bits);
      int id;
      id = spi_next_id++;
      spi_out_queue.push_back(out_bits);
      spi_count_queue.push_back(bit_count);
      spi_id_queue.push_back(id);
      spi_wait(id, in_bits);
    endtask

    // a frame that starts at a set time, later than one sequencer poll from now; returns its id
    function int spi_frame_at(realtime start, logic [47:0] bits, int count, string what);
      int id;
      id = spi_next_id++;
      if (start < $realtime + SEQUENCER_POLL) fail($sformatf("%s is due too soon to be timed", what));
      if (timed_start_queue.size() != 0 && start < timed_start_queue[$] + frame_length(timed_count_queue[$]))
        fail($sformatf("%s comes less than one SPI frame after the one before", what));
      timed_out_queue.push_back(bits);
      timed_count_queue.push_back(count);
      timed_id_queue.push_back(id);
      timed_start_queue.push_back(start);
      timed_what_queue.push_back(what);
      return id;
    endfunction

    function int spi_write_at(realtime start, logic [6:0] address, logic [31:0] data, string what);
      return spi_frame_at(start, {1'b1, address, 8'h00, data}, 48, what);
    endfunction

    // rst_n at a set time, returning at once
    function void schedule_rst_n(bit value, realtime at);
      if (at < $realtime + SEQUENCER_POLL) fail("rst_n change due too soon to be timed");
      reset_times.push_back(at);
      reset_values.push_back(value);
      resets_submitted++;
    endfunction

    // rst_n at a set time (0 for at once) after any frame in progress; returns when it has been driven
    task set_rst_n(bit value, realtime at = 0);
      int target;
      if (at == 0) at = $realtime;
      else if (at < $realtime + SEQUENCER_POLL) fail("rst_n change due too soon to be timed");
      reset_times.push_back(at);
      reset_values.push_back(value);
      target = ++resets_submitted;
      while (resets_done < target) #(1.0);
    endtask

    task reg_write(logic [6:0] address, logic [31:0] data);
      logic [47:0] in_bits;
      spi_frame({1'b1, address, 8'h00, data}, 48, in_bits);
      if (in_bits !== 48'd0) fail($sformatf("spi_miso not 0 during a write to 0x%02h", address));
    endtask

    task reg_read(logic [6:0] address, output logic [31:0] data);
      logic [47:0] in_bits;
      spi_frame({1'b0, address, 8'h00, 32'h0}, 48, in_bits);
      if (in_bits[47:32] !== 16'd0) fail($sformatf("spi_miso not 0 before the data of a read of 0x%02h", address));
      data = in_bits[31:0];
    endtask

    task expect_register(logic [6:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address,
                                             value, expected));
    endtask

    task wait_core_ready(string what);
      logic [31:0] status;
      for (int i = 0; i < 20; i++) begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_CORE_READY]) return;
      end
      fail($sformatf("%s: core_ready not set after 20 STATUS reads", what));
    endtask

    // counters, read together
    typedef struct packed {
      logic [31:0] hits_taken;
      logic [31:0] busy_cycles;
      logic [31:0] lost_hits;
      logic [31:0] late_hits;
      logic [31:0] records;
      logic [31:0] evict_drops;
      logic [31:0] label_waits;
    } counters_t;

    task read_counters(output counters_t counters);
      reg_read(ADDR_HITS_TAKEN, counters.hits_taken);
      reg_read(ADDR_BUSY_CYCLES, counters.busy_cycles);
      reg_read(ADDR_LOST_HITS, counters.lost_hits);
      reg_read(ADDR_LATE_HITS, counters.late_hits);
      reg_read(ADDR_RECORDS, counters.records);
      reg_read(ADDR_EVICT_DROPS, counters.evict_drops);
      reg_read(ADDR_LABEL_WAITS, counters.label_waits);
    endtask


    // resets
    int window_latency = 16;

    task pulse_rst_n(real low_ns);
      set_rst_n(1'b0);
      epoch_valid = 1'b0;
      window_latency = 16;
      #(low_ns);
      set_rst_n(1'b1);
    endtask

    task set_latency(int latency);
      reg_write(ADDR_WINDOW_LATENCY, 32'(latency));
      window_latency = (latency == 0) ? 1 : latency;
    endtask

    task clear_counters();
      reg_write(ADDR_CONTROL, CONTROL_COUNTER_CLEAR);
    endtask

    // a bcr in beat 0 of an idle frame starts a new epoch there
    task start_epoch();
      logic [127:0] slot;
      slot = IDLE_SLOT;
      slot[120] = 1'b1;
      wait_queue_empty();
      slot_queue.push_back(slot);
      wait_queue_empty();
      wait_frame();
      wait_crossings(2);
    endtask

    task bring_up(int latency, string what);
      pulse_rst_n(200.0);
      monitors_on = 1'b1;
      flush_records();
      set_latency(latency);
      wait_core_ready(what);
      start_epoch();
    endtask

    // expected records, grouped by last crossing
    cluster_t pending_clusters[$];
    int pending_latency[$];
    logic [47:0] expected_records[$];
    int expected_groups[$];

    function void flush_records();
      records.delete();
      record_times.delete();
    endfunction

    function void expect_cluster(cluster_t cluster);
      pending_clusters.push_back(cluster);
      pending_latency.push_back(window_latency);
    endfunction

    function void expect_record(int group, logic [47:0] record);
      int position;
      position = expected_groups.size();
      while (position > 0 && expected_groups[position-1] > group) position--;
      expected_groups.insert(position, group);
      expected_records.insert(position, record);
    endfunction

    function void settle_expected();
      foreach (pending_clusters[i]) begin
        expect_record(pending_clusters[i].last,
                      cluster_record(pending_clusters[i],
                                     epoch_at(pending_clusters[i].last + 1 + pending_latency[i])));
      end
      pending_clusters.delete();
      pending_latency.delete();
    endfunction

    function void forget_expected();
      pending_clusters.delete();
      pending_latency.delete();
      expected_records.delete();
      expected_groups.delete();
    endfunction

    // exact compare: records leave group by group, in any order inside a group. A received record is matched
    // against the current group and the ones after it, so that one lost record is reported once.
    task compare_exact(string what, int first);
      int group_start;
      int match;
      int shown;
      bit used[];
      settle_expected();
      used = new[expected_records.size()];
      foreach (used[i]) used[i] = 1'b0;
      group_start = 0;
      shown = 0;
      for (int r = first; r < records.size(); r++) begin
        match = -1;
        for (int e = group_start; e < expected_records.size() && match < 0; e++) begin
          if (!used[e] && expected_records[e] == records[r]) match = e;
        end
        if (match < 0) begin
          if (shown < 5) fail($sformatf("%s: record %0d is %s, not expected in group %0d or later", what, r - first,
                                        record_text(records[r]), (group_start < expected_groups.size()) ?
                                        expected_groups[group_start] : -1));
          shown++;
          continue;
        end
        used[match] = 1'b1;
        while (expected_groups[group_start] < expected_groups[match]) begin
          if (!used[group_start]) begin
            if (shown < 5) fail($sformatf("%s: record %s of group %0d missing before record %0d", what,
                                          record_text(expected_records[group_start]), expected_groups[group_start],
                                          r - first));
            shown++;
          end
          group_start++;
        end
      end
      for (int e = group_start; e < expected_records.size(); e++) begin
        if (!used[e]) begin
          if (shown < 5) fail($sformatf("%s: record %s of group %0d missing at the end", what,
                                        record_text(expected_records[e]), expected_groups[e]));
          shown++;
        end
      end
      if (shown >= 5) fail($sformatf("%s: %0d record mismatches in all", what, shown));
      forget_expected();
    endtask

    // subset compare, for records around a reset: each one expected, none twice
    task compare_subset(string what, int first, int last);
      bit used[];
      bit found;
      settle_expected();
      used = new[expected_records.size()];
      foreach (used[i]) used[i] = 1'b0;
      for (int r = first; r < last && r < records.size(); r++) begin
        found = 1'b0;
        foreach (expected_records[e]) begin
          if (!found && !used[e] && expected_records[e] == records[r]) begin
            used[e] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) fail($sformatf("%s: record %s was never sent", what, record_text(records[r])));
      end
      forget_expected();
    endtask


    // isolated hits: a sparse lattice per chip, columns first, so no two are neighbours
    int pool_index[4] = '{0, 0, 0, 0};

    function void next_pixel(int chip, output int column, output int row);
      int index;
      index = pool_index[chip];
      pool_index[chip] = index + 1;
      column = 4 + 4 * (index % 90);
      row = 4 + 4 * ((index / 90) % 45);
    endfunction

    // adds an isolated hit on port chip to slot, expected as a record of its own
    function void add_isolated(inout logic [127:0] slot, input int chip, input int at_edge, input bit expected);
      int column;
      int row;
      int charge;
      cluster_t cluster;
      next_pixel(chip, column, row);
      charge = 1 + ((column + row) % 15);
      slot = slot_with_hit(slot, chip, hit_word(column, row, charge, stamp_of(at_edge)));
      if (expected) begin
        cluster = cluster_add(cluster_empty(), chip, column, row, charge, at_edge);
        expect_cluster(cluster);
      end
    endfunction

    // frames of isolated hits, ports chosen by mask; returns after the last frame has started
    task send_isolated(int slots, logic [3:0] ports);
      logic [127:0] slot;
      int at_edge;
      wait_queue_empty();
      for (int s = 0; s < slots; s++) begin
        wait_frame();
        at_edge = frame_crossing + 5;
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) begin
          if (ports[port]) add_isolated(slot, port, at_edge, 1'b1);
        end
        slot_queue.push_back(slot);
      end
      wait_frame();
    endtask

    // isolated traffic, then its records and counters checked exactly
    task isolated_check(string what, int slots, logic [3:0] ports);
      int first;
      counters_t start_counts;
      counters_t end_counts;
      int hits;
      hits = slots * $countones(ports);
      read_counters(start_counts);
      first = records.size();
      send_isolated(slots, ports);
      wait_records(first + hits, window_latency + 40 + 3 * hits, what);
      wait_quiet(12);
      compare_exact(what, first);
      read_counters(end_counts);
      check_value({what, ": hits taken"}, end_counts.hits_taken - start_counts.hits_taken, hits);
      check_value({what, ": lost hits"}, end_counts.lost_hits - start_counts.lost_hits, 0);
      check_value({what, ": records counted"}, end_counts.records - start_counts.records, hits);
    endtask


    // case files written by the reference model
    logic [127:0] case_slots[MAX_SLOTS];
    logic [63:0] case_records[MAX_RECORDS];
    logic [31:0] case_params[16];
    logic [63:0] case_latency[64];

    function bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    task load_case(string name, output bit loaded);
      string folder;
      folder = {"tests/cases/", name, "/"};
      loaded = 1'b0;
      if (!file_exists({folder, "rx.hex"}) || !file_exists({folder, "expected.hex"}) ||
          !file_exists({folder, "params.hex"})) begin
        fail($sformatf("case %s: files missing in %s", name, folder));
        return;
      end
      foreach (case_params[i]) case_params[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "params.hex"}, case_params);
      $readmemh({folder, "rx.hex"}, case_slots);
      $readmemh({folder, "expected.hex"}, case_records);
      if (case_params[0] == 32'hFFFF_FFFF || case_params[8] == 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: params.hex incomplete", name));
        return;
      end
      foreach (case_latency[i]) case_latency[i] = '1;
      if (case_params[8][2]) begin
        if (!file_exists({folder, "latency.hex"})) begin
          fail($sformatf("case %s: latency.hex missing", name));
          return;
        end
        $readmemh({folder, "latency.hex"}, case_latency);
      end
      if (case_params[0] > MAX_SLOTS || case_params[1] > MAX_RECORDS) begin
        fail($sformatf("case %s: %0d slots and %0d records exceed the bench's arrays", name, case_params[0],
                       case_params[1]));
        return;
      end
      loaded = 1'b1;
    endtask


    // plays a case from an idle, ready chip; measure adds the throughput figures
    task play_case(string name, bit measure);
      bit loaded;
      int slots;
      int expected_count;
      int first;
      int start_frames;
      int offered;
      int hit_sum;
      int lead;
      int case_zero;
      bit saturated;
      bit counters_exact;
      bit records_exact;
      logic [31:0] busy_at_end;
      counters_t counters;
      logic [29:0] hit;
      logic [47:0] in_bits;
      load_case(name, loaded);
      if (!loaded) return;
      slots = case_params[0];
      expected_count = case_params[1];
      counters_exact = case_params[8][0];
      records_exact = case_params[8][1];
      $display("case %s: %0d slots, %0d records, latency %0d, flags %0d", name, slots, expected_count,
               case_params[2], case_params[8]);

      set_latency(case_params[2]);
      clear_counters();
      wait_queue_empty();
      for (int s = 0; s < case_params[7]; s++) slot_queue.push_back(IDLE_SLOT);
      wait_queue_empty();
      wait_frame();
      first = records.size();

      // a latency write needs a whole SPI frame ahead of its crossing, so idle slots make room for the first
      lead = 0;
      if (case_latency[0] != '1) begin
        while (5 * (lead + 1) + 5 * int'(case_latency[0][63:32]) + int'(case_latency[0][15:8]) < 200) lead++;
      end
      for (int s = 0; s < lead; s++) slot_queue.push_back(IDLE_SLOT);
      case_zero = frame_crossing + 5 * (lead + 1);
      start_frames = frames_started + lead;
      if (case_latency[0] != '1) latency_writes(name, case_zero);
      offered = 0;
      for (int s = 0; s < slots; s++) begin
        slot_queue.push_back(case_slots[s]);
        for (int port = 0; port < 4; port++) begin
          hit = case_slots[s][port*30+:30];
          if (hit[29:21] != 9'd511) offered++;
        end
      end

      // busy cycles are read as the last frame ends, so idle crossings after it add little
      busy_at_end = '0;
      while (frames_started < start_frames + slots) wait_edge();
      if (measure) reg_read(ADDR_BUSY_CYCLES, busy_at_end);
      wait_crossings(5);

      if (records_exact) begin
        wait_records(first + expected_count, window_latency + 100 + 4 * expected_count, name);
      end
      wait_crossings(window_latency + 20);
      wait_quiet(window_latency + 20);
      read_counters(counters);
      foreach (latency_ids[i]) begin
        spi_wait(latency_ids[i], in_bits);
        if (in_bits !== 48'd0) fail($sformatf("case %s: spi_miso not 0 during a latency write", name));
      end
      latency_ids.delete();

      if (measure) begin
        if (counters.hits_taken == 0) begin
          fail($sformatf("case %s: no hits taken", name));
        end else begin
          $display("FIGURE cycles_per_hit_x100 %0d", 64'(busy_at_end) * 100 / 64'(counters.hits_taken));
        end
        $display("FIGURE lost_hits %0d", counters.lost_hits);
      end
      $display("case %s: %0d records, hits taken %0d, busy %0d, lost %0d, late %0d, evict drops %0d, label waits %0d",
               name, records.size() - first, counters.hits_taken, counters.busy_cycles, counters.lost_hits,
               counters.late_hits, counters.evict_drops, counters.label_waits);

      if (records_exact) begin
        for (int r = 0; r < expected_count; r++) expect_record(int'(case_records[r][63:48]), case_records[r][47:0]);
        compare_exact({"case ", name}, first);
      end
      if (counters_exact) begin
        check_value({"case ", name, ": hits taken"}, counters.hits_taken, case_params[3]);
        check_value({"case ", name, ": late hits"}, counters.late_hits, case_params[4]);
        check_value({"case ", name, ": lost hits"}, counters.lost_hits, case_params[5]);
        check_value({"case ", name, ": evict drops"}, counters.evict_drops, case_params[6]);
      end

      // what holds for every case
      check_value({"case ", name, ": records counted"}, counters.records, records.size() - first);
      check_value({"case ", name, ": hits taken and lost against hits sent"},
                  counters.hits_taken + counters.lost_hits - counters.evict_drops, offered);
      hit_sum = 0;
      saturated = 1'b0;
      for (int r = first; r < records.size(); r++) begin
        hit_sum += record_count(records[r]);
        if (record_count(records[r]) == 31) saturated = 1'b1;
      end
      if (saturated) check(hit_sum <= counters.hits_taken, $sformatf("case %s: records hold %0d hits, %0d taken",
                                                                    name, hit_sum, counters.hits_taken));
      else check_value({"case ", name, ": hits in records"}, hit_sum, counters.hits_taken);
    endtask


    // window latency writes of a case, each taking effect between the core's steps to crossings X - 1 and X;
    // the write lands two to four core cycles after the 48th rising spi_sclk edge, and the core sees the step
    // of an edge two to three core cycles after it, so the 48th edge is placed 16 ns before edge X
    int latency_ids[$];

    function void latency_writes(string name, int case_zero);
      int at;
      int value;
      for (int i = 0; i < 64 && case_latency[i] != '1; i++) begin
        at = 5 * int'(case_latency[i][63:32]) + int'(case_latency[i][15:8]);
        value = int'(case_latency[i][7:0]);
        latency_ids.push_back(spi_write_at(edge_time(case_zero + at) - 16.0 - 4795.0, ADDR_WINDOW_LATENCY,
                                           32'(value), $sformatf("case %s: latency write of %0d at crossing %0d",
                                                                 name, value, at)));
        if (window_latency < ((value == 0) ? 1 : value)) window_latency = (value == 0) ? 1 : value;
      end
    endfunction

    task run_case(string name, bit measure);
      bring_up(16, {"case ", name});
      play_case(name, measure);
    endtask

    `include "fcls_tb_tests.svh"

    // watchdog of each run, about twice its simulated time
    real watchdog_us = 1000.0;

    function real watchdog_of(string name);
      case (name)
        "workload": return 400.0;
        "spi": return 1200.0;
        "resets": return 2200.0;
        "reset_min": return 2400.0;
        "reset_phases": return 4000.0;
        "bist": return 800.0;
        "shapes": return 600.0;
        "wrap": return 1000.0;
        "window": return 2000.0;
        "evict": return 2000.0;
        "bcr": return 2200.0;
        "labels": return 2600.0;
        default: return 100.0;
      endcase
    endfunction

    task run();
      if ($value$plusargs("period_ns=%f", core_period) == 0) core_period = 7.5;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      if ($value$plusargs("test=%s", test_name) == 0) test_name = "";
      watchdog_us = watchdog_of(test_name);
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      #200.0;
      set_rst_n(1'b1);
      case (test_name)
        "workload": test_workload();
        "spi": test_spi();
        "resets": test_resets();
        "reset_min": test_reset_min();
        "reset_phases": test_reset_phases();
        "bist": test_bist();
        "shapes": test_shapes();
        "wrap": test_wrap();
        "window": test_window();
        "evict": test_evict();
        "bcr": test_bcr();
        "labels": test_labels();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

  endclass

  localparam real INPUT_DELAY = 3.0;

  logic clk_core;
  logic clk_port;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bcr = 1'b0;
  logic rx_frame = 1'b0;
  logic [5:0] rx0_data = '0;
  logic [5:0] rx1_data = '0;
  logic [5:0] rx2_data = '0;
  logic [5:0] rx3_data = '0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire [15:0] tx_data;
  wire tx_frame;
  wire spi_miso;

  fcls_chip dut (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bcr(bcr),
    .rx_frame(rx_frame),
    .rx0_data(rx0_data),
    .rx1_data(rx1_data),
    .rx2_data(rx2_data),
    .rx3_data(rx3_data),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  fcls_bench bench = new();
  real clock_period = 7.5;

  // clocks, asynchronous to each other by their periods and start phases
  initial begin
    if ($value$plusargs("period_ns=%f", clock_period) == 0) clock_period = 7.5;
    clk_core = 1'b0;
    #1.3;
    forever #(clock_period / 2.0) clk_core = ~clk_core;
  end

  // clk_port stops low while the bench asks, and starts again on the same 12.5 ns grid
  initial begin
    clk_port = 1'b0;
    #4.1;
    forever begin
      #12.5;
      if (clk_port || bench.port_clock_on) clk_port = ~clk_port;
    end
  end

  // readout ports and bcr, driven a little after each rising clk_port edge
  always @(posedge clk_port) begin : port_inputs
    logic [25:0] beat;
    bench.on_port_rise(bcr);
    beat = bench.next_beat();
    #(INPUT_DELAY);
    {bcr, rx_frame, rx3_data, rx2_data, rx1_data, rx0_data} = beat;
  end

  // SPI pins and rst_n
  initial begin : sequencer
    real delay;
    forever begin
      delay = bench.sequencer_step(spi_miso);
      rst_n = bench.pin_rst_n;
      spi_cs_n = bench.pin_spi_cs_n;
      spi_sclk = bench.pin_spi_sclk;
      spi_mosi = bench.pin_spi_mosi;
      test_mode = bench.pin_test_mode;
      scan_en = bench.pin_scan_en;
      #(delay);
    end
  end

  always @(negedge clk_port) bench.on_port_fall(tx_frame, tx_data);
  always @(posedge tx_frame) bench.on_tx_frame_rise();
  // The functional constraints move the recovery of spi_cs_n into the falling-edge SPI registers to the
  // falling edge a whole period after the release (mode 0). Every frame must keep to that: spi_cs_n falls
  // at least half a period before the first rising spi_sclk edge and a period before the first falling one.
  realtime cs_fall_time = 0;
  bit cs_rise_due = 1'b0;
  bit cs_fall_due = 1'b0;

  always @(negedge spi_cs_n) begin
    cs_fall_time = $realtime;
    cs_rise_due = 1'b1;
    cs_fall_due = 1'b1;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0 && cs_rise_due) begin
      cs_rise_due = 1'b0;
      if ($realtime - cs_fall_time < 50.0) begin
        bench.fail($sformatf("first rising spi_sclk %0.1f ns after spi_cs_n fell, less than half a period",
                             $realtime - cs_fall_time));
      end
    end
  end

  always @(negedge spi_sclk) begin
    if (spi_cs_n === 1'b0 && cs_fall_due) begin
      cs_fall_due = 1'b0;
      if ($realtime - cs_fall_time < 100.0) begin
        bench.fail($sformatf("first falling spi_sclk %0.1f ns after spi_cs_n fell, less than a period",
                             $realtime - cs_fall_time));
      end
    end
  end

  // spi_cs_n clears spi_miso in the same time step, so the monitor looks 10 ps later
  always @(spi_miso or spi_cs_n) begin
    #0.01;
    bench.on_miso_change(spi_miso, spi_cs_n);
  end

  // the run sets its watchdog at time 0
  initial begin : watchdog
    #1.0;
    #(bench.watchdog_us * 1000.0 - 1.0);
    bench.fail($sformatf("watchdog: run %s still going after %0.0f us", bench.test_name, bench.watchdog_us));
    bench.finish_run();
  end

  initial bench.run();

endmodule
