// Record emitter: record queue, crossing to the port clock and the three-beat serializer
//
// Records from the cluster table go straight into the core-side record register while nothing waits
// ahead of them, and into a 256-entry SRAM queue otherwise. The queue head is read ahead into a head
// register, from which the record register refills in order. The record register writes a four-entry
// dual-clock FIFO, and the port side sends each record as beats 47:32, 31:16 and 15:0 with tx_frame in
// the first beat.
module fcls_emitter
  import fcls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_port,
  input  logic                 port_rst_n,
  input  logic                 test_mode,
  input  logic                 rec_valid,
  output logic                 rec_ready,
  input  logic [RECORD_W-1:0]  rec_data,
  output logic [15:0]          tx_data,
  output logic                 tx_frame,
  output logic                 ev_record,
  input  bist_port_t           bist,
  output logic [47:0]          bist_dout
);

  localparam int QUEUE_DEPTH = 256;

  // queue SRAM
  logic                sram_men;
  logic                sram_wen;
  logic                sram_ren;
  logic [7:0]          sram_addr;
  logic [47:0]         sram_dout;

  fcls_sram_256x48 u_sram (
    .clk(clk),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(rec_data),
    .dout(sram_dout),
    .bist(bist)
  );

  assign bist_dout = sram_dout;

  // queue state
  logic [7:0]          write_pointer;
  logic [7:0]          read_pointer;
  logic [8:0]          queued;
  logic                read_pending;
  logic                head_valid;
  logic [RECORD_W-1:0] head_data;

  // core-side record register
  logic                record_valid;
  logic [RECORD_W-1:0] record_data;
  logic                fifo_full;

  logic record_sent;
  logic record_free;
  logic backlog;
  logic bypass;
  logic queue_write;
  logic queue_read;

  assign record_sent = record_valid & ~fifo_full;
  assign record_free = ~record_valid | record_sent;
  assign backlog = head_valid | read_pending | (queued != '0);
  assign rec_ready = queued != 9'(QUEUE_DEPTH);
  assign bypass = rec_valid & ~backlog & record_free;
  assign queue_write = rec_valid & rec_ready & ~bypass;

  // a queue write takes the port first, because the read ahead can wait a cycle
  assign queue_read = (queued != '0) & ~read_pending & ~head_valid & ~queue_write;

  assign sram_men = queue_write | queue_read;
  assign sram_wen = queue_write;
  assign sram_ren = queue_read;
  assign sram_addr = queue_write ? write_pointer : read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      read_pending <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (queue_write && !queue_read) begin
        queued <= queued + 9'd1;
      end else if (queue_read && !queue_write) begin
        queued <= queued - 9'd1;
      end
      read_pending <= queue_read;
    end
  end

  // head register, loaded straight from the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
    end else begin
      if (read_pending) begin
        head_valid <= 1'b1;
        head_data <= sram_dout;
      end else if (head_valid && record_free) begin
        head_valid <= 1'b0;
      end
    end
  end

  // record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data <= '0;
    end else begin
      if (record_free) begin
        if (head_valid) begin
          record_valid <= 1'b1;
          record_data <= head_data;
        end else if (bypass) begin
          record_valid <= 1'b1;
          record_data <= rec_data;
        end else begin
          record_valid <= 1'b0;
        end
      end
    end
  end

  assign ev_record = record_sent;

  // crossing to the port clock
  logic                fifo_empty;
  logic                fifo_take;
  logic [RECORD_W-1:0] fifo_data;

  fcls_async_fifo #(
    .WIDTH(RECORD_W),
    .DEPTH(4)
  ) u_fifo (
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .rd_clk(clk_port),
    .rd_rst_n(port_rst_n),
    .test_mode(test_mode),
    .wr_en(record_valid),
    .wr_data(record_data),
    .wr_full(fifo_full),
    .rd_en(fifo_take),
    .rd_data(fifo_data),
    .rd_empty(fifo_empty)
  );

  // serializer
  logic [1:0]  beats_left;
  logic [31:0] rest;

  assign fifo_take = (beats_left == 2'd0) & ~fifo_empty;

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      beats_left <= '0;
      rest <= '0;
      tx_data <= '0;
      tx_frame <= 1'b0;
    end else begin
      tx_frame <= fifo_take;
      if (fifo_take) begin
        tx_data <= fifo_data[47:32];
        rest <= fifo_data[31:0];
        beats_left <= 2'd2;
      end else if (beats_left == 2'd2) begin
        tx_data <= rest[31:16];
        beats_left <= 2'd1;
      end else if (beats_left == 2'd1) begin
        tx_data <= rest[15:0];
        beats_left <= 2'd0;
      end else begin
        tx_data <= '0;
      end
    end
  end

endmodule
