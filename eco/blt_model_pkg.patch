--- a/tb/blt_model_pkg.sv
+++ b/tb/blt_model_pkg.sv
@@ -449,7 +449,7 @@
         header = data;
         payload.delete();
         in_packet = 1;
-        malformed = header_check(data) != data[15:0] || data[43:16] != '0 ||
+        malformed = header_check(data) != data[15:0] || data[39:16] != '0 ||
                     opcode_length(data[63:60]) != data[59:56];
       end else begin
         payload.push_back(data);
