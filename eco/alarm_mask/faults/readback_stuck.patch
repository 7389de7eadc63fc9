deliberate test bug: ALARM_MASK reads 0

--- a/eco/alarm_mask/rtl.patch
+++ b/eco/alarm_mask/rtl.patch
@@ -37,7 +37,7 @@
              ADDRESS_STATUS: read_data = status_word;
              ADDRESS_MEMORY_ADDRESS: read_data = {7'h00, memory_address_field};
              ADDRESS_WINDOWS: read_data = windows_count;
-+            ADDRESS_ALARM_MASK: read_data = {12'h000, alarm_mask};
++            ADDRESS_ALARM_MASK: read_data = 16'h0000;
              ADDRESS_MEMORY_DATA: read_data = memory_data_word[15:0];
              ADDRESS_MEMORY_DATA + 8'd1: read_data = memory_data_word[31:16];
              ADDRESS_MEMORY_DATA + 8'd2: read_data = memory_data_word[47:32];
