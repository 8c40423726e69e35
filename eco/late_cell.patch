diff --git a/designs/rsq_top.json b/designs/rsq_top.json
index 8704401..58376ed 100644
--- a/designs/rsq_top.json
+++ b/designs/rsq_top.json
@@ -24,6 +24,7 @@
       "+test=lost +seed=5",
       "+test=links +seed=6",
       "+test=drops +seed=7",
+      "+test=late +seed=12",
       "+test=burst +seed=8",
       "+test=reset_core +seed=9",
       "+test=reset_reg +seed=10",
diff --git a/doc/interface.rst b/doc/interface.rst
index 3666205..3d6e611 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -2,7 +2,9 @@ Vavau-RSQ interface specification
 =================================
 
 Vavau-RSQ takes 128-byte cells from sixteen fabric links and delivers them to
-four egress ports, each port in timestamp order. This note gives what is seen
+four egress ports, each port in timestamp order but for late cells. In this
+ECO revision a slice stores a late cell in the bucket of the safe time instead
+of dropping it (section Slices). This note gives what is seen
 at every port and register of ``rsq_top``, and of the ``rsq_slice`` partition
 at its own pins, fully enough to verify the block from it. Where two requests
 can meet on one address or resource, the outcome is stated, or we say that the
@@ -307,7 +309,10 @@ The checks are made in this order, and the first that holds decides:
    * - The slice is flushing (overrun, or lost time at the top)
      - Dropped
      - ``SLICE_DROP_FLUSH``
-   * - Timestamp behind ``S`` (late)
+   * - Timestamp behind ``S`` (late), the bucket of ``S`` in the window and a cell slot free
+     - Stored in the bucket of ``S``
+     - ``SLICE_DROP_LATE``
+   * - Timestamp behind ``S`` (late), otherwise
      - Dropped
      - ``SLICE_DROP_LATE``
    * - Timestamp at or past ``R + NUM_BUCKETS``
@@ -328,6 +333,35 @@ timestamps leave in the order in which they reached the slice, so a link's
 cells with equal timestamps to one port keep their order. Among links the
 order of equal timestamps is free.
 
+Late cells. A cell is late when its timestamp is behind ``S`` as a signed
+difference. A cell whose timestamp equals ``S`` is therefore not late: it goes
+to its own bucket, which is the bucket of ``S``, and is counted in
+``SLICE_CELLS_IN``. A late cell is stored in the bucket of ``S`` as well,
+where ``S`` is the slice's copy that it is classified against, and for the two
+rules above it counts as a cell with timestamp ``S``:
+
+- It leaves with the bucket of ``S``, after the cells that reached that bucket
+  before it and before those that reach it later. Unless its port is held
+  back, it therefore leaves at once.
+- Cells with later timestamps may have left before it arrived, so on each
+  port the timestamps are in order except for late cells.
+- Its data, timestamp included, is delivered unchanged.
+
+The bucket of ``S`` is in the window when ``S - R`` is less than
+``NUM_BUCKETS`` (``R`` is never past ``S``). When the port has been held back
+so far that ``S - R`` is ``NUM_BUCKETS`` or more, the bucket of ``S`` would
+alias an older bucket, and the late cell is dropped. A late cell with no free
+cell slot is dropped too. Every late cell that the flush row does not take
+is counted in ``SLICE_DROP_LATE``, stored or dropped, and in no other counter.
+Once a slice holds no cell, ``SLICE_CELLS_OUT`` less ``SLICE_CELLS_IN`` is the
+number of late cells that it stored.
+
+In overrun, and while the top's safe time is not valid, the flush row decides
+first, so a late cell is dropped and counted in ``SLICE_DROP_FLUSH``. In the
+lost-time state the top discards every cell itself (``TOP_DROP_LOST``). When
+the state ends, ``S`` is loaded from the links' own times, so no link is
+behind it, and later cells are late only as section Safe time describes.
+
 Overrun. When ``S - R`` reaches 16384 (an egress port held back for about
 19 us), the slice enters overrun, counted in ``SLICE_OVERRUNS``. It drops
 arrivals, releases every stored cell in timestamp order from ``R``, and when
@@ -455,7 +489,7 @@ Slice registers (block 1 + P for slice P):
      - ``SLICE_CELLS_IN``
      - RC
      - 0
