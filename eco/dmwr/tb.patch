--- a/tb/acanthus_tlp_tb.sv
+++ b/tb/acanthus_tlp_tb.sv
@@ -128,11 +128,25 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // 100 MHz with a phase that never meets a clk edge
+  // 100 MHz with a phase that never meets a clk edge. While the clock is
+  // held it stays low and gives one rising edge for each step granted.
+  bit monitor_clock_held = 0;
+  int monitor_clock_steps = 0;
+
   initial begin
     mon_clk = 1'b0;
     #3.37;
-    forever #5.0 mon_clk = ~mon_clk;
+    forever begin
+      #5.0;
+      if (mon_clk) begin
+        mon_clk = 1'b0;
+      end else if (!monitor_clock_held) begin
+        mon_clk = 1'b1;
+      end else if (monitor_clock_steps > 0) begin
+        monitor_clock_steps--;
+        mon_clk = 1'b1;
+      end
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -246,6 +260,16 @@
   int           link_errors_cleared = 0;
   int           host_errors_cleared = 0;
 
+  // DMWrs that meet CONTROL bit 1 writes
+  config_packet dmwr_writes[$];
+  config_packet dmwr_first_write;
+  bit           dmwr_start_value = 0;
+  int           dmwr_window_writes = 0;
+  bit           dmwr_switched = 0;
+  int           dmwr_old_in_flight = 0;
+  int           dmwr_new_in_flight = 0;
+  int           dmwr_after_reply = 0;
+
   // ---------------------------------------------------------------------------
   // Failure
   // ---------------------------------------------------------------------------
@@ -267,7 +291,7 @@
   // ---------------------------------------------------------------------------
   function automatic logic [31:0] register_mask(int address);
     case (address)
-      1:       return 32'h0000_0001;
+      1:       return 32'h0000_0003;
       2:       return 32'h0000_0007;
       3:       return 32'h000F_FFC0;
       4:       return 32'hFFFF_FFFF;
@@ -304,11 +328,13 @@
     model.pasid_enable    = {register_mirror[5], register_mirror[4]};
     model.stream_base     = register_mirror[6][7:0];
     model.stream_enable   = register_mirror[7];
+    model.dmwr_enable     = register_mirror[1][1];
     builder.max_payload   = model.max_payload;
     builder.pasid_base    = model.pasid_base;
     builder.pasid_enable  = model.pasid_enable;
     builder.stream_base   = model.stream_base;
     builder.stream_enable = model.stream_enable;
+    builder.dmwr_enable   = model.dmwr_enable;
   endfunction
 
   function automatic void apply_write(config_packet packet);
@@ -564,6 +590,38 @@
   // ---------------------------------------------------------------------------
   // Header output
   // ---------------------------------------------------------------------------
+  // A DMWr that meets CONTROL bit 1 writes carries one whole tag. One on the
+  // pins by the cycle the first write's data word is taken was judged before
+  // the writes, and after a single flip no DMWr may go back to the old tag
+  // once one took the new.
+  function automatic void judge_deferred(int lane, logic [191:0] got);
+    bit value;
+    if (got === model.headers[lane].bits) begin
+      value = model.headers[lane].bits_enable;
+    end else if (got === model.headers[lane].alternate) begin
+      value = !model.headers[lane].bits_enable;
+    end else begin
+      fail($sformatf("DMWr header %0d on lane %0d carries neither tag of CONTROL bit 1\n  bit 0    %s\n  bit 1    %s\n  got      %s",
+                     model.headers[lane].serial, lane, header_text(model.tag_under(lane, 0)),
+                     header_text(model.tag_under(lane, 1)), header_text(got)));
+      return;
+    end
+
+    if (value != dmwr_start_value) begin
+      if (dmwr_first_write.taken_cycle < 0 || cycle <= dmwr_first_write.taken_cycle)
+        fail($sformatf("DMWr header %0d carries the tag of the new CONTROL bit 1 before the write was taken: %s",
+                       model.headers[lane].serial, header_text(got)));
+      dmwr_switched = 1;
+      dmwr_new_in_flight++;
+    end else begin
+      if (dmwr_switched && dmwr_window_writes == 1)
+        fail($sformatf("DMWr header %0d carries the tag of the old CONTROL bit 1 after an earlier one took the new: %s",
+                       model.headers[lane].serial, header_text(got)));
+      dmwr_old_in_flight++;
+    end
+    model.settle(lane, value);
+  endfunction
+
   task automatic sample_headers();
     int           count;
     logic [191:0] got;
