--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -148,6 +148,9 @@
         write_data_held_next = 1'b0;
         bvalid_next = 1'b1;
         bresp_next = SLVERR;
+        if (is_memory(write_address[15:12])) begin
+          write_stage_valid_next = 1'b0;
+        end
       end else if (can_issue) begin
         req_next = 1'b1;
         req_write_next = 1'b1;