-     - Cells stored
+     - Cells stored in the bucket of their own timestamp
    * - 0x03
      - ``SLICE_CELLS_OUT``
      - RC
@@ -465,7 +499,8 @@ Slice registers (block 1 + P for slice P):
      - ``SLICE_DROP_LATE``
      - RC
      - 0
-     - Late cells dropped
+     - Late cells, stored in the bucket of ``S`` or dropped (the name is the
+       base revision's)
    * - 0x05
      - ``SLICE_DROP_WINDOW``
      - RC
@@ -546,6 +581,10 @@ Requests that meet
      - The new cell leaves right after the popped one, in the same bucket
    * - A cell arrives with a timestamp equal to ``S``
      - Not late; it is stored and released at once
+   * - A late cell arrives while the last cell of the bucket of ``S`` is popped
+     - As for any append in that slot; the late cell leaves right after the popped one
+   * - A late cell arrives while ``S - R`` is ``NUM_BUCKETS`` or more
+     - Dropped, counted in ``SLICE_DROP_LATE``
    * - Credit breach
      - Cell discarded, ``TOP_DROP_CREDIT`` counted, no credit returned
    * - Cell on a disabled link
diff --git a/doc/plan.rst b/doc/plan.rst
index fb2b17b..56ecd48 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -916,6 +916,25 @@ specification says which counter counts it. The release already searches only
 up to ``S_r``, so an ECO append to the bucket of ``S`` is safe in the same way
 as any other.
 
+In this revision the change is made in ``rsq_bucket_select`` alone:
+
+- It takes the classify stage's ``S``, the release register ``R`` and the
+  free map's ``slot_ready`` as well. A late cell is appended when the upper
+  bits of ``S - R`` (15 to ``BUCKET_W``) are zero and a slot is free, so the
+  append register loads ``store`` or that condition.
+- The bucket register loads the low bits of ``S`` for a late cell and those of
+  its timestamp otherwise.
+- The late flag and every counter are as in the base, so a late cell is
+  counted in ``SLICE_DROP_LATE`` whether it is stored or dropped, and
+  ``SLICE_CELLS_IN`` counts only cells stored at their own timestamp.
+- No register is added. The append register and the eight bucket registers
+  change their input cones, which add a 16-bit subtraction, an 8-input zero
+  test and eight 2:1 multiplexers.
+
+A late cell is appended at the ``S`` of its own classify cycle, which is no
+older than any ``S_r`` of the search, as for a cell whose timestamp equals
+``S``. An append to the bucket on its last pop takes the bypass of that case.
+
 RTL freeze
 ----------
 
diff --git a/rtl/rsq_bucket_select.sv b/rtl/rsq_bucket_select.sv
index f268540..f08fb2a 100644
--- a/rtl/rsq_bucket_select.sv
+++ b/rtl/rsq_bucket_select.sv
@@ -6,25 +6,63 @@ module rsq_bucket_select
   input  logic                rst_n,
   input  logic                store,
   input  logic                late,
+  input  logic                slot_ready,
   input  logic [BUCKET_W-1:0] cell_bucket,
-  input  logic [BUCKET_W-1:0] safe_bucket,   // unused while late cells are dropped
+  input  logic [TS_W-1:0]     safe_time,
+  input  logic [TS_W-1:0]     release_time,
   output logic                append,
   output logic [BUCKET_W-1:0] bucket,
   output logic                late_flag
 );
 
+  localparam int UPPER_W = TS_W - BUCKET_W;
+
+  logic [UPPER_W-1:0] upper_differ;
+  logic [UPPER_W-1:0] upper_carry;    // carry into each upper bit of R + 1
+  logic               lower_borrow;   // lower bits of S below those of R
+  logic               upper_equal;
+  logic               upper_next;
+  logic               safe_in_window;
+  logic               late_store;
+
+  // BUCKET OF S IN THE WINDOW
+  // R never passes S and S - R stays below 2^15, so S - R is below NUM_BUCKETS exactly when the
+  // upper bits of S equal those of R, or are one ahead while a borrow comes from the lower bits.
+  // Written out bit by bit, this maps to a third of the cells of a subtractor.
+  assign upper_differ = safe_time[TS_W-1:BUCKET_W] ^ release_time[TS_W-1:BUCKET_W];
+
+  always_comb begin
+    upper_carry[0] = 1'b1;
+    for (int position = 1; position < UPPER_W; position++) begin
+      upper_carry[position] = upper_carry[position-1] && release_time[BUCKET_W+position-1];
+    end
+    lower_borrow = 1'b0;
+    for (int position = 0; position < BUCKET_W; position++) begin
+      lower_borrow = (!safe_time[position] && release_time[position])
+                     || (safe_time[position] == release_time[position] && lower_borrow);
+    end
+  end
+
+  assign upper_equal = upper_differ == '0;
+  assign upper_next = upper_differ == upper_carry;
+  assign safe_in_window = lower_borrow ? upper_next : upper_equal;
+
+  // A late cell past the window is dropped as in the base revision, since the bucket of S would
+  // alias an older bucket.
+  assign late_store = late && safe_in_window && slot_ready;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       append <= 1'b0;
       late_flag <= 1'b0;
     end else begin
