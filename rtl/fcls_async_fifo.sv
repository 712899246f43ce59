// Dual-clock FIFO with Gray-coded pointers, each passed to the other side through a two-flop synchronizer.
// Either side's reset clears both sides: each side runs on a local reset that combines its own reset with
// the other side's, released through a reset synchronizer on its own clock. A side therefore stays empty
// (reader) or full (writer) until both domains are out of reset, so no transfer straddles a reset.
module fcls_async_fifo #(
  parameter int WIDTH = 30,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             test_mode,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  function automatic int address_width(int depth);
    int width;
    width = 1;
    for (int i = 1; i < 16; i++) begin
      if ((1 << i) < depth) begin
        width = i + 1;
      end
    end
    return width;
  endfunction

  localparam int ADDR_W = address_width(DEPTH);
  localparam logic [ADDR_W:0] FULL_FLIP = {2'b11, {(ADDR_W - 1) {1'b0}}};

  logic [WIDTH-1:0] storage [DEPTH];

  // pointers
  logic [ADDR_W:0] wr_bin;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] wr_bin_next;
  logic [ADDR_W:0] wr_gray_next;
  logic [ADDR_W:0] rd_gray_at_wr;
  logic            wr_take;

  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] rd_gray_next;
  logic [ADDR_W:0] wr_gray_at_rd;
  logic            rd_take;

  // local resets of both sides
  logic wr_clear_n;
  logic rd_clear_n;
  logic both_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  fcls_reset_sync u_wr_reset (
    .clk(wr_clk),
    .rst_n(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(wr_clear_n)
  );

  fcls_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_n(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rd_clear_n)
  );

  // write side
  fcls_sync #(.WIDTH(ADDR_W + 1)) u_rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_clear_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  assign wr_take = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{ADDR_W{1'b0}}, wr_take};
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;

  always_ff @(posedge wr_clk or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == (rd_gray_at_wr ^ FULL_FLIP));
    end
  end

  always_ff @(posedge wr_clk or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (wr_take) begin
      storage[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  // read side
  fcls_sync #(.WIDTH(ADDR_W + 1)) u_wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_clear_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign rd_take = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + {{ADDR_W{1'b0}}, rd_take};
  assign rd_gray_next = (rd_bin_next >> 1) ^ rd_bin_next;

  always_ff @(posedge rd_clk or negedge rd_clear_n) begin
    if (!rd_clear_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_at_rd);
    end
  end

  // the slot under the read pointer was written at least two reader cycles before it shows as not empty
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];

endmodule
