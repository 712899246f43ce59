// Cluster table: one 48-bit entry per live root in a 256x48 SRAM, page selected by the label generation
//
// Operations arrive in order from the labeler and run through three stages: a read stage that issues the
// entry reads, a capture stage where the SRAM data lands in flip-flops, and an execute stage that writes
// the updated entry or builds the record. A read is skipped when the operation ahead of it writes the same
// entry, and the execute stage then takes that entry from the write-back register, so a hit with one merge
// costs four SRAM accesses. A skid register in front keeps ct_ready a flip-flop, and a completion that waits
// for the emitter keeps its entry in a hold register, so completions can read one per cycle.
module fcls_cluster_table
  import fcls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ct_valid,
  output logic                  ct_ready,
  input  ct_op_t                ct_op,
  input  logic [LABEL_W-1:0]    ct_dst,
  input  logic                  ct_dst_gen,
  input  logic [LABEL_W-1:0]    ct_src,
  input  logic                  ct_src_gen,
  input  logic                  ct_new,
  input  hit_t                  ct_hit,
  input  logic [7:0]            ct_last8,
  input  logic [7:0]            ct_b8,
  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [RECORD_W-1:0]   rec_data,
  input  bist_port_t            bist,
  output logic [47:0]           bist_dout
);

  // entry fields
  typedef struct packed {
    logic [9:0] min_x;
    logic [8:0] min_y;
    logic [3:0] size_x;
    logic [3:0] size_y;
    logic [4:0] count;
    logic [7:0] charge;
    logic [7:0] first;
  } entry_t;

  // operation as it travels through the stages
  typedef struct packed {
    ct_op_t     op;
    logic       is_new;
    logic [7:0] dst;
    logic [7:0] src;
    logic       dst_forward;
    logic       src_forward;
    logic [9:0] x;
    logic [8:0] y;
    logic       wide;
    logic       tall;
    logic [3:0] charge;
    logic [7:0] stamp;
    logic [7:0] last8;
    logic [7:0] b8;
  } table_op_t;

  function automatic entry_t combine(input entry_t a, input entry_t b);
    entry_t result;
    logic [10:0] end_a_x;
    logic [10:0] end_b_x;
    logic [10:0] end_x;
    logic [10:0] span_x;
    logic [9:0]  end_a_y;
    logic [9:0]  end_b_y;
    logic [9:0]  end_y;
    logic [9:0]  span_y;
    logic [5:0]  count;
    logic [8:0]  charge;
    logic [7:0]  age;
    end_a_x = {1'b0, a.min_x} + {7'd0, a.size_x};
    end_b_x = {1'b0, b.min_x} + {7'd0, b.size_x};
    end_x = (end_a_x > end_b_x) ? end_a_x : end_b_x;
    result.min_x = (a.min_x < b.min_x) ? a.min_x : b.min_x;
    span_x = end_x - {1'b0, result.min_x};
    result.size_x = (span_x > 11'd15) ? 4'd15 : span_x[3:0];
    end_a_y = {1'b0, a.min_y} + {6'd0, a.size_y};
    end_b_y = {1'b0, b.min_y} + {6'd0, b.size_y};
    end_y = (end_a_y > end_b_y) ? end_a_y : end_b_y;
    result.min_y = (a.min_y < b.min_y) ? a.min_y : b.min_y;
    span_y = end_y - {1'b0, result.min_y};
    result.size_y = (span_y > 10'd15) ? 4'd15 : span_y[3:0];
    count = {1'b0, a.count} + {1'b0, b.count};
    result.count = count[5] ? 5'd31 : count[4:0];
    charge = {1'b0, a.charge} + {1'b0, b.charge};
    result.charge = charge[8] ? 8'd255 : charge[7:0];
    // the older stamp is the one that lies half a turn or more behind the other
    age = a.first - b.first;
    result.first = age[7] ? a.first : b.first;
    return result;
  endfunction

  function automatic logic [RECORD_W-1:0] make_record(input entry_t e, input logic [7:0] last8, input logic [7:0] b8);
    logic [7:0] span;
    logic [2:0] span_sat;
    logic [2:0] size_x;
    logic [2:0] size_y;
    logic [6:0] charge;
    span = last8 - e.first;
    span_sat = (span > 8'd7) ? 3'd7 : span[2:0];
    size_x = e.size_x[3] ? 3'd7 : e.size_x[2:0];
    size_y = e.size_y[3] ? 3'd7 : e.size_y[2:0];
    charge = e.charge[7] ? 7'd127 : e.charge[6:0];
    return {e.first - b8, span_sat, e.min_x, e.min_y, size_x, size_y, e.count, charge};
  endfunction

  // SRAM port
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [47:0] sram_din;
  logic [47:0] sram_dout;

  fcls_sram_256x48 u_sram (
    .clk(clk),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .dout(sram_dout),
    .bist(bist)
  );

  assign bist_dout = sram_dout;

  // stage registers
  logic      read_valid;
  table_op_t read_op;
  logic      read_dst_pending;
  logic      read_src_pending;
  logic      capture_valid;
  table_op_t capture_op;
  logic      execute_valid;
  table_op_t execute_op;

  // write-back register
  entry_t     written_entry;
  logic [7:0] last_write_addr;
  logic       last_write_valid;

  // capture flip-flops, fed straight from the SRAM
  entry_t     captured_dst;
  entry_t     captured_src;
  entry_t     captured_complete;
  logic [1:0] capture_target;

  localparam logic [1:0] TO_NONE = 2'd0;
  localparam logic [1:0] TO_DST = 2'd1;
  localparam logic [1:0] TO_SRC = 2'd2;
  localparam logic [1:0] TO_COMPLETE = 2'd3;

  // execute stage
  logic   execute_complete;
  logic   execute_writes;
  logic   execute_fire;
  entry_t dst_entry;
  entry_t src_entry;
  entry_t hit_entry;
  entry_t new_entry;

  // completion held at the emitter
  logic   complete_held;
  entry_t complete_hold;
  entry_t complete_entry;

  assign execute_complete = execute_op.op == OP_COMPLETE;
  assign execute_writes = execute_valid & ~execute_complete;
  assign execute_fire = execute_valid & (~execute_complete | rec_ready);

  assign complete_entry = complete_held ? complete_hold : captured_complete;
  assign dst_entry = execute_op.dst_forward ? written_entry : (execute_complete ? complete_entry : captured_dst);
  assign src_entry = execute_op.src_forward ? written_entry : captured_src;

  always_comb begin
    hit_entry.min_x = execute_op.x;
    hit_entry.min_y = execute_op.y;
    hit_entry.size_x = {3'd0, execute_op.wide};
    hit_entry.size_y = {3'd0, execute_op.tall};
    hit_entry.count = 5'd1;
    hit_entry.charge = {4'd0, execute_op.charge};
    hit_entry.first = execute_op.stamp;
  end

  assign new_entry = execute_op.is_new ? hit_entry : combine(dst_entry, (execute_op.op == OP_MERGE) ? src_entry : hit_entry);

  assign rec_valid = execute_valid & execute_complete;
  assign rec_data = make_record(dst_entry, execute_op.last8, execute_op.b8);

  // Capture flip-flops are shared between operations. A read may only start when the operation that
  // still owns the target flip-flop leaves the capture stage in this cycle, and a completion that then
  // waits in the execute stage copies its entry into the hold register before the new data land.
  logic capture_moves;
  logic read_moves;
  logic read_free;
  logic complete_ahead;
  logic may_read_entry;
  logic may_read_complete;
  logic read_is_complete;
  logic read_issue;
  logic read_issue_src;
  logic read_done;

  assign capture_moves = capture_valid & (~execute_valid | execute_fire);
  assign complete_ahead = capture_valid & (capture_op.op == OP_COMPLETE) & ~capture_moves;
  assign may_read_entry = ~(capture_valid & capture_op.op != OP_COMPLETE & execute_valid & ~execute_fire);
  assign may_read_complete = ~complete_ahead;
  assign read_is_complete = read_op.op == OP_COMPLETE;

  assign read_issue = read_valid & (read_dst_pending | read_src_pending) & ~execute_writes
                      & (read_is_complete ? may_read_complete : may_read_entry);
  assign read_issue_src = read_issue & ~read_dst_pending;
  assign read_done = ~(read_dst_pending | read_src_pending) | (read_issue & ~(read_dst_pending & read_src_pending));
  assign read_moves = read_valid & read_done & (~capture_valid | capture_moves);
  assign read_free = ~read_valid | read_moves;

  // SRAM access: the execute stage writes, otherwise the read stage reads
  always_comb begin
    sram_men = 1'b0;
    sram_wen = 1'b0;
    sram_ren = 1'b0;
    sram_addr = read_issue_src ? read_op.src : read_op.dst;
    sram_din = new_entry;
    if (execute_writes) begin
      sram_men = 1'b1;
      sram_wen = 1'b1;
      sram_addr = execute_op.dst;
    end else if (read_issue) begin
      sram_men = 1'b1;
      sram_ren = 1'b1;
    end
  end

  // incoming operation, straight from the labeler or from the skid register
  table_op_t arriving;
  table_op_t skid_op;
  logic      skid_valid;
  table_op_t offer;
  logic      offer_valid;
  logic      enter;
  logic      offer_writes;

  always_comb begin
    arriving.op = ct_op;
    arriving.is_new = ct_new & (ct_op == OP_HIT);
    arriving.dst = {ct_dst_gen, ct_dst};
    arriving.src = {ct_src_gen, ct_src};
    arriving.dst_forward = 1'b0;
    arriving.src_forward = 1'b0;
    arriving.x = ct_hit.mcol;
    arriving.y = ct_hit.mrow;
    arriving.wide = ct_hit.wide;
    arriving.tall = ct_hit.tall;
    arriving.charge = ct_hit.charge;
    arriving.stamp = ct_hit.ext[7:0];
    arriving.last8 = ct_last8;
    arriving.b8 = ct_b8;
  end

  assign ct_ready = ~skid_valid;
  assign offer_valid = skid_valid | ct_valid;
  assign enter = offer_valid & read_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_op <= '0;
    end else if (ct_valid && ct_ready && !read_free) begin
      skid_valid <= 1'b1;
      skid_op <= arriving;
    end else if (read_free) begin
      skid_valid <= 1'b0;
    end
  end

  // forwarding decision against the last writer ahead
  always_comb begin
    offer = skid_valid ? skid_op : arriving;
    offer.dst_forward = last_write_valid & (last_write_addr == offer.dst);
    offer.src_forward = last_write_valid & (last_write_addr == offer.src);
  end

  assign offer_writes = offer.op != OP_COMPLETE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_op <= '0;
      read_dst_pending <= 1'b0;
      read_src_pending <= 1'b0;
      last_write_addr <= '0;
      last_write_valid <= 1'b0;
    end else begin
      if (enter) begin
        read_valid <= 1'b1;
        read_op <= offer;
        read_dst_pending <= ~offer.is_new & ~offer.dst_forward;
        read_src_pending <= (offer.op == OP_MERGE) & ~offer.src_forward;
        if (offer_writes) begin
          last_write_addr <= offer.dst;
          last_write_valid <= 1'b1;
        end
      end else begin
        if (read_moves) begin
          read_valid <= 1'b0;
        end
        if (read_issue) begin
          if (read_dst_pending) begin
            read_dst_pending <= 1'b0;
          end else begin
            read_src_pending <= 1'b0;
          end
        end
      end
    end
  end

  // capture and execute stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_op <= '0;
      execute_valid <= 1'b0;
      execute_op <= '0;
    end else begin
      if (read_moves) begin
        capture_valid <= 1'b1;
        capture_op <= read_op;
      end else if (capture_moves) begin
        capture_valid <= 1'b0;
      end
      if (capture_moves) begin
        execute_valid <= 1'b1;
        execute_op <= capture_op;
      end else if (execute_fire) begin
        execute_valid <= 1'b0;
      end
    end
  end

  // SRAM data land here with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_target <= TO_NONE;
      captured_dst <= '0;
      captured_src <= '0;
      captured_complete <= '0;
    end else begin
      capture_target <= TO_NONE;
      if (read_issue) begin
        if (read_is_complete) begin
          capture_target <= TO_COMPLETE;
        end else if (read_issue_src) begin
          capture_target <= TO_SRC;
        end else begin
          capture_target <= TO_DST;
        end
      end
      if (capture_target == TO_DST) begin
        captured_dst <= sram_dout;
      end
      if (capture_target == TO_SRC) begin
        captured_src <= sram_dout;
      end
      if (capture_target == TO_COMPLETE) begin
        captured_complete <= sram_dout;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_held <= 1'b0;
      complete_hold <= '0;
    end else if (execute_fire) begin
      complete_held <= 1'b0;
    end else if (execute_valid && execute_complete && !complete_held) begin
      complete_held <= 1'b1;
      complete_hold <= dst_entry;
    end
  end

  // write-back register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_entry <= '0;
    end else if (execute_fire && execute_writes) begin
      written_entry <= new_entry;
    end
  end

endmodule