@@ -592,6 +650,8 @@
 
     for (int lane = 0; lane < count; lane++) begin
       got = host_hdr_data[192*lane +: 192];
+      if (model.headers[lane].either)
+        judge_deferred(lane, got);
       if (got !== model.headers[lane].bits)
         fail($sformatf("header %0d on lane %0d\n  expected %s\n  got      %s",
                        model.headers[lane].serial, lane, header_text(model.headers[lane].bits), header_text(got)));
@@ -833,6 +893,13 @@
       $display("[%0d] command word %08h", cycle, cfg_cmd_data);
     if (trace && cfg_rsp_valid && cfg_rsp_ready)
       $display("[%0d] reply word %08h", cycle, cfg_rsp_data);
+    // status word of a CONTROL write, first edge on the pins
+    if (cfg_rsp_valid && dmwr_writes.size() > 0 && pending_packets.size() > 0 &&
+        pending_packets[0] == dmwr_writes[0] && dmwr_writes[0].words_seen == 0) begin
+      void'(dmwr_writes.pop_front());
+      dmwr_after_reply += model.close_dmwr_change(cycle);
+    end
+
     if (cfg_rsp_valid && cfg_rsp_ready) begin
       if (pending_packets.size() == 0)
         fail($sformatf("reply word %08h with no command outstanding", cfg_rsp_data));
@@ -942,6 +1009,8 @@
     foreach (pending_packets[i])
       pending_packets[i].aborted = 1;
     pending_packets.delete();
+    dmwr_writes.delete();
+    dmwr_first_write = null;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -1034,6 +1103,7 @@
   function automatic config_packet post(logic [3:0] opcode, int count, logic [7:0] address, logic [31:0] data[$]);
     config_packet packet;
     logic [15:0]  filler;
+    logic [31:0]  control;
     if (count < 0 || count > 15)
       fail($sformatf("bench error: burst of %0d words", count + 1));
     packet = new(next_packet_id, opcode, count, address);
@@ -1053,6 +1123,22 @@
       command_last.push_back(1);
     end
     pending_packets.push_back(packet);
+
+    // CONTROL bit 1 writes, whatever their status
+    if (opcode == OPCODE_WRITE && address <= ADDR_CONTROL && int'(address) + count >= int'(ADDR_CONTROL)) begin
+      if (dmwr_writes.size() == 0) begin
+        if (model.any_either())
+          fail("bench error: CONTROL written before the DMWrs of the last writes were judged");
+        dmwr_first_write   = packet;
+        dmwr_start_value   = model.dmwr_enable;
+        dmwr_window_writes = 0;
+        dmwr_switched      = 0;
+      end
+      control = packet.write_data[ADDR_CONTROL - address];
+      dmwr_writes.push_back(packet);
+      dmwr_window_writes++;
+      model.open_dmwr_change(control[1]);
+    end
     return packet;
   endfunction
 
@@ -1691,6 +1777,28 @@
     end
     wait_link_idle();
 
+    // payload that ends one DW before the end of a short beat, then a NOP or a prefix
+    for (int count = 4; count <= 15; count++) begin
+      for (int closing = 0; closing < 2; closing++) begin
+        send(plain(builder.memory_request(1, 0, count + 12)));
+        spec = three_dw();
+        if (closing == 0) begin
+          send_nops(1);
+          send(spec);
+        end else begin
+          builder.stream.push_back(builder.prefix_word());
+          builder.append(spec);
+          builder.intents[builder.intents.size() - 1].spec.prefixes = 1;
+        end
+        plan.push_back(16);
+        plan.push_back(count);
+        plan.push_back(3);
+        for (int k = 0; k < 16; k++)
+          plan.push_back(0);
+      end
+    end
+    wait_link_idle();
+
     // every OHC code on 3-DW and 4-DW bases
     source_mode = SOURCE_FULL;
     for (int code = 0; code < 32; code++) begin
@@ -2434,6 +2542,45 @@
           fail($sformatf("MONITOR_CODE %08h after a core reset, trim never ran with the monitor enabled", value));
       end
     end
