// Core of Fitzroy-CLS: clocks, resets and the units between the pad cells. The port and SPI domains move onto
// clk_core through clock muxes in scan. Each domain's reset is asserted asynchronously and released through a
// reset synchronizer of that domain, and every synchronizer is bypassed in scan so that rst_n drives all
// resets directly. The core datapath reset also covers a running BIST, so no functional access reaches a macro
// between the two A_BIST_EN changes.
module fcls_core
  import fcls_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_port,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bcr,
  input  logic        rx_frame,
  input  logic [5:0]  rx0_data,
  input  logic [5:0]  rx1_data,
  input  logic [5:0]  rx2_data,
  input  logic [5:0]  rx3_data,
  output logic [15:0] tx_data,
  output logic        tx_frame,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // clocks
  logic clk;
  logic port_clk;
  logic spi_clk;

  assign clk = clk_core;

  fcls_clock_mux u_port_clock_mux (
    .clk_func(clk_port),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(port_clk)
  );

  fcls_clock_mux u_spi_clock_mux (
    .clk_func(spi_sclk),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(spi_clk)
  );

  // The SPI output register works on the falling spi_sclk edge. It takes the inverted clock through a mux
  // of its own, so that in scan it captures on the rising clk_core edge like every other flip-flop.
  logic spi_sclk_inverted;
  logic spi_fall_clk;

  assign spi_sclk_inverted = ~spi_sclk;

  fcls_clock_mux u_spi_fall_clock_mux (
    .clk_func(spi_sclk_inverted),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(spi_fall_clk)
  );

  // resets of rst_n alone
  logic chip_rst_n;
  logic chip_port_rst_n;

  fcls_reset_sync u_chip_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_rst_n)
  );

  fcls_reset_sync u_chip_port_reset_sync (
    .clk(port_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_port_rst_n)
  );

  // datapath resets with the soft resets
  logic core_soft_reset;
  logic port_soft_reset;
  logic bist_busy;
  logic core_hold;
  logic core_reset_in_n;
  logic port_reset_in_n;
  logic core_rst_n;
  logic port_rst_n;

  // One flop merges the two sources so that the asynchronous reset input cannot glitch. It also lags
  // core_reset by the cycle that bist_start lags the write, so a start is judged against the bit as it was
  // before the write that carries it.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      core_hold <= 1'b0;
    end else begin
      core_hold <= core_soft_reset | bist_busy;
    end
  end

  // The port soft reset passes a synchronizer on clk_port before it asserts, so that it clears the port
  // domain just after a clk_port edge: registers of that clock without the reset, such as the receivers'
  // FIFO words, sample the registers that it clears.
  logic port_hold;

  fcls_sync #(.WIDTH(1)) u_port_hold_sync (
    .clk(port_clk),
    .rst_n(chip_port_rst_n),
    .d(port_soft_reset),
    .q(port_hold)
  );

  // scan holds the soft resets off so that only rst_n resets the flip-flops
  assign core_reset_in_n = rst_n & ~(core_hold & ~test_mode);
  assign port_reset_in_n = rst_n & ~(port_hold & ~test_mode);

  fcls_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(core_reset_in_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  fcls_reset_sync u_port_reset_sync (
    .clk(port_clk),
    .rst_n(port_reset_in_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // receivers
  logic [5:0]       rx_data [4];
  logic [3:0]       rx_valid;
  logic [RX_HIT_W-1:0] rx_hit [4];
  logic [RX_EXT_W-1:0] port_crossing;
  logic [7:0]       port_in_epoch;
  logic [3:0]       rx_pop;
  logic [3:0]       ev_rx_drop;

  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;

  for (genvar k = 0; k < 4; k++) begin : g_rx
    fcls_rx u_rx (
      .clk_port(port_clk),
      .port_rst_n(port_rst_n),
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .port_crossing(port_crossing),
      .port_in_epoch(port_in_epoch),
      .rx_frame(rx_frame),
      .rx_data(rx_data[k]),
      .rx_valid(rx_valid[k]),
      .rx_hit(rx_hit[k]),
      .rx_pop(rx_pop[k]),
      .drop_event(ev_rx_drop[k])
    );
  end

  // crossing count and window close
  logic [LATENCY_W-1:0] window_latency;
  logic [EXT_W-1:0]     crossing;
  logic [EXT_W-1:0]     closed;
  logic                 close_req;
  logic                 close_more;
  logic                 close_far;
  logic [EXT_W-1:0]     close_t;
  logic [7:0]           close_b8;
  logic                 close_ack;

  fcls_timebase u_timebase (
    .clk_port(port_clk),
    .chip_port_rst_n(chip_port_rst_n),
    .bcr(bcr),
    .port_crossing(port_crossing),
    .port_in_epoch(port_in_epoch),
    .clk(clk),
    .chip_rst_n(chip_rst_n),
    .rst_n(core_rst_n),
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

  // admission; hits wait in the receivers until the row buffer clear is done
  logic [3:0]         rx_offered;
  logic               core_ready;
  logic               free_valid;
  logic [LABEL_W-1:0] free_label;
  logic               reserve;
  logic [LABEL_W-1:0] reserve_label;
  logic [7:0]         reserve_e8;
  logic               adm_valid;
  logic               adm_ready;
  logic               adm_token;
  hit_t               adm_hit;
  logic [EXT_W-1:0]   adm_close_t;
  logic [7:0]         adm_close_b8;
  logic               ev_hit_taken;
  logic               ev_busy;
  logic               ev_late;
  logic               ev_label_wait;

  assign rx_offered = rx_valid & {4{core_ready}};

  fcls_remap u_remap (
    .clk(clk),
    .rst_n(core_rst_n),
    .rx_valid(rx_offered),
    .rx_hit(rx_hit),
    .rx_pop(rx_pop),
    .crossing(crossing),
    .closed(closed),
    .window_latency(window_latency),
    .close_req(close_req),
    .close_more(close_more),
    .close_far(close_far),
    .close_t(close_t),
    .close_b8(close_b8),
    .close_ack(close_ack),
    .free_valid(free_valid),
    .free_label(free_label),
    .reserve(reserve),
    .reserve_label(reserve_label),
    .reserve_e8(reserve_e8),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_token(adm_token),
    .adm_hit(adm_hit),
    .adm_close_t(adm_close_t),
    .adm_close_b8(adm_close_b8),
    .ev_hit_taken(ev_hit_taken),
    .ev_busy(ev_busy),
    .ev_late(ev_late),
    .ev_label_wait(ev_label_wait)
  );

  // row buffer lookup
  logic               lk_valid;
  logic               lk_ready;
  logic               lk_token;
  hit_t               lk_hit;
  logic [EXT_W-1:0]   lk_close_t;
  logic [7:0]         lk_close_b8;
  logic               lk_new;
  logic               lk_first;
  logic               lk_last;
  logic [NB_SLOTS-1:0] lk_nb_valid;
  logic [LABEL_W-1:0] lk_nb_label [NB_SLOTS];
  logic               clear_busy;
  logic               ev_evict_drop;
  bist_port_t         bist [MACROS];
  logic [47:0]        bist_dout [MACROS];
  bist_port_t         bank_bist [BANKS];
  logic [31:0]        bank_bist_dout [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_bist
    assign bank_bist[b] = bist[b];
    assign bist_dout[b] = {16'd0, bank_bist_dout[b]};
  end

  fcls_lookup u_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .crossing(crossing),
    .closed(closed),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_token(adm_token),
    .adm_hit(adm_hit),
    .adm_close_t(adm_close_t),
    .adm_close_b8(adm_close_b8),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_token(lk_token),
    .lk_hit(lk_hit),
    .lk_close_t(lk_close_t),
    .lk_close_b8(lk_close_b8),
    .lk_new(lk_new),
    .lk_first(lk_first),
    .lk_last(lk_last),
    .lk_nb_valid(lk_nb_valid),
    .lk_nb_label(lk_nb_label),
    .clear_busy(clear_busy),
    .ev_evict_drop(ev_evict_drop),
    .bist(bank_bist),
    .bist_dout(bank_bist_dout)
  );

  // labeler
  logic               ct_valid;
  logic               ct_ready;
  ct_op_t             ct_op;
  logic [LABEL_W-1:0] ct_dst;
  logic               ct_dst_gen;
  logic [LABEL_W-1:0] ct_src;
  logic               ct_src_gen;
  logic               ct_new;
  hit_t               ct_hit;
  logic [7:0]         ct_last8;
  logic [7:0]         ct_b8;

  fcls_labeler u_labeler (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .lk_new(lk_new),
    .lk_first(lk_first),
    .lk_last(lk_last),
    .lk_nb_valid(lk_nb_valid),
    .lk_nb_label(lk_nb_label),
    .ct_valid(ct_valid),
    .ct_ready(ct_ready),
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

  // cluster table
  logic                rec_valid;
  logic                rec_ready;
  logic [RECORD_W-1:0] rec_data;

  fcls_cluster_table u_cluster_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .ct_valid(ct_valid),
    .ct_ready(ct_ready),
    .ct_op(ct_op),
    .ct_dst(ct_dst),
    .ct_dst_gen(ct_dst_gen),
    .ct_src(ct_src),
    .ct_src_gen(ct_src_gen),
    .ct_new(ct_new),
    .ct_hit(ct_hit),
    .ct_last8(ct_last8),
    .ct_b8(ct_b8),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .bist(bist[8]),
    .bist_dout(bist_dout[8])
  );

  // emitter
  logic [15:0] emit_data;
  logic        ev_record;

  fcls_emitter u_emitter (
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_port(port_clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .tx_data(emit_data),
    .tx_frame(tx_frame),
    .ev_record(ev_record),
    .bist(bist[9]),
    .bist_dout(bist_dout[9])
  );

  // scan outputs on tx_data[5:0]
  // scan_out stays tied low here; scan insertion connects each bit to the end of its chain, so the
  // muxes are kit cells that synthesis keeps in place
  (* keep *)
  logic [5:0] scan_out;

  assign scan_out = '0;

  for (genvar i = 0; i < 6; i++) begin : g_scan_out
    (* keep *)
    sg13g2_mux2_2 u_mux (
      .A0(emit_data[i]),
      .A1(scan_out[i]),
      .S(test_mode),
      .X(tx_data[i])
    );
  end

  assign tx_data[15:6] = emit_data[15:6];

  // registers, counters and BIST
  logic              bist_start;
  logic              bist_done;
  logic              bist_refused;
  logic [MACROS-1:0] bist_fail;

  // busy cycles of admission and of the row buffer clear
  logic clear_event;
  logic busy_event;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_event <= 1'b0;
    end else begin
      clear_event <= clear_busy;
    end
  end

  assign busy_event = ev_busy | clear_event;

  // ready once the datapath is out of reset and the row buffers are cleared
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~clear_busy;
    end
  end

  fcls_spi u_spi (
    .spi_sclk(spi_clk),
    .spi_sclk_fall(spi_fall_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .chip_rst_n_raw(rst_n),
    .clk(clk),
    .chip_rst_n(chip_rst_n),
    .test_mode(test_mode),
    .core_soft_reset(core_soft_reset),
    .port_soft_reset(port_soft_reset),
    .window_latency(window_latency),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail),
    .core_ready(core_ready),
    .ev_hit_taken(ev_hit_taken),
    .ev_busy(busy_event),
    .ev_late(ev_late),
    .ev_label_wait(ev_label_wait),
    .ev_rx_drop(ev_rx_drop),
    .ev_evict_drop(ev_evict_drop),
    .ev_record(ev_record)
  );

  // the BIST controller and its 400-odd capture flip-flops only need a clock for a start or a run
  logic mbist_clock_enable;
  logic mbist_clk;

  assign mbist_clock_enable = bist_start | bist_busy;

  fcls_clock_gate u_mbist_clock_gate (
    .clk(clk),
    .enable(mbist_clock_enable),
    .scan_en(scan_en),
    .clk_gated(mbist_clk)
  );

  fcls_mbist u_mbist (
    .clk(mbist_clk),
    .chip_rst_n(chip_rst_n),
    .start_req(bist_start),
    .core_in_reset(core_hold),
    .busy(bist_busy),
    .done(bist_done),
    .refused(bist_refused),
    .fail(bist_fail),
    .bist(bist),
    .bist_dout(bist_dout)
  );

  // Close-to-record latency bound (DR-4), for simulation only. A token issued while no hit is on its way from
  // admission to the cluster table, no record is on its way from the labeler to the record register and no
  // record waits in the record register for room in the port FIFO starts the count. If no other window
  // releases a record before the token's snapshot in the labeler, and the snapshot finds a complete root, the
  // window's first record must be in the record register at most 16 cycles after the token was issued. A
  // window during which a record waits for the port FIFO, whose port side is held or has no clock, meets
  // contention at the output and is left out. Hits are counted from their issue at admission to their hit
  // operation in the cluster table, records from the release in the labeler to the record register.
`ifndef SYNTHESIS
  localparam int LATENCY_BOUND = 16;

  logic [15:0] hits_in_flight;
  logic [15:0] records_released;
  logic [15:0] records_loaded;
  logic        hit_issued;
  logic        hit_executed;
  logic        record_release;
  logic        record_load;
  logic        window_armed;
  logic        window_has_record;
  logic [7:0]  window_before;
  logic [15:0] window_first;
  logic [5:0]  window_cycles;
  logic        window_snapshot;
  logic        output_waits;

  assign hit_issued = u_remap.take_hit;
  assign hit_executed = u_cluster_table.execute_fire & (u_cluster_table.execute_op.op == OP_HIT);
  assign record_release = u_labeler.release_load;
  assign record_load = u_emitter.record_free & (u_emitter.head_valid | u_emitter.bypass);
  assign window_snapshot = u_labeler.snapshot & (u_labeler.beat_before == window_before);
  assign output_waits = u_emitter.record_valid & u_emitter.fifo_full;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hits_in_flight <= '0;
      records_released <= '0;
      records_loaded <= '0;
      window_armed <= 1'b0;
      window_has_record <= 1'b0;
      window_before <= '0;
      window_first <= '0;
      window_cycles <= '0;
    end else begin
      hits_in_flight <= hits_in_flight + 16'(hit_issued) - 16'(hit_executed);
      records_released <= records_released + 16'(record_release);
      records_loaded <= records_loaded + 16'(record_load);
      if (!window_armed) begin
        if (u_remap.take_token && hits_in_flight == '0 && records_released == records_loaded && !output_waits) begin
          window_armed <= 1'b1;
          window_has_record <= 1'b0;
          window_before <= close_t[7:0] - 8'd1;
          window_first <= records_released;
          window_cycles <= '0;
        end
      end else if (output_waits) begin
        window_armed <= 1'b0;
      end else begin
        if (window_cycles != '1) begin
          window_cycles <= window_cycles + 6'd1;
        end
        if (window_snapshot && !window_has_record) begin
          window_has_record <= u_labeler.first_pick[LABEL_W] & (records_released == window_first);
          if (!u_labeler.first_pick[LABEL_W] || records_released != window_first) begin
            window_armed <= 1'b0;
          end
        end
        // the count runs from the token's issue to the cycle the record stands in the record register
        if (window_has_record && record_load && records_loaded == window_first) begin
          assert (int'(window_cycles) + 2 <= LATENCY_BOUND);
          window_armed <= 1'b0;
        end
      end
    end
  end
`endif

endmodule
