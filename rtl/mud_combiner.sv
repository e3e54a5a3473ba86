// Lane sum of the two engines and the add-back of each engine's own user.
module mud_combiner
  import mud_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          pass_running,
  input  logic [13:0]                   pass_cycle,
  input  logic                          detection,

  input  logic [ENGINES-1:0][11:0]      regen_i,
  input  logic [ENGINES-1:0][11:0]      regen_q,
  input  logic [ENGINES-1:0]            regen_valid,
  input  logic [ENGINES-1:0][1:0]       regen_slot,

  input  logic signed [13:0]            residual_i,     // lane input register
  input  logic signed [13:0]            residual_q,

  output logic                          sum_valid,
  output logic signed [12:0]            sum_i,
  output logic signed [12:0]            sum_q,
  output logic [ENGINES-1:0][14:0]      addback_i,
  output logic [ENGINES-1:0][14:0]      addback_q
);

  // LANE SUM
  logic sum_window;

  assign sum_window = pass_running && !detection && (pass_cycle >= 14'(SUM_FIRST_CYCLE))
                      && (pass_cycle < 14'(SUM_FIRST_CYCLE + PASS_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_window;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= 13'($signed(regen_i[0])) + 13'($signed(regen_i[1]));
    sum_q <= 13'($signed(regen_q[0])) + 13'($signed(regen_q[1]));
  end

  // RESIDUAL DISTRIBUTION
  logic signed [13:0] distributed_i;
  logic signed [13:0] distributed_q;

  always_ff @(posedge clk) begin
    distributed_i <= residual_i;
    distributed_q <= residual_q;
  end

  // ADD-BACK
  // r reaches the add-back ADDBACK_DELAY cycles after its register, when the distribution
  // register holds the same sample of the residual.
  logic [13:0] addback_cycle;
  logic        addback_window;

  assign addback_cycle = pass_cycle - 14'(ADDBACK_FIRST_CYCLE);
  assign addback_window = pass_running && detection && (pass_cycle >= 14'(ADDBACK_FIRST_CYCLE))
                          && (addback_cycle < 14'(PASS_CYCLES));

  for (genvar e = 0; e < ENGINES; e++) begin : g_addback
    logic [ADDBACK_DELAY-1:0][11:0] delayed_i;
    logic [ADDBACK_DELAY-1:0][11:0] delayed_q;
    logic [ADDBACK_DELAY-1:0]       delayed_valid;
    logic [ADDBACK_DELAY-1:0][1:0]  delayed_slot;
    logic signed [11:0]             own_i;
    logic signed [11:0]             own_q;

    assign own_i = delayed_i[ADDBACK_DELAY-1];
    assign own_q = delayed_q[ADDBACK_DELAY-1];

    always_ff @(posedge clk) begin
      delayed_i <= {delayed_i[ADDBACK_DELAY-2:0], regen_i[e]};
      delayed_q <= {delayed_q[ADDBACK_DELAY-2:0], regen_q[e]};
      delayed_valid <= {delayed_valid[ADDBACK_DELAY-2:0], regen_valid[e]};
      delayed_slot <= {delayed_slot[ADDBACK_DELAY-2:0], regen_slot[e]};
      addback_i[e] <= 15'(distributed_i) + 15'(own_i);
      addback_q[e] <= 15'(distributed_q) + 15'(own_q);
    end

    // Sample 0 has no regenerated value, and every later sample must meet its own slot.
    // Checked out of reset only, as the other checks are: a random start can hold a pass
    // state until the first clock edge in reset clears it.
    always @(posedge clk) begin
      if (rst_n && addback_window) begin
        assert (delayed_valid[ADDBACK_DELAY-1] == (addback_cycle >= 14'(SLOTS)))
          else $error("engine %0d regeneration is not aligned with residual cycle %0d", e, addback_cycle);
        assert (!delayed_valid[ADDBACK_DELAY-1] || delayed_slot[ADDBACK_DELAY-1] == addback_cycle[1:0])
          else $error("engine %0d regeneration slot differs from residual cycle %0d", e, addback_cycle);
      end
    end
  end

endmodule
