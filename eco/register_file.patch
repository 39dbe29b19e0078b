--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -56,7 +56,7 @@
     localparam ADDR_LAYER1 = 8'h11;
     localparam ADDR_LAYER2 = 8'h12;
 
-    localparam BLOCK_ID = 32'h524F4901;
+    localparam BLOCK_ID = 32'h524F4902;
 
     wire        request_seen;
     wire        capture;
@@ -99,6 +99,7 @@
     (* keep *) reg [1:0] read_layer2;
 
     reg         irq_enable;
+    reg         error_irq_enable;
     reg         pending;
     reg  [15:0] frame_count;
     reg  [30:0] layer0;
@@ -252,6 +253,7 @@
     always @(posedge clk) begin
         if (rst) begin
             irq_enable <= 1'b0;
+            error_irq_enable <= 1'b0;
             weight_words <= 9'd0;
             threshold <= 16'd0;
             gate <= 8'd0;
@@ -265,6 +267,7 @@
         else begin
             if (write_control) begin
                 irq_enable <= command_wdata[0];
+                error_irq_enable <= command_wdata[1];
             end
             if (write_weight_words) begin
                 weight_words <= command_wdata[8:0];
@@ -360,7 +363,7 @@
             irq_level <= 1'b0;
         end
         else begin
-            irq_level <= pending & irq_enable;
+            irq_level <= (pending & irq_enable) | ((weight_error | pixel_error) & error_irq_enable);
         end
     end
 
@@ -368,7 +371,7 @@
     assign status = {12'd0, engine_busy, front_camera, front_seq, load_active, front_released, back_ready, frame_active, pending, pixel_error, weight_error, weights_loaded};
 
     assign read_value = ({32{read_id}} & BLOCK_ID)
-                      | ({32{read_control}} & {31'd0, irq_enable})
+                      | ({32{read_control}} & {30'd0, error_irq_enable, irq_enable})
                       | ({32{read_status}} & status)
                       | ({32{read_weight_words}} & {23'd0, weight_words})
                       | ({32{read_threshold}} & {16'd0, threshold})
