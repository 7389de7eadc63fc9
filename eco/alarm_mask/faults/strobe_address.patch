deliberate test bug: the mask is written by a write to 0x0E instead of 0x0F

--- a/eco/alarm_mask/rtl.patch
+++ b/eco/alarm_mask/rtl.patch
@@ -25,7 +25,7 @@
 +    always @(posedge clk) begin
 +        if (reset)
 +            alarm_mask <= 4'h0;
-+        else if (config_write[ADDRESS_ALARM_MASK[3:0]])
++        else if (config_write[14])
 +            alarm_mask <= write_data[3:0];
 +    end
 +
