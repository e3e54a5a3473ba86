`timescale 1ns/1ps

module reset_x_tb;

  // Reset length in clk cycles for each domain, shortened only by the fault run.
  parameter int CORE_RESET_CYCLES = 32;
  parameter int AXIL_RESET_CYCLES = 32;
  parameter int STREAM_RESET_CYCLES = 32;
  parameter int CHECK_CYCLES = 600;

  localparam real CLK_PERIOD = 8.6806;
  localparam real STREAM_CLK_PERIOD = 10.4167;

  // CLOCKS
  logic clk = 1'b0;
  logic stream_clk = 1'b0;
  logic axil_phase = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(STREAM_CLK_PERIOD / 2) stream_clk = !stream_clk;

  always @(posedge clk) axil_phase <= #0.5 !axil_phase;

  // RESETS
  // The resets start low with no falling edge, so each flop is cleared by
  // the clock edges that come while its reset is held, as at power-up.
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic stream_rst_n = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= #1 1'b1;
  end

  initial begin
    repeat (AXIL_RESET_CYCLES) @(posedge clk);
    axil_rst_n <= #1 1'b1;
  end

  initial begin
    repeat (STREAM_RESET_CYCLES) @(posedge clk);
    stream_rst_n <= #1 1'b1;
  end

  // DESIGN
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [18:0] scan_out;

  mud dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_phase     (axil_phase),
    .axil_rst_n     (axil_rst_n),
    .stream_clk     (stream_clk),
    .stream_rst_n   (stream_rst_n),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // A response counts only while its valid is high.
  localparam int CONTROLS = 10;
  string control_names [CONTROLS];

  initial begin
    control_names[0] = "s_axis_tready";
    control_names[1] = "m_axis_tvalid";
    control_names[2] = "m_axis_tlast";
    control_names[3] = "s_axil_awready";
    control_names[4] = "s_axil_wready";
    control_names[5] = "s_axil_bvalid";
    control_names[6] = "s_axil_arready";
    control_names[7] = "s_axil_rvalid";
    control_names[8] = "s_axil_bresp";
    control_names[9] = "s_axil_rresp";
  end

  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp),
            s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp),
            $isunknown(s_axil_rvalid), $isunknown(s_axil_arready),
            $isunknown(s_axil_bvalid), $isunknown(s_axil_wready),
            $isunknown(s_axil_awready), $isunknown(m_axis_tlast),
            $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};
  endfunction

  // CHECK
  int cycles = 0;
  int misses = 0;
  int unknown_cycles [CONTROLS];
  logic [CONTROLS-1:0] unknown;
  string names;

  initial begin
    for (int index = 0; index < CONTROLS; index++)
      unknown_cycles[index] = 0;
    wait (rst_n && axil_rst_n && stream_rst_n);
    $display("reset-x: resets released at %0.1f ns, checking %0d clk cycles", $realtime, CHECK_CYCLES);

    while (cycles < CHECK_CYCLES) begin
      @(negedge clk);
      cycles++;
      unknown = unknown_controls();
      if (unknown != '0) begin
        misses++;
        names = "";
        for (int index = 0; index < CONTROLS; index++) begin
          if (unknown[index]) begin
            unknown_cycles[index]++;
            names = {names, " ", control_names[index]};
          end
        end
        if (misses <= 10)
          $display("reset-x: cycle %0d after release, unknown:%s", cycles, names);
      end
    end

    for (int index = 0; index < CONTROLS; index++)
      $display("reset-x: %-15s unknown in %0d cycles", control_names[index], unknown_cycles[index]);
    if (misses > 0)
      $fatal(1, "reset-x: FAIL, %0d of %0d cycles with an unknown control output", misses, cycles);
    $display("reset-x: PASS, %0d cycles with every control output known", cycles);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "reset-x: FAIL, time-out before the check ended");
  end

endmodule
