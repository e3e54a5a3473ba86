// Single-port 512x64 SRAM with its own clock gate and tied BIST pins.
module mud_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,        // synchronized core reset: clock open, access off
  input  logic        test_mode,
  input  logic        select,       // access in this cycle
  input  logic        write,        // whole-word write when selected, else read
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  mud_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (select),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (sram_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (select && rst_n),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
