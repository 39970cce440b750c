deliberate test bug: STATUS reads 0 in place of the parked flags.
--- a/build/eco/source/rtl/txb_regs.sv
+++ b/build/eco/source/rtl/txb_regs.sv
@@ -340,7 +340,7 @@
         WORD_ID: read_value = BLOCK_ID;
         WORD_CONTROL: read_value = {31'd0, pace_enable};
         WORD_PACE_GAIN: read_value = {16'd0, pace_gain};
-        WORD_STATUS: read_value = {16'd0, parked, paused};
+        WORD_STATUS: read_value = {16'd0, 8'd0, paused};
         WORD_STALE: read_value = stale_count;
         default: read_value = '0;
       endcase
