--- a/rtl/report_unit.sv
+++ b/rtl/report_unit.sv
@@ -1,11 +1,13 @@
 // Report assembly, report buffer and the clk_fast port stage
 //
 // A report is assembled one cycle after the correlation ends and kept in one
-// core-side buffer until the port stage takes it, and a report that completes
-// while the buffer still waits is dropped. Reports and offset words cross to
-// the port stage by two-phase handshakes, the core flipping a request bit and
-// the port stage its acknowledge bit once it has copied the value. Both sides
-// come from one PLL, so these are single-cycle paths without synchronizers.
+// core-side buffer until the port stage takes it. A report that completes while
+// two wait, one at the port and one in the buffer, is dropped: the buffer counts
+// as free on the edge on which the port stage moves its report to the port.
+// Reports and offset words cross to the port stage by two-phase handshakes, the
+// core flipping a request bit and the port stage its acknowledge bit once it has
+// copied the value. Both sides come from one PLL, so these are single-cycle
+// paths without synchronizers.
 module report_unit (
   input  logic        core_clk,
   input  logic        core_reset_n,
@@ -34,6 +36,7 @@
   logic        report_request;
   logic        report_acknowledge;
   logic        buffer_waiting;
+  (* keep *) logic report_blocked;
   logic        offset_request;
   logic        offset_acknowledge;
 
@@ -50,6 +53,9 @@
   };
 
   assign buffer_waiting = (report_request != report_acknowledge);
+  // Blocked while one waits at the port and one in the buffer; the port stage empties the
+  // buffer on this edge if its port is empty. The net is kept for the layout ECO.
+  assign report_blocked = buffer_waiting && rpt_valid;
 
   // Core side, sampled the cycle after xcorr_done so held results are settled
   always_ff @(posedge core_clk) begin
@@ -60,8 +66,8 @@
       offset_request <= 1'b0;
     end else begin
       correlation_done <= xcorr_done;
-      rdrop_pulse <= correlation_done && buffer_waiting;
-      if (correlation_done && !buffer_waiting) begin
+      rdrop_pulse <= correlation_done && report_blocked;
+      if (correlation_done && !report_blocked) begin
         report_request <= !report_request;
       end
       if (offset_pulse) begin
@@ -71,7 +77,7 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (correlation_done && !buffer_waiting) begin
+    if (correlation_done && !report_blocked) begin
       report_buffer <= report;
     end
   end
diff --git a/model/marsabit_model.py b/model/marsabit_model.py
index 76b3f0f..b0645a0 100644
--- a/model/marsabit_model.py
+++ b/model/marsabit_model.py
@@ -361,6 +361,11 @@ class MarsabitModel:
             while self.report_queue:
                 self.outputs.append(self.report_queue.pop(0))
 
+    def take_report(self):
+        """Take the report at the port alone, so that the one in the core moves up."""
+        if self.report_queue:
+            self.outputs.append(self.report_queue.pop(0))
+
     def _report_complete(self, entry):
         if self.report_ready:
             self.outputs.append(entry)
diff --git a/model/selftest.py b/model/selftest.py
index b343ae0..db02987 100755
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -117,19 +117,26 @@ def silence():
     expect(max(stim.model.power) < 256, "noise above the power floor")
 
 
-@check
-def report_queue():
-    # Quick bursts: no growth, one estimate frame, immediate rearm
-    scene = signals.Scene(260, seed=23)
+def quick_bursts(name, frames):
+    """A training field on every chain of subchannel 1, with the port not ready."""
+    scene = signals.Scene(frames, seed=23)
     stf = signals.later_stf(scene.rng, 2 * scene.frames)
     for c in range(4):
         scene.samples[16 * c + 1] = gen_cases.STRONG * stf * np.exp(0.7j * c)
-    stim = gen_cases.Stim("queue")
-    model = stim.model
-    model.set_report_ready(False)
+    stim = gen_cases.Stim(name)
+    stim.model.set_report_ready(False)
+
+    # No growth, one estimate frame, immediate rearm
     for address, data in ((mm.ADDRESS_OCCUPY, 0x00000402), (mm.ADDRESS_WINDOW, 0x0101),
                           (mm.ADDRESS_REARM, 0x00000001)):
