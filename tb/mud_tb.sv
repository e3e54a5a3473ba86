`timescale 1ns/1ps

module mud_tb;
  import mud_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_READY = 12'h008;
  localparam logic [11:0] ADDR_RECORD_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h010;
  localparam logic [11:0] ADDR_PARAM = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;

  localparam int CORE_RESET = 0;
  localparam int PHASE_ERROR = 1;
  localparam int DROP = 2;
  localparam int BUSY = 3;
  localparam int FULL0 = 4;
  localparam int FULL1 = 5;
  localparam int NEXT_BUFFER = 6;
  localparam int READOUT = 7;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int WORDS_PER_RECORD = USERS * BANK_WORDS_PER_USER;   // 2048
  localparam int RECORD_CYCLES_LEAST = 6 * PASS_CYCLES + 5 * PASS_TURNAROUND;
  localparam int RECORD_TIMEOUT = 200_000;                         // core cycles from READY to the last word

  // CLOCKS
  real  clk_period = 8.6806;
  real  stream_period = 10.4167;
  logic clk = 0;
  logic stream_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The stream clock starts at an irrational fraction of its period, so its edges drift across the core edges.
  initial begin
    #(stream_period * 0.41421356);
    forever #(stream_period / 2.0) stream_clk = ~stream_clk;
  end

  // DUT PORTS
  logic        rst_n = 1;
  logic        axil_rst_n = 1;
  logic        stream_rst_n = 1;
  logic        axil_phase = 0;
  logic [31:0] s_axis_tdata = 0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1;
  logic        m_axis_tlast;
  logic [11:0] s_axil_awaddr = 0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0]  s_axil_wstrb = 0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [18:0] scan_in = 0;
  logic [18:0] scan_out;

  mud dut (
    .clk,
    .rst_n,
    .axil_phase,
    .axil_rst_n,
    .stream_clk,
    .stream_rst_n,
    .s_axis_tdata,
    .s_axis_tvalid,
    .s_axis_tready,
    .s_axis_tlast,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tready,
    .m_axis_tlast,
    .s_axil_awaddr,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_bresp,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_araddr,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rdata,
    .s_axil_rresp,
    .s_axil_rvalid,
    .s_axil_rready,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // VERDICT
  string test_name = "workload";
  int    errors = 0;
  int    axil_violations;
  logic  checks_on = 0;

  task automatic finish_run();
    int total = errors + axil_violations;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors (%0d word mismatches) in test %s", total, word_errors, test_name);
    $finish;
  endtask

  // A run ends at max_errors. Only the first 20 word mismatches are printed, to keep the log short.
  int max_errors = 20;
  int word_errors = 0;

  task automatic fail(string text, bit word_mismatch = 0);
    errors++;
    word_errors += int'(word_mismatch);
    if (!word_mismatch || word_errors <= 20)
      $display("%0.3f ns ERROR %s", $realtime, text);
    if (errors + axil_violations >= max_errors)
      finish_run();
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit random_percent(int percent);
    return percent >= 100 || (random_next() % 100) < percent;
  endfunction

  // AXIL CLOCK PHASE
  // axil_phase changes at the falling edge and alternates unless held high. The model of the phase toggle
  // marks the core edges that the axil_clk gate passes, which are the edges of the bench's AXI4-Lite master.
  logic phase_hold = 0;
  logic axil_gate = 0;

  always @(negedge clk)
    axil_phase <= phase_hold | ~axil_phase;

  always @(posedge clk)
    axil_gate <= ~(axil_gate | axil_phase);

  mud_axil_checker axil_checker (
    .clk,
    .axil_edge(axil_gate),
    .axil_rst_n,
    .enable(checks_on),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .violations(axil_violations)
  );

  // CASE FILES
  logic [31:0] case_meta [0:2];
  logic [16:0] record_info [0:63];
  logic [32:0] stream_words [0:65535];
  logic [15:0] param_words [0:8191];
  logic [31:0] expected_words [0:32767];
  int          record_total;
  int          record_first_beat [0:63];
  int          record_valid_index [0:63];

  function automatic int record_beats(int record);
    return int'(record_info[record][15:0]);
  endfunction

  function automatic bit record_valid(int record);
    return record_info[record][16];
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int beats = 0;
    int valid = 0;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "records.hex"}, record_info);
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "params.hex"}, param_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    record_total = int'(case_meta[0]);
    if ($isunknown(case_meta[0]) || record_total < 1 || record_total > 64 || case_meta[1] > 65536 || case_meta[2] > 32768) begin
      fail($sformatf("case %s: unreadable meta.hex", name));
      finish_run();
    end
    for (int record = 0; record < record_total; record++) begin
      if ($isunknown(record_info[record])) begin
        fail($sformatf("case %s: records.hex has no line for record %0d", name, record));
        finish_run();
      end
      record_first_beat[record] = beats;
      record_valid_index[record] = record_valid(record) ? valid : -1;
      beats += record_beats(record);
      valid += int'(record_valid(record));
    end
    if (beats != int'(case_meta[1]) || valid * WORDS_PER_RECORD != int'(case_meta[2])) begin
      fail($sformatf("case %s: records.hex gives %0d beats and %0d valid records against meta.hex %0d and %0d words",
                     name, beats, valid, case_meta[1], case_meta[2]));
      finish_run();
    end
    if ($isunknown(stream_words[beats - 1]) || $isunknown(expected_words[valid * WORDS_PER_RECORD - 1])
        || $isunknown(param_words[record_total * 128 - 1])) begin
      fail($sformatf("case %s: stream.hex, params.hex or expected.hex is short", name));
      finish_run();
    end
    $display("case %s: %0d records, %0d valid, %0d beats", name, record_total, valid, beats);
  endtask

  // AXI4-LITE MASTER
  // Handshakes are captured at the core edges that are axil_clk edges. The master changes its outputs at the
  // following falling edge of clk, so nothing it drives moves on an edge that the slave samples.
  logic        axil_edge_last = 0;
  logic        aw_taken = 0;
  logic        w_taken = 0;
  logic        b_taken = 0;
  logic        ar_taken = 0;
  logic        r_taken = 0;
  logic [1:0]  bresp_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;
  bit          write_busy = 0;
  bit          read_busy = 0;
  int          response_stall_percent = 0;
  bit          bready_hold = 0;                                      // bready high between writes too
  int          axil_timeout = 2000;                                  // core cycles

  logic    bvalid_last = 0;
  realtime bvalid_rise_time = 0;

  always @(posedge clk) begin
    bvalid_last <= s_axil_bvalid;
    if (s_axil_bvalid && !bvalid_last)
      bvalid_rise_time = $realtime;
  end

  always @(posedge clk) begin
    axil_edge_last <= axil_gate;
    aw_taken <= axil_gate && s_axil_awvalid && s_axil_awready;
    w_taken <= axil_gate && s_axil_wvalid && s_axil_wready;
    b_taken <= axil_gate && s_axil_bvalid && s_axil_bready;
    ar_taken <= axil_gate && s_axil_arvalid && s_axil_arready;
    r_taken <= axil_gate && s_axil_rvalid && s_axil_rready;
    bresp_seen <= s_axil_bresp;
    rresp_seen <= s_axil_rresp;
    rdata_seen <= s_axil_rdata;
  end

  task automatic drive_point();
    do
      @(negedge clk);
    while (!axil_edge_last);
  endtask

  // With now set the request is driven at once, which the caller uses right after a reset ends.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit answered, input bit now = 0);
    int waited = 0;
    answered = 0;
    response = 2'b11;
    if (!now)
      do
        drive_point();
      while (write_busy || !axil_rst_n);
    write_busy = 1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    s_axil_bready = bready_hold || random_percent(100 - response_stall_percent);
    forever begin
      @(negedge clk);
      if (!axil_rst_n)
        break;
      if (!axil_edge_last)
        continue;
      if (aw_taken)
        s_axil_awvalid = 0;
      if (w_taken)
        s_axil_wvalid = 0;
      if (b_taken) begin
        response = bresp_seen;
        answered = 1;
        break;
      end
      s_axil_bready = bready_hold || random_percent(100 - response_stall_percent);
      waited += 2;
      if (waited > axil_timeout) begin
        fail($sformatf("write of %h to 0x%03h has no response after %0d cycles", data, address, waited));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = bready_hold;
    write_busy = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit answered, input bit now = 0);
    int waited = 0;
    answered = 0;
    response = 2'b11;
    data = 0;
    if (!now)
      do
        drive_point();
      while (read_busy || !axil_rst_n);
    read_busy = 1;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = random_percent(100 - response_stall_percent);
    forever begin
      @(negedge clk);
      if (!axil_rst_n)
        break;
      if (!axil_edge_last)
        continue;
      if (ar_taken)
        s_axil_arvalid = 0;
      if (r_taken) begin
        response = rresp_seen;
        data = rdata_seen;
        answered = 1;
        break;
      end
      s_axil_rready = random_percent(100 - response_stall_percent);
      waited += 2;
      if (waited > axil_timeout) begin
        fail($sformatf("read of 0x%03h has no response after %0d cycles", address, waited));
        break;
      end
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    read_busy = 0;
  endtask

  // REGISTER ACCESS
  // traffic_stopped is set while a run abandons its traffic to a reset, and silences the checks of the accesses cut by it.
  bit traffic_stopped = 0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit answered;
    axil_write(address, data, strobe, response, answered);
    if (answered && response != OKAY && !traffic_stopped)
      fail($sformatf("write of %h to 0x%03h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axil_read(address, data, response, answered);
    if (answered && response != OKAY && !traffic_stopped)
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask) && !traffic_stopped)
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  function automatic logic [11:0] param_address(int set, int user, int field);
    return ADDR_PARAM + 12'(set * 'h200 + user * 'h10 + field * 4);
  endfunction

  function automatic logic [31:0] field_mask(int field);
    return field == FIELD_AMPLITUDE ? 32'hFF : field == FIELD_TIMING ? 32'hF : 32'hFFFF;
  endfunction

  function automatic logic [31:0] param_value(int record, int user, int field);
    return 32'(param_words[record * 128 + user * 4 + field]) & field_mask(field);
  endfunction

  task automatic write_params(int record, int set);
    for (int user = 0; user < USERS && !traffic_stopped; user++)
      for (int field = 0; field < 4; field++)
        reg_write(param_address(set, user, field), param_value(record, user, field));
  endtask

  task automatic check_params(int record, int set, string what);
    for (int user = 0; user < USERS; user++)
      for (int field = 0; field < 4; field++)
        expect_read(param_address(set, user, field), 32'hFFFF_FFFF, param_value(record, user, field), what);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_status(int bit_index, logic value, int timeout, string what);
    logic [31:0] status;
    int waited = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === value || traffic_stopped)
        return;
      if (waited > timeout) begin
        fail($sformatf("%s: STATUS bit %0d still not %0d after %0d cycles (STATUS %h)", what, bit_index, value, waited, status));
        return;
      end
      cycles(64);
      waited += 70;
    end
  endtask

  task automatic wait_ready_clear(int buffer);
    logic [31:0] ready;
    int waited = 0;
    forever begin
      reg_read(ADDR_READY, ready);
      if (!ready[buffer] || traffic_stopped)
        return;
      if (waited > RECORD_TIMEOUT) begin
        fail($sformatf("READY%0d never cleared", buffer));
        return;
      end
      cycles(64);
      waited += 70;
    end
  endtask

  // SAMPLE STREAM SOURCE
  logic stream_taken = 0;
  int   beats_taken = 0;
  int   stream_gap_percent = 0;
  int   stream_release_edges = 0;

  realtime beat_time = 0;
  realtime clk_rise_time = 0;
  realtime stream_rise_time = 0;
  realtime stream_measured_period = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge stream_clk) begin
    stream_taken <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      beats_taken <= beats_taken + 1;
      beat_time = $realtime;
    end
    stream_measured_period = $realtime - stream_rise_time;
    stream_rise_time = $realtime;
  end

  // Fraction of a core cycle from the next stream_clk edge to the core edge after it, from the last edges seen.
  function automatic real next_edge_lead();
    realtime next_stream = stream_rise_time + stream_measured_period;
    real cycles_after = (next_stream - clk_rise_time) / clk_period;
    return 1.0 - (cycles_after - $floor(cycles_after));
  endfunction

  // s_axis_tready must stay low while either reset is asserted and for two stream edges after release.
  always @(posedge stream_clk) begin
    if (!rst_n || !stream_rst_n)
      stream_release_edges <= 0;
    else if (stream_release_edges < 3)
      stream_release_edges <= stream_release_edges + 1;
    if (checks_on && s_axis_tready && (!rst_n || !stream_rst_n || stream_release_edges < 2))
      fail("s_axis_tready is high while a reset is asserted or being released");
  end

  // Beats from the first of the record on; a reset ends the record early. Gaps are only placed between beats.
  // With a lead from 0 to 1 the first beat waits for a stream_clk edge that comes that fraction of a core cycle
  // before a core edge, within 0.05.
  task automatic stream_record(input int record, input int beats, output int sent, input real lead = -1.0);
    int first = record_first_beat[record];
    sent = 0;
    @(negedge stream_clk);
    s_axis_tvalid = 0;
    if (lead >= 0.0)
      while (!s_axis_tready || next_edge_lead() < lead - 0.05 || next_edge_lead() > lead + 0.05) begin
        if (!stream_rst_n || !rst_n)
          break;
        @(negedge stream_clk);
      end
    while (sent < beats) begin
      if (!stream_rst_n || !rst_n)
        break;
      if (!s_axis_tvalid) begin
        if (stream_gap_percent > 0 && random_percent(stream_gap_percent)) begin
          @(negedge stream_clk);
          continue;
        end
        s_axis_tdata = stream_words[first + sent][31:0];
        s_axis_tlast = stream_words[first + sent][32];
        s_axis_tvalid = 1;
      end
      @(negedge stream_clk);
      if (stream_taken) begin
        sent++;
        s_axis_tvalid = 0;
      end
    end
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
  endtask

  // DECISION SINK
  int          sink_queue[$];
  int          sink_word = 0;
  int          records_received = 0;
  int          ready_percent = 100;
  longint      core_cycle = 0;
  longint      record_first_word_cycle [$];
  longint      record_last_word_cycle [$];
  logic        sink_held = 0;
  logic [31:0] sink_held_data;
  logic        sink_held_last;

  always @(negedge clk)
    m_axis_tready <= random_percent(ready_percent);

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge clk) begin : sink
    int index;
    logic last;
    if (checks_on && !rst_n && m_axis_tvalid)
      fail("m_axis_tvalid is high while rst_n is low");
    if (checks_on && rst_n && m_axis_tvalid && sink_queue.size() == 0)
      fail($sformatf("m_axis_tvalid is high with no record expected (word %h)", m_axis_tdata));
    if (checks_on && rst_n && sink_held && (!m_axis_tvalid || m_axis_tdata !== sink_held_data || m_axis_tlast !== sink_held_last))
      fail("m_axis_tdata, m_axis_tlast or m_axis_tvalid changed while m_axis_tready was low");
    sink_held <= rst_n && m_axis_tvalid && !m_axis_tready;
    sink_held_data <= m_axis_tdata;
    sink_held_last <= m_axis_tlast;

    if (checks_on && rst_n && m_axis_tvalid && m_axis_tready) begin
      if (sink_queue.size() == 0) begin
        fail($sformatf("decision word %h with no record expected", m_axis_tdata));
      end else begin
        index = sink_queue[0] * WORDS_PER_RECORD + sink_word;
        last = (sink_word % BANK_WORDS_PER_USER) == BANK_WORDS_PER_USER - 1;
        if (m_axis_tdata !== expected_words[index] || m_axis_tlast !== last)
          fail($sformatf("record %0d user %0d word %0d: seen %h last %0d, expected %h last %0d",
                         sink_queue[0], sink_word / BANK_WORDS_PER_USER, sink_word % BANK_WORDS_PER_USER,
                         m_axis_tdata, m_axis_tlast, expected_words[index], last), 1);
        if (sink_word == 0)
          record_first_word_cycle.push_back(core_cycle);
        sink_word++;
        if (sink_word == WORDS_PER_RECORD) begin
          record_last_word_cycle.push_back(core_cycle);
          void'(sink_queue.pop_front());
          sink_word = 0;
          records_received++;
        end
      end
    end
  end

  // Decisions not yet sent are lost to rst_n, so the sink forgets every record it still expects.
  task automatic sink_forget();
    sink_queue.delete();
    sink_word = 0;
  endtask

  task automatic wait_sink_empty(int timeout, string what);
    int waited = 0;
    while (sink_queue.size() != 0) begin
      cycles(16);
      waited += 16;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d records still expected, at word %0d of the first", what, sink_queue.size(), sink_word));
        return;
      end
    end
  endtask

  // RECORD CYCLES
  int records_expected = 0;
  int records_finished = 0;
  int record_cycles_largest = 0;

  task automatic note_finished();
    logic [31:0] count;
    logic [31:0] record_cycles;
    if (traffic_stopped)
      return;
    reg_read(ADDR_RECORD_COUNT, count);
    if (int'(count[15:0]) == records_finished)
      return;
    reg_read(ADDR_RECORD_CYCLES, record_cycles);
    if (int'(count[15:0]) != records_finished + 1)
      fail($sformatf("RECORD_COUNT went from %0d to %0d between two reads", records_finished, count[15:0]));
    records_finished = int'(count[15:0]);
    $display("%0.3f ns record %0d finished in %0d cycles", $realtime, records_finished, record_cycles[16:0]);
    if (int'(record_cycles[16:0]) < RECORD_CYCLES_LEAST)
      fail($sformatf("RECORD_CYCLES %0d is below the %0d cycles of six passes", record_cycles[16:0], RECORD_CYCLES_LEAST));
    if (int'(record_cycles[16:0]) > record_cycles_largest)
      record_cycles_largest = int'(record_cycles[16:0]);
  endtask

  // RECORDS
  int next_buffer = 0;
  bit ready_while_streaming = 0;

  // Each valid record takes the set of the buffer it fills, once that set's previous record has ended.
  task automatic play_records(int first, int last);
    int sent;
    for (int record = first; record <= last && !traffic_stopped; record++) begin
      if (record_valid(record)) begin
        int buffer = next_buffer;
        wait_ready_clear(buffer);
        note_finished();
        if (traffic_stopped)
          return;
        sink_queue.push_back(record_valid_index[record]);
        records_expected++;
        if (ready_while_streaming)
          fork
            stream_record(record, record_beats(record), sent);
            begin
              write_params(record, buffer);
              reg_write(ADDR_READY, 32'(1 << buffer));
            end
          join
        else begin
          write_params(record, buffer);
          reg_write(ADDR_READY, 32'(1 << buffer));
          stream_record(record, record_beats(record), sent);
        end
        if (sent != record_beats(record) && !traffic_stopped)
          fail($sformatf("record %0d: only %0d of %0d beats were taken", record, sent, record_beats(record)));
        next_buffer ^= 1;
      end else begin
        stream_record(record, record_beats(record), sent);
        wait_status(DROP, 1, 20_000, $sformatf("record %0d of %0d beats", record, record_beats(record)));
        reg_write(ADDR_STATUS, 32'(1 << DROP));
        expect_read(ADDR_STATUS, 32'(1 << DROP), 0, "DROP after its clear");
      end
    end
  endtask

  // RECORD_COUNT is polled often enough that every RECORD_CYCLES value is read before the next record ends.
  task automatic wait_finished(string what);
    int waited = 0;
    forever begin
      note_finished();
      if (records_finished >= records_expected || traffic_stopped)
        return;
      if (waited > 2 * RECORD_TIMEOUT) begin
        fail($sformatf("%s: %0d of %0d records finished", what, records_finished, records_expected));
        return;
      end
      cycles(64);
      waited += 70;
    end
  endtask

  task automatic wait_idle(string what);
    wait_finished(what);
    wait_sink_empty(2 * RECORD_TIMEOUT, what);
    wait_status(BUSY, 0, RECORD_TIMEOUT, what);
    wait_status(READOUT, 0, RECORD_TIMEOUT, what);
    note_finished();
  endtask

  // RESETS
  task automatic startup();
    #(1.0);
    rst_n = 0;
    axil_rst_n = 0;
    stream_rst_n = 0;
    cycles(2);
    checks_on = 1;
    cycles(RESET_MIN_CYCLES + 8);
    rst_n = 1;
    axil_rst_n = 1;
    stream_rst_n = 1;
    cycles(16);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, 32'(1 << CORE_RESET), 32'(1 << CORE_RESET), "CORE_RESET after rst_n");
    reg_write(ADDR_STATUS, 32'h7);
    expect_read(ADDR_STATUS, 32'hFF, 0, "STATUS after reset and clear");
    expect_read(ADDR_READY, 32'h3, 0, "READY after reset");
    next_buffer = 0;
    records_expected = 0;
    records_finished = 0;
  endtask

  task automatic core_reset_pulse();
    rst_n = 0;
    sink_forget();
    #(RESET_MIN_CYCLES * clk_period);
    @(negedge clk);
    rst_n = 1;
  endtask

  // After rst_n every ready bit, parameter and record count is clear, CORE_RESET is set and nothing is queued.
  task automatic check_after_core_reset(string what);
    cycles(16);
    expect_read(ADDR_STATUS, 32'hFF & ~32'(1 << DROP) & ~32'(1 << PHASE_ERROR), 32'(1 << CORE_RESET), what);
    expect_read(ADDR_READY, 32'h3, 0, what);
    for (int user = 0; user < USERS; user += 7)
      for (int field = 0; field < 4; field++) begin
        expect_read(param_address(0, user, field), 32'hFFFF_FFFF, 0, what);
        expect_read(param_address(1, user, field), 32'hFFFF_FFFF, 0, what);
      end
    expect_read(ADDR_RECORD_COUNT, 32'h0000_FFFF, 0, what);
    reg_write(ADDR_STATUS, 32'h7);
    records_finished = 0;
    records_expected = 0;
    next_buffer = 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    load_case("workload");
    startup();
    ready_while_streaming = 1;
    play_records(0, record_total - 1);
    wait_idle("workload");
    $display("FIGURE record_cycles %0d", record_cycles_largest);
    expect_read(ADDR_STATUS, 32'hFF, 32'(next_buffer << NEXT_BUFFER), "STATUS before the idle stretch");
    cycles(200);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(20_480);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_read(ADDR_STATUS, 32'hFF, 32'(next_buffer << NEXT_BUFFER), "STATUS after the idle stretch");
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 32'(record_total), "RECORD_COUNT after the workload");
  endtask

  // TEST: STREAM RESET IN MID-RECORD
  // The reset is placed after a number of taken beats plus a delay that steps through more than one
  // four-cycle pointer transfer in 0.37 of a core cycle, so it meets the transfer in each of its cycles.
  task automatic test_stream_reset();
    int sent;
    int cuts = 12;
    load_case("workload");
    startup();
    stream_gap_percent = 10;
    stream_record(0, record_beats(0), sent);
    wait_status(FULL0, 1, 10_000, "first record complete");
    for (int cut = 0; cut < cuts; cut++) begin
      int target = beats_taken + 150 + 37 * cut;
      fork
        stream_record(1, record_beats(1), sent);
        begin
          wait (beats_taken >= target);
          #(cut * 0.37 * clk_period);
          stream_rst_n = 0;
          #(RESET_MIN_CYCLES * clk_period);
          stream_rst_n = 1;
        end
      join
      if (sent >= record_beats(1))
        fail($sformatf("cut %0d: the whole record went in before the reset", cut));
      wait_status(DROP, 1, 5_000, $sformatf("cut %0d", cut));
      expect_read(ADDR_STATUS, 32'((1 << FULL0) | (1 << FULL1) | (1 << NEXT_BUFFER) | (1 << BUSY)),
                  32'((1 << FULL0) | (1 << NEXT_BUFFER)), $sformatf("cut %0d: buffer 0 kept", cut));
      if (cut < cuts - 1) begin
        reg_write(ADDR_STATUS, 32'(1 << DROP));
        expect_read(ADDR_STATUS, 32'(1 << DROP), 0, "DROP after its clear");
      end
    end

    // No record starts while DROP is set
    write_params(0, 0);
    reg_write(ADDR_READY, 32'h1);
    cycles(2000);
    expect_read(ADDR_STATUS, 32'((1 << BUSY) | (1 << DROP)), 32'(1 << DROP), "record held while DROP is set");
    sink_queue.push_back(record_valid_index[0]);
    records_expected++;
    reg_write(ADDR_STATUS, 32'(1 << DROP));
    wait_status(BUSY, 1, 2000, "record start after DROP cleared");

    next_buffer = 1;
    stream_gap_percent = 0;
    play_records(1, 1);
    wait_idle("stream reset");
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 32'((cuts << 16) | 2), "RECORD_COUNT after the cuts");
  endtask

  // TEST: DROP ON EITHER SIDE OF THE CROSSING
  // Each cut record starts with a beat taken 0.4 of a core cycle before a core edge, and stream_rst_n falls a
  // given number of core cycles after that beat. Cuts under one cycle must leave no trace and cuts of seven
  // or more must drop the record. The beats follow one another at full rate unless the record is a lone beat.
  int drops_counted = 0;

  task automatic cut_after_first_beat(int record, real cut_cycles, bit dropped, string what, bit lone = 0);
    int sent;
    int start = beats_taken;
    int dropped_before;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] ready;
    realtime first_beat;
    realtime first_edge;
    reg_read(ADDR_RECORD_COUNT, count);
    dropped_before = int'(count[31:16]);
    fork
      stream_record(record, lone ? 1 : record_beats(record), sent, 0.4);
      begin
        wait (beats_taken > start);
        first_beat = beat_time;
        #(cut_cycles * clk_period);
        stream_rst_n = 0;
        #(RESET_MIN_CYCLES * clk_period);
        stream_rst_n = 1;
      end
      begin
        wait (beats_taken > start);
        @(posedge clk);
        first_edge = $realtime;
      end
    join
    cycles(64);
    $display("%s: %0d beats taken, cut %0.2f cycles after the first beat, which came %0.2f cycles before a core edge",
             what, sent, cut_cycles, (first_edge - first_beat) / clk_period);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_READY, ready);
    reg_read(ADDR_RECORD_COUNT, count);
    if (status[DROP] !== dropped)
      fail($sformatf("%s: DROP is %0d, expected %0d", what, status[DROP], dropped));
    drops_counted = int'(count[31:16]);
    if (int'(count[31:16]) != dropped_before + int'(dropped))
      fail($sformatf("%s: RECORD_COUNT shows %0d drops, expected %0d", what, count[31:16], dropped_before + int'(dropped)));
    if (status[FULL0] || status[FULL1] || status[NEXT_BUFFER] || status[BUSY])
      fail($sformatf("%s: STATUS %h, expected both buffers free and buffer 0 next", what, status));
    if (ready[0] !== !dropped)
      fail($sformatf("%s: READY0 is %0d, expected %0d", what, ready[0], !dropped));
    if (dropped) begin
      reg_write(ADDR_STATUS, 32'(1 << DROP));
      reg_write(ADDR_READY, 32'h1);
    end
  endtask

  task automatic test_drop_boundary();
    load_case("single");
    startup();
    write_params(0, 0);
    reg_write(ADDR_READY, 32'h1);
    cut_after_first_beat(0, 7.5, 1, "lone beat cut at 7.5 cycles", 1);
    cut_after_first_beat(0, 7.1, 1, "cut at 7.1 cycles");
    cut_after_first_beat(0, 7.5, 1, "cut at 7.5 cycles");
    cut_after_first_beat(0, 9.0, 1, "cut at 9.0 cycles");
    cut_after_first_beat(0, 0.25, 0, "cut at 0.25 cycles");
    cut_after_first_beat(0, 0.5, 0, "cut at 0.5 cycles");
    cut_after_first_beat(0, 0.8, 0, "cut at 0.8 cycles");
    cut_after_first_beat(0, 0.9, 0, "cut at 0.9 cycles");
    expect_read(ADDR_STATUS, 32'(1 << DROP), 0, "DROP before the good record");

    // The record after the clear cuts must be framed from its own first beat
    sink_queue.push_back(record_valid_index[0]);
    records_expected++;
    play_stream_only(0);
    wait_idle("record after the cuts");
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 32'((drops_counted << 16) | 1), "RECORD_COUNT after the record");
  endtask

  task automatic play_stream_only(int record);
    int sent;
    stream_record(record, record_beats(record), sent);
    if (sent != record_beats(record))
      fail($sformatf("record %0d: only %0d of %0d beats were taken", record, sent, record_beats(record)));
    next_buffer ^= 1;
  endtask

  // TEST: CORE RESET IN MID-PASS UNDER A STREAM OF WRITES
  // rst_n falls in the middle of the running record's stage 2 detection pass while writes to the idle set follow
  // one another with bready held high. Every write gets one response. Core targets answer SLVERR from a few cycles
  // after rst_n falls until it is released, and ID and unmapped writes OKAY throughout. With bready high, bvalid
  // lasts exactly one axil_clk period, two core cycles. A complete record after the reset is checked.
  localparam int RESET_HOLD_CYCLES = 200;

  int   bvalid_run = 0;
  logic bvalid_watch = 0;

  always @(posedge clk) begin
    if (s_axil_bvalid)
      bvalid_run <= bvalid_run + 1;
    else
      bvalid_run <= 0;
    if (bvalid_watch && axil_rst_n && bready_hold && !s_axil_bvalid && bvalid_run != 0 && bvalid_run != 2)
      fail($sformatf("bvalid with bready held high lasted %0d core cycles, expected 2", bvalid_run));
  end

  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;

  always @(posedge clk)
    if (axil_gate && axil_rst_n) begin
      aw_handshakes <= aw_handshakes + int'(s_axil_awvalid && s_axil_awready);
      w_handshakes <= w_handshakes + int'(s_axil_wvalid && s_axil_wready);
      b_handshakes <= b_handshakes + int'(s_axil_bvalid && s_axil_bready);
    end

  task automatic test_pass_reset();
    logic [31:0] data;
    logic [31:0] values [128];
    logic [1:0]  responses [128];
    bit          after_reset [128];
    logic [11:0] addresses [$];
    realtime     reset_fall = 0;
    realtime     reset_rise = 0;
    bit          traffic_done = 0;
    int          writes = 0;
    int          param_writes = 0;
    int          slverr_in_reset = 0;
    int          aw_before;
    int          w_before;
    int          b_before;
    load_case("workload");
    startup();

    write_params(0, 0);
    reg_write(ADDR_READY, 32'h1);
    sink_queue.push_back(record_valid_index[0]);
    records_expected++;
    play_stream_only(0);
    wait_status(BUSY, 1, 5000, "first record start");

    cycles(3 * (PASS_CYCLES + PASS_TURNAROUND) + PASS_CYCLES / 2 - 400);
    bready_hold = 1;
    s_axil_bready = 1;
    bvalid_watch = 1;
    aw_before = aw_handshakes;
    w_before = w_handshakes;
    b_before = b_handshakes;
    fork
      begin
        cycles(400);
        reset_fall = $realtime;
        rst_n = 0;
        sink_forget();
        #(RESET_HOLD_CYCLES * clk_period);
        rst_n = 1;
        reset_rise = $realtime;
        cycles(600);
        traffic_done = 1;
      end
      while (!traffic_done && param_writes < 128) begin
        logic [11:0] address;
        logic [31:0] value;
        logic [1:0]  response;
        bit          answered;
        bit          core_target;
        realtime     issue_time;
        realtime     answer_time;
        core_target = writes % 5 != 4;
        if (core_target) begin
          address = param_address(1, param_writes / 4, param_writes % 4);
          value = (32'(param_writes) * 32'h0137 + 32'h0051) & field_mask(param_writes % 4);
        end else begin
          address = (writes / 5) % 2 == 0 ? ADDR_ID : 12'h100;
          value = 32'hFFFF_FFFF;
        end
        drive_point();
        issue_time = $realtime;
        axil_write(address, value, 4'hF, response, answered, 1);
        answer_time = $realtime;
        writes++;
        if (!answered) begin
          fail($sformatf("write %0d to 0x%03h got no response", writes, address));
          continue;
        end
        if (!core_target && response != OKAY)
          fail($sformatf("write %0d to 0x%03h answered %0d, expected OKAY at all times", writes, address, response));
        if (core_target) begin
          values[param_writes] = value;
          responses[param_writes] = response;
          after_reset[param_writes] = reset_rise != 0;
          addresses.push_back(address);
          param_writes++;
          if (reset_fall == 0 && response != OKAY)
            fail($sformatf("write %0d to 0x%03h answered %0d before rst_n fell", writes, address, response));
          if (reset_fall != 0 && issue_time > reset_fall + 4 * clk_period && (reset_rise == 0 || answer_time < reset_rise)) begin
            if (response != SLVERR)
              fail($sformatf("write %0d to 0x%03h issued inside rst_n answered %0d", writes, address, response));
            slverr_in_reset++;
          end
          if (reset_rise != 0 && issue_time > reset_rise + 16 * clk_period && response != OKAY)
            fail($sformatf("write %0d to 0x%03h issued after rst_n answered %0d", writes, address, response));
          if (response == OKAY && reset_fall != 0 && bvalid_rise_time > reset_fall + 3 * clk_period
              && (reset_rise == 0 || bvalid_rise_time < reset_rise))
            fail($sformatf("write %0d: OKAY seen %0.1f cycles after rst_n fell", writes,
                           (bvalid_rise_time - reset_fall) / clk_period));
        end
      end
    join
    cycles(8);
    bvalid_watch = 0;
    bready_hold = 0;
    s_axil_bready = 0;

    $display("%0d writes, %0d to PARAM, %0d answered SLVERR inside rst_n", writes, param_writes, slverr_in_reset);
    if (aw_handshakes - aw_before != writes || w_handshakes - w_before != writes || b_handshakes - b_before != writes)
      fail($sformatf("%0d writes took %0d addresses, %0d data and %0d responses", writes,
                     aw_handshakes - aw_before, w_handshakes - w_before, b_handshakes - b_before));
    if (slverr_in_reset < 8)
      fail($sformatf("only %0d writes were answered inside rst_n", slverr_in_reset));

    // rst_n clears every write answered before its release, and a refused write never lands later
    foreach (addresses[index]) begin
      logic [31:0] expected;
      expected = responses[index] == OKAY && after_reset[index] ? values[index] : 0;
      reg_read(addresses[index], data);
      if (data !== expected)
        fail($sformatf("0x%03h, written with %h and answered %0d %s the release of rst_n, reads %h, expected %h",
                       addresses[index], values[index], responses[index], after_reset[index] ? "after" : "before",
                       data, expected));
    end
    expect_read(ADDR_STATUS, 32'hFF & ~32'(1 << PHASE_ERROR), 32'(1 << CORE_RESET), "STATUS after rst_n in mid-pass");
    expect_read(ADDR_READY, 32'h3, 0, "READY after rst_n in mid-pass");
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 0, "RECORD_COUNT after rst_n in mid-pass");
    for (int user = 0; user < USERS; user += 5)
      expect_read(param_address(0, user, FIELD_PHASE), 32'hFFFF_FFFF, 0, "set 0 after rst_n in mid-pass");
    reg_write(ADDR_STATUS, 32'h7);

    // A complete record after the reset
    records_expected = 0;
    records_finished = 0;
    next_buffer = 0;
    play_records(1, 1);
    wait_idle("record after rst_n in mid-pass");
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 1, "RECORD_COUNT after the record");
  endtask

  // TEST: CORE RESET IN MID-READ-OUT, MID-RECORD AND MID-STREAM
  task automatic test_core_reset();
    int sent;
    int target;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    load_case("workload");
    startup();

    // Mid-read-out
    play_records(0, 0);
    wait (sink_word >= 300);
    core_reset_pulse();
    fork
      axil_read(ADDR_STATUS, data, response, answered, 1);
      begin
        logic [1:0] write_response;
        bit write_answered;
        axil_write(param_address(1, 9, FIELD_PHASE), 32'h0000_5A5A, 4'hF, write_response, write_answered, 1);
        cycles(16);
        if (!write_answered)
          fail("write in the first cycle after rst_n got no response");
        expect_read(param_address(1, 9, FIELD_PHASE), 32'hFFFF_FFFF, write_response == OKAY ? 32'h5A5A : 32'h0,
                    "write in the first cycle after rst_n");
        reg_write(param_address(1, 9, FIELD_PHASE), 0);
      end
    join
    if (!answered)
      fail("read in the first cycle after rst_n got no response");
    else if (response == OKAY && !data[CORE_RESET])
      fail($sformatf("STATUS read in the first cycle after rst_n is %h without CORE_RESET", data));
    check_after_core_reset("after rst_n in mid-read-out");
    cycles(500);
    if (m_axis_tvalid)
      fail("decisions still sent after rst_n");

    // Mid-record, with its set ready
    write_params(1, 0);
    reg_write(ADDR_READY, 32'h1);
    stream_record(1, record_beats(1), sent);
    wait_status(BUSY, 1, 5000, "second record start");
    cycles(1500);
    core_reset_pulse();
    check_after_core_reset("after rst_n in mid-record");

    // Mid-stream
    target = beats_taken + 1000;
    fork
      stream_record(2, record_beats(2), sent);
      begin
        wait (beats_taken >= target);
        cycles(3);
        core_reset_pulse();
      end
    join
    check_after_core_reset("after rst_n in mid-stream");
    expect_read(ADDR_STATUS, 32'((1 << FULL0) | (1 << FULL1)), 0, "buffers after rst_n in mid-stream");

    // A complete record waits for READY
    stream_record(2, record_beats(2), sent);
    wait_status(FULL0, 1, 5000, "record after the resets");
    cycles(1000);
    expect_read(ADDR_STATUS, 32'(1 << BUSY), 0, "record held until READY is set");
    if (m_axis_tvalid)
      fail("decisions sent for a record that was never started");
    write_params(2, 0);
    sink_queue.push_back(record_valid_index[2]);
    records_expected++;
    reg_write(ADDR_READY, 32'h1);
    wait_idle("record after the core resets");
  endtask

  // AXI4-LITE RESET PULSE
  task automatic axil_reset_pulse();
    axil_rst_n = 0;
    #(RESET_MIN_CYCLES * clk_period);
    drive_point();
    axil_rst_n = 1;
  endtask

  // TEST: PARAMETER WRITE AGAINST RST_N
  // The write is driven at a drive point and rst_n falls a quarter cycle after each core edge around it.
  // The core's acknowledgement must be seen on two axil_clk edges before rst_n clears it, and bvalid is
  // registered on the next edge, so an OKAY rises at most one axil_clk period after rst_n falls. The bench
  // sees bvalid one core edge later and allows three core cycles.
  task automatic test_write_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    logic [31:0] value;
    logic [11:0] address;
    realtime reset_fall;
    realtime reset_rise;
    realtime response_time;
    realtime issue_time;
    load_case("single");
    startup();
    for (int offset = -4; offset <= 40; offset++) begin
      value = 32'h1000 + 32'(offset + 4) * 32'h111;
      address = param_address(offset & 1, (offset + 4) % USERS, FIELD_FREQUENCY);
      drive_point();
      issue_time = $realtime + 4 * clk_period;
      fork
        begin
          #((4 + offset + 0.25) * clk_period);
          reset_fall = $realtime;
          rst_n = 0;
          #(RESET_MIN_CYCLES * clk_period);
          rst_n = 1;
          reset_rise = $realtime;
        end
        begin
          cycles(4);
          axil_write(address, value, 4'hF, response, answered, 1);
          response_time = $realtime;
        end
      join
      if (!answered)
        fail($sformatf("offset %0d: write got no response", offset));
      else if (response != OKAY && response != SLVERR)
        fail($sformatf("offset %0d: write answered %0d", offset, response));
      else if (response_time < reset_fall && response != OKAY)
        fail($sformatf("offset %0d: write answered %0d before rst_n fell", offset, response));
      else if (issue_time > reset_fall + 4 * clk_period && issue_time < reset_rise - 8 * clk_period && response != SLVERR)
        fail($sformatf("offset %0d: write issued in reset answered %0d", offset, response));
      cycles(16);
      reg_read(address, data);
      $display("offset %0d: answered %0d response %0d after %0.1f cycles, reads %h", offset, answered, response,
               (response_time - issue_time) / clk_period, data);
      if (response == SLVERR && data == value)
        fail($sformatf("offset %0d: write answered SLVERR but landed", offset));
      if (response == OKAY && data != value && data != 0)
        fail($sformatf("offset %0d: write answered OKAY and reads %h", offset, data));
      if (response == OKAY && bvalid_rise_time > reset_fall + 3 * clk_period && bvalid_rise_time < reset_rise)
        fail($sformatf("offset %0d: OKAY seen %0.1f cycles after rst_n fell", offset,
                       (bvalid_rise_time - reset_fall) / clk_period));
      expect_read(ADDR_STATUS, 32'(1 << CORE_RESET), 32'(1 << CORE_RESET), "CORE_RESET");
      reg_write(ADDR_STATUS, 32'(1 << CORE_RESET));
    end

    // Accesses inside the reset
    fork
      begin
        rst_n = 0;
        #(RESET_MIN_CYCLES * clk_period);
        rst_n = 1;
      end
      begin
        cycles(6);
        axil_read(param_address(0, 1, FIELD_PHASE), data, response, answered);
        if (!answered || response != SLVERR)
          fail($sformatf("PARAM read during rst_n: answered %0d response %0d", answered, response));
        axil_read(ADDR_STATUS, data, response, answered);
        if (!answered || response != SLVERR)
          fail($sformatf("STATUS read during rst_n: answered %0d response %0d", answered, response));
        axil_read(ADDR_ID, data, response, answered);
        if (!answered || response != OKAY || data != ID_VALUE)
          fail($sformatf("ID read during rst_n: answered %0d response %0d data %h", answered, response, data));
      end
    join
    cycles(16);
    reg_write(ADDR_STATUS, 32'h7);
  endtask

  // TEST: AXIL_PHASE HELD HIGH
  // axil_clk stops while axil_phase is held, so the slave's outputs must not move.
  logic phase_watch = 0;
  logic [4:0] phase_outputs;

  always @(posedge clk) begin
    if (phase_watch && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== phase_outputs)
      fail("AXI4-Lite outputs moved while axil_phase was held high");
  end

  task automatic test_phase();
    logic [31:0] data;
    load_case("single");
    startup();
    expect_read(ADDR_STATUS, 32'(1 << PHASE_ERROR), 0, "PHASE_ERROR before the disturbance");
    response_stall_percent = 30;
    fork
      for (int step = 0; step < 48; step++) begin
        reg_write(param_address(1, step % USERS, FIELD_PHASE), 32'h3000 + 32'(step));
        expect_read(param_address(1, step % USERS, FIELD_PHASE), 32'hFFFF_FFFF, 32'h3000 + 32'(step), "traffic across the phase error");
      end
      begin
        cycles(300);
        phase_hold = 1;
        cycles(2);
        phase_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
        phase_watch = 1;
        cycles(17);
        phase_watch = 0;
        cycles(1);
        phase_hold = 0;
      end
    join
    response_stall_percent = 0;
    expect_read(ADDR_STATUS, 32'(1 << PHASE_ERROR), 32'(1 << PHASE_ERROR), "PHASE_ERROR after axil_phase was held");
    reg_write(ADDR_STATUS, 32'(1 << PHASE_ERROR));
    expect_read(ADDR_STATUS, 32'(1 << PHASE_ERROR), 0, "PHASE_ERROR after its clear");
    for (int user = 0; user < USERS; user++)
      expect_read(param_address(1, user, FIELD_PHASE), 32'hFFFF_FFFF, 32'h3000 + 32'(user < 16 ? user + 32 : user),
                  "set 1 after the traffic");
  endtask

  // TEST: CASES PLAYED BACK TO BACK
  task automatic test_case(string name);
    load_case(name);
    startup();
    ready_while_streaming = name == "offsets";
    stream_gap_percent = name == "framing" ? 5 : 0;
    play_records(0, record_total - 1);
    wait_idle(name);
  endtask

  // TEST: DECISION BACK-PRESSURE
  // At 6% ready the read-out of a record outlasts the next record's stage 1, so its stage 2 must wait.
  // Once the last word is taken, the held record has three passes left (stage 2 detection and stage 3),
  // so its first word must follow within that time. A hold placed on stage 1 would leave five.
  localparam int HELD_RECORD_CYCLES = 3 * (PASS_CYCLES + PASS_TURNAROUND) + 256;

  task automatic test_backpressure();
    longint gap;
    load_case("workload");
    startup();
    ready_percent = 6;
    play_records(0, 1);
    wait (records_received >= 1);
    ready_percent = 100;
    wait_idle("back-pressure");
    if (record_first_word_cycle.size() < 2) begin
      fail("back-pressure: the second record sent no decisions");
      return;
    end
    gap = record_first_word_cycle[1] - record_last_word_cycle[0];
    $display("held record: first word %0d cycles after the last word of the first record", gap);
    if (gap > HELD_RECORD_CYCLES)
      fail($sformatf("the held record sent its first word %0d cycles after the read-out ended, more than %0d",
                     gap, HELD_RECORD_CYCLES));
  endtask

  // TEST: ALL RESETS TOGETHER
  task automatic test_all_resets();
    int start;
    load_case("workload");
    startup();
    start = int'(random_next() % 90_000);
    $display("resets at %0d cycles into the traffic", start);
    fork
      begin
        fork
          play_records(0, 1);
        join_none
        cycles(start);
        #(clk_period * real'(random_next() % 1000) / 1000.0);
        traffic_stopped = 1;
        rst_n = 0;
        axil_rst_n = 0;
        stream_rst_n = 0;
        sink_forget();
        #(RESET_MIN_CYCLES * clk_period);
        rst_n = 1;
        axil_rst_n = 1;
        stream_rst_n = 1;
        wait fork;
      end
    join
    traffic_stopped = 0;
    sink_forget();
    cycles(16);
    check_after_core_reset("after all resets");
    expect_read(ADDR_STATUS, 32'hFF & ~32'(1 << DROP), 0, "STATUS after all resets");
    play_records(2, 2);
    wait_idle("record after all resets");
  endtask

  // TEST: REGISTER ACCESS RULES AND AXI4-LITE RESET
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int sent;
    logic [11:0] unmapped [5] = '{12'h014, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    load_case("single");
    startup();

    // Both sets written while idle
    cycles(2000);
    write_params(0, 0);
    write_params(0, 1);
    check_params(0, 0, "set 0 written while idle");
    check_params(0, 1, "set 1 written while idle");

    // From here responses are stalled at random, and bresp and rresp must hold until taken.
    response_stall_percent = 50;

    // Read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      expect_read(unmapped[index], 32'hFFFF_FFFF, 0, $sformatf("unmapped 0x%03h", unmapped[index]));
    end
    reg_write(ADDR_RECORD_COUNT, 32'hFFFF_FFFF);
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 0, "RECORD_COUNT after a write");

    // Field widths and byte strobes
    reg_write(param_address(0, 2, FIELD_AMPLITUDE), 32'hFFFF_FFFF);
    expect_read(param_address(0, 2, FIELD_AMPLITUDE), 32'hFFFF_FFFF, 32'hFF, "amplitude width");
    reg_write(param_address(0, 2, FIELD_TIMING), 32'hFFFF_FFFF);
    expect_read(param_address(0, 2, FIELD_TIMING), 32'hFFFF_FFFF, 32'hF, "timing width");
    reg_write(param_address(0, 2, FIELD_PHASE), 32'hABCD);
    reg_write(param_address(0, 2, FIELD_PHASE), 32'h1234, 4'b0001);
    expect_read(param_address(0, 2, FIELD_PHASE), 32'hFFFF_FFFF, 32'hAB34, "phase after a low-byte write");
    reg_write(param_address(0, 2, FIELD_PHASE), 32'h5678, 4'b0010);
    expect_read(param_address(0, 2, FIELD_PHASE), 32'hFFFF_FFFF, 32'h5634, "phase after a high-byte write");
    reg_write(param_address(0, 2, FIELD_PHASE), 32'h0000, 4'b1100);
    expect_read(param_address(0, 2, FIELD_PHASE), 32'hFFFF_FFFF, 32'h5634, "phase after an upper-half write");
    reg_write(ADDR_READY, 32'h3, 4'b0000);
    expect_read(ADDR_READY, 32'h3, 0, "READY after a write with no strobe");

    // A write and a read in the same cycle
    fork
      reg_write(param_address(0, 7, FIELD_FREQUENCY), 32'h0BEE);
      begin
        reg_read(param_address(0, 7, FIELD_FREQUENCY), data);
        if (data != param_value(0, 7, FIELD_FREQUENCY) && data != 32'h0BEE)
          fail($sformatf("read beside a write returns %h", data));
      end
    join
    expect_read(param_address(0, 7, FIELD_FREQUENCY), 32'hFFFF_FFFF, 32'h0BEE, "write beside a read");

    // The running set refuses writes
    write_params(0, 0);
    reg_write(ADDR_READY, 32'h1);
    sink_queue.push_back(0);
    records_expected++;
    stream_record(0, record_beats(0), sent);
    wait_status(BUSY, 1, 5000, "record start");
    axil_write(param_address(0, 0, FIELD_AMPLITUDE), 32'h00, 4'hF, response, answered);
    if (response != SLVERR)
      fail($sformatf("write to the running set 0 answered %0d", response));
    check_params(0, 0, "running set after a refused write");
    response_stall_percent = 0;

    // axil_rst_n after a write's address is taken
    fork
      axil_write(param_address(1, 3, FIELD_PHASE), 32'h1234, 4'hF, response, answered);
      begin
        do
          @(negedge clk);
        while (!aw_taken && !w_taken);
        axil_reset_pulse();
      end
    join
    if (answered)
      fail("a write cut by axil_rst_n was answered");
    axil_read(ADDR_ID, data, response, answered, 1);
    if (!answered || response != OKAY || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after axil_rst_n: answered %0d response %0d data %h", answered, response, data));
    reg_read(param_address(1, 3, FIELD_PHASE), data);
    if (data != param_value(0, 3, FIELD_PHASE) && data != 32'h1234)
      fail($sformatf("a write of 1234 cut by axil_rst_n left %h", data));

    // axil_rst_n after a read's address is taken
    fork
      axil_read(param_address(0, 4, FIELD_FREQUENCY), data, response, answered);
      begin
        do
          @(negedge clk);
        while (!ar_taken);
        axil_reset_pulse();
      end
    join
    if (answered)
      fail("a read cut by axil_rst_n was answered");
    axil_write(param_address(1, 3, FIELD_PHASE), 32'h5678, 4'hF, response, answered, 1);
    if (!answered || response != OKAY)
      fail($sformatf("write in the first cycle after axil_rst_n: answered %0d response %0d", answered, response));
    expect_read(param_address(1, 3, FIELD_PHASE), 32'hFFFF_FFFF, 32'h5678, "write in the first cycle after axil_rst_n");
    expect_read(ADDR_READY, 32'h3, 32'h1, "READY kept over axil_rst_n");
    check_params(0, 0, "set 0 kept over axil_rst_n");
    reg_write(param_address(1, 3, FIELD_PHASE), param_value(0, 3, FIELD_PHASE));
    response_stall_percent = 50;

    // READY is write-1-to-set, and a ready set refuses writes
    reg_write(ADDR_READY, 32'h2);
    expect_read(ADDR_READY, 32'h3, 32'h3, "READY1 set");
    reg_write(ADDR_READY, 32'h0);
    expect_read(ADDR_READY, 32'h3, 32'h3, "READY after writing 0");
    for (int field = 0; field < 4; field++) begin
      axil_write(param_address(1, 5, field), 32'h4321, 4'hF, response, answered);
      if (response != SLVERR)
        fail($sformatf("write to the ready set 1 answered %0d", response));
      expect_read(param_address(1, 5, field), 32'hFFFF_FFFF, param_value(0, 5, field), "set 1 after a refused write");
    end

    // After the record
    wait_idle("record under register traffic");
    expect_read(ADDR_READY, 32'h3, 32'h2, "READY after the record");
    expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 1, "RECORD_COUNT after the record");
    expect_read(ADDR_RECORD_CYCLES, 32'hFFFE_0000, 0, "RECORD_CYCLES upper bits");
    expect_read(ADDR_STATUS, 32'hFF, 32'(1 << NEXT_BUFFER), "STATUS after one record");
    check_params(0, 1, "set 1 after one record");

    // Sticky bits clear on a write of one and hold on a write of zero
    expect_read(ADDR_STATUS, 32'(1 << CORE_RESET), 0, "CORE_RESET before the reset");
    core_reset_pulse();
    cycles(16);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF & ~32'(1 << CORE_RESET));
    expect_read(ADDR_STATUS, 32'(1 << CORE_RESET), 32'(1 << CORE_RESET), "CORE_RESET after writing 0");
    reg_write(ADDR_STATUS, 32'(1 << CORE_RESET));
    expect_read(ADDR_STATUS, 32'hFF & ~32'(1 << PHASE_ERROR), 0, "STATUS after clearing CORE_RESET");
  endtask

  // WATCHDOG
  int budget_cycles = 400_000;

  initial begin
    #(1.0);
    #(budget_cycles * clk_period);
    fail($sformatf("watchdog: test %s has no verdict after %0d core cycles", test_name, budget_cycles));
    finish_run();
  end

  // TEST SELECTION
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 * 32'(seed) + 32'h2545_F491;
    $display("test %s, clk %0.4f ns, stream_clk %0.4f ns", test_name, clk_period, stream_period);
    case (test_name)
      "workload":      budget_cycles = 600_000;
      "stream_reset":  budget_cycles = 400_000;
      "core_reset":    budget_cycles = 400_000;
      "write_reset":   budget_cycles = 60_000;
      "phase":         budget_cycles = 60_000;
      "offsets":       budget_cycles = 400_000;
      "framing":       budget_cycles = 400_000;
      "backpressure":  budget_cycles = 450_000;
      "all_resets":    budget_cycles = 400_000;
      "registers":     budget_cycles = 200_000;
      "drop_boundary": budget_cycles = 150_000;
      "pass_reset":    budget_cycles = 250_000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    case (test_name)
      "workload":      test_workload();
      "stream_reset":  test_stream_reset();
      "core_reset":    test_core_reset();
      "write_reset":   test_write_reset();
      "phase":         test_phase();
      "offsets":       test_case("offsets");
      "framing":       test_case("framing");
      "backpressure":  test_backpressure();
      "all_resets":    test_all_resets();
      "registers":     test_registers();
      "drop_boundary": test_drop_boundary();
      "pass_reset":    test_pass_reset();
      default: ;
    endcase
    cycles(8);
    $display("test %s: %0d records received", test_name, records_received);
    finish_run();
  end

endmodule
