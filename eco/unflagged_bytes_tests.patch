--- a/tb/dalea_brg_tb.sv
+++ b/tb/dalea_brg_tb.sv
@@ -1066,6 +1066,18 @@
     endcase
   endfunction
 
+  // unflagged ppi bytes
+  function automatic void check_unflagged_bytes();
+    logic [7:0] value;
+    for (int i = 0; i < 8; i++) begin
+      value = ppi_data[8 * i +: 8];
+      if (ppi_valid[i] !== 1'b1 && value !== 8'h00) begin
+        fail($sformatf("ppi_data byte %0d is %02h in core cycle %0d without its ppi_valid bit (ppi_valid %08b)", i,
+                       value, core_cycle, ppi_valid));
+      end
+    end
+  endfunction
+
   always @(posedge core_clk) begin
     #(SKEW);
     core_cycle++;
@@ -1085,6 +1097,7 @@
       ppi_ready = random32();
     end else begin
       monitor_cycle();
+      check_unflagged_bytes();
     end
   end
 
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -88,6 +88,17 @@
     end
   endtask
 
+  // counted and printed apart from unknown(), whose ten lines unknown words can use up
+  int unflagged_failures = 0;
+
+  task automatic unflagged(input int index, input logic [7:0] value);
+    failures++;
+    unflagged_failures++;
+    if (unflagged_failures <= 10) begin
+      $display("FAIL ppi_data byte %0d is %h without its ppi_valid bit at %0d ns", index, value, $time);
+    end
+  endtask
+
   // outputs read in the middle of each cycle
   always @(negedge core_clk) begin
     if (checking) begin
@@ -95,6 +106,15 @@
       if ($isunknown(ppi_request)) unknown("ppi_request", $sformatf("%b", ppi_request));
       if ($isunknown(ppi_clk_request)) unknown("ppi_clk_request", $sformatf("%b", ppi_clk_request));
       if ($isunknown(ppi_valid)) unknown("ppi_valid", $sformatf("%b", ppi_valid));
+      if ($isunknown(ppi_data)) begin
+        unknown("ppi_data", $sformatf("%h", ppi_data));
+      end else begin
+        for (int index = 0; index < 8; index++) begin
+          if (ppi_valid[index] !== 1'b1 && ppi_data[8 * index +: 8] != 8'h00) begin
+            unflagged(index, ppi_data[8 * index +: 8]);
+          end
+        end
+      end
       if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
     end
   end
