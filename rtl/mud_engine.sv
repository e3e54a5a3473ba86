// One engine: four users interleaved sample by sample, regeneration and detection.
module mud_engine
  import mud_pkg::*;
(
  input  logic               clk,             // engine clock after its gate
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               regen_advance_next,   // schedule decoded one cycle ahead
  input  logic               regen_restart_next,
  input  logic [1:0]         regen_entry_slot_next,
  input  logic               filter_advance,
  input  logic               filter_restart,
  input  logic [1:0]         filter_slot,
  input  logic               zero_symbols,
  input  logic               write_half,

  input  logic [3:0][7:0]    amplitude,
  input  logic [3:0][19:0]   entry_phase,
  input  logic [3:0][15:0]   frequency,
  input  logic [3:0][3:0]    timing,

  output logic signed [11:0] regen_i,
  output logic signed [11:0] regen_q,
  output logic               regen_valid,
  output logic [1:0]         regen_slot,
  input  logic signed [14:0] addback_i,
  input  logic signed [14:0] addback_q,

  input  logic               dec_request,
  input  logic [8:0]         dec_address,
  output logic               dec_valid,
  output logic [63:0]        dec_data,
  output logic               busy
);

  // REGENERATION SCHEDULE
  // Each engine registers its own copy of the lane decode on its own gated clock, so that the
  // copies are not merged and every flop sits beside the per-user logic it drives. The gate is
  // open whenever the lane counter moves, so a copy always equals the lane decode.
  logic       regen_advance;
  logic       regen_restart;
  logic [1:0] regen_entry_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_advance <= 1'b0;
      regen_restart <= 1'b0;
      regen_entry_slot <= 2'd0;
    end else begin
      regen_advance <= regen_advance_next;
      regen_restart <= regen_restart_next;
      regen_entry_slot <= regen_entry_slot_next;
    end
  end

  // CARRIER
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  mud_nco u_nco (
    .clk         (clk),
    .advance     (regen_advance),
    .restart     (regen_restart),
    .entry_phase (entry_phase[regen_entry_slot]),
    .frequency   (frequency[regen_entry_slot]),
    .sine        (sine),
    .cosine      (cosine)
  );

  // REGENERATION
  logic               fetch_valid;
  logic [1:0]         fetch_slot;
  logic [8:0]         fetch_address;
  logic               fill_valid;
  logic [1:0]         fill_slot;
  logic [63:0]        read_data;
  logic               scaled_valid;
  logic [1:0]         scaled_slot;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;

  mud_regen u_regen (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (regen_advance),
    .restart       (regen_restart),
    .slot          (regen_entry_slot),
    .zero_symbols  (zero_symbols),
    .read_half     (!write_half),
    .timing        (timing[regen_entry_slot]),
    .amplitude     (amplitude),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_address (fetch_address),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_data     (read_data),
    .scaled_valid  (scaled_valid),
    .scaled_slot   (scaled_slot),
    .scaled_i      (scaled_i),
    .scaled_q      (scaled_q)
  );

  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;
  logic [1:0]         rotated_valid;
  logic [1:0][1:0]    rotated_slot;

  mud_rotator #(
    .IN_BITS   (13),
    .OUT_BITS  (12),
    .SHIFT     (15),
    .CONJUGATE (1'b0),
    .SATURATE  (1'b1),
    .SPLIT     (1'b0)
  ) u_rotation (
    .clk    (clk),
    .in_i   (scaled_i),
    .in_q   (scaled_q),
    .cosine (cosine),
    .sine   (sine),
    .cosine_q (cosine),
    .sine_q   (sine),
    .out_i  (rotated_i),
    .out_q  (rotated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 2'd0;
    end else begin
      rotated_valid <= {rotated_valid[0], scaled_valid};
    end
  end

  always_ff @(posedge clk) begin
    rotated_slot <= {rotated_slot[0], scaled_slot};
  end

  // Outside the regenerated samples r is zero, which also covers sample 0 of every pass.
  assign regen_valid = rotated_valid[1];
  assign regen_slot = rotated_slot[1];
  assign regen_i = regen_valid ? rotated_i : 12'sd0;
  assign regen_q = regen_valid ? rotated_q : 12'sd0;

  // DEROTATION
  logic [DEROTATE_DELAY-1:0][11:0] sine_delay;
  logic [DEROTATE_DELAY-1:0][11:0] cosine_delay;

  always_ff @(posedge clk) begin
    sine_delay <= {sine_delay[DEROTATE_DELAY-2:0], sine};
    cosine_delay <= {cosine_delay[DEROTATE_DELAY-2:0], cosine};
  end

  // The last carrier stage is registered a second time for the Q products, to halve the fanout
  // of about 70 Booth rows on each bit. The copy is kept inverted because synthesis merges equal
  // registers.
  logic [11:0] sine_q_inverted;
  logic [11:0] cosine_q_inverted;

  always_ff @(posedge clk) begin
    sine_q_inverted <= ~sine_delay[DEROTATE_DELAY-2];
    cosine_q_inverted <= ~cosine_delay[DEROTATE_DELAY-2];
  end

  logic signed [15:0] derotated_i;
  logic signed [15:0] derotated_q;

  mud_rotator #(
    .IN_BITS   (15),
    .OUT_BITS  (16),
    .SHIFT     (11),
    .CONJUGATE (1'b1),
    .SATURATE  (1'b0)
  ) u_derotation (
    .clk    (clk),
    .in_i   (addback_i),
    .in_q   (addback_q),
    .cosine ($signed(cosine_delay[DEROTATE_DELAY-1])),
    .sine   ($signed(sine_delay[DEROTATE_DELAY-1])),
    .cosine_q ($signed(~cosine_q_inverted)),
    .sine_q   ($signed(~sine_q_inverted)),
    .out_i  (derotated_i),
    .out_q  (derotated_q)
  );

  // DETECTION
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  mud_matched_filter u_matched_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (filter_advance),
    .restart       (filter_restart),
    .slot          (filter_slot),
    .derotated_i   (derotated_i),
    .derotated_q   (derotated_q),
    .timing        (timing),
    .amplitude     (amplitude),
    .write_half    (write_half),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // BANK
  mud_soft_bank u_soft_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_address (fetch_address),
    .dec_request   (dec_request),
    .dec_address   (dec_address),
    .read_data     (read_data),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .dec_valid     (dec_valid),
    .busy          (busy)
  );

  assign dec_data = read_data;

endmodule