-      append <= store;
+      append <= store || late_store;
       late_flag <= late;
     end
   end
 
   always_ff @(posedge clk) begin
-    bucket <= cell_bucket;
+    bucket <= late ? safe_time[BUCKET_W-1:0] : cell_bucket;
   end
 
 endmodule
diff --git a/rtl/rsq_slice.sv b/rtl/rsq_slice.sv
index 30ac789..e459e79 100644
--- a/rtl/rsq_slice.sv
+++ b/rtl/rsq_slice.sv
@@ -133,15 +133,17 @@ module rsq_slice
   );
 
   rsq_bucket_select u_bucket_select (
-    .clk         (core_clk),
-    .rst_n       (reset_n),
-    .store       (store),
-    .late        (late),
-    .cell_bucket (cell_time[BUCKET_W-1:0]),
-    .safe_bucket (local_safe_time[BUCKET_W-1:0]),
-    .append      (append),
-    .bucket      (append_bucket),
-    .late_flag   (late_flag)
+    .clk          (core_clk),
+    .rst_n        (reset_n),
+    .store        (store),
+    .late         (late),
+    .slot_ready   (slot_ready),
+    .cell_bucket  (cell_time[BUCKET_W-1:0]),
+    .safe_time    (local_safe_time),
+    .release_time (release_time),
+    .append       (append),
+    .bucket       (append_bucket),
+    .late_flag    (late_flag)
   );
 
   // SLOTS
@@ -313,9 +315,10 @@ module rsq_slice
   bucket_count_allowed: assert property (@(posedge core_clk)
     NUM_BUCKETS == 128 || NUM_BUCKETS == 256);
 
+  // A late cell is appended at the time of S, not at its own timestamp.
   append_in_window: assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen)
