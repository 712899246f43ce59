// Saturating event counter
module fcls_event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + {{(WIDTH + 1 - STEP_W) {1'b0}}, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
