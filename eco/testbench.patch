diff --git a/tb/kudu_tb.sv b/tb/kudu_tb.sv
index 5f0be08..c9839f1 100644
--- a/tb/kudu_tb.sv
+++ b/tb/kudu_tb.sv
@@ -12,6 +12,7 @@ module kudu_tb;
   localparam int READY_RISE = 17;
   localparam int AXI_QUIET = 8;
   localparam int WRITE_LANDS = 8;
+  localparam int RESET_GAP = 101;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -666,6 +667,13 @@ module kudu_tb;
     if (data !== expected) fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
   endtask
 
+  task automatic expect_reset_gap(input int port, input string label);
+    logic [31:0] data;
+    read_register(output_address(port, REG_GAP), data);
+    if (data !== RESET_GAP)
+      fail($sformatf("release_gap of output %0d reads %0d after %s, %0d expected", port, data, label, RESET_GAP));
+  endtask
+
   task automatic read_unmapped(input logic [15:0] address);
     logic [31:0] data;
     logic [1:0] response;
@@ -922,6 +930,7 @@ module kudu_tb;
     for (int o = 0; o < PORTS; o++) all_ports.push_back(o);
     set_budgets(classes, budgets);
     for (int o = 0; o < PORTS; o++) set_output(o, 0, 5, 32);
+    $display("workload: release_gap 32 on every output, disabled, for the enqueue measurement");
     time_step = 1;
 
     // descriptors taken, counted as dropped by disabled outputs
@@ -953,6 +962,8 @@ module kudu_tb;
     for (int p = 0; p < PORTS; p++) traffic(p, 100, all_ports, classes);
     wait_cycles(200);
     for (int o = 0; o < PORTS; o++) set_gap(o, 32);
+    for (int o = 0; o < PORTS; o++) read_expect(output_address(o, REG_GAP), 32);
+    $display("workload: release_gap 32 on every output for the dequeue measurement");
     wait_cycles(100);
     measure_first = cycle;
     wait_cycles(2600);
@@ -1024,6 +1035,9 @@ module kudu_tb;
     start_from_idle(3, 3, 10, "start after a disabled counter clear");
     start_from_idle(2, 4, 10, "start after a bucket_shift write");
     settle("calendar start from idle");
+
+    // release_gap untouched since the reset
+    for (int o = 0; o < PORTS; o++) expect_reset_gap(o, "the core reset of the calendar run");
   endtask
 
   // every counter of every column holds its count through a write of bit 16 alone
@@ -1068,7 +1082,7 @@ module kudu_tb;
     for (int o = 0; o < PORTS; o++) begin
       read_expect(output_address(o, REG_CONTROL), 0);
       read_expect(output_address(o, REG_SHIFT), 0);
-      read_expect(output_address(o, REG_GAP), 32);
+      expect_reset_gap(o, "the initial reset");
       read_expect(output_address(o, REG_LATE), 0);
       read_expect(output_address(o, REG_OVERFLOW), 0);
       read_expect(output_address(o, REG_DISABLED), 0);
@@ -1296,11 +1310,11 @@ module kudu_tb;
                      entry.release_cycle - entry.accept_cycle, latency));
   endtask
 
-  task automatic check_reset_values();
+  task automatic check_reset_values(input string label);
     for (int o = 0; o < PORTS; o++) begin
       read_expect(output_address(o, REG_CONTROL), 0);
       read_expect(output_address(o, REG_SHIFT), 0);
-      read_expect(output_address(o, REG_GAP), 32);
+      expect_reset_gap(o, label);
       read_expect(output_address(o, REG_LATE), 0);
       read_expect(output_address(o, REG_OVERFLOW), 0);
       read_expect(output_address(o, REG_DISABLED), 0);
@@ -1467,6 +1481,7 @@ module kudu_tb;
     classes = '{0, 1, 2, 3};
     budgets = '{300, 350, 400, 450};
     for (int o = 0; o < PORTS; o++) all_ports.push_back(o);
+    check_reset_values("the initial reset");
     set_budgets(classes, budgets);
     for (int o = 0; o < PORTS; o++) set_output(o, 1, 4, 32);
     time_step = 4;
@@ -1511,7 +1526,7 @@ module kudu_tb;
       fail($sformatf("write after the core reset taken %0d cycles after release", axi_handshake - handshake));
     read_expect(budget_address(0, 0), 77);
     write_register(budget_address(0, 0), 0);
-    check_reset_values();
+    check_reset_values("the core reset in mid-traffic");
     set_budgets(classes, budgets);
     for (int o = 0; o < PORTS; o++) set_output(o, 1, 4, 32);
     for (int q = 0; q < PORTS; q++) traffic(q, 35, all_ports, classes);
