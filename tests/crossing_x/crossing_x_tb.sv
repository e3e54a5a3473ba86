`timescale 1ns/1ps

module crossing_x_tb;

  localparam real CLK_PERIOD = 8.6806;
  localparam real STREAM_CLK_PERIOD = 10.4167;
  localparam int  RESET_CYCLES = 32;
  localparam int  WATCH_CYCLES = 400;
  localparam real SETTLE = 0.05;           // ns between a clock edge and a change that models its outcome

  localparam logic [11:0] ADDR_PARAM = 12'h400;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // +case=write: axil_rst_n alone falls as the request reaches the core.
  // +case=read: rst_n alone falls as the acknowledge of a read reaches the slave.
  // +second=0 or 1: the value that the second stage resolves to.
  // +inject=0 runs the same traffic and resets with both stages left alone.
  string test_case = "write";
  int    second_value = 0;
  int    inject = 1;

  // CLOCKS
  logic clk = 1'b0;
  logic stream_clk = 1'b0;
  logic axil_phase = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(STREAM_CLK_PERIOD / 2) stream_clk = !stream_clk;

  always @(posedge clk) axil_phase <= #0.5 !axil_phase;

  // RESETS
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic stream_rst_n = 1'b0;

  // DESIGN
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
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
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  wire axil_clk = dut.u_axil_regs.axil_clk;

  // VERDICT
  int misses = 0;

  task automatic miss(string text);
    misses++;
    $display("crossing-x: %s", text);
  endtask

  // AXI4-LITE MASTER
  // Requests change just after an axil_clk edge, and handshakes are taken at the edge.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            output bit answered);
    int waited = 0;
    answered = 0;
    response = 2'bxx;
    @(posedge axil_clk);
    #(SETTLE);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (waited < 200 && axil_rst_n) begin
      @(posedge axil_clk);
      waited++;
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= #(SETTLE) 1'b0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= #(SETTLE) 1'b0;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        answered = 1;
        break;
      end
    end
    #(SETTLE);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    int waited = 0;
    answered = 0;
    response = 2'bxx;
    data = 'x;
    @(posedge axil_clk);
    #(SETTLE);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (waited < 200 && axil_rst_n) begin
      @(posedge axil_clk);
      waited++;
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= #(SETTLE) 1'b0;
      if (s_axil_rvalid === 1'b1) begin
        response = s_axil_rresp;
        data = s_axil_rdata;
        answered = 1;
        break;
      end
    end
    #(SETTLE);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  function automatic logic [11:0] param_address(int set, int user, int field);
    return ADDR_PARAM + 12'(set * 'h200 + user * 'h10 + field * 4);
  endfunction

  // PARAMETERS
  // Every user's phase in set 0 holds a value of its own. The target is user 5's frequency in set 0, and the
  // access before it goes to user 31, so a commit that half lands would show in a user other than 5.
  localparam int TARGET_USER = 5;
  localparam logic [31:0] TARGET_VALUE = 32'h0000_BEEF;

  function automatic logic [31:0] phase_value(int user);
    return 32'h1000 + 32'(user) * 32'h0111;
  endfunction

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axil_write(address, data, response, answered);
    if (!answered || response !== OKAY)
      miss($sformatf("set-up write to 0x%03h answered %0d, response %b", address, answered, response));
  endtask

  task automatic write_phases();
    for (int user = 0; user < 32; user++)
      write_checked(param_address(0, user, 1), phase_value(user));
  endtask

  // After the event every phase must read as written (or zero after rst_n), and the target as before or as
  // the cut write left it.
  task automatic check_parameters(bit cleared);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    logic [31:0] expected;
    for (int user = 0; user < 32; user++) begin
      expected = cleared ? 32'd0 : phase_value(user);
      axil_read(param_address(0, user, 1), data, response, answered);
      if (!answered || response !== OKAY || data !== expected)
        miss($sformatf("user %0d phase reads %h (answered %0d, response %b), expected %h", user, data, answered,
                       response, expected));
    end
    axil_read(param_address(0, TARGET_USER, 2), data, response, answered);
    if (!answered || response !== OKAY || (data !== 32'd0 && (cleared || data !== TARGET_VALUE)))
      miss($sformatf("user %0d frequency reads %h (answered %0d, response %b), expected 0 or %h", TARGET_USER, data,
                     answered, response, cleared ? 32'd0 : TARGET_VALUE));
  endtask

  // REGISTERS BEHIND THE CROSSINGS
  // The slave's outputs to the core and to the ports. A response payload counts only while its valid is high.
  localparam int WATCHED = 15;
  string watched_names [WATCHED] = '{"cfg_write", "cfg_set", "cfg_user", "cfg_field", "cfg_wdata", "cfg_lanes",
                                     "ready", "drop", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                     "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp/rdata"};
  int first_unknown [WATCHED];
  bit watching = 0;
  int watch_cycle = 0;

  function automatic logic [WATCHED-1:0] unknown_now();
    return {s_axil_rvalid === 1'b1 && ($isunknown(s_axil_rresp) || $isunknown(s_axil_rdata)), $isunknown(s_axil_rvalid),
            $isunknown(s_axil_arready), s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp),
            $isunknown(s_axil_bvalid), $isunknown(s_axil_wready), $isunknown(s_axil_awready),
            $isunknown(dut.u_axil_regs.drop), $isunknown(dut.u_axil_regs.ready),
            $isunknown(dut.u_axil_regs.cfg_lanes), $isunknown(dut.u_axil_regs.cfg_wdata),
            $isunknown(dut.u_axil_regs.cfg_field), $isunknown(dut.u_axil_regs.cfg_user),
            $isunknown(dut.u_axil_regs.cfg_set), $isunknown(dut.u_axil_regs.cfg_write)};
  endfunction

  logic [WATCHED-1:0] unknown;

  always @(negedge clk)
    if (watching) begin
      unknown = unknown_now();
      watch_cycle++;
      for (int index = 0; index < WATCHED; index++)
        if (unknown[index] && first_unknown[index] < 0)
          first_unknown[index] = watch_cycle;
    end

  task automatic report_unknown();
    for (int index = 0; index < WATCHED; index++)
      if (first_unknown[index] >= 0)
        miss($sformatf("%s unknown from cycle %0d after the edge", watched_names[index], first_unknown[index]));
  endtask

  // CASE A: AXI4-LITE RESET AS THE REQUEST CROSSES
  // request_first rose on the edge before. axil_rst_n falls just ahead of the next clk edge, at which
  // request_second first becomes 1 and request_first is taken unknown for one cycle. The second stage then
  // resolves on the following edge.
  task automatic case_write();
    logic [1:0] response;
    bit answered;
    write_phases();
    write_checked(param_address(0, 31, 1), phase_value(31));
    fork
      axil_write(param_address(0, TARGET_USER, 2), TARGET_VALUE, response, answered);
      begin
        @(posedge dut.u_axil_regs.request_first);
        #(CLK_PERIOD - SETTLE);
        axil_rst_n = 1'b0;
        #(2 * SETTLE);
        if (dut.u_axil_regs.request_second !== 1'b1)
          miss("request_second is not 1 at the edge after request_first rose");
        watching = 1;
        if (inject) begin
          force dut.u_axil_regs.request_first = 1'bx;
          #(CLK_PERIOD - 2 * SETTLE);
          release dut.u_axil_regs.request_first;
          #(2 * SETTLE);
          force dut.u_axil_regs.request_second = 1'(second_value);
          #(CLK_PERIOD - 2 * SETTLE);
          release dut.u_axil_regs.request_second;
        end
      end
    join
    if (answered)
      miss("the write cut by axil_rst_n was answered");
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge axil_clk);
    #(SETTLE);
    axil_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    check_parameters(0);
    watching = 0;
  endtask

  // CASE B: CORE RESET AS THE ACKNOWLEDGE CROSSES
  // ack_first rose on an axil_clk edge, and axil_clk runs at half the core rate. rst_n falls just ahead of the
  // next axil_clk edge, at which ack_second first becomes 1 and ack_first is taken unknown for one axil_clk
  // cycle. The second stage then resolves on the following edge.
  task automatic case_read();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    write_phases();
    fork
      axil_read(param_address(0, TARGET_USER, 1), data, response, answered);
      begin
        @(posedge dut.u_axil_regs.ack_first);
        #(2 * CLK_PERIOD - SETTLE);
        rst_n = 1'b0;
        #(2 * SETTLE);
        if (dut.u_axil_regs.ack_second !== 1'b1)
          miss("ack_second is not 1 at the axil_clk edge after ack_first rose");
        watching = 1;
        if (inject) begin
          force dut.u_axil_regs.ack_first = 1'bx;
          #(2 * CLK_PERIOD - 2 * SETTLE);
          release dut.u_axil_regs.ack_first;
          #(2 * SETTLE);
          force dut.u_axil_regs.ack_second = 1'(second_value);
          #(2 * CLK_PERIOD - 2 * SETTLE);
          release dut.u_axil_regs.ack_second;
        end
      end
    join
    if (!answered)
      miss("the read cut by rst_n got no response");
    else if (response === SLVERR)
      $display("crossing-x: the read was answered SLVERR");
    else if (response === OKAY && (data === phase_value(TARGET_USER) || data === 32'd0))
      $display("crossing-x: the read was answered OKAY with %h", data);
    else
      miss($sformatf("the read was answered %b with %h", response, data));
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    check_parameters(1);
    write_checked(param_address(0, TARGET_USER, 1), phase_value(TARGET_USER));
    watching = 0;
  endtask

  // RUN
  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("second=%d", second_value));
    void'($value$plusargs("inject=%d", inject));
    for (int index = 0; index < WATCHED; index++)
      first_unknown[index] = -1;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= #1 1'b1;
    axil_rst_n <= #1 1'b1;
    stream_rst_n <= #1 1'b1;
    repeat (16) @(posedge clk);

    if (test_case == "write")
      case_write();
    else if (test_case == "read")
      case_read();
    else
      miss($sformatf("unknown case %s", test_case));
    report_unknown();

    if (misses > 0)
      $fatal(1, "crossing-x: FAIL, %s with the second stage resolved to %0d, %0d misses", test_case, second_value, misses);
    $display("crossing-x: PASS, %s with the second stage resolved to %0d", test_case, second_value);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "crossing-x: FAIL, time-out before the check ended");
  end

endmodule
