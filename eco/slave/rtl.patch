--- a/rtl/axi_lite_slave.v	2026-12-24 01:06:39.770214963 +0000
+++ b/rtl/axi_lite_slave.v	2026-12-24 01:06:39.921364810 +0000
@@ -63,6 +63,11 @@
 
   // The ready is held for one cycle only.  A master that keeps both valids
   // high, as the protocol asks, is always taken in that cycle.
+  //
+  // A core reset stops reg_clock with the master reset and this state frozen.
+  // On the first edge after it the mask is still closed, so no handshake is
+  // taken, and the responses are cleared there: a transfer caught by the
+  // reset gets no response.  The registers keep their values.
   always @(posedge reg_clock) begin
     if (reset) begin
       write_ready    <= 1'b0;
@@ -71,7 +76,9 @@
     end else begin
       write_ready  <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_enable && !write_response;
       write_enable <= write_accept;
-      if (write_enable) begin
+      if (!axi_enable) begin
+        write_response <= 1'b0;
+      end else if (write_enable) begin
         write_response <= 1'b1;
       end else if (write_done) begin
         write_response <= 1'b0;
@@ -101,7 +108,9 @@
     end else begin
       read_ready   <= !read_ready && s_axi_arvalid && !read_pending && !read_response;
       read_pending <= read_accept;
-      if (read_pending) begin
+      if (!axi_enable) begin
+        read_response <= 1'b0;
+      end else if (read_pending) begin
         read_response <= 1'b1;
       end else if (read_done) begin
         read_response <= 1'b0;
