// Parameter sets of the lane's eight users.
module mud_user_params (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_write,
  input  logic                 cfg_set,
  input  logic [2:0]           cfg_user,
  input  logic [1:0]           cfg_field,
  input  logic [15:0]          cfg_wdata,
  output logic [15:0]          cfg_rdata,

  input  logic                 active_set,
  output logic [7:0][7:0]      amplitude,
  output logic [7:0][19:0]     entry_phase,     // P * 16 + F, the phase of sample 1
  output logic [7:0][15:0]     frequency,
  output logic [7:0][3:0]      timing
);

  // Entries are addressed by {set, user}.
  logic [7:0]  amplitude_store [16];
  logic [15:0] phase_store [16];
  logic [15:0] frequency_store [16];
  logic [3:0]  timing_store [16];
  logic [3:0]  entry;

  assign entry = {cfg_set, cfg_user};

  // WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        amplitude_store[i] <= 8'd0;
        phase_store[i] <= 16'd0;
        frequency_store[i] <= 16'd0;
        timing_store[i] <= 4'd0;
      end
    end else if (cfg_write) begin
      case (cfg_field)
        2'd0: amplitude_store[entry] <= cfg_wdata[7:0];
        2'd1: phase_store[entry] <= cfg_wdata;
        2'd2: frequency_store[entry] <= cfg_wdata;
        default: timing_store[entry] <= cfg_wdata[3:0];
      endcase
    end
  end

  // READ BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 16'd0;
    end else begin
      case (cfg_field)
        2'd0: cfg_rdata <= {8'd0, amplitude_store[entry]};
        2'd1: cfg_rdata <= phase_store[entry];
        2'd2: cfg_rdata <= frequency_store[entry];
        default: cfg_rdata <= {12'd0, timing_store[entry]};
      endcase
    end
  end

  // ACTIVE SET
  // The selected parameters are registered so that active_set and the store select stay out of
  // the engines' carrier paths. A write that lands in the active set is bypassed into the
  // registers, so every output equals the store one cycle after active_set moves. active_set
  // only moves with the start pulse, a cycle before an engine first reads a parameter.
  logic [7:0][7:0]  amplitude_next;
  logic [7:0][15:0] phase_next;
  logic [7:0][15:0] frequency_next;
  logic [7:0][3:0]  timing_next;

  always_comb begin
    for (int user = 0; user < 8; user++) begin
      amplitude_next[user] = amplitude_store[{active_set, 3'(user)}];
      phase_next[user] = phase_store[{active_set, 3'(user)}];
      frequency_next[user] = frequency_store[{active_set, 3'(user)}];
      timing_next[user] = timing_store[{active_set, 3'(user)}];
      if (cfg_write && entry == {active_set, 3'(user)}) begin
        case (cfg_field)
          2'd0: amplitude_next[user] = cfg_wdata[7:0];
          2'd1: phase_next[user] = cfg_wdata;
          2'd2: frequency_next[user] = cfg_wdata;
          default: timing_next[user] = cfg_wdata[3:0];
        endcase
      end
    end
  end

  // The first carrier step is added here rather than in the NCO, to take one adder out of its
  // restart path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= '0;
      entry_phase <= '0;
      frequency <= '0;
      timing <= '0;
    end else begin
      for (int user = 0; user < 8; user++) begin
        amplitude[user] <= amplitude_next[user];
        entry_phase[user] <= (20'(phase_next[user]) << 4) + 20'($signed(frequency_next[user]));
        frequency[user] <= frequency_next[user];
        timing[user] <= timing_next[user];
      end
    end
  end

endmodule
