// Decision read-out: soft data symbols from the lane banks to the AXI4-Stream port.
module mud_decision_out
  import mud_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   readout_start,
  input  logic                   readout_half,
  output logic                   readout_busy,     // decisions remain in the banks
  output logic [LANES-1:0]       readout_lanes,

  // LANE PORTS
  output logic [LANES-1:0]       dec_req,
  output logic                   dec_engine,
  output logic [1:0]             dec_user,
  output logic [5:0]             dec_word,
  output logic                   dec_half,
  input  logic [LANES-1:0]       dec_valid,
  input  logic [LANES-1:0][63:0] dec_data,

  // DECISION STREAM
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast
);

  localparam int RECORD_WORDS_OUT = USERS * BANK_WORDS_PER_USER;   // 2048

  // LANE PORT REGISTERS
  logic [LANES-1:0]       valid_held;
  logic [LANES-1:0][63:0] data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_held <= '0;
    end else begin
      valid_held <= dec_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_data
    logic data_clk;

    mud_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (dec_valid[l]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_held[l] <= dec_data[l];
    end
  end

  // REQUESTS
  // Every word in flight has a place in the two-word output buffer, so the
  // pipeline below never stalls. One multiplier serves the four symbols of a
  // word in turn, which keeps up because a lane answers one request at a time.
  logic        active;
  logic [11:0] request_count;
  logic [11:0] receive_count;
  logic        outstanding;
  logic        pending;          // a returned word waits in its lane port register
  logic [1:0]  request_lane;
  logic [1:0]  in_flight;
  logic        word_back;
  logic        issue;
  logic        word_sent;
  logic        word_load;
  logic        word_busy;
  logic [1:0]  symbol_index;

  assign word_back = outstanding && valid_held[request_lane];
  assign word_sent = m_axis_tvalid && m_axis_tready;
  assign issue = active && !request_count[11] && !outstanding && !pending && (in_flight != 2'd2 || word_sent);
  assign word_load = (word_back || pending) && (!word_busy || symbol_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      request_count <= '0;
      receive_count <= '0;
      outstanding <= 1'b0;
      pending <= 1'b0;
      request_lane <= '0;
      in_flight <= '0;
      dec_req <= '0;
      dec_engine <= 1'b0;
      dec_user <= '0;
      dec_word <= '0;
      dec_half <= 1'b0;
    end else begin
      dec_req <= '0;
      if (readout_start) begin
        active <= 1'b1;
        request_count <= '0;
        receive_count <= '0;
        dec_half <= readout_half;
      end else if (word_back && receive_count == 12'(RECORD_WORDS_OUT - 1)) begin
        active <= 1'b0;
      end
      if (issue) begin
        outstanding <= 1'b1;
        request_lane <= request_count[10:9];
        request_count <= request_count + 12'd1;
        dec_req[request_count[10:9]] <= 1'b1;
        dec_engine <= request_count[8];
        dec_user <= request_count[7:6];
        dec_word <= request_count[5:0];
      end else if (word_back) begin
        outstanding <= 1'b0;
      end
      if (word_back) begin
        receive_count <= receive_count + 12'd1;
      end
      pending <= (pending || word_back) && !word_load;
      in_flight <= in_flight + 2'(issue) - 2'(word_sent);
    end
  end

  assign readout_busy = active;

  for (genvar l = 0; l < LANES; l++) begin : gen_readout_lane
    assign readout_lanes[l] = active && receive_count[10:9] <= l;
  end

  // WORD REGISTER
  logic [63:0] word;
  logic [15:0] word_previous;     // symbol before the word, +1 at the start of a user
  logic        word_last;
  logic [15:0] previous_symbol;
  logic [63:0] returned_word;
  logic [5:0]  returned_index;

  assign returned_word = data_held[request_lane];
  assign returned_index = receive_count[5:0] - 6'(pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_busy <= 1'b0;
      symbol_index <= '0;
    end else begin
      if (word_load) begin
        word_busy <= 1'b1;
        symbol_index <= '0;
      end else if (word_busy) begin
        word_busy <= symbol_index != 2'd3;
        symbol_index <= symbol_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= returned_word;
      word_previous <= (returned_index == 6'd0) ? 16'(SOFT_ONE) : previous_symbol;
      previous_symbol <= returned_word[63:48];
      word_last <= returned_index == 6'd63;
    end
  end

  // OPERANDS
  logic        operand_valid;
  logic        operand_last;
  logic [1:0]  operand_index;
  logic [15:0] operand_symbol;
  logic [15:0] operand_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= word_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (word_busy) begin
      operand_index <= symbol_index;
      operand_last <= word_last;
      case (symbol_index)
        2'd0: begin
          operand_symbol <= word[15:0];
          operand_previous <= word_previous;
        end
        2'd1: begin
          operand_symbol <= word[31:16];
          operand_previous <= word[15:0];
        end
        2'd2: begin
          operand_symbol <= word[47:32];
          operand_previous <= word[31:16];
        end
        default: begin
          operand_symbol <= word[63:48];
          operand_previous <= word[47:32];
        end
      endcase
    end
  end

  // PRODUCT
  // The 16 x 16 multiply takes two cycles, as two partial products on the
  // halves of the previous symbol and then their sum, because one cycle
  // misses the period at the slow corner.
  logic               partial_valid;
  logic               partial_last;
  logic [1:0]         partial_index;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic               product_valid;
  logic               product_last;
  logic [1:0]         product_index;
  logic [31:0]        product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_index <= operand_index;
      partial_last <= operand_last;
      partial_low <= signed'(operand_symbol) * signed'({1'b0, operand_previous[7:0]});
      partial_high <= signed'(operand_symbol) * signed'(operand_previous[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_index <= partial_index;
      product_last <= partial_last;
      product <= {partial_high, 8'd0} + {{7{partial_low[24]}}, partial_low};
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic [7:0] decision(input logic [31:0] value);
    logic [31:0] rounded;
    rounded = value + 32'(1 << 20);
    if (!rounded[31] && rounded[30:28] != 3'b000) begin
      return 8'h7F;
    end else if (rounded[31] && rounded[30:28] != 3'b111) begin
      return 8'h80;
    end else begin
      return rounded[28:21];
    end
  endfunction

  logic [23:0] collected;
  logic        word_done;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_index)
        2'd0:    collected[7:0] <= decision(product);
        2'd1:    collected[15:8] <= decision(product);
        default: collected[23:16] <= decision(product);
      endcase
    end
  end

  assign word_done = product_valid && product_index == 2'd3;
  assign word_data = {decision(product), collected};

  // OUTPUT BUFFER
  logic        spare_valid;
  logic        spare_last;
  logic [31:0] spare_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= spare_valid || word_done;
      spare_valid <= spare_valid && word_done;
    end else if (word_done) begin
      spare_valid <= 1'b1;
    end
  end

  // TLAST is a control output and must be known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (spare_valid) begin
        m_axis_tlast <= spare_last;
      end else if (word_done) begin
        m_axis_tlast <= product_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || m_axis_tready) begin
      if (spare_valid) begin
        m_axis_tdata <= spare_data;
      end else if (word_done) begin
        m_axis_tdata <= word_data;
      end
      if (spare_valid && word_done) begin
        spare_data <= word_data;
        spare_last <= product_last;
      end
    end else if (word_done) begin
      spare_data <= word_data;
      spare_last <= product_last;
    end
  end

endmodule
