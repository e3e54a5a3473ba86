// Asynchronous FIFO from stream_clk to clk with Gray pointers.
module mud_stream_fifo
  import mud_pkg::*;
#(
  parameter int WIDTH = 22
) (
  input  logic                           test_mode,

  // WRITE SIDE, stream_clk
  input  logic                           write_clk,
  input  logic                           write_rst_n,
  input  logic                           write_clear,   // synchronous
  input  logic                           write_enable,
  input  logic [WIDTH-1:0]               write_data,
  output logic [STREAM_FIFO_ADDR_BITS:0] write_level,   // entries in use as seen from the write side
  output logic                           status_seen,   // read_status after the crossing

  // READ SIDE, clk
  input  logic                           read_clk,
  input  logic                           read_rst_n,
  input  logic                           read_clear,    // synchronous
  input  logic                           read_take,
  input  logic                           read_status,   // must include every entry taken before this cycle
  output logic                           read_valid,
  output logic [WIDTH-1:0]               read_data
);

  localparam int A = STREAM_FIFO_ADDR_BITS;

  function automatic logic [A:0] to_gray(input logic [A:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [A:0] from_gray(input logic [A:0] gray);
    logic [A:0] binary;
    binary[A] = gray[A];
    for (int i = A - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // STORAGE
  logic [STREAM_FIFO_DEPTH-1:0][WIDTH-1:0] entry;
  logic [A:0]       write_pointer;
  logic [A:0]       write_gray;

  for (genvar e = 0; e < STREAM_FIFO_DEPTH; e++) begin : gen_entry
    logic entry_select;
    logic entry_clk;

    assign entry_select = write_enable && write_pointer[A-1:0] == A'(e);

    mud_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (entry_select),
      .rst_n     (write_rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= write_data;
    end
  end

  // WRITE POINTER
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + (A+1)'(write_enable);
      write_gray <= to_gray(write_pointer + (A+1)'(write_enable));
    end
  end

  // READ POINTER AND STATUS INTO THE WRITE SIDE
  // A value is taken only when two consecutive samples agree, so a pointer
  // cleared by an asynchronous reset in the other domain is never half seen.
  logic [A:0]   read_gray;
  logic         read_status_sent;
  logic [A+1:0] returned;
  logic [A+1:0] returned_sync;
  logic [A+1:0] returned_last;
  logic [A+1:0] returned_taken;

  assign returned = {read_status_sent, read_gray};

  for (genvar b = 0; b <= A + 1; b++) begin : gen_return_sync
    mud_sync u_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (returned[b]),
      .data_out (returned_sync[b])
    );
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      returned_last <= '0;
      returned_taken <= '0;
    end else if (write_clear) begin
      returned_last <= '0;
      returned_taken <= '0;
    end else begin
      returned_last <= returned_sync;
      if (returned_sync == returned_last) begin
        returned_taken <= returned_sync;
      end
    end
  end

  assign write_level = write_pointer - from_gray(returned_taken[A:0]);
  assign status_seen = returned_taken[A+1];

  // WRITE POINTER INTO THE READ SIDE
  logic [A:0] read_pointer;
  logic [A:0] written_sync;
  logic [A:0] written_last;
  logic [A:0] written_taken;

  for (genvar b = 0; b <= A; b++) begin : gen_write_sync
    mud_sync u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[b]),
      .data_out (written_sync[b])
    );
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      written_last <= '0;
      written_taken <= '0;
    end else if (read_clear) begin
      written_last <= '0;
      written_taken <= '0;
    end else begin
      written_last <= written_sync;
      if (written_sync == written_last) begin
        written_taken <= written_sync;
      end
    end
  end

  // READ SIDE
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_status_sent <= 1'b0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_status_sent <= 1'b0;
    end else begin
      read_pointer <= read_pointer + (A+1)'(read_take);
      read_gray <= to_gray(read_pointer);
      read_status_sent <= read_status;
    end
  end

  assign read_valid = from_gray(written_taken) != read_pointer;
  assign read_data = entry[read_pointer[A-1:0]];

endmodule
