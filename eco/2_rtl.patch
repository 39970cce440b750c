STATUS bits 15:8 read the parked flags of the frame fetch.
--- a/rtl/txb_regs.sv
+++ b/rtl/txb_regs.sv
@@ -37,6 +37,7 @@
   // status from core, read as synchronous paths
   input  logic [7:0][15:0] ring_cons,
   input  logic [7:0]       paused,
+  input  logic [7:0]       parked,
   output logic [2:0]       stat_class,
   output logic [2:0]       stat_index,
   input  logic [31:0]      stat_data,
@@ -339,7 +340,7 @@
         WORD_ID: read_value = BLOCK_ID;
         WORD_CONTROL: read_value = {31'd0, pace_enable};
         WORD_PACE_GAIN: read_value = {16'd0, pace_gain};
-        WORD_STATUS: read_value = {24'd0, paused};
+        WORD_STATUS: read_value = {16'd0, parked, paused};
         WORD_STALE: read_value = stale_count;
         default: read_value = '0;
       endcase
--- a/rtl/txbuf.sv
+++ b/rtl/txbuf.sv
@@ -270,6 +270,7 @@
     .pace_gain    (pace_gain),
     .ring_cons    (ring_cons),
     .paused       (paused),
+    .parked       (parked),
     .stat_class   (stat_class),
     .stat_index   (stat_index),
     .stat_data    (stat_data),
