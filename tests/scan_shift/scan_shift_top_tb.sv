`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 3;           // the top's own chains, at scan ports 16 to 18
  localparam int FIRST = 16;
  localparam int PATTERN_BITS = 256;   // bits checked at each output after the chain fills
  localparam real PERIOD = 40.0;

  // CLOCK
  // Both domains shift on one clock, since no chain crosses between them.
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [18:0]       scan_out_all;

  assign scan_out = scan_out_all[FIRST +: CHAINS];

  mud dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_phase     (1'b0),
    .axil_rst_n     (1'b1),
    .stream_clk     (clk),
    .stream_rst_n   (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        ({scan_in, 16'd0}),
    .scan_out       (scan_out_all)
  );

  // PATTERNS
  // Each chain gets its own maximal-length LFSR sequence, so a chain one flop
  // longer or shorter than expected shows a mismatch within a few bits.
  int length [CHAINS];
  int longest = 0;
  logic [15:0] lfsr [CHAINS];
  localparam int MAX_BITS = 8192;
  logic [MAX_BITS-1:0] sent [CHAINS];

  function automatic logic [15:0] step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // SHIFT AND CHECK
  int cycle = 0;
  int misses [CHAINS];
  int checked [CHAINS];
  int failed_chains = 0;
  int value;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "scan-shift: FAIL, no length for chain %0d", chain);
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 + 16'(chain * 16'h1357);
      misses[chain] = 0;
      checked[chain] = 0;
    end

    if (longest + PATTERN_BITS > MAX_BITS)
      $fatal(1, "scan-shift: FAIL, chains of %0d flops exceed the bench", longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = '0;
      scan_in[chain] = lfsr[chain][0];
      sent[chain][0] = lfsr[chain][0];
    end

    // The output is sampled at the falling edge, and the next input bit is
    // driven there too.
    while (cycle < longest + PATTERN_BITS) begin
      @(posedge clk);
      @(negedge clk);
      cycle++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && checked[chain] < PATTERN_BITS) begin
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            misses[chain]++;
            if (misses[chain] <= 5)
              $display("scan-shift: chain %0d cycle %0d, out %b, expected %b", chain + FIRST, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]]);
          end
          checked[chain]++;
        end
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d, %0d flops, %0d of %0d bits wrong", chain + FIRST, length[chain],
               misses[chain], checked[chain]);
      if (misses[chain] > 0 || checked[chain] != PATTERN_BITS)
        failed_chains++;
    end
    if (failed_chains > 0)
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $display("scan-shift: PASS, %0d chains, %0d shift cycles at %0.0f ns", CHAINS, cycle, PERIOD);
    $finish;
  end

endmodule
