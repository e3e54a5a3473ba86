// Matched filter on the principal pulse, with soft decisions gathered into bank words.
module mud_matched_filter
  import mud_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               advance,         // derotated sample of one user this cycle
  input  logic               restart,         // sample 0 of the user
  input  logic [1:0]         slot,
  input  logic signed [15:0] derotated_i,
  input  logic signed [15:0] derotated_q,
  input  logic [3:0][3:0]    timing,          // T of every slot
  input  logic [3:0][7:0]    amplitude,       // A of every slot
  input  logic               write_half,

  output logic               write_valid,
  output logic [8:0]         write_address,
  output logic [63:0]        write_data
);

  // POSITION
  // Position m' = n - T - 4 as symbol * 12 + phase, with the same tap layout as the regeneration.
  logic [3:0][9:0] symbol_ring;
  logic [3:0][3:0] phase_ring;

  logic signed [9:0] symbol_now;
  logic [3:0]        phase_now;

  always_comb begin
    if (!restart) begin
      symbol_now = symbol_ring[0];
      phase_now = phase_ring[0];
    end else if (timing[slot] <= 4'd8) begin
      symbol_now = -10'sd1;
      phase_now = 4'd8 - timing[slot];
    end else begin
      symbol_now = -10'sd2;
      phase_now = 4'(5'd20 - 5'(timing[slot]));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      symbol_ring <= {(phase_now == 4'd11) ? symbol_now + 10'sd1 : symbol_now, symbol_ring[3:1]};
      phase_ring <= {(phase_now == 4'd11) ? 4'd0 : phase_now + 4'd1, phase_ring[3:1]};
    end
  end

  // TAP PRODUCTS
  // Entries 0 and 2 carry symbols of the parity of symbol_now, entries 1 and 3 the other one.
  logic signed [15:0]      even_axis;
  logic signed [15:0]      odd_axis;
  logic [3:0][7:0]         tap;
  logic [3:0][23:0]        product;
  logic [3:0]              product_negative;
  logic [3:0]              product_phase;
  logic signed [9:0]       product_symbol;
  logic [1:0]              product_slot;
  logic                    product_valid;

  // Entry i carries symbol k = symbol - i, which is subtracted when k mod 4 is 2 or 3.
  logic [3:0] negative_now;

  // The products take the position straight from the flops. On sample 0 they are wrong, but that
  // sample only reaches symbols below 0, which are never written.
  logic [1:0]        symbol_held;

  assign symbol_held = symbol_ring[0][1:0];
  assign negative_now = {symbol_held[1] ^ symbol_held[0], ~symbol_held[1], ~(symbol_held[1] ^ symbol_held[0]), symbol_held[1]};

  // The axis select and the taps are registered from the entry that moves into ring slot 0, so
  // they always match the held position and no decode sits in front of the multipliers.
  logic       parity_coming;
  logic [3:0] phase_coming;
  logic       axis_swap;

  assign parity_coming = advance ? symbol_ring[1][0] : symbol_ring[0][0];
  assign phase_coming = advance ? phase_ring[1] : phase_ring[0];

  always_ff @(posedge clk) begin
    axis_swap <= parity_coming;
    for (int i = 0; i < 4; i++) begin
      tap[i] <= PULSE_COEFFICIENTS[8*(int'(phase_coming) + 4 + 12*i) +: 8];
    end
  end

  assign even_axis = axis_swap ? derotated_q : derotated_i;
  assign odd_axis = axis_swap ? derotated_i : derotated_q;

  always_ff @(posedge clk) begin
    product[0] <= even_axis * $signed({1'b0, tap[0]});
    product[1] <= odd_axis * $signed({1'b0, tap[1]});
    product[2] <= even_axis * $signed({1'b0, tap[2]});
    product[3] <= odd_axis * $signed({1'b0, tap[3]});
    product_negative <= negative_now;
    product_phase <= phase_now;
    product_symbol <= symbol_now;
    product_slot <= slot;
  end

  // ACCUMULATION
  // |z| stays below 14,500 because |v| is below 10,241 on both axes, and the taps add up to 4,467,
  // so y fits in 28 bits. Entry i sums symbol - i. On phase 0 a new symbol starts in entry 0
  // and the others move up, and on phase 4 entry 3 has taken its last nonzero tap C[44].
  logic [3:0][3:0][27:0] sum_ring;
  logic [3:0][27:0]      sum_base;
  logic [3:0][27:0]      sum_next;
  logic signed [9:0]     finished_symbol;

  always_comb begin
    if (product_phase == 4'd0) begin
      sum_base = {sum_ring[0][2:0], 28'd0};
    end else begin
      sum_base = sum_ring[0];
    end
    for (int i = 0; i < 4; i++) begin
      if (product_negative[i]) begin
        sum_next[i] = sum_base[i] - 28'($signed(product[i]));
      end else begin
        sum_next[i] = sum_base[i] + 28'($signed(product[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_ring <= {sum_next, sum_ring[3:1]};
    end
  end

  assign finished_symbol = product_symbol - 10'sd3;

  logic signed [27:0] filtered;
  logic [7:0]         filtered_symbol;
  logic [1:0]         filtered_slot;
  logic               filtered_valid;

  always_ff @(posedge clk) begin
    filtered <= sum_next[3];
    filtered_symbol <= finished_symbol[7:0];
    filtered_slot <= product_slot;
  end

  // GAIN
  // y is limited to 21 bits before the product. Any larger y saturates the soft symbol for every
  // nonzero gain (G >= 158), and a zero gain gives zero either way, so the limit changes no result.
  logic signed [20:0] limited;
  logic [15:0]        filtered_gain;
  logic [15:0]        limited_gain;
  logic [7:0]         limited_symbol;
  logic [1:0]         limited_slot;
  logic               limited_valid;

  // G(A) is looked up from the active amplitude here, and not kept beside it in the parameter
  // registers, so the configuration port never drives the table.
  mud_gain_table u_gain_table (
    .amplitude (amplitude[filtered_slot]),
    .gain      (filtered_gain)
  );

  always_ff @(posedge clk) begin
    if (filtered > 28'sd1048575) begin
      limited <= 21'sd1048575;
    end else if (filtered < -28'sd1048576) begin
      limited <= -21'sd1048576;
    end else begin
      limited <= 21'(filtered);
    end
    limited_gain <= filtered_gain;
    limited_symbol <= filtered_symbol;
    limited_slot <= filtered_slot;
  end

  // The product is split at bit 8 of G so that each stage holds one short multiplier.
  logic signed [29:0] product_high;
  logic signed [29:0] product_low;
  logic [7:0]         split_symbol;
  logic [1:0]         split_slot;
  logic               split_valid;

  always_ff @(posedge clk) begin
    product_high <= limited * $signed({1'b0, limited_gain[15:8]});
    product_low <= limited * $signed({1'b0, limited_gain[7:0]});
    split_symbol <= limited_symbol;
    split_slot <= limited_slot;
  end

  logic signed [37:0] weighted;
  logic [7:0]         weighted_symbol;
  logic [1:0]         weighted_slot;
  logic               weighted_valid;

  always_ff @(posedge clk) begin
    weighted <= (38'(product_high) <<< 8) + 38'(product_low) + 38'sd4096;
    weighted_symbol <= split_symbol;
    weighted_slot <= split_slot;
  end

  // ROUNDING AND CLIP
  logic signed [24:0] rounded;
  logic signed [15:0] soft_symbol_value;
  logic [7:0]         soft_symbol;
  logic [1:0]         soft_slot;
  logic               soft_valid;

  assign rounded = 25'(weighted >>> 13);

  always_ff @(posedge clk) begin
    if (rounded > 25'sd16384) begin
      soft_symbol_value <= 16'sd16384;
    end else if (rounded < -25'sd16384) begin
      soft_symbol_value <= -16'sd16384;
    end else begin
      soft_symbol_value <= 16'(rounded);
    end
    soft_symbol <= weighted_symbol;
    soft_slot <= weighted_slot;
  end

  // GATHER
  logic [15:0] gathered [4][3];

  always_ff @(posedge clk) begin
    if (soft_valid && soft_symbol[1:0] != 2'd3) begin
      gathered[soft_slot][soft_symbol[1:0]] <= soft_symbol_value;
    end
    write_data <= {soft_symbol_value, gathered[soft_slot][2], gathered[soft_slot][1], gathered[soft_slot][0]};
    write_address <= {write_half, soft_slot, soft_symbol[7:2]};
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      filtered_valid <= 1'b0;
      limited_valid <= 1'b0;
      split_valid <= 1'b0;
      weighted_valid <= 1'b0;
      soft_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      product_valid <= advance;
      filtered_valid <= product_valid && (product_phase == 4'd4)
                        && (finished_symbol >= 10'sd0) && (finished_symbol < 10'sd256);
      limited_valid <= filtered_valid;
      split_valid <= limited_valid;
      weighted_valid <= split_valid;
      soft_valid <= weighted_valid;
      write_valid <= soft_valid && (soft_symbol[1:0] == 2'd3);
    end
  end

endmodule
