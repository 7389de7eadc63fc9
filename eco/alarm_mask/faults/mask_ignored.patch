deliberate test bug: the engine sees every ALARM bit, masked or not

--- a/eco/alarm_mask/rtl.patch
+++ b/eco/alarm_mask/rtl.patch
@@ -29,7 +29,7 @@
 +            alarm_mask <= write_data[3:0];
 +    end
 +
-+    assign alarm_any = |(alarm_sticky & ~alarm_mask);
++    assign alarm_any = |alarm_sticky;
  
      // window counter and memory data
      always @(posedge clk) begin
