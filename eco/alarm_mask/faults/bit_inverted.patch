deliberate test bug: mask bit 1 acts inverted on the engine

--- a/eco/alarm_mask/rtl.patch
+++ b/eco/alarm_mask/rtl.patch
@@ -29,7 +29,7 @@
 +            alarm_mask <= write_data[3:0];
 +    end
 +
-+    assign alarm_any = |(alarm_sticky & ~alarm_mask);
++    assign alarm_any = |(alarm_sticky & ~{alarm_mask[3:2], ~alarm_mask[1], alarm_mask[0]});
  
      // window counter and memory data
      always @(posedge clk) begin
