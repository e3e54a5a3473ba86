// Parameter sets of the lane's eight users, with the gain derived from each amplitude.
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
  output logic [7:0][15:0]     phase,
  output logic [7:0][15:0]     frequency,
  output logic [7:0][3:0]      timing,
  output logic [7:0][15:0]     gain
);

  // Entries are addressed by {set, user}.
  logic [7:0]  amplitude_store [16];
  logic [15:0] phase_store [16];
  logic [15:0] frequency_store [16];
  logic [3:0]  timing_store [16];
  logic [15:0] gain_store [16];
  logic [3:0]  entry;

  assign entry = {cfg_set, cfg_user};

  // GAIN LOOKUP
  // The gain is looked up from the registered write data and stored one cycle after the
  // amplitude. A set is never in use while it is written, and the gain is not read back, so the
  // extra cycle is not seen.
  logic [15:0] table_gain;
  logic [15:0] written_gain;
  logic        gain_write;
  logic [3:0]  gain_entry;

  mud_gain_table u_gain_table (
    .amplitude (cfg_wdata[7:0]),
    .gain      (table_gain)
  );

  always_ff @(posedge clk) begin
    written_gain <= table_gain;
    gain_entry <= entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_write <= 1'b0;
    end else begin
      gain_write <= cfg_write && (cfg_field == 2'd0);
    end
  end

  // WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        amplitude_store[i] <= 8'd0;
        phase_store[i] <= 16'd0;
        frequency_store[i] <= 16'd0;
        timing_store[i] <= 4'd0;
        gain_store[i] <= 16'd0;
      end
    end else begin
      if (cfg_write) begin
        case (cfg_field)
          2'd0: amplitude_store[entry] <= cfg_wdata[7:0];
          2'd1: phase_store[entry] <= cfg_wdata;
          2'd2: frequency_store[entry] <= cfg_wdata;
          default: timing_store[entry] <= cfg_wdata[3:0];
        endcase
      end
      if (gain_write) begin
        gain_store[gain_entry] <= written_gain;
      end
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
  always_comb begin
    for (int user = 0; user < 8; user++) begin
      amplitude[user] = amplitude_store[{active_set, 3'(user)}];
      phase[user] = phase_store[{active_set, 3'(user)}];
      frequency[user] = frequency_store[{active_set, 3'(user)}];
      timing[user] = timing_store[{active_set, 3'(user)}];
      gain[user] = gain_store[{active_set, 3'(user)}];
    end
  end

endmodule
