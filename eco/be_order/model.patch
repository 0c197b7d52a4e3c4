--- a/tb/tlp_model.sv
+++ b/tb/tlp_model.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] ADDR_MONITOR_STATUS    = 8'h10;
   localparam logic [7:0] ADDR_LAST              = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4143_0103;
 
   // ---------------------------------------------------------------------------
   // Store queue at five lanes
@@ -56,6 +56,7 @@
   localparam int MALFORMED_PREFIXES     = 4;
   localparam int MALFORMED_TRAILER      = 5;
   localparam int MALFORMED_NO_OHC_A     = 6;
+  localparam int MALFORMED_BE_ORDER     = 7;
 
   localparam int UNSUPPORTED_TYPE       = 1;
   localparam int UNSUPPORTED_TS_CODE    = 2;
@@ -106,6 +107,21 @@
     endcase
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // CONTROL bits read by the rule check
+  // ---------------------------------------------------------------------------
+  // A setting is CONTROL bits 2:1 taken as a number: bit 0 of it enables
+  // DMWr, bit 1 the byte-enable order check.
+  localparam int SETTINGS = 4;
+
+  function automatic bit first_be_ordered(logic [3:0] enables);
+    return enables inside {4'hF, 4'hE, 4'hC, 4'h8};
+  endfunction
+
+  function automatic bit last_be_ordered(logic [3:0] enables);
+    return enables inside {4'hF, 4'h7, 4'h3, 4'h1};
+  endfunction
+
   function automatic bit is_request(type_class_t kind);
     return kind inside {CLASS_MEMORY_READ, CLASS_MEMORY_WRITE, CLASS_IO, CLASS_CONFIG,
                         CLASS_MESSAGE, CLASS_FETCH_SWAP, CLASS_CAS};
@@ -172,16 +188,16 @@
   // Records handed to the testbench
   // ---------------------------------------------------------------------------
   typedef struct {
-    logic [191:0] bits;
-    logic [191:0] alternate;
-    bit           bits_enable;
-    bit           deferred;
-    bit           either;
-    longint       accept_cycle;
-    longint       first_seen;
-    bit           measured;
-    bit           exact_nine;
-    longint       serial;
+    logic [191:0]               bits;
+    logic [SETTINGS-1:0][191:0] tags;
+    int                         setting;
+    logic [SETTINGS-1:0]        allowed;
+    bit                         either;
+    longint                     accept_cycle;
+    longint                     first_seen;
+    bit                         measured;
+    bit                         exact_nine;
+    longint                     serial;
   } expected_header_t;
 
   typedef struct {
@@ -204,9 +220,10 @@
     logic [7:0]  stream_base;
     logic [31:0] stream_enable;
     bit          dmwr_enable;
+    bit          be_order_enable;
 
-    // CONTROL bit 1 of the writes not yet replied to, oldest first
-    bit          dmwr_pending[$];
+    // settings of the CONTROL writes not yet replied to, oldest first
+    int          control_pending[$];
 
     // expected outputs
     expected_header_t headers[$];
@@ -270,7 +287,8 @@
       stream_base       = '0;
       stream_enable     = '0;
       dmwr_enable       = 0;
-      dmwr_pending.delete();
+      be_order_enable   = 0;
+      control_pending.delete();
       headers.delete();
       payload.delete();
       payload_front     = 0;
@@ -315,18 +333,19 @@
 
     function void rule_check(logic [31:0] dw0, logic [31:0] dw2, logic [31:0] dw3,
                              bit has_ohc_a, logic [31:0] ohc_a, bit has_ohc_c, logic [31:0] ohc_c,
-                             int prefixes, bit dmwr, output int status, output int reason);
+                             int prefixes, bit dmwr, bit be_order, output int status, output int reason);
       type_class_t kind;
       int          length;
       logic [3:0]  first_be;
       logic [3:0]  last_be;
       int          offset;
-      bit          bad[7];
+      bit          unaligned;
+      bit          bad[8];
       bit          unsupported[5];
 
       kind   = type_class(dw0[31:24], dmwr);
       length = length_dws(dw0[9:0]);
