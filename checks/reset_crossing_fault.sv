// Bad input of the reset-crossing check: a soft reset of domain a clears a domain b register asynchronously
module reset_crossing_fault_sync (
  input  logic clk,
  input  logic rst_n,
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

  assign rst_n_out = second_stage;

endmodule

module reset_crossing_fault (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic soft_reset_request,
  input  logic d,
  output logic q
);

  // resets
  logic a_rst_n;
  logic soft_reset;
  logic a_soft_rst_n;
  logic b_rst_n;
  logic b_both_rst_n;

  reset_crossing_fault_sync u_a_reset (
    .clk(clk_a),
    .rst_n(rst_n),
    .rst_n_out(a_rst_n)
  );

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= soft_reset_request;
    end
  end

  reset_crossing_fault_sync u_a_soft_reset (
    .clk(clk_a),
    .rst_n(rst_n & ~soft_reset),
    .rst_n_out(a_soft_rst_n)
  );

  reset_crossing_fault_sync u_b_reset (
    .clk(clk_b),
    .rst_n(rst_n),
    .rst_n_out(b_rst_n)
  );

  reset_crossing_fault_sync u_b_both_reset (
    .clk(clk_b),
    .rst_n(b_rst_n & a_soft_rst_n),
    .rst_n_out(b_both_rst_n)
  );

  // held is cleared by either reset, sampled by domain b's alone
  logic held;
  logic sampled;

  always_ff @(posedge clk_b or negedge b_both_rst_n) begin
    if (!b_both_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= d;
    end
  end

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      sampled <= 1'b0;
    end else begin
      sampled <= held;
    end
  end

  // sampled is cleared by every reset of q, so this pair is not a crossing
  always_ff @(posedge clk_b or negedge b_both_rst_n) begin
    if (!b_both_rst_n) begin
      q <= 1'b0;
    end else begin
      q <= sampled;
    end
  end

endmodule
