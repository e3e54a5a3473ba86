// AXI4-Lite slave on axil_clk, control and status registers and the lane configuration bus on clk.
module mud_axil_regs
  import mud_pkg::*;
(
  input  logic                   test_mode,

  // AXI4-LITE, axil_clk
  input  logic                   axil_clk,
  input  logic                   axil_rst_n,         // from the AXI4-Lite reset synchronizer
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // CORE, clk
  input  logic                   clk,
  input  logic                   rst_n,              // from the core reset synchronizer
  input  logic                   phase_mismatch,
  input  logic                   running,
  input  logic                   running_buffer,
  input  logic                   release_valid,
  input  logic                   drop_event,
  input  logic [1:0]             full,
  input  logic                   fill_buffer,
  input  logic                   readout_busy,
  input  logic [16:0]            record_cycles,
  input  logic [15:0]            records_finished,
  input  logic [15:0]            records_dropped,
  output logic [1:0]             ready,
  output logic                   drop,

  // LANE CONFIGURATION PORTS
  output logic [LANES-1:0]       cfg_write,
  output logic                   cfg_set,
  output logic [2:0]             cfg_user,
  output logic [1:0]             cfg_field,
  output logic [15:0]            cfg_wdata,
  input  logic [LANES-1:0][15:0] cfg_rdata,
  output logic [LANES-1:0]       cfg_lanes           // lanes that must be clocked for the access
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic core_target(input logic [11:2] address);
    return (address >= 10'd1 && address <= 10'd4) || address[11:10] == 2'b01;
  endfunction

  // CORE RESET AS SEEN ON AXIL_CLK
  logic core_up_seen;
  logic core_in_reset;

  mud_sync u_core_reset_view (
    .clk      (axil_clk),
    .rst_n    (axil_rst_n),
    .data_in  (rst_n),
    .data_out (core_up_seen)
  );

  assign core_in_reset = !core_up_seen;

  // REQUEST TO THE CORE
  // The core takes a request that it saw on two consecutive edges and raises
  // ack, which is held until it sees the request low on two edges.
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [15:0] request_wdata;
  logic [1:0]  request_wstrb;
  logic        ack;
  logic        ack_slverr;
  logic [31:0] ack_rdata;
  logic        ack_first;
  logic        ack_second;
  logic        channel_free;
  logic        channel_done;
  logic        channel_abort;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      ack_first <= 1'b1;
      ack_second <= 1'b1;
    end else begin
      ack_first <= ack;
      ack_second <= ack_first;
    end
  end

  assign channel_free = !request && !ack_first && !ack_second;
  assign channel_done = request && ack_first && ack_second;
  assign channel_abort = request && core_in_reset;

  // WRITE CHANNEL
  logic        aw_held;
  logic        w_held;
  logic [11:2] aw_address;
  logic [15:0] w_data;
  logic [1:0]  w_strobe;
  logic        write_wait;
  logic        write_ready;
  logic        write_dispatch;
  logic        write_respond;
  logic        write_error;
  logic        aw_held_next;
  logic        w_held_next;

  assign write_ready = aw_held && w_held && !write_wait && !s_axil_bvalid;
  assign write_dispatch = write_ready && core_target(aw_address) && !core_in_reset && channel_free;

  always_comb begin
    write_respond = 1'b0;
    write_error = 1'b0;
    if (write_wait) begin
      write_respond = channel_abort || channel_done;
      write_error = channel_abort || ack_slverr;
    end else if (write_ready && !core_target(aw_address)) begin
      write_respond = 1'b1;
    end else if (write_ready && core_in_reset) begin
      write_respond = 1'b1;
      write_error = 1'b1;
    end
  end

  assign aw_held_next = (aw_held || (s_axil_awvalid && s_axil_awready)) && !(s_axil_bvalid && s_axil_bready);
  assign w_held_next = (w_held || (s_axil_wvalid && s_axil_wready)) && !(s_axil_bvalid && s_axil_bready);

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      write_wait <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_awready <= !aw_held_next;
      s_axil_wready <= !w_held_next;
      if (write_dispatch) begin
        write_wait <= 1'b1;
      end else if (write_respond) begin
        write_wait <= 1'b0;
      end
      if (write_respond) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata[15:0];
      w_strobe <= s_axil_wstrb[1:0];
    end
  end

  // READ CHANNEL
  logic        ar_held;
  logic [11:2] ar_address;
  logic        read_wait;
  logic        read_ready;
  logic        read_dispatch;
  logic        read_respond;
  logic        ar_held_next;

  assign read_ready = ar_held && !read_wait && !s_axil_rvalid;
  assign read_dispatch = read_ready && core_target(ar_address) && !core_in_reset && channel_free && !write_dispatch;
  assign read_respond = read_wait ? (channel_abort || channel_done) : (read_ready && (!core_target(ar_address) || core_in_reset));
  assign ar_held_next = (ar_held || (s_axil_arvalid && s_axil_arready)) && !(s_axil_rvalid && s_axil_rready);

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      ar_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      read_wait <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      s_axil_arready <= !ar_held_next;
      if (read_dispatch) begin
        read_wait <= 1'b1;
      end else if (read_respond) begin
        read_wait <= 1'b0;
      end
      if (read_respond) begin
        s_axil_rvalid <= 1'b1;
        if (read_wait) begin
          s_axil_rresp <= (channel_abort || ack_slverr) ? SLVERR : OKAY;
        end else begin
          s_axil_rresp <= core_target(ar_address) ? SLVERR : OKAY;
        end
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_address <= s_axil_araddr[11:2];
    end
    if (read_respond) begin
      if (read_wait && !channel_abort) begin
        s_axil_rdata <= ack_rdata;
      end else if (!read_wait && ar_address == 10'd0) begin
        s_axil_rdata <= BLOCK_ID;
      end else begin
        s_axil_rdata <= '0;
      end
    end
  end

  // CHANNEL REGISTERS
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      request <= 1'b0;
    end else if (write_dispatch || read_dispatch) begin
      request <= 1'b1;
    end else if (channel_done || channel_abort) begin
      request <= 1'b0;
    end
  end

  // Not reset, so that an AXI4-Lite reset never changes a request that the
  // core may already have taken.
  always_ff @(posedge axil_clk) begin
    if (write_dispatch) begin
      request_write <= 1'b1;
      request_address <= aw_address;
      request_wdata <= w_data[15:0];
      request_wstrb <= w_strobe[1:0];
    end else if (read_dispatch) begin
      request_write <= 1'b0;
      request_address <= ar_address;
    end
  end

  // CORE SIDE OF THE CHANNEL
  logic request_first;
  logic request_second;
  logic commit;
  logic cfg_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_first <= 1'b0;
      request_second <= 1'b0;
    end else begin
      request_first <= request;
      request_second <= request_first;
    end
  end

  assign commit = request_first && request_second && !ack && !cfg_active;

  // DECODE
  logic       param_access;
  logic       param_blocked;
  logic       status_write;
  logic       ready_write;
  logic [2:0] status_clear;
  logic [1:0] ready_set;

  assign param_access = commit && request_address[11:10] == 2'b01;
  assign param_blocked = request_write && (ready[request_address[9]] || (running && running_buffer == request_address[9]));
  assign status_write = commit && request_write && request_address == 10'd1;
  assign ready_write = commit && request_write && request_address == 10'd2;
  assign status_clear = status_write ? request_wdata[2:0] & {3{request_wstrb[0]}} : 3'd0;
  assign ready_set = ready_write ? request_wdata[1:0] & {2{request_wstrb[0]}} : 2'd0;

  // CONTROL AND STATUS
  logic       core_reset;
  logic       phase_error;
  logic [1:0] ready_clear;

  always_comb begin
    ready_clear = '0;
    if (release_valid) begin
      ready_clear[running_buffer] = 1'b1;
    end
    if (drop_event) begin
      ready_clear = ready_clear | ~({1'b0, running} << running_buffer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b1;
      phase_error <= 1'b0;
      drop <= 1'b0;
      ready <= '0;
    end else begin
      core_reset <= core_reset && !status_clear[0];
      phase_error <= (phase_error && !status_clear[1]) || phase_mismatch;
      drop <= (drop && !status_clear[2]) || drop_event;
      ready <= (ready & ~ready_clear) | ready_set;
    end
  end

  // CONFIGURATION ACCESS
  // The lane gate is opened first and the access waits GATE_MARGIN cycles,
  // reading the field in the meantime so that a byte write can be merged.
  logic [3:0]             cfg_count;
  logic [1:0]             cfg_lane;
  logic                   cfg_access_write;
  logic                   cfg_clk;
  logic [LANES-1:0][15:0] cfg_held;
  logic [15:0]            cfg_current;
  logic                   cfg_finish;

  mud_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_active),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_held <= cfg_rdata;
  end

  assign cfg_current = cfg_held[cfg_lane];
  assign cfg_finish = cfg_active && cfg_count == 4'(GATE_MARGIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_active <= 1'b0;
      cfg_count <= '0;
      cfg_lane <= '0;
      cfg_access_write <= 1'b0;
      cfg_write <= '0;
      cfg_set <= 1'b0;
      cfg_user <= '0;
      cfg_field <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= '0;
      if (param_access && !param_blocked) begin
        cfg_active <= 1'b1;
        cfg_count <= '0;
        cfg_lane <= request_address[8:7];
        cfg_access_write <= request_write;
        cfg_set <= request_address[9];
        cfg_user <= request_address[6:4];
        cfg_field <= request_address[3:2];
      end else if (cfg_finish) begin
        cfg_active <= 1'b0;
        if (cfg_access_write) begin
          cfg_write[cfg_lane] <= 1'b1;
          cfg_wdata[15:8] <= request_wstrb[1] ? request_wdata[15:8] : cfg_current[15:8];
          cfg_wdata[7:0] <= request_wstrb[0] ? request_wdata[7:0] : cfg_current[7:0];
        end
      end else if (cfg_active) begin
        cfg_count <= cfg_count + 4'd1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_cfg_lane
    assign cfg_lanes[l] = cfg_active && cfg_lane == l;
  end

  // RESPONSE
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      10'd1:   read_value = {24'd0, readout_busy, fill_buffer, full, running, drop, phase_error, core_reset};
      10'd2:   read_value = {30'd0, ready};
      10'd3:   read_value = {15'd0, record_cycles};
      10'd4:   read_value = {records_dropped, records_finished};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      ack_slverr <= 1'b0;
      ack_rdata <= '0;
    end else begin
      if (commit && !param_access) begin
        ack <= 1'b1;
        ack_slverr <= 1'b0;
        ack_rdata <= request_write ? 32'd0 : read_value;
      end else if (param_access && param_blocked) begin
        ack <= 1'b1;
        ack_slverr <= 1'b1;
        ack_rdata <= '0;
      end else if (cfg_finish) begin
        ack <= 1'b1;
        ack_slverr <= 1'b0;
        ack_rdata <= {16'd0, cfg_current};
      end else if (ack && !request_first && !request_second) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
