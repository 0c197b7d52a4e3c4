// -----------------------------------------------------------------------------
// tlp_model.sv  Reference model of the receive header processor
// -----------------------------------------------------------------------------

package tlp_model;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID                = 8'h00;
  localparam logic [7:0] ADDR_CONTROL           = 8'h01;
  localparam logic [7:0] ADDR_MAX_PAYLOAD       = 8'h02;
  localparam logic [7:0] ADDR_PASID_BASE        = 8'h03;
  localparam logic [7:0] ADDR_PASID_ENABLE_LOW  = 8'h04;
  localparam logic [7:0] ADDR_PASID_ENABLE_HIGH = 8'h05;
  localparam logic [7:0] ADDR_STREAM_BASE       = 8'h06;
  localparam logic [7:0] ADDR_STREAM_ENABLE     = 8'h07;
  localparam logic [7:0] ADDR_MALFORMED_COUNT   = 8'h08;
  localparam logic [7:0] ADDR_UNSUPPORTED_COUNT = 8'h09;
  localparam logic [7:0] ADDR_LINK_ERROR_COUNT  = 8'h0A;
  localparam logic [7:0] ADDR_HOST_ERROR_COUNT  = 8'h0B;
  localparam logic [7:0] ADDR_HEADER_OCCUPANCY  = 8'h0C;
  localparam logic [7:0] ADDR_DATA_OCCUPANCY    = 8'h0D;
  localparam logic [7:0] ADDR_MONITOR_CONTROL   = 8'h0E;
  localparam logic [7:0] ADDR_MONITOR_CODE      = 8'h0F;
  localparam logic [7:0] ADDR_MONITOR_STATUS    = 8'h10;
  localparam logic [7:0] ADDR_LAST              = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4143_0103;

  // ---------------------------------------------------------------------------
  // Store queue at five lanes
  // ---------------------------------------------------------------------------
  localparam int BANK_WRITES  = 4;
  localparam int QUEUE_EXCESS = 3;
  localparam int QUEUE_QUIET  = 12;

  localparam logic [3:0] OPCODE_READ  = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;

  localparam logic [3:0] REPLY_DONE           = 4'h0;
  localparam logic [3:0] REPLY_INVALID_OPCODE = 4'h1;
  localparam logic [3:0] REPLY_ADDRESS_ERROR  = 4'h2;
  localparam logic [3:0] REPLY_READ_ONLY      = 4'h3;

  // ---------------------------------------------------------------------------
  // Status tags
  // ---------------------------------------------------------------------------
  localparam int STATUS_GOOD        = 0;
  localparam int STATUS_MALFORMED   = 1;
  localparam int STATUS_UNSUPPORTED = 2;

  localparam int MALFORMED_LENGTH       = 1;
  localparam int MALFORMED_BYTE_ENABLES = 2;
  localparam int MALFORMED_4KB_CROSSING = 3;
  localparam int MALFORMED_PREFIXES     = 4;
  localparam int MALFORMED_TRAILER      = 5;
  localparam int MALFORMED_NO_OHC_A     = 6;
  localparam int MALFORMED_BE_ORDER     = 7;

  localparam int UNSUPPORTED_TYPE       = 1;
  localparam int UNSUPPORTED_TS_CODE    = 2;
  localparam int UNSUPPORTED_PASID      = 3;
  localparam int UNSUPPORTED_STREAM     = 4;

  // ---------------------------------------------------------------------------
  // Type classes
  // ---------------------------------------------------------------------------
  typedef enum int {
    CLASS_NOP,
    CLASS_PREFIX,
    CLASS_MEMORY_READ,
    CLASS_MEMORY_WRITE,
    CLASS_IO,
    CLASS_CONFIG,
    CLASS_COMPLETION,
    CLASS_MESSAGE,
    CLASS_FETCH_SWAP,
    CLASS_CAS,
    CLASS_RESERVED
  } type_class_t;

  function automatic bit is_deferred_write(logic [7:0] code);
    return code == 8'h5B || code == 8'h7B;
  endfunction

  // DMWr is a memory write only while CONTROL bit 1 is set
  function automatic type_class_t type_class(logic [7:0] code, bit dmwr_enable = 0);
    if (is_deferred_write(code))
      return dmwr_enable ? CLASS_MEMORY_WRITE : CLASS_RESERVED;
    case (code)
      8'h00:                      return CLASS_NOP;
      8'h03, 8'h20:               return CLASS_MEMORY_READ;
      8'h40, 8'h60:               return CLASS_MEMORY_WRITE;
      8'h02, 8'h42:               return CLASS_IO;
      8'h04, 8'h05, 8'h44, 8'h45: return CLASS_CONFIG;
      8'h0A, 8'h0B, 8'h4A, 8'h4B: return CLASS_COMPLETION;
      8'h4C, 8'h6C, 8'h4D, 8'h6D: return CLASS_FETCH_SWAP;
      8'h4E, 8'h6E:               return CLASS_CAS;
      default: begin
        if (code >= 8'h80 && code <= 8'h9F)
          return CLASS_PREFIX;
        if ((code >= 8'h30 && code <= 8'h37) || (code >= 8'h70 && code <= 8'h77))
          return CLASS_MESSAGE;
        return CLASS_RESERVED;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // CONTROL bits read by the rule check
  // ---------------------------------------------------------------------------
  // A setting is CONTROL bits 2:1 taken as a number: bit 0 of it enables
  // DMWr, bit 1 the byte-enable order check.
  localparam int SETTINGS = 4;

  function automatic bit first_be_ordered(logic [3:0] enables);
    return enables inside {4'hF, 4'hE, 4'hC, 4'h8};
  endfunction

  function automatic bit last_be_ordered(logic [3:0] enables);
    return enables inside {4'hF, 4'h7, 4'h3, 4'h1};
  endfunction

  function automatic bit is_request(type_class_t kind);
    return kind inside {CLASS_MEMORY_READ, CLASS_MEMORY_WRITE, CLASS_IO, CLASS_CONFIG,
                        CLASS_MESSAGE, CLASS_FETCH_SWAP, CLASS_CAS};
  endfunction

  // ---------------------------------------------------------------------------
  // Framing sizes
  // ---------------------------------------------------------------------------
  function automatic int base_dws(logic [7:0] code);
    return code[5] ? 4 : 3;
  endfunction

  function automatic int ohc_e_dws(logic [4:0] ohc);
    case (ohc[4:3])
      2'd0:    return 0;
      2'd1:    return 1;
      2'd2:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int length_dws(logic [9:0] field);
    return (field == 10'd0) ? 1024 : int'(field);
  endfunction

  function automatic int payload_dws(logic [31:0] dw0);
    return dw0[30] ? length_dws(dw0[9:0]) : 0;
  endfunction

  function automatic int max_payload_dws(logic [2:0] code);
    return (code > 3'd5) ? 1024 : (32 << code);
  endfunction

  // ---------------------------------------------------------------------------
  // Internal header layout
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  reason;
    logic [1:0]  status;
    logic [2:0]  prefix_count;
    logic [10:0] data_address;
    logic [3:0]  stream_flags;
    logic [7:0]  stream_id;
    logic [31:0] ohc_a;
    logic [63:0] address;
    logic [31:0] dw1;
    logic [10:0] length;
    logic [2:0]  attr;
    logic [2:0]  ts;
    logic [4:0]  ohc;
    logic [2:0]  tc;
    logic [7:0]  kind;
  } header_t;

  function automatic string header_text(logic [191:0] bits);
    header_t h;
    h = header_t'(bits);
    return $sformatf("type=%02h tc=%0d ohc=%02h ts=%0d attr=%0d len=%0d dw1=%08h addr=%016h ohc_a=%08h sid=%02h sfl=%0h data=%03h pfx=%0d status=%0d reason=%0d",
                     h.kind, h.tc, h.ohc, h.ts, h.attr, h.length, h.dw1, h.address, h.ohc_a,
                     h.stream_id, h.stream_flags, h.data_address, h.prefix_count, h.status, h.reason);
  endfunction

  // ---------------------------------------------------------------------------
  // Records handed to the testbench
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [191:0]               bits;
    logic [SETTINGS-1:0][191:0] tags;
    int                         setting;
    logic [SETTINGS-1:0]        allowed;
    bit                         either;
    longint                     accept_cycle;
    longint                     first_seen;
    bit                         measured;
    bit                         exact_nine;
    longint                     serial;
  } expected_header_t;

  typedef struct {
    longint payload_end;
    longint accept_cycle;
    bit     clean;
  } payload_beat_t;

  // ---------------------------------------------------------------------------
  // Receive model
  // ---------------------------------------------------------------------------
  class receive_model;

    int lanes;

    // rule settings
    logic [2:0]  max_payload;
    logic [19:0] pasid_base;
    logic [63:0] pasid_enable;
    logic [7:0]  stream_base;
    logic [31:0] stream_enable;
    bit          dmwr_enable;
    bit          be_order_enable;

    // settings of the CONTROL writes not yet replied to, oldest first
    int          control_pending[$];

    // expected outputs
    expected_header_t headers[$];
    logic [31:0]      payload[$];
    longint           payload_front;
    longint           payload_total;
    payload_beat_t    payload_beats[$];
    longint           header_serial;
    int               malformed_count;
    int               unsupported_count;
    longint           tlp_bytes;

    // flags applied to headers as they are emitted
    bit measure_latency;
    bit expect_nine;

    // framing state
    int          prefix_run;
    bit          in_tlp;
    logic [31:0] header_words[7];
    int          header_have;
    int          header_need;
    bit          header_done;
    int          skip_ohc_e;
    int          payload_left;
    int          trailer_left;
    longint      tlp_data_address;
    longint      start_beat;

    // beat bookkeeping
    longint beat_serial;
    longint beat_cycle;
    int     beat_dws;
    int     beat_starts;
    int     beat_nops;
    bit     beat_completes_split;
    longint last_beat_cycle;
    int     last_beat_dws;
    bit     hold_history[2];
    int     stall_debt;
    int     queue_excess;
    int     quiet_cycles;

    function new(int lane_count);
      lanes = lane_count;
      reset();
    endfunction

    // Five lanes start five headers in a cycle unless the store queue may
    // already hold its full excess. queue_excess is an upper bound of it.
    function int hold_limit();
      if (lanes > BANK_WRITES)
        return (queue_excess >= QUEUE_EXCESS) ? BANK_WRITES : lanes;
      return lanes;
    endfunction

    function void reset();
      max_payload       = 3'd0;
      pasid_base        = '0;
      pasid_enable      = '0;
      stream_base       = '0;
      stream_enable     = '0;
      dmwr_enable       = 0;
      be_order_enable   = 0;
      control_pending.delete();
      headers.delete();
      payload.delete();
      payload_front     = 0;
      payload_total     = 0;
      payload_beats.delete();
      header_serial     = 0;
      malformed_count   = 0;
      unsupported_count = 0;
      tlp_bytes         = 0;
      prefix_run        = 0;
      in_tlp            = 0;
      header_have       = 0;
      header_need       = 0;
      header_done       = 0;
      skip_ohc_e        = 0;
      payload_left      = 0;
      trailer_left      = 0;
      beat_serial       = 0;
      last_beat_cycle   = -100;
      last_beat_dws     = 16;
      hold_history[0]   = 0;
      hold_history[1]   = 0;
      stall_debt        = 0;
      queue_excess      = 0;
      quiet_cycles      = 0;
    endfunction

    function bit at_boundary();
      return !in_tlp && prefix_run == 0;
    endfunction

    // -------------------------------------------------------------------------
    // Rule check
    // -------------------------------------------------------------------------
    function bit pasid_enabled(logic [19:0] pasid);
      return pasid[19:6] == pasid_base[19:6] && pasid_enable[pasid[5:0]];
    endfunction

    function bit stream_enabled(logic [7:0] id);
      return id[7:5] == stream_base[7:5] && stream_enable[id[4:0]];
    endfunction

    function void rule_check(logic [31:0] dw0, logic [31:0] dw2, logic [31:0] dw3,
                             bit has_ohc_a, logic [31:0] ohc_a, bit has_ohc_c, logic [31:0] ohc_c,
                             int prefixes, bit dmwr, bit be_order, output int status, output int reason);
      type_class_t kind;
      int          length;
      logic [3:0]  first_be;
      logic [3:0]  last_be;
      int          offset;
      bit          unaligned;
      bit          bad[8];
      bit          unsupported[5];

      kind   = type_class(dw0[31:24], dmwr);
      length = length_dws(dw0[9:0]);
      for (int i = 0; i < 8; i++)
        bad[i] = 0;
      for (int i = 0; i < 5; i++)
        unsupported[i] = 0;

      // length
      if (dw0[30] && length > max_payload_dws(max_payload))
        bad[1] = 1;
      if ((kind == CLASS_IO || kind == CLASS_CONFIG) && length != 1)
        bad[1] = 1;
      if (kind == CLASS_FETCH_SWAP && length != 1 && length != 2)
        bad[1] = 1;
      if (kind == CLASS_CAS && length != 2 && length != 4 && length != 8)
        bad[1] = 1;

      // byte enables
      if (kind inside {CLASS_MEMORY_READ, CLASS_MEMORY_WRITE, CLASS_IO, CLASS_CONFIG}) begin
        if (has_ohc_a) begin
          first_be = ohc_a[3:0];
          last_be  = ohc_a[7:4];
        end else begin
          first_be = 4'hF;
          last_be  = (length == 1) ? 4'h0 : 4'hF;
        end
        if (length == 1 && last_be != 4'h0)
          bad[2] = 1;
        if (length > 1 && (first_be == 4'h0 || last_be == 4'h0))
          bad[2] = 1;
      end

      // 4 KB crossing
      if (kind == CLASS_MEMORY_READ || kind == CLASS_MEMORY_WRITE) begin
        offset = dw0[29] ? int'(dw3[11:2]) : int'(dw2[11:2]);
        if (offset + length > 1024)
          bad[3] = 1;
      end

      // byte-enable order
      if (be_order && (kind == CLASS_MEMORY_READ || kind == CLASS_MEMORY_WRITE)) begin
        unaligned = dw0[29] ? dw3[2] : dw2[2];
        if ((length > 2 || (length == 2 && unaligned)) &&
            (!first_be_ordered(first_be) || !last_be_ordered(last_be)))
          bad[7] = 1;
      end

      if (prefixes > 4)
        bad[4] = 1;
      if (dw0[14:13] >= 2'd2 && !has_ohc_c)
        bad[5] = 1;
      if ((kind == CLASS_IO || kind == CLASS_CONFIG) && !has_ohc_a)
        bad[6] = 1;

      if (kind == CLASS_RESERVED)
        unsupported[1] = 1;
      if (dw0[15])
        unsupported[2] = 1;
      if (is_request(kind) && has_ohc_a && ohc_a[8] && !pasid_enabled(ohc_a[31:12]))
        unsupported[3] = 1;
      if (has_ohc_c && !stream_enabled(ohc_c[7:0]))
        unsupported[4] = 1;

      status = STATUS_GOOD;
      reason = 0;
      for (int i = 7; i >= 1; i--)
        if (bad[i]) begin
          status = STATUS_MALFORMED;
          reason = i;
        end
      if (status == STATUS_GOOD)
        for (int i = 4; i >= 1; i--)
          if (unsupported[i]) begin
            status = STATUS_UNSUPPORTED;
            reason = i;
          end
    endfunction

    // -------------------------------------------------------------------------
    // Header expansion
    // -------------------------------------------------------------------------
    function void emit_header(longint cycle);
      logic [31:0]      dw0;
      int               index;
      bit               has_a;
      bit               has_c;
      logic [31:0]      ohc_a;
      logic [31:0]      ohc_c;
      int               status;
      int               reason;
      header_t          h;
      expected_header_t entry;

      dw0   = header_words[0];
      index = base_dws(dw0[31:24]);
      has_a = dw0[16];
      has_c = dw0[18];
      ohc_a = '0;
      ohc_c = '0;
      if (has_a) begin
        ohc_a = header_words[index];
        index++;
      end
      if (dw0[17])
        index++;
      if (has_c)
        ohc_c = header_words[index];

      h.kind         = dw0[31:24];
      h.tc           = dw0[23:21];
      h.ohc          = dw0[20:16];
      h.ts           = dw0[15:13];
      h.attr         = dw0[12:10];
      h.length       = 11'(length_dws(dw0[9:0]));
      h.dw1          = header_words[1];
      h.address      = dw0[29] ? {header_words[2], header_words[3]} : {32'h0, header_words[2]};
      h.ohc_a        = ohc_a;
      h.stream_id    = ohc_c[7:0];
      h.stream_flags = ohc_c[11:8];
      h.data_address = tlp_data_address[10:0];
      h.prefix_count = (prefix_run > 4) ? 3'd5 : 3'(prefix_run);

      // tag under every setting of CONTROL bits 2:1
      for (int value = 0; value < SETTINGS; value++) begin
        rule_check(dw0, header_words[2], header_words[3], has_a, ohc_a, has_c, ohc_c,
                   prefix_run, value[0], value[1], status, reason);
        h.status          = 2'(status);
        h.reason          = 3'(reason);
        entry.tags[value] = 192'(h);
      end

      entry.setting      = setting();
      entry.bits         = entry.tags[entry.setting];
      entry.allowed      = reachable_settings();
      entry.either       = tags_differ(entry);
      entry.accept_cycle = cycle;
      entry.first_seen   = -1;
      entry.measured     = measure_latency;
      entry.exact_nine   = expect_nine;
      entry.serial       = header_serial;
      count_tag(entry.bits, 1);
      header_serial++;
      headers.push_back(entry);

      if (start_beat != beat_serial)
        beat_completes_split = 1;
    endfunction

    function void count_tag(logic [191:0] bits, int step);
      if (bits[188:187] == 2'(STATUS_MALFORMED))
        malformed_count += step;
      if (bits[188:187] == 2'(STATUS_UNSUPPORTED))
        unsupported_count += step;
    endfunction

    // -------------------------------------------------------------------------
    // CONTROL writes that meet TLPs in flight
    // -------------------------------------------------------------------------
    function int setting();
      return {be_order_enable, dmwr_enable};
    endfunction

    function logic [SETTINGS-1:0] reachable_settings();
      logic [SETTINGS-1:0] mask;
      mask = '0;
      mask[setting()] = 1'b1;
      foreach (control_pending[i])
        mask[control_pending[i]] = 1'b1;
      return mask;
    endfunction

    function bit tags_differ(expected_header_t entry);
      for (int value = 0; value < SETTINGS; value++)
        if (entry.allowed[value] && entry.tags[value] != entry.bits)
          return 1;
      return 0;
    endfunction

    // While a write is in flight, every header not yet on the pins may carry
    // the tag under its setting as well.
    function void open_control_change(int next_value);
      control_pending.push_back(next_value);
      foreach (headers[i])
        if (headers[i].first_seen < 0) begin
          headers[i].allowed[next_value] = 1'b1;
          headers[i].either              = tags_differ(headers[i]);
        end
    endfunction

    // The setting of the oldest write holds from the first edge with its
    // status word on the pins, so headers accepted from that edge on keep
    // only it and those of later writes. Returns how many of them had more
    // than one tag before.
    function int close_control_change(longint reply_edge);
      int count;
      bit had_either;
      count = 0;
      if (control_pending.size() == 0)
        return 0;
      apply_setting(control_pending.pop_front());
      foreach (headers[i])
        if (headers[i].first_seen < 0 && headers[i].accept_cycle >= reply_edge) begin
          had_either = headers[i].either;
          narrow(i, reachable_settings());
          if (had_either && !headers[i].either)
            count++;
        end
      return count;
    endfunction

    function void apply_setting(int value);
      dmwr_enable     = value[0];
      be_order_enable = value[1];
    endfunction

    function logic [191:0] tag_under(int index, int value);
      return headers[index].tags[value];
    endfunction

    // The header keeps the tag under value, and the counters follow it
    function void settle(int index, int value);
      if (headers[index].tags[value] != headers[index].bits) begin
        count_tag(headers[index].bits, -1);
        count_tag(headers[index].tags[value], 1);
      end
      headers[index].bits    = headers[index].tags[value];
      headers[index].setting = value;
      headers[index].allowed = '0;
      headers[index].allowed[value] = 1'b1;
      headers[index].either  = 0;
    endfunction

    // mask always holds the current setting
    function void narrow(int index, logic [SETTINGS-1:0] mask);
      if (!mask[headers[index].setting])
        settle(index, setting());
      headers[index].allowed = mask;
      headers[index].either  = tags_differ(headers[index]);
    endfunction

    function bit any_either();
      foreach (headers[i])
        if (headers[i].either)
          return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Stream intake
    // -------------------------------------------------------------------------
    function void begin_beat(longint cycle, int dws);
      beat_cycle           = cycle;
      beat_dws             = dws;
      beat_starts          = 0;
      beat_nops            = 0;
      beat_completes_split = 0;
      quiet_cycles         = 0;
    endfunction

    function void push_dw(logic [31:0] dw);
      type_class_t kind;

      if (!in_tlp) begin
        kind = type_class(dw[31:24]);
        if (kind == CLASS_NOP) begin
          beat_nops++;
          return;
        end
        tlp_bytes += 4;
        if (kind == CLASS_PREFIX) begin
          prefix_run++;
          return;
        end
        in_tlp           = 1;
        beat_starts++;
        start_beat       = beat_serial;
        header_words[0]  = dw;
        header_have      = 1;
        header_need      = base_dws(dw[31:24]) + int'(dw[16]) + int'(dw[17]) + int'(dw[18]);
        header_done      = 0;
        skip_ohc_e       = ohc_e_dws(dw[20:16]);
        payload_left     = payload_dws(dw);
        trailer_left     = int'(dw[14:13]);
        tlp_data_address = payload_total;
      end else begin
        tlp_bytes += 4;
        if (!header_done) begin
          header_words[header_have] = dw;
          header_have++;
        end else if (skip_ohc_e > 0) begin
          skip_ohc_e--;
        end else if (payload_left > 0) begin
          payload.push_back(dw);
          payload_total++;
          payload_left--;
        end else begin
          trailer_left--;
        end
      end

      if (!header_done && header_have == header_need) begin
        header_done = 1;
        emit_header(beat_cycle);
      end
      if (header_done && skip_ohc_e == 0 && payload_left == 0 && trailer_left == 0) begin
        in_tlp     = 0;
        prefix_run = 0;
      end
    endfunction

    // A beat may hold stage 2 for a second cycle when its slot has more
    // headers than the lanes (or banks) take, or when it completes a header
    // that could not use the next beat as look-ahead.
    function bit end_beat();
      bit            no_look_ahead;
      bit            may_hold;
      payload_beat_t record;

      no_look_ahead = last_beat_dws < 16 || beat_cycle != last_beat_cycle + 1;
      may_hold      = beat_starts > hold_limit() ||
                      (beat_completes_split && no_look_ahead && beat_starts >= hold_limit());

      record.payload_end  = payload_total;
      record.accept_cycle = beat_cycle;
      record.clean        = !may_hold && !hold_history[0] && !hold_history[1];
      payload_beats.push_back(record);

      if (may_hold)
        stall_debt++;

      // A slot issues at most the starts of its beat and one split header.
      // Charging them to a single cycle never underestimates the queue.
      if (lanes > BANK_WRITES) begin
        queue_excess += beat_starts + int'(beat_completes_split) - BANK_WRITES;
        if (queue_excess < 0)
          queue_excess = 0;
        if (queue_excess > QUEUE_EXCESS)
          queue_excess = QUEUE_EXCESS;
      end

      hold_history[1] = hold_history[0];
      hold_history[0] = may_hold;
      last_beat_cycle = beat_cycle;
      last_beat_dws   = beat_dws;
      beat_serial++;
      return may_hold;
    endfunction

    // One cycle of stage 2 without a beat empties the store queue. A run of
    // quiet cycles at the pins also covers the beats queued ahead of stage 2.
    function void idle_cycle();
      if (stall_debt > 0)
        stall_debt--;
      quiet_cycles++;
      if (quiet_cycles >= QUEUE_QUIET)
        queue_excess = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Host side
    // -------------------------------------------------------------------------
    function logic [31:0] payload_at(longint index);
      return payload[index - payload_front];
    endfunction

    function void release_payload(longint new_front);
      while (payload_front < new_front && payload.size() > 0) begin
        void'(payload.pop_front());
        payload_front++;
      end
    endfunction

  endclass

endpackage
