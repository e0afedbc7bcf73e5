--- a/rtl/amasya_regs.sv
+++ b/rtl/amasya_regs.sv
@@ -69,7 +69,7 @@
   localparam logic [6:0] ADDRESS_TABLE_READ_KEY  = 7'h14;
   localparam logic [6:0] ADDRESS_TABLE_READ_HIGH = 7'h15;
 
-  localparam logic [31:0] CHIP_ID = 32'h414D_5301;
+  localparam logic [31:0] CHIP_ID = 32'h414D_5302;
 
   logic        request_sync;
   logic        request_seen;
@@ -85,6 +85,7 @@
   logic        clear_counters;
   logic        drop_sticky;
   logic        framing_sticky;
+  logic        lost_sticky;
   logic [11:0] table_address;
   logic [31:0] table_key;
   logic [31:0] table_high;
@@ -172,6 +173,7 @@
     if (!rst_n) begin
       drop_sticky <= 1'b0;
       framing_sticky <= 1'b0;
+      lost_sticky <= 1'b0;
     end else begin
       if (drop_event) begin
         drop_sticky <= 1'b1;
@@ -183,10 +185,15 @@
       end else if (host_write && (spi_address == ADDRESS_STATUS) && spi_wdata[1]) begin
         framing_sticky <= 1'b0;
       end
+      if (lost_event != 5'd0) begin
+        lost_sticky <= 1'b1;
+      end else if (host_write && (spi_address == ADDRESS_STATUS) && spi_wdata[5]) begin
+        lost_sticky <= 1'b0;
+      end
     end
   end
 
-  assign status = {27'd0, cmd_in_reset, core_in_reset, table_clear_busy, framing_sticky, drop_sticky};
+  assign status = {26'd0, lost_sticky, cmd_in_reset, core_in_reset, table_clear_busy, framing_sticky, drop_sticky};
 
   // Table access handshake. A TABLE_CTRL write while the core is in reset or
   // an access is still pending is dropped, and a reset of the core ends a
