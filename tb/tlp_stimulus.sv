// -----------------------------------------------------------------------------
// tlp_stimulus.sv  TLP builder and traffic mixes for the testbench
// -----------------------------------------------------------------------------

package tlp_stimulus;

  import tlp_model::*;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // The bench draws from its own generator so that a seed gives the same
  // stimulus in every simulator.
  class random_source;

    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
      if (state == 64'h0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // TLP description
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [7:0]   kind;
    logic [2:0]   tc;
    logic [4:0]   ohc;
    logic [2:0]   ts;
    logic [2:0]   attr;
    logic [9:0]   length_field;
    logic [31:0]  dw1;
    logic [31:0]  dw2;
    logic [31:0]  dw3;
    logic [31:0]  ohc_a;
    logic [31:0]  ohc_b;
    logic [31:0]  ohc_c;
    logic [127:0] ohc_e;
    int           prefixes;
    int           nops_in_prefixes;
    int           expect_status;
    int           expect_reason;
  } tlp_spec_t;

  typedef struct {
    tlp_spec_t spec;
    longint    data_address;
    int        setting;
  } intent_t;

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------
  function automatic bit read_only(int address);
    return address == int'(ADDR_ID) || address == int'(ADDR_HEADER_OCCUPANCY) ||
           address == int'(ADDR_DATA_OCCUPANCY) || address == int'(ADDR_MONITOR_CODE) ||
           address == int'(ADDR_MONITOR_STATUS);
  endfunction

  function automatic logic [3:0] expected_reply(logic [3:0] opcode, int count, logic [7:0] address);
    bit beyond;
    bit protected_word;
    if (opcode != OPCODE_READ && opcode != OPCODE_WRITE)
      return REPLY_INVALID_OPCODE;
    beyond         = 0;
    protected_word = 0;
    for (int i = 0; i <= count; i++) begin
      if (int'(address) + i > int'(ADDR_LAST))
        beyond = 1;
      else if (read_only(int'(address) + i))
        protected_word = 1;
    end
    if (beyond)
      return REPLY_ADDRESS_ERROR;
    if (opcode == OPCODE_WRITE && protected_word)
      return REPLY_READ_ONLY;
    return REPLY_DONE;
  endfunction

  class config_packet;
    int          id;
    logic [3:0]  opcode;
    int          count;
    logic [7:0]  address;
    logic [3:0]  status;
    logic [31:0] write_data[$];
    logic [31:0] read_data[$];
    int          words_seen;
    bit          done;
    bit          aborted;
    longint      taken_cycle;
    longint      reply_cycle;

    function new(int packet_id, logic [3:0] packet_opcode, int packet_count, logic [7:0] packet_address);
      id          = packet_id;
      opcode      = packet_opcode;
      count       = packet_count;
      address     = packet_address;
      status      = expected_reply(packet_opcode, packet_count, packet_address);
      words_seen  = 0;
      done        = 0;
      aborted     = 0;
      taken_cycle = -1;
      reply_cycle = -1;
    endfunction

    function int reply_words();
      if (status == REPLY_INVALID_OPCODE || opcode != OPCODE_READ)
        return 1;
      return count + 2;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Builder
  // ---------------------------------------------------------------------------
  class tlp_builder;

    random_source rng;

    // settings the good TLPs are made for
    logic [2:0]  max_payload;
    logic [19:0] pasid_base;
    logic [63:0] pasid_enable;
    logic [7:0]  stream_base;
    logic [31:0] stream_enable;
    bit          dmwr_enable;
    bit          be_order_enable;

    longint      payload_count;
    logic [31:0] stream[$];
    intent_t     intents[$];

    function new(random_source source);
      rng = source;
      reset();
    endfunction

    function void reset();
      max_payload   = 3'd0;
      pasid_base    = '0;
      pasid_enable  = '0;
      stream_base   = '0;
      stream_enable = '0;
      dmwr_enable     = 0;
      be_order_enable = 0;
      payload_count   = 0;
      stream.delete();
      intents.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Field helpers
    // -------------------------------------------------------------------------
    function int max_length();
      return (max_payload > 3'd5) ? 1024 : (32 << max_payload);
    endfunction

    function logic [9:0] length_code(int length);
      return (length >= 1024) ? 10'd0 : 10'(length);
    endfunction

    function logic [7:0] good_byte_enables(int length);
      logic [3:0] first;
      logic [3:0] last;
      first = 4'(rng.range(1, 15));
      last  = 4'(rng.range(1, 15));
      if (length == 1)
        return {4'h0, 4'(rng.below(16))};
      if (be_order_enable) begin
        first = 4'hF << first[1:0];
        last  = 4'hF >> last[1:0];
      end
      return {last, first};
    endfunction

    // Non-zero enables of which at least one is out of order
    function logic [7:0] scattered_byte_enables();
      logic [3:0] first;
      logic [3:0] last;
      do begin
        first = 4'(rng.range(1, 15));
        last  = 4'(rng.range(1, 15));
      end while (first_be_ordered(first) && last_be_ordered(last));
      return {last, first};
    endfunction

    // Address bit 2 set, still inside the 4 KB page for two DWs
    function tlp_spec_t off_quadword(tlp_spec_t s);
      logic [9:0] offset;
      offset    = s.kind[5] ? s.dw3[11:2] : s.dw2[11:2];
      offset[0] = 1'b1;
      if (offset == 10'h3FF)
        offset = 10'h3FD;
      if (s.kind[5])
        s.dw3[11:2] = offset;
      else
        s.dw2[11:2] = offset;
      return s;
    endfunction

    function bit any_pasid();
      return pasid_enable != '0;
    endfunction

    function logic [19:0] enabled_pasid();
      int n;
      n = rng.below(64);
      for (int i = 0; i < 64; i++)
        if (pasid_enable[(n + i) % 64])
          return {pasid_base[19:6], 6'((n + i) % 64)};
      return {pasid_base[19:6], 6'd0};
    endfunction

    function logic [19:0] disabled_pasid();
      int n;
      if (rng.chance(50) || pasid_enable == '1)
        return {~pasid_base[19:6], 6'(rng.below(64))};
      n = rng.below(64);
      for (int i = 0; i < 64; i++)
        if (!pasid_enable[(n + i) % 64])
          return {pasid_base[19:6], 6'((n + i) % 64)};
      return {~pasid_base[19:6], 6'd0};
    endfunction

    function bit any_stream();
      return stream_enable != '0;
    endfunction

    function logic [7:0] enabled_stream();
      int n;
      n = rng.below(32);
      for (int i = 0; i < 32; i++)
        if (stream_enable[(n + i) % 32])
          return {stream_base[7:5], 5'((n + i) % 32)};
      return {stream_base[7:5], 5'd0};
    endfunction

    function logic [7:0] disabled_stream();
      int n;
      if (rng.chance(50) || stream_enable == '1)
        return {~stream_base[7:5], 5'(rng.below(32))};
      n = rng.below(32);
      for (int i = 0; i < 32; i++)
        if (!stream_enable[(n + i) % 32])
          return {stream_base[7:5], 5'((n + i) % 32)};
      return {~stream_base[7:5], 5'd0};
    endfunction

    function logic [31:0] request_ohc_a(int length);
      logic [19:0] pasid;
      bit          pasid_valid;
      pasid_valid = any_pasid() && rng.chance(60);
      pasid       = pasid_valid ? enabled_pasid() : 20'(rng.word());
      return {pasid, 3'b000, pasid_valid, good_byte_enables(length)};
    endfunction

    function logic [31:0] stream_word(logic [7:0] id);
      logic [31:0] value;
      value = rng.word();
      return {value[31:12], value[11:8], id};
    endfunction

    // -------------------------------------------------------------------------
    // TLP kinds
    // -------------------------------------------------------------------------
    function tlp_spec_t blank(logic [7:0] kind);
      tlp_spec_t s;
      logic [31:0] value;
      value              = rng.word();
      s.kind             = kind;
      s.tc               = value[2:0];
      s.attr             = value[5:3];
      s.ohc              = 5'd0;
      s.ts               = 3'd0;
      s.length_field     = 10'd1;
      s.dw1              = rng.word();
      s.dw2              = rng.word();
      s.dw3              = rng.word();
      s.ohc_a            = rng.word();
      s.ohc_b            = rng.word();
      s.ohc_c            = rng.word();
      for (int i = 0; i < 4; i++)
        s.ohc_e[32*i +: 32] = rng.word();
      s.prefixes         = 0;
      s.nops_in_prefixes = 0;
      s.expect_status    = -1;
      s.expect_reason    = 0;
      return s;
    endfunction

    function tlp_spec_t place_address(tlp_spec_t s, int length);
      int offset;
      offset = rng.below(1024 - length + 1);
      if (s.kind[5])
        s.dw3 = {s.dw3[31:12], 10'(offset), 2'b00};
      else
        s.dw2 = {s.dw2[31:12], 10'(offset), 2'b00};
      return s;
    endfunction

    function tlp_spec_t memory_request(bit write, bit four_dw, int length);
      tlp_spec_t s;
      s = blank(write ? (four_dw ? 8'h60 : 8'h40) : (four_dw ? 8'h20 : 8'h03));
      s.length_field = length_code(length);
      s = place_address(s, length);
      if (rng.chance(40)) begin
        s.ohc[0] = 1'b1;
        s.ohc_a  = request_ohc_a(length);
      end
      return s;
    endfunction

    function tlp_spec_t deferred_write(bit four_dw, int length);
      tlp_spec_t s;
      s      = memory_request(1, four_dw, length);
      s.kind = four_dw ? 8'h7B : 8'h5B;
      return s;
    endfunction

    function tlp_spec_t completion(bit with_data, int length);
      tlp_spec_t s;
      s = blank(with_data ? (rng.chance(95) ? 8'h4A : 8'h4B) : (rng.chance(95) ? 8'h0A : 8'h0B));
      s.length_field = length_code(length);
      if (rng.chance(20))
        s.ohc[0] = 1'b1;
      return s;
    endfunction

    function tlp_spec_t message(bit with_data, int length);
      tlp_spec_t s;
      s = blank({with_data ? 5'b01110 : 5'b00110, 3'(rng.below(8))});
      s.length_field = with_data ? length_code(length) : 10'(rng.word());
      if (rng.chance(20)) begin
        s.ohc[0] = 1'b1;
        s.ohc_a  = request_ohc_a(2);
      end
      return s;
    endfunction

    function tlp_spec_t io_request(bit write);
      tlp_spec_t s;
      s = blank(write ? 8'h42 : 8'h02);
      s.length_field = 10'd1;
      s.ohc[0]       = 1'b1;
      s.ohc_a        = request_ohc_a(1);
      return s;
    endfunction

    function tlp_spec_t config_request(bit write, bit type1);
      tlp_spec_t s;
      s = blank({1'b0, write, 5'b00010, type1});
      s.length_field = 10'd1;
      s.ohc[0]       = 1'b1;
      s.ohc_a        = request_ohc_a(1);
      return s;
    endfunction

    function tlp_spec_t atomic(int operation, bit four_dw);
      tlp_spec_t s;
      int        length;
      case (operation)
        0:       s = blank(four_dw ? 8'h6C : 8'h4C);
        1:       s = blank(four_dw ? 8'h6D : 8'h4D);
        default: s = blank(four_dw ? 8'h6E : 8'h4E);
      endcase
      if (operation < 2)
        length = rng.range(1, 2);
      else
        length = 2 << rng.below(3);
      s.length_field = 10'(length);
      return s;
    endfunction

    // Optional extras on a good TLP: OHC-B, OHC-C with a MAC trailer, OHC-E,
    // a plain trailer and prefixes.
    function tlp_spec_t decorate(tlp_spec_t s, int percent);
      if (rng.chance(percent))
        s.ohc[1] = 1'b1;
      if (any_stream() && rng.chance(percent)) begin
        s.ohc[2] = 1'b1;
        s.ohc_c  = stream_word(enabled_stream());
        s.ts     = 3'(rng.below(4));
      end else if (rng.chance(percent)) begin
        s.ts = 3'd1;
      end
      if (rng.chance(percent))
        s.ohc[4:3] = 2'(rng.range(1, 3));
      if (rng.chance(percent))
        s.prefixes = rng.range(1, 4);
      return s;
    endfunction

    // -------------------------------------------------------------------------
    // Traffic mixes
    // -------------------------------------------------------------------------
    // Receive side of an SSD controller: completions of its reads of host
    // memory, host writes into its memory, host reads and a few messages.
    function tlp_spec_t ssd_tlp();
      tlp_spec_t s;
      int        pick;
      int        length;
      bit        four;
      pick = rng.below(100);
      if (pick < 45) begin
        length = 16 << rng.below(4);
        if (length > max_length())
          length = max_length();
        s = completion(1, length);
      end else if (pick < 68) begin
        case (rng.below(8))
          0:       length = 1;
          1:       length = 2;
          2:       length = 16;
          3:       length = 32;
          4:       length = 128;
          5:       length = 256;
          6:       length = rng.range(3, 64);
          default: length = 1024;
        endcase
        if (length > max_length())
          length = max_length();
        s = memory_request(1, rng.chance(85), length);
      end else if (pick < 88) begin
        four   = rng.chance(70);
        length = 1 << rng.below(8);
        s      = memory_request(0, four, length);
      end else if (pick < 94) begin
        four   = rng.chance(50);
        length = rng.range(1, 4);
        s      = message(four, length);
      end else if (pick < 97) begin
        s = completion(0, 1);
      end else begin
        s = memory_request(1, 1, rng.range(1, 8));
      end
      s = decorate(s, 6);
      return s;
    endfunction

    // Dense small TLPs that start many TLPs in a beat.
    function tlp_spec_t small_tlp();
      tlp_spec_t s;
      case (rng.below(5))
        0:       s = memory_request(0, 0, rng.range(1, 16));
        1:       s = memory_request(0, 1, rng.range(1, 16));
        2:       s = completion(0, 1);
        3:       s = message(0, 1);
        default: s = memory_request(1, 0, 1);
      endcase
      if (rng.chance(10))
        s.prefixes = rng.range(1, 2);
      return s;
    endfunction

    // Any code point, good or not, with lengths that keep traffic short.
    function tlp_spec_t any_tlp();
      tlp_spec_t  s;
      logic [7:0] kind;
      int         pick;
      int         length;
      bit         four;
      bit         write;
      pick = rng.below(100);
      if (pick < 55) begin
        s = small_tlp();
        if (rng.chance(30)) begin
          four   = rng.chance(50);
          length = rng.range(1, 64 < max_length() ? 64 : max_length());
          s      = memory_request(1, four, length);
          if (rng.chance(25))
            s.kind = four ? 8'h7B : 8'h5B;
        end
        s = decorate(s, 15);
        return s;
      end
      if (pick < 65) begin
        case (rng.below(4))
          0:       s = io_request(rng.chance(50));
          1: begin
            write = rng.chance(50);
            four  = rng.chance(50);
            s     = config_request(write, four);
          end
          2: begin
            length = rng.below(3);
            four   = rng.chance(50);
            s      = atomic(length, four);
          end
          default: s = completion(1, rng.range(1, 16));
        endcase
        s = decorate(s, 15);
        return s;
      end
      if (pick < 80) begin
        do
          kind = 8'(rng.below(256));
        while (type_class(kind) inside {CLASS_NOP, CLASS_PREFIX});
        s = blank(kind);
        s.ohc          = 5'(rng.below(32));
        s.ts           = 3'(rng.below(8));
        s.length_field = 10'(rng.range(1, 24));
        if (rng.chance(20))
          s.prefixes = rng.range(0, 6);
        return s;
      end
      s = bad_tlp();
      return s;
    endfunction

    // A TLP that breaks exactly one rule, tagged with the expected result.
    function tlp_spec_t bad_tlp();
      tlp_spec_t  s;
      int         length;
      logic [7:0] kind;
      bit         four;
      bit         write;
      case (rng.below(10))
        0: begin
          length = max_length() + rng.range(1, 8);
          if (length > 1024) begin
            s = io_request(1);
            s.length_field = 10'd2;
          end else begin
            s = completion(1, length);
          end
          s.expect_status = STATUS_MALFORMED;
          s.expect_reason = MALFORMED_LENGTH;
        end
        1: begin
          four   = rng.chance(50);
          length = rng.range(2, 16);
          s      = memory_request(0, four, length);
          s.ohc[0] = 1'b1;
          if (be_order_enable && rng.chance(50)) begin
            s.ohc_a = {s.ohc_a[31:9], 1'b0, scattered_byte_enables()};
            if (length == 2)
              s = off_quadword(s);
            s.expect_status = STATUS_MALFORMED;
            s.expect_reason = MALFORMED_BE_ORDER;
          end else begin
            s.ohc_a  = {s.ohc_a[31:8], rng.chance(50) ? {4'hF, 4'h0} : {4'h0, 4'hF}};
            s.ohc_a[8] = 1'b0;
            s.expect_status = STATUS_MALFORMED;
            s.expect_reason = MALFORMED_BYTE_ENABLES;
          end
        end
        2: begin
          four   = rng.chance(50);
          length = rng.range(2, 16);
          s      = memory_request(0, four, length);
          if (s.kind[5])
            s.dw3[11:2] = 10'h3FF;
          else
            s.dw2[11:2] = 10'h3FF;
          s.ohc = 5'd0;
          s.expect_status = STATUS_MALFORMED;
          s.expect_reason = MALFORMED_4KB_CROSSING;
        end
        3: begin
          s = memory_request(0, 1, 1);
          s.ohc      = 5'd0;
          s.prefixes = rng.range(5, 8);
          s.expect_status = STATUS_MALFORMED;
          s.expect_reason = MALFORMED_PREFIXES;
        end
        4: begin
          s = completion(0, 1);
          s.ohc[2] = 1'b0;
          s.ts     = 3'(rng.range(2, 3));
          s.expect_status = STATUS_MALFORMED;
          s.expect_reason = MALFORMED_TRAILER;
        end
        5: begin
          write = rng.chance(50);
          four  = rng.chance(50);
          s     = config_request(write, four);
          s.ohc = 5'd0;
          s.expect_status = STATUS_MALFORMED;
          s.expect_reason = MALFORMED_NO_OHC_A;
        end
        6: begin
          s = completion(0, 1);
          s.ts = 3'(rng.range(4, 5));
          s.expect_status = STATUS_UNSUPPORTED;
          s.expect_reason = UNSUPPORTED_TS_CODE;
        end
        7: begin
          s = memory_request(0, 1, 1);
          s.ohc[0] = 1'b1;
          s.ohc_a  = {disabled_pasid(), 3'b000, 1'b1, 4'h0, 4'hF};
          s.expect_status = STATUS_UNSUPPORTED;
          s.expect_reason = UNSUPPORTED_PASID;
        end
        8: begin
          s = completion(0, 1);
          s.ohc[2] = 1'b1;
          s.ohc_c  = stream_word(disabled_stream());
          s.expect_status = STATUS_UNSUPPORTED;
          s.expect_reason = UNSUPPORTED_STREAM;
        end
        default: begin
          do
            kind = 8'(rng.below(256));
          while (type_class(kind, dmwr_enable) != CLASS_RESERVED);
          s = blank(kind);
          s.length_field = 10'(rng.range(1, 8));
          s.expect_status = STATUS_UNSUPPORTED;
          s.expect_reason = UNSUPPORTED_TYPE;
        end
      endcase
      return s;
    endfunction

    // -------------------------------------------------------------------------
    // Serialization
    // -------------------------------------------------------------------------
    function logic [31:0] nop_word();
      logic [31:0] value;
      value = rng.word();
      return {8'h00, value[23:0]};
    endfunction

    function logic [31:0] prefix_word();
      logic [31:0] value;
      value = rng.word();
      return {3'b100, value[28:0]};
    endfunction

    function int spec_payload(tlp_spec_t s);
      if (!s.kind[6])
        return 0;
      return (s.length_field == 10'd0) ? 1024 : int'(s.length_field);
    endfunction

    function int spec_dws(tlp_spec_t s);
      int count;
      count = s.prefixes + s.nops_in_prefixes + (s.kind[5] ? 4 : 3);
      count += int'(s.ohc[0]) + int'(s.ohc[1]) + int'(s.ohc[2]);
      count += (s.ohc[4:3] == 2'd3) ? 4 : int'(s.ohc[4:3]);
      count += spec_payload(s) + int'(s.ts[1:0]);
      return count;
    endfunction

    function void append(tlp_spec_t s);
      int      nops_left;
      int      prefixes_left;
      int      e_count;
      intent_t intent;

      nops_left     = s.nops_in_prefixes;
      prefixes_left = s.prefixes;
      while (prefixes_left > 0 || nops_left > 0) begin
        if (rng.below(prefixes_left + nops_left) < nops_left) begin
          stream.push_back(nop_word());
          nops_left--;
        end else begin
          stream.push_back(prefix_word());
          prefixes_left--;
        end
      end

      stream.push_back({s.kind, s.tc, s.ohc, s.ts, s.attr, s.length_field});
      stream.push_back(s.dw1);
      stream.push_back(s.dw2);
      if (s.kind[5])
        stream.push_back(s.dw3);
      if (s.ohc[0])
        stream.push_back(s.ohc_a);
      if (s.ohc[1])
        stream.push_back(s.ohc_b);
      if (s.ohc[2])
        stream.push_back(s.ohc_c);
      e_count = (s.ohc[4:3] == 2'd3) ? 4 : int'(s.ohc[4:3]);
      for (int i = 0; i < e_count; i++)
        stream.push_back(s.ohc_e[32*i +: 32]);
      for (int i = 0; i < spec_payload(s); i++)
        stream.push_back(rng.word());
      for (int i = 0; i < int'(s.ts[1:0]); i++)
        stream.push_back(rng.word());

      intent.spec         = s;
      intent.data_address = payload_count;
      intent.setting      = {be_order_enable, dmwr_enable};
      intents.push_back(intent);
      payload_count += spec_payload(s);
    endfunction

    // -------------------------------------------------------------------------
    // Header as the generator meant it
    // -------------------------------------------------------------------------
    function logic [191:0] intended_header(intent_t intent);
      logic [191:0] bits;
      tlp_spec_t    s;
      s    = intent.spec;
      bits = '0;
      bits[7:0]   = s.kind;
      bits[10:8]  = s.tc;
      bits[15:11] = s.ohc;
      bits[18:16] = s.ts;
      bits[21:19] = s.attr;
      bits[32:22] = (s.length_field == 10'd0) ? 11'd1024 : {1'b0, s.length_field};
      bits[64:33] = s.dw1;
      if (s.kind[5]) begin
        bits[128:97] = s.dw2;
        bits[96:65]  = s.dw3;
      end else begin
        bits[96:65]  = s.dw2;
      end
      if (s.ohc[0])
        bits[160:129] = s.ohc_a;
      if (s.ohc[2]) begin
        bits[168:161] = s.ohc_c[7:0];
        bits[172:169] = s.ohc_c[11:8];
      end
      bits[183:173] = intent.data_address[10:0];
      bits[186:184] = (s.prefixes > 4) ? 3'd5 : 3'(s.prefixes);
      if (s.expect_status >= 0) begin
        bits[188:187] = 2'(s.expect_status);
        bits[191:189] = 3'(s.expect_reason);
      end
      return bits;
    endfunction

  endclass

endpackage
