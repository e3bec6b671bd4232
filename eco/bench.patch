diff -ruN a/tb/nbr_tb.sv b/tb/nbr_tb.sv
--- a/tb/nbr_tb.sv
+++ b/tb/nbr_tb.sv
@@ -296,17 +296,28 @@
     end
   endtask
 
+  always @(posedge clk_ctl)
+    ctl_edge_ns = $realtime;
+
+  always @(posedge clk_hrx)
+    hrx_edge_ns = $realtime;
+
   // Pulses asked for by the test: low just after one rising edge of the pin's own
-  // clock, high again just after the given number of further edges.
+  // clock, high again just after the given number of further edges. A pulse with a
+  // start time and a width in ns is placed exactly instead.
   initial begin
     forever begin
       while (!reset_busy)
         #(0.5);
-      if (reset_aligned)
-        wait_aligned();
-      else
-        wait_edge(reset_pin);
-      #(0.1);
+      if (reset_start_ns >= 0.0)
+        #(reset_start_ns - $realtime);
+      else begin
+        if (reset_aligned)
+          wait_aligned();
+        else
+          wait_edge(reset_pin);
+        #(0.1);
+      end
       if (reset_width_ns > 0.0)
         note($sformatf("%s low for %0.3f ns", pin_name(reset_pin), reset_width_ns));
       else
