diff --git a/model/kudu_model.sv b/model/kudu_model.sv
index d944585..da6a83f 100644
--- a/model/kudu_model.sv
+++ b/model/kudu_model.sv
@@ -228,7 +228,7 @@ package kudu_model;
       for (int p = 0; p < NUM_PORTS; p++) begin
         for (int c = 0; c < NUM_CLASSES; c++) budget[p][c] = new(0);
         enable[p] = new(0);
-        gap[p] = new(32);
+        gap[p] = new(101);
         shift[p] = 0;
         lax[p] = 0;
         last_release[p] = -NEVER;
@@ -331,7 +331,7 @@ package kudu_model;
       for (int p = 0; p < NUM_PORTS; p++) begin
         for (int c = 0; c < NUM_CLASSES; c++) budget[p][c].set(fall_cycle, fall_cycle + 8, 0);
         enable[p].set(fall_cycle, fall_cycle + 8, 0);
-        gap[p].set(fall_cycle, fall_cycle + 8, 32);
+        gap[p].set(fall_cycle, fall_cycle + 8, 101);
         shift[p] = 0;
         last_release[p] = -NEVER;
       end
