// Residual buffer: three 512x64 banks holding two residual samples a word.
module mud_residual_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // WRITE FROM THE ADDER TREE
  input  logic        write_valid,
  input  logic [10:0] write_word,
  input  logic [55:0] write_data,

  // READ FOR THE BROADCAST
  input  logic        read_valid,
  input  logic [10:0] read_word,
  output logic [55:0] read_data      // from two cycles after read_valid to two cycles after the next
);

  // BANK SELECTS
  logic [2:0]  select;
  logic [2:0]  write;
  logic [8:0]  address [3];
  logic [63:0] bank_data [3];

  for (genvar b = 0; b < 3; b++) begin : gen_select
    assign write[b] = write_valid && write_word[10:9] == b;
    assign select[b] = write[b] || (read_valid && read_word[10:9] == b);
    assign address[b] = write[b] ? write_word[8:0] : read_word[8:0];
  end

  // BANKS
  mud_sram_512x64 u_bank_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({8'd0, write_data}),
    .read_data  (bank_data[0])
  );

  mud_sram_512x64 u_bank_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({8'd0, write_data}),
    .read_data  (bank_data[1])
  );

  mud_sram_512x64 u_bank_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select[2]),
    .write      (write[2]),
    .address    (address[2]),
    .write_data ({8'd0, write_data}),
    .read_data  (bank_data[2])
  );

  // READ DATA REGISTERS
  logic [2:0]  reading;
  logic [1:0]  last_bank;
  logic [2:0][55:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      last_bank <= '0;
    end else begin
      reading <= select & ~write;
      for (int b = 0; b < 3; b++) begin
        if (reading[b]) begin
          last_bank <= 2'(b);
        end
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : gen_held
    logic held_clk;

    mud_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (reading[b]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held[b] <= bank_data[b][55:0];
    end
  end

  always_comb begin
    case (last_bank)
      2'd0:    read_data = held[0];
      2'd1:    read_data = held[1];
      default: read_data = held[2];
    endcase
  end

  // ACCESS CHECK
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && read_valid))
        else $error("residual buffer read and written in the same cycle");
    end
  end

endmodule