@@ -329,6 +340,8 @@
       end
       drive_reset(reset_pin, 1'b1);
       reset_released_ns = $realtime;
+      if (reset_pin != 4)
+        host.link_release_event();
       reset_busy = 1'b0;
     end
   end
@@ -355,6 +368,7 @@
     host.trace = $test$plusargs("host_trace");
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     // About twice each run's length
@@ -363,7 +377,7 @@
       "ack": watchdog_ns = 10000.0;
       "link_errors": watchdog_ns = 30000.0;
       "credits": watchdog_ns = 30000.0;
-      "resets_link": watchdog_ns = 70000.0;
+      "resets_link": watchdog_ns = 250000.0;
       "resets_nand": watchdog_ns = 50000.0;
       "resets_ctl": watchdog_ns = 50000.0;
       "timing": watchdog_ns = 20000.0;
diff -ruN a/tb/nbr_tb_crossing_skew.sv b/tb/nbr_tb_crossing_skew.sv
--- a/tb/nbr_tb_crossing_skew.sv
+++ b/tb/nbr_tb_crossing_skew.sv
@@ -0,0 +1,70 @@
+module nbr_tb_crossing_skew;
+  import nbr_tb_pkg::*;
+
+  localparam real LATEST_NS = 0.95;      // below one clk_hrx period, so the steps of a count stay in order
+
+  string counter_name [5] = '{"CRC_ERRORS", "SEQUENCE_ERRORS", "DUPLICATE_FLITS", "FRAMING_ERRORS",
+                              "PROTOCOL_ERRORS"};
+
+  logic [79:0] source;
+  logic [79:0] seen = '0;
+  logic [79:0] skewed = '0;
+  logic [79:0] previous = '0;            // each counter's Gray code before its last change
+  real arrival_ns [80];
+  int mixtures;
+
+  assign source = {nbr_tb.dut.protocol_errors_gray, nbr_tb.dut.framing_errors_gray,
+                   nbr_tb.dut.duplicate_flits_gray, nbr_tb.dut.sequence_errors_gray,
+                   nbr_tb.dut.crc_errors_gray};
+
+  // SKEWED COPY
+  // Every bit that changes reaches the synchronizer after its own delay, never
+  // ahead of the bit's previous change.
+  task automatic deliver(int index, logic value, real delay_ns);
+    #(delay_ns);
+    skewed[index] = value;
+  endtask
+
+  initial begin
+    crossing_delay_ns = LATEST_NS;
+    for (int b = 0; b < 80; b++)
+      arrival_ns[b] = 0.0;
+    force nbr_tb.dut.u_regs.counter_gray = skewed;
+    note($sformatf("counter Gray bits reach clk_ctl up to %0.3f ns late", LATEST_NS));
+  end
+
+  initial
+    forever begin
+      real arrival;
+      @(source);
+      for (int c = 0; c < 5; c++)
+        if (source[16 * c +: 16] !== seen[16 * c +: 16])
+          previous[16 * c +: 16] = seen[16 * c +: 16];
+      for (int b = 0; b < 80; b++)
+        if (source[b] !== seen[b]) begin
+          arrival = $realtime + 0.001 * $urandom_range(int'(1000.0 * LATEST_NS));
+          arrival_ns[b] = arrival > arrival_ns[b] ? arrival : arrival_ns[b] + 0.001;
+          fork
+            automatic int index = b;
+            automatic logic value = source[b];
+            automatic real delay_ns = arrival_ns[b] - $realtime;
+            deliver(index, value, delay_ns);
+          join_none
+        end
+      seen = source;
+    end
+
+  // MIXED SAMPLES
+  // A sample that is neither the code before the last change nor the code
+  // after it takes some bits from each.
+  always @(posedge nbr_tb.clk_ctl)
+    for (int c = 0; c < 5; c++)
+      if (skewed[16 * c +: 16] !== seen[16 * c +: 16] && skewed[16 * c +: 16] !== previous[16 * c +: 16]) begin
+        mixtures++;
+        note($sformatf("crossing skew: mixed sample %0d, %s taken as Gray %04h between %04h and %04h", mixtures,
+                       counter_name[c], skewed[16 * c +: 16], previous[16 * c +: 16], seen[16 * c +: 16]));
+      end
+
+endmodule
+
+bind nbr_tb nbr_tb_crossing_skew u_crossing_skew ();
diff -ruN a/tb/nbr_tb_host_pkg.sv b/tb/nbr_tb_host_pkg.sv
--- a/tb/nbr_tb_host_pkg.sv
+++ b/tb/nbr_tb_host_pkg.sv
@@ -121,6 +121,9 @@
     bit tx_item_sequenced_kind;
     host_flit sampled_item;
     logic [3:0] tx_kind;
+    int release_strays;                  // stray words sent as the hrx side leaves a link reset
+    int release_edges = -1;              // clk_hrx edges since the link pins rose, while those are due
+    int strays_due;
 
     function new();
       bridge_rx = new();
@@ -232,6 +235,12 @@
       nak_replay_due = 1'b0;
     endfunction
 
+    // The last link-group reset pin rose.
+    function void link_release_event();
+      if (release_strays > 0)
+        release_edges = 0;
+    endfunction
+
     // LINK RESTART
     function void restart_link(logic [63:0] credits);
       host_flit keep [$];
@@ -755,9 +764,18 @@
       return -1;
     endfunction
 
+    function void start_stray(bit counted);
+      flit_words_t words;
+      words = '0;
+      words[0] = {$urandom, $urandom, $urandom, $urandom};
+      words[0][127:112] = 16'h1234;
+      if (counted)
+        bridge_rx.framing();
+      start_words(words, 1, null, FLIT_CONTROL, 1'b0, counted);
+    endfunction
+
     function bit try_injection();
       flit_t flit;
-      flit_words_t words;
       int fault;
       if (injections.size() == 0)
         return 1'b0;
@@ -781,12 +799,7 @@
         end
         STRAY_WORD, STRAY_DROPPED: begin
           void'(injections.pop_front());
-          words = '0;
-          words[0] = {$urandom, $urandom, $urandom, $urandom};
-          words[0][127:112] = 16'h1234;
-          if (fault == STRAY_WORD)
-            bridge_rx.framing();
-          start_words(words, 1, null, FLIT_CONTROL, 1'b0, fault == STRAY_WORD);
+          start_stray(fault == STRAY_WORD);
           return 1'b1;
         end
         BOGUS_STATUS, BOGUS_TYPE: begin
@@ -946,8 +959,24 @@
         if (up && nak_outstanding && !nak_due && $realtime - nak_sent_ns >= 1024.0)
           nak_due = 1'b1;
 
+        // Stray words at the release
+        // The hrx side leaves reset at the twelfth clk_hrx edge after the pin
+        // rises (two synchronizer flops, eight cycles of hold and two plain
+        // flops), so a word driven from that edge on is the first it counts.
+        if (release_edges >= 0)
+          release_edges++;
+        if (release_edges == 12) begin
+          release_edges = -1;
+          strays_due = release_strays;
+          if (tx_position < tx_length)
+            fail("host still sending when the hrx side leaves reset");
+        end
+
         if (tx_position >= tx_length) begin
-          if (idle_after > 0)
+          if (strays_due > 0) begin
+            strays_due--;
+            start_stray(1'b1);
+          end else if (idle_after > 0)
             idle_after--;
           else
             choose_next();
diff -ruN a/tb/nbr_tb_pkg.sv b/tb/nbr_tb_pkg.sv
--- a/tb/nbr_tb_pkg.sv
+++ b/tb/nbr_tb_pkg.sv
@@ -61,6 +61,10 @@
   bit reset_busy;
   real reset_width_ns = 0.0;             // pulse length in ns when above 0, else reset_cycles
   bit reset_aligned = 1'b0;              // pulse starts at one fixed phase of clk_nand against clk_ctl
+  real reset_start_ns = -1.0;            // pulse starts at this time when set
+  real ctl_edge_ns = -1.0;               // last rising edge of clk_ctl
+  real hrx_edge_ns = -1.0;               // last rising edge of clk_hrx
+  real crossing_delay_ns = 0.0;          // latest arrival of a counter Gray bit at the clk_ctl synchronizer
   real reset_asserted_ns = -1.0;
   real reset_released_ns = -1.0;
   real pin_periods [5] = '{0.714, 1.0, 1.0, NAND_PERIOD, 1.428};
diff -ruN a/tb/nbr_tb_tests_pkg.sv b/tb/nbr_tb_tests_pkg.sv
--- a/tb/nbr_tb_tests_pkg.sv
+++ b/tb/nbr_tb_tests_pkg.sv
@@ -742,21 +742,16 @@
     endtask
 
     // ERROR COUNTERS ACROSS A LINK RESET
-    // A counter read taken within COUNTER_WINDOW clk_ctl cycles after a link pin
-    // falls may return any value whose Gray code has no 1 outside the Gray code
-    // of the count before the reset. A LINK_STATUS read that returns 1 within
-    // STATUS_WINDOW cycles after a counter read vouches for the counter value.
-    localparam int COUNTER_WINDOW = 10;
-    localparam int STATUS_WINDOW = 8;
-    localparam real CTL_PERIOD = 1.428;
-
-    function bit gray_within(int value, int count);
-      int value_gray;
-      int count_gray;
-      value_gray = value ^ (value >> 1);
-      count_gray = count ^ (count >> 1);
-      return (value_gray & ~count_gray) == 0;
-    endfunction
+    // F1 is the first clk_ctl edge after the pin falls and R1 the first after it
+    // rises. A counter read whose address is taken up to F2 returns the count
+    // before the clear, from F3 to R12 returns 0, and from R13 on the errors
+    // counted since the clear.
+    localparam int LAST_EDGE_BEFORE = 2;
+    localparam int LAST_EDGE_CLEARED = 12;
+    localparam int READ_LEAD = 8;          // clk_ctl cycles from posting a read to its data, at most
+    localparam int COUNT_LATENCY = 8;      // clk_ctl cycles from an error to the register, at most
+    localparam int FRAMING_COUNTER = 3;
+    localparam int RELEASE_STRAYS = 3;
 
     function int model_count(int counter);
       case (counter)
@@ -768,6 +763,17 @@
       endcase
     endfunction
 
+    function logic [79:0] model_counts();
+      logic [79:0] counts;
+      for (int c = 0; c < 5; c++)
+        counts[16 * c +: 16] = 16'(model_count(c));
+      return counts;
+    endfunction
+
+    function int gray_ones(int count);
+      return $countones(16'(count ^ (count >> 1)));
+    endfunction
+
     // Errors of every counted kind, a few of each
     task count_link_errors(int round);
       host.inject(CORRUPT_NEXT);
@@ -794,136 +800,336 @@
     // as built by Verilator, and a stop flag local to the task never reached it.
     logic [15:0] counter_address [5] = '{REG_CRC_ERRORS, REG_SEQUENCE_ERRORS, REG_DUPLICATE_FLITS,
                                          REG_FRAMING_ERRORS, REG_PROTOCOL_ERRORS};
+    string counter_name [5] = '{"CRC_ERRORS", "SEQUENCE_ERRORS", "DUPLICATE_FLITS", "FRAMING_ERRORS",
+                                "PROTOCOL_ERRORS"};
     axi_request counter_reads [$];
-    axi_request status_reads [$];
     int counter_read_index [$];
-    axi_request first_after;
-    real pulse_start_ns;
-    real pulse_end_ns;
+    real counter_read_target [$];          // edge the read was timed for, or -1
+    int counter_read_high [$];             // model count when its data arrived
+    real read_targets [$];
+    int read_target_counters [$];          // counter read at each timed edge, -1 for the next in turn
+    int focus_counter;
+    real focus_from_ns;
+    real focus_until_ns;
+    real count_times [$];
+    logic [79:0] count_log [$];            // model counts at count_times, 16 bits each
     bit reader_stop;
     bit reader_busy;
 
-    // Counter reads in turn, each followed by LINK_STATUS. In the pulse the
-    // LINK_STATUS reads are left out, and the counter read posted last before the
-    // release is held for the first clk_ctl edge after it. A read takes at most
-    // six clk_ctl cycles (8.6 ns), so one posted earlier ends in time.
+    // Counter reads in turn, back to back. A read timed for an edge is posted
+    // READ_LEAD cycles ahead of it and no other read starts in between, so the
+    // master is idle when the edge comes. Reads posted in the focus window all
+    // take the focus counter.
     task read_counters();
       axi_request request;
-      axi_request status;
+      real target;
       int counter;
-      counter = 0;
+      int next;
+      next = 0;
       while (!reader_stop) begin
+        target = -1.0;
+        counter = next;
+        if (read_targets.size() > 0 && $realtime + READ_LEAD * pin_periods[4] > read_targets[0]) begin
+          target = read_targets.pop_front();
+          if (read_target_counters[0] >= 0)
+            counter = read_target_counters[0];
+          void'(read_target_counters.pop_front());
+        end else if ($realtime >= focus_from_ns && $realtime < focus_until_ns)
+          counter = focus_counter;
         request = axi.post_read(counter_address[counter]);
-        if (pulse_start_ns >= 0.0 && first_after == null && $realtime > pulse_end_ns - 11.5) begin
-          request.earliest_ns = pulse_end_ns;
-          first_after = request;
-        end
+        request.earliest_ns = target;
         axi.wait_done(request);
         counter_reads.push_back(request);
         counter_read_index.push_back(counter);
-        status = null;
-        if (pulse_start_ns < 0.0 || first_after != null) begin
-          status = axi.post_read(REG_LINK_STATUS);
-          axi.wait_done(status);
-        end
-        status_reads.push_back(status);
-        counter = (counter + 1) % 5;
+        counter_read_target.push_back(target);
+        counter_read_high.push_back(model_count(counter));
+        next = (next + 1) % 5;
       end
       reader_busy = 1'b0;
     endtask
 
-    task counters_across_reset(int pin, int cycles, int round);
-      string names [5];
+    task record_counts();
+      while (!reader_stop) begin
+        count_times.push_back($realtime);
+        count_log.push_back(model_counts());
+        #(0.1);
+      end
+    endtask
+
+    // The model's count at a given time, the least that a read taken
+    // COUNT_LATENCY cycles later may return.
+    function int count_at(int counter, real time_ns);
+      for (int i = count_times.size() - 1; i >= 0; i--)
+        if (count_times[i] <= time_ns)
+          return int'(count_log[i][16 * counter +: 16]);
+      return 0;
+    endfunction
+
+    // Pin edges keep 0.2 ns clear of clk_ctl edges and 0.1 ns clear of the clk_core
+    // edge between them, so that the clk_ctl and clk_core synchronizers take each
+    // pin edge at a known clock edge.
+    function real pin_phase();
+      int picoseconds;
+      picoseconds = int'($urandom_range(800));
+      if (picoseconds > 400)
+        picoseconds += 228;
+      return 0.001 * (200 + picoseconds);
+    endfunction
+
+    function real next_hrx_edge(real after_ns);
+      return hrx_edge_ns + pin_periods[1] * $ceil((after_ns - hrx_edge_ns) / pin_periods[1]);
+    endfunction
+
+    function real between(real low_ns, real high_ns);
+      return low_ns + 0.001 * $urandom_range(int'(1000.0 * (high_ns - low_ns)));
+    endfunction
+
+    function string edge_name(int f, int r);
+      if (r >= 1)
+        return $sformatf("R%0d", r);
+      return $sformatf("F%0d", f);
+    endfunction
+
+    // One pulse in mid-traffic, read across by every counter in turn. The pin
+    // falls after clk_ctl edge F0 and rises just before F(release_edge), which is
+    // then R1. The rise is placed against clk_hrx, or with watched above 0 the
+    // fall, so that the clear crosses at the sample of F(watched). Reads are
+    // also timed for F(early), none when 0, for R1 and for R(late).
+    //
+    // The late read takes FRAMING_ERRORS. The early read, R1 of a short pulse,
+    // and every other read posted from F1 to F7 take the counter whose Gray code
+    // has the most ones. A clear sampled half done would reach the copies at F4
+    // or F5, and that counter has the most ways to be half cleared.
+    task counter_round(int pin, int release_edge, int early, int late, int round, int watched = 0);
       int counts [5];
+      real period;
+      real start_ns;
+      real f0_ns;
+      real edge_ns;
+      real hrx_ns;
+      real fall_ns;
+      real rise_ns;
+      real r1_ns;
+      real target;
       axi_request request;
-      axi_request status;
-      real window_end_ns;
+      real low_ns;
+      real high_ns;
+      bit placed;
+      int heaviest;
       int counter;
       int value;
+      int low;
+      int high;
+      int f;
+      int r;
       int ups;
-      int resets;
-      int in_window;
-      names = '{"CRC_ERRORS", "SEQUENCE_ERRORS", "DUPLICATE_FLITS", "FRAMING_ERRORS", "PROTOCOL_ERRORS"};
+      int timed;
+      int first_counted;
+      bit held;
+      string row;
 
       count_link_errors(round);
       check_link_counters();
-      for (int c = 0; c < 5; c++) begin
-        counts[c] = model_count(c);
-        if (counts[c] == 0)
-          fail($sformatf("%s still 0 before the reset", names[c]));
+
+      // Traffic across the pulse
+      for (int p = 0; p < 4; p++)
+        issue_pair((round + 2 * p) % PORTS, round, 1'(p % 2));
+      #(100.0 + 0.1 * $urandom_range(1000));
+
+      // Pulse placement
+      // The phase of clk_hrx against clk_ctl comes back every seven clk_ctl
+      // cycles in steps of about 0.143 ns, so one of the next seven edges can
+      // serve as F0 for either placement.
+      period = pin_periods[4];
+      start_ns = ctl_edge_ns + period * $ceil(($realtime + 20.0 - ctl_edge_ns) / period);
+      placed = 1'b0;
+      for (int k = 0; k < 7 && !placed; k++) begin
+        f0_ns = start_ns + k * period;
+        edge_ns = f0_ns + (release_edge - 1) * period;
+        if (watched == 0) begin
+
+          // The rise comes 0.1 to 0.3 ns before a clk_hrx edge H1 and 0.2 to
+          // 0.55 ns after F(release_edge - 1). The stray words sent as the hrx
+          // side leaves reset at H12 then step the Gray code of FRAMING_ERRORS
+          // from H16 on, at least 0.15 ns before R11.
+          hrx_ns = next_hrx_edge(edge_ns + 0.3);
+          if (hrx_ns <= edge_ns + 0.55) begin
+            high_ns = hrx_ns - edge_ns - 0.2;
+            fall_ns = f0_ns + pin_phase();
+            rise_ns = hrx_ns - between(0.1, high_ns < 0.3 ? high_ns : 0.3);
+            placed = 1'b1;
+          end
+        end else begin
+
+          // The hrx side clears the counters at the third clk_hrx edge after the
+          // fall. The fall is placed so that the clear comes 0.25 to 0.7 ns
+          // before F(watched), where a changed bit delayed on its way into
+          // clk_ctl can still be in flight.
+          hrx_ns = next_hrx_edge(f0_ns + watched * period - 2.7);
+          if (hrx_ns <= f0_ns + watched * period - 2.25)
+            for (int part = 0; part < 2 && !placed; part++) begin
+              low_ns = f0_ns + (part == 0 ? 0.2 : 0.828);
+              high_ns = f0_ns + (part == 0 ? 0.6 : 1.228);
+              if (low_ns < hrx_ns - 0.95)
+                low_ns = hrx_ns - 0.95;
+              if (high_ns > hrx_ns - 0.05)
+                high_ns = hrx_ns - 0.05;
+              if (low_ns <= high_ns) begin
+                fall_ns = between(low_ns, high_ns);
+                rise_ns = edge_ns + pin_phase();
+                placed = 1'b1;
+              end
+            end
+        end
       end
+      if (!placed) begin
+        fail($sformatf("no placement against clk_hrx for a %s pulse from %0.3f ns", pin_name(pin), start_ns));
+        fall_ns = f0_ns + pin_phase();
+        rise_ns = edge_ns + pin_phase();
+      end
+      r1_ns = f0_ns + release_edge * period;
 
-      // Reads across the pulse
-      ups = host.link_ups;
+      // Read schedule
+      heaviest = 0;
+      for (int c = 1; c < 5; c++)
+        if (gray_ones(model_count(c)) > gray_ones(model_count(heaviest)))
+          heaviest = c;
+      read_targets.delete();
+      read_target_counters.delete();
+      if (early > 0) begin
+        read_targets.push_back(f0_ns + early * period);
+        read_target_counters.push_back(heaviest);
+      end
+      read_targets.push_back(r1_ns);
+      read_target_counters.push_back(release_edge < 8 ? heaviest : -1);
+      read_targets.push_back(r1_ns + (late - 1) * period);
+      read_target_counters.push_back(FRAMING_COUNTER);
+      focus_counter = heaviest;
+      focus_from_ns = f0_ns + period - 0.1;
+      focus_until_ns = f0_ns + 7 * period - 0.1;
       counter_reads.delete();
-      status_reads.delete();
       counter_read_index.delete();
-      first_after = null;
-      pulse_start_ns = -1.0;
-      pulse_end_ns = -1.0;
+      counter_read_target.delete();
+      counter_read_high.delete();
+      count_times.delete();
+      count_log.delete();
       reader_stop = 1'b0;
       reader_busy = 1'b1;
       fork
         read_counters();
+        record_counts();
       join_none
-      #(60.0);
-      resets = link_resets;
+      ups = host.link_ups;
+      host.release_strays = RELEASE_STRAYS;
+      reset_start_ns = fall_ns;
+      reset_width_ns = rise_ns - fall_ns;
       fork
-        pulse_reset(pin, cycles);
+        pulse_reset(pin, 0);
       join_none
-      while (link_resets == resets)
-        #(0.1);
-      pulse_end_ns = reset_asserted_ns + cycles * pin_periods[pin];
-      pulse_start_ns = reset_asserted_ns;
-      window_end_ns = pulse_start_ns + COUNTER_WINDOW * CTL_PERIOD;
+
+      // Counts just before the clear
+      #(fall_ns - 0.2 - $realtime);
+      if (host.outstanding_commands() == 0 || host.pending_flits() == 0)
+        fail($sformatf("link idle when %s fell: %0d commands open, %0d flits waiting", pin_name(pin),
+                       host.outstanding_commands(), host.pending_flits()));
+      for (int c = 0; c < 5; c++) begin
+        counts[c] = model_count(c);
+        if (counts[c] == 0)
+          fail($sformatf("%s still 0 before the reset", counter_name[c]));
+      end
       while (reset_busy)
         #(0.5);
-      if (reset_released_ns > pulse_end_ns + 0.001 || reset_released_ns < pulse_end_ns - 0.001)
-        fail($sformatf("%s released at %0.3f ns, expected %0.3f ns", pin_name(pin), reset_released_ns, pulse_end_ns));
-      #(100.0);
+      if (reset_asserted_ns > fall_ns + 0.001 || reset_asserted_ns < fall_ns - 0.001 ||
+          reset_released_ns > rise_ns + 0.001 || reset_released_ns < rise_ns - 0.001)
+        fail($sformatf("%s low from %0.3f to %0.3f ns, expected %0.3f to %0.3f ns", pin_name(pin), reset_asserted_ns,
+                       reset_released_ns, fall_ns, rise_ns));
+      reset_start_ns = -1.0;
+      reset_width_ns = 0.0;
+      #(r1_ns + (late + 4) * period - $realtime);
       reader_stop = 1'b1;
       while (reader_busy)
         #(0.5);
-      wait_link_up(ups, 5000.0);
-
-      // Reads against the rule
-      if (first_after == null)
-        fail("no counter read timed for the first clk_ctl cycle after the pulse");
-      else if (first_after.taken_ns < pulse_end_ns || first_after.taken_ns >= pulse_end_ns + CTL_PERIOD)
-        fail($sformatf("counter read after the pulse taken at %0.3f ns, release at %0.3f ns", first_after.taken_ns,
-                       pulse_end_ns));
+      host.release_strays = 0;
+      if (host.bridge_rx.framing_errors != RELEASE_STRAYS)
+        fail($sformatf("%0d stray words counted after the %s pulse, %0d sent as the hrx side left reset",
+                       host.bridge_rx.framing_errors, pin_name(pin), RELEASE_STRAYS));
+
+      // Reads against the rows
+      // With the rise placed against clk_hrx, FRAMING_ERRORS holds the stray
+      // words by R11, so it must read above 0 from R13 on. A crossing delay can
+      // carry its first step past R11, and the bound then starts at R14.
+      first_counted = LAST_EDGE_CLEARED + (crossing_delay_ns > 0.0 ? 2 : 1);
+      timed = 0;
       for (int i = 0; i < counter_reads.size(); i++) begin
         request = counter_reads[i];
         counter = counter_read_index[i];
+        target = counter_read_target[i];
         value = int'(request.read_data[15:0]);
+        f = int'($floor((request.taken_ns - f0_ns) / period + 0.5));
+        r = int'($floor((request.taken_ns - r1_ns) / period + 0.5)) + 1;
+        if (target >= 0.0) begin
+          if (request.taken_ns > target + 0.001 || request.taken_ns < target - 0.001)
+            fail($sformatf("%s read timed for %0.3f ns taken at %0.3f ns", counter_name[counter], target,
+                           request.taken_ns));
+          else
+            timed++;
+        end
+        if (f <= LAST_EDGE_BEFORE) begin
+          low = counts[counter];
+          high = counts[counter];
+          row = ", the count before the clear";
+        end else if (r <= LAST_EDGE_CLEARED) begin
+          low = 0;
+          high = 0;
+          row = "";
+        end else begin
+          low = count_at(counter, request.taken_ns - COUNT_LATENCY * period);
+          high = counter_read_high[i];
+          if (watched == 0 && counter == FRAMING_COUNTER && r >= first_counted && low < 1)
+            low = 1;
+          row = ", the count since the clear";
+        end
+        held = value == counts[counter] || value == 0 ||
+               (request.taken_ns > fall_ns && value <= counter_read_high[i]);
         if (request.lost || request.response !== RESP_OKAY || request.read_data[31:16] !== 16'd0)
-          fail($sformatf("%s read at %0.3f ns answered %b with %08h", names[counter], request.taken_ns,
+          fail($sformatf("%s read at %s answered %b with %08h", counter_name[counter], edge_name(f, r),
                          request.response, request.read_data));
-        else if (request.taken_ns < pulse_start_ns) begin
-          if (value != counts[counter])
-            fail($sformatf("%s read %0d before the reset, count %0d", names[counter], value, counts[counter]));
-        end else if (request.taken_ns < window_end_ns) begin
-          if (!gray_within(value, counts[counter]) && value != model_count(counter))
-            fail($sformatf("%s read %0d at %0.3f ns, %0.3f ns into the reset, outside the Gray code of %0d",
-                           names[counter], value, request.taken_ns, request.taken_ns - pulse_start_ns,
-                           counts[counter]));
-        end else if (value != model_count(counter))
-          fail($sformatf("%s read %0d at %0.3f ns, %0.3f ns after the reset, count %0d", names[counter], value,
-                         request.taken_ns, request.taken_ns - pulse_start_ns, model_count(counter)));
-        status = status_reads[i];
-        if (status != null)
-          if (status.read_data[0] === 1'b1 && status.taken_ns - request.taken_ns < STATUS_WINDOW * CTL_PERIOD + 0.01)
-            if (value != counts[counter] && value != model_count(counter))
-              fail($sformatf("%s read %0d with the link up %0.3f ns later, count %0d", names[counter], value,
-                             status.taken_ns - request.taken_ns, counts[counter]));
-      end
-      in_window = 0;
-      foreach (counter_reads[i])
-        if (counter_reads[i].taken_ns >= pulse_start_ns && counter_reads[i].taken_ns < window_end_ns)
-          in_window++;
-      note($sformatf("%0d counter reads across a %s pulse, %0d in the window, one %0.3f ns after the release",
-                     counter_reads.size(), pin_name(pin), in_window,
-                     first_after == null ? -1.0 : first_after.taken_ns - pulse_end_ns));
+        else if (value < low || value > high)
+          fail($sformatf("%s read %0d at %s (%0.3f ns) across a %0.3f ns %s pulse with R1 at F%0d, expected %s%s%s",
+                         counter_name[counter], value, edge_name(f, r), request.taken_ns, rise_ns - fall_ns,
+                         pin_name(pin), release_edge,
+                         low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high), row,
+                         held ? "" : $sformatf(", neither the count before the clear (%0d), 0 nor a count since",
+                                               counts[counter])));
+      end
+      if (timed != (early > 0 ? 3 : 2))
+        fail($sformatf("%0d of the reads timed across the %s pulse taken at their edge", timed, pin_name(pin)));
+      note($sformatf("%0d counter reads across a %0.3f ns %s pulse with R1 at F%0d, timed for %sR1 and R%0d",
+                     counter_reads.size(), rise_ns - fall_ns, pin_name(pin), release_edge,
+                     early > 0 ? $sformatf("F%0d, ", early) : "", late));
+
+      wait_link_up(ups, 5000.0);
+      wait_quiet(20000.0, "after the counter reads");
+    endtask
+
+    // Every link pin alone, four long pulses and three short ones each. The long
+    // ones are read at F1 to F4 and R11 to R14, and the short ones end while the
+    // clear is still crossing into clk_ctl. Two more long pulses put the clear
+    // on the sample of F2 or F3, and read the copy loaded from it.
+    task counters_across_resets();
+      int round;
+      round = 100;
+      for (int pin = 0; pin < 4; pin++) begin
+        counter_round(pin, 16, 1, 11, round++);
+        counter_round(pin, 3, 0, 14, round++);
+        counter_round(pin, 16, 2, 12, round++);
+        counter_round(pin, 4, 0, 12, round++);
+        counter_round(pin, 16, 3, 13, round++);
+        counter_round(pin, 5, 0, 13, round++);
+        counter_round(pin, 16, 4, 14, round++);
+        counter_round(pin, 16, 4, 12, round++, 2);
+        counter_round(pin, 16, 5, 13, round++, 3);
+      end
     endtask
 
     // LINK PINS ALIKE
@@ -979,8 +1185,7 @@
         link_reset_round(pin, 1, 1'b1, 10 * pin + 3);
         link_reset_round(pin, 1, 1'b0, 10 * pin + 6);
       end
-      counters_across_reset(1, 16, 1);
-      counters_across_reset(0, 24, 2);
+      counters_across_resets();
       pins_alike();
       final_checks(1'b0);
     endtask
