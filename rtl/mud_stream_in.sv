// Sample stream input: framing on stream_clk, packing into the record store on clk.
module mud_stream_in
  import mud_pkg::*;
(
  input  logic        test_mode,

  // STREAM DOMAIN
  input  logic        stream_clk,
  input  logic        stream_rst_n,       // from the stream reset synchronizer
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,              // from the core reset synchronizer
  output logic        store_write,
  output logic        store_buffer,
  output logic [9:0]  store_word,
  output logic [59:0] store_data,
  input  logic        release_valid,      // a record's stage 3 has ended
  input  logic        release_buffer,
  output logic [1:0]  full,
  output logic        fill_buffer,
  output logic        drop
);

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  localparam int ENTRY_BITS = 2 + 2 * SAMPLE_BITS;

  // RESET VIEWS
  logic core_running_seen;
  logic core_clear;
  logic ready_core_rst_n;
  logic ready_rst_n;
  logic stream_running_seen;
  logic stream_clear;

  mud_sync u_core_reset_view (
    .clk      (stream_clk),
    .rst_n    (stream_rst_n),
    .data_in  (rst_n),
    .data_out (core_running_seen)
  );

  // tready alone is also cleared asynchronously by the core reset, so that
  // it drops in the same cycle as rst_n rather than two stream edges later.
  mud_reset_sync u_ready_reset_sync (
    .clk        (stream_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ready_core_rst_n)
  );

  mud_sync u_stream_reset_view (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (stream_rst_n),
    .data_out (stream_running_seen)
  );

  assign core_clear = !core_running_seen;
  assign ready_rst_n = stream_rst_n && ready_core_rst_n;
  assign stream_clear = !stream_running_seen;

  // FIFO
  logic                           write_enable;
  logic [ENTRY_BITS-1:0]          write_entry;
  logic [STREAM_FIFO_ADDR_BITS:0] write_level;
  logic                           status_seen;
  logic                           read_status;
  logic                           read_valid;
  logic [ENTRY_BITS-1:0]          read_entry;
  logic                           read_take;

  mud_stream_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_fifo (
    .test_mode    (test_mode),
    .write_clk    (stream_clk),
    .write_rst_n  (stream_rst_n),
    .write_clear  (core_clear),
    .write_enable (write_enable),
    .write_data   (write_entry),
    .write_level  (write_level),
    .status_seen  (status_seen),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_clear   (stream_clear),
    .read_take    (read_take),
    .read_status  (read_status),
    .read_valid   (read_valid),
    .read_data    (read_entry)
  );

  // FRAMING
  logic        beat;
  logic        last_beat;
  logic [11:0] beat_count;
  logic        discard;
  logic        hold;
  logic [1:0]  kind;
  logic        hold_next;
  logic        discard_next;

  assign beat = s_axis_tvalid && s_axis_tready;
  assign last_beat = beat_count == 12'(RECORD_SAMPLES - 1);

  always_comb begin
    if (s_axis_tlast && last_beat) begin
      kind = KIND_LAST;
    end else if (s_axis_tlast || last_beat) begin
      kind = KIND_DROP;
    end else begin
      kind = KIND_SAMPLE;
    end
  end

  assign write_enable = beat && !discard;
  assign write_entry = {kind, s_axis_tdata[16+SAMPLE_BITS-1:16], s_axis_tdata[SAMPLE_BITS-1:0]};

  always_comb begin
    hold_next = hold;
    if (write_enable && kind == KIND_LAST) begin
      hold_next = 1'b1;
    end else if (write_level == '0 && status_seen) begin
      hold_next = 1'b0;
    end

    discard_next = discard;
    if (beat && discard && s_axis_tlast) begin
      discard_next = 1'b0;
    end else if (write_enable && !s_axis_tlast && last_beat) begin
      discard_next = 1'b1;
    end
  end

  always_ff @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      beat_count <= '0;
      discard <= 1'b0;
      hold <= 1'b1;
    end else if (core_clear) begin
      beat_count <= '0;
      discard <= 1'b0;
      hold <= 1'b1;
    end else begin
      if (write_enable) begin
        beat_count <= (kind == KIND_SAMPLE) ? beat_count + 12'd1 : 12'd0;
      end
      discard <= discard_next;
      hold <= hold_next;
    end
  end

  // READY
  // After a complete record the stream waits until the core has taken it and
  // reports the next buffer free, so tready is low while both buffers are full.
  always_ff @(posedge stream_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !core_clear && !hold_next
                       && (discard_next || write_level + (STREAM_FIFO_ADDR_BITS+1)'(write_enable) < (STREAM_FIFO_ADDR_BITS+1)'(STREAM_FIFO_DEPTH));
    end
  end

  // ENTRY REGISTER
  logic                  entry_clk;
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;

  assign read_take = read_valid && !stream_clear;

  mud_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (read_take),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= read_entry;
  end

  // PACKING
  logic [1:0]  slot;
  logic [9:0]  word;
  logic [39:0] packed_samples;
  logic        sample_entry;
  logic        last_entry;
  logic        drop_entry;
  logic        stream_clear_last;
  logic        partial;

  assign sample_entry = entry_valid && entry[ENTRY_BITS-1:ENTRY_BITS-2] != KIND_DROP;
  assign last_entry = entry_valid && entry[ENTRY_BITS-1:ENTRY_BITS-2] == KIND_LAST;
  assign drop_entry = entry_valid && entry[ENTRY_BITS-1:ENTRY_BITS-2] == KIND_DROP;
  assign partial = slot != 2'd0 || word != 10'd0 || entry_valid || read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      slot <= '0;
      word <= '0;
      stream_clear_last <= 1'b0;
      drop <= 1'b0;
    end else begin
      stream_clear_last <= stream_clear;
      drop <= drop_entry || (stream_clear && !stream_clear_last && partial);
      if (stream_clear) begin
        entry_valid <= 1'b0;
        slot <= '0;
        word <= '0;
      end else begin
        entry_valid <= read_take;
        if (drop_entry) begin
          slot <= '0;
          word <= '0;
        end else if (sample_entry) begin
          slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          if (slot == 2'd2) begin
            word <= word + 10'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_entry && slot == 2'd0) begin
      packed_samples[19:0] <= entry[19:0];
    end
    if (sample_entry && slot == 2'd1) begin
      packed_samples[39:20] <= entry[19:0];
    end
  end

  assign store_write = sample_entry && slot == 2'd2;
  assign store_buffer = fill_buffer;
  assign store_word = word;
  assign store_data = {entry[19:0], packed_samples};

  // BUFFERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      fill_buffer <= 1'b0;
    end else begin
      if (last_entry) begin
        full[fill_buffer] <= 1'b1;
        fill_buffer <= !fill_buffer;
      end
      if (release_valid) begin
        full[release_buffer] <= 1'b0;
      end
    end
  end

  assign read_status = !full[fill_buffer] && !last_entry;

endmodule
