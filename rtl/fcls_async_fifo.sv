// Dual-clock FIFO with Gray-coded pointers, each passed to the other side through a two-flop synchronizer.
// Either side's reset empties both sides. A side's own reset clears it asynchronously, as it clears the
// logic around it. The other side's reset reaches it only through a two-flop synchronizer on its own
// clock and clears it synchronously, because registers of this clock that the other reset does not clear
// sample the flags. Neither side transfers until both sides are out of reset.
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
  logic            wr_stop;
  logic            wr_take;

  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] rd_gray_next;
  logic [ADDR_W:0] wr_gray_at_rd;
  logic            rd_take;
  logic            rd_none;

  // the other side's reset on each side's clock
  logic rd_running_at_wr;
  logic wr_running_at_rd;
  logic wr_open;
  logic rd_open;

  fcls_sync #(.WIDTH(1)) u_wr_reset (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_rst_n),
    .q(rd_running_at_wr)
  );

  fcls_sync #(.WIDTH(1)) u_rd_reset (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_rst_n),
    .q(wr_running_at_rd)
  );

  // scan resets both sides from rst_n directly
  assign wr_open = rd_running_at_wr | test_mode;
  assign rd_open = wr_running_at_rd | test_mode;

  // write side
  fcls_sync #(.WIDTH(ADDR_W + 1)) u_rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // The flags also show full and empty while the other side is in reset, a cycle before their registers
  // can, since the other side's cleared pointer may pass its synchronizer as early as the reset.
  assign wr_full = wr_stop | ~wr_open;
  assign wr_take = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{ADDR_W{1'b0}}, wr_take};
  assign wr_gray_next = (wr_bin_next >> 1) ^ wr_bin_next;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_stop <= 1'b1;
    end else if (!wr_open) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_stop <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_stop <= (wr_gray_next == (rd_gray_at_wr ^ FULL_FLIP));
    end
  end

  // The words have no reset, so that no reset changes a word that the reader may be taking. A word is
  // read only after it was written.
  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  // read side
  fcls_sync #(.WIDTH(ADDR_W + 1)) u_wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign rd_take = rd_en & ~rd_empty;
  assign rd_empty = rd_none | ~rd_open;
  assign rd_bin_next = rd_bin + {{ADDR_W{1'b0}}, rd_take};
  assign rd_gray_next = (rd_bin_next >> 1) ^ rd_bin_next;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_none <= 1'b1;
    end else if (!rd_open) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_none <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_none <= (rd_gray_next == wr_gray_at_rd);
    end
  end

  // the slot under the read pointer was written at least two reader cycles before it shows as not empty
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];

endmodule
