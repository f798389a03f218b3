diff --git a/design.json b/design.json
index b06c93a..6200218 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=workload",
       "+test=control",
       "+test=idle",
-      "+test=ring"
+      "+test=ring",
+      "+test=lock_lost"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/acq_model.py b/model/acq_model.py
index 4620e1d..137511e 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -199,6 +199,28 @@ class Tracker:
         return trace
 
 
+# STATUS FLAGS
+
+def lock_lost_flags(locked, clears=()):
+    """ACQ_STATUS[4] in every cycle, from ACQ_STATUS[2] in every cycle.
+
+    clears holds the cycles in which a write to ACQ_STATUS with bit 4 set
+    acts. A fall of the lock flag in such a cycle leaves the flag set.
+    """
+    clears = set(clears)
+    flags = []
+    lost = 0
+    before = 0
+    for cycle, now in enumerate(locked):
+        flags.append(lost)
+        if before and not now:
+            lost = 1
+        elif cycle in clears:
+            lost = 0
+        before = now
+    return flags
+
+
 # BOUNDARY EVENTS
 
 IDLE, ARMED, RUNNING, STOPPING = 0, 1, 2, 3
diff --git a/model/test_model.py b/model/test_model.py
index 4c62b43..ccfa99a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -105,6 +105,29 @@ def test_lock_detector():
               (trace.locked[70005], trace.locked[70006]), expected)
 
 
+def test_lock_lost_flag():
+    locked = [0, 1, 1, 0, 0, 1, 1, 0, 1, 0, 0]
+    check("set after each fall", m.lock_lost_flags(locked),
+          [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1])
+    check("no fall, no flag", m.lock_lost_flags([0, 0, 1, 1, 1]), [0] * 5)
+    check("cleared a cycle after the write", m.lock_lost_flags(locked, {5}),
+          [0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 1])
+    check("fall in the cycle of the write", m.lock_lost_flags(locked, {7}),
+          [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1])
+    check("write before a fall", m.lock_lost_flags(locked, {2}),
+          [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1])
+
+    # The pulse of test_lock_detector drops the lock from cycle 70006.
+    trace = m.Tracker(0, lpf_shift=0, kp_shift=31, ki_shift=31,
+                      lock_thresh=600).run(flat(70010, {70000: 200}))
+    flags = m.lock_lost_flags(trace.locked)
+    check("flag after the tracker's fall", (flags[70006], flags[70007]), (0, 1))
+    check("flag clear before the fall", sum(flags[:70007]), 0)
+    for cycle, expected in ((70005, 1), (70006, 1), (70007, 0)):
+        flags = m.lock_lost_flags(trace.locked, {cycle})
+        check("clearing write in cycle %d" % cycle, flags[70008], expected)
+
+
 # BOUNDARY EVENTS
 
 def boundary_case(freq):
@@ -275,6 +298,7 @@ def main():
     test_tracker_limit()
     test_tracker_latency()
     test_lock_detector()
+    test_lock_lost_flag()
     # A wrong input: the boundary case with the frequency off by 1/64.
     test_boundary(5 << 24 if not bad else (5 << 24) + (1 << 18))
     test_weight_rule()
