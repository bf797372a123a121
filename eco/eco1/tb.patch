--- a/lienz_scd_tb.sv
+++ b/lienz_scd_tb.sv
@@ -69,6 +69,7 @@
   bit report_random = 1'b0;
   int reset_rounds = 3;
   longint watchdog_cycles = 1_000_000;
+  int list_size = 0;
 
   // Ports
   logic         core_clk = 1'b0;
@@ -567,7 +568,7 @@
 
   function automatic logic [31:0] model_read(logic [11:0] addr);
     if (addr[11:2] == ADDR_ID[11:2])
-      return ID_VALUE;
+      return {ID_VALUE[31:4], 4'(list_size)};
     return shadow[addr[11:2]] & field_mask(addr);
   endfunction
 
@@ -2036,6 +2037,13 @@
     if ($value$plusargs("rpt=%s", report_mode))
       report_random = report_mode == "random";
     run_label = $sformatf("test %s case %s seed %0d", test_name, case_list, seed);
+
+    // ID bits 3:0 read the list size, which the bench cannot see through the ports.
+    if (!$value$plusargs("list_size=%d", list_size) || list_size < 4 || list_size > 8) begin
+      fail("+list_size=N with N from 4 to 8 is required");
+      finish_run();
+    end
+
     for (int i = 0; i < 6; i++)
       rng[i] = (64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1)) ^ (64'hD1B5_4A32_D192_ED03 * (i + 1));
     model_reset();
