--- a/tb/tlp_model.sv
+++ b/tb/tlp_model.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] ADDR_MONITOR_STATUS    = 8'h10;
   localparam logic [7:0] ADDR_LAST              = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4143_0101;
 
   // ---------------------------------------------------------------------------
   // Store queue at five lanes
@@ -79,7 +79,14 @@
     CLASS_RESERVED
   } type_class_t;
 
-  function automatic type_class_t type_class(logic [7:0] code);
+  function automatic bit is_deferred_write(logic [7:0] code);
+    return code == 8'h5B || code == 8'h7B;
+  endfunction
+
+  // DMWr is a memory write only while CONTROL bit 1 is set
+  function automatic type_class_t type_class(logic [7:0] code, bit dmwr_enable = 0);
+    if (is_deferred_write(code))
+      return dmwr_enable ? CLASS_MEMORY_WRITE : CLASS_RESERVED;
     case (code)
       8'h00:                      return CLASS_NOP;
       8'h03, 8'h20:               return CLASS_MEMORY_READ;
@@ -166,6 +173,10 @@
   // ---------------------------------------------------------------------------
   typedef struct {
     logic [191:0] bits;
+    logic [191:0] alternate;
+    bit           bits_enable;
+    bit           deferred;
+    bit           either;
     longint       accept_cycle;
     longint       first_seen;
     bit           measured;
@@ -192,6 +203,10 @@
     logic [63:0] pasid_enable;
     logic [7:0]  stream_base;
     logic [31:0] stream_enable;
+    bit          dmwr_enable;
+
+    // CONTROL bit 1 of the writes not yet replied to, oldest first
+    bit          dmwr_pending[$];
 
     // expected outputs
     expected_header_t headers[$];
@@ -254,6 +269,8 @@
       pasid_enable      = '0;
       stream_base       = '0;
       stream_enable     = '0;
+      dmwr_enable       = 0;
+      dmwr_pending.delete();
       headers.delete();
       payload.delete();
       payload_front     = 0;
@@ -298,7 +315,7 @@
 
     function void rule_check(logic [31:0] dw0, logic [31:0] dw2, logic [31:0] dw3,
                              bit has_ohc_a, logic [31:0] ohc_a, bit has_ohc_c, logic [31:0] ohc_c,
-                             int prefixes, output int status, output int reason);
+                             int prefixes, bit dmwr, output int status, output int reason);
       type_class_t kind;
       int          length;
       logic [3:0]  first_be;
@@ -307,7 +324,7 @@
       bit          bad[7];
       bit          unsupported[5];
 
-      kind   = type_class(dw0[31:24]);
+      kind   = type_class(dw0[31:24], dmwr);
       length = length_dws(dw0[9:0]);
       for (int i = 0; i < 7; i++)
         bad[i] = 0;
@@ -389,7 +406,10 @@
       logic [31:0]      ohc_c;
       int               status;
       int               reason;
+      int               other_status;
+      int               other_reason;
       header_t          h;
+      header_t          other;
       expected_header_t entry;
 
       dw0   = header_words[0];
@@ -408,7 +428,9 @@
         ohc_c = header_words[index];
 
       rule_check(dw0, header_words[2], header_words[3], has_a, ohc_a, has_c, ohc_c,
-                 prefix_run, status, reason);
+                 prefix_run, dmwr_enable, status, reason);
+      rule_check(dw0, header_words[2], header_words[3], has_a, ohc_a, has_c, ohc_c,
+                 prefix_run, !dmwr_enable, other_status, other_reason);
 
       h.kind         = dw0[31:24];
       h.tc           = dw0[23:21];
@@ -426,12 +448,18 @@
       h.status       = 2'(status);
       h.reason       = 3'(reason);
 
-      if (status == STATUS_MALFORMED)
-        malformed_count++;
-      if (status == STATUS_UNSUPPORTED)
-        unsupported_count++;
+      count_tag(192'(h), 1);
+
+      // tag under the other value of CONTROL bit 1
+      other        = h;
+      other.status = 2'(other_status);
+      other.reason = 3'(other_reason);
 
       entry.bits         = 192'(h);
+      entry.alternate    = 192'(other);
+      entry.bits_enable  = dmwr_enable;
+      entry.deferred     = is_deferred_write(dw0[31:24]) && entry.alternate != entry.bits;
+      entry.either       = entry.deferred && dmwr_may_change();
       entry.accept_cycle = cycle;
       entry.first_seen   = -1;
       entry.measured     = measure_latency;
@@ -444,6 +472,78 @@
         beat_completes_split = 1;
     endfunction
 
+    function void count_tag(logic [191:0] bits, int step);
+      if (bits[188:187] == 2'(STATUS_MALFORMED))
+        malformed_count += step;
+      if (bits[188:187] == 2'(STATUS_UNSUPPORTED))
+        unsupported_count += step;
+    endfunction
+
+    // -------------------------------------------------------------------------
+    // CONTROL bit 1 writes
+    // -------------------------------------------------------------------------
+    function bit dmwr_may_change();
+      foreach (dmwr_pending[i])
+        if (dmwr_pending[i] != dmwr_enable)
+          return 1;
+      return 0;
+    endfunction
+
+    // While a write in flight may flip the bit, every DMWr not yet on the
+    // pins may carry the tag under either value.
+    function void open_dmwr_change(bit next_value);
+      dmwr_pending.push_back(next_value);
+      if (!dmwr_may_change())
+        return;
+      foreach (headers[i])
+        if (headers[i].deferred && headers[i].first_seen < 0)
+          headers[i].either = 1;
+    endfunction
+
+    // The value of the oldest write holds from the first edge with its status
+    // word on the pins. Once no later write may flip it, DMWrs accepted from
+    // that edge on take it. Returns their count.
+    function int close_dmwr_change(longint reply_edge);
+      int count;
+      count = 0;
+      if (dmwr_pending.size() == 0)
+        return 0;
+      dmwr_enable = dmwr_pending.pop_front();
+      if (dmwr_may_change())
+        return 0;
+      foreach (headers[i])
+        if (headers[i].either && headers[i].accept_cycle >= reply_edge) begin
+          settle(i, dmwr_enable);
+          count++;
+        end
+      return count;
+    endfunction
+
+    function logic [191:0] tag_under(int index, bit value);
+      return (headers[index].bits_enable == value) ? headers[index].bits : headers[index].alternate;
+    endfunction
+
+    // The header keeps the tag under value, and the other one stays in alternate
+    function void settle(int index, bit value);
+      logic [191:0] bits;
+      if (headers[index].bits_enable != value) begin
+        bits = headers[index].bits;
+        count_tag(bits, -1);
+        count_tag(headers[index].alternate, 1);
+        headers[index].bits        = headers[index].alternate;
+        headers[index].alternate   = bits;
+        headers[index].bits_enable = value;
+      end
+      headers[index].either = 0;
+    endfunction
+
+    function bit any_either();
+      foreach (headers[i])
+        if (headers[i].either)
+          return 1;
+      return 0;
+    endfunction
+
     // -------------------------------------------------------------------------
     // Stream intake
     // -------------------------------------------------------------------------
