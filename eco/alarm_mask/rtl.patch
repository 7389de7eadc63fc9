--- a/rtl/tic_registers.v
+++ b/rtl/tic_registers.v
@@ -65,6 +65,7 @@
     localparam ADDRESS_STATUS = 8'h0B;
     localparam ADDRESS_MEMORY_ADDRESS = 8'h0C;
     localparam ADDRESS_WINDOWS = 8'h0D;
+    localparam ADDRESS_ALARM_MASK = 8'h0F;
     localparam ADDRESS_MEMORY_DATA = 8'h10;
     localparam ADDRESS_GAIN = 8'h20;
     localparam ADDRESS_OFFSET = 8'h24;
@@ -86,6 +87,7 @@
     reg [9:0] loop_delay_field;
     reg [3:0] alarm_sample;
     reg [3:0] alarm_sticky;
+    reg [3:0] alarm_mask;
     reg [8:0] memory_address_field;
     reg [15:0] windows_count;
     reg [63:0] memory_data_word;
@@ -191,7 +193,15 @@
             alarm_sticky <= alarm_sample | alarm_sticky;
     end
 
-    assign alarm_any = |alarm_sticky;
+    // only unmasked alarms pause the engine
+    always @(posedge clk) begin
+        if (reset)
+            alarm_mask <= 4'h0;
+        else if (config_write[ADDRESS_ALARM_MASK[3:0]])
+            alarm_mask <= write_data[3:0];
+    end
+
+    assign alarm_any = |(alarm_sticky & ~alarm_mask);
 
     // window counter and memory data
     always @(posedge clk) begin
@@ -307,6 +317,7 @@
             ADDRESS_STATUS: read_data = status_word;
             ADDRESS_MEMORY_ADDRESS: read_data = {7'h00, memory_address_field};
             ADDRESS_WINDOWS: read_data = windows_count;
+            ADDRESS_ALARM_MASK: read_data = {12'h000, alarm_mask};
             ADDRESS_MEMORY_DATA: read_data = memory_data_word[15:0];
             ADDRESS_MEMORY_DATA + 8'd1: read_data = memory_data_word[31:16];
             ADDRESS_MEMORY_DATA + 8'd2: read_data = memory_data_word[47:32];
