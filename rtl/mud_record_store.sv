// Record store: two record buffers of two 512x64 banks each.
module mud_record_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // WRITE FROM THE STREAM INPUT
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [9:0]  write_word,
  input  logic [59:0] write_data,

  // READ FOR THE ADDER TREE
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [9:0]  read_word,
  output logic [59:0] read_data       // from two cycles after read_valid to two cycles after the next
);

  // BANK SELECTS
  logic [1:0]  write_bank;
  logic [1:0]  read_bank;
  logic [3:0]  select;
  logic [3:0]  write;
  logic [8:0]  address [4];
  logic [63:0] bank_data [4];

  assign write_bank = {write_buffer, write_word[9]};
  assign read_bank = {read_buffer, read_word[9]};

  for (genvar b = 0; b < 4; b++) begin : gen_select
    assign write[b] = write_valid && write_bank == b;
    assign select[b] = write[b] || (read_valid && read_bank == b);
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
    .write_data ({4'd0, write_data}),
    .read_data  (bank_data[0])
  );

  mud_sram_512x64 u_bank_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({4'd0, write_data}),
    .read_data  (bank_data[1])
  );

  mud_sram_512x64 u_bank_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select[2]),
    .write      (write[2]),
    .address    (address[2]),
    .write_data ({4'd0, write_data}),
    .read_data  (bank_data[2])
  );

  mud_sram_512x64 u_bank_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select[3]),
    .write      (write[3]),
    .address    (address[3]),
    .write_data ({4'd0, write_data}),
    .read_data  (bank_data[3])
  );

  // READ DATA REGISTERS
  logic [3:0]  reading;
  logic [1:0]  last_bank;
  logic [3:0][59:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      last_bank <= '0;
    end else begin
      reading <= select & ~write;
      for (int b = 0; b < 4; b++) begin
        if (reading[b]) begin
          last_bank <= 2'(b);
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_held
    logic held_clk;

    mud_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (reading[b]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held[b] <= bank_data[b][59:0];
    end
  end

  assign read_data = held[last_bank];

endmodule
