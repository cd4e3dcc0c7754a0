diff --git a/rtl/l2p_wb_engine.sv b/rtl/l2p_wb_engine.sv
index 3d27b02..1461704 100644
--- a/rtl/l2p_wb_engine.sv
+++ b/rtl/l2p_wb_engine.sv
@@ -519,8 +519,21 @@ module l2p_wb_engine
     wb_data <= ring_rdata;
   end
 
-  // The published pointer counts words loaded into the output registers, so
-  // the core sees a frame done only once its trailer is on the pins.
+  // A word counts as sent three edges after it is loaded into the output
+  // registers. A wb_rst_n that falls before the PHY captures the trailer, half
+  // a cycle after its launch, reaches this domain by then and clears the
+  // count, so the core never retires a frame that the PHY discards.
+  logic [2:0] sent_delay;
+
+  always_ff @(posedge wb_clk) begin
+    if (wb_reset_wb) begin
+      sent_delay <= 3'd0;
+    end else begin
+      sent_delay <= {sent_delay[1:0], read_taken};
+    end
+  end
+
+  // Published pointer
   logic [PTR_BITS-1:0] sent_binary;
   logic [PTR_BITS-1:0] sent_binary_next;
 
@@ -530,7 +543,7 @@ module l2p_wb_engine
     if (wb_reset_wb) begin
       sent_binary <= '0;
       read_gray   <= '0;
-    end else if (read_taken) begin
+    end else if (sent_delay[2]) begin
       sent_binary <= sent_binary_next;
       read_gray   <= sent_binary_next ^ (sent_binary_next >> 1);
     end
diff --git a/tb/l2p_ref_model.sv b/tb/l2p_ref_model.sv
index d579edb..6c9cb55 100644
--- a/tb/l2p_ref_model.sv
+++ b/tb/l2p_ref_model.sv
@@ -395,6 +395,7 @@ package l2p_ref_model;
   longint    last_wb_reset;
   int        frames_received;
   bit [23:0] frame_segments [$];
+  longint    frame_ends [$];
 
   // ==========================================================================
   // Fill episodes: one per fetch seen at the dispatcher port
@@ -1162,6 +1163,7 @@ package l2p_ref_model;
     last_frame_end[segment] = now;
     frames_received++;
     frame_segments.push_back(segment);
+    frame_ends.push_back(now);
   endfunction
 
   // ==========================================================================
diff --git a/tb/l2p_tb.sv b/tb/l2p_tb.sv
index 985e278..76862c3 100644
--- a/tb/l2p_tb.sv
+++ b/tb/l2p_tb.sv
@@ -190,6 +190,9 @@ module l2p_tb;
     -> wb_rise;
   end
 
+  always @(posedge wb_clk_out)
+    last_wb_launch = $realtime;
+
   always @(negedge wb_clk_out)
     -> wb_fall;
 
@@ -434,6 +437,10 @@ module l2p_tb;
       $display("BENCH PASS");
     else
       $display("BENCH FAIL: %0d errors", error_count);
+
+    // Some simulators end the run at the first $error, so it follows the summary line
+    if (sweep_failures != "")
+      $error("wb_rst_n sweep around the trailer failed at offsets (ns)%s", sweep_failures);
     $finish;
   end
 
diff --git a/tb/l2p_tb_env.sv b/tb/l2p_tb_env.sv
index b4712ca..ff1bd15 100644
--- a/tb/l2p_tb_env.sv
+++ b/tb/l2p_tb_env.sv
@@ -18,6 +18,7 @@ package l2p_tb_env;
   real  last_core_edge;
   real  last_fill_edge;
   real  last_wb_edge;
+  real  last_wb_launch;
   event core_fall;
   event fill_rise;
   event wb_rise;
@@ -122,6 +123,9 @@ package l2p_tb_env;
   int     wb_abandoned;
   longint wb_last_end;
 
+  // Offsets of the wb_rst_n sweep that failed, raised by the bench top
+  string sweep_failures;
+
   // ==========================================================================
   // Run sequences
   // ==========================================================================
@@ -134,6 +138,7 @@ package l2p_tb_env;
     bit [31:0] stream_lba;
     int        stream_percent = 20;
     int        fresh_used;
+    real       wb_fall_time;
 
     // ========================================================================
     // Reset pulses at the minimum length
@@ -172,7 +177,8 @@ package l2p_tb_env;
 
     task pulse_wb();
       away_from_edges();
