// Readout receiver: 5-beat deserializer, hit check and FIFO to the core clock
//
// Beats are counted from the last rx_frame pulse, and a frame is complete after five beats
// (an early pulse abandons the partial frame). Idle frames (column 511) are dropped silently.
// A frame with any other column above 399 or a row above 191, or one that finds the FIFO
// full, is dropped and reported to the core as a toggle, which comes out as a one-cycle
// drop_event pulse. A hit is written with its extended crossing in the epoch in force on
// the port side, so it keeps that crossing while it waits in the FIFO.
module fcls_rx
  import fcls_pkg::*;
(
  input  logic clk_port,
  input  logic port_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [RX_EXT_W-1:0] port_crossing,
  input  logic [7:0] port_in_epoch,
  input  logic rx_frame,
  input  logic [5:0] rx_data,
  output logic rx_valid,
  output logic [RX_HIT_W-1:0] rx_hit,
  input  logic rx_pop,
  output logic drop_event
);

  localparam logic [8:0] IDLE = 9'(IDLE_COLUMN);

  // pad registers
  logic frame_in;
  logic [5:0] data_in;

  // deserializer
  logic [2:0] beat_count;
  logic [HIT_W-1:0] shift;
  logic frame_done;
  logic [HIT_W-1:0] frame_hit;
  logic [7:0] stamp_distance;
  logic [RX_EXT_W-1:0] frame_ext;
  logic frame_idle;
  logic frame_invalid;
  logic fifo_full;
  logic fifo_open;
  logic fifo_write;
  logic fifo_empty;
  logic drop;

  // drop report
  logic core_running_at_port;
  logic port_running_at_core;
  logic port_open;
  logic core_open;
  logic drop_toggle;
  logic drop_toggle_synced;
  logic drop_toggle_seen;
  logic drop_seen;

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      frame_in <= 1'b0;
      data_in <= '0;
    end else begin
      frame_in <= rx_frame;
      data_in <= rx_data;
    end
  end

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      beat_count <= '0;
      shift <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (frame_in) begin
        beat_count <= 3'd1;
        shift <= {shift[HIT_W-7:0], data_in};
      end else if (beat_count != 3'd0) begin
        shift <= {shift[HIT_W-7:0], data_in};
        if (beat_count == 3'd4) begin
          beat_count <= 3'd0;
          frame_done <= 1'b1;
        end else begin
          beat_count <= beat_count + 3'd1;
        end
      end
    end
  end

  // hit check
  assign frame_hit = shift;
  assign frame_idle = frame_hit[29:21] == IDLE;
  assign frame_invalid = (frame_hit[29:21] > 9'd399) | (frame_hit[20:12] > 9'd191);
  assign fifo_write = frame_done & ~frame_invalid & ~fifo_full;
  assign drop = frame_done & ~frame_idle & (frame_invalid | (fifo_full & fifo_open));

  // Extended crossing: the latest crossing, not later than the count, whose number in the epoch is the
  // stamp modulo 256. The count and the epoch stand as after the edge before the write.
  assign stamp_distance = port_in_epoch - frame_hit[7:0];
  assign frame_ext = port_crossing - RX_EXT_W'(stamp_distance);

  fcls_async_fifo #(
    .WIDTH(RX_HIT_W),
    .DEPTH(RX_FIFO_DEPTH)
  ) u_fifo (
    .wr_clk(clk_port),
    .wr_rst_n(port_rst_n),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .test_mode(test_mode),
    .wr_en(fifo_write),
    .wr_data({frame_hit[29:21], frame_hit[19:8], frame_ext}),
    .wr_full(fifo_full),
    .rd_en(rx_pop),
    .rd_data(rx_hit),
    .rd_empty(fifo_empty)
  );

  assign rx_valid = ~fifo_empty;

  // Admission rebuilds a hit's extended crossing from its low 10 bits, which takes an age below 1024
  // crossings: at most 255 when written and a wait in the FIFO of at most 768.
`ifndef SYNTHESIS
  localparam int SLOT_W = $clog2(RX_FIFO_DEPTH);

  int unsigned port_edges = 0;
  int unsigned written_at [RX_FIFO_DEPTH];

  always_ff @(posedge clk_port) begin
    port_edges <= port_edges + 1;
    if (u_fifo.wr_take) begin
      written_at[u_fifo.wr_bin[SLOT_W-1:0]] <= port_edges;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rx_pop && !fifo_empty) begin
      assert (port_edges - written_at[u_fifo.rd_bin[SLOT_W-1:0]] <= 768);
    end
  end
`endif

  // Either reset clears both ends of the drop toggle, the other domain's through a synchronizer and
  // synchronously, so that a reset of one domain alone never shows up as a drop on the other side.
  fcls_sync #(.WIDTH(1)) u_port_side_reset (
    .clk(clk_port),
    .rst_n(port_rst_n),
    .d(rst_n),
    .q(core_running_at_port)
  );

  fcls_sync #(.WIDTH(1)) u_core_side_reset (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_rst_n),
    .q(port_running_at_core)
  );

  assign port_open = core_running_at_port | test_mode;
  assign core_open = port_running_at_core | test_mode;

  // The FIFO holds wr_full through its reset and for one cycle after it, so a frame that ends in that
  // cycle is refused as in reset, not reported as a drop at a full FIFO.
  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fifo_open <= 1'b0;
      drop_toggle <= 1'b0;
    end else if (!port_open) begin
      fifo_open <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      if (!fifo_full) begin
        fifo_open <= 1'b1;
      end
      if (drop) begin
        drop_toggle <= ~drop_toggle;
      end
    end
  end

  fcls_sync #(.WIDTH(1)) u_drop_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(drop_toggle),
    .q(drop_toggle_synced)
  );

  // the toggle cleared by a port reset passes the synchronizer as early as the reset, so the event is
  // masked until the reset has passed its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_toggle_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_synced;
      drop_seen <= core_open & (drop_toggle_synced ^ drop_toggle_seen);
    end
  end

  assign drop_event = drop_seen & core_open;

endmodule
