// Stage sequencer: record starts, passes, bank halves, lane clock enables and read-out hand-over.
module mud_sequencer
  import mud_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // RECORD STATE
  input  logic [1:0]       full,
  input  logic [1:0]       ready,
  input  logic             drop,             // sticky DROP
  input  logic             drop_event,
  output logic             running,
  output logic             running_buffer,
  output logic             release_valid,    // stage 3 of running_buffer has ended
  output logic [16:0]      record_cycles,
  output logic [15:0]      records_finished,
  output logic [15:0]      records_dropped,

  // LANE PORTS
  output logic             seq_start,
  output logic             seq_pass,
  output logic             seq_first,
  output logic             seq_half,
  output logic             seq_set,

  // TOP UNITS
  output logic [13:0]      pass_cycle,
  output logic             regen,
  output logic             detect,

  // READ-OUT
  input  logic             readout_busy,
  output logic             readout_start,
  output logic             readout_half,

  // LANE CLOCKS
  input  logic [LANES-1:0] readout_lanes,    // lanes whose banks still hold decisions
  input  logic [LANES-1:0] cfg_lanes,        // lanes with a cfg access in progress
  output logic [LANES-1:0] lane_enable
);

  localparam int PASS_LAST = PASS_CYCLES + PASS_TURNAROUND - 1;

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    PASS
  } state_t;

  state_t      state;
  logic [3:0]  wake_count;
  logic [1:0]  stage;            // 0 to 2 for stages 1 to 3
  logic        start_buffer;     // next buffer to start, in fill order
  logic        final_half;       // half with the last record's final decisions
  logic [16:0] cycle_count;

  // PASS CONTROL
  logic can_start;
  logic pass_end;
  logic hold_detect;
  logic next_pass;
  logic record_end;

  assign can_start = state == IDLE && full[start_buffer] && ready[start_buffer] && !drop;
  assign pass_end = state == PASS && pass_cycle == 14'(PASS_LAST);
  assign hold_detect = !seq_pass && stage == 2'd1 && readout_busy;
  assign record_end = pass_end && seq_pass && stage == 2'd2;
  assign next_pass = (state == WAKE && wake_count == 4'd0) || (pass_end && !record_end && !hold_detect);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wake_count <= '0;
      stage <= '0;
      start_buffer <= 1'b0;
      final_half <= 1'b0;
      running <= 1'b0;
      running_buffer <= 1'b0;
      pass_cycle <= '0;
      seq_start <= 1'b0;
      seq_pass <= 1'b0;
      seq_first <= 1'b0;
      seq_half <= 1'b0;
      seq_set <= 1'b0;
      regen <= 1'b0;
      detect <= 1'b0;
    end else begin
      seq_start <= next_pass;

      if (state == PASS && pass_cycle != 14'(PASS_LAST)) begin
        pass_cycle <= pass_cycle + 14'd1;
      end

      case (state)
        IDLE: begin
          if (can_start) begin
            state <= WAKE;
            wake_count <= 4'(GATE_MARGIN - 1);
            running <= 1'b1;
            running_buffer <= start_buffer;
            start_buffer <= !start_buffer;
            stage <= 2'd0;
          end
        end

        WAKE: begin
          wake_count <= wake_count - 4'd1;
          if (wake_count == 4'd0) begin
            state <= PASS;
            pass_cycle <= '0;
            seq_pass <= 1'b0;
            seq_first <= 1'b1;
            seq_half <= !final_half;
            seq_set <= running_buffer;
            regen <= 1'b1;
            detect <= 1'b0;
          end
        end

        default: begin
          if (record_end) begin
            state <= IDLE;
            running <= 1'b0;
            final_half <= seq_half;
            regen <= 1'b0;
            detect <= 1'b0;
          end else if (next_pass) begin
            pass_cycle <= '0;
            seq_pass <= !seq_pass;
            regen <= seq_pass;
            detect <= !seq_pass;
            if (seq_pass) begin
              stage <= stage + 2'd1;
              seq_first <= 1'b0;
              seq_half <= !seq_half;
            end
          end
        end
      endcase
    end
  end

  // RECORD END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      readout_start <= 1'b0;
      readout_half <= 1'b0;
      cycle_count <= '0;
      record_cycles <= '0;
      records_finished <= '0;
      records_dropped <= '0;
    end else begin
      release_valid <= record_end;
      readout_start <= record_end;
      if (record_end) begin
        readout_half <= seq_half;
        records_finished <= records_finished + 16'd1;
        record_cycles <= (&cycle_count) ? cycle_count : cycle_count + 17'd1;
      end
      if (state == WAKE && wake_count == 4'd0) begin
        cycle_count <= '0;
      end else if (!(&cycle_count)) begin
        cycle_count <= cycle_count + 17'd1;
      end
      if (drop_event) begin
        records_dropped <= records_dropped + 16'd1;
      end
    end
  end

  // LANE CLOCK ENABLES
  logic [LANES-1:0] lane_need;
  logic [3:0]       lane_tail [LANES];

  assign lane_need = {LANES{running}} | readout_lanes | cfg_lanes;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_enable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_tail[l] <= '0;
        lane_enable[l] <= 1'b0;
      end else begin
        if (lane_need[l]) begin
          lane_tail[l] <= 4'(GATE_MARGIN);
        end else if (lane_tail[l] != 4'd0) begin
          lane_tail[l] <= lane_tail[l] - 4'd1;
        end
        lane_enable[l] <= lane_need[l] || lane_tail[l] != 4'd0;
      end
    end
  end

endmodule
