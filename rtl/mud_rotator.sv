// Complex multiply by the carrier, or by its conjugate, with rounding.
module mud_rotator #(
  parameter int  IN_BITS = 15,
  parameter int  OUT_BITS = 12,
  parameter int  SHIFT = 15,
  parameter bit  CONJUGATE = 1'b0,  // multiply by cos - j sin
  parameter bit  SATURATE = 1'b1,
  parameter bit  SPLIT = 1'b1       // products on the carrier halves
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  in_i,
  input  logic signed [IN_BITS-1:0]  in_q,
  input  logic signed [11:0]         cosine,
  input  logic signed [11:0]         sine,
  input  logic signed [11:0]         cosine_q,      // equal copies for the Q products
  input  logic signed [11:0]         sine_q,
  output logic signed [OUT_BITS-1:0] out_i,
  output logic signed [OUT_BITS-1:0] out_q
);

  localparam int PART_BITS = SPLIT ? IN_BITS + 8 : IN_BITS + 12;
  localparam int SUM_BITS = IN_BITS + 14;
  localparam int ROUNDED_BITS = SUM_BITS - SHIFT;

  // PRODUCTS
  // With SPLIT the carrier is taken in two parts, its signed upper six bits and its unsigned lower
  // six bits, and each part sums its two products in this stage. The multipliers are half as deep
  // and the next stage still adds two terms and the rounding constant. Without SPLIT the four
  // whole products are registered and the next stage adds them in pairs.
  logic signed [5:0] cosine_high;
  logic signed [6:0] cosine_low;
  logic signed [5:0] sine_high;
  logic signed [6:0] sine_low;
  logic signed [5:0] cosine_q_high;
  logic signed [6:0] cosine_q_low;
  logic signed [5:0] sine_q_high;
  logic signed [6:0] sine_q_low;

  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};
  assign cosine_q_high = cosine_q[11:6];
  assign cosine_q_low = {1'b0, cosine_q[5:0]};
  assign sine_q_high = sine_q[11:6];
  assign sine_q_low = {1'b0, sine_q[5:0]};

  logic signed [PART_BITS-1:0] high_i;
  logic signed [PART_BITS-1:0] low_i;
  logic signed [PART_BITS-1:0] high_q;
  logic signed [PART_BITS-1:0] low_q;

  always_ff @(posedge clk) begin
    if (!SPLIT) begin
      high_i <= in_i * cosine;
      low_i <= in_q * sine;
      high_q <= in_q * cosine_q;
      low_q <= in_i * sine_q;
    end else if (CONJUGATE) begin
      high_i <= in_i * cosine_high + in_q * sine_high;
      low_i <= in_i * cosine_low + in_q * sine_low;
      high_q <= in_q * cosine_q_high - in_i * sine_q_high;
      low_q <= in_q * cosine_q_low - in_i * sine_q_low;
    end else begin
      high_i <= in_i * cosine_high - in_q * sine_high;
      low_i <= in_i * cosine_low - in_q * sine_low;
      high_q <= in_i * sine_q_high + in_q * cosine_q_high;
      low_q <= in_i * sine_q_low + in_q * cosine_q_low;
    end
  end

  // SUMS AND ROUNDING
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [SUM_BITS-1:0] half_lsb;
  logic signed [ROUNDED_BITS-1:0] rounded_i;
  logic signed [ROUNDED_BITS-1:0] rounded_q;

  assign half_lsb = SUM_BITS'(1) <<< (SHIFT - 1);

  always_comb begin
    if (SPLIT) begin
      sum_i = (SUM_BITS'(high_i) <<< 6) + SUM_BITS'(low_i) + half_lsb;
      sum_q = (SUM_BITS'(high_q) <<< 6) + SUM_BITS'(low_q) + half_lsb;
    end else if (CONJUGATE) begin
      sum_i = SUM_BITS'(high_i) + SUM_BITS'(low_i) + half_lsb;
      sum_q = SUM_BITS'(high_q) - SUM_BITS'(low_q) + half_lsb;
    end else begin
      sum_i = SUM_BITS'(high_i) - SUM_BITS'(low_i) + half_lsb;
      sum_q = SUM_BITS'(low_q) + SUM_BITS'(high_q) + half_lsb;
    end
    rounded_i = ROUNDED_BITS'(sum_i >>> SHIFT);
    rounded_q = ROUNDED_BITS'(sum_q >>> SHIFT);
  end

  // OUTPUT
  function automatic logic signed [OUT_BITS-1:0] limit(input logic signed [ROUNDED_BITS-1:0] value);
    logic signed [ROUNDED_BITS-1:0] high;
    logic signed [ROUNDED_BITS-1:0] low;
    high = ROUNDED_BITS'((1 <<< (OUT_BITS - 1)) - 1);
    low = -high - ROUNDED_BITS'(1);
    if (SATURATE && value > high) begin
      limit = OUT_BITS'(high);
    end else if (SATURATE && value < low) begin
      limit = OUT_BITS'(low);
    end else begin
      limit = OUT_BITS'(value);
    end
  endfunction

  always_ff @(posedge clk) begin
    out_i <= limit(rounded_i);
    out_q <= limit(rounded_q);
  end

endmodule