-        model.apb_write(address, data)
+        stim.model.apb_write(address, data)
+    return scene, stim
+
+
+@check
+def report_queue():
+    scene, stim = quick_bursts("queue", 260)
+    model = stim.model
     stim.frames(scene, 0, scene.frames, lambda f: gen_cases.ascending(False),
                 gen_cases.full_rate, "queue")
     model.finish()
@@ -141,6 +148,45 @@ def report_queue():
     expect(numbers == [1, 2], f"reports {numbers} taken after the port became ready")
 
 
+@check
+def report_take():
+    # Reports 1 and 2 wait, 1 is taken, so 3 waits behind 2 and 4 is dropped
+    scene, stim = quick_bursts("take", 300)
+    model = stim.model
+
+    def completed():
+        return (len(model.report_queue) + len(gen_cases.outputs_of(stim, mm.KIND_REPORT))
+                + model.report_drops)
+
+    def numbers(entries):
+        return [mm.unpack_report(entry[-1])["burst"] for entry in entries]
+
+    done = 0
+    for frame in range(scene.frames):
+        stim.frames(scene, frame, 1, lambda f: gen_cases.ascending(False), gen_cases.full_rate,
+                    "take")
+        if completed() == done:
+            continue
+        done = completed()
+        if done == 2:
+            model.take_report()
+            expect(numbers(model.report_queue) == [2], "report 2 did not move to the port")
+        elif done == 3:
+            expect(model.report_drops == 0 and not model.rdrop,
+                   "report 3 dropped with only one waiting")
+            expect(numbers(model.report_queue) == [2, 3], "reports 2 and 3 not waiting")
+        elif done == 4:
+            break
+    expect(done == 4, f"{done} reports completed")
+    expect(model.report_drops == 1 and model.rdrop, "report 4 not dropped with two waiting")
+    expect(len(gen_cases.events_of(stim, "report_drop")) == 1, "drop event")
+    model.take_report()
+    model.take_report()
+    model.take_report()
+    taken = numbers(gen_cases.outputs_of(stim, mm.KIND_REPORT))
+    expect(taken == [1, 2, 3] and not model.report_queue, f"reports {taken} taken")
+
+
 @check
 def running_sums():
     rng = np.random.default_rng(24)
diff --git a/tb/marsabit_bench_pkg.sv b/tb/marsabit_bench_pkg.sv
index b99b4b2..bac3b0c 100644
--- a/tb/marsabit_bench_pkg.sv
+++ b/tb/marsabit_bench_pkg.sv
@@ -32,6 +32,17 @@ package marsabit_bench_pkg;
   localparam int READY_FIRST = -4;
   localparam int READY_LAST = 8;
 
+  // rpt_ready positions around a report completion, in clk_fast cycles after it
+  localparam int SWEEP_FIRST = -3;
+  localparam int SWEEP_LAST = 1;
+
+  // A report at a free port is first sampled high two clk_fast edges after it completes
+  localparam int SHOW_CYCLES = 2;
+
+  // clk_fe repeats every two cycles, and bursts of the sweep start at one point of the pattern
+  localparam longint FE_PAIR_PS = 3125;
+  localparam longint PATTERN_PHASE_PS = 100;
+
   class marsabit_bench;
     virtual marsabit_bench_if vif;
     apb_requester apb;
@@ -88,6 +99,15 @@ package marsabit_bench_pkg;
     bit traffic_stop;
     logic [31:0] config_values [CONFIG_COUNT];
 
+    // Report sweep
+    longint period_ps;
+    longint pattern_ps;
+    longint report_after_ps;
+    longint offset_after_ps;
+    int sweep_number;
+    int sweep_drops;
+    int sweep_shown [$];
+
     function new(virtual marsabit_bench_if vif, real fast_period_ns);
       real angle;
       this.vif = vif;
@@ -919,6 +939,7 @@ package marsabit_bench_pkg;
         end
         "protocol": begin
           test_protocol();
