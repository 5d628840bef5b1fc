--- a/rtl/brg_packer.sv
+++ b/rtl/brg_packer.sv
@@ -396,7 +396,13 @@
     end
   end
 
-  assign ppi_data = ppi_data_q;
+  // unflagged bytes read 0
+  always_comb begin
+    for (int byte_index = 0; byte_index < 8; byte_index++) begin
+      ppi_data[8*byte_index +: 8] = ppi_data_q[8*byte_index +: 8] & {8{ppi_valid_q[byte_index]}};
+    end
+  end
+
   assign ppi_valid = ppi_valid_q;
   assign ppi_request = {4{request_q}};
   assign ppi_clk_request = clk_request_q;
