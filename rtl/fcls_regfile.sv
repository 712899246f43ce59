// Register file and counters behind the SPI slave. Read and write requests arrive from the SPI clock domain
// as toggles with their address and data held steady in SPI-side registers, so only the toggles pass through
// synchronizers. The whole file is reset by rst_n alone and keeps its state through both soft resets.
module fcls_regfile
  import fcls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_toggle,
  input  logic [6:0]           write_addr,
  input  logic [31:0]          write_data,
  input  logic                 read_toggle,
  input  logic [6:0]           read_addr,
  output logic [31:0]          read_data,
  output logic                 core_soft_reset,
  output logic                 port_soft_reset,
  output logic [LATENCY_W-1:0] window_latency,
  output logic                 bist_start,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic                 bist_refused,
  input  logic [MACROS-1:0]    bist_fail,
  input  logic                 core_ready,
  input  logic                 ev_hit_taken,
  input  logic                 ev_busy,
  input  logic                 ev_late,
  input  logic                 ev_label_wait,
  input  logic [3:0]           ev_rx_drop,
  input  logic                 ev_evict_drop,
  input  logic                 ev_record
);

  // request toggles
  logic [1:0] request_sync;
  logic       write_seen;
  logic       read_seen;
  logic       write_pulse;
  logic       read_pulse;

  fcls_sync #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({write_toggle, read_toggle}),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= request_sync[1];
      read_seen <= request_sync[0];
    end
  end

  assign write_pulse = request_sync[1] ^ write_seen;
  assign read_pulse = request_sync[0] ^ read_seen;

  // writable registers
  logic                 control_write;
  logic                 counter_clear;
  logic [LATENCY_W-1:0] latency_value;

  assign control_write = write_pulse && write_addr == REG_CONTROL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_reset <= 1'b0;
      port_soft_reset <= 1'b0;
      bist_start <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (control_write) begin
        core_soft_reset <= write_data[0];
        port_soft_reset <= write_data[1];
      end
      bist_start <= control_write & write_data[2];
      counter_clear <= control_write & write_data[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_value <= LATENCY_W'(LATENCY_RESET);
    end else if (write_pulse && write_addr == REG_WINDOW_LATENCY) begin
      latency_value <= write_data[LATENCY_W-1:0];
    end
  end

  // a written 0 reads back as 0 but acts as 1
  assign window_latency = (latency_value == '0) ? LATENCY_W'(1) : latency_value;

  // counters
  logic [31:0] hits_taken;
  logic [31:0] busy_cycles;
  logic [31:0] lost_hits;
  logic [31:0] late_hits;
  logic [31:0] records;
  logic [31:0] evict_drops;
  logic [31:0] label_waits;
  logic [2:0]  lost_step;

  assign lost_step = 3'(ev_late) + 3'(ev_rx_drop[0]) + 3'(ev_rx_drop[1]) + 3'(ev_rx_drop[2]) + 3'(ev_rx_drop[3]) + 3'(ev_evict_drop);

  fcls_event_counter u_hits_taken (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(ev_hit_taken),
    .count(hits_taken)
  );

  fcls_event_counter u_busy_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(ev_busy),
    .count(busy_cycles)
  );

  fcls_event_counter #(.STEP_W(3)) u_lost_hits (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(lost_step),
    .count(lost_hits)
  );

  fcls_event_counter u_late_hits (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(ev_late),
    .count(late_hits)
  );

  fcls_event_counter u_records (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(ev_record),
    .count(records)
  );

  fcls_event_counter u_evict_drops (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(ev_evict_drop),
    .count(evict_drops)
  );

  fcls_event_counter u_label_waits (
    .clk(clk),
    .rst_n(rst_n),
    .clear(counter_clear),
    .step(ev_label_wait),
    .count(label_waits)
  );

  // read port
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {6'd0, bist_fail, 12'd0, core_ready, bist_refused, bist_busy, bist_done};

  always_comb begin
    case (read_addr)
      REG_ID: read_value = CHIP_ID;
      REG_CONTROL: read_value = {30'd0, port_soft_reset, core_soft_reset};
      REG_WINDOW_LATENCY: read_value = 32'(latency_value);
      REG_STATUS: read_value = status;
      REG_HITS_TAKEN: read_value = hits_taken;
      REG_BUSY_CYCLES: read_value = busy_cycles;
      REG_LOST_HITS: read_value = lost_hits;
      REG_LATE_HITS: read_value = late_hits;
      REG_RECORDS: read_value = records;
      REG_EVICT_DROPS: read_value = evict_drops;
      REG_LABEL_WAITS: read_value = label_waits;
      REG_CONFIG: read_value = 32'(LIVE_LABELS);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_pulse) begin
      read_data <= read_value;
    end
  end

endmodule
