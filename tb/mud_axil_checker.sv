`timescale 1ns/1ps

module mud_axil_checker (
  input  logic        clk,
  input  logic        axil_edge,       // this core edge is also an axil_clk edge
  input  logic        axil_rst_n,
  input  logic        enable,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          violations
);

  // STATE AT THE PREVIOUS AXIL EDGE
  logic        aw_waiting = 0;
  logic        w_waiting = 0;
  logic        b_waiting = 0;
  logic        ar_waiting = 0;
  logic        r_waiting = 0;
  logic [11:0] awaddr_held;
  logic [31:0] wdata_held;
  logic [3:0]  wstrb_held;
  logic [1:0]  bresp_held;
  logic [11:0] araddr_held;
  logic [31:0] rdata_held;
  logic [1:0]  rresp_held;
  int          addresses_open = 0;
  int          data_open = 0;
  int          reads_open = 0;

  logic [39:0] outputs_last;
  logic        axil_edge_last = 0;
  logic        settled_last = 0;
  int          enabled_cycles = 0;

  initial violations = 0;

  task automatic violation(string text);
    violations++;
    $display("%0.3f ns ERROR AXI4-Lite: %s", $realtime, text);
  endtask

  // HANDSHAKE RULES
  // A transfer in flight is dropped by axil_rst_n with no response, so nothing is carried over it.
  always @(posedge clk) begin
    if (!axil_rst_n) begin
      if (enable && (awready || wready || arready))
        violation("a ready is high while axil_rst_n is low");
      if (enable && (bvalid || rvalid))
        violation("a response is valid while axil_rst_n is low");
      aw_waiting <= 0;
      w_waiting <= 0;
      b_waiting <= 0;
      ar_waiting <= 0;
      r_waiting <= 0;
      addresses_open <= 0;
      data_open <= 0;
      reads_open <= 0;
    end else if (enable && axil_edge) begin
      if (aw_waiting && (!awvalid || awaddr !== awaddr_held))
        violation("awvalid or awaddr changed before awready");
      if (w_waiting && (!wvalid || wdata !== wdata_held || wstrb !== wstrb_held))
        violation("wvalid, wdata or wstrb changed before wready");
      if (ar_waiting && (!arvalid || araddr !== araddr_held))
        violation("arvalid or araddr changed before arready");
      if (b_waiting && (!bvalid || bresp !== bresp_held))
        violation("bvalid or bresp changed before bready");
      if (r_waiting && (!rvalid || rdata !== rdata_held || rresp !== rresp_held))
        violation("rvalid, rdata or rresp changed before rready");

      if (bvalid && (addresses_open == 0 || data_open == 0))
        violation("bvalid with no write outstanding");
      if (rvalid && reads_open == 0)
        violation("rvalid with no read outstanding");
      if (bvalid && bresp != 2'd0 && bresp != 2'd2)
        violation($sformatf("bresp %0d is neither OKAY nor SLVERR", bresp));
      if (rvalid && rresp != 2'd0 && rresp != 2'd2)
        violation($sformatf("rresp %0d is neither OKAY nor SLVERR", rresp));

      addresses_open <= addresses_open + int'(awvalid && awready) - int'(bvalid && bready);
      data_open <= data_open + int'(wvalid && wready) - int'(bvalid && bready);
      reads_open <= reads_open + int'(arvalid && arready) - int'(rvalid && rready);
      if (addresses_open + int'(awvalid && awready) > 1 || reads_open + int'(arvalid && arready) > 1)
        violation("a second request was taken before the first was answered");

      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_waiting <= arvalid && !arready;
      b_waiting <= bvalid && !bready;
      r_waiting <= rvalid && !rready;
      awaddr_held <= awaddr;
      wdata_held <= wdata;
      wstrb_held <= wstrb;
      araddr_held <= araddr;
      bresp_held <= bresp;
      rdata_held <= rdata;
      rresp_held <= rresp;
    end
  end

  // OUTPUTS MOVE ONLY ON AXIL_CLK EDGES
  // Outputs seen at this core edge were set by the previous one, which must have been an axil_clk edge if any of them
  // changed. This holds axil_clk at 57.6 MHz through every reset but axil_rst_n, whose clear is asynchronous.
  always @(posedge clk) begin
    logic [39:0] outputs;
    outputs = {awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata};
    enabled_cycles <= enable ? enabled_cycles + 1 : 0;
    if (settled_last && axil_rst_n && enabled_cycles > 8 && !axil_edge_last && outputs !== outputs_last)
      violation($sformatf("outputs changed on a core edge that is not an axil_clk edge (%h to %h)", outputs_last, outputs));
    outputs_last <= outputs;
    axil_edge_last <= axil_edge;
    settled_last <= axil_rst_n;
  end

endmodule
