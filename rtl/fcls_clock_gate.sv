// Clock gate on the kit's latch-based gating cell
module fcls_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  (* keep *)
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(clk_gated)
  );

endmodule
