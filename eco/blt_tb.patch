--- a/tb/blt_tb.sv
+++ b/tb/blt_tb.sv
@@ -1812,6 +1812,8 @@
   task automatic test_errors();
     logic [63:0] header;
     blit_t blit;
+    logic [3:0] context_numbers [4] = '{4'h1, 4'h8, 4'h6, 4'hf};
+    logic [31:0] tile;
     for (int a = 0; a < 4; a++) load_attachment(a, 32'h8000_0000 + 32'(a * 64));
     for (int r = 0; r < 3; r++) load_ring(32'h8100_0000 + 32'(r * 64));
 
@@ -1822,6 +1824,7 @@
     header[30] = 1;
     header[15:0] = header_check(header);
     push_packet('{header});
+    // bit 43 is a context bit, so this STORE completes
     header = make_header(OPCODE_STORE, 4'd1, new_tag());
     header[43] = 1;
     header[15:0] = header_check(header);
@@ -1947,6 +1950,69 @@
     store_all(32'h8800_0000);
     issue_fence();
     wait_quiet();
+
+    // context bits with the check over them, every opcode
+    configure(4, 3, 0, '{0, 0, 0, 0, 0, 0});
+    foreach (context_numbers[i]) begin
+      tile = 32'h8900_0000 + 32'(i * 64);
+      header = make_header(OPCODE_CONFIG, 4'd1, new_tag());
+      header[43:40] = context_numbers[i];
+      header[15:0] = header_check(header);
+      push_packet('{header, config_payload(config_attachments, config_ring, config_ring_format, config_format)});
+      header = make_header(OPCODE_LOAD, 4'd2, new_tag());
+      header[43:40] = context_numbers[i];
+      header[15:0] = header_check(header);
+      push_packet('{header, {32'd0, tile}, load_payload(0, 0, 0, 31, 0, 7)});
+      blit = copy_blit(0, 1);
+      header = make_header(OPCODE_BLIT, 4'd2, new_tag());
+      header[43:40] = context_numbers[i];
+      header[15:0] = header_check(header);
+      push_packet('{header, blit_first_payload(blit), blit_second_payload(blit)});
+      header = make_header(OPCODE_STORE, 4'd1, new_tag());
+      header[43:40] = context_numbers[i];
+      header[15:0] = header_check(header);
+      push_packet('{header, {29'd0, 3'd1, tile}});
+      header = make_header(OPCODE_FENCE, 4'd0, new_tag());
+      header[43:40] = context_numbers[i];
+      header[15:0] = header_check(header);
+      push_packet('{header});
+    end
+    wait_quiet();
+
+    // reserved bits 39 and 16 alone, and beside context bits
+    header = make_header(OPCODE_FENCE, 4'd0, new_tag());
+    header[39] = 1;
+    header[15:0] = header_check(header);
+    push_packet('{header});
+    header = make_header(OPCODE_FENCE, 4'd0, new_tag());
+    header[16] = 1;
+    header[15:0] = header_check(header);
+    push_packet('{header});
+    header = make_header(OPCODE_STORE, 4'd1, new_tag());
+    header[43:39] = 5'h1f;
+    header[15:0] = header_check(header);
+    push_packet('{header, {29'd0, 3'd1, 32'h8a00_0000}});
+    header = make_header(OPCODE_STORE, 4'd1, new_tag());
+    header[40] = 1;
+    header[16] = 1;
+    header[15:0] = header_check(header);
+    push_packet('{header, {29'd0, 3'd1, 32'h8a00_0001}});
+
+    // check computed with the context bits left out
+    foreach (context_numbers[i]) begin
+      header = make_header(OPCODE_FENCE, 4'd0, new_tag());
+      header[43:40] = context_numbers[i];
+      push_packet('{header});
+      header = make_header(OPCODE_STORE, 4'd1, new_tag());
+      header[43:40] = context_numbers[i];
+      push_packet('{header, {29'd0, 3'd1, 32'h8a00_0002 + 32'(i)}});
+    end
+
+    // FENCE tag 1 context 1, check over the context and then without it
+    push_packet('{64'h5000_1100_0000_f07e});
+    push_packet('{64'h5000_1100_0000_f17e});
+    issue_fence();
+    wait_quiet();
   endtask
 
   // Reset in the middle of traffic on every port
