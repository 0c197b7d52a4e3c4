--- a/tb/acanthus_tlp_tb.sv
+++ b/tb/acanthus_tlp_tb.sv
@@ -260,15 +260,15 @@
   int           link_errors_cleared = 0;
   int           host_errors_cleared = 0;
 
-  // DMWrs that meet CONTROL bit 1 writes
-  config_packet dmwr_writes[$];
-  config_packet dmwr_first_write;
-  bit           dmwr_start_value = 0;
-  int           dmwr_window_writes = 0;
-  bit           dmwr_switched = 0;
-  int           dmwr_old_in_flight = 0;
-  int           dmwr_new_in_flight = 0;
-  int           dmwr_after_reply = 0;
+  // TLPs that meet CONTROL writes
+  config_packet control_writes[$];
+  config_packet control_first_write;
+  int           control_start = 0;
+  int           control_window_writes = 0;
+  bit           control_switched = 0;
+  int           control_old_in_flight = 0;
+  int           control_new_in_flight = 0;
+  int           control_after_reply = 0;
 
   // ---------------------------------------------------------------------------
   // Failure
@@ -291,7 +291,7 @@
   // ---------------------------------------------------------------------------
   function automatic logic [31:0] register_mask(int address);
     case (address)
-      1:       return 32'h0000_0003;
+      1:       return 32'h0000_0007;
       2:       return 32'h0000_0007;
       3:       return 32'h000F_FFC0;
       4:       return 32'hFFFF_FFFF;
@@ -329,12 +329,14 @@
     model.stream_base     = register_mirror[6][7:0];
     model.stream_enable   = register_mirror[7];
     model.dmwr_enable     = register_mirror[1][1];
-    builder.max_payload   = model.max_payload;
-    builder.pasid_base    = model.pasid_base;
-    builder.pasid_enable  = model.pasid_enable;
-    builder.stream_base   = model.stream_base;
-    builder.stream_enable = model.stream_enable;
-    builder.dmwr_enable   = model.dmwr_enable;
+    model.be_order_enable = register_mirror[1][2];
+    builder.max_payload     = model.max_payload;
+    builder.pasid_base      = model.pasid_base;
+    builder.pasid_enable    = model.pasid_enable;
+    builder.stream_base     = model.stream_base;
+    builder.stream_enable   = model.stream_enable;
+    builder.dmwr_enable     = model.dmwr_enable;
+    builder.be_order_enable = model.be_order_enable;
   endfunction
 
   function automatic void apply_write(config_packet packet);
@@ -416,13 +418,16 @@
       settle_until = cycle + 8;
   endfunction
 
-  function automatic void check_intent(logic [191:0] bits);
+  // The generator's tag holds under the CONTROL value it built the TLP for
+  function automatic void check_intent(int index);
     intent_t      intent;
+    logic [191:0] bits;
     logic [191:0] meant;
     logic [191:0] mask;
     if (builder.intents.size() == 0)
-      fail($sformatf("model framed a TLP that was never sent: %s", header_text(bits)));
+      fail($sformatf("model framed a TLP that was never sent: %s", header_text(model.headers[index].bits)));
     intent = builder.intents.pop_front();
+    bits   = model.tag_under(index, intent.setting);
     meant  = builder.intended_header(intent);
     mask   = '1;
     if (intent.spec.expect_status < 0)
@@ -459,7 +464,7 @@
 
     emitted = int'(model.header_serial - serial_before);
     for (int k = model.headers.size() - emitted; k < model.headers.size(); k++)
-      check_intent(model.headers[k].bits);
+      check_intent(k);
 
     if (trace)
       $display("[%0d] beat %0d dws starts %0d hold %0b", cycle, beat_count, model.beat_starts, hold);
@@ -590,34 +595,43 @@
   // ---------------------------------------------------------------------------
   // Header output
   // ---------------------------------------------------------------------------
