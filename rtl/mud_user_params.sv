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

  logic [1:0][7:0][7:0]  amplitude_set;
  logic [1:0][7:0][15:0] phase_set;
  logic [1:0][7:0][15:0] frequency_set;
  logic [1:0][7:0][3:0]  timing_set;
  logic [1:0][7:0][15:0] gain_set;
  logic [15:0]           written_gain;

  // WRITE
  mud_gain_table u_gain_table (
    .amplitude (cfg_wdata[7:0]),
    .gain      (written_gain)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_set <= '0;
      phase_set <= '0;
      frequency_set <= '0;
      timing_set <= '0;
      gain_set <= '0;
    end else if (cfg_write) begin
      case (cfg_field)
        2'd0: begin
          amplitude_set[cfg_set][cfg_user] <= cfg_wdata[7:0];
          gain_set[cfg_set][cfg_user] <= written_gain;
        end
        2'd1: phase_set[cfg_set][cfg_user] <= cfg_wdata;
        2'd2: frequency_set[cfg_set][cfg_user] <= cfg_wdata;
        default: timing_set[cfg_set][cfg_user] <= cfg_wdata[3:0];
      endcase
    end
  end

  // READ BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 16'd0;
    end else begin
      case (cfg_field)
        2'd0: cfg_rdata <= {8'd0, amplitude_set[cfg_set][cfg_user]};
        2'd1: cfg_rdata <= phase_set[cfg_set][cfg_user];
        2'd2: cfg_rdata <= frequency_set[cfg_set][cfg_user];
        default: cfg_rdata <= {12'd0, timing_set[cfg_set][cfg_user]};
      endcase
    end
  end

  // ACTIVE SET
  assign amplitude = amplitude_set[active_set];
  assign phase = phase_set[active_set];
  assign frequency = frequency_set[active_set];
  assign timing = timing_set[active_set];
  assign gain = gain_set[active_set];

endmodule