+
+    // core reset while the monitor clock is held with the trim acknowledge high
+    set_monitor(8'h4B, 1);
+    wait_monitor_applied("before held monitor clock");
+    monitor_clock_held = 1;
+    wait_cycles(20);
+    set_monitor(8'hB4, 1);
+    waited = 0;
+    forever begin
+      monitor_clock_steps = 1;
+      wait_cycles(30);
+      read_register(ADDR_MONITOR_STATUS, value);
+      if (value[0])
+        break;
+      waited++;
+      if (waited > 12)
+        fail($sformatf("trim never acknowledged with the monitor clock stepped (MONITOR_STATUS %08h)", value));
+    end
+
+    // The acknowledge stays high until the monitor clock runs again, so the
+    // reset values must wait for it, long after the 64-cycle hold-off.
+    core_reset(0.41, 2.7);
+    await_core_ready();
+    wait_cycles(200);
+    read_register(ADDR_MONITOR_STATUS, value);
+    if (value[1:0] !== 2'b10)
+      fail($sformatf("MONITOR_STATUS %08h with the monitor clock held since before the core reset, expected pending and not applied", value));
+    monitor_clock_held = 0;
+    wait_monitor_applied("after held monitor clock");
+    wait_cycles(80);
+    read_register(ADDR_MONITOR_STATUS, earlier);
+    wait_cycles(150);
+    read_register(ADDR_MONITOR_STATUS, value);
+    if (value[15:8] !== earlier[15:8])
+      fail($sformatf("monitor still sends codes after a core reset under a held monitor clock (%08h, %08h)", earlier, value));
+    set_monitor(8'h6D, 1);
+    wait_monitor_applied("after held monitor clock, new trim");
+    wait_codes(2, "after held monitor clock, new trim");
+    check_code(8'h6D, "after held monitor clock, new trim");
     check_counters("core reset");
   endtask
 
@@ -2544,6 +2691,7 @@
     if (content_rng.chance(20))
       streams = 32'h0;
     program_rules(size, base, pasids, stream_base, streams);
+    write_register(ADDR_CONTROL, {30'h0, content_rng.chance(50), 1'b1});
   endtask
 
   task automatic run_random();
@@ -2625,6 +2773,424 @@
     check_code(trim, "random");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // dmwr
+  // ---------------------------------------------------------------------------
+  task automatic set_dmwr(bit enable);
+    logic [31:0] value;
+    write_register(ADDR_CONTROL, {30'h0, enable, 1'b1});
+    read_register(ADDR_CONTROL, value);
+    if (value !== {30'h0, enable, 1'b1})
+      fail($sformatf("CONTROL reads %08h after a write with bit 1 at %0d", value, enable));
+  endtask
+
+  // A reserved type while the bit is 0
+  task automatic deferred_rule(tlp_spec_t spec, bit enable, int status, int reason);
+    if (enable)
+      rule_case(spec, status, reason);
+    else
+      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
+  endtask
+
+  function automatic tlp_spec_t deferred_variant(int variant, bit four, bit enable, logic [19:0] base);
+    tlp_spec_t spec;
+    int        length;
+    int        status;
+    int        reason;
+    length = content_rng.range(1, 2);
+    if (variant inside {1, 2, 3, 5})
+      length = 2;
+    spec   = plain(builder.deferred_write(four, length));
+    status = STATUS_GOOD;
+    reason = 0;
+    case (variant)
+      1: begin
+        spec   = with_ohc_a(spec, request_word(0, 0, 4'h0, 4'hF));
+        status = STATUS_MALFORMED;
+        reason = MALFORMED_BYTE_ENABLES;
+      end
+      2: begin
+        spec   = at_offset(spec, 1023);
+        status = STATUS_MALFORMED;
+        reason = MALFORMED_4KB_CROSSING;
+      end
+      3: begin
+        spec   = with_ohc_a(spec, request_word({14'h0123, 6'd9}, 1, 4'hF, 4'hF));
+        status = STATUS_UNSUPPORTED;
+        reason = UNSUPPORTED_PASID;
+      end
+      4: begin
+        spec   = with_ohc_c(spec, 8'h1F);
+        status = STATUS_UNSUPPORTED;
+        reason = UNSUPPORTED_STREAM;
+      end
+      5: begin
+        spec = with_ohc_a(spec, request_word({base[19:6], 6'd0}, 1, 4'h3, 4'hC));
+        spec = with_ohc_c(spec, 8'hA0);
+      end
+      default: ;
+    endcase
+    if (!enable) begin
+      status = STATUS_UNSUPPORTED;
+      reason = UNSUPPORTED_TYPE;
+    end
+    return expecting(spec, status, reason);
+  endfunction
+
+  task automatic deferred_rules(bit enable, bit four, logic [19:0] base);
+    tlp_spec_t spec;
+
+    // length against MAX_PAYLOAD of 64 DWs
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 1)), 0), enable, STATUS_GOOD, 0);
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 64)), 0), enable, STATUS_GOOD, 0);
+    rule_case(at_offset(plain(builder.deferred_write(four, 65)), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
+    rule_case(at_offset(plain(builder.deferred_write(four, 65)), 1000), STATUS_MALFORMED, MALFORMED_LENGTH);
+
+    // byte enables
+    spec = plain(builder.deferred_write(four, 1));
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h1, 4'hF)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h8, 4'h0)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h0, 4'h0)), enable, STATUS_GOOD, 0);
+    spec = at_offset(plain(builder.deferred_write(four, 4)), 0);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'hF, 4'h0)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h0, 4'hF)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h8, 4'h1)), enable, STATUS_GOOD, 0);
+    spec = at_offset(plain(builder.deferred_write(four, 2)), 0);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h1, 4'h8)), enable, STATUS_GOOD, 0);
+
+    // 4 KB crossing
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 4)), 1020), enable, STATUS_GOOD, 0);
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 5)), 1020), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 2)), 1023), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 64)), 960), enable, STATUS_GOOD, 0);
+    deferred_rule(at_offset(plain(builder.deferred_write(four, 64)), 961), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+    if (four) begin
+      spec = at_offset(plain(builder.deferred_write(four, 2)), 0);
+      spec.dw2[11:2] = 10'h3FF;
+      deferred_rule(spec, enable, STATUS_GOOD, 0);
+    end
+    spec = at_offset(plain(builder.deferred_write(four, 5)), 1020);
+    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'hF, 4'h0)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+
+    // prefixes
+    spec = plain(builder.deferred_write(four, 1));
+    spec.prefixes = 4;
+    deferred_rule(spec, enable, STATUS_GOOD, 0);
+    spec.prefixes = 5;
+    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
+    spec.prefixes = 7;
+    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
+    spec = at_offset(plain(builder.deferred_write(four, 65)), 0);
+    spec.prefixes = 5;
+    rule_case(spec, STATUS_MALFORMED, MALFORMED_LENGTH);
+
+    // trailer against OHC-C and TS codes
+    spec = plain(builder.deferred_write(four, 2));
+    spec.ts = 3'd1;
+    deferred_rule(spec, enable, STATUS_GOOD, 0);
+    spec.ts = 3'd2;
+    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+    spec.ts = 3'd3;
+    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+    spec.ts = 3'd4;
+    deferred_rule(spec, enable, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);
+    spec.ts = 3'd6;
+    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+    spec = with_ohc_c(plain(builder.deferred_write(four, 2)), 8'hA0);
+    spec.ts = 3'd2;
+    deferred_rule(spec, enable, STATUS_GOOD, 0);
+    spec.ts = 3'd3;
+    deferred_rule(spec, enable, STATUS_GOOD, 0);
+    spec.ts = 3'd7;
+    deferred_rule(spec, enable, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);
+
+    // PASID
+    spec = plain(builder.deferred_write(four, 1));
+    deferred_rule(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'h0, 4'hF)), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
+    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd4}, 1, 4'h0, 4'hF)), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
+    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd62}, 1, 4'h0, 4'hF)), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
+    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd3}, 1, 4'h0, 4'hF)), enable, STATUS_GOOD, 0);
+    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd63}, 1, 4'h0, 4'hF)), enable, STATUS_GOOD, 0);
+    deferred_rule(with_ohc_a(spec, request_word({14'h0123, 6'd4}, 0, 4'h0, 4'hF)), enable, STATUS_GOOD, 0);
+
+    // stream IDs
+    spec = plain(builder.deferred_write(four, 2));
+    deferred_rule(with_ohc_c(spec, 8'h1F), enable, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
+    deferred_rule(with_ohc_c(spec, 8'hA1), enable, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
+    deferred_rule(with_ohc_c(spec, 8'hA8), enable, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
+    deferred_rule(with_ohc_c(spec, 8'hA0), enable, STATUS_GOOD, 0);
+    deferred_rule(with_ohc_c(spec, 8'hB2), enable, STATUS_GOOD, 0);
+
+    // precedence
+    spec = with_ohc_a(plain(builder.deferred_write(four, 1)), request_word({14'h0123, 6'd1}, 1, 4'h0, 4'hF));
+    deferred_rule(with_ohc_c(spec, 8'h1F), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
+    spec = with_ohc_c(at_offset(plain(builder.deferred_write(four, 8)), 1020), 8'h1F);
+    deferred_rule(spec, enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+    spec.ts = 3'd4;
+    deferred_rule(spec, enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+    spec = with_ohc_a(at_offset(plain(builder.deferred_write(four, 2)), 0), request_word(0, 0, 4'h0, 4'hF));
+    spec.ts = 3'd2;
+    if (enable)
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
+    else
+      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
+
+    // every extra at once
+    spec = at_offset(plain(builder.deferred_write(four, 3)), 0);
+    spec = with_ohc_a(spec, request_word({base[19:6], 6'd32}, 1, 4'hF, 4'h1));
+    spec = with_ohc_c(spec, 8'hA0);
+    spec.ohc[1]   = 1'b1;
+    spec.ohc[4:3] = 2'd3;
+    spec.ts       = 3'd2;
+    spec.prefixes = 3;
+    deferred_rule(spec, enable, STATUS_GOOD, 0);
+  endtask
+
+  // Each DMWr shares its beat with an MWr and an MRd, and lands in every lane
+  // and every place of the three.
+  task automatic deferred_lanes(bit enable, logic [19:0] base);
+    tlp_spec_t group[3];
+    longint    next;
+    int        fill;
+    int        place;
+
+    wait_link_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int step = 0; step < 6; step++) begin
+        place = step % 3;
+        next  = model.header_serial + longint'(builder.intents.size());
+        fill  = int'((longint'(lane - place) - next % LANES + 2 * LANES) % LANES);
+        for (int k = 0; k < fill; k++)
+          send(expecting(plain(builder.memory_request(0, 0, content_rng.range(1, 16))), STATUS_GOOD, 0));
+        pad_to_beat(builder.stream.size());
+
+        group[place]           = deferred_variant((lane + step) % 6, step >= 3, enable, base);
+        group[(place + 1) % 3] = expecting(plain(builder.memory_request(1, 0, 1)), STATUS_GOOD, 0);
+        group[(place + 2) % 3] = expecting(plain(builder.memory_request(0, 0, content_rng.range(1, 16))), STATUS_GOOD, 0);
+        for (int k = 0; k < 3; k++)
+          send(group[k]);
+        pad_to_beat(builder.stream.size());
+      end
+    end
+
+    // dense beats of up to five starts
+    for (int k = 0; k < 150; k++) begin
+      case (content_rng.below(4))
+        0:       send(expecting(plain(builder.memory_request(0, 0, content_rng.range(1, 16))), STATUS_GOOD, 0));
+        1:       send(expecting(plain(builder.memory_request(1, 0, 1)), STATUS_GOOD, 0));
+        default: send(deferred_variant(content_rng.chance(50) ? 0 : 2, 0, enable, base));
+      endcase
+    end
+    wait_link_idle();
+  endtask
+
+  // Extras on 3-DW and 4-DW bases, and headers split at every position
+  task automatic deferred_framing(bit enable);
+    tlp_spec_t spec;
+    int        used;
+
+    for (int code = 0; code < 32; code++) begin
+      for (int four = 0; four < 2; four++) begin
+        spec = plain(builder.deferred_write(four, 2));
+        spec.ohc = 5'(code);
+        if (code[0])
+          spec.ohc_a = builder.request_ohc_a(2);
+        if (code[2]) begin
+          spec.ohc_c = builder.stream_word(builder.enabled_stream());
+          spec.ts    = 3'(content_rng.below(4));
+        end else begin
+          spec.ts = 3'(content_rng.below(2));
+        end
+        spec.prefixes = (code + four) % 5;
+        deferred_rule(spec, enable, STATUS_GOOD, 0);
+      end
+    end
+    wait_link_idle();
+
+    for (int offset = 0; offset < 16; offset++) begin
+      send_nops(offset);
+      spec = builder.deferred_write(1, 3);
+      spec = with_ohc_a(spec, builder.request_ohc_a(3));
+      spec = with_ohc_c(spec, builder.enabled_stream());
+      spec.ohc[1]   = 1'b1;
+      spec.ohc[4:3] = 2'd3;
+      spec.ts       = 3'd2;
+      spec.prefixes = offset % 3;
+      deferred_rule(spec, enable, STATUS_GOOD, 0);
+      used = offset + builder.spec_dws(spec);
+      for (int k = 0; k < 3; k++) begin
+        send(three_dw());
+        used += 3;
+      end
+      pad_to_beat(used);
+    end
+    wait_link_idle();
+  endtask
+
+  // A stream of DMWrs, MWrs and MRds while CONTROL bit 1 is written: one
+  // flip, a flip and back, a flip written twice, or the value it holds
+  task automatic deferred_race(int round, int writes, logic [19:0] base);
+    tlp_spec_t    spec;
+    config_packet batch[$];
+    logic [31:0]  data[$];
+    int           pick;
+    bit           four;
+    int           length;
+    bit           value;
+    bit           values[$];
+
+    for (int k = 0; k < 160; k++) begin
+      pick   = content_rng.below(10);
+      four   = content_rng.chance(50);
+      length = content_rng.range(1, 16);
+      if (pick < 2)
+        spec = plain(builder.memory_request(0, four, length));
+      else if (pick < 4)
+        spec = plain(builder.memory_request(1, four, length % 4 + 1));
+      else
+        spec = deferred_variant(pick % 6, four, 0, base);
+      spec.expect_status = -1;
+      send(spec);
+    end
+    wait_cycles(4 + 2 * round);
+
+    value = model.dmwr_enable;
+    values.push_back((writes == 3) ? value : !value);
+    if (writes == 1)
+      values.push_back(value);
+    if (writes == 2)
+      values.push_back(!value);
+    foreach (values[k]) begin
+      data.delete();
+      data.push_back({30'h0, values[k], 1'b1});
+      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
+    end
+    foreach (batch[k])
+      await(batch[k]);
+    drain();
+  endtask
+
+  task automatic run_dmwr();
+    logic [31:0]  value;
+    logic [31:0]  data[$];
+    logic [31:0]  result[$];
+    config_packet batch[$];
+    logic [19:0]  base;
+    int           limit;
+    int           in_flight;
+
+    // identifier and the reset value of the enable
+    read_register(ADDR_ID, value);
+    if (value !== 32'h4143_0101)
+      fail($sformatf("ID reads %08h, expected 41430101", value));
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0001)
+      fail($sformatf("CONTROL reads %08h after reset, expected 00000001", value));
+
+    // bit 1 apart from bit 0
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0003)
+      fail($sformatf("CONTROL reads %08h after a write of all ones", value));
+    write_register(ADDR_CONTROL, 32'h0000_0002);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0002)
+      fail($sformatf("CONTROL reads %08h after a write of 00000002", value));
+
+    // writes in a row, the last one holds
+    for (int k = 0; k < 5; k++) begin
+      data.delete();
+      data.push_back({30'h0, k % 2 == 0, 1'b1});
+      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
+      if (k == 2 || k == 4)
+        batch.push_back(post(OPCODE_READ, 0, ADDR_CONTROL, none));
+    end
+    foreach (batch[k])
+      await(batch[k]);
+    if (batch[3].read_data[0] !== 32'h0000_0003 || batch[6].read_data[0] !== 32'h0000_0003)
+      fail($sformatf("CONTROL reads %08h and %08h after writes in a row ending with bit 1 at 1",
+                     batch[3].read_data[0], batch[6].read_data[0]));
+    batch.delete();
+
+    // a burst with a read-only word still writes the bit
+    data.delete();
+    data.push_back(32'hFFFF_FFFF);
+    data.push_back(32'h0000_0001);
+    access(OPCODE_WRITE, 1, ADDR_ID, data, result);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0001)
+      fail($sformatf("CONTROL reads %08h after a burst from ID that wrote 00000001", value));
+
+    base = 20'h12340;
+    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
+    source_mode = SOURCE_FULL;
+
+    // every rule with the bit at 0 and at 1
+    for (int enable = 0; enable < 2; enable++) begin
+      set_dmwr(enable);
+      deferred_rules(enable, 0, base);
+      deferred_rules(enable, 1, base);
+      deferred_lanes(enable, base);
+      deferred_framing(enable);
+      drain();
+      check_counters($sformatf("dmwr, bit 1 at %0d", enable));
+    end
+    clear_counters();
+
+    // every MAX_PAYLOAD code at its limit
+    for (int code = 0; code < 8; code++) begin
+      program_rules(3'(code), base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+      limit = (code > 5) ? 1024 : (32 << code);
+      for (int enable = 0; enable < 2; enable++) begin
+        set_dmwr(enable);
+        deferred_rule(at_offset(plain(builder.deferred_write(code % 2, limit)), 0), enable, STATUS_GOOD, 0);
+        if (limit < 1024)
+          rule_case(at_offset(plain(builder.deferred_write(code % 2 == 0, limit + 1)), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
+        else
+          deferred_rule(at_offset(plain(builder.deferred_write(1, limit)), 1), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
+        drain();
+      end
+    end
+    check_counters("dmwr, MAX_PAYLOAD");
+    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+
+    // writes of the bit that meet DMWrs in flight
+    dmwr_old_in_flight = 0;
+    dmwr_new_in_flight = 0;
+    dmwr_after_reply   = 0;
+    for (int round = 0; round < 16; round++) begin
+      reply_mode          = round % 3;
+      command_gap_percent = (round % 5 == 4) ? 40 : 0;
+      header_percent      = 60;
+      set_host((round == 13) ? HOST_RANDOM : HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
+      deferred_race(round, round % 4, base);
+    end
+    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
+    reply_mode          = HOST_ALWAYS;
+    command_gap_percent = 0;
+    in_flight = dmwr_old_in_flight + dmwr_new_in_flight;
+    $display("dmwr: %0d DMWrs met a CONTROL bit 1 write in flight (%0d old, %0d new), %0d accepted from the reply on",
+             in_flight, dmwr_old_in_flight, dmwr_new_in_flight, dmwr_after_reply);
+    if (in_flight == 0 || dmwr_after_reply == 0)
+      fail("bench error: no DMWr met the CONTROL writes");
+    check_counters("dmwr, writes in flight");
+
+    // a core reset clears the bit
+    set_dmwr(1);
+    core_reset(0.31, 2.7);
+    await_core_ready();
+    wait_cycles(4);
+    read_register(ADDR_CONTROL, value);
+    if (value !== 32'h0000_0001)
+      fail($sformatf("CONTROL reads %08h after a core reset, expected 00000001", value));
+    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
+    for (int k = 0; k < 24; k++)
+      send(deferred_variant(k % 6, k % 2, 0, base));
+    drain();
+    check_counters("dmwr, after core reset");
+  endtask
+
 
   initial begin
     int seed;
@@ -2652,6 +3218,7 @@
       "core_reset":    run_core_reset();
       "monitor_reset": run_monitor_reset();
       "random":        run_random();
+      "dmwr":          run_dmwr();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_pass();
--- a/tb/tlp_stimulus.sv
+++ b/tb/tlp_stimulus.sv
@@ -158,6 +158,7 @@
     logic [63:0] pasid_enable;
     logic [7:0]  stream_base;
     logic [31:0] stream_enable;
+    bit          dmwr_enable;
 
     longint      payload_count;
     logic [31:0] stream[$];
@@ -174,6 +175,7 @@
       pasid_enable  = '0;
       stream_base   = '0;
       stream_enable = '0;
+      dmwr_enable   = 0;
       payload_count = 0;
       stream.delete();
       intents.delete();
@@ -312,6 +314,13 @@
       return s;
     endfunction
 
+    function tlp_spec_t deferred_write(bit four_dw, int length);
+      tlp_spec_t s;
+      s      = memory_request(1, four_dw, length);
+      s.kind = four_dw ? 8'h7B : 8'h5B;
+      return s;
+    endfunction
+
     function tlp_spec_t completion(bit with_data, int length);
       tlp_spec_t s;
       s = blank(with_data ? (rng.chance(95) ? 8'h4A : 8'h4B) : (rng.chance(95) ? 8'h0A : 8'h0B));
@@ -462,6 +471,8 @@
           four   = rng.chance(50);
           length = rng.range(1, 64 < max_length() ? 64 : max_length());
           s      = memory_request(1, four, length);
+          if (rng.chance(25))
+            s.kind = four ? 8'h7B : 8'h5B;
         end
         s = decorate(s, 15);
         return s;
@@ -586,7 +597,7 @@
         default: begin
           do
             kind = 8'(rng.below(256));
-          while (type_class(kind) != CLASS_RESERVED);
+          while (type_class(kind, dmwr_enable) != CLASS_RESERVED);
           s = blank(kind);
           s.length_field = 10'(rng.range(1, 8));
           s.expect_status = STATUS_UNSUPPORTED;
