// Reset synchronizer: asynchronous assertion, release on the second edge.
module mud_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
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

  // test_mode hands the reset pin straight to the flops for scan
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
