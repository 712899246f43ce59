  // Runs of the chip testbench, included into the bench class

    // background traffic, made by the port driver whenever its queue runs dry
    bit traffic_on = 1'b0;
    bit traffic_random = 1'b0;
    logic [3:0] traffic_ports = 4'b1111;

    function void add_random_hit(inout logic [127:0] slot, input int port, input int at_edge);
      int column;
      int row;
      column = $urandom_range(399, 0);
      row = $urandom_range(191, 0);
      if ($urandom_range(31, 0) == 0) column = $urandom_range(510, 400);
      if ($urandom_range(31, 0) == 0) row = $urandom_range(511, 192);
      slot = slot_with_hit(slot, port, hit_word(column, row, $urandom_range(15, 0),
                                                 stamp_of(at_edge - $urandom_range(12, 0))));
    endfunction

    // Clustered traffic. Each port sends chains, one cluster of 1 to 4 hits in consecutive frames in one column,
    // rows r to r + 3, each chain followed by idle frames so that the port carries chain_rate hits per 100
    // frames. The last hit of a chain is stamped chain_age_low to chain_age_high edges before its last beat,
    // and the crossings step back by 0 or 1 towards the first hit, so the chain stays one cluster and no hit
    // has an age a below 4, the smallest a readout chip sends. Chains lie on a lattice 4 columns and 5 rows
    // apart, so no two of them meet.
    typedef struct {
      int column;
      int row;
      int charge;
      int crossing;
      int sampled;
      realtime first_beat;
      realtime last_beat;
    } chain_hit_t;

    bit traffic_chains = 1'b0;
    bit chains_held = 1'b0;
    int chain_rate = 70;
    int chain_age_low = 10;
    int chain_age_high = 13;
    int chain_pool[4] = '{0, 0, 0, 0};
    int chain_active[4] = '{-1, -1, -1, -1};
    int chain_left[4] = '{0, 0, 0, 0};
    int chain_gap[4] = '{0, 0, 0, 0};
    int chain_column[4];
    int chain_row[4];
    int chain_stamps[4][4];
    chain_hit_t chain_hits[4][$];
    int chain_port[$];
    int chain_start[$];
    int chain_count[$];

    function void chains_reset();
      foreach (chain_hits[port]) chain_hits[port].delete();
      chain_port.delete();
      chain_start.delete();
      chain_count.delete();
      chains_held = 1'b0;
      for (int port = 0; port < 4; port++) begin
        chain_active[port] = -1;
        chain_left[port] = 0;
        chain_gap[port] = $urandom_range(3, 0);
      end
    endfunction

    function void chain_place(int port, output int column, output int row);
      int index;
      index = chain_pool[port];
      chain_pool[port] = index + 1;
      column = 4 + 4 * (index % 95);
      row = 2 + 5 * ((index / 95) % 37);
    endfunction

    // a new chain on port whose first frame has beat 0 sampled at edge at_edge
    function void chain_begin(int port, int at_edge);
      int length;
      int limit;
      int age;
      age = $urandom_range(chain_age_high, chain_age_low);
      limit = (age / 4 > 4) ? 4 : age / 4;
      if (limit < 1) limit = 1;
      length = $urandom_range(limit, 1);
      chain_stamps[port][length-1] = at_edge + 4 + 5 * (length - 1) - age;
      for (int i = length - 2; i >= 0; i--) begin
        if (age - 5 >= 4 + 4 * i && $urandom_range(1, 0) == 1) begin
          age = age - 5;
          chain_stamps[port][i] = chain_stamps[port][i+1];
        end else begin
          age = age - 4;
          chain_stamps[port][i] = chain_stamps[port][i+1] - 1;
        end
      end
      chain_place(port, chain_column[port], chain_row[port]);
      chain_active[port] = chain_port.size();
      chain_left[port] = length;

      // idle frames after the chain, up to twice the mean that chain_rate asks for
      chain_gap[port] = $urandom_range((2 * length * (100 - chain_rate) + chain_rate / 2) / chain_rate, 0);
      chain_port.push_back(port);
      chain_start.push_back(chain_hits[port].size());
      chain_count.push_back(0);
    endfunction

    function logic [127:0] chain_slot(int at_edge);
      logic [127:0] slot;
      chain_hit_t hit;
      int id;
      slot = IDLE_SLOT;
      for (int port = 0; port < 4; port++) begin
        if (!traffic_ports[port]) continue;
        if (chain_left[port] == 0) begin
          if (chains_held) continue;
          if (chain_gap[port] > 0) begin
            chain_gap[port]--;
            continue;
          end
          chain_begin(port, at_edge);
        end
        id = chain_active[port];
        hit.column = chain_column[port];
        hit.row = chain_row[port] + chain_count[id];
        hit.charge = 1 + ((hit.column + hit.row + port) % 15);
        hit.crossing = chain_stamps[port][chain_count[id]];
        hit.sampled = at_edge + 4;
        hit.first_beat = edge_time(at_edge);
        hit.last_beat = edge_time(at_edge + 4);
        chain_hits[port].push_back(hit);
        chain_count[id] = chain_count[id] + 1;
        chain_left[port] = chain_left[port] - 1;
        slot = slot_with_hit(slot, port, hit_word(hit.column, hit.row, hit.charge, stamp_of(hit.crossing)));
      end
      return slot;
    endfunction

    // a chain of one hit on port, sent in the frame whose beat 0 is sampled at edge at_edge
    function void add_lone_chain(inout logic [127:0] slot, input int port, input int at_edge, input int hit_crossing);
      chain_hit_t hit;
      chain_place(port, hit.column, hit.row);
      hit.charge = 1 + ((hit.column + hit.row + port) % 15);
      hit.crossing = hit_crossing;
      hit.sampled = at_edge + 4;
      hit.first_beat = edge_time(at_edge);
      hit.last_beat = edge_time(at_edge + 4);
      chain_port.push_back(port);
      chain_start.push_back(chain_hits[port].size());
      chain_count.push_back(1);
      chain_hits[port].push_back(hit);
      slot = slot_with_hit(slot, port, hit_word(hit.column, hit.row, hit.charge, stamp_of(hit.crossing)));
    endfunction

    function chain_hit_t chain_hit(int id, int index);
      return chain_hits[chain_port[id]][chain_start[id] + index];
    endfunction

    // cluster of hits from to to of a chain
    function cluster_t chain_cluster(int id, int from, int to);
      cluster_t cluster;
      chain_hit_t hit;
      cluster = cluster_empty();
      for (int i = from; i <= to; i++) begin
        hit = chain_hit(id, i);
        cluster = cluster_add(cluster, chain_port[id], hit.column, hit.row, hit.charge, hit.crossing);
      end
      return cluster;
    endfunction

    // isolated hits are expected as records, random ones are not
    function logic [127:0] traffic_slot(int at_edge);
      logic [127:0] slot;
      if (traffic_chains) return chain_slot(at_edge);
      slot = IDLE_SLOT;
      for (int port = 0; port < 4; port++) begin
        if (!traffic_ports[port]) continue;
        if (traffic_random) begin
          if ($urandom_range(3, 0) != 0) add_random_hit(slot, port, at_edge);
        end else begin
          add_isolated(slot, port, at_edge, 1'b1);
        end
      end
      if (traffic_random && $urandom_range(39, 0) == 0) slot[120+$urandom_range(4, 0)] = 1'b1;
      return slot;
    endfunction

    task traffic_start(logic [3:0] ports, bit random);
      wait_queue_empty();
      traffic_ports = ports;
      traffic_random = random;
      traffic_on = 1'b1;
    endtask

    function void traffic_stop();
      traffic_on = 1'b0;
    endfunction

    // frame of four isolated hits with a given stamp on the chip's own crossing scale
    task isolated_frame_at(output logic [127:0] slot, input int chip_crossing, input int epoch);
      int column;
      int row;
      int charge;
      slot = IDLE_SLOT;
      for (int port = 0; port < 4; port++) begin
        next_pixel(port, column, row);
        charge = 1 + ((column + row) % 15);
        slot = slot_with_hit(slot, port, hit_word(column, row, charge, chip_crossing - epoch));
      end
    endtask

    function logic [47:0] frame_record(logic [127:0] slot, int port, int epoch);
      logic [29:0] hit;
      cluster_t cluster;
      hit = slot[port*30+:30];
      cluster = cluster_add(cluster_empty(), port, int'(hit[29:21]), int'(hit[20:12]), int'(hit[11:8]),
                            int'(hit[7:0]) + epoch);
      return cluster_record(cluster, epoch);
    endfunction

    // records of a frame sent right after a reset: all four or none
    task first_frame_outcome(string what, logic [127:0] slot, int epoch, int first, int last,
                                       bit must_take, output int taken);
      int found;
      found = 0;
      for (int port = 0; port < 4; port++) begin
        for (int r = first; r < last; r++) begin
          if (records[r] == frame_record(slot, port, epoch)) found++;
        end
      end
      taken = found;
      if (found != 0 && found != 4) fail($sformatf("%s: %0d of the 4 hits of the first frame left records", what,
                                                   found));
      if (must_take && found != 4) fail($sformatf("%s: the first frame after the reset was not taken", what));
      $display("%s: first frame after the reset %s", what, (found == 4) ? "taken" : "dropped");
    endtask

    // records received in a window of time
    function int records_started_after(realtime from);
      int count;
      count = 0;
      foreach (record_times[i]) if (record_times[i] > from) count++;
      return count;
    endfunction

    // workload

    task test_workload();
      bring_up(16, "workload");
      play_case("workload", 1'b1);
    endtask

    // SPI and registers

    task test_spi();
      logic [31:0] value;
      logic [47:0] in_bits;
      counters_t counters;
      realtime clear_end;
      realtime read_start;
      logic [31:0] busy;
      logic [31:0] previous;
      int elapsed;
      logic [31:0] config_value;
      int addresses[8] = '{'h0C, 'h0D, 'h10, 'h20, 'h3F, 'h40, 'h55, 'h7F};
      int latencies[5] = '{1, 5, 31, 16, 0};
      int short_frames[4] = '{47, 40, 8, 1};

      // access right after rst_n
      pulse_rst_n(200.0);
      monitors_on = 1'b1;
      expect_register(ADDR_ID, CHIP_ID, "ID read at once after rst_n");
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after rst_n");
      expect_register(ADDR_WINDOW_LATENCY, 32'd16, "WINDOW_LATENCY after rst_n");
      wait_core_ready("spi");
      expect_register(ADDR_STATUS, 32'h8, "STATUS after rst_n");
      read_counters(counters);
      check_value("HITS_TAKEN after rst_n", counters.hits_taken, 0);
      check_value("LOST_HITS after rst_n", counters.lost_hits, 0);
      check_value("LATE_HITS after rst_n", counters.late_hits, 0);
      check_value("RECORDS after rst_n", counters.records, 0);
      check_value("EVICT_DROPS after rst_n", counters.evict_drops, 0);
      check_value("LABEL_WAITS after rst_n", counters.label_waits, 0);
      check(counters.busy_cycles >= 256, $sformatf("BUSY_CYCLES after rst_n is %0d, the row buffer clear alone is 256",
                                                   counters.busy_cycles));
      reg_read(ADDR_CONFIG, value);
      check(value[31:8] == 0 && value[7:0] >= 64 && value[7:0] <= 128,
            $sformatf("CONFIG reads 0x%08h, LIVE_LABELS must be 64 to 128", value));

      // read and write back
      foreach (latencies[i]) begin
        reg_write(ADDR_WINDOW_LATENCY, 32'(latencies[i]));
        expect_register(ADDR_WINDOW_LATENCY, 32'(latencies[i]), "WINDOW_LATENCY read back");
      end
      reg_write(ADDR_WINDOW_LATENCY, 32'hFFFF_FFE3);
      expect_register(ADDR_WINDOW_LATENCY, 32'h3, "WINDOW_LATENCY keeps bits 4:0 only");
      reg_write(ADDR_CONTROL, 32'hFFFF_FFF3);
      expect_register(ADDR_CONTROL, 32'h3, "CONTROL with both soft resets");
      reg_write(ADDR_CONTROL, CONTROL_COUNTER_CLEAR);
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after counter_clear");
      wait_core_ready("spi after soft resets");

      // read-only registers
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_HITS_TAKEN, 32'h1234_5678);
      reg_write(ADDR_LOST_HITS, 32'h1234_5678);
      reg_write(ADDR_LATE_HITS, 32'h1234_5678);
      reg_write(ADDR_RECORDS, 32'h1234_5678);
      reg_write(ADDR_EVICT_DROPS, 32'h1234_5678);
      reg_write(ADDR_LABEL_WAITS, 32'h1234_5678);
      reg_write(ADDR_CONFIG, 32'h0);
      expect_register(ADDR_ID, CHIP_ID, "ID after a write");
      expect_register(ADDR_STATUS, 32'h8, "STATUS after a write");
      expect_register(ADDR_HITS_TAKEN, 32'h0, "HITS_TAKEN after a write");
      expect_register(ADDR_LOST_HITS, 32'h0, "LOST_HITS after a write");
      expect_register(ADDR_LATE_HITS, 32'h0, "LATE_HITS after a write");
      expect_register(ADDR_RECORDS, 32'h0, "RECORDS after a write");
      expect_register(ADDR_EVICT_DROPS, 32'h0, "EVICT_DROPS after a write");
      expect_register(ADDR_LABEL_WAITS, 32'h0, "LABEL_WAITS after a write");
      reg_read(ADDR_CONFIG, config_value);
      check_value("CONFIG after a write", config_value, value);

      // unused addresses
      set_latency(9);
      foreach (addresses[i]) reg_write(7'(addresses[i]), 32'hFFFF_FFFF);
      foreach (addresses[i]) expect_register(7'(addresses[i]), 32'h0, "unused address");
      expect_register(ADDR_WINDOW_LATENCY, 32'd9, "WINDOW_LATENCY after writes to unused addresses");
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writes to unused addresses");

      // short frames do nothing, bits past 48 are ignored
      foreach (short_frames[i]) begin
        spi_frame({1'b1, ADDR_WINDOW_LATENCY, 8'h00, 32'd20}, short_frames[i], in_bits);
        expect_register(ADDR_WINDOW_LATENCY, 32'd9,
                        $sformatf("WINDOW_LATENCY after a %0d-bit write frame", short_frames[i]));
      end
      spi_frame({1'b1, ADDR_CONTROL, 8'h00, 32'h1}, 47, in_bits);
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a 47-bit write frame");
      spi_frame({1'b1, ADDR_WINDOW_LATENCY, 8'h00, 32'd21}, 56, in_bits);
      expect_register(ADDR_WINDOW_LATENCY, 32'd21, "WINDOW_LATENCY after a 56-bit write frame");
      spi_frame({1'b0, ADDR_ID, 8'h00, 32'h0}, 24, in_bits);
      expect_register(ADDR_ID, CHIP_ID, "ID after a 24-bit read frame");
      set_latency(16);

      // access right after each soft reset
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET);
      expect_register(ADDR_STATUS, 32'h0, "STATUS in core soft reset");
      reg_write(ADDR_CONTROL, 32'h0);
      expect_register(ADDR_STATUS, 32'h0, "STATUS read at once after the core soft reset, during the clear");
      wait_core_ready("spi after core soft reset");
      reg_write(ADDR_CONTROL, CONTROL_PORT_RESET);
      reg_write(ADDR_CONTROL, 32'h0);
      expect_register(ADDR_ID, CHIP_ID, "ID read at once after the port soft reset");
      expect_register(ADDR_STATUS, 32'h8, "STATUS after the port soft reset");

      // counters in traffic, and their clear
      start_epoch();
      isolated_check("spi traffic", 10, 4'b1111);
      read_counters(counters);
      check_value("HITS_TAKEN after traffic", counters.hits_taken, 40);
      check_value("RECORDS after traffic", counters.records, 40);
      clear_counters();
      clear_end = frame_ended;
      reg_read(ADDR_BUSY_CYCLES, busy);
      read_start = frame_started;
      read_counters(counters);
      check_value("HITS_TAKEN after counter_clear", counters.hits_taken, 0);
      check_value("RECORDS after counter_clear", counters.records, 0);
      check_value("LOST_HITS after counter_clear", counters.lost_hits, 0);

      // idle, every crossing costs one close token and so one busy cycle; the clear lands at the 48th
      // rising spi_sclk edge and the read at the 8th
      elapsed = int'((read_start + 795.0 - (clear_end - 155.0)) / PORT_PERIOD);
      check(busy + 4 >= elapsed && busy <= 2 * elapsed + 4,
            $sformatf("BUSY_CYCLES %0d over %0d idle crossings after counter_clear", busy, elapsed));

      // more idle reads at shifting distances, each within the same bounds and none below the one before
      previous = busy;
      for (int i = 0; i < 6; i++) begin
        wait_crossings(i + 1);
        reg_read(ADDR_BUSY_CYCLES, busy);
        elapsed = int'((frame_started + 795.0 - (clear_end - 155.0)) / PORT_PERIOD);
        check(busy >= previous && busy + 4 >= elapsed && busy <= 2 * elapsed + 4,
              $sformatf("BUSY_CYCLES %0d over %0d idle crossings after counter_clear, %0d at the read before",
                        busy, elapsed, previous));
        previous = busy;
      end
      wait_quiet(5);
      check_value("records sent after the counters", records.size(), 40);
    endtask

    // time from the close of a lone hit's window to its tx_frame, at one phase of the core clock against
    // clk_port (the two clocks repeat every three crossings)
    task lone_record_latency(int phase, string what, output realtime latency);
      logic [127:0] slot;
      int at_edge;
      int first;
      latency = -1.0;
      wait_quiet(5);
      do wait_frame(); while ((frame_crossing + 5) % 3 != phase);
      at_edge = frame_crossing + 5;
      slot = IDLE_SLOT;
      add_isolated(slot, 0, at_edge, 1'b1);
      first = records.size();
      slot_queue.push_back(slot);
      wait_records(first + 1, window_latency + 40, what);
      if (records.size() <= first) return;
      latency = record_times[first] - edge_time(at_edge + 1 + window_latency);
      compare_exact(what, first);
    endtask

    // The port domain leaves rst_n at the second clk_port edge after rst_n rises and its Gray state first
    // steps at the third, so the chip counts as if bcr had been high at the second edge. A lone record then
    // leaves at the same point of its window as after a real bcr, to the clk_port edge.
    task reset_count();
      realtime reference[3];
      realtime latency;
      int release_edge;
      for (int phase = 0; phase < 3; phase++)
        lone_record_latency(phase, "record timing after bcr", reference[phase]);
      hold_driver();
      set_rst_n(1'b0);
      epoch_valid = 1'b0;
      window_latency = 16;
      wait_crossings(8);
      release_edge = crossing + 2;
      set_rst_n(1'b1, edge_time(release_edge) + PORT_PERIOD / 2.0);
      epoch_base = release_edge + 2;
      epoch_valid = 1'b1;
      bcr_edges.push_back(epoch_base);
      release_driver();
      wait_core_ready("count after rst_n");
      for (int phase = 0; phase < 3; phase++) begin
        lone_record_latency(phase, "record timing after rst_n", latency);
        check(latency > reference[phase] - PORT_PERIOD / 2.0 && latency < reference[phase] + PORT_PERIOD / 2.0,
              $sformatf("count after rst_n: record %0.1f ns after its close, %0.1f ns after a bcr at phase %0d",
                        latency, reference[phase], phase));
      end
    endtask

    // Port 2 alone during the row buffer clear after a core soft reset. Its buffer holds eight hits, so of
    // ten the ninth and tenth are lost there. Each hit is stamped at its own frame's beat 0 (a = 4) and keeps
    // the crossing that its receiver gave it at the write. The clear ends about 77 crossings after the write
    // lands and the eighth frame starts about 43 after it, so at latency 16 all eight buffered hits are late.
    // A frame after the clear shows that the buffer drained and takes hits again.
    task receiver_overflow();
      counters_t start_counts;
      counters_t end_counts;
      logic [127:0] slot;
      int first;
      int first_beat;
      wait_quiet(5);
      read_counters(start_counts);
      first = records.size();
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET);
      hold_driver();
      reg_write(ADDR_CONTROL, 32'h0);
      first_beat = crossing + 2;
      for (int s = 0; s < 10; s++) begin
        slot = IDLE_SLOT;
        add_isolated(slot, 2, first_beat + 5 * s, 1'b0);
        slot_queue.push_back(slot);
      end
      release_driver();
      wait_core_ready("port 2 overflow");
      send_isolated(1, 4'b0100);
      wait_records(first + 1, window_latency + 40, "port 2 overflow");
      wait_crossings(window_latency + 10);
      wait_quiet(10);
      compare_exact("port 2 overflow during the clear", first);
      read_counters(end_counts);
      check_value("port 2 overflow: hits taken", end_counts.hits_taken - start_counts.hits_taken, 1);
      check_value("port 2 overflow: lost hits", end_counts.lost_hits - start_counts.lost_hits, 10);
      check_value("port 2 overflow: late hits", end_counts.late_hits - start_counts.late_hits, 8);
      check_value("port 2 overflow: records counted", end_counts.records - start_counts.records, 1);
    endtask

    // A visit to scan mode under rst_n, as a tester makes it. Every reset then comes from rst_n directly and
    // scan_en opens the clock gates, so while rst_n is high nothing at the outputs is judged (after scan
    // insertion the flip-flops shift). While rst_n is low the port domain and the SPI logic are in reset, so
    // tx_frame, spi_miso and the record bits of tx_data must be 0; tx_data[5:0] carry the scan outputs and
    // are left alone. Back in functional mode, one more rst_n must start the chip as after power-up.
    function void check_outputs_reset(string what);
      check(tx_frame_now === 1'b0 && tx_data_now[15:6] === '0 && spi_miso_now === 1'b0,
            $sformatf("%s: tx_frame %b, tx_data %h, spi_miso %b under rst_n", what, tx_frame_now, tx_data_now,
                      spi_miso_now));
    endfunction

    task scan_visit();
      counters_t counters;
      hold_driver();
      monitors_on = 1'b0;
      set_rst_n(1'b0);
      epoch_valid = 1'b0;
      window_latency = 16;
      wait_crossings(4);
      pin_test_mode = 1'b1;
      wait_crossings(4);
      check_outputs_reset("test_mode set");

      // shift for a while, then reset the shifted state
      pin_scan_en = 1'b1;
      wait_crossings(1);
      set_rst_n(1'b1);
      wait_crossings(12);
      set_rst_n(1'b0);
      wait_crossings(2);
      check_outputs_reset("rst_n after a shift");
      pin_scan_en = 1'b0;
      wait_crossings(2);
      pin_test_mode = 1'b0;
      wait_crossings(4);
      check_outputs_reset("test_mode cleared");

      set_rst_n(1'b1);
      monitors_on = 1'b1;
      flush_records();
      forget_expected();
      release_driver();
      expect_register(ADDR_ID, CHIP_ID, "ID after scan and rst_n");
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after scan and rst_n");
      expect_register(ADDR_WINDOW_LATENCY, 32'd16, "WINDOW_LATENCY after scan and rst_n");
      wait_core_ready("after scan and rst_n");
      expect_register(ADDR_STATUS, 32'h8, "STATUS after scan and rst_n");
      read_counters(counters);
      check_value("HITS_TAKEN after scan and rst_n", counters.hits_taken, 0);
      check_value("LOST_HITS after scan and rst_n", counters.lost_hits, 0);
      check_value("RECORDS after scan and rst_n", counters.records, 0);
      start_epoch();
      isolated_check("after scan and rst_n", 10, 4'b1111);
    endtask

    // each reset alone, in traffic

    task test_resets();
      counters_t start_counts;
      counters_t end_counts;
      logic [31:0] value;
      logic [31:0] second;
      logic [127:0] first_slot;
      logic [127:0] second_slot;
      int first;
      int at_reset;
      int taken;
      int saved_pool[4];
      int stamp_crossing;
      int epoch;
      int count_start;
      int first_beat;
      int second_beat;
      realtime write_end;
      realtime reset_effective;

      bring_up(16, "resets");
      isolated_check("before the resets", 20, 4'b1111);
      reset_count();
      receiver_overflow();

      // rst_n alone: everything starts afresh, C and B count from 0
      first = records.size();
      set_latency(12);
      traffic_start(4'b1111, 1'b0);
      wait_crossings(60);
      truncation_allowed = 1'b1;
      set_rst_n(1'b0);
      epoch_valid = 1'b0;
      at_reset = records.size();
      traffic_stop();
      hold_driver();
      slot_queue.delete();
      wait_crossings(8);
      compare_subset("records before rst_n", first, at_reset);

      // The chip counts from 0 at the second clk_port edge after rst_n rises. The first frame goes at once and
      // waits through the row buffer clear (about 77 crossings), so its hits are dropped in reset or late. The
      // second starts about 70 crossings into the count, shortly before the clear ends, and must be taken.
      set_rst_n(1'b1);
      window_latency = 16;
      count_start = crossing - 2;
      while (edge_time(count_start) <= reset_applied) count_start++;
      count_start++;
      first_beat = crossing + 2;
      second_beat = first_beat + 5 * ((count_start + 70 - first_beat + 4) / 5);
      isolated_frame_at(first_slot, first_beat - count_start, 0);
      isolated_frame_at(second_slot, second_beat - count_start, 0);
      slot_queue.push_back(first_slot);
      for (int s = first_beat + 5; s < second_beat; s += 5) slot_queue.push_back(IDLE_SLOT);
      slot_queue.push_back(second_slot);
      release_driver();
      expect_register(ADDR_ID, CHIP_ID, "ID read at once after rst_n in traffic");
      expect_register(ADDR_WINDOW_LATENCY, 32'd16, "WINDOW_LATENCY back at its reset value after rst_n");
      wait_core_ready("after rst_n in traffic");
      truncation_allowed = 1'b0;
      wait_crossings(40);
      wait_quiet(10);
      for (int port = 0; port < 4; port++)
        expect_record(second_beat - count_start, frame_record(second_slot, port, 0));
      compare_exact("frames right after rst_n", at_reset);
      read_counters(end_counts);
      check_value("HITS_TAKEN after rst_n in traffic", end_counts.hits_taken, 4);
      check(end_counts.late_hits == 0 || end_counts.late_hits == 4,
            $sformatf("LATE_HITS after rst_n in traffic is %0d, expected 0 or the 4 hits of the first frame",
                      end_counts.late_hits));
      check_value("LOST_HITS after rst_n in traffic", end_counts.lost_hits, end_counts.late_hits);
      $display("rst_n: first frame after the reset %s", (end_counts.late_hits == 4) ? "late" : "dropped in reset");
      start_epoch();
      isolated_check("after rst_n", 10, 4'b1111);

      // core soft reset alone: counters, latency and the crossing count go on
      set_latency(16);
      foreach (saved_pool[i]) saved_pool[i] = pool_index[i];
      read_counters(start_counts);
      first = records.size();
      traffic_start(4'b1111, 1'b0);
      wait_crossings(60);
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET);
      write_end = frame_ended;
      reset_effective = write_end - 155.0 + 100.0;
      traffic_stop();
      hold_driver();
      slot_queue.delete();
      reg_read(ADDR_HITS_TAKEN, value);
      wait_crossings(20);
      reg_read(ADDR_HITS_TAKEN, second);
      check(value >= start_counts.hits_taken, "core soft reset cleared HITS_TAKEN");
      check_value("HITS_TAKEN while the core is in reset", second, value);
      expect_register(ADDR_WINDOW_LATENCY, 32'd16, "WINDOW_LATENCY in core soft reset");
      check_value("records started after the core soft reset took hold", records_started_after(reset_effective), 0);
      at_reset = records.size();
      compare_subset("records before the core soft reset", first, at_reset);

      // same pixels again, stamps of the running epoch, no bcr
      foreach (saved_pool[i]) pool_index[i] = saved_pool[i];
      reg_read(ADDR_LATE_HITS, value);
      read_counters(start_counts);
      reg_write(ADDR_CONTROL, 32'h0);

      // The write lands 155 ns before its frame ends and the clear takes 256 core cycles, 77 crossings, after
      // it. The first frame goes at once, waits in the receivers through the clear and is late. The second
      // starts 70 to 74 crossings after the landing, on the pixels of the traffic before the reset, and
      // must be taken.
      stamp_crossing = crossing - int'(($realtime - frame_ended + 155.0) / PORT_PERIOD) + 70;
      first_beat = crossing + 2;
      second_beat = first_beat + 5 * ((stamp_crossing - first_beat + 4) / 5);
      isolated_frame_at(second_slot, second_beat - epoch_base, 0);
      isolated_frame_at(first_slot, first_beat - epoch_base, 0);
      slot_queue.push_back(first_slot);
      for (int s = first_beat + 5; s < second_beat; s += 5) slot_queue.push_back(IDLE_SLOT);
      slot_queue.push_back(second_slot);
      release_driver();
      expect_register(ADDR_STATUS, 32'h0, "STATUS read at once after the core soft reset, during the clear");
      wait_core_ready("after core soft reset in traffic");
      wait_crossings(40);
      wait_quiet(10);
      for (int port = 0; port < 4; port++)
        expect_record(second_beat, frame_record(second_slot, port, 0));
      compare_exact("frame right after the core soft reset", at_reset);
      read_counters(end_counts);
      check_value("HITS_TAKEN after the core soft reset", end_counts.hits_taken - start_counts.hits_taken, 4);
      check_value("LATE_HITS after the core soft reset", end_counts.late_hits - start_counts.late_hits, 4);
      check_value("LOST_HITS after the core soft reset", end_counts.lost_hits - start_counts.lost_hits, 4);
      isolated_check("after the core soft reset, no bcr", 10, 4'b1111);

      // port soft reset alone: crossing count, window closes and the record queue go on
      read_counters(start_counts);
      first = records.size();
      truncation_allowed = 1'b1;
      traffic_start(4'b1111, 1'b0);
      wait_crossings(60);
      reg_write(ADDR_CONTROL, CONTROL_PORT_RESET);
      write_end = frame_ended;
      reset_effective = write_end - 155.0 + 100.0;
      traffic_stop();
      hold_driver();
      slot_queue.delete();
      reg_read(ADDR_HITS_TAKEN, value);
      wait_crossings(20);
      reg_read(ADDR_HITS_TAKEN, second);
      check_value("HITS_TAKEN while the port domain is in reset", second, value);
      check_value("records started in port soft reset", records_started_after(reset_effective), 0);
      reg_write(ADDR_CONTROL, 32'h0);
      epoch = epoch_base;
      isolated_frame_at(first_slot, crossing + 1 - epoch, 0);
      slot_queue.push_back(first_slot);
      release_driver();
      at_reset = records.size();
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL read at once after the port soft reset");
      truncation_allowed = 1'b0;
      wait_crossings(window_latency + 30);
      wait_quiet(10);
      first_frame_outcome("port soft reset", first_slot, 0, at_reset, records.size(), 1'b0, taken);
      if (taken != 0) begin
        for (int port = 0; port < 4; port++) begin
          for (int r = at_reset; r < records.size(); r++) begin
            if (records[r] == frame_record(first_slot, port, 0)) begin
              records.delete(r);
              record_times.delete(r);
              break;
            end
          end
        end
      end
      compare_subset("records around the port soft reset", first, records.size());
      isolated_check("after the port soft reset, no bcr", 10, 4'b1111);
      read_counters(end_counts);
      check_value("LOST_HITS over the port soft reset", end_counts.lost_hits - start_counts.lost_hits, 0);
      check_value("LATE_HITS over the port soft reset", end_counts.late_hits - start_counts.late_hits, 0);
      scan_visit();
      for (int round = 0; round < 2; round++) port_reset_chains(round);
    endtask

    // resets at their minimum length, from random states, at every phase of a crossing

    // After rst_n the counters start from 0, and a soft reset leaves them running. The exact records already
    // show that every hit was taken, so only LOST_HITS is read. The row buffer clear takes about 2 us after
    // the release, so the first STATUS read waits for it. Nothing from before rst_n may leave after it.
    int records_at_release = 0;

    task min_check(string what, bit after_rst_n);
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      int first;
      lost_before = '0;
      wait_crossings(60);
      wait_core_ready(what);
      if (after_rst_n) begin
        check_value({what, ": records sent after rst_n"}, records.size() - records_at_release, 0);
        flush_records();
        start_epoch();
      end else begin
        wait_crossings(window_latency + 30);
        wait_quiet(10);
        reg_read(ADDR_LOST_HITS, lost_before);
      end
      forget_expected();
      flush_records();
      first = records.size();
      send_isolated(3, 4'b1111);
      wait_records(first + 12, window_latency + 60, what);
      wait_quiet(8);
      compare_exact(what, first);
      reg_read(ADDR_LOST_HITS, lost_after);
      check_value({what, ": lost hits"}, lost_after - lost_before, 0);
    endtask

    // traffic stops as rst_n falls, so that no hit can reach the chip after the release
    task min_rst_n_at(realtime when, string what);
      truncation_allowed = 1'b1;
      set_rst_n(1'b0, when);
      traffic_stop();
      epoch_valid = 1'b0;
      window_latency = 16;
      set_rst_n(1'b1, reset_applied + 100.0);
      records_at_release = records.size();
      hold_driver();
      slot_queue.delete();
      release_driver();
      truncation_allowed = 1'b0;
      min_check(what, 1'b1);
    endtask

    // two back-to-back SPI frames set and clear the bits, the shortest soft reset there is
    task min_soft_at(realtime when, logic [31:0] bits, string what);
      logic [47:0] in_bits;
      truncation_allowed = 1'b1;
      spi_wait(spi_write_at(when - 4795.0, ADDR_CONTROL, bits, what), in_bits);
      reg_write(ADDR_CONTROL, 32'h0);
      traffic_stop();
      wait_crossings(8);
      truncation_allowed = 1'b0;
      min_check(what, 1'b0);
    endtask

    task test_reset_min();
      realtime record_latency;
      int at_edge;
      int phase;
      int first;
      logic [127:0] slot;

      bring_up(16, "reset_min");

      // rst_n against a frame: beats, FIFO write and pointer synchronizer, at three core phases each
      for (int k = 0; k < 18; k++) begin
        traffic_start(4'b1111, 1'b1);
        wait_crossings(20 + $urandom_range(40, 0));
        wait_frame();
        min_rst_n_at(edge_time(frame_crossing) + 0.7 + k * PORT_PERIOD / 3.0,
                     $sformatf("rst_n at %0d/3 crossings after beat 0", k));
      end

      // rst_n against a record: find its timing once, then sweep the reset across it
      wait_quiet(5);
      wait_frame();
      at_edge = frame_crossing + 5;
      phase = at_edge % 3;
      slot = IDLE_SLOT;
      add_isolated(slot, 0, at_edge, 1'b1);
      first = records.size();
      slot_queue.push_back(slot);
      wait_records(first + 1, 80, "record timing");
      if (records.size() <= first) return;
      record_latency = record_times[first] - edge_time(at_edge);
      compare_exact("record timing", first);
      for (int k = -9; k < 9; k++) begin
        traffic_start(4'b1111, 1'b1);
        wait_crossings(20 + $urandom_range(30, 0));
        traffic_stop();
        wait_crossings(window_latency + 8);
        do wait_frame(); while ((frame_crossing + 5) % 3 != phase);
        at_edge = frame_crossing + 5;
        slot = IDLE_SLOT;
        add_isolated(slot, 1, at_edge, 1'b0);
        slot_queue.push_back(slot);
        min_rst_n_at(edge_time(at_edge) + record_latency + 0.7 + k * PORT_PERIOD / 3.0,
                     $sformatf("rst_n at %0d/3 crossings from a record's tx_frame", k));
      end

      // soft resets alone and together, against a frame
      for (int k = 0; k < 6; k++) begin
        traffic_start(4'b1111, 1'b1);
        wait_crossings(10);
        wait_frame();
        min_soft_at(edge_time(frame_crossing + 200) + 0.7 + k * PORT_PERIOD * 5.0 / 6.0, CONTROL_CORE_RESET,
                    $sformatf("core soft reset at %0d/6 of a frame", k));
        traffic_start(4'b1111, 1'b1);
        wait_crossings(10);
        wait_frame();
        min_soft_at(edge_time(frame_crossing + 200) + 0.7 + k * PORT_PERIOD * 5.0 / 6.0, CONTROL_PORT_RESET,
                    $sformatf("port soft reset at %0d/6 of a frame", k));
        traffic_start(4'b1111, 1'b1);
        wait_crossings(10);
        wait_frame();
        min_soft_at(edge_time(frame_crossing + 200) + 0.7 + k * PORT_PERIOD * 5.0 / 6.0,
                    CONTROL_CORE_RESET | CONTROL_PORT_RESET, $sformatf("both soft resets at %0d/6 of a frame", k));
      end

      // rst_n while both soft reset bits are set clears them
      traffic_start(4'b1111, 1'b1);
      wait_crossings(30);
      truncation_allowed = 1'b1;
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET | CONTROL_PORT_RESET);
      wait_frame();
      min_rst_n_at(edge_time(frame_crossing) + 5.7, "rst_n during both soft resets");
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after rst_n during both soft resets");
    endtask

    // resets across the crossings, at every phase of clk_core

    localparam int KIND_RST_N = 0;
    localparam int KIND_PORT = 1;
    localparam int KIND_CORE = 2;
    localparam int KIND_BOTH = 3;
    localparam int SWEEP_STEPS = 15;
    localparam real SWEEP_STEP = 7.0;

    // A soft reset reaches its domain through the SPI request synchronizer (up to four core cycles after the
    // 48th rising spi_sclk edge) and, for the port domain, asserts at once; 150 ns covers that with margin.
    localparam real SOFT_RESET_TAKES = 150.0;

    // records of the planned frames of one point: 0 held in the pipeline, 1 in the output crossing, 2 in
    // the receiver crossing, 3 across the release, 4 after the release. For rst_n and the port soft reset
    // frame 2 carries an invalid hit, whose drop event crosses to the core as the reset comes.
    logic [47:0] point_records[5][4];
    int record_lead = 0;

    task plan_start();
      hold_driver();
      frame_plan.delete();
      plan_on = 1'b1;
      release_driver();
    endtask

    function void plan_stop();
      plan_on = 1'b0;
    endfunction

    // four isolated hits in the frame whose beat 0 is sampled at edge at, stamped at crossing stamp of epoch;
    // with invalid set, port 0 sends row 300 instead, which no record can match
    function void plan_frame(int at, int stamp, int epoch, int group, bit invalid = 1'b0);
      logic [127:0] slot;
      int column;
      int row;
      int charge;
      cluster_t cluster;
      slot = IDLE_SLOT;
      for (int port = 0; port < 4; port++) begin
        next_pixel(port, column, row);
        charge = 1 + ((column + row + port) % 15);
        if (invalid && port == 0) row = 300;
        slot = slot_with_hit(slot, port, hit_word(column, row, charge, stamp - epoch));
        cluster = cluster_add(cluster_empty(), port, column, row, charge, stamp);
        point_records[group][port] = (invalid && port == 0) ? '1 : cluster_record(cluster, epoch);
      end
      frame_plan[at] = slot;
    endfunction

    // Crossings from a frame's stamp to the tx_frame of its first record, rounded to a multiple of three, so
    // that the first of four records leaves about 50 ns before the planning edge at the same core phase.
    task measure_record_lead();
      int at;
      int first;
      realtime lead;
      wait_crossings(window_latency + 10);
      plan_start();
      at = crossing + 20;
      while (at % 3 != 0) at++;
      plan_frame(at, at, epoch_base, 1);
      first = records.size();
      wait_records(first + 4, window_latency + 70, "record lead");
      plan_stop();
      wait_quiet(6);
      for (int port = 0; port < 4; port++) expect_record(at, point_records[1][port]);
      compare_exact("record lead", first);
      if (records.size() <= first) return;
      lead = record_times[first] - edge_time(at);
      record_lead = 3 * int'((lead + 50.0) / 75.0);
      $display("reset_phases: first record %0.1f ns after its stamp's edge, frames planned %0d crossings ahead", lead,
               record_lead);
    endtask

    // One reset at its minimum length, asserted phase ns after an anchor edge A less 12 ns. Frame 2 has its
    // last beat sampled at A, so the reset meets its hits in the receiver FIFOs; frame 1's four records leave
    // around A, so it meets them in the output FIFO and the serializer; frame 0 is in the cluster table,
    // waiting for its close. Frame 3 straddles the release and frame 4 comes 10 crossings after it. A soft
    // reset is set and cleared by back-to-back SPI frames (4950 ns, 198 clk_port and 660 clk_core periods,
    // so the release has the phase of the assertion). Returns how many records of each frame left.
    task reset_point(int kind, real phase, string what, output int received[5]);
      int anchor;
      int release_edge;
      int epoch;
      int third;
      int fourth;
      int count_start;
      int epoch_after;
      int end_edge;
      int first;
      int rises_first;
      int set_id;
      int clear_id;
      bit matched;
      bit found[5][4];
      realtime assert_time;
      realtime release_time;
      realtime quiet_after;
      logic [31:0] bits;
      logic [47:0] in_bits;

      plan_start();
      anchor = crossing + ((kind == KIND_RST_N) ? 60 : 200);
      while (anchor % 3 != 0) anchor++;
      assert_time = edge_time(anchor) - 12.0 + phase;
      epoch = epoch_base;
      plan_frame(anchor - record_lead, anchor - record_lead, epoch, 1);
      plan_frame(anchor - 15, anchor - 15, epoch, 0);
      plan_frame(anchor - 4, anchor - 4, epoch, 2, kind == KIND_RST_N || kind == KIND_PORT);
      first = records.size();
      rises_first = frame_rises.size();

      // rst_n: the chip counts from 0 again at the second clk_port edge after the release, and frames 3 and 4
      // are stamped on that count. Frame 4 starts at its crossing 70, so it waits only for the end of the row
      // buffer clear (about 77 crossings) and is taken at latency 16.
      if (kind == KIND_RST_N) begin
        release_time = assert_time + 100.0;
        schedule_rst_n(1'b0, assert_time);
        schedule_rst_n(1'b1, release_time);
        clear_id = spi_write_at(release_time + 1.0, ADDR_WINDOW_LATENCY, 32'd31,
                                {what, ": write in the first frame after rst_n"});
        count_start = anchor;
        while (edge_time(count_start) <= release_time) count_start++;
        count_start++;
        third = anchor + 7;
        fourth = count_start + 70;
        epoch_after = count_start;
        end_edge = fourth + 5 + 16 + 25;
      end else begin
        bits = (kind == KIND_PORT) ? CONTROL_PORT_RESET :
               (kind == KIND_CORE) ? CONTROL_CORE_RESET : CONTROL_CORE_RESET | CONTROL_PORT_RESET;
        release_time = assert_time + frame_length(48);
        // the clear follows the set back to back, its start taken from the set's so that rounding cannot
        // place it a fraction of a picosecond too early
        set_id = spi_write_at(assert_time - 4795.0, ADDR_CONTROL, bits, {what, ": set"});
        clear_id = spi_write_at(assert_time - 4795.0 + frame_length(48), ADDR_CONTROL, 32'h0, {what, ": clear"});
        release_edge = anchor + 198;

        // the port soft reset holds the deserializers, so frame 3's beat 0 meets its release; the core soft
        // reset holds the FIFO write side, so there its last beat does
        third = release_edge + ((kind == KIND_CORE) ? -1 : 3);
        fourth = release_edge + 13;
        epoch_after = epoch;

        // after a core reset the hits wait for the row buffer clear, which ends about 77 crossings after the
        // release, so frame 4 comes shortly before that
        if (kind != KIND_PORT) fourth = release_edge + 70;
        end_edge = fourth + 5 + window_latency + 15;
      end
      plan_frame(third, third, epoch_after, 3);
      plan_frame(fourth, fourth, epoch_after, 4);

      // a record cut by a port reset or rst_n is expected, one in the serializer at a core reset is finished
      #(assert_time - $realtime);
      truncation_allowed = (kind != KIND_CORE);
      if (kind == KIND_RST_N) begin
        epoch_valid = 1'b0;
        window_latency = 16;
      end
      #(release_time + 2.0 * PORT_PERIOD - $realtime);
      truncation_allowed = 1'b0;
      while (crossing < end_edge) wait_edge();
      wait_quiet(6);
      plan_stop();
      if (kind == KIND_RST_N) begin
        window_latency = 31;
      end else begin
        spi_wait(set_id, in_bits);
        if (in_bits !== 48'd0) fail({what, ": spi_miso not 0 during the write that sets the reset"});
      end
      spi_wait(clear_id, in_bits);
      if (in_bits !== 48'd0) fail({what, ": spi_miso not 0 during the write after the reset"});

      // every record one of the planned ones, none twice
      quiet_after = assert_time + ((kind == KIND_RST_N) ? 0.0 : SOFT_RESET_TAKES);
      foreach (found[i, j]) found[i][j] = 1'b0;
      for (int r = first; r < records.size(); r++) begin
        matched = 1'b0;
        for (int group = 0; group < 5; group++) begin
          for (int port = 0; port < 4; port++) begin
            if (!matched && records[r] == point_records[group][port]) begin
              matched = 1'b1;
              if (found[group][port]) fail($sformatf("%s: record %s of frame %0d sent twice", what,
                                                     record_text(records[r]), group));
              found[group][port] = 1'b1;
              if (kind == KIND_PORT && group == 0 && record_times[r] <= release_time)
                fail($sformatf("%s: record %s of frame 0 sent while the port domain was in reset", what,
                               record_text(records[r])));

              // the last beat is taken 2.5 clk_port periods after tx_frame rises, and a port reset cuts it
              if (kind != KIND_CORE && record_times[r] <= release_time &&
                  record_times[r] + 2.5 * PORT_PERIOD > quiet_after)
                fail($sformatf("%s: record %s finished %0.1f ns after the reset was set", what,
                               record_text(records[r]), record_times[r] + 2.5 * PORT_PERIOD - assert_time));
            end
          end
        end
        if (!matched) fail($sformatf("%s: record %s was never sent", what, record_text(records[r])));
      end

      // nothing starts on tx_data while the reset holds
      for (int i = rises_first; i < frame_rises.size(); i++) begin
        if (frame_rises[i] > quiet_after && frame_rises[i] <= release_time + PORT_PERIOD)
          fail($sformatf("%s: tx_frame rose %0.1f ns after the reset was set", what, frame_rises[i] - assert_time));
      end

      foreach (received[group]) begin
        received[group] = 0;
        for (int port = 0; port < 4; port++) received[group] += found[group][port];
      end
      check_value({what, ": records of the frame after the release"}, received[4], 4);
      if (kind == KIND_PORT) begin
        check_value({what, ": records of the frame in the cluster table, kept by the record queue"}, received[0], 4);
      end else begin
        check_value({what, ": records of the frame in the cluster table"}, received[0], 0);
        check_value({what, ": records of the frame in the receiver crossing"}, received[2], 0);
        check_value({what, ": records of the frame across the release"}, received[3], 0);
      end
      $display("%s: records of frames 0 to 4: %0d %0d %0d %0d %0d", what, received[0], received[1], received[2],
               received[3], received[4]);
    endtask

    // A short burst of random traffic with random bcr, so that each sweep step starts from another state of
    // labels, table pages, queue and FIFO pointers and epoch
    task random_burst();
      traffic_start(4'($urandom_range(15, 1)), 1'b1);
      wait_crossings($urandom_range(40, 10));
      traffic_stop();
      wait_slots_sent();
      wait_crossings(window_latency + 12);
      wait_quiet(6);
    endtask

    // rst_n, the port soft reset, the core soft reset and both at one phase, each from random traffic. rst_n
    // clears the counters, so what follows it is exact; over a port soft reset every hit taken leaves as a
    // record; a core reset may discard hits it has taken and records it has counted, which bounds the
    // counts from both sides.
    task reset_step(int step);
      real phase;
      string what;
      int received[5];
      int low_taken;
      int high_taken;
      int low_records;
      int high_records;
      logic [31:0] taken;
      logic [31:0] counted;
      logic [31:0] lost;
      logic [31:0] lost_before;
      logic [31:0] late;
      logic [31:0] late_before;

      phase = step * SWEEP_STEP;
      random_burst();
      what = $sformatf("rst_n at %0.2f ns", phase);
      reset_point(KIND_RST_N, phase, what, received);
      reg_read(ADDR_HITS_TAKEN, taken);
      reg_read(ADDR_RECORDS, counted);
      reg_read(ADDR_LOST_HITS, lost);
      reg_read(ADDR_LATE_HITS, late);
      check_value({what, ": hits taken"}, taken, received[3] + received[4]);
      check_value({what, ": records counted"}, counted, received[3] + received[4]);
      check(late == 0 || late == 4, $sformatf("%s: late hits is %0d, expected 0 or the 4 hits of frame 3", what, late));
      check_value({what, ": lost hits"}, lost, late);
      expect_register(ADDR_WINDOW_LATENCY, 32'd31, {what, ": WINDOW_LATENCY written in the first frame after it"});
      start_epoch();

      random_burst();
      clear_counters();
      what = $sformatf("port soft reset at %0.2f ns", phase);
      reset_point(KIND_PORT, phase, what, received);
      reg_read(ADDR_HITS_TAKEN, taken);
      reg_read(ADDR_RECORDS, counted);
      reg_read(ADDR_LOST_HITS, lost);
      check_value({what, ": hits taken"}, taken, 8 + received[2] + received[3] + received[4]);
      check_value({what, ": records counted"}, counted, taken);
      check(lost <= 1, $sformatf("%s: lost hits is %0d, expected 0 or the invalid hit of frame 2", what, lost));
      if (lost == 1) $display("%s: invalid hit of frame 2 counted", what);
      else $display("%s: invalid hit of frame 2 not counted", what);

      random_burst();
      clear_counters();
      low_taken = 0;
      high_taken = 0;
      low_records = 0;
      high_records = 0;
      lost = '0;
      late = '0;
      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
        if (kind == KIND_CORE) what = $sformatf("core soft reset at %0.2f ns", phase);
        else what = $sformatf("both soft resets at %0.2f ns", phase);
        reset_point(kind, phase, what, received);
        low_taken += 8 + received[3] + received[4];
        high_taken += 12 + received[3] + received[4];
        low_records += received[1] + received[3] + received[4];
        high_records += 4 + received[3] + received[4];
        lost_before = lost;
        late_before = late;
        reg_read(ADDR_LOST_HITS, lost);
        reg_read(ADDR_LATE_HITS, late);
        check(late - late_before == 0 || late - late_before == 4,
              $sformatf("%s: late hits is %0d, expected 0 or the 4 hits of frame 3", what, late - late_before));
        check_value({what, ": lost hits"}, lost - lost_before, late - late_before);
      end
      reg_read(ADDR_HITS_TAKEN, taken);
      reg_read(ADDR_RECORDS, counted);
      what = $sformatf("core soft reset alone and with the port soft reset at %0.2f ns", phase);
      check(taken >= low_taken && taken <= high_taken,
            $sformatf("%s: %0d hits taken, expected %0d to %0d", what, taken, low_taken, high_taken));
      check(counted >= low_records && counted <= high_records,
            $sformatf("%s: %0d records counted, expected %0d to %0d", what, counted, low_records, high_records));
    endtask

    // spi_cs_n high between frames resets the SPI logic. Reads of ID cut after every rising edge from the end
    // of the command byte to past the first data bits, each followed at once by a full read, at four phases
    // of clk_core; then writes and random frames cut short. Port 0 carries isolated hits all along.
    task spi_cuts();
      logic [47:0] in_bits;
      logic [47:0] mask;
      logic [47:0] frame_bits;
      int cut_lengths[15] = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 22, 30, 47};
      int write_cuts[5] = '{9, 16, 17, 33, 47};
      int latency;
      int first;
      int cut_id;
      int read_id;
      int count;
      realtime start;
      string what;

      latency = $urandom_range(31, 20);
      set_latency(latency);
      first = records.size();
      traffic_start(4'b0001, 1'b0);
      foreach (cut_lengths[i]) begin
        count = cut_lengths[i];
        what = $sformatf("ID read cut after %0d bits", count);
        start = $realtime + 2.0 * SEQUENCER_POLL + (i % 4) * core_period / 4.0;
        cut_id = spi_frame_at(start, {1'b0, ADDR_ID, 8'h00, 32'h0}, count, what);
        read_id = spi_frame_at(start + frame_length(count), {1'b0, ADDR_WINDOW_LATENCY, 8'h00, 32'h0}, 48,
                               {what, ": next read"});
        spi_wait(cut_id, in_bits);
        mask = ~((48'd1 << (48 - count)) - 48'd1);
        if (in_bits !== ({16'h0, CHIP_ID} & mask))
          fail($sformatf("%s: spi_miso gave %012h, expected %012h", what, in_bits, {16'h0, CHIP_ID} & mask));
        spi_wait(read_id, in_bits);
        if (in_bits !== {16'h0, 32'(latency)})
          fail($sformatf("%s: the read after it gave %012h, expected WINDOW_LATENCY %0d", what, in_bits, latency));
      end

      foreach (write_cuts[i]) begin
        count = write_cuts[i];
        what = $sformatf("WINDOW_LATENCY write cut after %0d bits", count);
        start = $realtime + 2.0 * SEQUENCER_POLL + (i % 4) * core_period / 4.0;
        cut_id = spi_frame_at(start, {1'b1, ADDR_WINDOW_LATENCY, 8'h00, 32'(latency - 7)}, count, what);
        read_id = spi_frame_at(start + frame_length(count), {1'b0, ADDR_WINDOW_LATENCY, 8'h00, 32'h0}, 48,
                               {what, ": next read"});
        spi_wait(cut_id, in_bits);
        spi_wait(read_id, in_bits);
        if (in_bits !== {16'h0, 32'(latency)})
          fail($sformatf("%s: the read after it gave %012h, expected %0d", what, in_bits, latency));
      end

      // random frames cut short, from random SPI states
      for (int i = 0; i < 6; i++) begin
        frame_bits = {$urandom(), $urandom()};
        count = $urandom_range(47, 1);
        what = $sformatf("random frame %012h cut after %0d bits", frame_bits, count);
        start = $realtime + 2.0 * SEQUENCER_POLL;
        cut_id = spi_frame_at(start, frame_bits, count, what);
        read_id = spi_frame_at(start + frame_length(count), {1'b0, ADDR_WINDOW_LATENCY, 8'h00, 32'h0}, 48,
                               {what, ": next read"});
        spi_wait(cut_id, in_bits);
        spi_wait(read_id, in_bits);
        if (in_bits !== {16'h0, 32'(latency)})
          fail($sformatf("%s: the read after it gave %012h, expected %0d", what, in_bits, latency));
      end
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the cut frames");

      traffic_stop();
      wait_slots_sent();
      wait_crossings(window_latency + 20);
      wait_quiet(10);
      compare_exact("port 0 traffic across the cut SPI frames", first);
    endtask

    // rst_n for 100 ns while both soft reset bits are set and an SPI frame has just been cut, from random
    // traffic, at six phases of a frame. rst_n clears the bits, a write in the first SPI frame after it lands,
    // and no record from before it leaves.
    task resets_together(int step);
      logic [47:0] in_bits;
      int latency;
      int at_release;
      int write_id;
      string what;
      what = $sformatf("rst_n during both soft resets at %0d/6 of a frame", step);
      traffic_start(4'($urandom_range(15, 1)), 1'b1);
      wait_crossings($urandom_range(40, 10));
      truncation_allowed = 1'b1;
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET | CONTROL_PORT_RESET);
      spi_frame({1'b1, ADDR_WINDOW_LATENCY, 8'h00, 32'($urandom_range(31, 0))}, $urandom_range(47, 9), in_bits);
      wait_frame();
      set_rst_n(1'b0, edge_time(frame_crossing + 1) + 0.7 + step * PORT_PERIOD * 5.0 / 6.0);
      traffic_stop();
      epoch_valid = 1'b0;
      window_latency = 16;
      latency = $urandom_range(31, 16);
      write_id = spi_write_at(reset_applied + 101.0, ADDR_WINDOW_LATENCY, 32'(latency),
                              {what, ": write in the first frame after rst_n"});
      set_rst_n(1'b1, reset_applied + 100.0);
      at_release = records.size();
      records_at_release = at_release;
      hold_driver();
      slot_queue.delete();
      spi_wait(write_id, in_bits);
      expect_register(ADDR_CONTROL, 32'h0, {what, ": CONTROL"});
      expect_register(ADDR_WINDOW_LATENCY, 32'(latency), {what, ": WINDOW_LATENCY written in the first frame"});
      window_latency = latency;
      check_value({what, ": records sent after rst_n"}, records.size() - at_release, 0);
      release_driver();
      truncation_allowed = 1'b0;
      min_check(what, 1'b1);
    endtask

    // Port soft resets in clustered traffic. Four ports send chains at 40 to 90 hits per 100 frames, and the
    // host sets the port soft reset RESETS_PER_ROUND times, holds it 5.2 to 11.2 us while the chains go on and
    // clears it. Before each reset the chains pause for L + 60 crossings, so that the output port drains, and
    // two lone hits 4 or 5 crossings apart follow. Both windows close while the reset holds, the second one
    // while the first record waits for the port domain, and both records must leave after the release.
    //
    // A reset drops the hits in the receivers and every frame it meets, so a chain across its assertion or its
    // release may leave a shorter record, and no hit of a frame inside it may reach one. A hit sampled 200 ns
    // before the 48th rising spi_sclk edge of a setting write, or with beat 0 after a release (clearing
    // write's 48th edge, SOFT_RESET_TAKES and two clk_port periods), must be taken. Each chain then leaves at
    // most one record, a run of its hits that holds every hit that must be taken, the records in the order of
    // their last crossing, none started while a reset held. A reset discards at most the five records of the
    // port side (four in the port FIFO, one in the serializer), counted in RECORDS but never seen, and a chain
    // that must leave a record may lack one only if its window closed before the next reset took hold.
    localparam int RESETS_PER_ROUND = 5;

    function int hit_kind(chain_hit_t hit, realtime set_landed[$], realtime clear_landed[$]);
      int kind;
      kind = 0;
      foreach (set_landed[w]) begin
        if (hit.last_beat > set_landed[w] + SOFT_RESET_TAKES && hit.first_beat < clear_landed[w]) return 2;
        if (hit.last_beat >= set_landed[w] - 200.0 &&
            hit.first_beat <= clear_landed[w] + SOFT_RESET_TAKES + 2.0 * PORT_PERIOD) kind = 1;
      end
      return kind;
    endfunction

    task port_reset_chains(int round);
      logic [127:0] slot;
      logic [47:0] record;
      logic [47:0] in_bits;
      logic [31:0] taken;
      logic [31:0] late;
      logic [31:0] lost;
      logic [31:0] counted;
      chain_hit_t hit;
      int allowed[logic [47:0]];
      int kind[$];
      int latency;
      int first;
      int set_id;
      int clear_id;
      int lone_edge;
      int gap;
      int code;
      int id;
      int previous_last;
      int received;
      int shown;
      int missing;
      int sure_hits;
      int maybe_hits;
      int bad;
      bit sure;
      bit chain_seen[];
      realtime hold;
      realtime set_landed[$];
      realtime clear_landed[$];
      realtime close_time;
      string what;

      latency = 25 + $urandom_range(6, 0);
      what = $sformatf("port soft resets in clustered traffic, round %0d at L = %0d", round, latency);
      set_latency(latency);
      chain_age_low = latency - 10;
      chain_age_high = latency - 6;
      chain_rate = 70;
      wait_quiet(5);
      clear_counters();
      first = records.size();
      chains_reset();
      traffic_chains = 1'b1;
      traffic_start(4'b1111, 1'b0);
      for (int w = 0; w < RESETS_PER_ROUND; w++) begin
        chain_rate = 40 + 10 * $urandom_range(5, 0);
        hold = 5200.0 + 1000.0 * $urandom_range(6, 0);
        gap = 4 + w % 2;

        // the lone hits' frames start at edges lone_edge and lone_edge + 5 of the frame grid, and the setting
        // write lands 18 edges after the first
        wait_frame();
        lone_edge = frame_crossing + 5 * 41;
        set_landed.push_back(edge_time(lone_edge + 18) + 10.0);
        set_id = spi_write_at(set_landed[w] - 4795.0, ADDR_CONTROL, CONTROL_PORT_RESET, {what, ": set"});
        clear_id = spi_write_at(set_landed[w] + hold - 4795.0, ADDR_CONTROL, 32'h0, {what, ": release"});
        while (crossing < lone_edge - latency - 60) wait_edge();
        chains_held = 1'b1;
        while (crossing < lone_edge - 8) wait_edge();
        wait_frame();
        check(frame_crossing == lone_edge - 5 && chain_left.sum() == 0,
              $sformatf("%s: reset %0d, frame grid at edge %0d, not %0d", what, w, frame_crossing, lone_edge - 5));
        slot = IDLE_SLOT;
        add_lone_chain(slot, w % 4, lone_edge, lone_edge);
        slot_queue.push_back(slot);
        slot = IDLE_SLOT;
        add_lone_chain(slot, (w + 1) % 4, lone_edge + 5, lone_edge + gap);
        slot_queue.push_back(slot);
        truncation_allowed = 1'b1;

        // chains again once the reset holds, then the release
        while (crossing < lone_edge + 30) wait_edge();
        chains_held = 1'b0;
        spi_wait(set_id, in_bits);
        spi_wait(clear_id, in_bits);
        clear_landed.push_back(frame_ended - 155.0);
        wait_crossings(4);
        truncation_allowed = 1'b0;
      end
      wait_crossings(80);
      traffic_stop();
      wait_slots_sent();
      traffic_chains = 1'b0;
      wait_crossings(window_latency + 10);
      wait_quiet(10);

      // hits that must be taken (0), may be (1) or must not be (2), and the records each chain may leave
      sure_hits = 0;
      maybe_hits = 0;
      chain_seen = new[chain_port.size()];
      foreach (chain_port[c]) begin
        kind.delete();
        for (int i = 0; i < chain_count[c]; i++) begin
          kind.push_back(hit_kind(chain_hit(c, i), set_landed, clear_landed));
          if (kind[i] == 0) sure_hits++;
          if (kind[i] == 1) maybe_hits++;
        end
        chain_seen[c] = 1'b0;
        for (int from = 0; from < chain_count[c]; from++) begin
          for (int to = from; to < chain_count[c]; to++) begin
            bad = 0;
            for (int i = 0; i < chain_count[c]; i++) begin
              if (i >= from && i <= to && kind[i] == 2) bad++;
              if ((i < from || i > to) && kind[i] == 0) bad++;
            end
            if (bad == 0) begin
              hit = chain_hit(c, to);
              record = cluster_record(chain_cluster(c, from, to), epoch_at(hit.crossing + 1 + latency));
              allowed[record] = 16 * c + to;
            end
          end
        end
      end

      // records: allowed, one per chain, in order, none started while a reset held
      received = 0;
      shown = 0;
      previous_last = -(1 << 30);
      for (int r = first; r < records.size(); r++) begin
        if (!allowed.exists(records[r])) begin
          if (shown < 5) fail($sformatf("%s: record %s was never sent", what, record_text(records[r])));
          shown++;
          continue;
        end
        code = allowed[records[r]];
        id = code / 16;
        hit = chain_hit(id, code % 16);
        if (chain_seen[id])
          fail($sformatf("%s: record %s is a second one of its chain", what, record_text(records[r])));
        if (hit.crossing < previous_last)
          fail($sformatf("%s: record %s of last crossing %0d after one of crossing %0d", what, record_text(records[r]),
                         hit.crossing, previous_last));
        foreach (set_landed[w]) begin
          if (record_times[r] > set_landed[w] + SOFT_RESET_TAKES && record_times[r] < clear_landed[w])
            fail($sformatf("%s: record %s started %0.1f ns into reset %0d", what, record_text(records[r]),
                           record_times[r] - set_landed[w], w));
        end
        chain_seen[id] = 1'b1;
        previous_last = hit.crossing;
        received++;
      end
      if (shown >= 5) fail($sformatf("%s: %0d records in all were never sent", what, shown));

      // chains with a hit that must be taken and no record
      missing = 0;
      foreach (chain_port[c]) begin
        sure = 1'b0;
        for (int i = 0; i < chain_count[c]; i++) begin
          if (hit_kind(chain_hit(c, i), set_landed, clear_landed) == 0) sure = 1'b1;
        end
        if (!sure || chain_seen[c]) continue;
        missing++;
        hit = chain_hit(c, chain_count[c] - 1);
        close_time = hit.last_beat + PORT_PERIOD * (hit.crossing + 1 + latency - hit.sampled);
        bad = 1;
        foreach (set_landed[w]) begin
          if (hit.last_beat < set_landed[w] && close_time <= set_landed[w] + SOFT_RESET_TAKES) bad = 0;
        end
        if (bad != 0 && missing <= 5)
          fail($sformatf("%s: chain of %0d hits at port %0d column %0d row %0d left no record, closed after no reset",
                         what, chain_count[c], chain_port[c], hit.column, hit.row - chain_count[c] + 1));
      end

      reg_read(ADDR_RECORDS, counted);
      reg_read(ADDR_HITS_TAKEN, taken);
      reg_read(ADDR_LATE_HITS, late);
      reg_read(ADDR_LOST_HITS, lost);
      $display("%s: %0d chains, %0d records, %0d counted, %0d chains short of a record, hits taken %0d of %0d to %0d",
               what, chain_port.size(), received, counted, missing, taken, sure_hits, sure_hits + maybe_hits);
      check(counted >= received + shown + missing && counted <= received + shown + 5 * RESETS_PER_ROUND,
            $sformatf("%s: %0d records counted, %0d received, %0d chains without one, so %0d discarded by %0d resets",
                      what, counted, received + shown, missing, counted - received - shown, RESETS_PER_ROUND));
      check(taken >= sure_hits && taken <= sure_hits + maybe_hits,
            $sformatf("%s: %0d hits taken, expected %0d to %0d", what, taken, sure_hits, sure_hits + maybe_hits));
      check_value({what, ": late hits"}, late, 0);
      check_value({what, ": lost hits"}, lost, 0);
      set_latency(16);
    endtask

    task test_reset_phases();
      bring_up(31, "reset_phases");
      spi_cuts();
      set_latency(31);
      measure_record_lead();
      for (int step = 0; step < SWEEP_STEPS; step++) reset_step(step);
      for (int step = 0; step < 6; step++) resets_together(step);
      set_latency(16);
      isolated_check("after the reset sweeps", 10, 4'b1111);
    endtask

    // BIST

    task test_bist();
      logic [31:0] status;
      int polls;
      int first;

      bring_up(16, "bist");

      // a start in traffic is refused and harms nothing; two ports make 0.4 records per crossing, little more
      // than the output port sends, so the record queue holds the 700 crossings of this step
      first = records.size();
      traffic_start(4'b0101, 1'b0);
      wait_crossings(20);
      reg_write(ADDR_CONTROL, CONTROL_BIST_START);
      reg_read(ADDR_STATUS, status);
      check_value("STATUS after a start in traffic", status, 32'h0000_000C);
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after a refused start");
      wait_crossings(40);
      traffic_stop();
      wait_slots_sent();
      wait_crossings(window_latency + 20);
      wait_quiet(10);
      compare_exact("traffic across a refused BIST start", first);

      // a start together with core_reset is refused too
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET | CONTROL_BIST_START);
      expect_register(ADDR_STATUS, 32'h0000_0004, "STATUS after core_reset and bist_start in one write");

      // accepted after the core soft reset, passes
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET | CONTROL_BIST_START);
      reg_read(ADDR_STATUS, status);
      check_value("STATUS right after an accepted start", status, 32'h0000_0002);

      // a second start while running is refused and the run goes on
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET | CONTROL_BIST_START);
      reg_read(ADDR_STATUS, status);
      check_value("STATUS after a start while running", status, 32'h0000_0006);

      // clearing core_reset while running keeps the core in reset until BIST is done
      reg_write(ADDR_CONTROL, 32'h0);
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
        if (!status[STATUS_BIST_DONE]) check(!status[STATUS_CORE_READY], "core_ready set while BIST runs");
      end while (!status[STATUS_BIST_DONE] && polls < 40);
      check(status[STATUS_BIST_DONE], "BIST not done after 40 STATUS reads");
      check_value("BIST fail bits", status[25:16], 0);
      check_value("bist_busy after BIST", status[STATUS_BIST_BUSY], 0);
      wait_core_ready("after BIST");
      isolated_check("traffic after BIST, no bcr", 20, 4'b1111);

      // the normal sequence: core_reset, start, done, release
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET);
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET | CONTROL_BIST_START);
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (!status[STATUS_BIST_DONE] && polls < 40);
      check_value("STATUS after the second BIST", status, 32'h0000_0001);
      reg_write(ADDR_CONTROL, 32'h0);
      wait_core_ready("after the second BIST");
      isolated_check("traffic after the second BIST", 20, 4'b1111);
      play_case("dr1_shapes", 1'b0);
    endtask

    // cluster shapes and wrap

    task test_shapes();
      run_case("dr1_shapes", 1'b0);
      run_case("dr3_gap", 1'b0);
      run_case("dr10_saturation", 1'b0);
      run_case("many_labels", 1'b0);
    endtask

    task test_wrap();
      run_case("dr2_wrap", 1'b0);
    endtask

    // close-to-record latency in a quiet pipeline
    //
    // The specification bounds the core part, from the close request at admission to the record register, to
    // 16 core cycles. The record register writes the port FIFO a core cycle later, and the port side then
    // takes up to 4 clk_port periods (phase, two synchronizer stages and the empty flag) to tx_frame. At the
    // pins we start at the clk_port edge that begins crossing T + L, whose Gray step closes crossing T. Before
    // admission sees the request it crosses the 2-flop synchronizer (up to one core cycle of phase plus two
    // stages), steps C in one more cycle and may wait one cycle in the request register, 5 core cycles in
    // all. The bound at the pins is therefore 22 core cycles plus 4 clk_port periods, 265 ns at 7.5 ns and
    // 25 ns. The port side alone takes at least two clk_port edges, so a record earlier than 50 ns after
    // that edge means the window closed early.
    task dr4_latency();
      realtime bound;
      realtime latency;
      realtime worst;
      logic [127:0] slot;
      int at_edge;
      int first;
      bound = 22 * core_period + 4 * PORT_PERIOD;
      worst = 0;
      wait_quiet(5);
      for (int i = 0; i < 9; i++) begin
        wait_frame();
        at_edge = frame_crossing + 5;
        slot = IDLE_SLOT;
        add_isolated(slot, i % 4, at_edge, 1'b1);
        first = records.size();
        slot_queue.push_back(slot);
        wait_records(first + 1, window_latency + 40, "DR-4 latency");
        if (records.size() <= first) return;
        latency = record_times[first] - edge_time(at_edge + 1 + window_latency);
        if (latency > worst) worst = latency;
        check(latency >= 2 * PORT_PERIOD && latency <= bound,
              $sformatf("DR-4: record %0.1f ns after the edge that closes its window, bound 50 to %0.1f ns", latency,
                        bound));
        wait_crossings(i % 3 + 1);
      end
      compare_exact("DR-4 records", records.size() - 9);
      $display("DR-4: close to tx_frame at most %0.1f ns, bound %0.1f ns", worst, bound);
    endtask

    // a neighbour admitted just before or after the close of its own crossing: one record or one late hit
    task dr5_sweep();
      logic [127:0] slot;
      logic [47:0] joined;
      logic [47:0] alone;
      logic [29:0] second;
      cluster_t cluster;
      int edge_a;
      int edge_b;
      int stamp_a;
      int first;
      int column;
      int joined_count;
      int late_count;
      int found_joined;
      int found_alone;
      int found_second;
      logic [31:0] late_before;
      logic [31:0] late_after;
      int fillers;
      int gap;

      set_latency(12);
      wait_quiet(5);
      reg_read(ADDR_LATE_HITS, late_before);
      joined_count = 0;
      late_count = 0;
      for (int step = 0; step < 16; step++) begin
        for (fillers = 0; fillers < 4; fillers++) begin
          // the neighbour's last beat comes 5 to 16 edges after its crossing, across the close at L = 12
          gap = step % 8;
          column = 20 + 3 * (4 * step + fillers);
          first = records.size();
          wait_frame();
          edge_a = frame_crossing + 5;
          stamp_a = (step < 8) ? edge_a + 3 : edge_a - 1;
          slot = IDLE_SLOT;
          slot = slot_with_hit(slot, 1, hit_word(column, 150, 5, stamp_of(stamp_a)));
          slot_queue.push_back(slot);
          wait_frame();
          edge_b = frame_crossing + 5 + gap;
          slot = IDLE_SLOT;
          slot[127:125] = 3'(gap);
          second = hit_word(column, 151, 6, stamp_of(stamp_a + 1));
          slot = slot_with_hit(slot, 1, second);
          if (fillers > 0) add_isolated(slot, 0, edge_b, 1'b1);
          if (fillers > 1) add_isolated(slot, 2, edge_b, 1'b1);
          if (fillers > 2) add_isolated(slot, 3, edge_b, 1'b1);
          slot_queue.push_back(slot);
          wait_frame();
          wait_crossings(window_latency + 16);
          wait_quiet(4);

          cluster = cluster_add(cluster_empty(), 1, column, 150, 5, stamp_a);
          alone = cluster_record(cluster, epoch_base);
          cluster = cluster_add(cluster, 1, column, 151, 6, stamp_a + 1);
          joined = cluster_record(cluster, epoch_base);
          cluster = cluster_add(cluster_empty(), 1, column, 151, 6, stamp_a + 1);
          found_joined = 0;
          found_alone = 0;
          found_second = 0;
          for (int r = records.size() - 1; r >= first; r--) begin
            if (records[r] == joined) found_joined++;
            else if (records[r] == alone) found_alone++;
            else if (records[r] == cluster_record(cluster, epoch_base)) found_second++;
            else continue;
            records.delete(r);
            record_times.delete(r);
          end
          if (found_second != 0) fail($sformatf("DR-5: step %0d, %0d fillers: the neighbour left a record of its own",
                                                step, fillers));
          if (found_joined + found_alone != 1)
            fail($sformatf("DR-5: step %0d, %0d fillers: %0d joined and %0d single records", step, fillers,
                           found_joined, found_alone));
          joined_count += found_joined;
          late_count += found_alone;
          compare_exact($sformatf("DR-5 fillers, step %0d", step), first);
        end
      end
      reg_read(ADDR_LATE_HITS, late_after);
      check_value("DR-5: late hits", late_after - late_before, late_count);
      check(joined_count > 0 && late_count > 0,
            $sformatf("DR-5: the sweep gave %0d joined and %0d late, so it missed the close", joined_count, late_count));
      $display("DR-5: %0d neighbours joined, %0d late, never two records", joined_count, late_count);
      set_latency(16);
    endtask

    // Lateness at its margin. A hit whose last beat is sampled a <= L - 3 edges after its crossing is never
    // late (Fitzroy-CLS interface, section Crossings and stamps). After a bcr, with nothing else in flight, ten
    // frames 20 crossings apart carry isolated hits stamped a edges before their last beat.
    task late_margin(int latency, int age, logic [3:0] ports);
      logic [127:0] slot;
      logic [31:0] taken;
      logic [31:0] late;
      logic [31:0] lost;
      int at;
      int first;
      int hits;
      string what;
      what = $sformatf("lateness at L = %0d, a = %0d, ports %b", latency, age, ports);
      set_latency(latency);
      wait_quiet(5);
      clear_counters();
      start_epoch();
      first = records.size();
      plan_start();
      at = crossing + 10;
      for (int f = 0; f < 10; f++) begin
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) begin
          if (ports[port]) add_isolated(slot, port, at + 20 * f + 4 - age, 1'b1);
        end
        frame_plan[at + 20 * f] = slot;
      end
      hits = 10 * $countones(ports);
      while (crossing < at + 184) wait_edge();
      wait_records(first + hits, latency + 40, what);
      wait_quiet(8);
      plan_stop();
      compare_exact(what, first);
      reg_read(ADDR_HITS_TAKEN, taken);
      reg_read(ADDR_LATE_HITS, late);
      reg_read(ADDR_LOST_HITS, lost);
      check_value({what, ": late hits"}, late, 0);
      check_value({what, ": lost hits"}, lost, 0);
      check_value({what, ": hits taken"}, taken, hits);
    endtask

    // A lowered latency. One write takes window_latency from 31 to 20 while every frame carries two isolated
    // hits at a = 17, the new L - 3, on ports 0 and 3 or 1 and 2 in turn. The skipped crossings then close in
    // quick succession, and a hit that waits behind their tokens must not turn late. The write lands 2 to 4
    // core cycles after its 48th rising spi_sclk edge, which the pins do not show, so the train of 13 frames is
    // moved over ten offsets against the first clk_port edge by which the write has surely landed.
    task latency_drop_sweep();
      logic [127:0] slot;
      logic [47:0] in_bits;
      logic [31:0] late_before;
      logic [31:0] late_after;
      logic [31:0] taken_before;
      logic [31:0] taken_after;
      realtime start;
      realtime landed;
      int landed_edge;
      int last_edge;
      int first;
      int write_id;
      int hits;
      string what;
      set_latency(31);
      wait_quiet(5);
      reg_read(ADDR_LATE_HITS, late_before);
      reg_read(ADDR_HITS_TAKEN, taken_before);
      hits = 0;
      for (int offset = 0; offset < 10; offset++) begin
        what = $sformatf("latency 31 lowered to 20, frames %0d edges after the write", offset);
        set_latency(31);
        wait_crossings(20);
        first = records.size();
        plan_start();
        start = $realtime + 2.0 * SEQUENCER_POLL;
        landed = start + 4795.0 + 4.0 * core_period;
        landed_edge = crossing + int'($ceil((landed - last_port_edge) / PORT_PERIOD));
        write_id = spi_write_at(start, ADDR_WINDOW_LATENCY, 32'd20, what);
        window_latency = 20;
        for (int f = -6; f <= 6; f++) begin
          last_edge = landed_edge + offset + 5 * f;
          slot = IDLE_SLOT;
          for (int port = 0; port < 4; port++) begin
            if ((port == 0 || port == 3) == (f % 2 == 0)) add_isolated(slot, port, last_edge - 17, 1'b1);
          end
          frame_plan[last_edge - 4] = slot;
          hits += 2;
        end
        while (crossing < last_edge) wait_edge();
        wait_records(first + 26, window_latency + 40, what);
        wait_quiet(6);
        plan_stop();
        spi_wait(write_id, in_bits);
        compare_exact(what, first);
      end
      reg_read(ADDR_LATE_HITS, late_after);
      reg_read(ADDR_HITS_TAKEN, taken_after);
      check_value("latency lowered from 31 to 20: late hits", late_after - late_before, 0);
      check_value("latency lowered from 31 to 20: hits taken", taken_after - taken_before, hits);
      set_latency(16);
    endtask

    // Clustered traffic at L = 20 on all four ports, 40 to 90 hits per 100 frames in chains of 2.5 hits on
    // average, every hit at a = 4 to 17. Nothing may be late, and every chain leaves as one record.
    task chain_lateness();
      logic [31:0] taken;
      logic [31:0] late;
      logic [31:0] lost;
      logic [31:0] counted;
      int rates[4] = '{40, 60, 75, 90};
      int first;
      int hits;
      string what;
      what = "clustered traffic at L = 20";
      set_latency(20);
      chain_age_low = 12;
      chain_age_high = 17;
      wait_quiet(5);
      clear_counters();
      first = records.size();
      chains_reset();
      traffic_chains = 1'b1;
      traffic_start(4'b1111, 1'b0);
      foreach (rates[i]) begin
        chain_rate = rates[i];
        wait_crossings(250);
      end
      traffic_stop();
      wait_slots_sent();
      traffic_chains = 1'b0;
      hits = 0;
      foreach (chain_port[c]) begin
        expect_cluster(chain_cluster(c, 0, chain_count[c] - 1));
        hits += chain_count[c];
      end
      wait_records(first + chain_port.size(), window_latency + 40 + 3 * chain_port.size(), what);
      wait_quiet(10);
      compare_exact(what, first);
      reg_read(ADDR_HITS_TAKEN, taken);
      reg_read(ADDR_LATE_HITS, late);
      reg_read(ADDR_LOST_HITS, lost);
      reg_read(ADDR_RECORDS, counted);
      $display("%s: %0d hits in %0d chains, taken %0d, late %0d, lost %0d", what, hits, chain_port.size(), taken,
               late, lost);
      check_value({what, ": late hits"}, late, 0);
      check_value({what, ": lost hits"}, lost, 0);
      check_value({what, ": hits taken"}, taken, hits);
      check_value({what, ": records counted"}, counted, chain_port.size());
      set_latency(16);
    endtask

    // clk_port stopped just after a close, with records waiting on the port side. A first close takes n
    // isolated hits of crossing P and a second one a lone hit of crossing P + d. The output port sends a
    // record every three crossings, so with d near 3n - 9 the second close comes as the first one's records
    // fill the port FIFO and the serializer. clk_port stops low at the edge that closes P + d, for 1 to 30 us,
    // and when it runs again every record must leave once and in order (and the close-to-record assertion in
    // the core must hold).
    task port_clock_stop_point(int count, int delay, realtime length);
      logic [127:0] slot;
      int at;
      int first;
      string what;
      what = $sformatf("clk_port stopped for %0.0f us at the close of a lone hit %0d crossings after %0d others",
                       length / 1000.0, delay, count);
      wait_quiet(3);
      first = records.size();
      plan_start();
      at = crossing + 8;
      slot = IDLE_SLOT;
      for (int port = 0; port < 4 && port < count; port++) add_isolated(slot, port, at, 1'b1);
      frame_plan[at] = slot;
      slot = IDLE_SLOT;
      for (int port = 0; port < count - 4; port++) add_isolated(slot, port, at, 1'b1);
      frame_plan[at + 5] = slot;
      slot = IDLE_SLOT;
      add_isolated(slot, 3, at + delay, 1'b1);
      frame_plan[at + ((delay > 10) ? delay : 10)] = slot;
      while (crossing < at + delay + 1 + window_latency) wait_edge();
      port_clock_on = 1'b0;
      #(length);
      port_clock_on = 1'b1;
      wait_records(first + count + 1, window_latency + 40, what);
      wait_quiet(4);
      plan_stop();
      compare_exact(what, first);
    endtask

    // At L = 31 every hit is through the pipeline before its close, so the closes meet no hit in flight. Two
    // of the twenty stops last 30 us, the others 1 us.
    task port_clock_stops();
      int index;
      set_latency(31);
      index = 0;
      for (int count = 4; count <= 7; count++) begin
        for (int delay = 3 * count - 11; delay <= 3 * count - 7; delay++) begin
          port_clock_stop_point(count, delay, (index % 10 == 2) ? 30000.0 : 1000.0);
          index++;
        end
      end
      set_latency(16);
    endtask

    task test_window();
      run_case("late", 1'b0);
      run_case("latency", 1'b0);
      bring_up(16, "window");
      dr4_latency();
      dr5_sweep();
      late_margin(16, 13, 4'b1111);
      late_margin(16, 12, 4'b1111);
      late_margin(16, 11, 4'b1111);
      late_margin(16, 13, 4'b0111);
      late_margin(7, 4, 4'b1111);
      late_margin(31, 28, 4'b1111);
      latency_drop_sweep();
      chain_lateness();
      port_clock_stops();
    endtask

    // eviction buffer and record queue

    // Backlog after a core soft reset. The receiver maps a hit when it writes it, so a hit that waits through
    // the row buffer clear (about 78 crossings after the write lands) keeps its crossing and is late at
    // latency 31 once it is about 30 crossings old. The frames therefore start 54 crossings after the
    // landing, back to back and each stamped at its own beat 0 (a = 4). The first five wait in the receivers
    // for the end of the clear and are then worked off faster than the ports deliver, the first of them
    // about 22 crossings old. A start 10 crossings earlier makes hits late. Every hit is isolated, so every
    // hit taken must leave as a record of its own.
    //
    // A hit taken with its crossing in the window arrived at the pins less than about 28 crossings before,
    // so at most about 24 entries are in the eviction buffer, as at full rate, and legal stamps cannot fill
    // it. Both kinds therefore expect no eviction drop.
    localparam int BACKLOG_SLOTS = 8;
    localparam int BACKLOG_START = 54;

    // evict: each port walks up one column beside the vertical gap, every hit replacing an open entry. Port 1
    // follows port 0 and port 3 follows port 2 in the next pixel column of the same half, so each of them
    // reads one new column only and admission runs faster than one hit per four cycles. starve: every hit
    // reads bank 0, ports 1 and 2 in their own half and ports 0 and 3 in the other half from a gap row, each
    // port stepping four columns per hit.
    function void backlog_pixel(string kind, int port, int index, output int column, output int row);
      if (kind == "evict") begin
        column = (port == 0 || port == 3) ? 399 : 0;
        row = ((port == 0 || port == 2) ? 20 : 120) + 2 * index;
      end else begin
        case (port)
          0: begin column = 8 + 4 * index; row = 191; end
          1: begin column = 10 + 4 * index; row = 100; end
          2: begin column = 310 + 4 * index; row = 100; end
          default: begin column = 392 - 4 * index; row = 191; end
        endcase
      end
    endfunction

    task backlog_burst(string kind, int fresh_slots, output counters_t delta);
      counters_t start_counts;
      counters_t end_counts;
      logic [127:0] slot;
      int landing;
      int first_frame;
      int at_edge;
      int column;
      int row;
      int charge;
      int index;
      int hits;
      int first;
      cluster_t cluster;
      set_latency(31);
      wait_quiet(5);
      read_counters(start_counts);
      first = records.size();
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET);
      hold_driver();
      reg_write(ADDR_CONTROL, 32'h0);
      landing = crossing - int'(($realtime - frame_ended + 155.0) / PORT_PERIOD);
      first_frame = crossing + 2;
      index = 0;
      hits = 0;
      for (int s = 0; index < BACKLOG_SLOTS + fresh_slots; s++) begin
        slot = IDLE_SLOT;
        at_edge = first_frame + 5 * s;
        if (at_edge >= landing + BACKLOG_START) begin
          for (int port = 0; port < 4; port++) begin
            backlog_pixel(kind, port, index, column, row);
            charge = 1 + ((column + row + port) % 15);
            slot = slot_with_hit(slot, port, hit_word(column, row, charge, stamp_of(at_edge)));
            cluster = cluster_add(cluster_empty(), port, column, row, charge, at_edge);
            expect_cluster(cluster);
            hits++;
          end
          index++;
        end
        slot_queue.push_back(slot);
      end
      release_driver();
      wait_core_ready({"backlog ", kind});
      wait_slots_sent();
      wait_records(first + hits, window_latency + 40 + 3 * hits, {"backlog ", kind});
      wait_quiet(12);
      compare_exact({"backlog ", kind}, first);
      read_counters(end_counts);
      delta.hits_taken = end_counts.hits_taken - start_counts.hits_taken;
      delta.busy_cycles = end_counts.busy_cycles - start_counts.busy_cycles;
      delta.lost_hits = end_counts.lost_hits - start_counts.lost_hits;
      delta.late_hits = end_counts.late_hits - start_counts.late_hits;
      delta.records = end_counts.records - start_counts.records;
      delta.evict_drops = end_counts.evict_drops - start_counts.evict_drops;
      delta.label_waits = end_counts.label_waits - start_counts.label_waits;
      $display("backlog %s: %0d hits sent, taken %0d, busy %0d, lost %0d, late %0d, evict drops %0d", kind, hits,
               delta.hits_taken, delta.busy_cycles, delta.lost_hits, delta.late_hits, delta.evict_drops);
      check_value({"backlog ", kind, ": hits taken"}, delta.hits_taken, hits);
      check_value({"backlog ", kind, ": late hits"}, delta.late_hits, 0);
      check_value({"backlog ", kind, ": records counted"}, delta.records, hits);
      check_value({"backlog ", kind, ": lost hits against eviction drops"}, delta.lost_hits, delta.evict_drops);
      check_value({"backlog ", kind, ": eviction drops"}, delta.evict_drops, 0);
      set_latency(16);
    endtask

    // Sweep claims. A sweep access that has waited 64 cycles claims its bank for one cycle, and the lookup
    // holds its next command for the bank, a waiting write included, which must reach the bank a cycle
    // later. Only a backlog keeps one bank busy that long, after a core soft reset as above. Two ports hit
    // bank b in their own half, at columns 2 to 98 of its band: three reads and a write each, 4 cycles of
    // the bank per hit. The core reset is released at the same phase of both clocks every time, so the claim
    // falls on the same cycle of that pattern in every backlog.
    //
    // Every frame is stamped at its own beat 0 (a = 4), and a hit that waits through the clear is late once
    // it is about 30 crossings old. The first frame therefore begins CLAIM_LEAD crossings before the clear
    // ends, and the six frames that wait for it keep the bank busy just past the claim. A lead of 28 leaves
    // rounds 2 and 3 without a claim, and one of 31 makes the first frame late. The first CLAIM_LONE frames
    // carry lone hits, because a second hit three frames after them would be late. From there each port
    // sends pairs: hit A, and its neighbour B in the next column three frames (six writes) later, with A's
    // stamp (a = 19). B reads A's column from the bank, past the lookup's history of four writes, so a
    // write of A lost in a claimed cycle splits the pair into two records. The claim comes among the writes
    // of frames 6 to 8, which carry A hits only. The four backlogs of a bank put 0 to 3 lone hits of one
    // port, in frames 3 to 5, in the band's first column, where each takes three cycles of the bank instead
    // of four and moves the later writes one cycle earlier against the claim, so one of the four has a
    // write waiting in the claimed cycle whatever the lookup's latency.
    localparam int CLAIM_LEAD = 29;
    localparam int CLAIM_LONE = 6;
    localparam int CLAIM_FRAMES = 30;
    localparam int CLAIM_GROUP = 3;
    localparam int CLAIM_ROUNDS = 4;
    localparam int CLAIM_CLEAR = 78;

    // Pixel of slot j on a port that writes bank b: ports 1 and 2 for banks 0 to 3, ports 0 and 3 for 4 to 7.
    // A pair takes columns 2 + 4 j and 3 + 4 j of row 2. A short hit takes the band's first column in a row
    // of its own, so that it reads column p - 1 in another bank (none at p = 0).
    function void claim_pixel(int bank, int port, int j, bit second, bit short_hit, output int column,
                              output int row);
      int offset;
      offset = short_hit ? 0 : 2 + 4 * j + (second ? 1 : 0);
      row = short_hit ? 5 + 3 * j : 2;
      case (port)
        0: column = 100 * (bank - 4) + offset;
        1: column = 100 * bank + offset;
        2: column = 399 - 100 * bank - offset;
        default: column = 799 - 100 * bank - offset;
      endcase
    endfunction

    task claim_round(int bank, int round, inout int hits, inout int clusters);
      logic [127:0] slot;
      logic [47:0] in_bits;
      int release_edge;
      int start_edge;
      int clear_id;
      int at_edge[CLAIM_FRAMES];
      int column;
      int row;
      int charge;
      int pair;
      int first;
      int index;
      int due;
      bit lone;
      bit second;
      cluster_t cluster;
      cluster_t pairs[2][CLAIM_FRAMES];
      string what;
      what = $sformatf("claim bank %0d round %0d", bank, round);
      first = records.size();
      reg_write(ADDR_CONTROL, CONTROL_CORE_RESET);
      plan_start();

      // Three clk_port periods are ten of clk_core, so a release edge that is a multiple of three gives the
      // same phase of both clocks in every backlog.
      release_edge = crossing + 200;
      while (release_edge % 3 != 0) release_edge++;
      clear_id = spi_write_at(edge_time(release_edge) - 12.0 - 4795.0, ADDR_CONTROL, 32'h0, {what, ": release"});

      start_edge = release_edge + CLAIM_CLEAR - CLAIM_LEAD;

      // lone hits, then pairs in groups of three frames, A hits then B hits
      due = 0;
      for (int f = 0; f < CLAIM_FRAMES; f++) begin
        slot = IDLE_SLOT;
        lone = f < CLAIM_LONE;
        index = f - CLAIM_LONE;
        pair = lone ? f : CLAIM_LONE + CLAIM_GROUP * (index / (2 * CLAIM_GROUP)) + (index % CLAIM_GROUP);
        second = !lone && (index % (2 * CLAIM_GROUP)) >= CLAIM_GROUP;
        at_edge[f] = second ? at_edge[f - CLAIM_GROUP] : start_edge + 5 * f;
        for (int port = 0; port < 4; port++) begin
          if ((bank < 4) != (port == 1 || port == 2)) continue;
          claim_pixel(bank, port, pair, second, lone && port % 2 == 0 && f >= CLAIM_LONE - round, column, row);
          charge = 1 + ((column + row + port) % 15);
          slot = slot_with_hit(slot, port, hit_word(column, row, charge, stamp_of(at_edge[f])));
          hits++;
          cluster = cluster_add(second ? pairs[port % 2][pair] : cluster_empty(), port, column, row, charge,
                                at_edge[f]);
          if (lone || second) begin
            expect_cluster(cluster);
            due++;
          end else begin
            pairs[port % 2][pair] = cluster;
          end
        end
        frame_plan[start_edge + 5 * f] = slot;
      end
      clusters += due;
      while (crossing < start_edge + 5 * CLAIM_FRAMES + 5) wait_edge();
      wait_records(first + due, window_latency + 40 + 6 * CLAIM_FRAMES, what);
      wait_quiet(12);
      plan_stop();
      spi_wait(clear_id, in_bits);
      if (in_bits !== 48'd0) fail({what, ": spi_miso not 0 during the release"});
      compare_exact(what, first);
    endtask

    // every bank, with 0 to 3 short pairs, then the counters over all the backlogs
    task claim_bursts();
      counters_t start_counts;
      counters_t end_counts;
      int hits;
      int clusters;
      set_latency(31);
      wait_quiet(5);
      read_counters(start_counts);
      hits = 0;
      clusters = 0;
      for (int bank = 0; bank < 8; bank++) begin
        for (int round = 0; round < CLAIM_ROUNDS; round++) claim_round(bank, round, hits, clusters);
      end
      read_counters(end_counts);
      $display("claim: %0d hits sent, taken %0d, lost %0d, late %0d, records %0d, evict drops %0d", hits,
               end_counts.hits_taken - start_counts.hits_taken, end_counts.lost_hits - start_counts.lost_hits,
               end_counts.late_hits - start_counts.late_hits, end_counts.records - start_counts.records,
               end_counts.evict_drops - start_counts.evict_drops);
      check_value("claim: hits taken", end_counts.hits_taken - start_counts.hits_taken, hits);
      check_value("claim: late hits", end_counts.late_hits - start_counts.late_hits, 0);
      check_value("claim: lost hits", end_counts.lost_hits - start_counts.lost_hits, 0);
      check_value("claim: eviction drops", end_counts.evict_drops - start_counts.evict_drops, 0);
      check_value("claim: records counted", end_counts.records - start_counts.records, clusters);
      set_latency(16);
    endtask

    task test_evict();
      counters_t delta;
      run_case("evict", 1'b0);
      run_case("evict_closed", 1'b0);
      run_case("queue_full", 1'b0);
      bring_up(16, "evict backlog");
      backlog_burst("evict", 12, delta);
      backlog_burst("starve", 8, delta);
      claim_bursts();
    endtask

    // bcr and the port soft reset

    // A bcr between the close of a crossing with many complete clusters and the next close. The labeler
    // releases the complete roots one per cycle as the completion register frees, while the next token
    // takes its set. Each completion carries its own token's epoch base, which the bcr changes for the next
    // token, so every record of the burst must count its first crossing from the old epoch. A nearly full
    // record queue used to hold the completions back here. Admission now holds hits back before the queue
    // can fill, so a completion never waits for it, and BCR_FILL frames of isolated hits at full rate load
    // the queue only as far as it goes without holding a hit. With 90 frames the queued records and the live
    // labels reach at most 228 of the 240 at which admission holds hits, and from 95 frames it holds some
    // (seen with a probe that the bench does not keep). The BURST_FRAMES frames of the burst all carry the
    // stamp S of the first one's beat 0, so the last one's last beat is sampled 24 edges after S, and the bcr
    // comes at edge S + 2 + L + offset, where the close request of S + 2 + offset takes the new base.
    localparam int BCR_FILL = 90;
    localparam int BURST_FRAMES = 5;

    task bcr_after_burst(int offset);
      logic [127:0] slot;
      int base;
      int stamp_edge;
      int bcr_edge;
      int first;
      int column;
      int row;
      int charge;
      int slots;
      int hits;
      counters_t start_counts;
      counters_t end_counts;
      string what;
      what = $sformatf("bcr %0d crossings after a close of %0d clusters", 1 + offset, 4 * BURST_FRAMES);
      set_latency(31);
      wait_quiet(5);
      read_counters(start_counts);
      first = records.size();
      hits = 4 * (BCR_FILL + BURST_FRAMES);
      send_isolated(BCR_FILL, 4'b1111);
      // beat 0 of the first burst frame is sampled at base
      base = frame_crossing + 5;
      stamp_edge = base;
      bcr_edge = stamp_edge + 2 + window_latency + offset;
      slots = (bcr_edge - base) / 5 + 2;
      for (int k = 0; k < slots; k++) begin
        slot = IDLE_SLOT;
        if (k < BURST_FRAMES) begin
          for (int port = 0; port < 4; port++) begin
            next_pixel(port, column, row);
            charge = 1 + ((column + row + port) % 15);
            slot = slot_with_hit(slot, port, hit_word(column, row, charge, stamp_of(stamp_edge)));
            expect_cluster(cluster_add(cluster_empty(), port, column, row, charge, stamp_edge));
          end
        end
        if (k == (bcr_edge - base) / 5) slot[120 + (bcr_edge - base) % 5] = 1'b1;
        slot_queue.push_back(slot);
      end
      wait_slots_sent();
      wait_records(first + hits, window_latency + 80 + 3 * hits, what);
      wait_quiet(10);
      check(bcr_edges.size() != 0 && bcr_edges[$] == bcr_edge, $sformatf("%s: bcr not at edge %0d", what, bcr_edge));
      compare_exact(what, first);
      read_counters(end_counts);
      check_value({what, ": hits taken"}, end_counts.hits_taken - start_counts.hits_taken, hits);
      check_value({what, ": lost hits"}, end_counts.lost_hits - start_counts.lost_hits, 0);
      set_latency(16);
    endtask

    // The epoch of a hit at a bcr. A hit whose last beat is sampled three or more edges before the edge that
    // samples bcr belongs to the old epoch (Fitzroy-CLS interface, section Crossings and stamps). At L = 31,
    // twelve frames of four isolated hits at a = 6, frame f stamped 40 + 14 f crossings after the bcr before
    // it, are each followed by a bcr three or four edges after their last beat. Every hit must be taken in the
    // old epoch, and since its window closes in the new one, its record counts the first crossing back from
    // the bcr (246 or 247).
    task bcr_after_last_beat();
      logic [127:0] slot;
      logic [127:0] bcr_slot;
      logic [31:0] taken_before;
      logic [31:0] taken_after;
      logic [31:0] late_before;
      logic [31:0] late_after;
      int stamp_edge;
      int last_edge;
      int bcr_edge;
      int first;
      string what;
      what = "bcr 3 or 4 edges after the last beat";
      set_latency(31);
      wait_quiet(5);
      reg_read(ADDR_HITS_TAKEN, taken_before);
      reg_read(ADDR_LATE_HITS, late_before);
      start_epoch();
      first = records.size();
      plan_start();
      bcr_slot = IDLE_SLOT;
      bcr_slot[120] = 1'b1;
      for (int f = 0; f < 12; f++) begin
        stamp_edge = epoch_base + 40 + 14 * f;
        last_edge = stamp_edge + 6;
        bcr_edge = last_edge + 3 + f % 2;
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) add_isolated(slot, port, stamp_edge, 1'b1);
        frame_plan[last_edge - 4] = slot;
        frame_plan[bcr_edge] = bcr_slot;
        while (crossing < bcr_edge) wait_edge();
        check(bcr_edges.size() != 0 && bcr_edges[$] == bcr_edge,
              $sformatf("%s: bcr of frame %0d not sampled at edge %0d", what, f, bcr_edge));
      end
      wait_crossings(window_latency + 10);
      wait_records(first + 48, 40, what);
      wait_quiet(6);
      plan_stop();
      compare_exact(what, first);
      reg_read(ADDR_HITS_TAKEN, taken_after);
      reg_read(ADDR_LATE_HITS, late_after);
      check_value({what, ": hits taken"}, taken_after - taken_before, 48);
      check_value({what, ": late hits"}, late_after - late_before, 0);
      set_latency(16);
    endtask

    // The epoch of a close that admission holds back. A cluster whose newest hit is in crossing X closes at
    // edge X + 1 + L, and its first crossing is the stamp in the epoch in force then (Fitzroy-CLS interface,
    // sections Clusters and Records), so a bcr sampled two or more edges after that edge leaves it in the
    // old epoch. At L = 16 a frame of four isolated hits of crossing T (stamp 83 to 85) has its last beat
    // at edge T + 13, a = L - 3, and admission holds the close of T until all four are taken, which delays
    // the close of T + 1 (edge T + 17) behind it. A bcr follows at edge T + 19 to T + 22. Every record must
    // give first crossing 83 to 85. The frames cover the three phases of clk_port against clk_core, and
    // each one's records are compared on their own.
    task bcr_after_close();
      logic [127:0] slot;
      logic [127:0] bcr_slot;
      counters_t start_counts;
      counters_t end_counts;
      int stamp_edge;
      int bcr_edge;
      int first;
      int length;
      string what;
      set_latency(16);
      wait_quiet(5);
      read_counters(start_counts);
      start_epoch();
      plan_start();
      bcr_slot = IDLE_SLOT;
      bcr_slot[120] = 1'b1;

      for (int phase = 0; phase < 3; phase++) begin
        for (int offset = 19; offset <= 22; offset++) begin
          stamp_edge = epoch_base + 83;
          while (stamp_edge % 3 != phase) stamp_edge++;
          bcr_edge = stamp_edge + offset;
          what = $sformatf("bcr %0d edges after the crossing of a held close, phase %0d", offset, phase);
          first = records.size();
          slot = IDLE_SLOT;
          for (int port = 0; port < 4; port++) add_isolated(slot, port, stamp_edge, 1'b1);
          frame_plan[stamp_edge + 9] = slot;
          frame_plan[bcr_edge] = bcr_slot;
          while (crossing < bcr_edge) wait_edge();
          check(bcr_edges.size() != 0 && bcr_edges[$] == bcr_edge,
                $sformatf("%s: bcr not sampled at edge %0d", what, bcr_edge));
          wait_records(first + 4, 40, what);
          wait_quiet(6);
          compare_exact(what, first);
        end
      end

      // Base steps. Only a close still owed when the core sees the bcr takes the old epoch's base byte from
      // the record kept at the bcr, which the frames above make at T + 19 and phases 0 and 1. Nine more such
      // frames follow, frame i in an epoch of 2^i crossings modulo 256, so consecutive old bases differ by
      // 2^i. Adding 2^i always flips bit i, so every bit of the kept base byte is 1 in one frame and 0 in
      // another, whatever the chip's own count.
      for (int step = 0; step < 9; step++) begin
        length = (step < 8) ? (1 << step) : 102;
        while (length < 60 || (epoch_base + length - 19) % 3 == 2) length += (step < 8) ? 256 : 1;
        stamp_edge = epoch_base + length - 19;
        bcr_edge = stamp_edge + 19;
        what = $sformatf("bcr 19 edges after the crossing of a held close, epoch of %0d crossings", length);
        first = records.size();
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) add_isolated(slot, port, stamp_edge, 1'b1);
        frame_plan[stamp_edge + 9] = slot;
        frame_plan[bcr_edge] = bcr_slot;
        while (crossing < bcr_edge) wait_edge();
        check(bcr_edges.size() != 0 && bcr_edges[$] == bcr_edge,
              $sformatf("%s: bcr not sampled at edge %0d", what, bcr_edge));
        wait_records(first + 4, 40, what);
        wait_quiet(6);
        compare_exact(what, first);
      end

      plan_stop();
      read_counters(end_counts);
      check_value("bcr after a held close: hits taken", end_counts.hits_taken - start_counts.hits_taken, 84);
      check_value("bcr after a held close: late hits", end_counts.late_hits - start_counts.late_hits, 0);
      check_value("bcr after a held close: lost hits", end_counts.lost_hits - start_counts.lost_hits, 0);
    endtask

    // Closes owed over several bcr. At L = 31, eleven isolated hits of crossings T, T + 2, ..., T + 20 on the
    // four ports in turn, each 4 to 8 edges old at its last beat, are followed by a write of WINDOW_LATENCY = 5
    // whose 48th rising spi_sclk edge comes 2 ns after edge T + 32. The write leaves about 26 closes owed at
    // once, and every window of the round falls due with it. The bcr come from edge T + 34 or T + 37 on, while
    // the backlog is still being worked off, so every record must count its first crossing in the epoch
    // before the first bcr (Fitzroy-CLS specification, sections Records and Window close).
    localparam int OWED_HITS = 11;

    task owed_closes_round(int first_offset, int gap, int count, int phase, inout int rounds, inout int wrong);
      logic [127:0] slot;
      logic [47:0] in_bits;
      logic [47:0] expected[OWED_HITS];
      cluster_t clusters[OWED_HITS];
      int bcr_at[$];
      int base_edge;
      int hit_edge;
      int frame_edge;
      int due_edge;
      int slot_edge;
      int write_id;
      int first;
      int column;
      int row;
      int charge;
      bit seen;
      string what;
      what = $sformatf("bcr at T + %0d", first_offset);
      if (count == 2) what = {what, $sformatf(" and T + %0d", first_offset + gap)};
      if (count > 2) what = {what, $sformatf(" to T + %0d", first_offset + count - 1)};
      what = {what, $sformatf(" over closes owed after a latency drop, phase %0d", phase)};
      set_latency(31);
      wait_quiet(5);
      first = records.size();
      plan_start();

      // A bcr edge a multiple of 256 after the old one would give the wrong base byte the right value.
      base_edge = crossing + 180;
      while (base_edge % 3 != phase) base_edge++;
      forever begin
        bcr_at.delete();
        bcr_at.push_back(base_edge + first_offset);
        for (int i = 1; i < count; i++) bcr_at.push_back(base_edge + first_offset + gap + i - 1);
        seen = 1'b0;
        foreach (bcr_at[i]) if ((bcr_at[i] - epoch_base) % 256 == 0) seen = 1'b1;
        if (!seen) break;
        base_edge += 3;
      end

      // hit k goes into the first frame whose last beat comes at least 4 edges after its crossing
      for (int k = 0; k < OWED_HITS; k++) begin
        hit_edge = base_edge + 2 * k;
        frame_edge = base_edge + 5 * ((2 * k + 4) / 5);
        if (!frame_plan.exists(frame_edge)) frame_plan[frame_edge] = IDLE_SLOT;
        next_pixel(k % 4, column, row);
        charge = 1 + ((column + row + k) % 15);
        frame_plan[frame_edge] = slot_with_hit(frame_plan[frame_edge], k % 4,
                                               hit_word(column, row, charge, stamp_of(hit_edge)));
        clusters[k] = cluster_add(cluster_empty(), k % 4, column, row, charge, hit_edge);
      end

      // consecutive bcr edges share an idle frame
      slot_edge = -100;
      foreach (bcr_at[i]) begin
        if (bcr_at[i] >= slot_edge + 5) begin
          slot_edge = bcr_at[i];
          frame_plan[slot_edge] = IDLE_SLOT;
        end
        slot = frame_plan[slot_edge];
        slot[120 + bcr_at[i] - slot_edge] = 1'b1;
        frame_plan[slot_edge] = slot;
      end

      write_id = spi_write_at(edge_time(base_edge + 32) + 2.0 - 4795.0, ADDR_WINDOW_LATENCY, 32'd5, what);
      window_latency = 5;
      while (crossing < bcr_at[$]) wait_edge();
      foreach (bcr_at[i]) begin
        seen = 1'b0;
        foreach (bcr_edges[j]) if (bcr_edges[j] == bcr_at[i]) seen = 1'b1;
        check(seen, $sformatf("%s: bcr not sampled at edge %0d", what, bcr_at[i]));
      end

      // each window falls due at L = 31 or when the write lands, before the core's step to T + 34
      for (int k = 0; k < OWED_HITS; k++) begin
        due_edge = clusters[k].last + 1 + 31;
        if (due_edge > base_edge + 33) due_edge = base_edge + 33;
        expected[k] = cluster_record(clusters[k], epoch_at(due_edge));
        expect_record(clusters[k].last, expected[k]);
      end
      wait_records(first + OWED_HITS, 60, what);
      wait_quiet(6);
      plan_stop();
      spi_wait(write_id, in_bits);
      for (int r = first; r < records.size(); r++) begin
        seen = 1'b0;
        foreach (expected[k]) if (records[r] == expected[k]) seen = 1'b1;
        if (!seen) wrong++;
      end
      compare_exact(what, first);
      rounds++;
    endtask

    // 30 rounds: one bcr, two bcr 1 to 3 edges apart and runs of 4 to 6, from T + 37 and T + 34, at the three
    // phases of clk_port against clk_core
    task bcr_over_owed_closes();
      counters_t start_counts;
      counters_t end_counts;
      int rounds;
      int wrong;
      int hits;
      rounds = 0;
      wrong = 0;
      read_counters(start_counts);
      for (int phase = 0; phase < 3; phase++) begin
        owed_closes_round(37, 1, 1, phase, rounds, wrong);
        for (int gap = 1; gap <= 3; gap++) owed_closes_round(37, gap, 2, phase, rounds, wrong);
        for (int count = 4; count <= 6; count++) owed_closes_round(37, 1, count, phase, rounds, wrong);
        owed_closes_round(34, 1, 1, phase, rounds, wrong);
        owed_closes_round(34, phase + 1, 2, phase, rounds, wrong);
        owed_closes_round(34, 1, phase + 4, phase, rounds, wrong);
      end
      set_latency(16);
      read_counters(end_counts);
      hits = OWED_HITS * rounds;
      $display("bcr over owed closes: %0d rounds, %0d records, %0d not expected", rounds, hits, wrong);
      check_value("bcr over owed closes: records not expected", wrong, 0);
      check_value("bcr over owed closes: hits taken", end_counts.hits_taken - start_counts.hits_taken, hits);
      check_value("bcr over owed closes: late hits", end_counts.late_hits - start_counts.late_hits, 0);
      check_value("bcr over owed closes: lost hits", end_counts.lost_hits - start_counts.lost_hits, 0);
      check_value("bcr over owed closes: records counted", end_counts.records - start_counts.records, hits);
    endtask

    // Overload at L = 27. The four ports send a frame every five edges, each with one isolated hit per port at
    // a = 4 to 24, which asks for 0.8 records per crossing against the output port's one per three crossings.
    // Within a few hundred edges hits wait in the receivers and are lost there or as late, and where the
    // record queue fills, the closes can fall dozens of crossings behind the count. The bcr and the latency
    // writes are planned as edges from the first frame. A hit whose crossing lies before a bcr and whose last
    // beat comes less than three edges before it could take either epoch, so that port's frame stays idle.
    typedef struct {
      int port;
      int column;
      int row;
      int charge;
      int crossing;
      int sampled;
    } overload_hit_t;

    // a latency write lands while the core's count stands at one of three edges, from near - 2 to near
    typedef struct {
      int near;
      int value;
    } overload_write_t;

    localparam int OVERLOAD_LATENCY = 27;

    overload_hit_t overload_hits[$];
    int overload_index[logic [39:0]];
    int overload_bcr[$];
    overload_write_t overload_writes[$];
    int overload_epoch = 0;

    // a record without its first crossing, which depends on the epoch
    function logic [39:0] overload_key(overload_hit_t hit);
      logic [47:0] record;
      record = cluster_record(cluster_add(cluster_empty(), hit.port, hit.column, hit.row, hit.charge, hit.crossing),
                              0);
      return record[39:0];
    endfunction

    // epoch of an edge from the planned bcr
    function int planned_epoch(int at_edge);
      int base;
      base = overload_epoch;
      foreach (overload_bcr[i]) if (overload_bcr[i] <= at_edge) base = overload_bcr[i];
      return base;
    endfunction

    // the latency in force at the core's step to edge at_edge, with write i landing at count landed[i]
    function int overload_latency(int at_edge, int landed[$], bit after_change);
      int latency;
      latency = OVERLOAD_LATENCY;
      foreach (overload_writes[i]) begin
        if (landed[i] < at_edge || (after_change && landed[i] == at_edge)) latency = overload_writes[i].value;
      end
      return latency;
    endfunction

    // The close of crossing c falls due at the first count t where t - L >= c, both before and after a
    // latency taken at that count (Fitzroy-CLS specification, section Window close).
    function int overload_due(int close_crossing, int landed[$]);
      for (int t = close_crossing + 1; t <= close_crossing + 64; t++) begin
        if (t - overload_latency(t, landed, 1'b0) >= close_crossing) return t;
        if (t - overload_latency(t, landed, 1'b1) >= close_crossing) return t;
      end
      return close_crossing + 64;
    endfunction

    // every epoch base that the close of a hit's window can take, over the landings of the writes
    function void overload_bases(int hit_crossing, output int bases[$], output int closes[$]);
      int landed[$];
      int due;
      int choices;
      int pick;
      int base;
      bit known;
      bases.delete();
      closes.delete();
      choices = 1;
      foreach (overload_writes[i]) choices *= 3;
      for (int n = 0; n < choices; n++) begin
        landed.delete();
        pick = n;
        foreach (overload_writes[i]) begin
          landed.push_back(overload_writes[i].near - pick % 3);
          pick /= 3;
        end
        due = overload_due(hit_crossing + 1, landed);
        base = epoch_at(due);
        known = 1'b0;
        foreach (bases[j]) if (bases[j] == base) known = 1'b1;
        if (!known) bases.push_back(base);
        known = 1'b0;
        foreach (closes[j]) if (closes[j] == due) known = 1'b1;
        if (!known) closes.push_back(due);
      end
    endfunction

    // frames of the run, planned from edge start on
    task overload_plan(int start, int frames);
      logic [127:0] slot;
      overload_hit_t hit;
      int sampled;
      int newest;
      int oldest;
      for (int k = 0; k < frames; k++) begin
        slot = IDLE_SLOT;
        foreach (overload_bcr[i]) begin
          if (overload_bcr[i] >= start + 5 * k && overload_bcr[i] < start + 5 * k + 5)
            slot[120 + overload_bcr[i] - start - 5 * k] = 1'b1;
        end
        sampled = start + 5 * k + 4;
        oldest = sampled - 24;
        foreach (overload_bcr[i]) begin
          if (overload_bcr[i] <= sampled + 2 && overload_bcr[i] > oldest) oldest = overload_bcr[i];
        end
        newest = sampled - 4;
        for (int port = 0; port < 4; port++) begin
          if (oldest > newest) continue;
          hit.port = port;
          hit.crossing = $urandom_range(newest, oldest);
          hit.sampled = sampled;
          next_pixel(port, hit.column, hit.row);
          hit.charge = 1 + ((hit.column + hit.row + port) % 15);
          if (overload_index.exists(overload_key(hit)))
            fail($sformatf("overload: pixel %0d, %0d of port %0d planned twice", hit.column, hit.row, port));
          overload_index[overload_key(hit)] = overload_hits.size();
          overload_hits.push_back(hit);
          slot = slot_with_hit(slot, port, hit_word(hit.column, hit.row, hit.charge,
                                                    hit.crossing - planned_epoch(hit.crossing)));
        end
        frame_plan[start + 5 * k] = slot;
      end
    endtask

    function string overload_bcr_text(int from, int to);
      string text;
      text = "";
      foreach (bcr_edges[i]) begin
        if (bcr_edges[i] >= from && bcr_edges[i] <= to) text = {text, $sformatf(" %0d", bcr_edges[i])};
      end
      return (text == "") ? " none" : text;
    endfunction

    // Every record that leaves must be the record of one hit sent, once, with the hit's crossing counted in
    // the epoch in force when its window closed. Hits may be dropped, late or at a full receiver.
    task overload_check(string what, int first, int minimum, int minimum_near, counters_t start_counts,
                        counters_t end_counts);
      logic [47:0] record;
      overload_hit_t hit;
      cluster_t cluster;
      int bases[$];
      int closes[$];
      int seen[int];
      int near_bcr;
      int wrong;
      int checked;
      int index;
      bit right;
      bit near;
      string detail;
      string allowed;
      string closing;
      wrong = 0;
      checked = 0;
      near_bcr = 0;
      detail = "";
      for (int r = first; r < records.size(); r++) begin
        record = records[r];
        checked++;
        index = -1;
        if (overload_index.exists(record[39:0])) index = overload_index[record[39:0]];
        if (index < 0) begin
          if (wrong == 0) detail = $sformatf("record %0d is %s, of no hit sent", r - first, record_text(record));
          wrong++;
        end else if (seen.exists(index)) begin
          if (wrong == 0) detail = $sformatf("record %0d is %s, sent before as record %0d", r - first,
                                             record_text(record), seen[index]);
          wrong++;
        end else begin
          seen[index] = r - first;
          hit = overload_hits[index];
          overload_bases(hit.crossing, bases, closes);
          near = 1'b0;
          foreach (overload_bcr[i]) begin
            if (hit.crossing < overload_bcr[i] && hit.sampled + 24 >= overload_bcr[i]) near = 1'b1;
          end
          if (near) near_bcr++;
          cluster = cluster_add(cluster_empty(), hit.port, hit.column, hit.row, hit.charge, hit.crossing);
          right = 1'b0;
          allowed = "";
          foreach (bases[b]) begin
            if (record == cluster_record(cluster, bases[b])) right = 1'b1;
            allowed = {allowed, $sformatf(" %0d", (hit.crossing - bases[b]) & 255)};
          end
          closing = "";
          foreach (closes[c]) closing = {closing, $sformatf(" %0d", closes[c])};
          if (!right && wrong == 0) begin
            detail = {$sformatf("record %0d is %s, the hit of port %0d at crossing %0d (stamp %0d)", r - first,
                                record_text(record), hit.port, hit.crossing,
                                (hit.crossing - epoch_at(hit.crossing)) & 255),
                      $sformatf(" with its last beat at edge %0d and its window closing at edge%s", hit.sampled,
                                closing),
                      $sformatf(", expected first crossing%s, bcr at%s", allowed,
                                overload_bcr_text(hit.crossing - 300, hit.crossing + 64))};
          end
          if (!right) wrong++;
        end
      end

      $display("%s: %0d hits sent, %0d records checked, %0d of hits up to 24 edges before a bcr, %0d wrong", what,
               overload_hits.size(), checked, near_bcr, wrong);
      $display("%s: hits taken %0d, late %0d, lost %0d", what, end_counts.hits_taken - start_counts.hits_taken,
               end_counts.late_hits - start_counts.late_hits, end_counts.lost_hits - start_counts.lost_hits);
      if (wrong != 0) fail($sformatf("%s: %0d of %0d records wrong, the first: %s", what, wrong, checked, detail));
      check(checked >= minimum, $sformatf("%s: %0d records checked, expected at least %0d", what, checked,
                                          minimum));
      check(near_bcr >= minimum_near, $sformatf("%s: %0d records of hits up to 24 edges before a bcr, expected %0d",
                                                what, near_bcr, minimum_near));

      // each hit taken leaves as one record, and each hit sent is taken or lost
      check_value({what, ": records counted"}, end_counts.records - start_counts.records, checked);
      check_value({what, ": hits taken"}, end_counts.hits_taken - start_counts.hits_taken, checked);
      check_value({what, ": hits taken and lost against hits sent"},
                  (end_counts.hits_taken - start_counts.hits_taken) + (end_counts.lost_hits - start_counts.lost_hits) -
                  (end_counts.evict_drops - start_counts.evict_drops), overload_hits.size());
      check(end_counts.lost_hits != start_counts.lost_hits, {what, ": no hit lost, so the chip was never overloaded"});
    endtask

    // one overload run of frames frames, with the bcr and latency writes planned as edges from its first frame
    task overload_run(string what, int frames, int minimum, int minimum_near, int bcr_offsets[$],
                      int write_offsets[$], int write_values[$]);
      counters_t start_counts;
      counters_t end_counts;
      overload_write_t change;
      logic [47:0] in_bits;
      int write_ids[$];
      int start;
      int first;
      set_latency(OVERLOAD_LATENCY);
      wait_quiet(5);
      read_counters(start_counts);
      start_epoch();
      first = records.size();
      plan_start();
      start = crossing + 30;
      overload_epoch = epoch_base;
      overload_hits.delete();
      overload_index.delete();
      overload_bcr.delete();
      overload_writes.delete();
      foreach (bcr_offsets[i]) overload_bcr.push_back(start + bcr_offsets[i]);

      // the 48th rising spi_sclk edge 12 ns before edge near, as for the latency writes of a case
      foreach (write_offsets[i]) begin
        change.near = start + write_offsets[i];
        change.value = write_values[i];
        overload_writes.push_back(change);
        write_ids.push_back(spi_write_at(edge_time(change.near) - 12.0 - 4795.0, ADDR_WINDOW_LATENCY,
                                         32'(change.value), $sformatf("%s: latency write of %0d", what,
                                                                      change.value)));
      end
      overload_plan(start, frames);

      while (crossing < start + 5 * frames + 5) wait_edge();
      foreach (overload_writes[i]) begin
        if (overload_writes[i].value > window_latency) window_latency = overload_writes[i].value;
      end
      wait_crossings(window_latency + 10);
      wait_quiet(40);
      plan_stop();
      foreach (write_ids[i]) begin
        spi_wait(write_ids[i], in_bits);
        if (in_bits !== 48'd0) fail($sformatf("%s: spi_miso not 0 during a latency write", what));
      end
      if (write_values.size() != 0) window_latency = write_values[$];
      foreach (overload_bcr[i]) begin
        check(epoch_at(overload_bcr[i]) == overload_bcr[i], $sformatf("%s: bcr not sampled at edge %0d", what,
                                                                      overload_bcr[i]));
      end
      read_counters(end_counts);
      overload_check(what, first, minimum, minimum_near, start_counts, end_counts);
      set_latency(16);
    endtask

    // A bcr while closes can be owed far behind the count: one about 1,500 edges into the overload, a run of
    // three 126 edges later and two at consecutive edges. How many closes are owed at a given edge depends on
    // how the queue and the output port meet, so single bcr follow every 73 edges. Then two latency writes
    // as close together as SPI frames go (198 crossings), 27 to 20 and back, with bcr before, between and
    // after them.
    task bcr_in_overload();
      int bcr_offsets[$];
      int write_offsets[$];
      int write_values[$];
      bcr_offsets = '{1500, 1626, 1627, 1628, 1900, 1901, 1967, 2040, 2113, 2186, 2259, 2332, 2395, 2503, 2575, 2576,
                      2610, 2683, 2756};
      write_offsets = '{2400, 2598};
      write_values = '{20, OVERLOAD_LATENCY};
      overload_run("bcr and latency writes in overload", 580, 600, 20, bcr_offsets, write_offsets,
                   write_values);
    endtask

    // A hit that waits behind others in its receiver buffer while a bcr comes. Its last beat is sampled seven
    // edges before the first bcr, so it belongs to the old epoch (Fitzroy-CLS interface, section Crossings
    // and stamps), however long it then waits. Single bcr and pairs at consecutive edges come 70 to 130
    // edges apart, which meets the three phases of clk_port against clk_core. The epochs are kept that short
    // because a stamp read in the new epoch then names a crossing that is still open when the hit reaches
    // admission, so a hit mapped there is taken with a wrong crossing instead of being dropped as late.
    task bcr_behind_receiver_backlog();
      int bcr_offsets[$];
      int none[$];
      int at;
      at = 600;
      for (int i = 0; i < 20; i++) begin
        // the frame of beat 0 at at has its last beat at at + 4
        bcr_offsets.push_back(at + 4 + 7);
        if (i % 2 == 1) bcr_offsets.push_back(at + 4 + 8);
        at += 70 + 15 * (i % 5);
      end
      overload_run("bcr seven edges after the last beat of a waiting hit", 140 + at / 5, 600, 40, bcr_offsets, none,
                   none);
    endtask

    // A bcr while the last completion of a close waits behind merges. Two to four lone hits of crossing S
    // complete at the close of S + 1. Before it, each port builds a cluster of crossing S + 1 from four
    // pieces around a pixel, (c - 1, r - 1), (c - 1, r + 1), (c + 1, r - 1) and (c + 1, r + 1), and joins
    // them with a hit at (c, r) whose last beat is sampled at a = L - 3, so that its three merges go ahead
    // of the close token and hold up the cluster table. The completions of S wait behind them, and the
    // token of S + 2, which the bcr at its edge gives the new base, can take its set while the last of them
    // still waits in the labeler. Each completion must keep its own token's base, so the lone hits count
    // their first crossing from the old epoch and the four clusters from the new one. With two or three
    // lone hits the last completion waits two or more cycles after that set at all three shifts (seen with
    // a probe that the bench does not keep), and with four it fires at once. Each shift moves the whole
    // pattern by one crossing, which meets the clocks at another phase.
    localparam int MERGE_SHIFTS = 3;

    task bcr_after_merges(int shift, int lone, inout int hits);
      logic [127:0] slot;
      cluster_t clusters[4];
      int base;
      int bcr_edge;
      int first;
      int column;
      int row;
      int center_column[4];
      int center_row[4];
      int charge;
      int slots;
      string what;
      what = $sformatf("bcr while a close of %0d lone hits waits behind merges, shift %0d", lone, shift);
      first = records.size();
      plan_start();

      // frame k has beat 0 at edge base + 5 k: lone hits stamped S = base in frame 0, the pieces stamped
      // S + 1 in frames 1 to 4, the joining hits stamped S + 1 in frame 5 (a = L - 3)
      base = crossing + 10 + shift;
      bcr_edge = base + 2 + window_latency;
      slots = (bcr_edge - base) / 5 + 2;
      for (int port = 0; port < 4; port++) begin
        next_pixel(port, center_column[port], center_row[port]);
        clusters[port] = cluster_empty();
      end
      for (int k = 0; k < slots; k++) begin
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) begin
          if (k == 0) begin
            if (port < lone) add_isolated(slot, port, base, 1'b1);
          end else if (k <= 5) begin
            column = center_column[port] + ((k == 5) ? 0 : (k <= 2) ? -1 : 1);
            row = center_row[port] + ((k == 5) ? 0 : (k % 2 == 1) ? -1 : 1);
            charge = 1 + ((column + row + port) % 15);
            slot = slot_with_hit(slot, port, hit_word(column, row, charge, stamp_of(base + 1)));
            clusters[port] = cluster_add(clusters[port], port, column, row, charge, base + 1);
          end
        end
        if (k == (bcr_edge - base) / 5) slot[120 + (bcr_edge - base) % 5] = 1'b1;
        frame_plan[base + 5 * k] = slot;
      end
      for (int port = 0; port < 4; port++) expect_cluster(clusters[port]);
      while (crossing < base + 5 * slots + 5) wait_edge();
      plan_stop();
      wait_records(first + 4 + lone, window_latency + 40, what);
      wait_quiet(10);
      $display("%s: lone hits at edge %0d, bcr at edge %0d, %0d records at %0.1f ns", what, base, bcr_edge,
               records.size() - first, $realtime);
      check(bcr_edges.size() != 0 && bcr_edges[$] == bcr_edge, $sformatf("%s: bcr not at edge %0d", what, bcr_edge));
      compare_exact(what, first);
      hits += 20 + lone;
    endtask

    // two to four lone hits, each at MERGE_SHIFTS phases, then the counters over all of them
    task bcr_after_merges_all();
      counters_t start_counts;
      counters_t end_counts;
      int hits;
      set_latency(31);
      wait_quiet(5);
      read_counters(start_counts);
      hits = 0;
      for (int lone = 2; lone <= 4; lone++) begin
        for (int shift = 0; shift < MERGE_SHIFTS; shift++) bcr_after_merges(shift, lone, hits);
      end
      read_counters(end_counts);
      check_value("bcr while a close waits behind merges: hits taken", end_counts.hits_taken - start_counts.hits_taken,
                  hits);
      check_value("bcr while a close waits behind merges: lost hits", end_counts.lost_hits - start_counts.lost_hits, 0);
      set_latency(16);
    endtask

    // A bcr at the edge where a close falls due. The close of X + 1 falls due at the core's step to edge
    // X + 1 + L, and the clusters that it completes count their first crossing from the epoch in force at
    // that step (Fitzroy-CLS specification, section Window close). A bcr at that edge or up to two edges
    // before it gives them the new base, one or two edges after it the old one. Ports 0 to 2 send lone hits
    // of crossing X at a = 8, and port 3 a pair at (c, r) in X - 1 and (c + 1, r + 1) in X. Every frame ends
    // three or more edges before the bcr, so every hit is stamped in the old epoch, and that epoch is never
    // a multiple of 256 crossings long, where a wrong base byte would read right.
    task bcr_at_close_round(int offset, int phase, inout int hits);
      logic [127:0] slot;
      logic [127:0] bcr_slot;
      cluster_t clusters[4];
      int hit_edge;
      int bcr_edge;
      int base;
      int first;
      int column;
      int row;
      int charge;
      string what;
      what = $sformatf("bcr %0d edges from the close of lone hits at L = %0d, phase %0d", offset, window_latency,
                       phase);
      first = records.size();
      plan_start();

      hit_edge = crossing + 10;
      while ((hit_edge + 1 + window_latency + offset) % 3 != phase ||
             (hit_edge + 1 + window_latency + offset - epoch_base) % 256 == 0) hit_edge++;
      bcr_edge = hit_edge + 1 + window_latency + offset;
      base = (offset <= 0) ? bcr_edge : epoch_base;

      // the pair's first hit at a = 4, then the lone hits and the pair's second at a = 8
      slot = IDLE_SLOT;
      next_pixel(3, column, row);
      charge = 1 + ((column + row + 3) % 15);
      slot = slot_with_hit(slot, 3, hit_word(column, row, charge, stamp_of(hit_edge - 1)));
      clusters[3] = cluster_add(cluster_empty(), 3, column, row, charge, hit_edge - 1);
      frame_plan[hit_edge - 1] = slot;
      slot = IDLE_SLOT;
      charge = 1 + ((column + row + 5) % 15);
      slot = slot_with_hit(slot, 3, hit_word(column + 1, row + 1, charge, stamp_of(hit_edge)));
      clusters[3] = cluster_add(clusters[3], 3, column + 1, row + 1, charge, hit_edge);
      for (int port = 0; port < 3; port++) begin
        next_pixel(port, column, row);
        charge = 1 + ((column + row + port) % 15);
        slot = slot_with_hit(slot, port, hit_word(column, row, charge, stamp_of(hit_edge)));
        clusters[port] = cluster_add(cluster_empty(), port, column, row, charge, hit_edge);
      end
      frame_plan[hit_edge + 4] = slot;
      bcr_slot = IDLE_SLOT;
      bcr_slot[120] = 1'b1;
      frame_plan[bcr_edge] = bcr_slot;
      foreach (clusters[port]) expect_record(hit_edge, cluster_record(clusters[port], base));

      while (crossing < bcr_edge) wait_edge();
      check(bcr_edges.size() != 0 && bcr_edges[$] == bcr_edge, $sformatf("%s: bcr not sampled at edge %0d", what,
                                                                         bcr_edge));
      wait_records(first + 4, 40, what);
      wait_quiet(6);
      plan_stop();
      compare_exact(what, first);
      hits += 5;
    endtask

    // Offsets of -2 to 2 edges at latencies 12, 23 and 31, the bcr at the close itself at all three phases of
    // clk_port against clk_core
    task bcr_at_close();
      counters_t start_counts;
      counters_t end_counts;
      int latencies[3];
      int hits;
      latencies = '{12, 23, 31};
      hits = 0;
      read_counters(start_counts);
      foreach (latencies[i]) begin
        set_latency(latencies[i]);
        wait_quiet(5);
        for (int offset = -2; offset <= 2; offset++) begin
          if (offset == 0) begin
            for (int phase = 0; phase < 3; phase++) bcr_at_close_round(offset, phase, hits);
          end else begin
            bcr_at_close_round(offset, (i + offset + 3) % 3, hits);
          end
        end
      end
      read_counters(end_counts);
      check_value("bcr at the close: hits taken", end_counts.hits_taken - start_counts.hits_taken, hits);
      check_value("bcr at the close: late hits", end_counts.late_hits - start_counts.late_hits, 0);
      check_value("bcr at the close: lost hits", end_counts.lost_hits - start_counts.lost_hits, 0);
      set_latency(16);
    endtask

    task test_bcr();
      counters_t start_counts;
      counters_t end_counts;
      int first;
      run_case("bcr", 1'b0);

      // port soft reset in traffic with a bcr close by: no window jumps, so nothing is late
      bring_up(16, "bcr port reset");
      read_counters(start_counts);
      first = records.size();
      truncation_allowed = 1'b1;
      traffic_start(4'b1111, 1'b0);
      wait_crossings(40);
      reg_write(ADDR_CONTROL, CONTROL_PORT_RESET);
      traffic_stop();
      wait_slots_sent();
      start_epoch();
      reg_write(ADDR_CONTROL, 32'h0);
      truncation_allowed = 1'b0;
      wait_crossings(window_latency + 30);
      wait_quiet(10);
      compare_subset("records around the port soft reset", first, records.size());
      isolated_check("after the port soft reset and bcr", 20, 4'b1111);
      read_counters(end_counts);
      check_value("DR-6: lost hits over the port soft reset", end_counts.lost_hits - start_counts.lost_hits, 0);
      bcr_after_burst(0);
      bcr_after_merges_all();
      bcr_after_last_beat();
      bcr_after_close();
      bcr_over_owed_closes();
      bcr_in_overload();
      bcr_behind_receiver_backlog();
      bcr_at_close();
    endtask

    // labels
    //
    // The pins cannot exhaust the labels: isolated hits at full rate and the largest latency keep about 30 of
    // them live, against at least 64. This run checks that such traffic never waits and that the chip goes on
    // afterwards. Waiting for a label, a close passing a waiting hit and the late judgement after it are
    // checked by the unit testbench of admission and the labeler (tb/unit), which holds the labels itself.
    // The same traffic then fills the record queue, in bursts and in overloads.

    // age a of a hit in a burst, 4 to L - 3, each value once in L - 6 frames
    function int burst_age(int frame, int port, int spread, int phase, int latency);
      return 4 + (7 * frame + spread * port + phase) % (latency - 6);
    endfunction

    // Peak number of records held by an emitter that queues every record at the edge where its window closes
    // (X + 1 + L for a hit of crossing X) and starts one on the output every three edges. A record counts
    // until the output starts it.
    function int ideal_occupancy(int frames, int spread, int phase, int latency);
      int closes[$];
      int occupancy;
      int peak;
      int next_free;
      int index;
      for (int k = 0; k < frames; k++) begin
        for (int port = 0; port < 4; port++) begin
          closes.push_back(5 * k + 4 - burst_age(k, port, spread, phase, latency) + 1 + latency);
        end
      end
      closes.sort();
      occupancy = 0;
      peak = 0;
      index = 0;
      next_free = closes[0];
      for (int t = closes[0]; index < closes.size() || occupancy > 0; t++) begin
        while (index < closes.size() && closes[index] == t) begin
          occupancy++;
          index++;
        end
        if (occupancy > 0 && t >= next_free) begin
          occupancy--;
          next_free = t + 3;
        end
        if (occupancy > peak) peak = occupancy;
      end
      return peak;
    endfunction

    // The chip may hold six records more than that emitter. A window's first record reaches tx_frame up to
    // 265 ns (11 edges) after its close on a quiet window, the two or so hits ahead of each close token at
    // this rate add about 14 core cycles (4 edges), and the output's three-edge slot adds one record.
    localparam int QUEUE_DEPTH = 256;
    localparam int QUEUE_MARGIN = 6;
    localparam int BURST_SPREAD = 13;

    // burst from a quiet chip, frame k with beat 0 at edge start + 5 k; counts holds the counters before it
    task queue_burst(int frames, int phase, inout counters_t counts);
      logic [127:0] slot;
      counters_t start_counts;
      counters_t end_counts;
      int start;
      int first;
      int hits;
      int occupancy;
      string what;
      occupancy = ideal_occupancy(frames, BURST_SPREAD, phase, window_latency);
      what = $sformatf("burst of %0d frames at latency %0d, ages from phase %0d", frames, window_latency, phase);
      start_counts = counts;
      start_epoch();
      first = records.size();
      plan_start();
      start = crossing + 30;
      hits = 4 * frames;
      for (int k = 0; k < frames; k++) begin
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) begin
          add_isolated(slot, port, start + 5 * k + 4 - burst_age(k, port, BURST_SPREAD, phase, window_latency),
                       1'b1);
        end
        frame_plan[start + 5 * k] = slot;
      end

      while (crossing < start + 5 * frames + 5) wait_edge();
      plan_stop();
      wait_crossings(window_latency + 10);
      wait_quiet(20);
      compare_exact(what, first);
      read_counters(end_counts);
      $display("%s: last beat at edge %0d, ideal queue %0d, limit %0d, %0d hits, %0d records, lost %0d, late %0d",
               what, 5 * frames - 1, occupancy, QUEUE_DEPTH - QUEUE_MARGIN, hits, records.size() - first,
               end_counts.lost_hits - start_counts.lost_hits, end_counts.late_hits - start_counts.late_hits);
      check_value({what, ": lost hits"}, end_counts.lost_hits - start_counts.lost_hits, 0);
      check_value({what, ": late hits"}, end_counts.late_hits - start_counts.late_hits, 0);
      check_value({what, ": hits taken"}, end_counts.hits_taken - start_counts.hits_taken, hits);
      check_value({what, ": records counted"}, end_counts.records - start_counts.records, hits);
      counts = end_counts;
    endtask

    // longest burst within the limit at each phase, and one three frames shorter
    task queue_bursts();
      counters_t counts;
      int phases[3];
      int longest;
      phases = '{0, 8, 20};
      wait_quiet(5);
      read_counters(counts);
      foreach (phases[i]) begin
        longest = 0;
        for (int frames = 90; frames <= 130; frames++) begin
          if (ideal_occupancy(frames, BURST_SPREAD, phases[i], window_latency) <= QUEUE_DEPTH - QUEUE_MARGIN)
            longest = frames;
        end
        if (longest < 100) begin
          fail($sformatf("bursts at phase %0d: only %0d frames fit the record queue", phases[i], longest));
          continue;
        end
        queue_burst(longest, phases[i], counts);
        queue_burst(longest - 3, phases[i], counts);
      end
    endtask

    // Overload at full rate for edges edges, then one hit per port in every eighth frame. The first frame
    // starts at an edge whose number modulo 3 is clock_phase, which sets clk_port against clk_core.
    localparam int SHARE_LATENCY = 28;
    localparam int SHARE_TAIL = 100;

    bit share_stamped_late[int];

    task share_run(int edges, int spread, int ages, int clock_phase, int stop_every = 0, real stop_length = 0.0);
      logic [127:0] slot;
      overload_hit_t hit;
      counters_t start_counts;
      counters_t end_counts;
      int frames;
      int start;
      int first;
      int age;
      bit invalid;
      string what;
      what = $sformatf("overload of %0d edges, ports %0d ages apart from phase %0d, clock phase %0d", edges, spread,
                       ages, clock_phase);
      if (stop_every > 0) what = {what, $sformatf(", clk_port stopped for %0.0f ns every %0d edges", stop_length,
                                                   stop_every)};
      wait_quiet(5);
      read_counters(start_counts);
      start_epoch();
      first = records.size();
      plan_start();
      start = crossing + 30;
      while (start % 3 != clock_phase) start++;
      overload_epoch = epoch_base;
      overload_hits.delete();
      overload_index.delete();
      overload_bcr.delete();
      overload_writes.delete();
      share_stamped_late.delete();
      frames = edges / 5;
      for (int k = 0; k < frames + SHARE_TAIL; k++) begin
        slot = IDLE_SLOT;
        for (int port = 0; port < 4; port++) begin
          if (k >= frames && (k + 2 * port) % 8 != 0) continue;
          age = burst_age(k, port, spread, ages, window_latency);
          hit.port = port;
          next_pixel(port, hit.column, hit.row);

          // an invalid hit and a late-stamped one in every hundred frames, on the ports in turn
          invalid = stop_every == 0 && k < frames && k % 100 == 37 && port == (k / 100) % 4;
          if (invalid) hit.row = 300;
          if (stop_every == 0 && k < frames && k % 100 == 71 && port == (k / 100 + 2) % 4) begin
            age = window_latency + 2;
            share_stamped_late[overload_hits.size()] = 1'b1;
          end

          hit.charge = 1 + ((hit.column + hit.row + port) % 15);
          hit.sampled = start + 5 * k + 4;
          hit.crossing = hit.sampled - age;
          if (!invalid) overload_index[overload_key(hit)] = overload_hits.size();
          overload_hits.push_back(hit);
          slot = slot_with_hit(slot, port, hit_word(hit.column, hit.row, hit.charge, hit.crossing - epoch_base));
        end
        frame_plan[start + 5 * k] = slot;
      end

      while (crossing < start + 5 * (frames + SHARE_TAIL) + 5) begin
        wait_edge();
        if (stop_every > 0 && crossing - start >= STOP_FROM && crossing - start < edges &&
            (crossing - start) % stop_every == 0) begin
          port_clock_on = 1'b0;
          #(stop_length);
          port_clock_on = 1'b1;
        end
      end
      plan_stop();
      wait_crossings(window_latency + 10);
      wait_quiet(40);
      read_counters(end_counts);
      overload_check(what, first, 600, 0, start_counts, end_counts);
      if (stop_every == 0) share_count(what, first, start);
    endtask

    // A port can run ahead of another by the nine hits of its receiver and the holding register, 2% of 400
    // records. The rest of the bound is for the turns that late hits take, which fall on the ports alike.
    localparam int SHARE_MINIMUM = 400;
    localparam int SHARE_LOW = 20;
    localparam int SHARE_HIGH = 30;

    // records per port of the hits between the first and the last one lost
    task share_count(string what, int first, int start);
      bit seen[int];
      bit counted_hit;
      int counted[4];
      int lost_from;
      int lost_to;
      int lost;
      int total;
      string shares;
      for (int r = first; r < records.size(); r++) begin
        if (overload_index.exists(records[r][39:0])) seen[overload_index[records[r][39:0]]] = 1'b1;
      end

      // invalid and late-stamped hits aside
      lost_from = 1 << 30;
      lost_to = -1;
      lost = 0;
      foreach (overload_hits[i]) begin
        if (!overload_index.exists(overload_key(overload_hits[i])) || share_stamped_late.exists(i) || seen.exists(i))
          continue;
        lost++;
        if (overload_hits[i].sampled < lost_from) lost_from = overload_hits[i].sampled;
        if (overload_hits[i].sampled > lost_to) lost_to = overload_hits[i].sampled;
      end
      if (lost == 0) begin
        fail({what, ": no hit lost, so the record queue never filled"});
        return;
      end

      counted = '{0, 0, 0, 0};
      foreach (seen[i]) begin
        counted_hit = overload_hits[i].sampled >= lost_from && overload_hits[i].sampled <= lost_to;
        if (counted_hit && !share_stamped_late.exists(i)) counted[overload_hits[i].port]++;
      end
      total = counted[0] + counted[1] + counted[2] + counted[3];
      shares = "";
      for (int port = 0; port < 4; port++) begin
        shares = {shares, $sformatf(" %0d (%0.1f%%)", counted[port],
                                    (total == 0) ? 0.0 : 100.0 * counted[port] / total)};
      end
      $display("%s: %0d hits lost, last beats %0d to %0d edges after the first frame, records of ports 0 to 3:%s",
               what, lost, lost_from - start, lost_to - start, shares);
      check(total >= SHARE_MINIMUM, $sformatf("%s: %0d records while hits were lost, expected at least %0d", what,
                                              total, SHARE_MINIMUM));
      for (int port = 0; port < 4; port++) begin
        check(counted[port] * 100 >= SHARE_LOW * total && counted[port] * 100 <= SHARE_HIGH * total,
              $sformatf("%s: port %0d has %0d of %0d records, outside %0d%% to %0d%%", what, port, counted[port],
                        total, SHARE_LOW, SHARE_HIGH));
      end
    endtask

    task share_runs();
      set_latency(SHARE_LATENCY);
      share_run(2500, 0, 0, 0);
      share_run(3600, 7, 5, 1);
      share_run(5000, 17, 14, 2);
    endtask

    // Overload with clk_port stopped for 500 ns every 24 edges once the record queue is full. Each stop lets
    // the core pack the pipeline behind a completion that waits for the cluster table, and now and then a
    // released label is taken at once by a waiting hit whose first hit reaches the table ahead of the old
    // cluster's completion, so the two clusters must lie on separate table pages. From a fresh reset at
    // latency 31 this happens to label 5 at least once. The plan has no invalid or late-stamped hits.
    localparam int STOP_FROM = 700;
    localparam int STOP_EVERY = 24;
    localparam real STOP_LENGTH = 500.0;

    task test_labels();
      counters_t counters;
      logic [31:0] config_value;
      bring_up(31, "labels");
      clear_counters();
      share_run(2500, 0, 0, 0, STOP_EVERY, STOP_LENGTH);
      reg_read(ADDR_CONFIG, config_value);
      clear_counters();

      // Every hit is a record of its own and the output port sends one record per three crossings, so the
      // burst stops at 80 frames, before the 256-entry record queue fills (4 x 80 - 400 / 3 = 187 waiting).
      isolated_check("isolated hits at full rate, latency 31", 80, 4'b1111);
      read_counters(counters);
      $display("labels: LIVE_LABELS %0d, label waits %0d with isolated hits at latency 31", config_value[7:0],
               counters.label_waits);

      // at 0.8 hits per crossing and 31 crossings of latency about 27 labels are live, below any LIVE_LABELS
      check_value("label waits with isolated hits at latency 31", counters.label_waits, 0);
      isolated_check("after the full-rate run", 10, 4'b1111);

      queue_bursts();
      share_runs();
    endtask
