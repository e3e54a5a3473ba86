Reset crossings of mud_stream_fifo, mud_stream_in and mud_axil_regs, and the bench runs that test them.
Applied to a copy of rtl/ and tb/ by scripts/eco_source.py (make eco-source).

diff --git a/rtl/mud_axil_regs.sv b/rtl/mud_axil_regs.sv
index a6c1e07..253e5b3 100644
--- a/rtl/mud_axil_regs.sv
+++ b/rtl/mud_axil_regs.sv
@@ -73,8 +73,10 @@ module mud_axil_regs
   assign core_in_reset = !core_up_seen;
 
   // REQUEST TO THE CORE
-  // The core takes a request that it saw on two consecutive edges and raises
-  // ack, which is held until it sees the request low on two edges.
+  // Each side takes the other's level from the second and third stages of
+  // its synchronizer. The core takes a request that it saw on two
+  // consecutive edges and raises ack, which is held until it sees the
+  // request low on two edges.
   logic        request;
   logic        request_write;
   logic [11:2] request_address;
@@ -85,6 +87,7 @@ module mud_axil_regs
   logic [31:0] ack_rdata;
   logic        ack_first;
   logic        ack_second;
+  logic        ack_third;
   logic        channel_free;
   logic        channel_done;
   logic        channel_abort;
@@ -93,14 +96,16 @@ module mud_axil_regs
     if (!axil_rst_n) begin
       ack_first <= 1'b1;
       ack_second <= 1'b1;
+      ack_third <= 1'b1;
     end else begin
       ack_first <= ack;
       ack_second <= ack_first;
+      ack_third <= ack_second;
     end
   end
 
-  assign channel_free = !request && !ack_first && !ack_second;
-  assign channel_done = request && ack_first && ack_second;
+  assign channel_free = !request && !ack_second && !ack_third;
+  assign channel_done = request && ack_second && ack_third;
   assign channel_abort = request && core_in_reset;
 
   // WRITE CHANNEL
@@ -260,6 +265,7 @@ module mud_axil_regs
   // CORE SIDE OF THE CHANNEL
   logic request_first;
   logic request_second;
+  logic request_third;
   logic commit;
   logic cfg_active;
 
@@ -267,13 +273,15 @@ module mud_axil_regs
     if (!rst_n) begin
       request_first <= 1'b0;
       request_second <= 1'b0;
+      request_third <= 1'b0;
     end else begin
       request_first <= request;
       request_second <= request_first;
+      request_third <= request_second;
     end
   end
 
-  assign commit = request_first && request_second && !ack && !cfg_active;
+  assign commit = request_second && request_third && !ack && !cfg_active;
 
   // DECODE
   logic       param_access;
@@ -399,25 +407,28 @@ module mud_axil_regs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ack <= 1'b0;
-      ack_slverr <= 1'b0;
-      ack_rdata <= '0;
     end else begin
-      if (commit && !param_access) begin
-        ack <= 1'b1;
-        ack_slverr <= 1'b0;
-        ack_rdata <= request_write ? 32'd0 : read_value;
-      end else if (param_access && param_blocked) begin
+      if ((commit && !param_access) || (param_access && param_blocked) || cfg_finish) begin
         ack <= 1'b1;
