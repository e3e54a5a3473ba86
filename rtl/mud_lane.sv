// Hardened lane: two engines, their banks, the user parameters and the combiner.
module mud_lane
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        seq_start,
  input  logic        seq_pass,
  input  logic        seq_first,
  input  logic        seq_half,
  input  logic        seq_set,

  input  logic [13:0] res_i,
  input  logic [13:0] res_q,

  output logic        sum_valid,
  output logic [12:0] sum_i,
  output logic [12:0] sum_q,

  input  logic        cfg_write,
  input  logic        cfg_set,
  input  logic [2:0]  cfg_user,
  input  logic [1:0]  cfg_field,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,

  input  logic        dec_req,
  input  logic        dec_engine,
  input  logic [1:0]  dec_user,
  input  logic [5:0]  dec_word,
  input  logic        dec_half,
  output logic        dec_valid,
  output logic [63:0] dec_data
);

  // SCAN
  // Chains are stitched after placement, so the ports only reach the netlist here.
  assign scan_out = 4'd0;

  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);

  // PORT REGISTERS
  logic        start;
  logic        detection;
  logic        zero_symbols;
  logic        write_half;
  logic        active_set;
  logic [13:0] residual_i;
  logic [13:0] residual_q;
  logic        config_write;
  logic        config_set;
  logic [2:0]  config_user;
  logic [1:0]  config_field;
  logic [15:0] config_wdata;
  logic        readout_request;
  logic        readout_engine;
  logic [8:0]  readout_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      detection <= 1'b0;
      zero_symbols <= 1'b0;
      write_half <= 1'b0;
      active_set <= 1'b0;
      config_write <= 1'b0;
      readout_request <= 1'b0;
    end else begin
      start <= seq_start;
      detection <= seq_pass;
      zero_symbols <= seq_first;
      write_half <= seq_half;
      active_set <= seq_set;
      config_write <= cfg_write;
      readout_request <= dec_req;
    end
  end

  always_ff @(posedge clk) begin
    residual_i <= res_i;
    residual_q <= res_q;
    config_set <= cfg_set;
    config_user <= cfg_user;
    config_field <= cfg_field;
    config_wdata <= cfg_wdata;
    readout_engine <= dec_engine;
    readout_address <= {dec_half, dec_user, dec_word};
  end

  // PASS COUNTER
  logic        pass_running;
  logic [13:0] pass_cycle;
  logic        running_next;
  logic [13:0] cycle_next;

  always_comb begin
    running_next = pass_running;
    cycle_next = pass_cycle;
    if (start) begin
      running_next = 1'b1;
      cycle_next = 14'd0;
    end else if (pass_running) begin
      cycle_next = pass_cycle + 14'd1;
      running_next = pass_cycle != 14'(PASS_CYCLES + LANE_DRAIN - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_cycle <= 14'd0;
    end else begin
      pass_running <= running_next;
      pass_cycle <= cycle_next;
    end
  end

  // ENGINE SCHEDULE
  // Decoded from the next counter value and registered, because every flag fans out to hundreds
  // of per-user flops in both engines. The regeneration flags are registered inside each engine.
  logic       regen_advance_next;
  logic       regen_restart_next;
  logic [1:0] regen_entry_slot_next;
  logic       filter_advance;
  logic       filter_restart;
  logic [1:0] filter_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_advance <= 1'b0;
      filter_restart <= 1'b0;
      filter_slot <= 2'd0;
    end else begin
      filter_advance <= running_next && detection && (cycle_next >= 14'(FILTER_FIRST_CYCLE))
                        && (cycle_next < 14'(FILTER_FIRST_CYCLE + PASS_CYCLES));
      filter_restart <= cycle_next < 14'(FILTER_FIRST_CYCLE + SLOTS);
      filter_slot <= cycle_next[1:0] - 2'(FILTER_FIRST_CYCLE);
    end
  end

  assign regen_advance_next = running_next && (cycle_next < 14'(REGEN_CYCLES));
  assign regen_restart_next = cycle_next < 14'(SLOTS);
  assign regen_entry_slot_next = cycle_next[1:0];

  // USER PARAMETERS
  logic [7:0][7:0]  amplitude;
  logic [7:0][19:0] entry_phase;
  logic [7:0][15:0] frequency;
  logic [7:0][3:0]  timing;

  mud_user_params u_user_params (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_write  (config_write),
    .cfg_set    (config_set),
    .cfg_user   (config_user),
    .cfg_field  (config_field),
    .cfg_wdata  (config_wdata),
    .cfg_rdata  (cfg_rdata),
    .active_set (active_set),
    .amplitude  (amplitude),
    .entry_phase (entry_phase),
    .frequency  (frequency),
    .timing     (timing)
  );

  // ENGINES
  logic [ENGINES-1:0][11:0]  regen_i;
  logic [ENGINES-1:0][11:0]  regen_q;
  logic [ENGINES-1:0]        regen_valid;
  logic [ENGINES-1:0][1:0]   regen_slot;
  logic [ENGINES-1:0][14:0]  addback_i;
  logic [ENGINES-1:0][14:0]  addback_q;
  logic [ENGINES-1:0]        engine_dec_valid;
  logic [ENGINES-1:0][63:0]  engine_dec_data;
  logic [ENGINES-1:0]        engine_busy;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic engine_clk;
    logic engine_request;

    assign engine_request = readout_request && (readout_engine == 1'(e));

    // The gate opens with the start pulse so that the engine takes the first pass cycle.
    mud_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (start || pass_running || engine_request || engine_busy[e]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (engine_clk)
    );

    mud_engine u_engine (
      .clk          (engine_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .regen_advance_next    (regen_advance_next),
      .regen_restart_next    (regen_restart_next),
      .regen_entry_slot_next (regen_entry_slot_next),
      .filter_advance   (filter_advance),
      .filter_restart   (filter_restart),
      .filter_slot      (filter_slot),
      .zero_symbols (zero_symbols),
      .write_half   (write_half),
      .amplitude    (amplitude[4*e +: 4]),
      .entry_phase  (entry_phase[4*e +: 4]),
      .frequency    (frequency[4*e +: 4]),
      .timing       (timing[4*e +: 4]),
      .regen_i      (regen_i[e]),
      .regen_q      (regen_q[e]),
      .regen_valid  (regen_valid[e]),
      .regen_slot   (regen_slot[e]),
      .addback_i    (addback_i[e]),
      .addback_q    (addback_q[e]),
      .dec_request  (engine_request),
      .dec_address  (readout_address),
      .dec_valid    (engine_dec_valid[e]),
      .dec_data     (engine_dec_data[e]),
      .busy         (engine_busy[e])
    );
  end

  // COMBINER
  mud_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_running (pass_running),
    .pass_cycle   (pass_cycle),
    .detection    (detection),
    .regen_i      (regen_i),
    .regen_q      (regen_q),
    .regen_valid  (regen_valid),
    .regen_slot   (regen_slot),
    .residual_i   (residual_i),
    .residual_q   (residual_q),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .addback_i    (addback_i),
    .addback_q    (addback_q)
  );

  // READ-OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= |engine_dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_data <= engine_dec_valid[1] ? engine_dec_data[1] : engine_dec_data[0];
  end

endmodule
