// Complex multiply by the carrier, or by its conjugate, with rounding.
module mud_rotator #(
  parameter int  IN_BITS = 15,
  parameter int  OUT_BITS = 12,
  parameter int  SHIFT = 15,
  parameter bit  CONJUGATE = 1'b0,  // multiply by cos - j sin
  parameter bit  SATURATE = 1'b1
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  in_i,
  input  logic signed [IN_BITS-1:0]  in_q,
  input  logic signed [11:0]         cosine,
  input  logic signed [11:0]         sine,
  output logic signed [OUT_BITS-1:0] out_i,
  output logic signed [OUT_BITS-1:0] out_q
);

  localparam int PART_BITS = IN_BITS + 7;
  localparam int SUM_BITS = IN_BITS + 14;
  localparam int ROUNDED_BITS = SUM_BITS - SHIFT;

  // PRODUCTS
  // Each product is taken in two parts, on the signed upper six bits of the carrier and on its
  // unsigned lower six bits, because the full multiply with its final adder does not fit in one
  // cycle. The parts are added with the rounding constant in the next stage.
  logic signed [5:0] cosine_high;
  logic signed [6:0] cosine_low;
  logic signed [5:0] sine_high;
  logic signed [6:0] sine_low;

  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};

  logic signed [PART_BITS-1:0] product_ic_high;
  logic signed [PART_BITS-1:0] product_ic_low;
  logic signed [PART_BITS-1:0] product_qs_high;
  logic signed [PART_BITS-1:0] product_qs_low;
  logic signed [PART_BITS-1:0] product_is_high;
  logic signed [PART_BITS-1:0] product_is_low;
  logic signed [PART_BITS-1:0] product_qc_high;
  logic signed [PART_BITS-1:0] product_qc_low;

  always_ff @(posedge clk) begin
    product_ic_high <= in_i * cosine_high;
    product_ic_low <= in_i * cosine_low;
    product_qs_high <= in_q * sine_high;
    product_qs_low <= in_q * sine_low;
    product_is_high <= in_i * sine_high;
    product_is_low <= in_i * sine_low;
    product_qc_high <= in_q * cosine_high;
    product_qc_low <= in_q * cosine_low;
  end

  // SUMS AND ROUNDING
  logic signed [SUM_BITS-1:0] product_ic;
  logic signed [SUM_BITS-1:0] product_qs;
  logic signed [SUM_BITS-1:0] product_is;
  logic signed [SUM_BITS-1:0] product_qc;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [SUM_BITS-1:0] half_lsb;
  logic signed [ROUNDED_BITS-1:0] rounded_i;
  logic signed [ROUNDED_BITS-1:0] rounded_q;

  assign product_ic = (SUM_BITS'(product_ic_high) <<< 6) + SUM_BITS'(product_ic_low);
  assign product_qs = (SUM_BITS'(product_qs_high) <<< 6) + SUM_BITS'(product_qs_low);
  assign product_is = (SUM_BITS'(product_is_high) <<< 6) + SUM_BITS'(product_is_low);
  assign product_qc = (SUM_BITS'(product_qc_high) <<< 6) + SUM_BITS'(product_qc_low);
  assign half_lsb = SUM_BITS'(1) <<< (SHIFT - 1);

  always_comb begin
    if (CONJUGATE) begin
      sum_i = product_ic + product_qs + half_lsb;
      sum_q = product_qc - product_is + half_lsb;
    end else begin
      sum_i = product_ic - product_qs + half_lsb;
      sum_q = product_is + product_qc + half_lsb;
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
