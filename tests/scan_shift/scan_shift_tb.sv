`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN_BITS = 256;   // bits checked at each output after the chain fills
  localparam real PERIOD = 40.0;

  // CLOCK
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mud_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_set    (1'b0),
    .cfg_write  (1'b0),
    .cfg_field  (2'd0),
    .cfg_user   (3'd0),
    .cfg_wdata  (16'd0),
    .cfg_rdata  (),
    .dec_engine (1'b0),
    .dec_half   (1'b0),
    .dec_req    (1'b0),
    .dec_user   (2'd0),
    .dec_word   (6'd0),
    .dec_valid  (),
    .dec_data   (),
    .seq_first  (1'b0),
    .seq_half   (1'b0),
    .seq_pass   (1'b0),
    .seq_set    (1'b0),
    .seq_start  (1'b0),
    .res_i      (14'd0),
    .res_q      (14'd0),
    .sum_valid  (),
    .sum_i      (),
    .sum_q      ()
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
              $display("scan-shift: chain %0d cycle %0d, out %b, expected %b", chain, cycle,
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
      $display("scan-shift: chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain],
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