-        ack_slverr <= 1'b1;
-        ack_rdata <= '0;
-      end else if (cfg_finish) begin
-        ack <= 1'b1;
-        ack_slverr <= 1'b0;
-        ack_rdata <= {16'd0, cfg_current};
-      end else if (ack && !request_first && !request_second) begin
+      end else if (ack && !request_second && !request_third) begin
         ack <= 1'b0;
       end
     end
   end
 
+  // Not reset, so that a response taken as rst_n falls carries the value
+  // that the register held before the reset.
+  always_ff @(posedge clk) begin
+    if (commit && !param_access) begin
+      ack_slverr <= 1'b0;
+      ack_rdata <= request_write ? 32'd0 : read_value;
+    end else if (param_access && param_blocked) begin
+      ack_slverr <= 1'b1;
+      ack_rdata <= '0;
+    end else if (cfg_finish) begin
+      ack_slverr <= 1'b0;
+      ack_rdata <= {16'd0, cfg_current};
+    end
+  end
+
 endmodule
diff --git a/rtl/mud_stream_fifo.sv b/rtl/mud_stream_fifo.sv
index 6b1a01b..61b56b1 100644
--- a/rtl/mud_stream_fifo.sv
+++ b/rtl/mud_stream_fifo.sv
@@ -51,10 +51,12 @@ module mud_stream_fifo
 
     assign entry_select = write_enable && write_pointer[A-1:0] == A'(e);
 
+    // Shut during the stream reset, so that an entry whose pointer crossed
+    // before the reset keeps its word until the core side has cleared.
     mud_clock_gate u_entry_gate (
       .clk       (write_clk),
       .enable    (entry_select),
-      .rst_n     (write_rst_n),
+      .rst_n     (1'b1),
       .test_mode (test_mode),
       .gated_clk (entry_clk)
     );
@@ -65,11 +67,20 @@ module mud_stream_fifo
   end
 
   // WRITE POINTER
-  always_ff @(posedge write_clk or negedge write_rst_n) begin
-    if (!write_rst_n) begin
-      write_pointer <= '0;
-      write_gray <= '0;
-    end else if (write_clear) begin
+  // A stream reset or clear reaches the pointer through two write_clk edges.
+  // Nothing is written meanwhile, and the read side still sees the entries
+  // that were written before the reset when it clears.
+  logic pointer_clear;
+
+  mud_sync u_pointer_clear_sync (
+    .clk      (write_clk),
+    .rst_n    (1'b1),
+    .data_in  (!write_rst_n || write_clear),
+    .data_out (pointer_clear)
+  );
+
+  always_ff @(posedge write_clk) begin
+    if (pointer_clear) begin
       write_pointer <= '0;
       write_gray <= '0;
     end else begin
@@ -122,6 +133,7 @@ module mud_stream_fifo
   logic [A:0] written_sync;
   logic [A:0] written_last;
   logic [A:0] written_taken;
+  logic [A:0] written_shown;
 
   for (genvar b = 0; b <= A; b++) begin : gen_write_sync
     mud_sync u_sync (
@@ -164,7 +176,11 @@ module mud_stream_fifo
     end
   end
 
-  assign read_valid = from_gray(written_taken) != read_pointer;
+  // Nothing is taken during a clear, and read_valid then shows from the
+  // pointer's second stage whether entries written before a stream reset
+  // were left unread.
+  assign written_shown = read_clear ? written_sync : written_taken;
+  assign read_valid = from_gray(written_shown) != read_pointer;
   assign read_data = entry[read_pointer[A-1:0]];
 
 endmodule
diff --git a/rtl/mud_stream_in.sv b/rtl/mud_stream_in.sv
index 1359296..2a16e5c 100644
--- a/rtl/mud_stream_in.sv
+++ b/rtl/mud_stream_in.sv
@@ -35,8 +35,6 @@ module mud_stream_in
   // RESET VIEWS
   logic core_running_seen;
   logic core_clear;
-  logic ready_core_rst_n;
-  logic ready_rst_n;
   logic stream_running_seen;
   logic stream_clear;
 
@@ -47,15 +45,6 @@ module mud_stream_in
     .data_out (core_running_seen)
   );
 
-  // tready alone is also cleared asynchronously by the core reset, so that
-  // it drops in the same cycle as rst_n rather than two stream edges later.
-  mud_reset_sync u_ready_reset_sync (
-    .clk        (stream_clk),
-    .rst_n      (rst_n),
-    .test_mode  (test_mode),
-    .sync_rst_n (ready_core_rst_n)
-  );
-
   mud_sync u_stream_reset_view (
     .clk      (clk),
     .rst_n    (rst_n),
@@ -64,7 +53,6 @@ module mud_stream_in
   );
 
   assign core_clear = !core_running_seen;
-  assign ready_rst_n = stream_rst_n && ready_core_rst_n;
   assign stream_clear = !stream_running_seen;
 
   // FIFO
@@ -160,8 +148,10 @@ module mud_stream_in
   // READY
   // After a complete record the stream waits until the core has taken it and
   // reports the next buffer free, so tready is low while both buffers are full.
-  always_ff @(posedge stream_clk or negedge ready_rst_n) begin
-    if (!ready_rst_n) begin
+  // The core reset reaches tready only through u_core_reset_view, so tready
+  // falls at the third stream_clk edge after rst_n.
+  always_ff @(posedge stream_clk or negedge stream_rst_n) begin
+    if (!stream_rst_n) begin
       s_axis_tready <= 1'b0;
     end else begin
       s_axis_tready <= !core_clear && !hold_next
@@ -201,7 +191,9 @@ module mud_stream_in
   assign sample_entry = entry_valid && entry[ENTRY_BITS-1:ENTRY_BITS-2] != KIND_DROP;
   assign last_entry = entry_valid && entry[ENTRY_BITS-1:ENTRY_BITS-2] == KIND_LAST;
   assign drop_entry = entry_valid && entry[ENTRY_BITS-1:ENTRY_BITS-2] == KIND_DROP;
-  assign partial = slot != 2'd0 || word != 10'd0 || entry_valid || read_valid;
+  // A last entry completes its buffer even in the first cycle of a stream
+  // clear, so it is not counted as a cut.
+  assign partial = !last_entry && (slot != 2'd0 || word != 10'd0 || entry_valid || read_valid);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/tb/README.rst b/tb/README.rst
index 4f8c8d7..165c4de 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,7 +39,12 @@ Structure
 * The bench also checks that ``s_axis_tready`` is low while ``rst_n`` or
   ``stream_rst_n`` is low and on the two ``stream_clk`` edges after release,
   that ``m_axis_tvalid`` is low while ``rst_n`` is and while the sink expects
-  no record, and that ``m_axis`` holds its word while stalled.
+  no record, and that ``m_axis`` holds its word while stalled. Under ``rst_n``
+  alone ``s_axis_tready`` may stay high on the first three ``stream_clk``
+  edges after the fall, and it must not change between two ``stream_clk``
+  edges. It is sampled 10 ps after each edge, 1 ps after ``rst_n`` falls and
+  just before the next edge. Only the first four of these misses in a run are
+  printed, and the rest are counted in its verdict.
 * Parameters of a record are written into set ``b`` of its buffer, and then
   ``READY[b]`` is set, before the record streams in or while it does. The
   bench waits for ``READY[b]`` to clear before it reuses a set.
@@ -60,13 +65,18 @@ run                case      checks
 ``workload``       workload  four records back to back with the decision port always ready, every   4.5
                              word compared. ``RECORD_CYCLES`` is read after each record and the
                              largest is printed as ``FIGURE record_cycles``. Then 20,480 idle core
-                             cycles, printed as ``FIGURE idle_start_ns`` and ``idle_end_ns``.
+                             cycles, printed as ``FIGURE idle_start_ns`` and ``idle_end_ns``. The
+                             final beat of each record comes 20 ``stream_clk`` cycles after the one
+                             before it, and ``FULL0`` must rise on the sixth to tenth core edge
+                             after the first record's ``tlast`` handshake, found as
+                             2 x (first word of record 1) - (first word of record 2) - 17.
 ``stream_reset``   workload  a complete record kept in buffer 0 while twelve records into buffer 1  2.7
                              are cut by ``stream_rst_n`` (32 core cycles), each after a different
                              number of beats plus 0.37 of a core cycle more than the last, which
                              covers one four-cycle pointer transfer. ``DROP`` must be set each
                              time, no record starts while it is set, and two records are then
-                             checked. ``RECORD_COUNT`` shows 12 drops.
+                             checked. ``RECORD_COUNT`` shows 12 drops. Before that, records are
+                             cut after their final beat (see below).
 ``core_reset``     workload  ``rst_n`` in mid-read-out, in mid-record and in mid-stream. Accesses   2.9
                              in the first cycle after release, then ``READY`` clear, ``CORE_RESET``
                              set, and parameters and the finished count of ``RECORD_COUNT``
@@ -77,7 +87,11 @@ run                case      checks
                              reset and SLVERR for a write issued inside it, and a refused write
                              never lands. An OKAY must not rise later than one ``axil_clk`` period
                              after ``rst_n`` falls (see below). Reads of ``PARAM`` and ``STATUS``
-                             during the reset get SLVERR and ``ID`` reads OKAY.
+                             during the reset get SLVERR and ``ID`` reads OKAY. Before the offsets,
+                             ``rst_n`` alone falls 15% to 85% of a ``stream_clk`` period after an
+                             edge in 11 steps, in mid-record. After them, a ``STATUS`` read of 0x04
+                             meets ``rst_n`` falling 0 to 32 cycles later in 96 steps of a third of
+                             a cycle, and an OKAY must carry 0x04 or the value after the reset.
 ``phase``          single    ``axil_phase`` held high for 20 cycles in mid-traffic. The slave's     0.06
                              outputs hold, ``PHASE_ERROR`` sets and clears, and every write reads
                              back.
@@ -102,20 +116,22 @@ run                case      checks
                              words, ``READY``, ``RECORD_COUNT``, ``STATUS`` and set 1 unchanged,
                              then the W1C bits. Responses are stalled in half the ``axil_clk``
                              cycles from the idle writes on.
-``drop_boundary``  single    eight records cut by ``stream_rst_n`` after a first beat taken 0.4 of  1.4
+``drop_boundary``  single    ten records cut by ``stream_rst_n`` after a first beat taken 0.4 of   1.4
                              a core cycle before a core edge, with ``READY0`` set. A lone beat cut
                              at 7.5 cycles and full-rate records cut at 7.1, 7.5 and 9.0 cycles
                              must set ``DROP``, add a drop to ``RECORD_COUNT`` and clear
-                             ``READY0``. Cuts at 0.25, 0.5, 0.8 and 0.9 cycles must leave ``DROP``,
-                             ``RECORD_COUNT``, ``READY0`` and both buffers as they were. The record
-                             that follows is checked.
+                             ``READY0``. Cuts 0.1, 1.0 and 2.0 ns and 0.25, 0.5 and 0.9 cycles after
+                             the beat are each followed by a complete record, which must not start
+                             with the set made ready for the cut one. Where ``DROP`` is set, one
+                             drop is counted and ``READY0`` is clear. The record that follows is
+                             checked.
 ``pass_reset``     workload  ``rst_n`` for 200 cycles in the middle of the first record's stage 2   1.8
                              detection pass, while writes follow each other with ``bready`` held
                              high, four to set 1 for each one to ``ID`` or an unmapped address.
                              Every write gets one address, data and response handshake, and
                              ``bvalid`` lasts two core cycles. ``PARAM`` writes issued inside the
                              reset are answered SLVERR, the others OKAY, and no OKAY rises more
-                             than three core cycles after ``rst_n`` falls. Set 1 then holds only
+                             than five core cycles after ``rst_n`` falls. Set 1 then holds only
                              the writes answered after the release. ``STATUS``, ``READY``,
                              ``RECORD_COUNT`` and set 0 are cleared, and the next record is
                              checked.
@@ -126,11 +142,11 @@ detection and stage 3), so its read-out starts 37,758 cycles later. A hold place
 instead would leave five passes.
 
 The bound in ``write_reset`` follows from the crossing rule in the specification's section on
-resets. The core's acknowledgement must be seen on two consecutive ``axil_clk`` edges before
-``rst_n`` clears it, and ``s_axil_bvalid`` is registered on the next edge, so an OKAY can rise at
-most one ``axil_clk`` period after ``rst_n`` falls. The bench samples ``s_axil_bvalid`` one core
-edge later and allows three core cycles. On this RTL the latest OKAY is seen 2.2 cycles after
-``rst_n`` falls.
+resets. The slave takes the core's acknowledgement from the second and third stages of its
+synchronizer, which can still hold it for two ``axil_clk`` edges after ``rst_n`` clears it, and
+``s_axil_bvalid`` is registered on the next edge, so an OKAY can rise at most two ``axil_clk``
+periods after ``rst_n`` falls. The bench samples ``s_axil_bvalid`` one core edge later and allows
+five core cycles.
 
 The residual latency of both samples of a word and the soft data symbols are
 covered by the bit-exact comparison of every output word with the model.
@@ -153,6 +169,21 @@ was in the read multiplexers of the record store and the residual buffer.
 Drop on a stream reset
 ----------------------
 
+A taken beat leaves a trace. A record cut by ``stream_rst_n`` before the core has seen its first
+beat must still keep the next record from starting with the set that software made ready for the
+cut one, so ``drop_boundary`` sends a complete record after each early cut and requires ``BUSY``
+clear 300 cycles after its last beat. The text below describes the earlier rule, under which such
+a cut left no trace, and the sweep that placed its bound.
+
+Cuts after ``tlast`` in ``stream_reset`` come 2.0 to 7.0 cycles after the final beat in steps of 0.5
+cycles, for complete records with ``tlast`` held high after the beat and with it low, at two phases
+of the final beat (0.8 and 0.2 of a cycle before a core edge), with ``rst_n`` between the points.
+Each must either keep the record (``FULL0`` and ``NEXT_BUFFER`` set, ``DROP`` clear, no drop
+counted) or drop it (``DROP`` set, both buffers free, one drop counted). Long records of 3,072
+beats without ``tlast`` are cut 2 to 7 cycles after beat 3,072, and short records of four beats
+0.5 to 6.0 cycles after their ``tlast`` in steps of 0.25 cycles, and each must be dropped and
+counted once.
+
 A partial record cut by ``stream_rst_n`` is dropped. ``DROP`` is set when at least one of its
 beats has crossed the stream FIFO into the core domain by the time the core sees the stream reset,
 and a record none of whose beats has crossed leaves no trace. A cut less than one core cycle after
@@ -206,7 +237,8 @@ modules stays open:
 
 The survivors are those of the earlier draw, whose configuration left ``drop_boundary`` out, less
 the stability filter of ``written_taken`` (``written_sync == written_last`` stuck at 1). That
-mutant is now caught by ``drop_boundary``, whose cuts at 0.5, 0.8 and 0.9 cycles then set ``DROP``.
+mutant is now caught by ``workload``, where ``FULL0`` then rises on the fifth core edge after the
+first record's final beat.
 The test enable of one engine clock gate in lane 2 (``test_mode || !rst_n`` stuck at 1) came with
 the gate's reset input and is listed below. Four survivors of earlier draws were answered with
 stronger checks:
@@ -220,9 +252,8 @@ mutant                                              run               check that
                                                                       read-out instead of three
 ``request && ack_first`` stuck at 1 in the          ``write_reset``   OKAY seen 3.2 and 4.2 core cycles after
 acknowledgement                                                       ``rst_n`` falls
-``written_sync == written_last`` stuck at 1 for     ``drop_boundary`` ``DROP`` set by the cuts at 0.5, 0.8 and
-``written_taken``                                                     0.9 cycles, which fall after the first
-                                                                      core edge
+``written_sync == written_last`` stuck at 1 for     ``workload``      ``FULL0`` rises on the fifth core edge after
+``written_taken``                                                     a lone final beat, one before the sixth
 =================================================== ================= ===========================================
 
 The other twelve survivors change no output that the specification or the interface document
@@ -346,6 +377,32 @@ test enable stuck at 1 (lane 2 engine 0's gate)     gate test enable high outsid
 ``regen`` stuck at 1 in ``seq_start && regen``      adder tree start outside a regeneration pass
 =================================================== ==================================================
 
+AXI4-Lite crossings from X
+--------------------------
+
+A metastable first stage cannot be seen in two-state simulation, so ``make crossing-x`` runs its own
+four-state bench with Icarus Verilog (``tests/crossing_x/crossing_x_tb.sv``). In the write case
+``axil_rst_n`` falls 0.05 ns before the ``clk`` edge at which ``u_axil_regs.request_second`` first
+becomes 1, and ``request_first`` is unknown for that cycle. In the read case ``rst_n`` falls before
+the ``axil_clk`` edge at which ``ack_second`` first becomes 1, and ``ack_first`` is unknown for one
+``axil_clk`` cycle. The second stage is then set to 0 in one run and to 1 in the other, as a
+resolved flop would be. From that edge on, the slave's outputs (``cfg_*``, ``ready``, ``drop`` and
+the ``s_axil_*`` responses) must stay known, the cut transfer may only abort or complete, and every
+phase of set 0 must read back as written (or zero after ``rst_n``). Two more runs repeat the
+traffic with nothing injected and must pass on any RTL.
+
+An ``if`` on an unknown condition takes its ``else`` branch in simulation, which hid the unknown
+``commit`` entirely in a first try. The slave is therefore simulated as Yosys reads it after
+``proc``, with every branch a multiplexer, and the rest of the design as written. The check has no
+fault target of its own. On this RTL the four injected runs fail, for example:
+
+.. code-block:: text
+
+   crossing-x: write, second 0, inject 1: cfg_write unknown from cycle 2 after the edge
+   crossing-x: write, second 0, inject 1: cfg_lanes unknown from cycle 2 after the edge
+   crossing-x: read, second 1, inject 1: the read cut by rst_n got no response
+   crossing-x: read, second 1, inject 1: s_axil_rvalid unknown from cycle 3 after the edge
+
 Not covered
 -----------
 
diff --git a/tb/mud_tb.sv b/tb/mud_tb.sv
index e117d83..cf65ee2 100644
--- a/tb/mud_tb.sv
+++ b/tb/mud_tb.sv
@@ -124,8 +124,14 @@ module mud_tb;
   int    axil_violations;
   logic  checks_on = 0;
 
+  // Only the first four s_axis_tready misses are printed and count towards max_errors, so that a run that
+  // resets the core often still reaches its other checks. The rest are counted here.
+  int tready_misses = 0;
+
   task automatic finish_run();
-    int total = errors + axil_violations;
+    int total = errors + axil_violations + (tready_misses > 4 ? tready_misses - 4 : 0);
+    if (tready_misses > 4)
+      $display("%0d more s_axis_tready misses were not printed", tready_misses - 4);
     if (total == 0)
       $display("BENCH PASS");
     else
@@ -474,6 +480,8 @@ module mud_tb;
   int   beats_taken = 0;
   int   stream_gap_percent = 0;
   int   stream_release_edges = 0;
+  int   final_beat_gap = 0;
+  bit   final_beat_hold = 0;     // keeps the final beat until READY is answered
 
   realtime beat_time = 0;
   realtime clk_rise_time = 0;
@@ -500,16 +508,56 @@ module mud_tb;
     return 1.0 - (cycles_after - $floor(cycles_after));
   endfunction
 
-  // s_axis_tready must stay low while either reset is asserted and for two stream edges after release.
+  // s_axis_tready must stay low while either reset is asserted and for two stream edges after release. Under
+  // rst_n alone the stream side learns of the reset through its synchronizer, so tready may still be high on
+  // the first three stream edges after rst_n falls.
+  localparam int CORE_RESET_READY_EDGES = 3;
+
+  int core_reset_edges = 0;
+
   always @(posedge stream_clk) begin
     if (!rst_n || !stream_rst_n)
       stream_release_edges <= 0;
     else if (stream_release_edges < 3)
       stream_release_edges <= stream_release_edges + 1;
-    if (checks_on && s_axis_tready && (!rst_n || !stream_rst_n || stream_release_edges < 2))
+    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
+    if (checks_on && s_axis_tready && (!stream_rst_n || (!rst_n && core_reset_edges >= CORE_RESET_READY_EDGES)
+                                       || (rst_n && stream_release_edges < 2)))
       fail("s_axis_tready is high while a reset is asserted or being released");
   end
 
+  // s_axis_tready is a stream_clk output. It is sampled just after each stream edge, as rst_n falls and just
+  // before the next edge, and while stream_rst_n is high it must not move between two edges.
+  logic tready_after_edge;
+  bit   tready_known = 0;
+
+  always @(negedge stream_rst_n)
+    tready_known = 0;
+
+  task automatic tready_miss(string text);
+    tready_misses++;
+    if (tready_misses <= 4)
+      fail(text);
+  endtask
+
+  always @(posedge stream_clk) begin
+    if (checks_on && tready_known && stream_rst_n && s_axis_tready !== tready_after_edge)
+      tready_miss($sformatf("s_axis_tready went from %0d to %0d between stream_clk edges", tready_after_edge, s_axis_tready));
+    tready_known = 0;
+    #0.01;
+    tready_after_edge = s_axis_tready;
+    tready_known = stream_rst_n;
+  end
+
+  always @(negedge rst_n) begin
+    #0.001;
+    if (checks_on && tready_known && stream_rst_n && s_axis_tready !== tready_after_edge) begin
+      tready_miss($sformatf("s_axis_tready went from %0d to %0d as rst_n fell, %0.2f ns after a stream_clk edge",
+                            tready_after_edge, s_axis_tready, $realtime - 0.001 - stream_rise_time));
+      tready_known = 0;
+    end
+  end
+
   // Beats from the first of the record on; a reset ends the record early. Gaps are only placed between beats.
   // With a lead from 0 to 1 the first beat waits for a stream_clk edge that comes that fraction of a core cycle
   // before a core edge, within 0.05.
@@ -528,6 +576,11 @@ module mud_tb;
       if (!stream_rst_n || !rst_n)
         break;
       if (!s_axis_tvalid) begin
+        if (sent == beats - 1 && final_beat_gap > 0) begin
+          while (final_beat_hold)
+            @(negedge stream_clk);
+          repeat (final_beat_gap) @(negedge stream_clk);
+        end
         if (stream_gap_percent > 0 && random_percent(stream_gap_percent)) begin
           @(negedge stream_clk);
           continue;
@@ -546,6 +599,33 @@ module mud_tb;
     s_axis_tlast = 0;
   endtask
 
+  // Beats from word first on at one a stream_clk cycle, with tlast on the final beat when last is set. With
+  // hold_last tlast stays high after that beat, with tvalid low. A lead places the first beat as in stream_record.
+  task automatic send_beats(input int first, input int beats, input bit last, input bit hold_last, output int sent,
+                            input real lead = -1.0);
+    sent = 0;
+    @(negedge stream_clk);
+    s_axis_tvalid = 0;
+    if (lead >= 0.0)
+      while (!s_axis_tready || next_edge_lead() < lead - 0.05 || next_edge_lead() > lead + 0.05) begin
+        if (!stream_rst_n || !rst_n)
+          break;
+        @(negedge stream_clk);
+      end
+    while (sent < beats) begin
+      if (!stream_rst_n || !rst_n)
+        break;
+      s_axis_tdata = stream_words[first + sent][31:0];
+      s_axis_tlast = last && sent == beats - 1;
+      s_axis_tvalid = 1;
+      @(negedge stream_clk);
+      if (stream_taken)
+        sent++;
+    end
+    s_axis_tvalid = 0;
+    s_axis_tlast = hold_last && last && sent == beats;
+  endtask
+
   // DECISION SINK
   int          sink_queue[$];
   int          sink_word = 0;
@@ -564,6 +644,13 @@ module mud_tb;
   always @(posedge clk)
     core_cycle <= core_cycle + 1;
 
+  // Core edges before each tlast handshake
+  longint tlast_cycle [$];
+
+  always @(posedge stream_clk)
+    if (s_axis_tvalid && s_axis_tready && s_axis_tlast)
+      tlast_cycle.push_back(core_cycle);
+
   always @(posedge clk) begin : sink
     int index;
     logic last;
@@ -645,6 +732,7 @@ module mud_tb;
   // RECORDS
   int next_buffer = 0;
   bit ready_while_streaming = 0;
+  longint ready_set_cycle [$];
 
   // Each valid record takes the set of the buffer it fills, once that set's previous record has ended.
   task automatic play_records(int first, int last);
@@ -658,12 +746,15 @@ module mud_tb;
           return;
         sink_queue.push_back(record_valid_index[record]);
         records_expected++;
+        final_beat_hold = ready_while_streaming && final_beat_gap > 0;
         if (ready_while_streaming)
           fork
             stream_record(record, record_beats(record), sent);
             begin
               write_params(record, buffer);
               reg_write(ADDR_READY, 32'(1 << buffer));
+              ready_set_cycle.push_back(core_cycle);
+              final_beat_hold = 0;
             end
           join
         else begin
@@ -755,13 +846,40 @@ module mud_tb;
     next_buffer = 0;
   endtask
 
+  // FULL LATENCY
+  // The first record starts on the edge after its buffer completes, and the second on the edge after the
+  // first one's BUSY falls, 17 edges before its first word. Both run equally long, so the first buffer
+  // completed 2 x first0 - first1 - 17 edges into the run. Its final beat comes alone, after a gap.
+  task automatic check_full_latency();
+    longint full_cycle;
+    longint latency;
+    if (record_first_word_cycle.size() < 2 || tlast_cycle.size() < 2 || ready_set_cycle.size() < 2) begin
+      fail("full latency: fewer than two records were sent");
+      return;
+    end
+    if (ready_set_cycle[0] >= tlast_cycle[0] || tlast_cycle[1] >= record_first_word_cycle[0] - 17
+        || ready_set_cycle[1] >= record_first_word_cycle[0] - 17) begin
+      fail($sformatf("full latency: READY at %0d and %0d, tlast at %0d and %0d, first words at %0d and %0d",
+                     ready_set_cycle[0], ready_set_cycle[1], tlast_cycle[0], tlast_cycle[1],
+                     record_first_word_cycle[0], record_first_word_cycle[1]));
+      return;
+    end
+    full_cycle = 2 * record_first_word_cycle[0] - record_first_word_cycle[1] - 17;
+    latency = full_cycle - tlast_cycle[0];
+    $display("FULL0 rose on edge %0d after the tlast handshake", latency);
+    if (latency < 6 || latency > 10)
+      fail($sformatf("FULL0 rose on edge %0d after the tlast handshake, outside the sixth to tenth", latency));
+  endtask
+
   // TEST: WORKLOAD
   task automatic test_workload();
     load_case("workload");
     startup();
     ready_while_streaming = 1;
+    final_beat_gap = 20;
     play_records(0, record_total - 1);
     wait_idle("workload");
+    check_full_latency();
     $display("FIGURE record_cycles %0d", record_cycles_largest);
     expect_read(ADDR_STATUS, 32'hFF, 32'(next_buffer << NEXT_BUFFER), "STATUS before the idle stretch");
     cycles(200);
@@ -780,6 +898,7 @@ module mud_tb;
     int cuts = 12;
     load_case("workload");
     startup();
+    tlast_cut_sweep();
     stream_gap_percent = 10;
     stream_record(0, record_beats(0), sent);
     wait_status(FULL0, 1, 10_000, "first record complete");
@@ -823,6 +942,94 @@ module mud_tb;
     expect_read(ADDR_RECORD_COUNT, 32'hFFFF_FFFF, 32'((cuts << 16) | 2), "RECORD_COUNT after the cuts");
   endtask
 
+  // STREAM RESET AFTER TLAST
+  // stream_rst_n falls a given number of core cycles after the final beat's handshake. A record of 3,072 beats
+  // with tlast must then be either kept (FULL0 and NEXT_BUFFER set, DROP clear, no drop counted) or dropped
+  // (DROP set, both buffers free, one drop counted). A short or long record is dropped, and counted once.
+  int tlast_cuts = 0;
+  int tlast_cuts_kept = 0;
+
+  task automatic cut_after_tlast(int beats, bit last, bit hold_last, real cut_cycles, string what, real lead = -1.0);
+    int sent;
+    int start = beats_taken;
+    int dropped_before;
+    int dropped_added;
+    bit complete = beats == RECORD_SAMPLES && last;
+    bit kept;
+    bit dropped;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [31:0] buffers = 32'((1 << FULL0) | (1 << FULL1) | (1 << NEXT_BUFFER) | (1 << BUSY));
+    realtime final_beat;
+    realtime final_edge;
+    reg_read(ADDR_RECORD_COUNT, count);
+    dropped_before = int'(count[31:16]);
+    fork
+      send_beats(record_first_beat[0], beats, last, hold_last, sent, lead);
+      begin
+        wait (beats_taken >= start + beats);
+        final_beat = beat_time;
+        #(cut_cycles * clk_period);
+        stream_rst_n = 0;
+        #(RESET_MIN_CYCLES * clk_period);
+        stream_rst_n = 1;
+      end
+      begin
+        wait (beats_taken >= start + beats);
+        @(posedge clk);
+        final_edge = $realtime;
+      end
+    join
+    s_axis_tlast = 0;
+    cycles(200);
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_RECORD_COUNT, count);
+    dropped_added = int'(count[31:16]) - dropped_before;
+    kept = complete && !status[DROP] && dropped_added == 0 && (status & buffers) == 32'((1 << FULL0) | (1 << NEXT_BUFFER));
+    dropped = status[DROP] && dropped_added == 1 && (status & buffers) == 0;
+    tlast_cuts++;
+    tlast_cuts_kept += int'(kept);
+    if (!kept && !dropped)
+      fail($sformatf("%s: cut %0.2f cycles after the final beat (%0.2f cycles before a core edge), STATUS %h, %0d drops counted",
+                     what, cut_cycles, (final_edge - final_beat) / clk_period, status[7:0], dropped_added));
+  endtask
+
+  // Complete and long records at two phases of their final beat, each followed by rst_n to empty the buffers,
+  // then short records of four beats, with tlast held high after the final beat or low.
+  function automatic string tlast_mode(int hold);
+    string mode = "low";
+    if (hold != 0)
+      mode = "held";
+    return mode;
+  endfunction
+
+  task automatic tlast_cut_sweep();
+    real leads [2] = '{0.4, 0.8};
+    foreach (leads[phase])
+      for (int hold = 0; hold < 2; hold++)
+        for (int step = 0; step <= 10; step++) begin
+          cut_after_tlast(RECORD_SAMPLES, 1, hold, 2.0 + 0.5 * step, {"complete record, tlast ", tlast_mode(hold)},
+                          leads[phase]);
+          core_reset_pulse();
+          cycles(16);
+        end
+    foreach (leads[phase])
+      for (int step = 0; step <= 5; step++) begin
+        cut_after_tlast(RECORD_SAMPLES, 0, 0, 2.0 + 1.0 * step, "long record", leads[phase]);
+        core_reset_pulse();
+        cycles(16);
+      end
+    foreach (leads[phase])
+      for (int hold = 0; hold < 2; hold++)
+        for (int step = 0; step <= 22; step++) begin
+          cut_after_tlast(4, 1, hold, 0.5 + 0.25 * step, {"short record, tlast ", tlast_mode(hold)}, leads[phase]);
+          reg_write(ADDR_STATUS, 32'(1 << DROP));
+        end
+    $display("%0d cuts after the final beat, %0d complete records kept", tlast_cuts, tlast_cuts_kept);
+    core_reset_pulse();
+    check_after_core_reset("after the cuts after tlast");
+  endtask
+
   // TEST: DROP ON EITHER SIDE OF THE CROSSING
   // Each cut record starts with a beat taken 0.4 of a core cycle before a core edge, and stream_rst_n falls a
   // given number of core cycles after that beat. Cuts under one cycle must leave no trace and cuts of seven
@@ -877,6 +1084,62 @@ module mud_tb;
     end
   endtask
 
+  // A cut less than one core cycle after the first beat, before the core can have seen the beat. The beat was
+  // taken, so the cut must leave a trace: the next record, sent complete, must not start with the set that was
+  // made ready for the cut one. If DROP is set, the drop is counted once and READY0 is clear. rst_n then empties
+  // the buffers.
+  task automatic cut_before_crossing(real cut_ns, string what);
+    int sent;
+    int start = beats_taken;
+    int dropped_before;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [31:0] ready;
+    logic [31:0] status_next;
+    realtime first_beat;
+    realtime first_edge;
+    reg_write(ADDR_READY, 32'h1);
+    reg_read(ADDR_RECORD_COUNT, count);
+    dropped_before = int'(count[31:16]);
+    fork
+      stream_record(0, record_beats(0), sent, 0.4);
+      begin
+        wait (beats_taken > start);
+        first_beat = beat_time;
+        #(cut_ns);
+        stream_rst_n = 0;
+        #(40 * clk_period);
+        stream_rst_n = 1;
+      end
+      begin
+        wait (beats_taken > start);
+        @(posedge clk);
+        first_edge = $realtime;
+      end
+    join
+    cycles(16);
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_READY, ready);
+    reg_read(ADDR_RECORD_COUNT, count);
+    stream_record(0, record_beats(0), sent);
+    if (sent != record_beats(0))
+      fail($sformatf("%s: only %0d of %0d beats of the next record were taken", what, sent, record_beats(0)));
+    cycles(300);
+    reg_read(ADDR_STATUS, status_next);
+    $display("%s: cut %0.2f cycles after the first beat, which came %0.2f cycles before a core edge; STATUS %h, READY %h and %0d drops after the cut, STATUS %h after the next record",
+             what, cut_ns / clk_period, (first_edge - first_beat) / clk_period, status[7:0], ready[1:0],
+             int'(count[31:16]) - dropped_before, status_next[7:0]);
+    if (status_next[BUSY])
+      fail($sformatf("%s: the next record started with the set made ready for the cut record (STATUS %h after the cut, %h after the next record)",
+                     what, status[7:0], status_next[7:0]));
+    if (status[DROP] && int'(count[31:16]) != dropped_before + 1)
+      fail($sformatf("%s: DROP is set and RECORD_COUNT shows %0d drops, expected %0d", what, count[31:16], dropped_before + 1));
+    if (status[DROP] && ready[0])
+      fail($sformatf("%s: DROP is set and READY0 is still set", what));
+    core_reset_pulse();
+    cycles(16);
+  endtask
+
   task automatic test_drop_boundary();
     load_case("single");
     startup();
@@ -886,10 +1149,16 @@ module mud_tb;
     cut_after_first_beat(0, 7.1, 1, "cut at 7.1 cycles");
     cut_after_first_beat(0, 7.5, 1, "cut at 7.5 cycles");
     cut_after_first_beat(0, 9.0, 1, "cut at 9.0 cycles");
-    cut_after_first_beat(0, 0.25, 0, "cut at 0.25 cycles");
-    cut_after_first_beat(0, 0.5, 0, "cut at 0.5 cycles");
-    cut_after_first_beat(0, 0.8, 0, "cut at 0.8 cycles");
-    cut_after_first_beat(0, 0.9, 0, "cut at 0.9 cycles");
+    cut_before_crossing(0.1, "cut 0.1 ns after the first beat");
+    cut_before_crossing(1.0, "cut 1.0 ns after the first beat");
+    cut_before_crossing(2.0, "cut 2.0 ns after the first beat");
+    cut_before_crossing(0.25 * clk_period, "cut at 0.25 cycles");
+    cut_before_crossing(0.5 * clk_period, "cut at 0.5 cycles");
+    cut_before_crossing(0.9 * clk_period, "cut at 0.9 cycles");
+    check_after_core_reset("after the early cuts");
+    drops_counted = 0;
+    write_params(0, 0);
+    reg_write(ADDR_READY, 32'h1);
     expect_read(ADDR_STATUS, 32'(1 << DROP), 0, "DROP before the good record");
 
     // The record after the clear cuts must be framed from its own first beat
@@ -1024,7 +1293,7 @@ module mud_tb;
           end
           if (reset_rise != 0 && issue_time > reset_rise + 16 * clk_period && response != OKAY)
             fail($sformatf("write %0d to 0x%03h issued after rst_n answered %0d", writes, address, response));
-          if (response == OKAY && reset_fall != 0 && bvalid_rise_time > reset_fall + 3 * clk_period
+          if (response == OKAY && reset_fall != 0 && bvalid_rise_time > reset_fall + 5 * clk_period
               && (reset_rise == 0 || bvalid_rise_time < reset_rise))
             fail($sformatf("write %0d: OKAY seen %0.1f cycles after rst_n fell", writes,
                            (bvalid_rise_time - reset_fall) / clk_period));
@@ -1152,9 +1421,9 @@ module mud_tb;
 
   // TEST: PARAMETER WRITE AGAINST RST_N
   // The write is driven at a drive point and rst_n falls a quarter cycle after each core edge around it.
-  // The core's acknowledgement must be seen on two axil_clk edges before rst_n clears it, and bvalid is
-  // registered on the next edge, so an OKAY rises at most one axil_clk period after rst_n falls. The bench
-  // sees bvalid one core edge later and allows three core cycles.
+  // The core's acknowledgement is taken from the second and third stages of its synchronizer, which can
+  // still hold it for two axil_clk edges after rst_n clears it, so an OKAY rises at most two axil_clk periods
+  // after rst_n falls. The bench sees bvalid one core edge later and allows five core cycles.
   task automatic test_write_reset();
     logic [31:0] data;
     logic [1:0] response;
@@ -1167,6 +1436,7 @@ module mud_tb;
     realtime issue_time;
     load_case("single");
     startup();
+    tready_reset_sweep();
     for (int offset = -4; offset <= 40; offset++) begin
       value = 32'h1000 + 32'(offset + 4) * 32'h111;
       address = param_address(offset & 1, (offset + 4) % USERS, FIELD_FREQUENCY);
@@ -1203,13 +1473,15 @@ module mud_tb;
         fail($sformatf("offset %0d: write answered SLVERR but landed", offset));
       if (response == OKAY && data != value && data != 0)
         fail($sformatf("offset %0d: write answered OKAY and reads %h", offset, data));
-      if (response == OKAY && bvalid_rise_time > reset_fall + 3 * clk_period && bvalid_rise_time < reset_rise)
+      if (response == OKAY && bvalid_rise_time > reset_fall + 5 * clk_period && bvalid_rise_time < reset_rise)
         fail($sformatf("offset %0d: OKAY seen %0.1f cycles after rst_n fell", offset,
                        (bvalid_rise_time - reset_fall) / clk_period));
       expect_read(ADDR_STATUS, 32'(1 << CORE_RESET), 32'(1 << CORE_RESET), "CORE_RESET");
       reg_write(ADDR_STATUS, 32'(1 << CORE_RESET));
     end
 
+    status_read_sweep();
+
     // Accesses inside the reset
     fork
       begin
@@ -1234,6 +1506,74 @@ module mud_tb;
     reg_write(ADDR_STATUS, 32'h7);
   endtask
 
+  // STATUS READ AGAINST RST_N
+  // A short record sets DROP, so STATUS holds 0x04. A read of STATUS is issued at a drive point and rst_n
+  // falls from 0 to 32 core cycles later in steps of a third of a cycle. The read may get SLVERR, and an OKAY
+  // must carry 0x04 or the value that STATUS holds after the reset.
+  task automatic status_read_sweep();
+    int okay = 0;
+    int refused = 0;
+    for (int point = 0; point < 96; point++) begin
+      logic [31:0] data;
+      logic [31:0] after;
+      logic [1:0]  response;
+      bit          answered;
+      int          sent;
+      send_beats(record_first_beat[0], 2 + point % 19, 1, 0, sent);
+      cycles(40);
+      expect_read(ADDR_STATUS, 32'hFF, 32'(1 << DROP), "STATUS after a short record");
+      drive_point();
+      fork
+        axil_read(ADDR_STATUS, data, response, answered, 1);
+        begin
+          #(point / 3.0 * clk_period);
+          rst_n = 0;
+          #(RESET_MIN_CYCLES * clk_period);
+          rst_n = 1;
+        end
+      join
+      cycles(16);
+      reg_read(ADDR_STATUS, after);
+      if (!answered)
+        fail($sformatf("STATUS read with rst_n falling %0.2f cycles after it was issued got no response", point / 3.0));
+      else if (response == OKAY && data !== 32'(1 << DROP) && data !== after)
+        fail($sformatf("STATUS read with rst_n falling %0.2f cycles after it was issued: OKAY with %h, which STATUS never held (%h before, %h after)",
+                       point / 3.0, data, 32'(1 << DROP), after));
+      else if (response != OKAY && response != SLVERR)
+        fail($sformatf("STATUS read with rst_n falling %0.2f cycles after it was issued answered %0d", point / 3.0, response));
+      okay += int'(answered && response == OKAY);
+      refused += int'(answered && response == SLVERR);
+      reg_write(ADDR_STATUS, 32'h7);
+    end
+    $display("STATUS reads against rst_n: %0d OKAY, %0d SLVERR", okay, refused);
+  endtask
+
+  // S_AXIS_TREADY UNDER RST_N ALONE
+  // rst_n falls while a record streams at one beat a stream_clk cycle, 15% to 85% of a stream_clk period after
+  // a rising edge. The monitor of s_axis_tready judges each fall.
+  task automatic tready_reset_sweep();
+    for (int point = 0; point <= 10; point++) begin
+      int sent;
+      int target = beats_taken + 40;
+      fork
+        stream_record(0, record_beats(0), sent);
+        begin
+          wait (beats_taken >= target);
+          @(posedge stream_clk);
+          #((0.15 + 0.07 * point) * stream_period);
+          if (!s_axis_tready)
+            fail($sformatf("s_axis_tready is low in mid-record before rst_n falls at %0.0f%% of a stream_clk period",
+                           100.0 * (0.15 + 0.07 * point)));
+          rst_n = 0;
+          #(RESET_MIN_CYCLES * clk_period);
+          rst_n = 1;
+        end
+      join
+      cycles(16);
+      reg_write(ADDR_STATUS, 32'h7);
+    end
+  endtask
+
   // TEST: AXIL_PHASE HELD HIGH
   // axil_clk stops while axil_phase is held, so the slave's outputs must not move.
   logic phase_watch = 0;
@@ -1506,9 +1846,9 @@ module mud_tb;
     $display("test %s, clk %0.4f ns, stream_clk %0.4f ns", test_name, clk_period, stream_period);
     case (test_name)
       "workload":      budget_cycles = 600_000;
-      "stream_reset":  budget_cycles = 400_000;
+      "stream_reset":  budget_cycles = 700_000;
       "core_reset":    budget_cycles = 400_000;
-      "write_reset":   budget_cycles = 60_000;
+      "write_reset":   budget_cycles = 120_000;
       "phase":         budget_cycles = 60_000;
       "offsets":       budget_cycles = 400_000;
       "framing":       budget_cycles = 400_000;
