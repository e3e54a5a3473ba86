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

  localparam int PRODUCT_BITS = IN_BITS + 12;
  localparam int SUM_BITS = PRODUCT_BITS + 2;
  localparam int ROUNDED_BITS = SUM_BITS - SHIFT;

  // PRODUCTS
  logic signed [PRODUCT_BITS-1:0] product_ic;
  logic signed [PRODUCT_BITS-1:0] product_qs;
  logic signed [PRODUCT_BITS-1:0] product_is;
  logic signed [PRODUCT_BITS-1:0] product_qc;

  always_ff @(posedge clk) begin
    product_ic <= in_i * cosine;
    product_qs <= in_q * sine;
    product_is <= in_i * sine;
    product_qc <= in_q * cosine;
  end

  // SUMS AND ROUNDING
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [SUM_BITS-1:0] half_lsb;
  logic signed [ROUNDED_BITS-1:0] rounded_i;
  logic signed [ROUNDED_BITS-1:0] rounded_q;

  assign half_lsb = SUM_BITS'(1) <<< (SHIFT - 1);

  always_comb begin
    if (CONJUGATE) begin
      sum_i = SUM_BITS'(product_ic) + SUM_BITS'(product_qs) + half_lsb;
      sum_q = SUM_BITS'(product_qc) - SUM_BITS'(product_is) + half_lsb;
    end else begin
      sum_i = SUM_BITS'(product_ic) - SUM_BITS'(product_qs) + half_lsb;
      sum_q = SUM_BITS'(product_is) + SUM_BITS'(product_qc) + half_lsb;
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
