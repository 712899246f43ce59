// Reset synchronizer: asynchronous assert, two-flop release
module fcls_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan takes the reset straight from its input so that the tester controls it
  assign rst_n_out = test_mode ? rst_n : second_stage;

endmodule