+          test_report_sweep();
           // Repeated streams break the frame contract, so no latency bound applies
           test_case_only("repeats", 1'b0);
         end
@@ -1657,6 +1678,225 @@ package marsabit_bench_pkg;
         fail("three bursts did not give three offset words");
       end
     endfunction
+
+    // Report completion sweep
+
+    function longint time_ps(input realtime when);
+      return longint'(when * 1000.0);
+    endfunction
+
+    function longint common_period(input longint first, input longint second);
+      longint a;
+      longint b;
+      longint rest;
+      a = first;
+      b = second;
+      while (b != 0) begin
+        rest = a % b;
+        a = b;
+        b = rest;
+      end
+      return first / a * second;
+    endfunction
+
+    // Every clock but pclk repeats after pattern_ps, so a burst started at the
+    // same point of the pattern runs cycle for cycle like the calibration burst
+    task align_pattern(output longint start_ps);
+      longint now;
+      now = time_ps($realtime);
+      start_ps = now + pattern_ps - (now - PATTERN_PHASE_PS) % pattern_ps;
+      #((start_ps - now) / 1000.0);
+    endtask
+
+    // rpt_ready high for the clk_fast edge at take_ps alone. The mode changes
+    // 50 ps after an edge, ahead of the monitor's drive point.
+    task take_at(input longint take_ps);
+      longint lead;
+      lead = take_ps - period_ps + 50 - time_ps($realtime);
+      if (lead < 0) begin
+        fail($sformatf("take at %0.3f ns is already past", take_ps / 1000.0));
+        return;
+      end
+      #(lead / 1000.0);
+      ports.ready_mode = READY_SINGLE;
+      #(period_ps / 1000.0);
+      ports.ready_mode = READY_LOW;
+    endtask
+
+    // The window is placed from the calibration burst, whose report completes
+    // with the port free. The port stage moves a report to the port on the
+    // first clk_fast edge after it completes, as it moves a waiting one on the
+    // first edge after a take, so rpt_valid is first sampled high SHOW_CYCLES
+    // edges after the completion. At offset 0 the report at the port is taken
+    // on the completion edge, where two still wait. At offset -1 the report
+    // completes as the waiting one moves, and one waits from then on.
+    task sweep_offset(input int offset);
+      int port_index;
+      int offset_index;
+      int moved;
+      longint start_ps;
+      longint take_ps;
+      logic [31:0] drops;
+      logic [31:0] status;
+      bit expect_drop;
+      bit dropped;
+      string outcome;
+      string rule;
+      string what;
+
+      what = $sformatf("%s rate, rpt_ready at %0d", rate_name(half), offset);
+      port_index = ports.report_time.size() - 1;
+      offset_index = ports.offset_time.size();
+      moved = sweep_shown[sweep_shown.size() - 1];
+      align_pattern(start_ps);
+      take_ps = start_ps + report_after_ps + (offset - SHOW_CYCLES) * period_ps;
+      fork
+        own_burst(1'b0);
+        take_at(take_ps);
+      join
+      sweep_number++;
+
+      // The burst ran as the calibration did
+      if (ports.offset_time.size() != offset_index + 1) begin
+        fail($sformatf("%s: %0d offset words", what, ports.offset_time.size() - offset_index));
+      end else if (time_ps(ports.offset_time[offset_index]) - start_ps != offset_after_ps) begin
+        fail($sformatf("%s: offset word %0d ps after the start, %0d ps in the calibration", what,
+                       time_ps(ports.offset_time[offset_index]) - start_ps, offset_after_ps));
+      end
+
+      // Take, then the core's report at the port one cycle later
+      if (time_ps(ports.report_taken[port_index]) != take_ps) begin
+        fail($sformatf("%s: report taken at %0.3f ns, not at %0.3f ns", what,
+                       ports.report_taken[port_index], take_ps / 1000.0));
+      end
+      if (ports.report_time.size() != port_index + 2) begin
+        fail($sformatf("%s: %0d reports shown after the take", what,
+                       ports.report_time.size() - port_index - 1));
+      end else begin
+        check_own_report(ports.report_data[port_index + 1], moved, half);
+        if (time_ps(ports.report_time[port_index + 1]) != take_ps + SHOW_CYCLES * period_ps) begin
+          fail($sformatf("%s: waiting report shown %0.2f cycles after the take", what,
+                         (ports.report_time[port_index + 1] - ports.report_taken[port_index])
+                         / fast_period_ns));
+        end
+      end
+
+      // Two wait at the completion from offset 0 on
+      expect_drop = offset >= 0;
+      apb_read(ADDR_RPT_DROPS, drops);
+      read_status(status);
+      dropped = drops != 32'(sweep_drops);
+      outcome = "kept";
+      if (dropped) begin
+        outcome = "dropped";
+      end
+      rule = "keeps";
+      if (expect_drop) begin
+        rule = "drops";
+      end
+      $display("SWEEP %s: burst %0d %0s, RPT_DROPS %0d, RDROP %0d, rule %s", what, sweep_number,
+               outcome, drops, status[STATUS_RDROP], rule);
+      if (drops != 32'(sweep_drops + int'(expect_drop)) || status[STATUS_RDROP] != expect_drop)
+      begin
+        fail($sformatf("%s: burst %0d RPT_DROPS %0d and RDROP %0d, expected %0d and %0d", what,
+                       sweep_number, drops, status[STATUS_RDROP], sweep_drops + int'(expect_drop),
+                       expect_drop));
+      end
+      if (status[STATUS_RDROP]) begin
+        apb_write(ADDR_STATUS, 32'h1 << STATUS_RDROP);
+      end
+
+      // Later offsets follow what the block did, so that one error stays one
+      sweep_drops = int'(drops);
+      if (!dropped) begin
+        sweep_shown.push_back(sweep_number);
+      end else if (offset < SWEEP_LAST) begin
+        port_index = ports.report_time.size();
+        own_burst(1'b0);
+        sweep_number++;
+        sweep_shown.push_back(sweep_number);
+        if (ports.report_time.size() != port_index) begin
+          fail($sformatf("%s: refill report shown with the port full", what));
+        end
+      end
+    endtask
+
+    // Calibration, a second report into the core, then every offset
+    task sweep_rate();
+      int errors_before;
+      int first_report;
+      int first_offset;
+      longint start_ps;
+      string what;
+
+      errors_before = errors;
+      what = $sformatf("report sweep at %s rate", rate_name(half));
+      ports.ready_mode = READY_LOW;
+      sweep_shown.delete();
+      first_report = ports.report_time.size();
+      first_offset = ports.offset_time.size();
+
+      align_pattern(start_ps);
+      own_burst(1'b0);
+      sweep_number++;
+      sweep_shown.push_back(sweep_number);
+      if (ports.report_time.size() != first_report + 1
+          || ports.offset_time.size() != first_offset + 1) begin
+        fail($sformatf("%s: calibration gave %0d reports and %0d offset words", what,
+                       ports.report_time.size() - first_report,
+                       ports.offset_time.size() - first_offset));
+        return;
+      end
+      report_after_ps = time_ps(ports.report_time[first_report]) - start_ps;
+      offset_after_ps = time_ps(ports.offset_time[first_offset]) - start_ps;
+      $display("SWEEP %s rate: calibration report shown %0.3f ns after the start", rate_name(half),
+               report_after_ps / 1000.0);
+
+      own_burst(1'b0);
+      sweep_number++;
+      sweep_shown.push_back(sweep_number);
+      if (ports.report_time.size() != first_report + 1) begin
+        fail($sformatf("%s: second report shown with the port full", what));
+      end
+
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+        sweep_offset(offset);
+      end
+
+      // Every kept report once and in order
+      ports.ready_mode = READY_HIGH;
+      wait_report(first_report + sweep_shown.size(), 2000.0, what);
+      #200.0;
+      ports.ready_mode = READY_LOW;
+      if (ports.report_time.size() != first_report + sweep_shown.size()) begin
+        fail($sformatf("%s: %0d reports shown, expected %0d", what,
+                       ports.report_time.size() - first_report, sweep_shown.size()));
+      end
+      foreach (sweep_shown[i]) begin
+        if (first_report + i < ports.report_time.size()) begin
+          check_own_report(ports.report_data[first_report + i], sweep_shown[i], half);
+          if (ports.report_taken[first_report + i] == 0.0) begin
+            fail($sformatf("%s: report of burst %0d never taken", what, sweep_shown[i]));
+          end
+        end
+      end
+      apb_check(ADDR_BURSTS, 32'(sweep_number), what);
+      apb_check(ADDR_RPT_DROPS, 32'(sweep_drops), what);
+      group(what, errors_before);
+    endtask
+
+    task test_report_sweep();
+      watchdog_ns = $realtime + 400000.0;
+      period_ps = time_ps(fast_period_ns);
+      pattern_ps = common_period(2 * period_ps, FE_PAIR_PS);
+      sweep_number = 0;
+      sweep_drops = 0;
+      power_up();
+      write_short_config();
+      sweep_rate();
+      set_rate(1'b1);
+      sweep_rate();
+    endtask
   endclass
 
 endpackage
