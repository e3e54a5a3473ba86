// Residual read and fixed-latency broadcast to the lanes in the detection pass.
module mud_broadcast
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        detect,          // a detection pass is running
  input  logic [13:0] pass_cycle,      // 0 in the cycle in which seq_start is at the lane ports

  // RESIDUAL BUFFER
  output logic        read_valid,
  output logic [10:0] read_word,
  input  logic [55:0] read_data,

  // LANE PORTS
  output logic [13:0] res_i,
  output logic [13:0] res_q
);

  // Sample n is read at pass cycle 4n+1, its word reaches the data register
  // at 4n+3 and the broadcast register at 4n+4, where it holds for four cycles.
  logic [11:0] sample;
  logic        issue;

  assign sample = pass_cycle[13:2];
  assign issue = detect && pass_cycle[1:0] == 2'd0 && sample < 12'(PASS_SAMPLES);

  // READ REQUEST
  logic [2:0] stage_valid;
  logic [2:0] stage_zero;
  logic [2:0] stage_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= '0;
      stage_valid <= '0;
      stage_zero <= '0;
      stage_odd <= '0;
    end else begin
      read_valid <= issue && sample < 12'(RECORD_SAMPLES);
      if (issue) begin
        read_word <= sample[11:1];
      end
      stage_valid <= {stage_valid[1:0], issue};
      stage_zero <= {stage_zero[1:0], sample >= 12'(RECORD_SAMPLES)};
      stage_odd <= {stage_odd[1:0], sample[0]};
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= '0;
      res_q <= '0;
    end else if (stage_valid[2]) begin
      if (stage_zero[2]) begin
        res_i <= '0;
        res_q <= '0;
      end else if (stage_odd[2]) begin
        res_i <= read_data[41:28];
        res_q <= read_data[55:42];
      end else begin
        res_i <= read_data[13:0];
        res_q <= read_data[27:14];
      end
    end
  end

  // TIMING CHECK
  always @(posedge clk) begin
    if (rst_n && stage_valid[2]) begin
      assert (pass_cycle[1:0] == 2'(RES_PORT_OFFSET - 1)
              && stage_odd[2] == pass_cycle[2]
              && stage_zero[2] == (sample >= 12'(RECORD_SAMPLES)))
        else $error("residual of sample %0d leaves the hub off its slot", sample);
    end
  end

endmodule
