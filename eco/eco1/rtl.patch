--- a/lienz_scd.sv
+++ b/lienz_scd.sv
@@ -147,7 +147,9 @@
     .bus_out_data  (bus_out_data)
   );
 
-  scd_regs u_regs (
+  scd_regs #(
+    .LIST_SIZE (LIST_SIZE)
+  ) u_regs (
     .clk               (reg_clk),
     .rst_n             (reg_rst_n_sync),
     .core_rst_n        (core_rst_n_sync),
--- a/scd_regs.sv
+++ b/scd_regs.sv
@@ -6,7 +6,10 @@
 // counter index and value held beside it.
 module scd_regs
   import scd_pkg::*;
-(
+#(
+  // list size of the decoder, read back in ID bits 3:0
+  parameter int LIST_SIZE = 7
+) (
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  core_rst_n,
@@ -51,7 +54,9 @@
   input  logic                  status_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5CD0_0100;
+  // Revision 1 of the register map: bits 3:0 read the list size, every other bit as in revision 0
+  // (0x5CD0_0100).
+  localparam logic [31:0] ID_VALUE = {28'h5CD0_010, 4'(LIST_SIZE)};
 
   // word addresses
   localparam logic [9:0] ADDR_ID           = 10'h000;