diff --git a/rtl/acq_ring_smp.sv b/rtl/acq_ring_smp.sv
index 8758c3f..e6c6322 100644
--- a/rtl/acq_ring_smp.sv
+++ b/rtl/acq_ring_smp.sv
@@ -64,6 +64,8 @@ module acq_ring_smp (
   logic        write_enable;
   logic [15:0] freq_low;
   logic [15:0] read_value;
+  logic        locked_delay;     // locked one cycle ago
+  logic        lock_lost;        // ACQ_STATUS[4]
 
   // REQUEST
   acq_sync u_request_sync (
@@ -157,7 +159,7 @@ module acq_ring_smp (
   always_comb begin
     case (addr)
       ADDR_ACQ_CTRL: read_value = {15'd0, cfg_run};
-      ADDR_ACQ_STATUS: read_value = {12'd0, start_pending, locked, acq_state};
+      ADDR_ACQ_STATUS: read_value = {11'd0, lock_lost, start_pending, locked, acq_state};
       ADDR_PAIRS_DROPPED: read_value = pairs_dropped;
       ADDR_FREQ_LO: read_value = freq_low;
       ADDR_FREQ_HI: read_value = cfg_freq[31:16];
@@ -200,4 +202,21 @@ module acq_ring_smp (
     end
   end
 
+  // LOCK LOST
+  // A fall of locked takes priority over a clearing write in the same cycle,
+  // to avoid losing a loss of lock that software has not yet seen.
+  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
+    if (!smp_rst_n) begin
+      locked_delay <= 1'b0;
+      lock_lost <= 1'b0;
+    end else begin
+      locked_delay <= locked;
+      if (locked_delay & ~locked) begin
+        lock_lost <= 1'b1;
+      end else if (write_enable & (addr == ADDR_ACQ_STATUS) & wdata[4]) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
+
 endmodule
diff --git a/tb/acq_chip_tb.sv b/tb/acq_chip_tb.sv
index dd46186..d43407f 100644
--- a/tb/acq_chip_tb.sv
+++ b/tb/acq_chip_tb.sv
@@ -369,6 +369,8 @@ module acq_chip_tb;
   int shutter = 0;                     // 0 closed, 1 open, 2 opens at the next forward half
   bit scene_half_last = 1'b0;
   bit [31:0] scene_phase_next;
+  longint pulse_edge = -1;             // launches a full-scale position sample
+  int pulse_after_frame = -1;          // places pulse_edge after the next frame start
 
   function automatic real mirror_phase(realtime now);
     real phase;
@@ -407,6 +409,7 @@ module acq_chip_tb;
     end else begin
       position = 12'd2048;
     end
+    if (edge_count == pulse_edge) position = 12'hFFF;
 
     // photomultipliers for the next sample
     if (exact_scene) begin
@@ -452,6 +455,15 @@ module acq_chip_tb;
 
   always @(posedge ring_clk) ring_frame_sampled <= ring_frame;
 
+  // Ring and digitizer clocks keep one phase, so an edge counted from a frame
+  // start falls in the same sample cycle of the chip in every frame.
+  always @(posedge ring_frame) begin
+    if (pulse_after_frame >= 0) begin
+      pulse_edge = edge_count + pulse_after_frame;
+      pulse_after_frame = -1;
+    end
+  end
+
   always @(negedge ring_clk) begin
     if (ring_monitor_on && !ring_frame_sampled && ring_out !== 1'b0) begin
       fail("ring_out is not 0 outside a frame");
@@ -1334,6 +1346,118 @@ module acq_chip_tb;
     ring_expect(REG_PAIRS_DONE, 16'd0, 16'hFFFF, "no pairs while idle");
   endtask
 
+  // LOCK LOSS FLAG
+  // The mirror rests, so e is 0 and the lock sets 69,632 samples after the
+  // sample domain leaves reset. LOCK_THRESH = 0 then clears it, since
+  // |e| >= 2 * LOCK_THRESH holds for e = 0, and the loop never moves.
+  localparam int LOCK_AT = LOCK_HOLD + LOCK_SAMPLES;
+  localparam int LOCK_MARGIN = 64;     // samples past a lock that is due
+  localparam int PULSE_GUESS = 255;    // edges from a frame start to a pulse whose loss that frame's read just sees
+  localparam int PULSE_SEARCH = 16;
+
+  task automatic wait_edges_after(longint from_edge, int count);
+    while (edge_count < from_edge + count) @(posedge core_clk);
+  endtask
+
+  // One read of ACQ_STATUS with a position pulse in its frame; lost tells
+  // whether the read already saw the lock gone.
+  task automatic read_with_pulse(int offset, output bit lost);
+    bit [15:0] value;
+    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h0004, "locked before a pulse");
+    pulse_after_frame = offset;
+    ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, "read with a pulse");
+    lost = !value[2];
+    wait_edges_after(pulse_edge, LOCK_SAMPLES + LOCK_MARGIN);
+  endtask
+
+  // One clearing write with a position pulse in its frame.
+  task automatic clear_with_pulse(int offset, bit [15:0] expected, string what);
+    ring_write(REG_ACQ_STATUS, 16'h0010, EXPECT_DONE, {what, ": clear before the pulse"});
+    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h0014, {what, ": locked, flag clear before the pulse"});
+    pulse_after_frame = offset;
+    ring_write(REG_ACQ_STATUS, 16'h0010, EXPECT_DONE, what);
+    ring_expect(REG_ACQ_STATUS, expected, 16'h0014, what);
+    wait_edges_after(pulse_edge, LOCK_SAMPLES + LOCK_MARGIN);
+  endtask
+
+  task automatic run_lock_lost();
+    bit lost;
+    bit next_lost;
+    int offset;
+    int seen;
+    exact_scene = 1'b0;
+    mirror_moves = 1'b0;
+    chip_reset();
+    first_frame_after_reset();
+    digitizer_mode = 1;
+    select_clock(1);
+    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h001F, "flag clear after rst_n");
+
+    // locked, flag clear
+    wait_edges_after(window_edge, LOCK_AT + LOCK_MARGIN);
+    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h001F, "first lock leaves the flag clear");
+
+    // lost and regained between two reads
+    ring_write(REG_LOCK_THRESH, 16'h0000, EXPECT_DONE, "threshold at the error");
+    ring_write(REG_LOCK_THRESH, 16'hFFFF, EXPECT_DONE, "threshold raised again");
+    wait_edges_after(ring_cmd_edge, LOCK_SAMPLES + LOCK_MARGIN);
+    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "locked again, loss held");
+
+    // write one to clear, other writes leave it
+    ring_write(REG_ACQ_STATUS, 16'h0000, EXPECT_DONE, "write of zero");
+    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "loss held through a write of zero");
+    ring_write(REG_ACQ_STATUS, 16'hFFEF, EXPECT_DONE, "write without bit 4");
+    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "loss held through a write without bit 4");
+    ring_write(REG_ACQ_CTRL, 16'h0010, EXPECT_DONE, "bit 4 written to ACQ_CTRL");
+    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "loss held through a write to another register");
+    ring_write(REG_ACQ_STATUS, 16'h0010, EXPECT_DONE, "clearing write");
+    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h001F, "loss cleared");
+    ring_write(REG_ACQ_STATUS, 16'hFFFF, EXPECT_DONE, "write of ones");
+    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'hFFFF, "write of ones sets nothing");
+
+    // A pulse on the position channel gives e for a single sample once the
+    // low-pass filter is off, and drops the lock in a cycle set by the pulse
+    // edge. The small threshold still passes the error of 1 or 2 that the
+    // ripple term leaves after a few pulses.
+    ring_write(REG_LOOP_CFG, 16'h2810, EXPECT_DONE, "low-pass filter off");
+    ring_write(REG_LOCK_THRESH, 16'h0010, EXPECT_DONE, "small threshold");
+    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h001F, "locked with the filter off");
+
+    // Reads and writes cross the same handshake, so a read takes ACQ_STATUS
+    // in the cycle in which a write of the same frame would act. The last
+    // pulse edge whose loss the read sees puts the loss in the cycle of a
+    // clearing write.
+    offset = PULSE_GUESS;
+    read_with_pulse(offset, lost);
+    seen = -1;
+    for (int i = 0; i < PULSE_SEARCH && seen < 0; i++) begin
+      int next_offset;
+      next_offset = lost ? offset + 1 : offset - 1;
+      read_with_pulse(next_offset, next_lost);
+      if (next_lost != lost) seen = lost ? offset : next_offset;
+      offset = next_offset;
+      lost = next_lost;
+    end
+    if (seen < 0) begin
+      fail($sformatf("no pulse within %0d edges of %0d edges after a frame start drops the lock at the read",
+                     PULSE_SEARCH, PULSE_GUESS));
+    end else begin
+      $display("info: a read sees the loss from a pulse %0d edges after its frame start, not from one later", seen);
+      clear_with_pulse(seen - 1, 16'h0000, "loss a cycle before the clearing write");
+      clear_with_pulse(seen, 16'h0010, "loss in the cycle of the clearing write");
+    end
+
+    // The sample reset comes with the lock and the flag both set, so that
+    // neither register of the flag can keep its value through it.
+    ring_write(REG_LOCK_THRESH, 16'h0000, EXPECT_DONE, "threshold at the error");
+    ring_write(REG_LOCK_THRESH, 16'h0010, EXPECT_DONE, "small threshold");
+    wait_edges_after(ring_cmd_edge, LOCK_SAMPLES + LOCK_MARGIN);
+    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "locked again before the sample reset, loss held");
+    ring_write(REG_RESET, 16'h0002, EXPECT_DONE, "sample reset");
+    ring_write(REG_RESET, 16'h0000, EXPECT_DONE, "sample reset released");
+    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'hFFFF, "loss cleared by the sample reset");
+  endtask
+
   // RING PORT
   task automatic run_ring();
     bit [15:0] value;
@@ -1715,6 +1839,7 @@ module acq_chip_tb;
       "control": watchdog_ms = 13.0;
       "idle": watchdog_ms = 2.5;
       "ring": watchdog_ms = 3.0;
+      "lock_lost": watchdog_ms = 2.0;
       default: watchdog_ms = 0.1;
     endcase
     fork
@@ -1729,6 +1854,7 @@ module acq_chip_tb;
       "control": run_control();
       "idle": run_idle();
       "ring": run_ring();
+      "lock_lost": run_lock_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (100) @(posedge core_clk);
