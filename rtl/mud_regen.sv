// Pulse regeneration of four users from their soft-symbol windows, with amplitude scaling.
module mud_regen
  import mud_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   advance,         // a user sample enters this cycle
  input  logic                   restart,         // first visit of the user in this pass
  input  logic [1:0]             slot,
  input  logic                   zero_symbols,    // stage 1
  input  logic                   read_half,
  input  logic [3:0]             timing,          // T of the user entering
  input  logic [3:0][7:0]        amplitude,       // A of every slot

  output logic                   fetch_valid,
  output logic [1:0]             fetch_slot,
  output logic [8:0]             fetch_address,
  input  logic                   fill_valid,
  input  logic [1:0]             fill_slot,
  input  logic [63:0]            fill_data,

  output logic                   scaled_valid,    // three cycles after the sample entered
  output logic [1:0]             scaled_slot,
  output logic signed [12:0]     scaled_i,
  output logic signed [12:0]     scaled_q
);

  // USER STATE
  // Position m' = n - T - 4 of each user is kept as symbol * 12 + phase. The symbol window holds
  // s[symbol - i] at entry i, and next_word holds the bank word that the window reads from next.
  logic [3:0][9:0]       symbol_ring;
  logic [3:0][3:0]       phase_ring;
  logic [3:0][3:0][15:0] window_ring;
  logic [63:0]           next_word [4];

  logic signed [9:0] symbol_now;
  logic [3:0]        phase_now;
  logic [3:0][15:0]  window_now;

  // The first visit is sample 1, at m' = -(T + 3), with an empty window.
  always_comb begin
    if (restart) begin
      window_now = '0;
      if (timing <= 4'd9) begin
        symbol_now = -10'sd1;
        phase_now = 4'd9 - timing;
      end else begin
        symbol_now = -10'sd2;
        phase_now = 4'(5'd21 - 5'(timing));
      end
    end else begin
      window_now = window_ring[0];
      symbol_now = symbol_ring[0];
      phase_now = phase_ring[0];
    end
  end

  // NEXT SAMPLE
  logic signed [9:0] symbol_next;
  logic [3:0]        phase_next;
  logic [3:0][15:0]  window_next;
  logic [15:0]       symbol_in;
  logic [63:0]       word_now;
  logic              symbol_inside;
  logic              word_end;

  assign symbol_next = (phase_now == 4'd11) ? symbol_now + 10'sd1 : symbol_now;
  assign phase_next = (phase_now == 4'd11) ? 4'd0 : phase_now + 4'd1;
  assign symbol_inside = (symbol_next >= 10'sd0) && (symbol_next < 10'sd256);
  assign word_now = next_word[slot];
  assign symbol_in = (symbol_inside && !zero_symbols) ? word_now[16*symbol_next[1:0] +: 16] : 16'd0;
  assign window_next = (phase_now == 4'd11) ? {window_now[2:0], symbol_in} : window_now;

  always_ff @(posedge clk) begin
    if (advance) begin
      symbol_ring <= {symbol_next, symbol_ring[3:1]};
      phase_ring <= {phase_next, phase_ring[3:1]};
      window_ring <= {window_next, window_ring[3:1]};
    end
  end

  // PREFETCH
  // Word w + 1 is requested when s[4w + 3] enters the window, 48 cycles before it is needed.
  assign word_end = (phase_now == 4'd11) && (symbol_next[1:0] == 2'd3)
                    && (symbol_next >= 10'sd3) && (symbol_next < 10'sd252);
  assign fetch_valid = advance && !zero_symbols && (restart || word_end);
  assign fetch_slot = slot;
  assign fetch_address = {read_half, slot, restart ? 6'd0 : symbol_next[7:2] + 6'd1};

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      next_word[fill_slot] <= fill_data;
    end
  end

  // TAP PRODUCTS
  logic [3:0][7:0]         tap;
  logic [3:0][23:0]        product;
  logic [1:0]              product_symbol;
  logic                    product_valid;
  logic [1:0]              product_slot;

  // The taps are registered from the phase that moves into ring slot 0, so they always match
  // phase_ring[0]. On the first visit the window must read as empty, and the products are
  // cleared after the multipliers to keep the restart select off their inputs.
  logic [3:0] phase_coming;

  assign phase_coming = advance ? phase_ring[1] : phase_ring[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      tap[i] <= PULSE_COEFFICIENTS[8*(int'(phase_coming) + 4 + 12*i) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (restart) begin
        product[i] <= 24'd0;
      end else begin
        product[i] <= $signed(window_ring[0][i]) * $signed({1'b0, tap[i]});
      end
    end
    product_symbol <= symbol_now[1:0];
    product_slot <= slot;
  end

  // AXIS SUMS
  // Entry i carries symbol k = symbol - i on axis j**k, so the two even symbols form bI and the
  // two odd ones bQ, each as one difference selected by k mod 4 of entry 0. Two symbols of one
  // axis are 24 taps apart and their taps add up to at most 255, so bI / 1024 and the scaled
  // value both fit in 13 bits.
  logic signed [23:0] minuend_i;
  logic signed [23:0] subtrahend_i;
  logic signed [23:0] minuend_q;
  logic signed [23:0] subtrahend_q;
  logic signed [25:0] difference_i;
  logic signed [25:0] difference_q;
  logic signed [12:0] axis_i;
  logic signed [12:0] axis_q;
  logic               axis_valid;
  logic [1:0]         axis_slot;
  logic [7:0]         axis_amplitude;

  always_comb begin
    case (product_symbol)
      2'd0: begin
        minuend_i = product[0];
        subtrahend_i = product[2];
        minuend_q = product[3];
        subtrahend_q = product[1];
      end
      2'd1: begin
        minuend_i = product[1];
        subtrahend_i = product[3];
        minuend_q = product[0];
        subtrahend_q = product[2];
      end
      2'd2: begin
        minuend_i = product[2];
        subtrahend_i = product[0];
        minuend_q = product[1];
        subtrahend_q = product[3];
      end
      default: begin
        minuend_i = product[3];
        subtrahend_i = product[1];
        minuend_q = product[2];
        subtrahend_q = product[0];
      end
    endcase
    difference_i = 26'(minuend_i) - 26'(subtrahend_i) + 26'sd512;
    difference_q = 26'(minuend_q) - 26'(subtrahend_q) + 26'sd512;
  end

  always_ff @(posedge clk) begin
    axis_i <= 13'(difference_i >>> 10);
    axis_q <= 13'(difference_q >>> 10);
    axis_slot <= product_slot;
    axis_amplitude <= amplitude[product_slot];
  end

  // AMPLITUDE
  logic signed [8:0]  gain_now;
  logic signed [22:0] amplified_i;
  logic signed [22:0] amplified_q;

  assign gain_now = {1'b0, axis_amplitude};
  assign amplified_i = axis_i * gain_now + 23'sd128;
  assign amplified_q = axis_q * gain_now + 23'sd128;

  always_ff @(posedge clk) begin
    scaled_i <= 13'(amplified_i >>> 8);
    scaled_q <= 13'(amplified_q >>> 8);
    scaled_slot <= axis_slot;
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      axis_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      product_valid <= advance;
      axis_valid <= product_valid;
      scaled_valid <= axis_valid;
    end
  end

endmodule