-    !append || (ts_diff($past(cell_time), release_time) >= 0
-                && ts_diff($past(cell_time), release_time) < NUM_BUCKETS));
+    !append || (ts_diff($past(late ? local_safe_time : cell_time), release_time) >= 0
+                && ts_diff($past(late ? local_safe_time : cell_time), release_time) < NUM_BUCKETS));
 `endif
 
 endmodule
diff --git a/tb/rsq_model_pkg.sv b/tb/rsq_model_pkg.sv
index 3441142..890e4f5 100644
--- a/tb/rsq_model_pkg.sv
+++ b/tb/rsq_model_pkg.sv
@@ -49,8 +49,11 @@ package rsq_model_pkg;
     logic [511:0] first_half;
     logic [511:0] second_half;
     longint sent_cycle;
+    longint delivered_cycle;
     bit discard_expected;     // the bench sent it to be discarded at the top
     bit ecc_double;           // word 0 of the first half leaves with an injected double error
+    bit late;                 // behind the safe time, so it leaves with the bucket of that time
+    logic [15:0] bucket_time;
 
     function void build();
       first_half = '0;
@@ -88,6 +91,11 @@ package rsq_model_pkg;
     longint link_last_sequence [PORTS][LINKS];
     bit reorder_allowed [PORTS];       // a flush may release older cells after newer ones
 
+    // A safe time that the bench holds still tells which cells are late when they are sent.
+    bit safe_time_held;
+    logic [15:0] held_safe_time;
+    longint late_delivered [PORTS];
+
     // delivery log for directed checks
     bit log_enabled [PORTS];
     rsq_cell delivery_log [PORTS][$];
@@ -105,8 +113,10 @@ package rsq_model_pkg;
       sent_count = 0;
       delivered_count = 0;
       discards_expected = 0;
+      safe_time_held = 0;
       for (int p = 0; p < PORTS; p++) begin
         delivered_on_port[p] = 0;
+        late_delivered[p] = 0;
         port_has_last[p] = 0;
         for (int l = 0; l < LINKS; l++) begin
           link_last_sequence[p][l] = -1;
@@ -133,6 +143,8 @@ package rsq_model_pkg;
       c.sent_cycle = cycle;
       c.discard_expected = discard_expected;
       c.ecc_double = 0;
+      c.late = safe_time_held && time_difference(timestamp, held_safe_time) < 0;
+      c.bucket_time = c.late ? held_safe_time : timestamp;
       c.build();
       outstanding[key(c.link, c.serial)] = c;
       sent_count++;
@@ -164,6 +176,7 @@ package rsq_model_pkg;
       c = outstanding[k];
       outstanding.delete(k);
       last_delivery_cycle = cycle;
+      c.delivered_cycle = cycle;
 
       if (c.discard_expected) begin
         bench_error($sformatf("port %0d delivered link %0d cell %0d, which the top must discard",
@@ -187,16 +200,19 @@ package rsq_model_pkg;
       end
       link_last_sequence[port][c.link] = c.serial;
 
-      // timestamp order
+      // bucket order, which is timestamp order but for late cells
       if (port_has_last[port]) begin
-        difference = time_difference(c.timestamp, port_last_timestamp[port]);
+        difference = time_difference(c.bucket_time, port_last_timestamp[port]);
         if (difference < 0 && !reorder_allowed[port]) begin
-          bench_error($sformatf("port %0d: timestamp %0d (link %0d cell %0d) after %0d",
-                                port, c.timestamp, c.link, c.serial, port_last_timestamp[port]));
+          bench_error($sformatf("port %0d: timestamp %0d in bucket %0d (link %0d cell %0d) after bucket %0d",
+                                port, c.timestamp, c.bucket_time, c.link, c.serial, port_last_timestamp[port]));
         end
       end
       port_has_last[port] = 1;
-      port_last_timestamp[port] = c.timestamp;
+      port_last_timestamp[port] = c.bucket_time;
+      if (c.late) begin
+        late_delivered[port]++;
+      end
 
       delivered_count++;
       delivered_on_port[port]++;
@@ -212,6 +228,24 @@ package rsq_model_pkg;
       clear_epoch();
     endfunction
 
+    function void hold_safe_time(logic [15:0] safe_time);
+      safe_time_held = 1;
+      held_safe_time = safe_time;
+    endfunction
+
+    function void release_safe_time();
+      safe_time_held = 0;
+    endfunction
+
+    function longint late_delivered_total();
+      longint n;
+      n = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        n += late_delivered[p];
+      end
+      return n;
+    endfunction
+
     function longint outstanding_count();
       return longint'(outstanding.num());
     endfunction
diff --git a/tb/rsq_tb.sv b/tb/rsq_tb.sv
index bdf92c6..71d723c 100644
--- a/tb/rsq_tb.sv
+++ b/tb/rsq_tb.sv
@@ -526,9 +526,9 @@ module rsq_tb;
     logic [31:0] status;
     read_counters(c);
     $display("counters: %s", c.summary());
-    if (model.outstanding_count() != c.total_drops()) begin
-      bench_error($sformatf("%0d cells sent in this epoch are neither delivered nor lost, but the drop counters add up to %0d",
-                            model.outstanding_count(), c.total_drops()));
+    if (model.outstanding_count() != c.total_drops() - model.late_delivered_total()) begin
+      bench_error($sformatf("%0d cells sent in this epoch are neither delivered nor lost, but the drop counters less %0d late cells delivered add up to %0d",
+                            model.outstanding_count(), model.late_delivered_total(), c.total_drops() - model.late_delivered_total()));
     end
     if (expect_no_drops && (c.total_drops() != 0 || model.outstanding_count() != 0)) begin
       bench_error($sformatf("drops where none are expected: %s", c.summary()));
@@ -538,9 +538,9 @@ module rsq_tb;
         bench_error($sformatf("SLICE_CELLS_OUT %0d reads %0d, but %0d cells were delivered",
                               p, c.cells_out[p], model.delivered_on_port[p]));
       end
-      if (c.cells_in[p] != c.cells_out[p]) begin
-        bench_error($sformatf("slice %0d stored %0d cells and sent %0d after draining",
-                              p, c.cells_in[p], c.cells_out[p]));
+      if (c.cells_in[p] + model.late_delivered[p] != c.cells_out[p]) begin
+        bench_error($sformatf("slice %0d stored %0d cells and %0d late ones, and sent %0d after draining",
+                              p, c.cells_in[p], model.late_delivered[p], c.cells_out[p]));
       end
       if (c.ecc_single[p] != ecc_single_expected[p] || c.ecc_double[p] != ecc_double_expected[p]) begin
         bench_error($sformatf("slice %0d ECC counters read single %0d, double %0d, expected %0d and %0d",
@@ -1074,12 +1074,14 @@ module rsq_tb;
     expect_safe_time(16'(t + 50), "link 3 disabled, the others ahead");
     write_register(top_register(TOP_LINK_EN), 32'hffff);
     wait_cycles(30);
+    model.hold_safe_time(16'(t + 50));
     send_cell(3, 16'(t + 10), 1);
     send_cell(3, 16'(t + 20), 1);
     send_cell(3, 16'(t + 30), 1);
     send_cell(3, 16'(t + 50), 1);
     wait_items_sent();
     wait_cycles(200);
+    model.release_safe_time();
     expect_counter(slice_register(1, SLICE_DROP_LATE), 3, "SLICE_DROP_LATE 1 after three cells behind the safe time");
     if (model.is_outstanding(last_cell[3])) begin
       bench_error("a cell stamped with the safe time itself was not delivered");
@@ -1185,6 +1187,341 @@ module rsq_tb;
     end
   endtask
 
+  // LATE CELLS INTO THE BUCKET OF THE SAFE TIME
+  // Takes the links of the mask out, moves every other link the given number of ticks ahead and
+  // enables the mask again, so its links rejoin behind the safe time and hold it there.
+  task automatic rejoin_behind(bit [15:0] mask, int ahead, int step, output bit [15:0] safe);
+    bit [15:0] start;
+    int moved;
+    for (int l = 0; l < LINKS; l++) begin
+      if (mask[l]) begin
+        generate_on[l] = 0;
+      end
+    end
+    write_register(top_register(TOP_LINK_EN), 32'(~mask));
+    wait_cycles(100);
+    start = latest_link_time();
+    moved = 0;
+    while (moved < ahead) begin
+      moved = (ahead - moved < step) ? ahead : moved + step;
+      for (int l = 0; l < LINKS; l++) begin
+        if (!mask[l]) begin
+          link_time[l] = 16'(start + moved);
+        end
+      end
+      wait_cycles((step == 1) ? 1 : 40);
+    end
+    wait_cycles(80);
+    safe = 16'(start + ahead);
+    expect_safe_time(safe, $sformatf("links 0x%04h out, the others %0d ticks ahead", mask, ahead));
+    model.hold_safe_time(safe);
+    write_register(top_register(TOP_LINK_EN), 32'hffff);
+  endtask
+
+  // Brings the links of the mask up to the safe time that they held.
+  task automatic catch_up(bit [15:0] mask, bit [15:0] safe);
+    for (int l = 0; l < LINKS; l++) begin
+      if (mask[l]) begin
+        set_link_time(l, safe);
+      end
+    end
+    wait_cycles(60);
+    model.release_safe_time();
+  endtask
+
+  task automatic test_late();
+    localparam bit [15:0] LATE_LINKS = 16'h1842;   // links 1, 6, 11 and 12, one in each group
+    localparam int LATE_LATENCY = 200;
+    rsq_counters c;
+    logic [31:0] value;
+    bit [15:0] t;
+    bit [15:0] safe;
+    longint late_on_link [LINKS];
+    longint log_start;
+    rsq_cell order [$];
+    rsq_cell dropped [$];
+    rsq_cell flushed;
+    rsq_cell lost_cell;
+    rsq_cell stored_late [$];
+    longint late_dropped [PORTS];
+    longint late_before;
+    longint full_drops;
+    int late_count;
+
+    for (int p = 0; p < PORTS; p++) begin
+      late_dropped[p] = 0;
+    end
+    random_skews(4);
+    start_block(16'($urandom), 16'hffff);
+    traffic(60, 4'hf, 16'hffff);
+    wait_cycles(1000);
+
+    // four links rejoin 120 ticks behind in traffic, their late cells leave with the bucket of S,
+    // and then they send at S itself
+    t = manual_time(4);
+    wait_cycles(200);
+    for (int p = 0; p < PORTS; p++) begin
+      model.log_enabled[p] = 1;
+      model.delivery_log[p].delete();
+    end
+    rejoin_behind(LATE_LINKS, 120, 1, safe);
+    for (int l = 0; l < LINKS; l++) begin
+      if (LATE_LINKS[l]) begin
+        generate_on[l] = 1;
+      end
+    end
+    for (int k = 0; k < 12; k++) begin
+      for (int l = 0; l < LINKS; l++) begin
+        if (LATE_LINKS[l]) begin
+          set_link_time(l, 16'(t + 10 * k));
+        end
+      end
+      wait_cycles(60);
+    end
+    expect_safe_time(safe, "late links in traffic");
+    catch_up(LATE_LINKS, safe);
+    wait_cycles(300);
+    stop_traffic();
+    wait_items_sent();
+    wait_cycles(300);
+    wait_delivered(3000);
+
+    for (int l = 0; l < LINKS; l++) begin
+      late_on_link[l] = 0;
+    end
+    late_count = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      foreach (model.delivery_log[p][i]) begin
+        rsq_cell d;
+        d = model.delivery_log[p][i];
+        if (d.late) begin
+          late_count++;
+          late_on_link[d.link]++;
+          if (d.bucket_time != safe) begin
+            bench_error($sformatf("bench fault: link %0d cell %0d counted as late with bucket %0d", d.link, d.serial, d.bucket_time));
+          end
+          if (d.delivered_cycle - d.sent_cycle > LATE_LATENCY) begin
+            bench_error($sformatf("late link %0d cell %0d (timestamp %0d, S %0d) took %0d cycles to port %0d",
+                                  d.link, d.serial, d.timestamp, safe, d.delivered_cycle - d.sent_cycle, p));
+          end
+        end
+      end
+      expect_counter(slice_register(p, SLICE_DROP_LATE), model.late_delivered[p],
+                     $sformatf("SLICE_DROP_LATE %0d after late cells in traffic", p));
+    end
+    foreach (model.outstanding[k]) begin
+      if (model.outstanding[k].late) begin
+        bench_error($sformatf("late link %0d cell %0d (timestamp %0d, S %0d) was not delivered",
+                              model.outstanding[k].link, model.outstanding[k].serial,
+                              model.outstanding[k].timestamp, safe));
+      end
+    end
+    for (int l = 0; l < LINKS; l++) begin
+      if (LATE_LINKS[l] && late_on_link[l] < 5) begin
+        bench_error($sformatf("late link %0d delivered only %0d late cells", l, late_on_link[l]));
+      end
+    end
+    $display("late cells in traffic: %0d delivered with bucket %0d", late_count, safe);
+
+    // Port 2 held with R at t: late cells go to the bucket of S, behind the cells already there
+    // and ahead of a cell at S that arrives after them, which is not late.
+    t = manual_time(4);
+    wait_cycles(100);
+    late_before = model.late_delivered[2];
+    ready_mode[2] = READY_LOW;
+    wait_cycles(4);
+    for (int i = 0; i < 8; i++) begin
+      send_cell(0, t, 2);
+    end
+    wait_items_sent();
+    wait_cycles(60);
+    rejoin_behind(16'h0200, 40, 1, safe);
+    wait_cycles(30);
+    log_start = cycle;
+    model.delivery_log[2].delete();
+    for (int i = 0; i < 3; i++) begin
+      send_cell(9, t, 2);
+    end
+    wait_items_sent();
+    wait_cycles(40);
+    send_cell(0, safe, 2);
+    wait_items_sent();
+    send_cell(0, 16'(safe + 5), 2);
+    wait_items_sent();
+    wait_cycles(40);
+    expect_counter(slice_register(2, SLICE_DROP_LATE), late_before + 3,
+                   "SLICE_DROP_LATE 2 after three late cells and one at S");
+    catch_up(16'h0200, safe);
+    advance_times(16'(safe + 10));
+    wait_cycles(40);
+    ready_mode[2] = READY_HIGH;
+    wait_cycles(300);
+    foreach (model.delivery_log[2][i]) begin
+      order.push_back(model.delivery_log[2][i]);
+    end
+    if (order.size() != 13) begin
+      bench_error($sformatf("port 2 delivered %0d cells after it was held, expected 13", order.size()));
+    end else begin
+      for (int i = 0; i < 13; i++) begin
+        int want_link;
+        bit [15:0] want_time;
+        want_link = (i >= 8 && i < 11) ? 9 : 0;
+        want_time = (i < 11) ? t : (i == 11) ? safe : 16'(safe + 5);
+        if (order[i].link != want_link || order[i].timestamp != want_time) begin
+          bench_error($sformatf("port 2 delivered link %0d timestamp %0d in place %0d, expected link %0d timestamp %0d",
+                                order[i].link, order[i].timestamp, i, want_link, want_time));
+        end
+      end
+    end
+
+    // Port 0 held and full: a late cell is dropped and counted as late, not as full
+    t = latest_link_time();
+    ready_mode[0] = READY_LOW;
+    wait_cycles(4);
+    for (int l = 0; l < LINKS; l++) begin
+      if (l != 14) begin
+        for (int i = 0; i < 19; i++) begin
+          send_cell(l, t, 0);
+        end
+      end
+    end
+    wait_items_sent(4000);
+    wait_cycles(700);
+    read_register(slice_register(0, SLICE_DROP_FULL), value);
+    full_drops = value;
+    // The egress FIFO takes a few cells off the held slice, so it fills a little later.
+    if (full_drops == 0 || full_drops > 15 * 19 - 256) begin
+      bench_error($sformatf("SLICE_DROP_FULL 0 reads %0d after %0d cells into a held port, expected 1 to %0d",
+                            full_drops, 15 * 19, 15 * 19 - 256));
+    end
+    rejoin_behind(16'h4000, 20, 1, safe);
+    send_cell(14, t, 0);
+    wait_items_sent();
+    dropped.push_back(last_cell[14]);
+    late_dropped[0]++;
+    wait_cycles(100);
+    expect_counter(slice_register(0, SLICE_DROP_FULL), full_drops, "SLICE_DROP_FULL 0 after a late cell into a full slice");
+    expect_counter(slice_register(0, SLICE_DROP_LATE), model.late_delivered[0] + 1,
+                   "SLICE_DROP_LATE 0 after a late cell into a full slice");
+    catch_up(16'h4000, safe);
+    ready_mode[0] = READY_HIGH;
+    wait_cycles(1000);
+
+    // Port 3 held with R at t: a late cell is stored while the bucket of S is within 255 of R, and
+    // dropped once it is 256 ahead, where it would alias an older bucket.
+    t = latest_link_time();
+    late_before = model.late_delivered[3];
+    ready_mode[3] = READY_LOW;
+    wait_cycles(4);
+    for (int i = 0; i < 6; i++) begin
+      send_cell(0, t, 3);
+    end
+    wait_items_sent();
+    wait_cycles(60);
+    rejoin_behind(16'h2000, 255, 1, safe);
+    send_cell(13, t, 3);
+    send_cell(13, t, 1);
+    wait_items_sent();
+    stored_late.push_back(last_cell[13]);
+    wait_cycles(60);
+    rejoin_behind(16'h2000, 1, 1, safe);
+    send_cell(13, t, 3);
+    wait_items_sent();
+    dropped.push_back(last_cell[13]);
+    late_dropped[3]++;
+    send_cell(13, t, 1);
+    wait_items_sent();
+    stored_late.push_back(last_cell[13]);
+    wait_cycles(100);
+    if (model.is_outstanding(stored_late[1])) begin
+      bench_error("a late cell to port 1, which is not held, was not delivered at once");
+    end
+    expect_counter(slice_register(3, SLICE_DROP_LATE), late_before + 2,
+                   "SLICE_DROP_LATE 3 after a late cell stored and one dropped");
+
+    // Port 3 into overrun: its late cell is dropped as flushed, while port 1 stores its own
+    rejoin_behind(16'h2000, 16500, 1000, safe);
+    wait_cycles(60);
+    read_register(slice_register(3, SLICE_STATUS), value);
+    if (value[1:0] != 2'b11) begin
+      bench_error($sformatf("SLICE_STATUS 3 reads 0x%08h with the safe time 16500 past its R, expected overrun", value));
+    end
+    overruns_expected[3] = 1;
+    send_cell(13, t, 3);
+    wait_items_sent();
+    flushed = last_cell[13];
+    send_cell(13, t, 1);
+    wait_items_sent();
+    stored_late.push_back(last_cell[13]);
+    wait_cycles(100);
+    expect_counter(slice_register(3, SLICE_DROP_FLUSH), 1, "SLICE_DROP_FLUSH 3 after a late cell in overrun");
+    expect_counter(slice_register(3, SLICE_DROP_LATE), late_before + 2, "SLICE_DROP_LATE 3 after a late cell in overrun");
+    catch_up(16'h2000, safe);
+    ready_mode[3] = READY_HIGH;
+    wait_cycles(400);
+    read_register(slice_register(3, SLICE_STATUS), value);
+    if (value[2:0] != 3'b100) begin
+      bench_error($sformatf("SLICE_STATUS 3 reads 0x%08h after its overrun drained", value));
+    end
+
+    // lost time: a cell of a link behind the old S is discarded at the top, and after the state
+    // ends a link that rejoins behind the new S has its late cells stored again
+    t = latest_link_time();
+    set_link_time(8, 16'(t + 1100));
+    wait_cycles(100);
+    read_register(top_register(TOP_SAFE_TIME), value);
+    if (!value[17]) begin
+      bench_error($sformatf("TOP_SAFE_TIME reads 0x%05h with link 8 1100 ticks ahead, expected lost time", value[17:0]));
+    end
+    send_cell(2, t, 0);
+    wait_items_sent();
+    lost_cell = last_cell[2];
+    wait_cycles(60);
+    set_times_except(8, -1, 16'(t + 1100));
+    wait_safe_valid("after lost time");
+    expect_counter(top_register(TOP_DROP_LOST), 1, "TOP_DROP_LOST after a cell in lost time");
+    rejoin_behind(16'h0004, 30, 1, safe);
+    send_cell(2, 16'(t + 1100), 0);
+    wait_items_sent();
+    stored_late.push_back(last_cell[2]);
+    send_cell(2, 16'(t + 1100), 3);
+    wait_items_sent();
+    stored_late.push_back(last_cell[2]);
+    wait_cycles(100);
+    catch_up(16'h0004, safe);
+
+    // random traffic again, then the totals
+    resume_auto_time();
+    traffic(50, 4'hf, 16'hffff);
+    wait_cycles(1000);
+    drain();
+    foreach (stored_late[i]) begin
+      if (model.is_outstanding(stored_late[i])) begin
+        bench_error($sformatf("late link %0d cell %0d (timestamp %0d) was not delivered",
+                              stored_late[i].link, stored_late[i].serial, stored_late[i].timestamp));
+      end
+    end
+    foreach (dropped[i]) begin
+      if (!model.is_outstanding(dropped[i])) begin
+        bench_error($sformatf("late link %0d cell %0d, which had to be dropped, was delivered", dropped[i].link, dropped[i].serial));
+      end
+    end
+    if (!model.is_outstanding(flushed) || !model.is_outstanding(lost_cell)) begin
+      bench_error("a late cell that had to be dropped in overrun or lost time was delivered");
+    end
+    check_accounting(0, c);
+    for (int p = 0; p < PORTS; p++) begin
+      if (c.late[p] != model.late_delivered[p] + late_dropped[p] || c.window[p] != 0
+          || c.full[p] != ((p == 0) ? full_drops : 0) || c.flush[p] != ((p == 3) ? 1 : 0)) begin
+        bench_error($sformatf("slice %0d counters differ from %0d late cells delivered, %0d dropped and the flush drops sent",
+                              p, model.late_delivered[p], late_dropped[p]));
+      end
+    end
+    if (c.top_lost != 1 || c.top_disabled + c.top_credit + c.top_framing != 0) begin
+      bench_error("the top dropped other cells than the one of lost time");
+    end
+  endtask
+
   // BURST, RELEASE RACES AND BUS REALIGNMENT
   task automatic test_burst();
     rsq_counters c;
@@ -1785,6 +2122,7 @@ module rsq_tb;
       "lost": test_lost();
       "links": test_links();
       "drops": test_drops();
+      "late": test_late();
       "burst": test_burst();
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