-  // A DMWr that meets CONTROL bit 1 writes carries one whole tag. One on the
-  // pins by the cycle the first write's data word is taken was judged before
-  // the writes, and after a single flip no DMWr may go back to the old tag
-  // once one took the new.
-  function automatic void judge_deferred(int lane, logic [191:0] got);
-    bit value;
-    if (got === model.headers[lane].bits) begin
-      value = model.headers[lane].bits_enable;
-    end else if (got === model.headers[lane].alternate) begin
-      value = !model.headers[lane].bits_enable;
-    end else begin
-      fail($sformatf("DMWr header %0d on lane %0d carries neither tag of CONTROL bit 1\n  bit 0    %s\n  bit 1    %s\n  got      %s",
-                     model.headers[lane].serial, lane, header_text(model.tag_under(lane, 0)),
-                     header_text(model.tag_under(lane, 1)), header_text(got)));
+  // A TLP that meets CONTROL writes carries the whole tag of one setting.
+  // One on the pins by the cycle the first write's data word is taken was
+  // judged before the writes, and after a single write no TLP may go back to
+  // the old tag once one took the new.
+  function automatic void judge_control(int lane, logic [191:0] got);
+    logic [SETTINGS-1:0] fits;
+    string               tags;
+    int                  value;
+
+    fits = '0;
+    tags = "";
+    for (int k = 0; k < SETTINGS; k++)
+      if (model.headers[lane].allowed[k]) begin
+        fits[k] = got === model.tag_under(lane, k);
+        tags    = {tags, $sformatf("\n  bits 2:1 %02b %s", 2'(k), header_text(model.tag_under(lane, k)))};
+      end
+    if (fits == '0) begin
+      fail($sformatf("header %0d on lane %0d carries no tag of the CONTROL values in flight%s\n  got          %s",
+                     model.headers[lane].serial, lane, tags, header_text(got)));
       return;
     end
 
-    if (value != dmwr_start_value) begin
-      if (dmwr_first_write.taken_cycle < 0 || cycle <= dmwr_first_write.taken_cycle)
-        fail($sformatf("DMWr header %0d carries the tag of the new CONTROL bit 1 before the write was taken: %s",
+    if (!fits[control_start]) begin
+      value = 0;
+      while (!fits[value])
+        value++;
+      if (control_first_write.taken_cycle < 0 || cycle <= control_first_write.taken_cycle)
+        fail($sformatf("header %0d carries the tag of the new CONTROL value before the write was taken: %s",
                        model.headers[lane].serial, header_text(got)));
-      dmwr_switched = 1;
-      dmwr_new_in_flight++;
+      control_switched = 1;
+      control_new_in_flight++;
     end else begin
-      if (dmwr_switched && dmwr_window_writes == 1)
-        fail($sformatf("DMWr header %0d carries the tag of the old CONTROL bit 1 after an earlier one took the new: %s",
+      value = control_start;
+      if (control_switched && control_window_writes == 1)
+        fail($sformatf("header %0d carries the tag of the old CONTROL value after an earlier one took the new: %s",
                        model.headers[lane].serial, header_text(got)));
-      dmwr_old_in_flight++;
+      control_old_in_flight++;
     end
     model.settle(lane, value);
   endfunction
@@ -651,7 +665,7 @@
     for (int lane = 0; lane < count; lane++) begin
       got = host_hdr_data[192*lane +: 192];
       if (model.headers[lane].either)
-        judge_deferred(lane, got);
+        judge_control(lane, got);
       if (got !== model.headers[lane].bits)
         fail($sformatf("header %0d on lane %0d\n  expected %s\n  got      %s",
                        model.headers[lane].serial, lane, header_text(model.headers[lane].bits), header_text(got)));
@@ -894,10 +908,10 @@
     if (trace && cfg_rsp_valid && cfg_rsp_ready)
       $display("[%0d] reply word %08h", cycle, cfg_rsp_data);
     // status word of a CONTROL write, first edge on the pins
-    if (cfg_rsp_valid && dmwr_writes.size() > 0 && pending_packets.size() > 0 &&
-        pending_packets[0] == dmwr_writes[0] && dmwr_writes[0].words_seen == 0) begin
-      void'(dmwr_writes.pop_front());
-      dmwr_after_reply += model.close_dmwr_change(cycle);
+    if (cfg_rsp_valid && control_writes.size() > 0 && pending_packets.size() > 0 &&
+        pending_packets[0] == control_writes[0] && control_writes[0].words_seen == 0) begin
+      void'(control_writes.pop_front());
+      control_after_reply += model.close_control_change(cycle);
     end
 
     if (cfg_rsp_valid && cfg_rsp_ready) begin
@@ -1009,8 +1023,8 @@
     foreach (pending_packets[i])
       pending_packets[i].aborted = 1;
     pending_packets.delete();
-    dmwr_writes.delete();
-    dmwr_first_write = null;
+    control_writes.delete();
+    control_first_write = null;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -1124,20 +1138,20 @@
     end
     pending_packets.push_back(packet);
 
-    // CONTROL bit 1 writes, whatever their status
+    // CONTROL writes, whatever their status
     if (opcode == OPCODE_WRITE && address <= ADDR_CONTROL && int'(address) + count >= int'(ADDR_CONTROL)) begin
-      if (dmwr_writes.size() == 0) begin
+      if (control_writes.size() == 0) begin
         if (model.any_either())
-          fail("bench error: CONTROL written before the DMWrs of the last writes were judged");
-        dmwr_first_write   = packet;
-        dmwr_start_value   = model.dmwr_enable;
-        dmwr_window_writes = 0;
-        dmwr_switched      = 0;
+          fail("bench error: CONTROL written before the TLPs of the last writes were judged");
+        control_first_write   = packet;
+        control_start         = model.setting();
+        control_window_writes = 0;
+        control_switched      = 0;
       end
       control = packet.write_data[ADDR_CONTROL - address];
-      dmwr_writes.push_back(packet);
-      dmwr_window_writes++;
-      model.open_dmwr_change(control[1]);
+      control_writes.push_back(packet);
+      control_window_writes++;
+      model.open_control_change(int'(control[2:1]));
     end
     return packet;
   endfunction
@@ -2691,9 +2705,17 @@
     if (content_rng.chance(20))
       streams = 32'h0;
     program_rules(size, base, pasids, stream_base, streams);
-    write_register(ADDR_CONTROL, {30'h0, content_rng.chance(50), 1'b1});
+    write_register(ADDR_CONTROL, random_control());
   endtask
 
+  function automatic logic [31:0] random_control();
+    bit dmwr;
+    bit be_order;
+    dmwr     = content_rng.chance(50);
+    be_order = content_rng.chance(50);
+    return {29'h0, be_order, dmwr, 1'b1};
+  endfunction
+
   task automatic run_random();
     int          pick;
     logic [7:0]  trim;
@@ -2705,6 +2727,7 @@
     logic [7:0]  address;
     real         offset;
     real         width;
+    logic [31:0] control_data[$];
 
     random_settings();
     trim = 8'(content_rng.word());
@@ -2735,7 +2758,15 @@
         address = 8'(content_rng.below(20));
         void'(post(opcode, count, address, none));
       end
-      wait_cycles(400);
+      wait_cycles(200);
+
+      // CONTROL bits 1 and 2 written under traffic
+      if (control_writes.size() == 0 && !model.any_either()) begin
+        control_data.delete();
+        control_data.push_back(random_control());
+        void'(post(OPCODE_WRITE, 0, ADDR_CONTROL, control_data));
+      end
+      wait_cycles(200);
 
       if (content_rng.chance(15)) begin
         feed_kind = FEED_NONE;
@@ -3081,8 +3112,8 @@
 
     // identifier and the reset value of the enable
     read_register(ADDR_ID, value);
-    if (value !== 32'h4143_0101)
-      fail($sformatf("ID reads %08h, expected 41430101", value));
+    if (value !== ID_VALUE)
+      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
     read_register(ADDR_CONTROL, value);
     if (value !== 32'h0000_0001)
       fail($sformatf("CONTROL reads %08h after reset, expected 00000001", value));
@@ -3090,7 +3121,7 @@
     // bit 1 apart from bit 0
     write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
     read_register(ADDR_CONTROL, value);
-    if (value !== 32'h0000_0003)
+    if (value !== 32'h0000_0007)
       fail($sformatf("CONTROL reads %08h after a write of all ones", value));
     write_register(ADDR_CONTROL, 32'h0000_0002);
     read_register(ADDR_CONTROL, value);
@@ -3156,9 +3187,9 @@
     program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
 
     // writes of the bit that meet DMWrs in flight
-    dmwr_old_in_flight = 0;
-    dmwr_new_in_flight = 0;
-    dmwr_after_reply   = 0;
+    control_old_in_flight = 0;
+    control_new_in_flight = 0;
+    control_after_reply   = 0;
     for (int round = 0; round < 16; round++) begin
       reply_mode          = round % 3;
       command_gap_percent = (round % 5 == 4) ? 40 : 0;
@@ -3169,10 +3200,10 @@
     set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
     reply_mode          = HOST_ALWAYS;
     command_gap_percent = 0;
-    in_flight = dmwr_old_in_flight + dmwr_new_in_flight;
+    in_flight = control_old_in_flight + control_new_in_flight;
     $display("dmwr: %0d DMWrs met a CONTROL bit 1 write in flight (%0d old, %0d new), %0d accepted from the reply on",
-             in_flight, dmwr_old_in_flight, dmwr_new_in_flight, dmwr_after_reply);
-    if (in_flight == 0 || dmwr_after_reply == 0)
+             in_flight, control_old_in_flight, control_new_in_flight, control_after_reply);
+    if (in_flight == 0 || control_after_reply == 0)
       fail("bench error: no DMWr met the CONTROL writes");
     check_counters("dmwr, writes in flight");
 
@@ -3191,6 +3222,470 @@
     check_counters("dmwr, after core reset");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // be_order
+  // ---------------------------------------------------------------------------
+  localparam int REQUEST_KINDS = 6;
+
+  task automatic set_control(logic [2:0] value);
+    logic [31:0] readback;
+    write_register(ADDR_CONTROL, {29'h0, value});
+    read_register(ADDR_CONTROL, readback);
+    if (readback !== {29'h0, value})
+      fail($sformatf("CONTROL reads %08h after a write of %08h", readback, {29'h0, value}));
+  endtask
+
+  task automatic throttle();
+    while (builder.stream.size() > 2048)
+      @(negedge clk);
+  endtask
+
+  function automatic bit ordered_first(logic [3:0] enables);
+    for (int n = 0; n < 4; n++)
+      if (enables == 4'(4'hF << n))
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic bit ordered_last(logic [3:0] enables);
+    for (int n = 0; n < 4; n++)
+      if (enables == 4'hF >> n)
+        return 1;
+    return 0;
+  endfunction
+
+  // MRd, MWr and DMWr on 3-DW and 4-DW bases, in that order. On a 4-DW base
+  // DW2 bit 2 is the opposite of DW3 bit 2, so only the right word decides.
+  function automatic tlp_spec_t order_request(int kind, int length, bit unaligned);
+    tlp_spec_t spec;
+    int        offset;
+    case (kind)
+      0:       spec = builder.memory_request(0, 0, length);
+      1:       spec = builder.memory_request(0, 1, length);
+      2:       spec = builder.memory_request(1, 0, length);
+      3:       spec = builder.memory_request(1, 1, length);
+      4:       spec = builder.deferred_write(0, length);
+      default: spec = builder.deferred_write(1, length);
+    endcase
+    offset = (length > 3) ? 0 : 2 * content_rng.below(510) + int'(unaligned);
+    spec   = at_offset(plain(spec), offset);
+    if (spec.kind[5])
+      spec.dw2[2] = !unaligned;
+    return spec;
+  endfunction
+
+  // Tag of a request that breaks no rule but those of its byte enables
+  function automatic void order_expect(int kind, int length, bit unaligned, bit has_ohc_a, logic [7:0] enables,
+                                       bit dmwr, bit be_order, output int status, output int reason);
+    status = STATUS_GOOD;
+    reason = 0;
+    if (kind >= 4 && !dmwr) begin
+      status = STATUS_UNSUPPORTED;
+      reason = UNSUPPORTED_TYPE;
+    end else if (!has_ohc_a) begin
+      return;
+    end else if (length == 1) begin
+      if (enables[7:4] != 4'h0) begin
+        status = STATUS_MALFORMED;
+        reason = MALFORMED_BYTE_ENABLES;
+      end
+    end else if (enables[3:0] == 4'h0 || enables[7:4] == 4'h0) begin
+      status = STATUS_MALFORMED;
+      reason = MALFORMED_BYTE_ENABLES;
+    end else if (be_order && (length > 2 || unaligned) && !(ordered_first(enables[3:0]) && ordered_last(enables[7:4]))) begin
+      status = STATUS_MALFORMED;
+      reason = MALFORMED_BE_ORDER;
+    end
+  endfunction
+
+  // Patterns sent with 1024 DWs of payload where the whole table is not
+  function automatic bit order_sample(logic [7:0] enables, bit be_order);
+    if (!be_order)
+      return enables inside {8'hFF, 8'hA5, 8'h0F, 8'h81};
+    return enables[3:0] == 4'hF || enables[7:4] == 4'hF;
+  endfunction
+
+  // Every pair of byte enables on every memory request at Length 1, 2 (QW
+  // aligned and not), 3 and 1024, and each request once without OHC-A
+  task automatic order_sweep(bit dmwr, bit be_order);
+    tlp_spec_t  spec;
+    logic [7:0] enables;
+    int         length;
+    bit         unaligned;
+    bit         whole;
+    int         status;
+    int         reason;
+
+    // short beats and gaps at one setting, so that OHC-A also waits in the carry-over register
+    set_control({be_order, dmwr, 1'b1});
+    source_mode   = (be_order && !dmwr) ? SOURCE_RANDOM : SOURCE_FULL;
+    gap_percent   = 10;
+    short_percent = 40;
+    for (int kind = 0; kind < REQUEST_KINDS; kind++) begin
+      for (int shape = 0; shape < 5; shape++) begin
+        length = (shape == 0) ? 1 : (shape < 3) ? 2 : (shape == 3) ? 3 : 1024;
+        whole  = shape < 4 || kind < 2 || (be_order && dmwr && (kind == 3 || kind == 4));
+        for (int pattern = 0; pattern < 256; pattern++) begin
+          enables = 8'(pattern);
+          if (!whole && !order_sample(enables, be_order))
+            continue;
+          unaligned = (shape == 2) || (shape != 1 && length < 1024 && enables[0] ^ enables[5]);
+          spec = order_request(kind, length, unaligned);
+          spec = with_ohc_a(spec, request_word(20'(content_rng.word()), 0, enables[7:4], enables[3:0]));
+          order_expect(kind, length, unaligned, 1, enables, dmwr, be_order, status, reason);
+          rule_case(spec, status, reason);
+          throttle();
+        end
+        unaligned = shape == 2;
+        order_expect(kind, length, unaligned, 0, 8'h00, dmwr, be_order, status, reason);
+        rule_case(order_request(kind, length, unaligned), status, reason);
+      end
+    end
+    drain();
+    source_mode = SOURCE_FULL;
+    check_counters($sformatf("be_order, sweep with CONTROL bits 2:1 at %0b%0b", be_order, dmwr));
+  endtask
+
+  // Each malformed and unsupported rule against an order violation, and the
+  // requests that the check leaves alone
+  task automatic order_precedence(logic [19:0] base);
+    tlp_spec_t   spec;
+    logic [31:0] scattered;
+    logic [31:0] ordered;
+
+    scattered = request_word(20'h0, 0, 4'hA, 4'h5);
+    ordered   = request_word({base[19:6], 6'd32}, 1, 4'h7, 4'hE);
+
+    set_control(3'b111);
+    for (int kind = 0; kind < REQUEST_KINDS; kind++) begin
+      spec = with_ohc_a(order_request(kind, 4, 0), scattered);
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
+
+      // malformed 1 to 5
+      if (kind >= 2)
+        rule_case(sized(spec, 65), STATUS_MALFORMED, MALFORMED_LENGTH);
+      rule_case(with_ohc_a(spec, request_word(20'h0, 0, 4'hA, 4'h0)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+      rule_case(with_ohc_a(spec, request_word(20'h0, 0, 4'h0, 4'h5)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+      rule_case(at_offset(sized(spec, 8), 1020), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+      spec.prefixes = 5;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
+      spec.prefixes = 0;
+      spec.ts = 3'd2;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+      spec.ts = 3'd3;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+
+      // unsupported 2 to 4
+      spec.ts = 3'd4;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      spec.ts = 3'd5;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      spec.ts = 3'd0;
+      rule_case(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'hA, 4'h5)), STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      rule_case(with_ohc_c(spec, 8'h1F), STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      spec = with_ohc_c(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'h2, 4'h4)), 8'h1F);
+      spec.ts = 3'd6;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
+
+      // exempt lengths keep the unsupported reasons
+      spec = with_ohc_a(order_request(kind, 1, 1), request_word({14'h0123, 6'd3}, 1, 4'h0, 4'h5));
+      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
+      spec = with_ohc_c(with_ohc_a(order_request(kind, 2, 0), scattered), 8'h1F);
+      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
+      spec = with_ohc_c(with_ohc_a(order_request(kind, 2, 1), scattered), 8'h1F);
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
+
+      // ordered enables with every extra
+      spec = with_ohc_c(with_ohc_a(order_request(kind, 16, 1), ordered), 8'hA0);
+      spec.ohc[1]   = 1'b1;
+      spec.ohc[4:3] = 2'd3;
+      spec.ts       = 3'd3;
+      spec.prefixes = 4;
+      rule_case(spec, STATUS_GOOD, 0);
+    end
+
+    // requests that are not memory requests
+    rule_case(with_ohc_a(plain(builder.io_request(1)), request_word(20'h0, 0, 4'h0, 4'h5)), STATUS_GOOD, 0);
+    rule_case(sized(with_ohc_a(plain(builder.io_request(0)), scattered), 3), STATUS_MALFORMED, MALFORMED_LENGTH);
+    rule_case(plain(builder.io_request(0)), STATUS_MALFORMED, MALFORMED_NO_OHC_A);
+    rule_case(with_ohc_a(plain(builder.config_request(0, 1)), request_word(20'h0, 0, 4'h0, 4'h9)), STATUS_GOOD, 0);
+    rule_case(sized(with_ohc_a(plain(builder.config_request(1, 0)), scattered), 4), STATUS_MALFORMED, MALFORMED_LENGTH);
+    rule_case(plain(builder.config_request(1, 1)), STATUS_MALFORMED, MALFORMED_NO_OHC_A);
+    rule_case(with_ohc_a(plain(builder.message(1, 4)), scattered), STATUS_GOOD, 0);
+    rule_case(with_ohc_a(plain(builder.message(0, 1)), scattered), STATUS_GOOD, 0);
+    rule_case(with_ohc_a(sized(builder.atomic(0, 1), 2), scattered), STATUS_GOOD, 0);
+    rule_case(with_ohc_a(sized(builder.atomic(2, 0), 8), scattered), STATUS_GOOD, 0);
+    rule_case(with_ohc_a(plain(builder.completion(1, 4)), scattered), STATUS_GOOD, 0);
+    spec = builder.blank(8'h01);
+    spec.length_field = 10'd4;
+    rule_case(with_ohc_a(spec, scattered), STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
+
+    // DMWr while it is a reserved type
+    set_control(3'b101);
+    for (int kind = 4; kind < REQUEST_KINDS; kind++) begin
+      spec = with_ohc_a(order_request(kind, 4, 0), scattered);
+      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
+      spec.ts = 3'd2;
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+      spec.ts = 3'd0;
+      rule_case(at_offset(sized(spec, 65), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
+      rule_case(with_ohc_a(spec, request_word(20'h0, 0, 4'h0, 4'h5)), STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
+    end
+    rule_case(with_ohc_a(order_request(2, 4, 0), scattered), STATUS_MALFORMED, MALFORMED_BE_ORDER);
+
+    // address bit 2 of the right word, and Length fields around the limit
+    for (int kind = 0; kind < 2; kind++) begin
+      spec = with_ohc_a(at_offset(order_request(kind, 2, 0), 2), scattered);
+      rule_case(spec, STATUS_GOOD, 0);
+      rule_case(at_offset(spec, 3), STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      rule_case(at_offset(spec, 1021), STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      rule_case(at_offset(spec, 1022), STATUS_GOOD, 0);
+      rule_case(at_offset(spec, 1023), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+      spec = at_offset(spec, 0);
+      spec.dw1[2] = 1'b1;
+      if (spec.kind[5])
+        spec.dw2[2] = 1'b1;
+      rule_case(spec, STATUS_GOOD, 0);
+      for (int length = 1021; length <= 1024; length++)
+        rule_case(at_offset(sized(spec, length), 0), STATUS_MALFORMED, MALFORMED_BE_ORDER);
+      rule_case(at_offset(sized(with_ohc_a(spec, request_word(20'h0, 0, 4'h1, 4'h8)), 1024), 0), STATUS_GOOD, 0);
+    end
+    drain();
+    check_counters("be_order, precedence");
+  endtask
+
+  // Memory requests that the check tags differently, and others, while
+  // CONTROL is written: bit 2 flipped, flipped and back, bits 1 and 2 flipped
+  // together, bit 2 flipped twice, or rewritten unchanged
+  task automatic order_race(int round);
+    tlp_spec_t    spec;
+    config_packet batch[$];
+    logic [31:0]  data[$];
+    logic [7:0]   enables;
+    int           pick;
+    int           length;
+    int           value;
+    int           values[$];
+
+    for (int k = 0; k < 160; k++) begin
+      pick   = content_rng.below(20);
+      length = (pick % 4 == 0) ? 2 : content_rng.range(1, 12);
+      if (pick < 2) begin
+        spec = plain(builder.completion(1, length));
+      end else begin
+        spec = order_request(pick % REQUEST_KINDS, length, content_rng.chance(50));
+        enables = content_rng.chance(60) ? builder.scattered_byte_enables() : 8'h7E;
+        if (length == 1)
+          enables[7:4] = 4'h0;
+        if (pick >= 4)
+          spec = with_ohc_a(spec, request_word(20'h0, 0, enables[7:4], enables[3:0]));
+      end
+      spec.expect_status = -1;
+      send(spec);
+    end
+    wait_cycles(4 + 2 * round);
+
+    value = model.setting();
+    case (round % 5)
+      0: values.push_back(value ^ 2);
+      1: begin
+        values.push_back(value ^ 2);
+        values.push_back(value);
+      end
+      2: values.push_back(value ^ 3);
+      3: begin
+        values.push_back(value ^ 2);
+        values.push_back(value ^ 2);
+      end
+      default: values.push_back(value);
+    endcase
+    foreach (values[k]) begin
+      data.delete();
+      data.push_back({29'h0, 2'(values[k]), 1'b1});
+      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
+    end
+    foreach (batch[k])
+      await(batch[k]);
+    drain();
+  endtask
+
+  // A CONTROL write offered while a reset is asserted, so that it is taken
+  // as soon as the reset ends, with TLPs waiting on the link
+  task automatic order_reset_write(bit core, bit monitor, string when);
+    tlp_spec_t    spec;
+    config_packet write;
+    config_packet readback;
+    logic [31:0]  data[$];
+    longint       released;
+
+    set_control(3'b001);
+    @(posedge clk);
+    #(0.43);
+    if (core) begin
+      rst_n = 1'b0;
+      flush_core_state();
+    end
+    if (monitor)
+      mon_rst_n = 1'b0;
+    #(monitor ? 23.1 : 3.3);
+
+    if (core) begin
+      data.push_back(32'h0000_0005);
+      write    = post(OPCODE_WRITE, 0, ADDR_CONTROL, data);
+      readback = post(OPCODE_READ, 0, ADDR_CONTROL, none);
+      for (int k = 0; k < 40; k++) begin
+        spec = with_ohc_a(order_request(k % REQUEST_KINDS, 4, 0), request_word(20'h0, 0, 4'h3, 4'h6));
+        spec.expect_status = -1;
+        send(spec);
+      end
+    end
+    rst_n     = 1'b1;
+    mon_rst_n = 1'b1;
+    await_core_ready();
+    released = window_end_cycle;
+
+    if (!core) begin
+      @(posedge clk);
+      released = cycle;
+      data.push_back(32'h0000_0005);
+      write    = post(OPCODE_WRITE, 0, ADDR_CONTROL, data);
+      readback = post(OPCODE_READ, 0, ADDR_CONTROL, none);
+    end
+    await(write);
+    await(readback);
+    if (readback.read_data[0] !== 32'h0000_0005)
+      fail($sformatf("%s: CONTROL reads %08h after a write of 00000005 in the first cycle", when, readback.read_data[0]));
+    $display("%s: CONTROL write taken in cycle %0d, %0d after the reset ended", when, write.taken_cycle,
+             write.taken_cycle - released);
+    if (write.taken_cycle > released + 2)
+      fail($sformatf("bench error: %s: CONTROL write taken in cycle %0d, reset ended in cycle %0d", when,
+                     write.taken_cycle, released));
+
+    for (int k = 0; k < 12; k++)
+      rule_case(with_ohc_a(order_request(k % REQUEST_KINDS, 3, 0), request_word(20'h0, 0, 4'h3, 4'h6)),
+                (k % REQUEST_KINDS < 4) ? STATUS_MALFORMED : STATUS_UNSUPPORTED,
+                (k % REQUEST_KINDS < 4) ? MALFORMED_BE_ORDER : UNSUPPORTED_TYPE);
+    drain();
+    check_counters(when);
+  endtask
+
+  task automatic run_be_order();
+    logic [31:0]  value;
+    logic [31:0]  data[$];
+    logic [31:0]  result[$];
+    config_packet batch[$];
+    logic [19:0]  base;
+    int           in_flight;
+
+    // identifier and CONTROL bit 2
+    read_register(ADDR_ID, value);
+    if (value !== 32'h4143_0103)
+      fail($sformatf("ID reads %08h, expected 41430103", value));
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0001)
+      fail($sformatf("CONTROL reads %08h after reset, expected 00000001", value));
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0007)
+      fail($sformatf("CONTROL reads %08h after a write of all ones", value));
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFB);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0003)
+      fail($sformatf("CONTROL reads %08h after a write of fffffffb", value));
+    set_control(3'b100);
+    set_control(3'b101);
+    set_control(3'b001);
+
+    // writes in a row, each read returns the value of the write before it
+    for (int k = 0; k < 4; k++) begin
+      data.delete();
+      data.push_back({29'h0, k % 2 == 0, k == 2, 1'b1});
+      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
+      batch.push_back(post(OPCODE_READ, 0, ADDR_CONTROL, none));
+    end
+    foreach (batch[k])
+      await(batch[k]);
+    for (int k = 0; k < 4; k++)
+      if (batch[2 * k + 1].read_data[0] !== batch[2 * k].write_data[0])
+        fail($sformatf("CONTROL reads %08h after a write of %08h in a row of writes",
+                       batch[2 * k + 1].read_data[0], batch[2 * k].write_data[0]));
+    batch.delete();
+
+    // a burst with a read-only word still writes the bit
+    data.delete();
+    data.push_back(32'hFFFF_FFFF);
+    data.push_back(32'h0000_0005);
+    access(OPCODE_WRITE, 1, ADDR_ID, data, result);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0005)
+      fail($sformatf("CONTROL reads %08h after a burst from ID that wrote 00000005", value));
+
+    base        = 20'h12340;
+    cycle_limit = 150000;
+    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
+    source_mode = SOURCE_FULL;
+
+    // every pattern at every value of CONTROL bits 2:1
+    program_rules(3'd5, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+    for (int setting = 0; setting < SETTINGS; setting++)
+      order_sweep(setting[0], setting[1]);
+
+    // MALFORMED_COUNT counts reason 7
+    clear_counters();
+    set_control(3'b101);
+    for (int k = 0; k < 37; k++)
+      rule_case(with_ohc_a(order_request(k % 4, 3 + k, 0), request_word(20'h0, 0, 4'hE, 4'h7)),
+                STATUS_MALFORMED, MALFORMED_BE_ORDER);
+    drain();
+    read_register(ADDR_MALFORMED_COUNT, value);
+    if (value !== 32'd37)
+      fail($sformatf("MALFORMED_COUNT reads %0d after 37 requests tagged with reason 7", value));
+    check_counters("be_order, count");
+
+    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+    order_precedence(base);
+
+    // writes of the bits that meet TLPs in flight
+    control_old_in_flight = 0;
+    control_new_in_flight = 0;
+    control_after_reply   = 0;
+    for (int round = 0; round < 15; round++) begin
+      reply_mode          = round % 3;
+      command_gap_percent = (round % 4 == 3) ? 40 : 0;
+      header_percent      = 60;
+      set_host((round % 7 == 6) ? HOST_RANDOM : HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
+      order_race(round);
+    end
+    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
+    reply_mode          = HOST_ALWAYS;
+    command_gap_percent = 0;
+    in_flight = control_old_in_flight + control_new_in_flight;
+    $display("be_order: %0d TLPs met a CONTROL write in flight (%0d old, %0d new), %0d accepted from the reply on",
+             in_flight, control_old_in_flight, control_new_in_flight, control_after_reply);
+    if (control_old_in_flight == 0 || control_new_in_flight == 0 || control_after_reply == 0)
+      fail("bench error: too few TLPs met the CONTROL writes");
+    check_counters("be_order, writes in flight");
+
+    // a core reset clears the bit
+    set_control(3'b101);
+    core_reset(0.29, 3.1);
+    await_core_ready();
+    wait_cycles(4);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0001)
+      fail($sformatf("CONTROL reads %08h after a core reset, expected 00000001", value));
+    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+    for (int k = 0; k < 12; k++)
+      rule_case(with_ohc_a(order_request(k % 4, 3, 0), request_word(20'h0, 0, 4'h3, 4'h6)), STATUS_GOOD, 0);
+    drain();
+
+    // the bit written in the first cycle after each reset
+    order_reset_write(1, 0, "be_order, write as a core reset ends");
+    order_reset_write(1, 1, "be_order, write as both resets end");
+    order_reset_write(0, 1, "be_order, write as a monitor reset ends");
+    check_counters("be_order");
+  endtask
+
 
   initial begin
     int seed;
@@ -3219,6 +3714,12 @@
       "monitor_reset": run_monitor_reset();
       "random":        run_random();
       "dmwr":          run_dmwr();
+      "be_order":      run_be_order();
+      "control_bits": begin
+        run_dmwr();
+        power_on();
+        run_be_order();
+      end
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_pass();
--- a/tb/tlp_stimulus.sv
+++ b/tb/tlp_stimulus.sv
@@ -80,6 +80,7 @@
   typedef struct {
     tlp_spec_t spec;
     longint    data_address;
+    int        setting;
   } intent_t;
 
   // ---------------------------------------------------------------------------
@@ -159,6 +160,7 @@
     logic [7:0]  stream_base;
     logic [31:0] stream_enable;
     bit          dmwr_enable;
+    bit          be_order_enable;
 
     longint      payload_count;
     logic [31:0] stream[$];
@@ -175,8 +177,9 @@
       pasid_enable  = '0;
       stream_base   = '0;
       stream_enable = '0;
-      dmwr_enable   = 0;
-      payload_count = 0;
+      dmwr_enable     = 0;
+      be_order_enable = 0;
+      payload_count   = 0;
       stream.delete();
       intents.delete();
     endfunction
@@ -199,9 +202,38 @@
       last  = 4'(rng.range(1, 15));
       if (length == 1)
         return {4'h0, 4'(rng.below(16))};
+      if (be_order_enable) begin
+        first = 4'hF << first[1:0];
+        last  = 4'hF >> last[1:0];
+      end
       return {last, first};
     endfunction
 
+    // Non-zero enables of which at least one is out of order
+    function logic [7:0] scattered_byte_enables();
+      logic [3:0] first;
+      logic [3:0] last;
+      do begin
+        first = 4'(rng.range(1, 15));
+        last  = 4'(rng.range(1, 15));
+      end while (first_be_ordered(first) && last_be_ordered(last));
+      return {last, first};
+    endfunction
+
+    // Address bit 2 set, still inside the 4 KB page for two DWs
+    function tlp_spec_t off_quadword(tlp_spec_t s);
+      logic [9:0] offset;
+      offset    = s.kind[5] ? s.dw3[11:2] : s.dw2[11:2];
+      offset[0] = 1'b1;
+      if (offset == 10'h3FF)
+        offset = 10'h3FD;
+      if (s.kind[5])
+        s.dw3[11:2] = offset;
+      else
+        s.dw2[11:2] = offset;
+      return s;
+    endfunction
+
     function bit any_pasid();
       return pasid_enable != '0;
     endfunction
@@ -535,10 +567,18 @@
           length = rng.range(2, 16);
           s      = memory_request(0, four, length);
           s.ohc[0] = 1'b1;
-          s.ohc_a  = {s.ohc_a[31:8], rng.chance(50) ? {4'hF, 4'h0} : {4'h0, 4'hF}};
-          s.ohc_a[8] = 1'b0;
-          s.expect_status = STATUS_MALFORMED;
-          s.expect_reason = MALFORMED_BYTE_ENABLES;
+          if (be_order_enable && rng.chance(50)) begin
+            s.ohc_a = {s.ohc_a[31:9], 1'b0, scattered_byte_enables()};
+            if (length == 2)
+              s = off_quadword(s);
+            s.expect_status = STATUS_MALFORMED;
+            s.expect_reason = MALFORMED_BE_ORDER;
+          end else begin
+            s.ohc_a  = {s.ohc_a[31:8], rng.chance(50) ? {4'hF, 4'h0} : {4'h0, 4'hF}};
+            s.ohc_a[8] = 1'b0;
+            s.expect_status = STATUS_MALFORMED;
+            s.expect_reason = MALFORMED_BYTE_ENABLES;
+          end
         end
         2: begin
           four   = rng.chance(50);
@@ -676,6 +716,7 @@
 
       intent.spec         = s;
       intent.data_address = payload_count;
+      intent.setting      = {be_order_enable, dmwr_enable};
       intents.push_back(intent);
       payload_count += spec_payload(s);
     endfunction
