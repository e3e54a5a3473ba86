// Cross-lane adder tree: residual = record - sum of all users, per sample.
module mud_adder_tree
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  regen,           // a regeneration pass is running
  input  logic                  regen_start,     // seq_start of that pass
  input  logic                  record_buffer,

  // LANE SUMS
  input  logic [LANES-1:0]      sum_valid,
  input  logic [LANES-1:0][12:0] sum_i,
  input  logic [LANES-1:0][12:0] sum_q,

  // RECORD STORE
  output logic                  record_read,
  output logic                  record_read_buffer,
  output logic [9:0]            record_read_word,
  input  logic [59:0]           record_data,

  // RESIDUAL BUFFER
  output logic                  residual_write,
  output logic [10:0]           residual_word,
  output logic [55:0]           residual_data
);

  logic tree_clk;

  mud_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (regen),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  // LANE PORT REGISTERS
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0][12:0] in_i;
  logic [LANES-1:0][12:0] in_q;

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= sum_valid;
    end
  end

  always_ff @(posedge tree_clk) begin
    in_i <= sum_i;
    in_q <= sum_q;
  end

  // SAMPLE COUNT
  logic        valid;
  logic [1:0]  slot;
  logic [11:0] sample;
  logic [1:0]  third;           // sample mod 3, the position in the record word
  logic [9:0]  read_word;
  logic        in_record;

  assign valid = &in_valid;
  assign in_record = sample < 12'(RECORD_SAMPLES);

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      sample <= '0;
      third <= '0;
      read_word <= '0;
    end else if (regen_start) begin
      slot <= '0;
      sample <= '0;
      third <= '0;
      read_word <= '0;
    end else if (valid) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        sample <= sample + 12'd1;
        third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
      end
      if (record_read) begin
        read_word <= read_word + 10'd1;
      end
    end
  end

  // The record word arrives two cycles after this read and is held for the
  // three samples, ahead of the last slot of each of them.
  assign record_read = valid && slot == 2'd0 && third == 2'd0 && in_record;
  assign record_read_buffer = record_buffer;
  assign record_read_word = read_word;

  // LEVEL 1
  // Every valid stage is also cleared by the pass start. The tree clock runs only in a
  // regeneration pass, so a simulation that starts with rst_n already low gives these flops
  // no reset event, and a power-up value would otherwise reach the first residual.
  logic        level1_valid;
  logic [1:0]  level1_slot;
  logic [1:0]  level1_third;
  logic        level1_keep;
  logic [13:0] pair_i [2];
  logic [13:0] pair_q [2];

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
    end else begin
      level1_valid <= valid && !regen_start;
    end
  end

  always_ff @(posedge tree_clk) begin
    level1_slot <= slot;
    level1_third <= third;
    level1_keep <= in_record;
    pair_i[0] <= {in_i[0][12], in_i[0]} + {in_i[1][12], in_i[1]};
    pair_i[1] <= {in_i[2][12], in_i[2]} + {in_i[3][12], in_i[3]};
    pair_q[0] <= {in_q[0][12], in_q[0]} + {in_q[1][12], in_q[1]};
    pair_q[1] <= {in_q[2][12], in_q[2]} + {in_q[3][12], in_q[3]};
  end

  // LEVEL 2
  logic        level2_valid;
  logic [1:0]  level2_slot;
  logic [1:0]  level2_third;
  logic        level2_keep;
  logic [14:0] total_i;
  logic [14:0] total_q;

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_valid <= 1'b0;
    end else begin
      level2_valid <= level1_valid && !regen_start;
    end
  end

  always_ff @(posedge tree_clk) begin
    level2_slot <= level1_slot;
    level2_third <= level1_third;
    level2_keep <= level1_keep;
    total_i <= {pair_i[0][13], pair_i[0]} + {pair_i[1][13], pair_i[1]};
    total_q <= {pair_q[0][13], pair_q[0]} + {pair_q[1][13], pair_q[1]};
  end

  // SLOT ACCUMULATION AND RECORD SAMPLE
  logic        sum_ready;
  logic [16:0] accumulated_i;
  logic [16:0] accumulated_q;
  logic [9:0]  record_i;
  logic [9:0]  record_q;
  logic [19:0] record_sample;

  always_comb begin
    case (level2_third)
      2'd0:    record_sample = record_data[19:0];
      2'd1:    record_sample = record_data[39:20];
      default: record_sample = record_data[59:40];
    endcase
  end

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ready <= 1'b0;
    end else begin
      sum_ready <= level2_valid && level2_slot == 2'd3 && level2_keep && !regen_start;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (level2_valid) begin
      accumulated_i <= (level2_slot == 2'd0 ? 17'd0 : accumulated_i) + 17'(signed'(total_i));
      accumulated_q <= (level2_slot == 2'd0 ? 17'd0 : accumulated_q) + 17'(signed'(total_q));
    end
    if (level2_valid && level2_slot == 2'd3) begin
      record_i <= record_sample[9:0];
      record_q <= record_sample[19:10];
    end
  end

  // SUBTRACTION AND SATURATION
  function automatic logic [13:0] saturate(input logic [17:0] value);
    if (!value[17] && value[16:13] != 4'b0000) begin
      return 14'h1FFF;
    end else if (value[17] && value[16:13] != 4'b1111) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  logic [17:0] difference_i;
  logic [17:0] difference_q;
  logic        residual_valid;
  logic [13:0] residual_i;
  logic [13:0] residual_q;

  assign difference_i = 18'(signed'(record_i)) - 18'(signed'(accumulated_i));
  assign difference_q = 18'(signed'(record_q)) - 18'(signed'(accumulated_q));

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= sum_ready && !regen_start;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (sum_ready) begin
      residual_i <= saturate(difference_i);
      residual_q <= saturate(difference_q);
    end
  end

  // WORD PACKING
  logic        odd;
  logic [10:0] write_word;
  logic [27:0] even_sample;

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
      write_word <= '0;
    end else if (regen_start) begin
      odd <= 1'b0;
      write_word <= '0;
    end else if (residual_valid) begin
      odd <= !odd;
      if (odd) begin
        write_word <= write_word + 11'd1;
      end
    end
  end

  always_ff @(posedge tree_clk) begin
    if (residual_valid && !odd) begin
      even_sample <= {residual_q, residual_i};
    end
  end

  // RESIDUAL COUNT
  // A pass writes exactly one residual for each record sample, so {write_word, odd} never reaches
  // RECORD_SAMPLES.
  always @(posedge tree_clk) begin
    if (rst_n && !regen_start && residual_valid) begin
      assert ({write_word, odd} < 12'(RECORD_SAMPLES))
        else $error("residual sample %0d lies past the record end", {write_word, odd});
    end
  end

  assign residual_write = residual_valid && odd;
  assign residual_word = write_word;
  assign residual_data = {residual_q, residual_i, even_sample};

endmodule
