// Dragonfish-MUD top: record store, residual path, sequencer, registers and the four lanes.
module mud
  import mud_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_phase,
  input  logic        axil_rst_n,
  input  logic        stream_clk,
  input  logic        stream_rst_n,

  // SAMPLE STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // DECISION STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic axil_sync_rst_n;
  logic stream_sync_rst_n;
  logic axil_clk;

  mud_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  mud_reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (axil_sync_rst_n)
  );

  mud_reset_sync u_stream_reset_sync (
    .clk        (stream_clk),
    .rst_n      (stream_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (stream_sync_rst_n)
  );

  // AXI4-LITE CLOCK
  // The toggle has no reset, so that rst_n never stops axil_clk. axil_phase
  // only aligns it, and it can never enable two consecutive edges.
  logic axil_toggle;

  always_ff @(posedge clk) begin
    axil_toggle <= !(axil_toggle || axil_phase);
  end

  mud_clock_gate u_axil_gate (
    .clk       (clk),
    .enable    (axil_toggle),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gated_clk (axil_clk)
  );

  // LANE EXCHANGE SIGNALS
  logic                   seq_start;
  logic                   seq_pass;
  logic                   seq_first;
  logic                   seq_half;
  logic                   seq_set;
  logic [13:0]            res_i;
  logic [13:0]            res_q;
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][12:0] sum_i;
  logic [LANES-1:0][12:0] sum_q;
  logic [LANES-1:0]       cfg_write;
  logic                   cfg_set;
  logic [2:0]             cfg_user;
  logic [1:0]             cfg_field;
  logic [15:0]            cfg_wdata;
  logic [LANES-1:0][15:0] cfg_rdata;
  logic [LANES-1:0]       dec_req;
  logic                   dec_engine;
  logic [1:0]             dec_user;
  logic [5:0]             dec_word;
  logic                   dec_half;
  logic [LANES-1:0]       dec_valid;
  logic [LANES-1:0][63:0] dec_data;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_clk;

  // STREAM INPUT AND RECORD STORE
  logic        store_write;
  logic        store_buffer;
  logic [9:0]  store_word;
  logic [59:0] store_data;
  logic        release_valid;
  logic        running;
  logic        running_buffer;
  logic [1:0]  full;
  logic        fill_buffer;
  logic        drop_event;
  logic        record_read;
  logic        record_read_buffer;
  logic [9:0]  record_read_word;
  logic [59:0] record_data;

  mud_stream_in u_stream_in (
    .test_mode      (test_mode),
    .stream_clk     (stream_clk),
    .stream_rst_n   (stream_sync_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .store_write    (store_write),
    .store_buffer   (store_buffer),
    .store_word     (store_word),
    .store_data     (store_data),
    .release_valid  (release_valid),
    .release_buffer (running_buffer),
    .full           (full),
    .fill_buffer    (fill_buffer),
    .drop           (drop_event)
  );

  mud_record_store u_record_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write_valid  (store_write),
    .write_buffer (store_buffer),
    .write_word   (store_word),
    .write_data   (store_data),
    .read_valid   (record_read),
    .read_buffer  (record_read_buffer),
    .read_word    (record_read_word),
    .read_data    (record_data)
  );

  // SEQUENCER
  logic [1:0]  ready;
  logic        drop;
  logic [16:0] record_cycles;
  logic [15:0] records_finished;
  logic [15:0] records_dropped;
  logic [13:0] pass_cycle;
  logic        regen;
  logic        detect;
  logic        readout_busy;
  logic        readout_start;
  logic        readout_half;
  logic [LANES-1:0] readout_lanes;
  logic [LANES-1:0] cfg_lanes;

  mud_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .full             (full),
    .ready            (ready),
    .drop             (drop),
    .drop_event       (drop_event),
    .running          (running),
    .running_buffer   (running_buffer),
    .release_valid    (release_valid),
    .record_cycles    (record_cycles),
    .records_finished (records_finished),
    .records_dropped  (records_dropped),
    .seq_start        (seq_start),
    .seq_pass         (seq_pass),
    .seq_first        (seq_first),
    .seq_half         (seq_half),
    .seq_set          (seq_set),
    .pass_cycle       (pass_cycle),
    .regen            (regen),
    .detect           (detect),
    .readout_busy     (readout_busy),
    .readout_start    (readout_start),
    .readout_half     (readout_half),
    .readout_lanes    (readout_lanes),
    .cfg_lanes        (cfg_lanes),
    .lane_enable      (lane_enable)
  );

  // RESIDUAL PATH
  logic        residual_write;
  logic [10:0] residual_write_word;
  logic [55:0] residual_write_data;
  logic        residual_read;
  logic [10:0] residual_read_word;
  logic [55:0] residual_data;

  mud_adder_tree u_adder_tree (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .regen              (regen),
    .regen_start        (seq_start && regen),
    .record_buffer      (running_buffer),
    .sum_valid          (sum_valid),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .record_read        (record_read),
    .record_read_buffer (record_read_buffer),
    .record_read_word   (record_read_word),
    .record_data        (record_data),
    .residual_write     (residual_write),
    .residual_word      (residual_write_word),
    .residual_data      (residual_write_data)
  );

  mud_residual_buffer u_residual_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .write_valid (residual_write),
    .write_word  (residual_write_word),
    .write_data  (residual_write_data),
    .read_valid  (residual_read),
    .read_word   (residual_read_word),
    .read_data   (residual_data)
  );

  mud_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .detect     (detect),
    .pass_cycle (pass_cycle),
    .read_valid (residual_read),
    .read_word  (residual_read_word),
    .read_data  (residual_data),
    .res_i      (res_i),
    .res_q      (res_q)
  );

  // REGISTERS
  mud_axil_regs u_axil_regs (
    .test_mode        (test_mode),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_sync_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .phase_mismatch   (axil_phase != axil_toggle),
    .running          (running),
    .running_buffer   (running_buffer),
    .release_valid    (release_valid),
    .drop_event       (drop_event),
    .full             (full),
    .fill_buffer      (fill_buffer),
    .readout_busy     (readout_busy),
    .record_cycles    (record_cycles),
    .records_finished (records_finished),
    .records_dropped  (records_dropped),
    .ready            (ready),
    .drop             (drop),
    .cfg_write        (cfg_write),
    .cfg_set          (cfg_set),
    .cfg_user         (cfg_user),
    .cfg_field        (cfg_field),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_lanes        (cfg_lanes)
  );

  // DECISION READ-OUT
  mud_decision_out u_decision_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .readout_start (readout_start),
    .readout_half  (readout_half),
    .readout_busy  (readout_busy),
    .readout_lanes (readout_lanes),
    .dec_req       (dec_req),
    .dec_engine    (dec_engine),
    .dec_user      (dec_user),
    .dec_word      (dec_word),
    .dec_half      (dec_half),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // LANE CLOCK GATES
  mud_clock_gate u_lane_gate_0 (
    .clk       (clk),
    .enable    (lane_enable[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (lane_clk[0])
  );

  mud_clock_gate u_lane_gate_1 (
    .clk       (clk),
    .enable    (lane_enable[1]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (lane_clk[1])
  );

  mud_clock_gate u_lane_gate_2 (
    .clk       (clk),
    .enable    (lane_enable[2]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (lane_clk[2])
  );

  mud_clock_gate u_lane_gate_3 (
    .clk       (clk),
    .enable    (lane_enable[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .gated_clk (lane_clk[3])
  );

  // LANES
  mud_lane u_lane_0 (
    .clk        (lane_clk[0]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .seq_start  (seq_start),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_half   (seq_half),
    .seq_set    (seq_set),
    .res_i      (res_i),
    .res_q      (res_q),
    .sum_valid  (sum_valid[0]),
    .sum_i      (sum_i[0]),
    .sum_q      (sum_q[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_set    (cfg_set),
    .cfg_user   (cfg_user),
    .cfg_field  (cfg_field),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .dec_req    (dec_req[0]),
    .dec_engine (dec_engine),
    .dec_user   (dec_user),
    .dec_word   (dec_word),
    .dec_half   (dec_half),
    .dec_valid  (dec_valid[0]),
    .dec_data   (dec_data[0])
  );

  mud_lane u_lane_1 (
    .clk        (lane_clk[1]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .seq_start  (seq_start),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_half   (seq_half),
    .seq_set    (seq_set),
    .res_i      (res_i),
    .res_q      (res_q),
    .sum_valid  (sum_valid[1]),
    .sum_i      (sum_i[1]),
    .sum_q      (sum_q[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_set    (cfg_set),
    .cfg_user   (cfg_user),
    .cfg_field  (cfg_field),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .dec_req    (dec_req[1]),
    .dec_engine (dec_engine),
    .dec_user   (dec_user),
    .dec_word   (dec_word),
    .dec_half   (dec_half),
    .dec_valid  (dec_valid[1]),
    .dec_data   (dec_data[1])
  );

  mud_lane u_lane_2 (
    .clk        (lane_clk[2]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .seq_start  (seq_start),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_half   (seq_half),
    .seq_set    (seq_set),
    .res_i      (res_i),
    .res_q      (res_q),
    .sum_valid  (sum_valid[2]),
    .sum_i      (sum_i[2]),
    .sum_q      (sum_q[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_set    (cfg_set),
    .cfg_user   (cfg_user),
    .cfg_field  (cfg_field),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .dec_req    (dec_req[2]),
    .dec_engine (dec_engine),
    .dec_user   (dec_user),
    .dec_word   (dec_word),
    .dec_half   (dec_half),
    .dec_valid  (dec_valid[2]),
    .dec_data   (dec_data[2])
  );

  mud_lane u_lane_3 (
    .clk        (lane_clk[3]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .seq_start  (seq_start),
    .seq_pass   (seq_pass),
    .seq_first  (seq_first),
    .seq_half   (seq_half),
    .seq_set    (seq_set),
    .res_i      (res_i),
    .res_q      (res_q),
    .sum_valid  (sum_valid[3]),
    .sum_i      (sum_i[3]),
    .sum_q      (sum_q[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_set    (cfg_set),
    .cfg_user   (cfg_user),
    .cfg_field  (cfg_field),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .dec_req    (dec_req[3]),
    .dec_engine (dec_engine),
    .dec_user   (dec_user),
    .dec_word   (dec_word),
    .dec_half   (dec_half),
    .dec_valid  (dec_valid[3]),
    .dec_data   (dec_data[3])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[18:16] = '0;

endmodule