@@ -1555,7 +1570,7 @@ module kudu_tb;
     fill_calendars(5);
     for (int c = 0; c < 4; c++) write_register(budget_address(c, 9 + c), 32'h100 + c);
     read_held_across_core_reset(budget_address(7, 5), 110);
-    check_reset_values();
+    check_reset_values("the core reset with filed entries");
     for (int c = 0; c < 4; c++) begin
       read_expect(budget_address(c, 9 + c), 0);
       read_expect(budget_address(c + 4, 9 + c), 0);
@@ -1568,6 +1583,47 @@ module kudu_tb;
     // exact ing_ready rise after pipe resets alone, released at every phase of the two clocks
     for (int p = 0; p < PORTS; p++)
       for (int k = 0; k < (p == 0 ? 6 : 2); k++) ready_after_pipe_reset(p, 8 + 3 * k + p % 2);
+
+    // core reset alone, then one per output with a read of its release_gap waiting through the reset
+    for (int o = 0; o < PORTS; o++) set_gap(o, 40 + o);
+    core_reset(12);
+    for (int p = 0; p < PORTS; p++) wait_link_up(p);
+    check_reset_values("a core reset alone");
+    for (int o = 0; o < PORTS; o++) begin
+      set_gap(o, 40 + o);
+      read_gap_across_core_reset(o);
+    end
+    check_reset_values("the core resets with a read waiting");
+  endtask
+
+  // the read is offered from the 3rd cfg_clk edge after the fall, so it can only be taken once the
+  // reset has ended, in the first ready cycle
+  task automatic read_gap_across_core_reset(input int port);
+    logic [31:0] data;
+    logic [1:0] response;
+    int offered;
+    int rise;
+    fork
+      begin
+        core_reset(12);
+        rise = cycle;
+      end
+      begin
+        repeat (3) @(posedge cfg_clk);
+        offered = cycle;
+        axi_read(output_address(port, REG_GAP), data, response);
+      end
+    join
+    for (int p = 0; p < PORTS; p++) wait_link_up(p);
+    $display("resets: release_gap of output %0d read during a core reset, taken %0d cycles after the reset ended",
+             port, axi_handshake - rise);
+    if (offered >= rise) fail($sformatf("read of release_gap of output %0d offered after the core reset ended", port));
+    else if (axi_handshake <= rise || (axi_handshake - rise) / 2 > AXI_QUIET + 1)
+      fail($sformatf("read of release_gap of output %0d offered during a core reset taken %0d cycles after its release",
+                     port, axi_handshake - rise));
+    if (response !== OKAY || data !== RESET_GAP)
+      fail($sformatf("release_gap of output %0d read %b %0d just after a core reset, OKAY %0d expected", port, response,
+                     data, RESET_GAP));
   endtask
 
   // calendar
@@ -1640,6 +1696,7 @@ module kudu_tb;
     set_budgets('{0, 1, 2}, '{60, 600, 300});
     set_output(0, 1, 5, 32);
     set_output(1, 1, 5, 32);
+    $display("incast: release_gap 32 on outputs 0 and 1");
     time_step = 1;
     for (int p = 1; p < PORTS; p++) traffic(p, 100, '{0}, '{0, 1});
     // the bystander's own offers come every other transfer, so only the incast can hold it back
@@ -1867,6 +1924,123 @@ module kudu_tb;
     // exact pacing under a backlog on every output
     paced_backlog('{40, 101, 57, 75, 44, 90, 48, 122}, 0);
     paced_backlog('{40, 101, 57, 75, 44, 90, 48, 122}, 3);
+    reset_pacing();
+  endtask
+
+  function automatic int reset_series(input int count);
+    return (RESET_GAP * count + 15) / 16;
+  endfunction
+
+  // releases of an output from index first on, up to the given cycle
+  function automatic void marks_until(input int port, input int first, input int last, output int marks[$]);
+    marks.delete();
+    for (int i = first; i < release_marks[port].size() && release_marks[port][i] <= last; i++)
+      marks.push_back(release_marks[port][i]);
+  endfunction
+
+  function automatic int max_window(input int marks[$], input int width);
+    int best;
+    int high;
+    best = 0;
+    high = 0;
+    foreach (marks[low]) begin
+      while (high < marks.size() && marks[high] < marks[low] + width) high++;
+      if (high - low > best) best = high - low;
+    end
+    return best;
+  endfunction
+
+  // backlog from the core reset on, with no release_gap write on outputs 0 to 6. output 6 gets 32
+  // under its backlog and output 7 gets 32 before it is enabled
+  task automatic reset_pacing();
+    int first [PORTS];
+    int handshake;
+    int stop;
+    string spacings;
+    core_reset(12);
+    for (int p = 0; p < PORTS; p++) wait_link_up(p);
+    for (int o = 0; o < PORTS; o++) begin
+      expect_reset_gap(o, "the core reset of the pacing run");
+      model.shift_in_use(o, 0);
+    end
+    time_step = 0;
+    set_budgets('{10, 11}, '{8, 16});
+    set_gap(7, 32);
+    for (int o = 0; o < PORTS; o++) begin
+      enable_output(o, 1);
+      first[o] = release_marks[o].size();
+    end
+    $display("pacing: outputs 0 to 6 at the reset release_gap %0d, output 7 at 32 written before it is enabled",
+             RESET_GAP);
+    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{10, 11});
+    wait_cycles(200);
+    set_gap(6, 32);
+    handshake = axi_handshake;
+    $display("pacing: output 6 at release_gap 32 from cycle %0d", handshake);
+    wait_cycles(1100);
+    stop = cycle;
+    stop_traffic();
+
+    for (int o = 0; o < PORTS; o++) begin
+      int marks[$];
+      int most;
+      marks_until(o, first[o], stop, marks);
+      if (marks.size() < 170) begin
+        fail($sformatf("output %0d released %0d times under a backlog after the core reset", o, marks.size()));
+        continue;
+      end
+      if (model.flow[o][o].size() == 0 || marks[0] - model.flow[o][o][0].accept_cycle > IDLE_LATENCY)
+        fail($sformatf("output %0d held its first release after the core reset", o));
+
+      // release n after the first at ceil(101 n / 16), on output 6 until the write lands. a release
+      // within WRITE_LANDS of the handshake may still be paced by the old value
+      if (o < 7) begin
+        for (int n = 1; n < marks.size(); n++) begin
+          bit series;
+          series = marks[n] - marks[0] == reset_series(n);
+          if (o == 6 && marks[n - 1] >= handshake) begin
+            if (marks[n] - marks[n - 1] != 2 && (marks[n - 1] > handshake + WRITE_LANDS || !series)) begin
+              fail($sformatf("output 6 released %0d cycles after the previous at cycle %0d, 2 expected at release_gap 32",
+                             marks[n] - marks[n - 1], marks[n - 1]));
+              break;
+            end
+          end else if (!series) begin
+            fail($sformatf("output %0d at release_gap %0d: release %0d came %0d cycles after the first, %0d expected", o,
+                           RESET_GAP, n, marks[n] - marks[0], reset_series(n)));
+            break;
+          end
+        end
+        if (marks[16] - marks[0] != 101)
+          fail($sformatf("output %0d made its 17th release since the core reset %0d cycles after the first, 101 expected",
+                         o, marks[16] - marks[0]));
+      end else begin
+        for (int n = 1; n < marks.size(); n++) begin
+          if (marks[n] - marks[n - 1] != 2) begin
+            fail($sformatf("output 7, enabled after a write of 32, released %0d cycles after the previous, 2 expected",
+                           marks[n] - marks[n - 1]));
+            break;
+          end
+        end
+      end
+
+      // releases in 1000 cycles
+      if (o < 6) begin
+        most = max_window(marks, 1000);
+        if (marks[marks.size() - 1] - marks[0] < 1000)
+          fail($sformatf("output %0d held a backlog for only %0d cycles after the core reset", o,
+                         marks[marks.size() - 1] - marks[0]));
+        else if (most > 159)
+          fail($sformatf("output %0d released %0d times in 1000 cycles at the reset release_gap, 159 allowed", o,
+                         most));
+        if (o == 0) begin
+          spacings = "";
+          for (int n = 1; n <= 16; n++) spacings = {spacings, $sformatf(" %0d", marks[n] - marks[n - 1])};
+          $display("pacing: output 0 after the core reset, spacings%s, release 17 at %0d cycles, %0d in 1000 cycles",
+                   spacings, marks[16] - marks[0], most);
+        end
+      end
+    end
+    settle("pacing after a core reset");
   endtask
 
   // clock gates
@@ -2192,7 +2366,8 @@ module kudu_tb;
       if (finish[o] < earliest) earliest = finish[o];
       if (finish[o] > latest) latest = finish[o];
     end
-    $display("incast: link 7 drained outputs 2 to 7 within %0d cycles of each other", latest - earliest);
+    $display("incast: link 7 drained outputs 2 to 7 within %0d cycles of each other at release_gap 32",
+             latest - earliest);
     if (latest - earliest > 16) fail($sformatf("link 7 finished outputs 2 to 7 %0d cycles apart", latest - earliest));
     settle("send rotation");
   endtask
@@ -2225,9 +2400,13 @@ module kudu_tb;
   task automatic paced_backlog(input int gaps[$], input int rotation);
     int first;
     int last;
+    string listed;
     time_step = 0;
     set_budgets('{10, 11}, '{400, 40});
     for (int o = 0; o < PORTS; o++) set_output(o, 1, 5, gaps[(o + rotation) % PORTS]);
+    listed = "";
+    for (int o = 0; o < PORTS; o++) listed = {listed, $sformatf(" %0d", gaps[(o + rotation) % PORTS])};
+    $display("pacing: backlog on outputs 0 to 7 at release_gap%s", listed);
     for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{10, 10, 10, 10, 10, 10, 10, 11});
     wait_cycles(300);
     first = cycle;
