// Soft-symbol bank of one engine, shared by its writes, its prefetch and the read-out.
module mud_soft_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        fetch_valid,
  input  logic [1:0]  fetch_slot,
  input  logic [8:0]  fetch_address,

  input  logic        dec_request,
  input  logic [8:0]  dec_address,

  output logic [63:0] read_data,
  output logic        fill_valid,
  output logic [1:0]  fill_slot,
  output logic        dec_valid,
  output logic        busy
);

  // REQUESTS
  logic [3:0]      fetch_pending;
  logic [3:0][8:0] fetch_target;
  logic            dec_pending;
  logic [8:0]      dec_target;

  // ARBITRATION
  // Writes go first, then prefetch reads in slot order, then the read-out.
  logic       grant_fetch;
  logic       grant_dec;
  logic [1:0] fetch_pick;
  logic [8:0] address_pick;

  assign fetch_pick = fetch_pending[0] ? 2'd0 : fetch_pending[1] ? 2'd1 : fetch_pending[2] ? 2'd2 : 2'd3;

  always_comb begin
    grant_fetch = !write_valid && (fetch_pending != 4'd0);
    grant_dec = !write_valid && (fetch_pending == 4'd0) && dec_pending;
    if (write_valid) begin
      address_pick = write_address;
    end else if (grant_fetch) begin
      address_pick = fetch_target[fetch_pick];
    end else begin
      address_pick = dec_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 4'd0;
      dec_pending <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (fetch_valid && fetch_slot == 2'(i)) begin
          fetch_pending[i] <= 1'b1;
        end else if (grant_fetch && fetch_pick == 2'(i)) begin
          fetch_pending[i] <= 1'b0;
        end
      end
      if (dec_request) begin
        dec_pending <= 1'b1;
      end else if (grant_dec) begin
        dec_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetch_target[fetch_slot] <= fetch_address;
    end
    if (dec_request) begin
      dec_target <= dec_address;
    end
  end

  // MACRO INPUTS
  logic        sram_select;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_select <= write_valid || grant_fetch || grant_dec;
      sram_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= address_pick;
    sram_write_data <= write_data;
  end

  mud_sram_512x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (sram_select),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // READ DATA
  // Every data bit goes from the macro pin straight into this register, without an enable,
  // because the slow-corner access time leaves no room for logic. The macro holds its output
  // between reads, and the tags below say whose word the register holds.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  logic [2:0]      fetch_tag;
  logic [2:0]      dec_tag;
  logic [2:0][1:0] slot_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tag <= 3'd0;
      dec_tag <= 3'd0;
    end else begin
      fetch_tag <= {fetch_tag[1:0], grant_fetch};
      dec_tag <= {dec_tag[1:0], grant_dec};
    end
  end

  always_ff @(posedge clk) begin
    slot_tag <= {slot_tag[1:0], fetch_pick};
  end

  assign fill_valid = fetch_tag[2];
  assign fill_slot = slot_tag[2];
  assign dec_valid = dec_tag[2];
  assign busy = (fetch_pending != 4'd0) || dec_pending || sram_select || (fetch_tag != 3'd0) || (dec_tag != 3'd0);

endmodule