-      wb_rst_pin = 1'b0;
+      wb_fall_time = $realtime;
+      wb_rst_pin   = 1'b0;
       #(wb_reset_ns);
       away_from_edges();
       wb_rst_pin = 1'b1;
@@ -2242,6 +2248,10 @@ package l2p_tb_env;
       for (int i = 0; i < 4; i++)
         make_dirty(base + 24'h64 + 24'(i));
 
+      // wb_rst_n from just before the launch of a frame's trailer to just
+      // after its capture, with prefetch off
+      wb_trailer_sweep(base + 24'hA0);
+
       // Every reset at once while a frame leaves: the frame is lost with the
       // map, and the segment reads from flash again
       frames = wb_frames;
@@ -2259,6 +2269,193 @@ package l2p_tb_env;
       check_counters();
     endtask
 
+    // ========================================================================
+    // Run: wb_reset, falls around the trailer
+    // ========================================================================
+    function longint fetch_since(bit [23:0] segment, int from);
+      for (int i = from; i < phy_fetch_log.size(); i++) begin
+        if (phy_fetch_log[i] == segment)
+          return phy_fetch_time_log[i];
+      end
+      return -1;
+    endfunction
+
+    function longint frame_end_since(bit [23:0] segment, int from);
+      for (int i = from; i < frame_segments.size(); i++) begin
+        if (frame_segments[i] == segment)
+          return frame_ends[i];
+      end
+      return -1;
+    endfunction
+
+    function string signed_ns(real value);
+      return $sformatf("%s%0.2f", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
+    endfunction
+
+    typedef struct {
+      bit [23:0] missing;
+      bit [23:0] victim;
+      bit [31:0] lba;
+      bit [27:0] updated;
+      bit [27:0] flash_ppa;
+      int        frames_from;
+      int        fetches_from;
+      int        lookup_id;
+      int        close_id;
+      real       offset;
+      real       phase;
+      longint    fall_cycle;
+    } sweep_step_t;
+
+    // The victim's frame must reach the PHY whole before the missing segment
+    // or the victim itself is fetched, and the victim's lookup reads its update
+    function void judge_step(sweep_step_t step);
+      longint frame_end;
+      longint missing_fetch;
+      longint victim_fetch;
+      bit     resent;
+      string  frame;
+      string  problems;
+      string  result;
+
+      frame_end     = frame_end_since(step.victim, step.frames_from);
+      missing_fetch = fetch_since(step.missing, step.fetches_from);
+      victim_fetch  = fetch_since(step.victim, step.fetches_from);
+      resent        = 0;
+      for (int i = step.frames_from; i < frame_segments.size(); i++) begin
+        if (frame_segments[i] == step.victim && frame_ends[i] > step.fall_cycle)
+          resent = 1;
+      end
+
+      problems = "";
+      if (frame_end < 0)
+        problems = {problems, ", its frame was never sent whole"};
+      if (missing_fetch >= 0 && (frame_end < 0 || missing_fetch <= frame_end))
+        problems = {problems, $sformatf(", segment %h was fetched before that frame had left", step.missing)};
+      if (victim_fetch >= 0 && (frame_end < 0 || victim_fetch <= frame_end))
+        problems = {problems, ", it was fetched again before its frame had left"};
+
+      if (!answered(step.lookup_id))
+        result = "no response";
+      else if (result_ppa[step.lookup_id] == step.updated)
+        result = $sformatf("code %0d, updated PPA %h", result_status[step.lookup_id], result_ppa[step.lookup_id]);
+      else if (result_ppa[step.lookup_id] == step.flash_ppa)
+        result = $sformatf("code %0d, PPA %h from before the update", result_status[step.lookup_id],
+                           result_ppa[step.lookup_id]);
+      else
+        result = $sformatf("code %0d, PPA %h", result_status[step.lookup_id], result_ppa[step.lookup_id]);
+      if (!answered(step.lookup_id) || result_status[step.lookup_id] != ST_OK
+          || result_ppa[step.lookup_id] != step.updated)
+        problems = {problems, $sformatf(", its lookup at %h gave %s, expected updated PPA %h",
+                                        step.lba, result, step.updated)};
+
+      if (frame_end >= 0 && frame_end <= step.fall_cycle)
+        frame = resent ? "whole before the fall and sent again" : "whole before the fall";
+      else
+        frame = resent ? "sent again whole" : "never sent whole";
+      $display("wb_rst_n sweep: fall %s ns from the trailer launch, core_clk rose %4.2f ns before it, victim %h %s, lookup %s",
+               signed_ns(step.offset), step.phase, step.victim, frame, result);
+      if (problems != "") begin
+        report_error($sformatf("wb_rst_n %s ns from the trailer of victim %h:%s", signed_ns(step.offset), step.victim,
+                               problems.substr(1, problems.len() - 1)));
+        sweep_failures = {sweep_failures, " ", signed_ns(step.offset)};
+      end
+    endfunction
+
+    // A victim whose frame was cut owes a whole frame until one arrives or
+    // until the segment is fetched again
+    function bit owes_frame(sweep_step_t steps [$], bit [23:0] segment);
+      foreach (steps[i]) begin
+        if (steps[i].victim == segment) begin
+          bit settled;
+          settled = fetch_since(segment, steps[i].fetches_from) >= 0;
+          for (int k = steps[i].frames_from; k < frame_segments.size(); k++) begin
+            if (frame_segments[k] == segment && frame_ends[k] > steps[i].fall_cycle)
+              settled = 1;
+          end
+          if (!settled)
+            return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // Every slot holds a dirty segment. A miss takes a dirty victim, whose
+    // frame is cut by wb_rst_n at one offset from the launch of its trailer,
+    // and the lookup of that victim after the release is the miss of the next
+    // step. A fall before the launch is timed from beat 256, one wb_ref_clk
+    // period earlier. Each segment looked up is opened and closed behind its
+    // lookup, so that it is dirty again once installed.
+    task wb_trailer_sweep(bit [23:0] missing);
+      real         offsets [12] = '{-0.5, 0.25, 0.75, 1.25, 1.75, 2.25, 2.75, 3.25, 3.75, 4.25, 4.75, 5.5};
+      sweep_step_t steps [$];
+      int          judged;
+      int          id;
+
+      judged = 0;
+      id = config_access(8'h00, 1'b1, 28'h0);
+      wait_done(id);
+      void'(lookup(lba_at(missing, 0), 0, ST_OK));
+      void'(open(lba_at(missing, 1), random_ppa(), ST_OK));
+      void'(close(lba_at(missing, 1), ST_OK));
+
+      foreach (offsets[index]) begin
+        sweep_step_t step;
+        real         launch;
+
+        // Frame of the victim, after any frame sent again for an earlier step
+        step.missing = missing;
+        wait_wb_launch(0, 5000);
+        for (int skipped = 0; skipped < 4 && owes_frame(steps, wb_data_now[23:0]); skipped++)
+          wait_wb_launch(0, 5000);
+        step.victim       = wb_data_now[23:0];
+        step.frames_from  = frame_segments.size();
+        step.fetches_from = phy_fetch_log.size();
+
+        // An LBA of the victim whose update has not reached flash
+        step.lba = lba_at(step.victim, 0);
+        for (int k = 0; k < 256; k++) begin
+          if (current_value(lba_at(step.victim, k)) != flash_read(lba_at(step.victim, k))) begin
+            step.lba = lba_at(step.victim, k);
+            break;
+          end
+        end
+        step.updated   = current_value(step.lba);
+        step.flash_ppa = flash_read(step.lba);
+
+        // Fall at the offset
+        wait_wb_launch((offsets[index] < 0.0) ? 256 : 257, 400);
+        launch     = last_wb_launch + ((offsets[index] < 0.0) ? wb_period : 0.0);
+        step.phase = launch - last_core_edge;
+        while (step.phase < 0.0)
+          step.phase += core_period;
+        while (step.phase >= core_period)
+          step.phase -= core_period;
+        #(launch + offsets[index] - $realtime);
+        pulse_wb();
+        step.fall_cycle = last_wb_reset;
+        step.offset     = wb_fall_time - launch;
+
+        // Lookup of the victim after the release
+        step.lookup_id = lookup(step.lba, 0, ST_OK);
+        void'(open(lba_at(step.victim, 8'hE1), random_ppa(), ST_OK));
+        step.close_id = close(lba_at(step.victim, 8'hE1), ST_OK);
+        steps.push_back(step);
+        missing = step.victim;
+
+        while (judged < steps.size() && answered(steps[judged].close_id)) begin
+          judge_step(steps[judged]);
+          judged++;
+        end
+      end
+
+      wait_quiet();
+      for (; judged < steps.size(); judged++)
+        judge_step(steps[judged]);
+      id = config_access(8'h00, 1'b1, 28'h3);
+      wait_done(id);
+    endtask
+
     // ========================================================================
     // Run: all_resets
     // ========================================================================
