// Enable-based clock gate on the kit's latch gate with test enable.
// The gate is also open while rst_n (the synchronized reset of the gate's
// clock domain) is asserted, so that asynchronously reset registers behind
// it see clock edges during reset and leave it defined from any start
// state (specification, section RTL freeze). A gate that must keep its
// enable through reset ties rst_n high.
module mud_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode || !rst_n),
    .GCLK (gated_clk)
  );

endmodule