-      for (int i = 0; i < 7; i++)
+      for (int i = 0; i < 8; i++)
         bad[i] = 0;
       for (int i = 0; i < 5; i++)
         unsupported[i] = 0;
@@ -363,6 +382,14 @@
           bad[3] = 1;
       end
 
+      // byte-enable order
+      if (be_order && (kind == CLASS_MEMORY_READ || kind == CLASS_MEMORY_WRITE)) begin
+        unaligned = dw0[29] ? dw3[2] : dw2[2];
+        if ((length > 2 || (length == 2 && unaligned)) &&
+            (!first_be_ordered(first_be) || !last_be_ordered(last_be)))
+          bad[7] = 1;
+      end
+
       if (prefixes > 4)
         bad[4] = 1;
       if (dw0[14:13] >= 2'd2 && !has_ohc_c)
@@ -381,7 +408,7 @@
 
       status = STATUS_GOOD;
       reason = 0;
-      for (int i = 6; i >= 1; i--)
+      for (int i = 7; i >= 1; i--)
         if (bad[i]) begin
           status = STATUS_MALFORMED;
           reason = i;
@@ -406,10 +433,7 @@
       logic [31:0]      ohc_c;
       int               status;
       int               reason;
-      int               other_status;
-      int               other_reason;
       header_t          h;
-      header_t          other;
       expected_header_t entry;
 
       dw0   = header_words[0];
@@ -427,11 +451,6 @@
       if (has_c)
         ohc_c = header_words[index];
 
-      rule_check(dw0, header_words[2], header_words[3], has_a, ohc_a, has_c, ohc_c,
-                 prefix_run, dmwr_enable, status, reason);
-      rule_check(dw0, header_words[2], header_words[3], has_a, ohc_a, has_c, ohc_c,
-                 prefix_run, !dmwr_enable, other_status, other_reason);
-
       h.kind         = dw0[31:24];
       h.tc           = dw0[23:21];
       h.ohc          = dw0[20:16];
@@ -445,26 +464,26 @@
       h.stream_flags = ohc_c[11:8];
       h.data_address = tlp_data_address[10:0];
       h.prefix_count = (prefix_run > 4) ? 3'd5 : 3'(prefix_run);
-      h.status       = 2'(status);
-      h.reason       = 3'(reason);
 
-      count_tag(192'(h), 1);
+      // tag under every setting of CONTROL bits 2:1
+      for (int value = 0; value < SETTINGS; value++) begin
+        rule_check(dw0, header_words[2], header_words[3], has_a, ohc_a, has_c, ohc_c,
+                   prefix_run, value[0], value[1], status, reason);
+        h.status          = 2'(status);
+        h.reason          = 3'(reason);
+        entry.tags[value] = 192'(h);
+      end
 
-      // tag under the other value of CONTROL bit 1
-      other        = h;
-      other.status = 2'(other_status);
-      other.reason = 3'(other_reason);
-
-      entry.bits         = 192'(h);
-      entry.alternate    = 192'(other);
-      entry.bits_enable  = dmwr_enable;
-      entry.deferred     = is_deferred_write(dw0[31:24]) && entry.alternate != entry.bits;
-      entry.either       = entry.deferred && dmwr_may_change();
+      entry.setting      = setting();
+      entry.bits         = entry.tags[entry.setting];
+      entry.allowed      = reachable_settings();
+      entry.either       = tags_differ(entry);
       entry.accept_cycle = cycle;
       entry.first_seen   = -1;
       entry.measured     = measure_latency;
       entry.exact_nine   = expect_nine;
       entry.serial       = header_serial;
+      count_tag(entry.bits, 1);
       header_serial++;
       headers.push_back(entry);
 
@@ -480,61 +499,88 @@
     endfunction
 
     // -------------------------------------------------------------------------
-    // CONTROL bit 1 writes
+    // CONTROL writes that meet TLPs in flight
     // -------------------------------------------------------------------------
-    function bit dmwr_may_change();
-      foreach (dmwr_pending[i])
-        if (dmwr_pending[i] != dmwr_enable)
+    function int setting();
+      return {be_order_enable, dmwr_enable};
+    endfunction
+
+    function logic [SETTINGS-1:0] reachable_settings();
+      logic [SETTINGS-1:0] mask;
+      mask = '0;
+      mask[setting()] = 1'b1;
+      foreach (control_pending[i])
+        mask[control_pending[i]] = 1'b1;
+      return mask;
+    endfunction
+
+    function bit tags_differ(expected_header_t entry);
+      for (int value = 0; value < SETTINGS; value++)
+        if (entry.allowed[value] && entry.tags[value] != entry.bits)
           return 1;
       return 0;
     endfunction
 
-    // While a write in flight may flip the bit, every DMWr not yet on the
-    // pins may carry the tag under either value.
-    function void open_dmwr_change(bit next_value);
-      dmwr_pending.push_back(next_value);
-      if (!dmwr_may_change())
-        return;
+    // While a write is in flight, every header not yet on the pins may carry
+    // the tag under its setting as well.
+    function void open_control_change(int next_value);
+      control_pending.push_back(next_value);
       foreach (headers[i])
-        if (headers[i].deferred && headers[i].first_seen < 0)
-          headers[i].either = 1;
+        if (headers[i].first_seen < 0) begin
+          headers[i].allowed[next_value] = 1'b1;
+          headers[i].either              = tags_differ(headers[i]);
+        end
     endfunction
 
-    // The value of the oldest write holds from the first edge with its status
-    // word on the pins. Once no later write may flip it, DMWrs accepted from
-    // that edge on take it. Returns their count.
-    function int close_dmwr_change(longint reply_edge);
+    // The setting of the oldest write holds from the first edge with its
+    // status word on the pins, so headers accepted from that edge on keep
+    // only it and those of later writes. Returns how many of them had more
+    // than one tag before.
+    function int close_control_change(longint reply_edge);
       int count;
+      bit had_either;
       count = 0;
-      if (dmwr_pending.size() == 0)
-        return 0;
-      dmwr_enable = dmwr_pending.pop_front();
-      if (dmwr_may_change())
+      if (control_pending.size() == 0)
         return 0;
+      apply_setting(control_pending.pop_front());
       foreach (headers[i])
-        if (headers[i].either && headers[i].accept_cycle >= reply_edge) begin
-          settle(i, dmwr_enable);
-          count++;
+        if (headers[i].first_seen < 0 && headers[i].accept_cycle >= reply_edge) begin
+          had_either = headers[i].either;
+          narrow(i, reachable_settings());
+          if (had_either && !headers[i].either)
+            count++;
         end
       return count;
     endfunction
 
-    function logic [191:0] tag_under(int index, bit value);
-      return (headers[index].bits_enable == value) ? headers[index].bits : headers[index].alternate;
+    function void apply_setting(int value);
+      dmwr_enable     = value[0];
+      be_order_enable = value[1];
     endfunction
 
-    // The header keeps the tag under value, and the other one stays in alternate
-    function void settle(int index, bit value);
-      logic [191:0] bits;
-      if (headers[index].bits_enable != value) begin
-        bits = headers[index].bits;
-        count_tag(bits, -1);
-        count_tag(headers[index].alternate, 1);
-        headers[index].bits        = headers[index].alternate;
-        headers[index].alternate   = bits;
-        headers[index].bits_enable = value;
+    function logic [191:0] tag_under(int index, int value);
+      return headers[index].tags[value];
+    endfunction
+
+    // The header keeps the tag under value, and the counters follow it
+    function void settle(int index, int value);
+      if (headers[index].tags[value] != headers[index].bits) begin
+        count_tag(headers[index].bits, -1);
+        count_tag(headers[index].tags[value], 1);
       end
-      headers[index].either = 0;
+      headers[index].bits    = headers[index].tags[value];
+      headers[index].setting = value;
+      headers[index].allowed = '0;
+      headers[index].allowed[value] = 1'b1;
+      headers[index].either  = 0;
+    endfunction
+
+    // mask always holds the current setting
+    function void narrow(int index, logic [SETTINGS-1:0] mask);
+      if (!mask[headers[index].setting])
+        settle(index, setting());
+      headers[index].allowed = mask;
+      headers[index].either  = tags_differ(headers[index]);
     endfunction
 
     function bit any_either();
