// Hit words, module geometry and expected records for the chip testbench
`timescale 1ns / 1ps
package fcls_tb_pkg;

  localparam int IDLE_COLUMN = 511;
  localparam logic [29:0] IDLE_HIT = {9'd511, 21'd0};

  // one frame slot: gap beats, bcr per beat, four port hits (case file layout)
  localparam logic [127:0] IDLE_SLOT = {3'd0, 5'd0, IDLE_HIT, IDLE_HIT, IDLE_HIT, IDLE_HIT};

  // register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_WINDOW_LATENCY = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_HITS_TAKEN = 7'h04;
  localparam logic [6:0] ADDR_BUSY_CYCLES = 7'h05;
  localparam logic [6:0] ADDR_LOST_HITS = 7'h06;
  localparam logic [6:0] ADDR_LATE_HITS = 7'h07;
  localparam logic [6:0] ADDR_RECORDS = 7'h08;
  localparam logic [6:0] ADDR_EVICT_DROPS = 7'h09;
  localparam logic [6:0] ADDR_LABEL_WAITS = 7'h0A;
  localparam logic [6:0] ADDR_CONFIG = 7'h0B;
  localparam logic [31:0] CHIP_ID = 32'h4643_4C53;

  localparam logic [31:0] CONTROL_CORE_RESET = 32'h1;
  localparam logic [31:0] CONTROL_PORT_RESET = 32'h2;
  localparam logic [31:0] CONTROL_BIST_START = 32'h4;
  localparam logic [31:0] CONTROL_COUNTER_CLEAR = 32'h8;

  localparam int STATUS_BIST_DONE = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_REFUSED = 2;
  localparam int STATUS_CORE_READY = 3;

  function automatic logic [29:0] hit_word(int column, int row, int charge, int stamp);
    logic [8:0] column_bits;
    logic [8:0] row_bits;
    logic [3:0] charge_bits;
    logic [7:0] stamp_bits;
    column_bits = 9'(column);
    row_bits = 9'(row);
    charge_bits = 4'(charge);
    stamp_bits = 8'(stamp);
    return {column_bits, row_bits, charge_bits, stamp_bits};
  endfunction

  function automatic logic [127:0] slot_with_hit(logic [127:0] slot, int port, logic [29:0] hit);
    logic [127:0] result;
    result = slot;
    result[port*30 +: 30] = hit;
    return result;
  endfunction

  // grid placement of a chip pixel
  typedef struct packed {
    int x;
    int y;
    int wide;
    int tall;
    int p;
    int q;
  } place_t;

  function automatic place_t place_pixel(int chip, int column, int row);
    place_t place;
    place.wide = 0;
    place.tall = 0;
    case (chip)
      0: begin
        place.x = column;
        place.p = column;
        if (column == 399) place.wide = 1;
      end
      1: begin
        place.x = (column == 0) ? 401 : 402 + column;
        place.p = 400 + column;
        if (column == 0) place.wide = 1;
      end
      2: begin
        place.x = (column == 0) ? 399 : 399 - column;
        place.p = 399 - column;
        if (column == 0) place.wide = 1;
      end
      default: begin
        place.x = (column == 399) ? 401 : 801 - column;
        place.p = 799 - column;
        if (column == 399) place.wide = 1;
      end
    endcase
    if (chip < 2) begin
      place.y = row;
      place.q = row;
      if (row == 191) place.tall = 1;
    end else begin
      place.y = (row == 191) ? 193 : 385 - row;
      place.q = 383 - row;
      if (row == 191) place.tall = 1;
    end
    return place;
  endfunction

  // cluster accumulated from hits, crossings counted on the bench's own scale
  typedef struct packed {
    int count;
    int min_x;
    int max_x;
    int min_y;
    int max_y;
    int charge;
    int first;
    int last;
  } cluster_t;

  function automatic cluster_t cluster_empty();
    cluster_t cluster;
    cluster.count = 0;
    cluster.min_x = 100000;
    cluster.max_x = -1;
    cluster.min_y = 100000;
    cluster.max_y = -1;
    cluster.charge = 0;
    cluster.first = 1 << 30;
    cluster.last = -(1 << 30);
    return cluster;
  endfunction

  function automatic cluster_t cluster_add(cluster_t cluster, int chip, int column, int row, int charge,
                                           int crossing);
    cluster_t result;
    place_t place;
    result = cluster;
    place = place_pixel(chip, column, row);
    result.count = cluster.count + 1;
    if (place.x < result.min_x) result.min_x = place.x;
    if (place.x + place.wide > result.max_x) result.max_x = place.x + place.wide;
    if (place.y < result.min_y) result.min_y = place.y;
    if (place.y + place.tall > result.max_y) result.max_y = place.y + place.tall;
    result.charge = cluster.charge + charge;
    if (crossing < result.first) result.first = crossing;
    if (crossing > result.last) result.last = crossing;
    return result;
  endfunction

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  // record of a cluster, closed while the epoch began at bench crossing epoch_base
  function automatic logic [47:0] cluster_record(cluster_t cluster, int epoch_base);
    logic [7:0] first_field;
    logic [2:0] span_field;
    logic [9:0] x_field;
    logic [8:0] y_field;
    logic [2:0] x_size_field;
    logic [2:0] y_size_field;
    logic [4:0] count_field;
    logic [6:0] charge_field;
    first_field = 8'(cluster.first - epoch_base);
    span_field = 3'(saturate(cluster.last - cluster.first, 7));
    x_field = 10'(cluster.min_x);
    y_field = 9'(cluster.min_y);
    x_size_field = 3'(saturate(cluster.max_x - cluster.min_x, 7));
    y_size_field = 3'(saturate(cluster.max_y - cluster.min_y, 7));
    count_field = 5'(saturate(cluster.count, 31));
    charge_field = 7'(saturate(cluster.charge, 127));
    return {first_field, span_field, x_field, y_field, x_size_field, y_size_field, count_field, charge_field};
  endfunction

  function automatic int record_count(logic [47:0] record);
    return int'(record[11:7]);
  endfunction

  function automatic string record_text(logic [47:0] record);
    return $sformatf("%012h (first %0d span %0d x %0d y %0d size %0dx%0d hits %0d charge %0d)", record,
                     record[47:40], record[39:37], record[36:27], record[26:18], record[17:15] + 1,
                     record[14:12] + 1, record[11:7], record[6:0]);
  endfunction

endpackage
