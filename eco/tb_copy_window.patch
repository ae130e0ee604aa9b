diff -ruN a/tb/aoa_tb.sv b/tb/aoa_tb.sv
--- a/tb/aoa_tb.sv
+++ b/tb/aoa_tb.sv
@@ -3107,6 +3107,352 @@
                                   total_held, frames_total - frames_before, words_checked - words_before)};
   endtask
 
+  // STATUS COPY WINDOW
+  // A ring copy of the status snapshot that lands less than one clk period after the core reloads the snapshot can
+  // take a mix of old and new bits in silicon, while a zero-delay simulation shows one clean word. The bench cannot
+  // see the reload, so it finds the hold-off from the edges on which the ring first shows the reset core, and then
+  // checks every copy of an acknowledge that the ring sampled before the reset against it.
+  localparam int WINDOW_PHASES = 14;
+  localparam int WINDOW_OFFSETS = 12;
+  localparam int WINDOW_TRIALS = WINDOW_PHASES * WINDOW_OFFSETS;
+  localparam int WINDOW_REQUEST_EDGE = 22;  // ring edge after the ring reset on which the fourth status request rises
+  localparam int WINDOW_WORDS = 32;          // ring words from edge 4 or 5, up to the last read
+  localparam int HOLDOFF_LIMIT = 63;
+
+  real ring_stretch_left;                   // delay still to be added to the low phases of ring_clk
+  real ring_stretch_step;                   // most added to one low phase
+  real ring_step;
+  real core_reference;
+  real core_step;
+  real window_first_edge[WINDOW_TRIALS];
+  real window_ring_step[WINDOW_TRIALS];
+  real window_acknowledge[WINDOW_TRIALS];
+  real window_fall[WINDOW_TRIALS];
+  real window_rise[WINDOW_TRIALS];
+  real window_phase[WINDOW_TRIALS];
+  bit  window_in_flight[WINDOW_TRIALS];
+  int  window_copy_low[WINDOW_TRIALS];
+  int  window_copy_high[WINDOW_TRIALS];
+
+  // Rising clk edges as measured, so that the periods that the simulator rounds to whole picoseconds are exact.
+  function automatic real core_edge_after(input real time_ns, input int count);
+    return core_reference + ($floor((time_ns - core_reference + 0.0005) / core_step) + count) * core_step;
+  endfunction
+
+  function automatic real window_edge(input int trial, input int index);
+    return window_first_edge[trial] + (index - 1) * window_ring_step[trial];
+  endfunction
+
+  // The first ring edge after the time, or 0 where a ring edge falls on the same picosecond and the simulator alone
+  // decides the order.
+  function automatic int window_edge_after(input int trial, input real time_ns);
+    int index;
+    index = int'($floor((time_ns - window_first_edge[trial]) / window_ring_step[trial])) + 2;
+    if (time_ns - window_edge(trial, index - 1) < 0.0005 || window_edge(trial, index) - time_ns < 0.0005)
+      return 0;
+    return index;
+  endfunction
+
+  // The core loads its first snapshot after a reset on the edge after the hold-off, which starts on the third edge
+  // after rst_n rises.
+  function automatic real window_load(input int trial, input int holdoff);
+    return core_edge_after(window_rise[trial], 3 + holdoff + 1);
+  endfunction
+
+  // Ring edge that first copies a snapshot of the reset core, or 0 where the order of two edges is undecided. An
+  // acknowledge sampled before the reset is copied two ring edges later, and the request rises again on the next.
+  function automatic int window_first_copy(input int trial, input int holdoff);
+    real load;
+    real request_seen;
+    int  index;
+    load = window_load(trial, holdoff);
+    if (window_in_flight[trial]) begin
+      if (window_edge_after(trial, load) == 0)
+        return 0;
+      if (load < window_edge(trial, WINDOW_REQUEST_EDGE + 3))
+        return WINDOW_REQUEST_EDGE + 3;
+      request_seen = core_edge_after(window_edge(trial, WINDOW_REQUEST_EDGE + 4), 3);
+      if (request_seen > load)
+        load = request_seen;
+    end
+    index = window_edge_after(trial, load);
+    return index == 0 ? 0 : index + 2;
+  endfunction
+
+  // Gap from the core's last snapshot load to the ring's copy of the acknowledge that it sampled before the reset.
+  function automatic real window_in_flight_gap(input int trial, input int holdoff);
+    real copy;
+    real load;
+    copy = window_edge(trial, WINDOW_REQUEST_EDGE + 3);
+    load = window_load(trial, holdoff);
+    return copy - (load < copy ? load : window_acknowledge[trial]);
+  endfunction
+
+  // Gap from the load to the first copy of the reset core, at least two ring cycles by construction.
+  function automatic real window_first_gap(input int trial, input int holdoff);
+    real load;
+    real request_seen;
+    load = window_load(trial, holdoff);
+    if (window_in_flight[trial] && load > window_edge(trial, WINDOW_REQUEST_EDGE + 3)) begin
+      request_seen = core_edge_after(window_edge(trial, WINDOW_REQUEST_EDGE + 4), 3);
+      if (request_seen > load)
+        load = request_seen;
+    end
+    return window_edge(trial, window_first_copy(trial, holdoff)) - load;
+  endfunction
+
+  task automatic window_push_read();
+    ring_queue.push_back({1'b1, header_word(COMMAND_READ, 0, 0, ADDRESS_STATUS)});
+    ring_queue.push_back({1'b1, random_word()[15:0]});
+  endtask
+
+  // A ring reset puts the status transfer on a known schedule, an apply sets core_default to 0, and rst_n falls at
+  // the offset after the acknowledge of the request on ring edge 22. The reads of STATUS take their data on every
+  // second ring edge, from edge 5 in even phases and from edge 6 in odd ones, so that between them the brackets
+  // around a copy edge fall both ways.
+  task automatic copy_window_trial(input int trial, input int phase, input int offset);
+    real         start;
+    real         target;
+    real         theta;
+    real         stretch;
+    real         fall;
+    real         request_edge;
+    int          alignment;
+    int          set;
+    int          index;
+    int          last_old;
+    int          first_new;
+    int          wanted;
+    logic [15:0] value;
+    string       where;
+
+    // ring phase
+    alignment = phase % 2;
+    ring_wait_idle();
+    @(posedge ring_clk);
+    start = $realtime;
+    target = (phase + 0.5) * core_step / WINDOW_PHASES;
+    theta = start + (9 + WINDOW_REQUEST_EDGE) * ring_step - core_reference;
+    theta = theta - core_step * $floor(theta / core_step);
+    stretch = target - theta;
+    stretch = stretch - core_step * $floor(stretch / core_step);
+    ring_stretch_left = $floor(stretch * 1000.0 + 0.5) / 1000.0;
+
+    // ring reset
+    #(0.3 * ring_step);
+    ring_reset_fall();
+    #(RING_RESET_CYCLES * ring_step);
+    ring_rst_n = 1'b1;
+    ring_read_values.delete();
+    ring_read_times.delete();
+    @(posedge ring_clk);
+    window_first_edge[trial] = $realtime;
+    if (ring_stretch_left > 0.0005)
+      fail($sformatf("bench: copy window trial %0d still had %0.3f ns of ring_clk stretch after the ring reset",
+                     trial, ring_stretch_left));
+    @(posedge ring_clk);
+    window_ring_step[trial] = $realtime - window_first_edge[trial];
+
+    // reads, the apply and more reads
+    if (alignment == 1)
+      @(posedge ring_clk);
+    #(1);
+    set = staging_set();
+    if (set < 0)
+      fail("bench: staging holds no known configuration at the copy window's apply");
+    pending_set = set;
+    apply_in_flight = 1;
+    repeat (alignment == 1 ? 2 : 3)
+      window_push_read();
+    ring_queue.push_back({1'b1, header_word(COMMAND_WRITE, 0, 0, ADDRESS_APPLY)});
+    ring_queue.push_back({1'b1, 16'h0001});
+    while (ring_queue.size() < WINDOW_WORDS)
+      window_push_read();
+
+    // core reset after the acknowledge
+    while ($realtime < window_edge(trial, WINDOW_REQUEST_EDGE) - 0.5)
+      @(posedge ring_clk);
+    request_edge = $realtime;
+    if (request_edge - window_edge(trial, WINDOW_REQUEST_EDGE) > 0.0005 ||
+        window_edge(trial, WINDOW_REQUEST_EDGE) - request_edge > 0.0005)
+      fail($sformatf("bench: copy window trial %0d lost count of the ring edges", trial));
+    active_set = set;
+    apply_in_flight = 0;
+    core_default_model = 0;
+    window_acknowledge[trial] = core_edge_after(request_edge, 3);
+    fall = window_acknowledge[trial] + (offset + 0.3) * core_step;
+    #(fall - $realtime);
+    rst_n = 1'b0;
+    window_fall[trial] = $realtime;
+    #(core_step * CORE_RESET_CYCLES);
+    rst_n = 1'b1;
+    window_rise[trial] = $realtime;
+    window_in_flight[trial] = core_edge_after(window_fall[trial], 4) > window_edge(trial, WINDOW_REQUEST_EDGE + 1);
+    window_phase[trial] = core_step - (core_edge_after(window_edge(trial, WINDOW_REQUEST_EDGE + 1), 1) -
+                                       window_edge(trial, WINDOW_REQUEST_EDGE + 1));
+    ring_wait_idle();
+
+    // The schedule before the reset is the specification's: the first copy after the ring reset on edge 7, one every
+    // six ring cycles after it, and the apply's core_default in the copy on edge 19.
+    last_old = 0;
+    first_new = 0;
+    foreach (ring_read_values[read]) begin
+      value = ring_read_values[read];
+      index = int'($floor((ring_read_times[read] - window_first_edge[trial]) / window_ring_step[trial] + 0.5)) + 1;
+      where = $sformatf("copy window trial %0d: STATUS read on ring edge %0d after the ring reset gives %04h", trial,
+                        index, value);
+      if (window_edge(trial, index) - ring_read_times[read] > 0.0005 ||
+          ring_read_times[read] - window_edge(trial, index) > 0.0005) begin
+        fail($sformatf("bench: copy window trial %0d took a read between ring edges", trial));
+        continue;
+      end
+      if (value[15:4] !== 12'h000 || value[REFUSED] !== 1'b0 || value[DEFERRED] !== 1'b0)
+        fail($sformatf("%s, with an unused, deferred or refused bit set", where));
+      if (index <= WINDOW_REQUEST_EDGE + 1) begin
+        wanted = (index >= 8 && index <= 19) ? 1 : 0;
+        if (value[CORE_DEFAULT] !== wanted[0])
+          fail($sformatf("%s, expected core_default %0d from the transfers on ring edges 7, 13 and 19", where, wanted));
+        if (index >= 20 && value[BUSY] !== 1'b0)
+          fail($sformatf("%s, with the apply still busy when the core reset comes", where));
+        if (index >= 20)
+          last_old = index;
+      end else if (first_new == 0) begin
+        if (value[CORE_DEFAULT] === 1'b1)
+          first_new = index;
+        else if (value[CORE_DEFAULT] === 1'b0)
+          last_old = index;
+        else
+          fail($sformatf("%s, with core_default unknown", where));
+      end else if (value[CORE_DEFAULT] !== 1'b1) begin
+        fail($sformatf("%s, after an earlier read showed the reset core", where));
+      end
+    end
+    if (ring_read_values.size() != WINDOW_WORDS / 2 - 1)
+      fail($sformatf("bench: copy window trial %0d took %0d reads", trial, ring_read_values.size()));
+    if (first_new == 0)
+      fail($sformatf("copy window trial %0d: no read up to ring edge %0d showed the reset core", trial,
+                     WINDOW_WORDS + 3 + alignment));
+    window_copy_low[trial] = last_old;
+    window_copy_high[trial] = first_new - 1;
+  endtask
+
+  task automatic test_copy_window();
+    int  trial;
+    int  fitting;
+    int  holdoff;
+    int  best;
+    int  best_fits;
+    int  missed;
+    int  in_flight;
+    int  failing;
+    bit  hazard;
+    real gap;
+    real closest;
+    real lowest_phase;
+    real highest_phase;
+    int  holdoffs[$];
+    real ring_edge_before;
+    string found;
+    load_case("resets");
+    power_on();
+    settle_core_default(1);
+    ring_gap_percent = 0;
+
+    // clock periods as the simulator runs them
+    @(posedge ring_clk);
+    ring_edge_before = $realtime;
+    @(posedge ring_clk);
+    ring_step = $realtime - ring_edge_before;
+    @(posedge clk);
+    core_reference = $realtime;
+    @(posedge clk);
+    core_step = $realtime - core_reference;
+    ring_stretch_step = core_step / 8;
+
+    trial = 0;
+    for (int phase = 0; phase < WINDOW_PHASES; phase++)
+      for (int offset = 0; offset < WINDOW_OFFSETS; offset++) begin
+        copy_window_trial(trial, phase, offset);
+        trial++;
+      end
+
+    // hold-off counts that explain the first copy of the reset core in every trial
+    best = 0;
+    best_fits = -1;
+    for (holdoff = 0; holdoff <= HOLDOFF_LIMIT; holdoff++) begin
+      fitting = 0;
+      for (int index = 0; index < WINDOW_TRIALS; index++) begin
+        int copy;
+        copy = window_first_copy(index, holdoff);
+        if (copy == 0 || (copy >= window_copy_low[index] && copy <= window_copy_high[index]))
+          fitting++;
+      end
+      if (fitting == WINDOW_TRIALS)
+        holdoffs.push_back(holdoff);
+      if (fitting > best_fits) begin
+        best = holdoff;
+        best_fits = fitting;
+      end
+    end
+    if (holdoffs.size() == 0) begin
+      for (int index = 0; index < WINDOW_TRIALS; index++) begin
+        missed = window_first_copy(index, best);
+        if (missed != 0 && (missed < window_copy_low[index] || missed > window_copy_high[index])) begin
+          fail($sformatf("copy window: no hold-off of 0 to %0d cycles fits every trial; with %0d, %0d of %0d fit, and trial %0d showed the reset core first between ring edges %0d and %0d where edge %0d was expected",
+                         HOLDOFF_LIMIT, best, best_fits, WINDOW_TRIALS, index, window_copy_low[index],
+                         window_copy_high[index] + 1, missed));
+          break;
+        end
+      end
+    end else if (holdoffs.size() > 1) begin
+      note($sformatf("copy window: hold-offs of %0d to %0d cycles fit the reads, and each is checked", holdoffs[0],
+                     holdoffs[$]));
+    end
+
+    // every copy of an acknowledge sampled before the reset, against the last load before it
+    in_flight = 0;
+    failing = 0;
+    closest = 1.0e9;
+    lowest_phase = 1.0e9;
+    highest_phase = 0.0;
+    for (int index = 0; index < WINDOW_TRIALS; index++) begin
+      if (window_phase[index] < lowest_phase)
+        lowest_phase = window_phase[index];
+      if (window_phase[index] > highest_phase)
+        highest_phase = window_phase[index];
+      if (window_in_flight[index])
+        in_flight++;
+      hazard = 0;
+      foreach (holdoffs[i]) begin
+        if (window_first_copy(index, holdoffs[i]) != 0) begin
+          gap = window_first_gap(index, holdoffs[i]);
+          if (gap < closest)
+            closest = gap;
+        end
+        if (!window_in_flight[index])
+          continue;
+        gap = window_in_flight_gap(index, holdoffs[i]);
+        if (gap < closest)
+          closest = gap;
+        if (gap < core_step && !hazard) begin
+          hazard = 1;
+          fail($sformatf("copy window trial %0d, ring edge %0d ps after a clk edge, rst_n fell %0.3f ns after the acknowledge rose: the ring copied on %0.3f ns, %0d ps after the core reloaded its snapshot on %0.3f ns with a hold-off of %0d cycles",
+                         index, int'(window_phase[index] * 1000.0),
+                         window_fall[index] - window_acknowledge[index],
+                         window_edge(index, WINDOW_REQUEST_EDGE + 3), int'(gap * 1000.0 + 0.5),
+                         window_edge(index, WINDOW_REQUEST_EDGE + 3) - gap, holdoffs[i]));
+        end
+      end
+      if (hazard)
+        failing++;
+    end
+    found = holdoffs.size() == 0 ? "none" : $sformatf("%0d cycles", holdoffs[0]);
+    covered = {covered, $sformatf("; copy_window: %0d core resets of %0d cycles at %0d ring phases (%0d to %0d ps after a clk edge) and %0d offsets over the ring cycle after a status acknowledge, %0d of them with the acknowledge sampled by the ring, hold-off found from the reads %0s, %0d trials with a ring copy less than one clk period after a snapshot load, closest copy %0.3f ns after a load",
+                                  WINDOW_TRIALS, CORE_RESET_CYCLES, WINDOW_PHASES, int'(lowest_phase * 1000.0),
+                                  int'(highest_phase * 1000.0), WINDOW_OFFSETS, in_flight,
+                                  found, failing, closest)};
+  endtask
+
   // CLOCKS
   task automatic run_clock();
     clk = 1'b0;
@@ -3120,13 +3466,16 @@
   endtask
 
   task automatic run_ring_clock();
+    real stretch;
     ring_clk = 1'b0;
     #(ring_phase);
     forever begin
       ring_clk = 1'b1;
       #(ring_period / 2);
       ring_clk = 1'b0;
-      #(ring_period / 2);
+      stretch = ring_stretch_left < ring_stretch_step ? ring_stretch_left : ring_stretch_step;
+      ring_stretch_left -= stretch;
+      #(ring_period / 2 + stretch);
     end
   endtask
 
@@ -3258,6 +3607,8 @@
     ring_gap_percent = 0;
     apply_edge_time = 0.0;
     ring_fall_time = 0.0;
+    ring_stretch_left = 0.0;
+    ring_stretch_step = 0.0;
     background_reads = 0;
     noise_reads = 0;
     noise_reader_running = 0;
@@ -3316,6 +3667,7 @@
       "config_pipeline":   test_config_pipeline();
       "reset_512":         test_reset_512();
       "status_holdoff":    test_status_holdoff();
+      "copy_window":       test_copy_window();
       default:             fail({"unknown test ", then_name});
     endcase
     end_run();
