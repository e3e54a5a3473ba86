// Per-user carrier phase accumulators and the quarter-table sine and cosine.
module mud_nco (
  input  logic               clk,
  input  logic               advance,         // a user sample enters this cycle
  input  logic               restart,         // first visit of the user in this pass
  input  logic [19:0]        entry_phase,     // P * 16 + F of the user entering
  input  logic [15:0]        frequency,       // F of the user entering
  output logic signed [11:0] sine,            // three cycles after the sample entered
  output logic signed [11:0] cosine
);

  // PHASE ACCUMULATORS
  // The engine starts a pass at sample 1, so the first visit takes P * 16 plus one frequency step.
  logic [3:0][19:0] phase_ring;
  logic [19:0]      step;
  logic [19:0]      phase_now;

  assign step = {{4{frequency[15]}}, frequency};
  assign phase_now = restart ? entry_phase : phase_ring[0];

  always_ff @(posedge clk) begin
    if (advance) begin
      phase_ring <= {phase_now + step, phase_ring[3:1]};
    end
  end

  // TABLE LOOKUP
  logic [9:0]  table_address;
  logic [8:0]  rising_index;
  logic [8:0]  falling_index;
  logic [10:0] rising_value;
  logic [10:0] falling_value;

  always_ff @(posedge clk) begin
    table_address <= phase_now[19:10];
  end

  assign rising_index = {1'b0, table_address[7:0]};
  assign falling_index = 9'd256 - rising_index;

  mud_sine_table u_rising (
    .index (rising_index),
    .value (rising_value)
  );

  mud_sine_table u_falling (
    .index (falling_index),
    .value (falling_value)
  );

  logic [1:0]         quadrant;
  logic signed [11:0] rising;
  logic signed [11:0] falling;

  always_ff @(posedge clk) begin
    quadrant <= table_address[9:8];
    rising <= {1'b0, rising_value};
    falling <= {1'b0, falling_value};
  end

  // QUADRANT
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        sine <= rising;
        cosine <= falling;
      end
      2'd1: begin
        sine <= falling;
        cosine <= -rising;
      end
      2'd2: begin
        sine <= -rising;
        cosine <= -falling;
      end
      default: begin
        sine <= -falling;
        cosine <= rising;
      end
    endcase
  end

endmodule
