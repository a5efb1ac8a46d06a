--- a/rtl/blt_decoder.sv
+++ b/rtl/blt_decoder.sv
@@ -97,7 +97,7 @@
     endcase
   end
 
-  assign header_good = (check == data[15:0]) && (data[43:16] == '0) && opcode_known && (length == expected_length);
+  assign header_good = (check == data[15:0]) && (data[39:16] == '0) && opcode_known && (length == expected_length);
 
   // parse state
   typedef enum logic [1:0] {
