--- a/tb/jd_tb_pkg.sv
+++ b/tb/jd_tb_pkg.sv
@@ -15,6 +15,9 @@
   localparam bit [31:0] ID_BASE    = 32'h4A44_0000;
   localparam bit [15:0] MASK_RESET = 16'hFFFF;
 
+  // Rev B writes zero for the iterates of inactive codes, in every sweep.
+  localparam bit FORCE_INACTIVE = 1;
+
   localparam int RECORDS_PER_FIELD = 352;
   localparam int FIELD_BEATS       = 176;
 
@@ -82,6 +85,7 @@
   // one test case from tests/cases
   class jd_case;
     string     name;
+    string     expect_file = "expect.hex";
     bit [48:0] beat [$];          // {sop, data}
     bit [47:0] expected [$];
     bit [47:0] write [$];         // {addr, data}
@@ -96,7 +100,8 @@
 
       read_hex({dir, "link.hex"}, line);
       foreach (line[i]) beat.push_back(line[i][48:0]);
-      read_hex({dir, "expect.hex"}, line);
+      if (exists({dir, "expect_revb.hex"})) expect_file = "expect_revb.hex";
+      read_hex({dir, expect_file}, line);
       foreach (line[i]) expected.push_back(line[i][47:0]);
       read_hex({dir, "config.hex"}, line);
       foreach (line[i]) write.push_back(line[i][47:0]);
@@ -114,6 +119,17 @@
 
       cfg = reset_config();
       foreach (write[i]) apply_write(cfg, write[i][47:32], write[i][31:0]);
+
+      // Only a case with every code active has the same output in both revisions.
+      if (cfg.mask != MASK_RESET && expect_file != "expect_revb.hex")
+        bench_fail($sformatf("case %s flags inactive codes but has no expect_revb.hex", name));
+    endfunction
+
+    static function bit exists(string path);
+      int fd = $fopen(path, "r");
+      if (fd == 0) return 0;
+      $fclose(fd);
+      return 1;
     endfunction
 
     static function void read_hex(string path, ref bit [51:0] line [$]);
--- a/tb/jd_solver_tb.sv
+++ b/tb/jd_solver_tb.sv
@@ -260,13 +260,13 @@
         entry = new;
         entry.case_name = data.name;
         entry.slot = i;
-        slot[i].solve_field(f, data.cfg, 0, field);
+        slot[i].solve_field(f, data.cfg, FORCE_INACTIVE, field);
         for (int j = 0; j < RECORDS_PER_FIELD; j++)
           if (field[j] != data.expected[at + j])
-            bench_fail($sformatf("testbench arithmetic disagrees with expect.hex of case %s: %s against %s",
-                                 data.name, describe(field[j]), describe(data.expected[at + j])));
+            bench_fail($sformatf("testbench arithmetic disagrees with %s of case %s: %s against %s",
+                                 data.expect_file, data.name, describe(field[j]), describe(data.expected[at + j])));
         foreach (variant[v]) begin
-          slot[i].solve_field(f, variant[v], 0, field);
+          slot[i].solve_field(f, variant[v], FORCE_INACTIVE, field);
           entry.add(field, v);
         end
         if (only[c]) out.push(c, entry);
@@ -883,11 +883,11 @@
         slot[j].correlate();
         for (int f = 0; f < 2; f++) begin
           int at = expected_index(data, c, done[c]++);
-          slot[j].solve_field(f, data.cfg, 0, field);
+          slot[j].solve_field(f, data.cfg, FORCE_INACTIVE, field);
           foreach (field[r])
             if (field[r] != data.expected[at + r])
-              bench_fail($sformatf("case %s: testbench arithmetic gives %s, expect.hex %s",
-                                   data.name, describe(field[r]), describe(data.expected[at + r])));
+              bench_fail($sformatf("case %s: testbench arithmetic gives %s, %s %s",
+                                   data.name, describe(field[r]), data.expect_file, describe(data.expected[at + r])));
           compared++;
           if (revb.size() == 0) continue;
           slot[j].solve_field(f, data.cfg, 1, field);
@@ -899,8 +899,8 @@
         end
       end
       if (!failed)
-        $display("case %s: %0d fields agree with expect.hex, %0d with expect_revb.hex",
-                 data.name, compared, compared_revb);
+        $display("case %s: %0d fields agree with %s, %0d with expect_revb.hex",
+                 data.name, compared, data.expect_file, compared_revb);
     end
   endtask
 
