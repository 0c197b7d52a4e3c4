// -----------------------------------------------------------------------------
// acanthus_tlp_tb.sv  Self-checking testbench of the header processor
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef ACANTHUS_LANES
`define ACANTHUS_LANES 4
`endif

module acanthus_tlp_tb;

  import tlp_model::*;
  import tlp_stimulus::*;

  // ---------------------------------------------------------------------------
  // Limits and modes
  // ---------------------------------------------------------------------------
  localparam int     LANES            = `ACANTHUS_LANES;
  localparam int     LATENCY_BOUND    = 14;
  localparam int     LATENCY_NOMINAL  = 9;
  localparam int     POINTER_BOUND    = 8;
  localparam int     POINTER_LIVENESS = 64;
  localparam int     READ_LATENCY     = 3;
  localparam int     DATA_DWS         = 2048;
  localparam int     HEADER_ENTRIES   = 256;
  localparam int     BACKLOG_BOUND    = 128;
  localparam int     REPLY_TIMEOUT    = 3000;
  localparam longint CYCLE_LIMIT      = 60000;
  localparam int     COUNTER_LIMIT    = 16'hFFFF;

  localparam int SOURCE_FULL   = 0;
  localparam int SOURCE_LINK   = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_PLAN   = 3;

  localparam int HOST_ALWAYS = 0;
  localparam int HOST_TOGGLE = 1;
  localparam int HOST_RANDOM = 2;
  localparam int HOST_NEVER  = 3;

  localparam int FEED_NONE  = 0;
  localparam int FEED_SSD   = 1;
  localparam int FEED_SMALL = 2;
  localparam int FEED_ANY   = 3;
  localparam int FEED_MIXED = 4;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk;
  // Both resets start high, so that the first assertion is an edge from any start state
  logic         rst_n = 1'b1;
  logic         dl_valid;
  logic         dl_ready;
  logic [511:0] dl_data;
  logic [15:0]  dl_dw_valid;

  logic [3:0]   host_hdr_valid;
  logic         host_hdr_ready;
  logic [767:0] host_hdr_data;
  logic         host_rd_req;
  logic         host_rd_ready;
  logic [6:0]   host_rd_row;
  logic         host_rd_valid;
  logic [511:0] host_rd_data;
  logic         host_free_valid;
  logic         host_free_ready;
  logic [11:0]  host_free_dw;
  logic [11:0]  host_data_wr_ptr;

  logic         cfg_cmd_valid;
  logic         cfg_cmd_ready;
  logic [31:0]  cfg_cmd_data;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready;
  logic [31:0]  cfg_rsp_data;

  logic         mon_clk;
  logic         mon_rst_n = 1'b1;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  acanthus_tlp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dl_valid         (dl_valid),
    .dl_ready         (dl_ready),
    .dl_data          (dl_data),
    .dl_dw_valid      (dl_dw_valid),
    .host_hdr_valid   (host_hdr_valid),
    .host_hdr_ready   (host_hdr_ready),
    .host_hdr_data    (host_hdr_data),
    .host_rd_req      (host_rd_req),
    .host_rd_ready    (host_rd_ready),
    .host_rd_row      (host_rd_row),
    .host_rd_valid    (host_rd_valid),
    .host_rd_data     (host_rd_data),
    .host_free_valid  (host_free_valid),
    .host_free_ready  (host_free_ready),
    .host_free_dw     (host_free_dw),
    .host_data_wr_ptr (host_data_wr_ptr),
    .cfg_cmd_valid    (cfg_cmd_valid),
    .cfg_cmd_ready    (cfg_cmd_ready),
    .cfg_cmd_data     (cfg_cmd_data),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_ready    (cfg_rsp_ready),
    .cfg_rsp_data     (cfg_rsp_data),
    .mon_clk          (mon_clk),
    .mon_rst_n        (mon_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real period_ns = 1.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 100 MHz with a phase that never meets a clk edge. While the clock is
  // held it stays low and gives one rising edge for each step granted.
  bit monitor_clock_held = 0;
  int monitor_clock_steps = 0;

  initial begin
    mon_clk = 1'b0;
    #3.37;
    forever begin
      #5.0;
      if (mon_clk) begin
        mon_clk = 1'b0;
      end else if (!monitor_clock_held) begin
        mon_clk = 1'b1;
      end else if (monitor_clock_steps > 0) begin
        monitor_clock_steps--;
        mon_clk = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  random_source rng;
  random_source content_rng;
  tlp_builder   builder;
  receive_model model;

  longint cycle = 0;
  bit     failed = 0;
  bit     running = 0;
  bit     trace = 0;
  longint cycle_limit = CYCLE_LIMIT;
  string  test_name;

  // reset tracking
  int     release_edges = 0;
  bit     in_reset_window = 1;
  longint settle_until = 0;
  longint window_end_cycle = 0;

  // link source
  int           source_mode = SOURCE_FULL;
  int           plan[$];
  int           gap_percent = 0;
  int           short_percent = 0;
  int           bad_percent = 0;
  bit           beat_pending = 0;
  logic [511:0] beat_data = '0;
  logic [15:0]  beat_valid = '0;
  int           beat_count = 0;
  bit           beat_bad = 0;
  int           link_available = 0;
  int           flit_phase = 0;
  int           backlog_max = 0;
  bit           check_backlog = 0;
  int           feed_kind = FEED_NONE;
  int           feed_depth = 256;

  // link statistics
  longint accepted_beats = 0;
  int     link_errors = 0;
  longint last_hold_cycle = -100;
  int     stall_run = 0;
  int     longest_stall = 0;
  longint stall_cycles = 0;
  bit     no_stall_check = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_bytes = 0;

  // header side
  int     header_mode = HOST_ALWAYS;
  int     header_percent = 50;
  int     header_count_last = 0;
  bit     header_taken_last = 1;
  longint headers_taken = 0;
  int     worst_latency = -1;
  bit     log_malformed = 0;
  longint malformed_accept[$];
  longint malformed_seen[$];

  // data side
  typedef struct {
    int     row;
    longint due;
    longint pointer_at;
    longint low;
    longint high;
    bit     sequential;
  } row_read_t;

  int        read_mode = HOST_ALWAYS;
  int        read_percent = 50;
  bit        random_rows = 0;
  int        free_mode = HOST_ALWAYS;
  int        free_percent = 50;
  longint    pointer_abs = 0;
  logic [11:0] pointer_last = '0;
  longint    next_read = 0;
  longint    verified = 0;
  longint    freed = 0;
  row_read_t reads[$];
  bit        read_is_sequential = 0;
  bit        read_is_injected = 0;
  bit        free_is_injected = 0;
  bit        inject_read = 0;
  int        inject_read_row = 0;
  bit        inject_free = 0;
  int        inject_free_amount = 0;
  longint    inject_free_cycle = -1;
  int        host_errors = 0;
  int        free_flood = 0;
  bit        free_is_flood = 0;

  // configuration side
  int           reply_mode = HOST_ALWAYS;
  int           command_gap_percent = 0;
  logic [31:0]  command_words[$];
  config_packet command_owner[$];
  bit           command_last[$];
  config_packet pending_packets[$];
  int           next_packet_id = 0;
  logic [31:0]  register_mirror[17];
  bit           receive_enabled = 1;
  longint       control_change_cycle = 0;
  int           malformed_cleared = 0;
  int           unsupported_cleared = 0;
  int           link_errors_cleared = 0;
  int           host_errors_cleared = 0;

  // TLPs that meet CONTROL writes
  config_packet control_writes[$];
  config_packet control_first_write;
  int           control_start = 0;
  int           control_window_writes = 0;
  bit           control_switched = 0;
  int           control_old_in_flight = 0;
  int           control_new_in_flight = 0;
  int           control_after_reply = 0;

  // ---------------------------------------------------------------------------
  // Failure
  // ---------------------------------------------------------------------------
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Register mirror
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] register_mask(int address);
    case (address)
      1:       return 32'h0000_0007;
      2:       return 32'h0000_0007;
      3:       return 32'h000F_FFC0;
      4:       return 32'hFFFF_FFFF;
      5:       return 32'hFFFF_FFFF;
      6:       return 32'h0000_00E0;
      7:       return 32'hFFFF_FFFF;
      14:      return 32'h0000_01FF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit static_register(int address);
    return address == 0 || (address >= 1 && address <= 7) || address == 14 || address > int'(ADDR_LAST);
  endfunction

  function automatic logic [31:0] static_value(int address);
    if (address == 0)
      return ID_VALUE;
    if (address > int'(ADDR_LAST))
      return 32'h0;
    return register_mirror[address];
  endfunction

  function automatic void mirror_reset();
    for (int i = 0; i < 17; i++)
      register_mirror[i] = 32'h0;
    register_mirror[1] = 32'h1;
    apply_rule_settings();
  endfunction

  function automatic void apply_rule_settings();
    model.max_payload     = register_mirror[2][2:0];
    model.pasid_base      = register_mirror[3][19:0];
    model.pasid_enable    = {register_mirror[5], register_mirror[4]};
    model.stream_base     = register_mirror[6][7:0];
    model.stream_enable   = register_mirror[7];
    model.dmwr_enable     = register_mirror[1][1];
    model.be_order_enable = register_mirror[1][2];
    builder.max_payload     = model.max_payload;
    builder.pasid_base      = model.pasid_base;
    builder.pasid_enable    = model.pasid_enable;
    builder.stream_base     = model.stream_base;
    builder.stream_enable   = model.stream_enable;
    builder.dmwr_enable     = model.dmwr_enable;
    builder.be_order_enable = model.be_order_enable;
  endfunction

  function automatic void apply_write(config_packet packet);
    int address;
    for (int i = 0; i <= packet.count; i++) begin
      address = int'(packet.address) + i;
      if (address > int'(ADDR_LAST) || read_only(address))
        continue;
      case (address)
        8:  malformed_cleared   = model.malformed_count;
        9:  unsupported_cleared = model.unsupported_count;
        10: link_errors_cleared = link_errors;
        11: host_errors_cleared = host_errors;
        default: register_mirror[address] = packet.write_data[i] & register_mask(address);
      endcase
      if (address == 1) begin
        receive_enabled      = register_mirror[1][0];
        control_change_cycle = cycle;
        settle_until         = cycle + 20;
      end
    end
    apply_rule_settings();
  endfunction

  // ---------------------------------------------------------------------------
  // Reset checks
  // ---------------------------------------------------------------------------
  function automatic void check_forced(string when);
    if (dl_ready !== 1'b0 || cfg_cmd_ready !== 1'b0 || host_rd_ready !== 1'b0 ||
        host_free_ready !== 1'b0 || host_hdr_valid !== 4'b0000 || cfg_rsp_valid !== 1'b0 ||
        host_rd_valid !== 1'b0)
      fail($sformatf("%s: outputs not forced to 0 (dl_ready %b cfg_cmd_ready %b host_rd_ready %b host_free_ready %b host_hdr_valid %b cfg_rsp_valid %b host_rd_valid %b)",
                     when, dl_ready, cfg_cmd_ready, host_rd_ready, host_free_ready, host_hdr_valid,
                     cfg_rsp_valid, host_rd_valid));
  endfunction

  always @(negedge rst_n) begin
    release_edges = 0;
    if ($time > 0) begin
      #0.05;
      check_forced("core reset asserted between edges");
    end
  end

  task automatic check_reset_window();
    bit window;
    window = !rst_n || release_edges < 2;
    if (window) begin
      check_forced("core reset");
      settle_until = cycle + 20;
    end else begin
      if (in_reset_window)
        window_end_cycle = cycle;
      if ($isunknown({dl_ready, cfg_cmd_ready, cfg_rsp_valid, host_hdr_valid, host_rd_valid,
                      host_rd_ready, host_free_ready, host_data_wr_ptr}))
        fail("control output unknown out of reset");
      if (host_rd_ready !== 1'b1 || host_free_ready !== 1'b1)
        fail($sformatf("host_rd_ready %b host_free_ready %b low out of reset", host_rd_ready, host_free_ready));
    end
    in_reset_window = window;
    if (rst_n && release_edges < 1000)
      release_edges++;
  endtask

  // ---------------------------------------------------------------------------
  // Link side
  // ---------------------------------------------------------------------------
  function automatic bit stall_allowed();
    if (!no_stall_check || in_reset_window || !receive_enabled || cycle < settle_until)
      return 1;
    if (model.stall_debt > 0 || cycle - last_hold_cycle < 6)
      return 1;
    return 0;
  endfunction

  // Space freed by the host reopens the input a few cycles later.
  function automatic void note_space();
    if (model.headers.size() > HEADER_ENTRIES / 2 || model.payload_total - freed > DATA_DWS - 512)
      settle_until = cycle + 8;
  endfunction

  // The generator's tag holds under the CONTROL value it built the TLP for
  function automatic void check_intent(int index);
    intent_t      intent;
    logic [191:0] bits;
    logic [191:0] meant;
    logic [191:0] mask;
    if (builder.intents.size() == 0)
      fail($sformatf("model framed a TLP that was never sent: %s", header_text(model.headers[index].bits)));
    intent = builder.intents.pop_front();
    bits   = model.tag_under(index, intent.setting);
    meant  = builder.intended_header(intent);
    mask   = '1;
    if (intent.spec.expect_status < 0)
      mask[191:187] = '0;
    if (((bits ^ meant) & mask) != '0)
      fail($sformatf("model and generator disagree (rules %0d %05h %016h %02h %08h)\n  model     %s\n  generator %s", model.max_payload, model.pasid_base, model.pasid_enable, model.stream_base, model.stream_enable,
                     header_text(bits), header_text(meant)));
  endfunction

  task automatic accept_beat();
    longint bytes_before;
    longint serial_before;
    int     emitted;
    bit     hold;

    accepted_beats++;
    if (beat_bad) begin
      link_errors++;
      if (trace)
        $display("[%0d] discarded beat, pattern %04h", cycle, beat_valid);
      return;
    end

    bytes_before  = model.tlp_bytes;
    serial_before = model.header_serial;
    model.begin_beat(cycle, beat_count);
    for (int i = 0; i < beat_count; i++)
      model.push_dw(beat_data[32*i +: 32]);
    hold = model.end_beat();
    if (hold)
      last_hold_cycle = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_bytes += model.tlp_bytes - bytes_before;

    emitted = int'(model.header_serial - serial_before);
    for (int k = model.headers.size() - emitted; k < model.headers.size(); k++)
      check_intent(k);

    if (trace)
      $display("[%0d] beat %0d dws starts %0d hold %0b", cycle, beat_count, model.beat_starts, hold);
  endtask

  task automatic sample_link();
    note_space();
    if (dl_valid && dl_ready) begin
      if (!beat_pending)
        fail("dl transfer with no beat offered");
      accept_beat();
      beat_pending = 0;
      stall_run    = 0;
    end else begin
      model.idle_cycle();
      if (dl_valid && !in_reset_window) begin
        stall_run++;
        stall_cycles++;
        if (trace)
          $display("[%0d] input stalled", cycle);
        if (stall_run > longest_stall)
          longest_stall = stall_run;
        if (!stall_allowed())
          fail($sformatf("input stalled with no beat holding stage 2 (debt %0d, last hold cycle %0d, headers %0d, payload %0d)",
                         model.stall_debt, last_hold_cycle, model.headers.size(), model.payload_total - freed));
      end
    end
    if (!receive_enabled && cycle >= control_change_cycle + 3 && dl_ready === 1'b1)
      fail("dl_ready high while CONTROL bit 0 is 0");
  endtask

  function automatic void make_beat(int count);
    for (int i = 0; i < 16; i++) begin
      if (i < count)
        beat_data[32*i +: 32] = builder.stream.pop_front();
      else
        beat_data[32*i +: 32] = rng.word();
    end
    beat_valid   = 16'((17'h1 << count) - 17'h1);
    beat_count   = count;
    beat_bad     = 0;
    beat_pending = 1;
  endfunction

  function automatic void make_bad_beat();
    logic [15:0] pattern;
    for (int i = 0; i < 16; i++)
      beat_data[32*i +: 32] = rng.word();
    if (rng.chance(25)) begin
      pattern = 16'h0000;
    end else begin
      do
        pattern = 16'(rng.word());
      while (pattern == 16'h0000 || (pattern & (pattern + 16'h1)) == 16'h0000);
    end
    beat_valid   = pattern;
    beat_count   = 0;
    beat_bad     = 1;
    beat_pending = 1;
  endfunction

  task automatic drive_link();
    int count;
    int step;
    int backlog;

    if (source_mode == SOURCE_LINK) begin
      link_available += (flit_phase == 3) ? 11 : 16;
      flit_phase      = (flit_phase + 1) % 4;
      if (link_available > builder.stream.size())
        link_available = builder.stream.size();
    end

    if (!beat_pending) begin
      case (source_mode)
        SOURCE_FULL: begin
          count = smaller(16, builder.stream.size());
          if (count > 0)
            make_beat(count);
        end
        SOURCE_LINK: begin
          count = smaller(16, link_available);
          if (count > 0) begin
            make_beat(count);
            link_available -= count;
          end
        end
        SOURCE_RANDOM: begin
          if (builder.stream.size() > 0 && !rng.chance(gap_percent)) begin
            if (rng.chance(bad_percent)) begin
              make_bad_beat();
            end else begin
              count = rng.chance(short_percent) ? rng.range(1, 15) : 16;
              count = smaller(count, builder.stream.size());
              if (count > 0)
                make_beat(count);
            end
          end
        end
        default: begin
          if (plan.size() > 0) begin
            step = plan.pop_front();
            if (step < 0) begin
              make_bad_beat();
            end else if (step > 0) begin
              count = smaller(step, builder.stream.size());
              if (count > 0)
                make_beat(count);
            end
          end
        end
      endcase
    end

    if (source_mode == SOURCE_LINK) begin
      backlog = link_available + (beat_pending ? beat_count : 0);
      if (backlog > backlog_max)
        backlog_max = backlog;
      if (check_backlog && backlog > BACKLOG_BOUND)
        fail($sformatf("link backlog %0d DWs exceeds %0d", backlog, BACKLOG_BOUND));
    end

    dl_valid    <= beat_pending;
    dl_data     <= beat_data;
    dl_dw_valid <= beat_valid;
  endtask

  // ---------------------------------------------------------------------------
  // Header output
  // ---------------------------------------------------------------------------
  // A TLP that meets CONTROL writes carries the whole tag of one setting.
  // One on the pins by the cycle the first write's data word is taken was
  // judged before the writes, and after a single write no TLP may go back to
  // the old tag once one took the new.
  function automatic void judge_control(int lane, logic [191:0] got);
    logic [SETTINGS-1:0] fits;
    string               tags;
    int                  value;

    fits = '0;
    tags = "";
    for (int k = 0; k < SETTINGS; k++)
      if (model.headers[lane].allowed[k]) begin
        fits[k] = got === model.tag_under(lane, k);
        tags    = {tags, $sformatf("\n  bits 2:1 %02b %s", 2'(k), header_text(model.tag_under(lane, k)))};
      end
    if (fits == '0) begin
      fail($sformatf("header %0d on lane %0d carries no tag of the CONTROL values in flight%s\n  got          %s",
                     model.headers[lane].serial, lane, tags, header_text(got)));
      return;
    end

    if (!fits[control_start]) begin
      value = 0;
      while (!fits[value])
        value++;
      if (control_first_write.taken_cycle < 0 || cycle <= control_first_write.taken_cycle)
        fail($sformatf("header %0d carries the tag of the new CONTROL value before the write was taken: %s",
                       model.headers[lane].serial, header_text(got)));
      control_switched = 1;
      control_new_in_flight++;
    end else begin
      value = control_start;
      if (control_switched && control_window_writes == 1)
        fail($sformatf("header %0d carries the tag of the old CONTROL value after an earlier one took the new: %s",
                       model.headers[lane].serial, header_text(got)));
      control_old_in_flight++;
    end
    model.settle(lane, value);
  endfunction

  task automatic sample_headers();
    int           count;
    logic [191:0] got;
    longint       latency;
    int           size;

    case (host_hdr_valid)
      4'b0000: count = 0;
      4'b0001: count = 1;
      4'b0011: count = 2;
      4'b0111: count = 3;
      4'b1111: count = 4;
      default: begin
        count = 0;
        fail($sformatf("host_hdr_valid %b is not contiguous from lane 0", host_hdr_valid));
      end
    endcase

    if (!header_taken_last && count < header_count_last)
      fail($sformatf("host_hdr_valid fell from %0d to %0d lanes while the host was not ready", header_count_last, count));

    size = model.headers.size();
    if (count > size)
      fail($sformatf("lane %0d shows a header with no TLP behind it: %s", size,
                     header_text(host_hdr_data[192*size +: 192])));

    for (int lane = 0; lane < count; lane++) begin
      got = host_hdr_data[192*lane +: 192];
      if (model.headers[lane].either)
        judge_control(lane, got);
      if (got !== model.headers[lane].bits)
        fail($sformatf("header %0d on lane %0d\n  expected %s\n  got      %s",
                       model.headers[lane].serial, lane, header_text(model.headers[lane].bits), header_text(got)));
      if (model.headers[lane].first_seen < 0) begin
        model.headers[lane].first_seen = cycle;
        latency = cycle - model.headers[lane].accept_cycle;
        if (model.headers[lane].measured) begin
          if (latency > worst_latency)
            worst_latency = int'(latency);
          if (latency > LATENCY_BOUND)
            fail($sformatf("header %0d reached the pins %0d cycles after its beat, bound %0d",
                           model.headers[lane].serial, latency, LATENCY_BOUND));
        end
        if (model.headers[lane].exact_nine && latency != LATENCY_NOMINAL)
          fail($sformatf("isolated header %0d took %0d cycles with the store empty, specified %0d",
                         model.headers[lane].serial, latency, LATENCY_NOMINAL));
      end
    end

    if (host_hdr_ready) begin
      for (int lane = 0; lane < count; lane++) begin
        if (log_malformed && model.headers[0].bits[188:187] == 2'd1) begin
          malformed_accept.push_back(model.headers[0].accept_cycle);
          malformed_seen.push_back(model.headers[0].first_seen);
        end
        void'(model.headers.pop_front());
        headers_taken++;
      end
    end
    header_count_last = count;
    header_taken_last = host_hdr_ready;

    for (int k = host_hdr_ready ? 0 : count; k < model.headers.size(); k++) begin
      if (model.headers[k].accept_cycle > cycle - LATENCY_BOUND)
        break;
      if (model.headers[k].measured && model.headers[k].first_seen < 0)
        fail($sformatf("header %0d not on the pins %0d cycles after its beat: %s", model.headers[k].serial,
                       LATENCY_BOUND, header_text(model.headers[k].bits)));
    end
  endtask

  task automatic drive_headers();
    logic ready;
    case (header_mode)
      HOST_ALWAYS: ready = 1'b1;
      HOST_TOGGLE: ready = !host_hdr_ready;
      HOST_RANDOM: ready = rng.chance(header_percent);
      default:     ready = 1'b0;
    endcase
    host_hdr_ready <= ready;
  endtask

  // ---------------------------------------------------------------------------
  // Data buffer
  // ---------------------------------------------------------------------------
  task automatic sample_pointer();
    logic [11:0] delta;
    delta = host_data_wr_ptr - pointer_last;
    if (delta > 12'd16)
      fail($sformatf("host_data_wr_ptr moved by %0d DWs in one cycle (%03h to %03h)", delta, pointer_last, host_data_wr_ptr));
    pointer_abs += longint'(delta);
    pointer_last = host_data_wr_ptr;
    if (pointer_abs > model.payload_total)
      fail($sformatf("host_data_wr_ptr passed DW %0d, but only %0d payload DWs were accepted", pointer_abs, model.payload_total));
    if (pointer_abs - freed > DATA_DWS)
      fail($sformatf("host_data_wr_ptr is %0d DWs ahead of the freed space", pointer_abs - freed));

    while (model.payload_beats.size() > 0 && pointer_abs >= model.payload_beats[0].payload_end)
      void'(model.payload_beats.pop_front());
    foreach (model.payload_beats[i]) begin
      if (model.payload_beats[i].clean && cycle >= model.payload_beats[i].accept_cycle + POINTER_BOUND)
        fail($sformatf("host_data_wr_ptr %0d has not passed DW %0d of the beat accepted in cycle %0d",
                       pointer_abs, model.payload_beats[i].payload_end - 1, model.payload_beats[i].accept_cycle));
      if (cycle >= model.payload_beats[i].accept_cycle + POINTER_LIVENESS)
        fail($sformatf("payload of the beat accepted in cycle %0d never committed (pointer %0d, end %0d)",
                       model.payload_beats[i].accept_cycle, pointer_abs, model.payload_beats[i].payload_end));
    end
  endtask

  function automatic void compare_row(row_read_t request);
    longint address;
    longint index;
    logic [31:0] got;
    logic [31:0] expected;
    for (int slot = 0; slot < 16; slot++) begin
      address = longint'(request.row * 16 + slot);
      index   = freed + ((address - freed) % DATA_DWS + DATA_DWS) % DATA_DWS;
      if (index >= request.pointer_at)
        continue;
      got      = host_rd_data[32*slot +: 32];
      expected = model.payload_at(index);
      if (got !== expected)
        fail($sformatf("row %0d DW %0d (payload DW %0d): expected %08h got %08h (pointer at request %0d)",
                       request.row, slot, index, expected, got, request.pointer_at));
    end
  endfunction

  task automatic sample_reads();
    row_read_t request;
    longint    low;

    if (host_rd_valid) begin
      if (reads.size() == 0 || reads[0].due != cycle)
        fail("host_rd_valid with no row read due in this cycle");
      request = reads.pop_front();
      compare_row(request);
      if (request.sequential && request.high > verified)
        verified = request.high;
    end else if (reads.size() > 0 && reads[0].due == cycle) begin
      fail($sformatf("row %0d read was taken %0d cycles ago and no data came", reads[0].row, READ_LATENCY));
    end

    if (host_rd_req && host_rd_ready) begin
      if (read_is_injected)
        inject_read = 0;
      request.row        = int'(host_rd_row);
      request.due        = cycle + READ_LATENCY;
      request.pointer_at = pointer_abs;
      request.sequential = read_is_sequential;
      request.low        = 0;
      request.high       = 0;
      if (read_is_sequential) begin
        low = (next_read > freed) ? next_read : freed;
        request.low  = low;
        request.high = low - (low % 16) + 16;
        if (request.high > pointer_abs)
          request.high = pointer_abs;
        if (request.high > low)
          next_read = request.high;
      end
      reads.push_back(request);
    end
  endtask

  task automatic drive_reads();
    bit     request;
    int     row;
    longint low;
    request            = 0;
    row                = 0;
    read_is_sequential = 0;
    read_is_injected   = inject_read;
    low                = (next_read > freed) ? next_read : freed;
    if (inject_read) begin
      request = 1;
      row     = inject_read_row;
    end else if (read_mode == HOST_ALWAYS || (read_mode == HOST_RANDOM && rng.chance(read_percent)) ||
                 (read_mode == HOST_TOGGLE && !host_rd_req)) begin
      if (random_rows && rng.chance(15)) begin
        request = 1;
        row     = rng.below(128);
      end else if (low < pointer_abs) begin
        request            = 1;
        row                = int'((low % DATA_DWS) / 16);
        read_is_sequential = 1;
      end
    end
    host_rd_req <= request;
    host_rd_row <= 7'(row);
  endtask

  task automatic sample_frees();
    longint amount;
    longint occupancy;
    if (host_free_valid && host_free_ready) begin
      amount    = longint'(host_free_dw);
      occupancy = pointer_abs - freed;
      if (amount > occupancy) begin
        host_errors++;
      end else begin
        freed += amount;
        model.release_payload(freed);
        if (verified < freed)
          verified = freed;
      end
      if (free_is_injected) begin
        inject_free       = 0;
        inject_free_cycle = cycle;
      end
      if (free_is_flood)
        free_flood--;
    end
  endtask

  task automatic drive_frees();
    bit     valid;
    longint amount;
    valid  = 0;
    amount = 0;
    free_is_injected = inject_free;
    free_is_flood    = 0;
    if (inject_free) begin
      valid  = 1;
      amount = inject_free_amount;
    end else if (free_flood > 0) begin
      valid         = 1;
      amount        = 4095;
      free_is_flood = 1;
    end else if (free_mode == HOST_ALWAYS || (free_mode == HOST_RANDOM && rng.chance(free_percent))) begin
      if (verified > freed) begin
        valid  = 1;
        amount = verified - freed;
        if (amount > 4095)
          amount = 4095;
      end
    end
    host_free_valid <= valid;
    host_free_dw    <= 12'(amount);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration streams
  // ---------------------------------------------------------------------------
  function automatic void check_read_word(config_packet packet, logic [31:0] word);
    int address;
    address = int'(packet.address) + packet.words_seen - 1;
    if (static_register(address) && word !== static_value(address))
      fail($sformatf("read of register %02h returned %08h, expected %08h", address, word, static_value(address)));
  endfunction

  task automatic sample_config();
    config_packet packet;
    logic [31:0]  status_word;

    if (cfg_cmd_valid && cfg_cmd_ready) begin
      if (command_words.size() == 0)
        fail("command word taken with none offered");
      void'(command_words.pop_front());
      packet = command_owner.pop_front();
      if (command_last.pop_front()) begin
        packet.taken_cycle = cycle;
        if (packet.opcode == OPCODE_WRITE && packet.address <= ADDR_CONTROL &&
            int'(packet.address) + packet.count >= int'(ADDR_CONTROL))
          receive_enabled = 1;
      end
    end

    if (trace && cfg_cmd_valid && cfg_cmd_ready)
      $display("[%0d] command word %08h", cycle, cfg_cmd_data);
    if (trace && cfg_rsp_valid && cfg_rsp_ready)
      $display("[%0d] reply word %08h", cycle, cfg_rsp_data);
    // status word of a CONTROL write, first edge on the pins
    if (cfg_rsp_valid && control_writes.size() > 0 && pending_packets.size() > 0 &&
        pending_packets[0] == control_writes[0] && control_writes[0].words_seen == 0) begin
      void'(control_writes.pop_front());
      control_after_reply += model.close_control_change(cycle);
    end

    if (cfg_rsp_valid && cfg_rsp_ready) begin
      if (pending_packets.size() == 0)
        fail($sformatf("reply word %08h with no command outstanding", cfg_rsp_data));
      packet = pending_packets[0];
      if (packet.words_seen == 0) begin
        status_word = {packet.status, 4'(packet.count), 16'h0000, packet.address};
        if (cfg_rsp_data !== status_word)
          fail($sformatf("reply status %08h to command op %0h count %0d address %02h, expected %08h",
                         cfg_rsp_data, packet.opcode, packet.count, packet.address, status_word));
      end else begin
        check_read_word(packet, cfg_rsp_data);
        packet.read_data.push_back(cfg_rsp_data);
      end
      packet.words_seen++;
      if (packet.words_seen == packet.reply_words()) begin
        packet.done        = 1;
        packet.reply_cycle = cycle;
        if (packet.opcode == OPCODE_WRITE)
          apply_write(packet);
        void'(pending_packets.pop_front());
      end
    end
  endtask

  task automatic drive_config();
    logic ready;
    bit   valid;
    valid = command_words.size() > 0;
    if (valid && !cfg_cmd_valid && rng.chance(command_gap_percent))
      valid = 0;
    cfg_cmd_valid <= valid;
    cfg_cmd_data  <= valid ? command_words[0] : rng.word();
    case (reply_mode)
      HOST_ALWAYS: ready = 1'b1;
      HOST_TOGGLE: ready = !cfg_rsp_ready;
      HOST_RANDOM: ready = rng.chance(50);
      default:     ready = 1'b0;
    endcase
    cfg_rsp_ready <= ready;
  endtask

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (running && !failed) begin
      check_reset_window();
      if (!in_reset_window) begin
        sample_link();
        sample_headers();
        sample_pointer();
        sample_reads();
        sample_frees();
        sample_config();
      end else begin
        model.idle_cycle();
      end
      drive_link();
      drive_headers();
      drive_reads();
      drive_frees();
      drive_config();
      if (cycle > cycle_limit)
        fail("watchdog: cycle limit reached");
    end
    cycle++;
  end

  initial begin
    #1ms;
    fail("watchdog: time limit reached");
  end

  // ---------------------------------------------------------------------------
  // Flush after a core reset
  // ---------------------------------------------------------------------------
  function automatic void flush_core_state();
    if (trace)
      $display("[%0d] core reset at %0t", cycle, $time);
    model.reset();
    builder.reset();
    mirror_reset();
    plan.delete();
    beat_pending       = 0;
    link_available     = 0;
    link_errors        = 0;
    host_errors        = 0;
    malformed_cleared  = 0;
    unsupported_cleared = 0;
    link_errors_cleared = 0;
    host_errors_cleared = 0;
    receive_enabled    = 1;
    header_count_last  = 0;
    header_taken_last  = 1;
    pointer_abs        = 0;
    pointer_last       = '0;
    next_read          = 0;
    verified           = 0;
    freed              = 0;
    reads.delete();
    inject_read        = 0;
    inject_free        = 0;
    free_flood         = 0;
    command_words.delete();
    command_owner.delete();
    command_last.delete();
    foreach (pending_packets[i])
      pending_packets[i].aborted = 1;
    pending_packets.delete();
    control_writes.delete();
    control_first_write = null;
  endfunction

  // ---------------------------------------------------------------------------
  // Test helpers
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(tlp_spec_t spec);
    builder.append(spec);
  endtask

  task automatic send_nops(int count);
    for (int i = 0; i < count; i++)
      builder.stream.push_back(builder.nop_word());
  endtask

  task automatic feeder();
    tlp_spec_t spec;
    forever begin
      @(negedge clk);
      while (feed_kind != FEED_NONE && builder.stream.size() < feed_depth) begin
        case (feed_kind)
          FEED_SSD:   spec = builder.ssd_tlp();
          FEED_SMALL: spec = builder.small_tlp();
          FEED_ANY:   spec = builder.any_tlp();
          default:    spec = content_rng.chance(85) ? builder.ssd_tlp() : builder.small_tlp();
        endcase
        send(spec);
        if (feed_kind == FEED_ANY && content_rng.chance(3))
          send_nops(content_rng.range(1, 20));
        if (feed_kind != FEED_ANY && content_rng.chance(4))
          send_nops(content_rng.range(1, 3));
      end
    end
  endtask

  task automatic wait_link_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (builder.stream.size() > 0 || beat_pending || plan.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("link source not drained after %0d cycles (%0d DWs left, dl_ready %b)",
                       limit, builder.stream.size(), dl_ready));
    end
  endtask

  task automatic set_host(int headers, int rows, int frees);
    header_mode = headers;
    read_mode   = rows;
    free_mode   = frees;
    if (headers != HOST_ALWAYS)
      stop_measuring();
  endtask

  task automatic stop_measuring();
    model.measure_latency = 0;
    model.expect_nine     = 0;
    foreach (model.headers[i])
      if (model.headers[i].first_seen < 0)
        model.headers[i].measured = 0;
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    feed_kind = FEED_NONE;
    wait_link_idle(limit);
    waited = 0;
    while (model.headers.size() > 0 || verified < model.payload_total || freed < model.payload_total ||
           reads.size() > 0 || pending_packets.size() > 0 || command_words.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("not drained after %0d cycles: %0d headers, pointer %0d verified %0d freed %0d of %0d payload DWs, %0d replies open",
                       limit, model.headers.size(), pointer_abs, verified, freed, model.payload_total,
                       pending_packets.size()));
    end
    if (!model.at_boundary())
      fail("link stream stopped inside a TLP");
    if (builder.intents.size() != 0)
      fail($sformatf("%0d TLPs sent but never framed", builder.intents.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers
  // ---------------------------------------------------------------------------
  function automatic config_packet post(logic [3:0] opcode, int count, logic [7:0] address, logic [31:0] data[$]);
    config_packet packet;
    logic [15:0]  filler;
    logic [31:0]  control;
    if (count < 0 || count > 15)
      fail($sformatf("bench error: burst of %0d words", count + 1));
    packet = new(next_packet_id, opcode, count, address);
    next_packet_id++;
    filler = 16'(rng.word());
    command_words.push_back({opcode, 4'(count), filler, address});
    command_owner.push_back(packet);
    if (opcode == OPCODE_WRITE) begin
      command_last.push_back(0);
      for (int i = 0; i <= count; i++) begin
        packet.write_data.push_back(data[i]);
        command_words.push_back(data[i]);
        command_owner.push_back(packet);
        command_last.push_back(i == count);
      end
    end else begin
      command_last.push_back(1);
    end
    pending_packets.push_back(packet);

    // CONTROL writes, whatever their status
    if (opcode == OPCODE_WRITE && address <= ADDR_CONTROL && int'(address) + count >= int'(ADDR_CONTROL)) begin
      if (control_writes.size() == 0) begin
        if (model.any_either())
          fail("bench error: CONTROL written before the TLPs of the last writes were judged");
        control_first_write   = packet;
        control_start         = model.setting();
        control_window_writes = 0;
        control_switched      = 0;
      end
      control = packet.write_data[ADDR_CONTROL - address];
      control_writes.push_back(packet);
      control_window_writes++;
      model.open_control_change(int'(control[2:1]));
    end
    return packet;
  endfunction

  task automatic await(config_packet packet, int limit = REPLY_TIMEOUT);
    int waited;
    waited = 0;
    while (!packet.done && !packet.aborted) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("no reply to command op %0h address %02h after %0d cycles", packet.opcode, packet.address, limit));
    end
  endtask

  task automatic access(logic [3:0] opcode, int count, logic [7:0] address, logic [31:0] data[$],
                        output logic [31:0] result[$]);
    config_packet packet;
    packet = post(opcode, count, address, data);
    await(packet);
    result = packet.read_data;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [31:0] data[$];
    logic [31:0] result[$];
    data.push_back(value);
    access(OPCODE_WRITE, 0, address, data, result);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [31:0] data[$];
    logic [31:0] result[$];
    access(OPCODE_READ, 0, address, data, result);
    value = (result.size() > 0) ? result[0] : 32'h0;
  endtask

  task automatic program_rules(logic [2:0] max_payload, logic [19:0] pasid_base, logic [63:0] pasid_enable,
                               logic [7:0] stream_base, logic [31:0] stream_enable);
    logic [31:0] data[$];
    logic [31:0] result[$];
    data.push_back({29'h0, max_payload});
    data.push_back({12'h0, pasid_base});
    data.push_back(pasid_enable[31:0]);
    data.push_back(pasid_enable[63:32]);
    data.push_back({24'h0, stream_base});
    data.push_back(stream_enable);
    access(OPCODE_WRITE, 5, ADDR_MAX_PAYLOAD, data, result);
  endtask

  task automatic check_counters(string when);
    logic [31:0] data[$];
    logic [31:0] result[$];
    int          expected[6];
    expected[0] = model.malformed_count - malformed_cleared;
    expected[1] = model.unsupported_count - unsupported_cleared;
    expected[2] = link_errors - link_errors_cleared;
    expected[3] = host_errors - host_errors_cleared;
    expected[4] = model.headers.size();
    expected[5] = int'(pointer_abs - freed);
    for (int i = 0; i < 4; i++)
      if (expected[i] > COUNTER_LIMIT)
        expected[i] = COUNTER_LIMIT;
    access(OPCODE_READ, 5, ADDR_MALFORMED_COUNT, data, result);
    for (int i = 0; i < 6; i++)
      if (result[i] !== 32'(expected[i]))
        fail($sformatf("%s: register %02h reads %0d, expected %0d", when, int'(ADDR_MALFORMED_COUNT) + i,
                       result[i], expected[i]));
  endtask

  task automatic clear_counters();
    logic [31:0] data[$];
    logic [31:0] result[$];
    for (int i = 0; i < 4; i++)
      data.push_back(rng.word());
    access(OPCODE_WRITE, 3, ADDR_MALFORMED_COUNT, data, result);
  endtask

  // ---------------------------------------------------------------------------
  // Monitor helpers
  // ---------------------------------------------------------------------------
  task automatic wait_monitor_applied(string when, int limit = 1500);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      read_register(ADDR_MONITOR_STATUS, status);
      if (status[0] && !status[1])
        break;
      wait_cycles(8);
      waited += 12;
      if (waited > limit)
        fail($sformatf("%s: MONITOR_STATUS %08h, settings not applied after %0d cycles", when, status, limit));
    end
  endtask

  task automatic wait_codes(int count, string when, int limit = 1500);
    logic [31:0] status;
    int          first;
    int          waited;
    read_register(ADDR_MONITOR_STATUS, status);
    first  = int'(status[15:8]);
    waited = 0;
    forever begin
      wait_cycles(10);
      waited += 14;
      read_register(ADDR_MONITOR_STATUS, status);
      if (((int'(status[15:8]) - first + 256) % 256) >= count)
        break;
      if (waited > limit)
        fail($sformatf("%s: fewer than %0d monitor codes in %0d cycles (MONITOR_STATUS %08h)", when, count, limit, status));
    end
  endtask

  task automatic check_code(logic [7:0] trim, string when);
    logic [31:0] code;
    read_register(ADDR_MONITOR_CODE, code);
    if (!code[31] || code[7:0] !== trim || code[30:12] !== '0)
      fail($sformatf("%s: MONITOR_CODE %08h, expected valid with trim %02h", when, code, trim));
  endtask

  task automatic set_monitor(logic [7:0] trim, bit enable);
    write_register(ADDR_MONITOR_CONTROL, {23'h0, enable, trim});
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(real offset_ns, real width_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    flush_core_state();
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // Assert the reset only in a cycle in which a reply word and a row are on
  // the pins, so that the forced drop of both is seen.
  task automatic core_reset_when_busy(real offset_ns, real width_ns);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(offset_ns);
      if (cfg_rsp_valid === 1'b1 && host_rd_valid === 1'b1 && dl_valid === 1'b1 && model.in_tlp)
        break;
      waited++;
      if (waited > 400)
        fail("core reset: reply, row data and a TLP were never on the pins together");
    end
    rst_n = 1'b0;
    flush_core_state();
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic await_core_ready();
    int waited;
    waited = 0;
    while (in_reset_window || rst_n !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fail("core never left reset");
    end
  endtask

  task automatic power_on();
    rst_n           = 1'b0;
    mon_rst_n       = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    dl_valid        = 1'b0;
    dl_data         = '0;
    dl_dw_valid     = '0;
    host_hdr_ready  = 1'b0;
    host_rd_req     = 1'b0;
    host_rd_row     = '0;
    host_free_valid = 1'b0;
    host_free_dw    = '0;
    cfg_cmd_valid   = 1'b0;
    cfg_cmd_data    = '0;
    cfg_rsp_ready   = 1'b0;
    flush_core_state();
    running = 1;
    #13.37;
    mon_rst_n = 1'b1;
    #7.0;
    rst_n = 1'b1;
    await_core_ready();
    wait_cycles(4);
  endtask

  task automatic finish_pass();
    if (worst_latency >= 0)
      $display("FIGURE empty_store_latency_cycles %0d", worst_latency);
    $display("run %s: %0d cycles, %0d beats, %0d headers taken, %0d payload DWs, %0d stall cycles",
             test_name, cycle, accepted_beats, headers_taken, model.payload_total, stall_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  logic [31:0] none[$];

  // ---------------------------------------------------------------------------
  // Common stimulus pieces
  // ---------------------------------------------------------------------------
  task automatic ssd_settings();
    logic [63:0] pasids;
    logic [31:0] streams;
    pasids[63:32] = content_rng.word();
    pasids[31:0]  = content_rng.word() | 32'h1;
    streams       = content_rng.word() | 32'h1;
    program_rules(3'd5, 20'hA5A7F, pasids, 8'h5F, streams);
  endtask

  function automatic logic [31:0] request_word(logic [19:0] pasid, bit pasid_valid, logic [3:0] last, logic [3:0] first);
    return {pasid, 3'b000, pasid_valid, last, first};
  endfunction

  function automatic tlp_spec_t plain(tlp_spec_t spec);
    spec.ohc      = 5'd0;
    spec.ts       = 3'd0;
    spec.prefixes = 0;
    return spec;
  endfunction

  function automatic tlp_spec_t three_dw();
    if (content_rng.chance(60))
      return plain(builder.memory_request(0, 0, content_rng.range(1, 16)));
    return plain(builder.completion(0, 1));
  endfunction

  function automatic tlp_spec_t expecting(tlp_spec_t spec, int status, int reason);
    spec.expect_status = status;
    spec.expect_reason = reason;
    return spec;
  endfunction

  function automatic tlp_spec_t at_offset(tlp_spec_t spec, int offset);
    if (spec.kind[5])
      spec.dw3[11:2] = 10'(offset);
    else
      spec.dw2[11:2] = 10'(offset);
    return spec;
  endfunction

  function automatic tlp_spec_t with_ohc_a(tlp_spec_t spec, logic [31:0] word);
    spec.ohc[0] = 1'b1;
    spec.ohc_a  = word;
    return spec;
  endfunction

  function automatic tlp_spec_t with_ohc_c(tlp_spec_t spec, logic [7:0] id);
    spec.ohc[2] = 1'b1;
    spec.ohc_c  = builder.stream_word(id);
    return spec;
  endfunction

  function automatic tlp_spec_t sized(tlp_spec_t spec, int length);
    spec.length_field = builder.length_code(length);
    return spec;
  endfunction

  task automatic plan_whole(int dws);
    for (int left = dws; left > 0; left -= 16)
      plan.push_back(smaller(left, 16));
  endtask

  task automatic pad_to_beat(int used);
    if (used % 16 != 0)
      send_nops(16 - used % 16);
  endtask

  task automatic wait_stall(int length, string when, int limit = 3000);
    int waited;
    waited = 0;
    while (stall_run < length) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: input never stalled for %0d cycles", when, length));
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    real rate;
    ssd_settings();
    set_monitor(8'h3C, 1);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    source_mode           = SOURCE_FULL;
    no_stall_check        = 1;
    model.measure_latency = 1;
    feed_kind             = FEED_SSD;
    wait_cycles(200);

    window_start = cycle;
    window_end   = cycle + 100000;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(500);
      void'(post(OPCODE_READ, 0, ADDR_MONITOR_CODE, none));
      void'(post(OPCODE_READ, 2, ADDR_HEADER_OCCUPANCY, none));
    end
    window_end = cycle;
    feed_kind  = FEED_NONE;
    rate = real'(window_bytes) / (real'(window_end - window_start) * period_ns);
    $display("FIGURE accepted_bytes_per_ns %0.2f", rate);

    drain();
    wait_cycles(20);
    check_counters("workload");
    wait_monitor_applied("workload");
    check_code(8'h3C, "workload");
  endtask

  // ---------------------------------------------------------------------------
  // link_pattern
  // ---------------------------------------------------------------------------
  task automatic run_link_pattern();
    ssd_settings();
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    source_mode           = SOURCE_LINK;
    check_backlog         = 1;
    no_stall_check        = 1;
    model.measure_latency = 1;
    feed_kind             = FEED_MIXED;
    wait_cycles(2500);
    feed_kind = FEED_NONE;
    drain();
    $display("FIGURE link_backlog_max_dws %0d", backlog_max);
    check_counters("link pattern");
  endtask

  // ---------------------------------------------------------------------------
  // latency
  // ---------------------------------------------------------------------------
  task automatic run_latency();
    tlp_spec_t spec;
    bit        choice;
    int        length;

    program_rules(3'd2, 20'h00040, 64'hFFFF_FFFF_FFFF_FFFF, 8'h20, 32'hFFFF_FFFF);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    no_stall_check        = 1;
    model.measure_latency = 1;

    // isolated TLPs, one per beat
    source_mode       = SOURCE_PLAN;
    model.expect_nine = 1;
    for (int i = 0; i < 30; i++) begin
      do begin
        choice = content_rng.chance(50);
        length = content_rng.range(1, 6);
        case (i % 6)
          0:       spec = builder.memory_request(0, i % 4 == 0, length * 10);
          1:       spec = builder.memory_request(1, choice, length);
          2:       spec = builder.completion(1, length);
          3:       spec = builder.message(choice, length % 4 + 1);
          4:       spec = builder.config_request(choice, length > 3);
          default: spec = builder.completion(0, 1);
        endcase
        spec = builder.decorate(spec, 30);
      end while (builder.spec_dws(spec) > 16);
      send(spec);
      plan.push_back(builder.spec_dws(spec));
      for (int gap = 0; gap < 14; gap++)
        plan.push_back(0);
    end
    wait_link_idle();
    wait_cycles(16);

    // payload that ends past a row boundary, then nothing more
    for (int k = 0; k < 6; k++) begin
      spec = plain(builder.memory_request(1, 1, 16 + int'((12 - builder.payload_count % 16 + 16) % 16)));
      spec = at_offset(spec, 0);
      send(spec);
      plan_whole(builder.spec_dws(spec));
      for (int gap = 0; gap < 14; gap++)
        plan.push_back(0);
      spec = at_offset(plain(builder.memory_request(1, 0, 4 + k)), 0);
      send(spec);
      plan.push_back(builder.spec_dws(spec));
      for (int gap = 0; gap < 14; gap++)
        plan.push_back(0);
    end
    wait_link_idle();
    wait_cycles(16);
    model.expect_nine = 0;

    // back-to-back 3-DW TLPs starting 6, 5, 5 and 6 TLPs in consecutive beats
    for (int burst = 0; burst < 4; burst++) begin
      for (int k = 0; k < 22; k++)
        send(three_dw());
      plan.push_back(16);
      plan.push_back(16);
      plan.push_back(16);
      plan.push_back(16);
      plan.push_back(2);
      for (int gap = 0; gap < 20; gap++)
        plan.push_back(0);
    end
    wait_link_idle();
    wait_cycles(16);

    // five starts per beat from an empty store queue, then four per beat
    for (int run = 1; run <= 3; run++) begin
      for (int beat = 0; beat < run; beat++) begin
        if (beat % 2 == 1)
          send_nops(1);
        for (int k = 0; k < 5; k++)
          send(three_dw());
        if (beat % 2 == 0)
          send_nops(1);
        plan.push_back(16);
      end
      for (int beat = 0; beat < 4; beat++) begin
        for (int k = 0; k < 4; k++)
          send(plain(builder.memory_request(0, 1, content_rng.range(1, 32))));
        plan.push_back(16);
      end
      for (int gap = 0; gap < 20; gap++)
        plan.push_back(0);
    end
    wait_link_idle();
    wait_cycles(16);

    // sustained 3-DW, 4-DW and small mixed traffic
    source_mode = SOURCE_FULL;
    for (int k = 0; k < 200; k++)
      send(three_dw());
    wait_link_idle();
    wait_cycles(16);
    for (int k = 0; k < 160; k++)
      send(plain(builder.memory_request(0, 1, content_rng.range(1, 32))));
    wait_link_idle();
    wait_cycles(16);
    for (int k = 0; k < 300; k++)
      send(builder.small_tlp());
    drain();
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------------------
  // framing
  // ---------------------------------------------------------------------------
  task automatic run_framing();
    tlp_spec_t spec;
    int        used;

    program_rules(3'd5, 20'h7A5C0, 64'hFFFF_0000_FFFF_FFFF, 8'hC0, 32'hFFFF_FFFF);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    no_stall_check        = 1;
    model.measure_latency = 1;
    source_mode           = SOURCE_FULL;

    // headers split at every position, next beat present
    for (int offset = 0; offset < 16; offset++) begin
      send_nops(offset);
      spec = builder.memory_request(1, 1, 3);
      spec = with_ohc_a(spec, builder.request_ohc_a(3));
      spec = with_ohc_c(spec, builder.enabled_stream());
      spec.ohc[1]   = 1'b1;
      spec.ohc[4:3] = 2'd3;
      spec.ts       = 3'd2;
      send(spec);
      used = offset + builder.spec_dws(spec);
      for (int k = 0; k < 3; k++) begin
        spec = three_dw();
        send(spec);
        used += 3;
      end
      pad_to_beat(used);
    end
    wait_link_idle();
    wait_cycles(20);

    // header split before an idle gap, then completed in a later beat
    source_mode = SOURCE_PLAN;
    for (int gap = 1; gap <= 7; gap += 3) begin
      for (int crowded = 0; crowded < 2; crowded++) begin
        for (int k = 0; k < 3; k++)
          send(three_dw());
        send_nops(3);
        spec = builder.memory_request(0, 1, 8);
        spec = with_ohc_a(spec, builder.request_ohc_a(8));
        spec = with_ohc_c(spec, builder.enabled_stream());
        spec.ohc[1] = 1'b1;
        spec.ts     = 3'd0;
        send(spec);
        if (crowded == 1) begin
          for (int k = 0; k < 4; k++)
            send(three_dw());
          send_nops(1);
        end else begin
          send_nops(13);
        end
        plan.push_back(16);
        for (int k = 0; k < gap; k++)
          plan.push_back(0);
        plan.push_back(16);
        for (int k = 0; k < 16; k++)
          plan.push_back(0);
      end
    end
    wait_link_idle();

    // header split from a full beat into a short beat that lacks its rest
    for (int four = 0; four < 2; four++) begin
      for (int rest = 2; rest <= 5 + four; rest++) begin
        for (int next = 1; next < rest; next++) begin
          send_nops(16 - (6 + four - rest));
          spec = plain(builder.memory_request(0, four, 2));
          spec = with_ohc_a(spec, builder.request_ohc_a(2));
          spec = with_ohc_c(spec, builder.enabled_stream());
          spec.ohc[1] = 1'b1;
          send(spec);
          send(three_dw());
          plan.push_back(16);
          plan.push_back(next);
          for (int k = 0; k < 3; k++)
            plan.push_back(0);
          plan_whole(rest - next + 3);
          for (int k = 0; k < 16; k++)
            plan.push_back(0);
        end
      end
    end
    wait_link_idle();

    // one header spread over three short beats, then single DWs
    for (int variant = 0; variant < 2; variant++) begin
      spec = builder.memory_request(1, 1, 2);
      spec = with_ohc_a(spec, builder.request_ohc_a(2));
      spec = with_ohc_c(spec, builder.enabled_stream());
      spec.prefixes = 2;
      spec.ts       = 3'd3;
      send(spec);
      if (variant == 0) begin
        plan.push_back(3);
        plan.push_back(0);
        plan.push_back(3);
        plan.push_back(0);
        plan.push_back(0);
        plan.push_back(3);
        plan.push_back(16);
      end else begin
        for (int k = 0; k < builder.spec_dws(spec); k++) begin
          plan.push_back(1);
          plan.push_back(0);
        end
      end
      for (int k = 0; k < 16; k++)
        plan.push_back(0);
    end
    wait_link_idle();

    // NOP runs, NOPs inside prefix runs and prefix runs across beats
    source_mode = SOURCE_FULL;
    send_nops(40);
    for (int k = 0; k < 12; k++) begin
      spec = three_dw();
      spec.prefixes         = content_rng.range(0, 4);
      spec.nops_in_prefixes = content_rng.range(1, 6);
      send(spec);
    end
    send_nops(37);
    for (int k = 0; k < 20; k++) begin
      spec = builder.ssd_tlp();
      if (builder.spec_dws(spec) > 64)
        spec = sized(spec, 8);
      spec.prefixes         = content_rng.range(0, 3);
      spec.nops_in_prefixes = content_rng.range(0, 2);
      send(spec);
    end
    wait_link_idle();
    wait_cycles(20);

    // beats starting more than four TLPs, with NOPs and prefixes between
    for (int k = 0; k < 120; k++) begin
      spec = three_dw();
      if (content_rng.chance(10))
        send_nops(1);
      if (content_rng.chance(10))
        spec.prefixes = 1;
      send(spec);
    end
    wait_link_idle();
    wait_cycles(20);

    // prefix counts up to eight
    for (int count = 0; count <= 8; count++) begin
      spec = plain(builder.memory_request(0, 0, 4));
      spec.prefixes = count;
      if (count > 4)
        spec = expecting(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
      else
        spec = expecting(spec, STATUS_GOOD, 0);
      send(spec);
    end

    // prefixes ending a beat, in full and in short beats
    for (int count = 1; count <= 4; count++) begin
      for (int nop_last = 0; nop_last < 2; nop_last++) begin
        send_nops((32 - (builder.stream.size() % 16) - count - nop_last) % 16);
        spec = plain(builder.memory_request(0, 1, 2));
        for (int k = 0; k < count; k++)
          builder.stream.push_back(builder.prefix_word());
        if (nop_last)
          send_nops(1);
        builder.append(spec);
        builder.intents[builder.intents.size() - 1].spec.prefixes = count;
      end
    end
    wait_link_idle();
    wait_cycles(20);
    source_mode = SOURCE_PLAN;
    for (int count = 1; count <= 5; count++) begin
      for (int k = 0; k < count; k++)
        builder.stream.push_back(builder.prefix_word());
      spec = plain(builder.memory_request(0, 0, 1));
      builder.append(spec);
      builder.intents[builder.intents.size() - 1].spec.prefixes = count;
      plan.push_back(count);
      plan.push_back(0);
      plan.push_back(0);
      plan.push_back(3);
      for (int k = 0; k < 16; k++)
        plan.push_back(0);
    end
    wait_link_idle();

    // payload that ends one DW before the end of a short beat, then a NOP or a prefix
    for (int count = 4; count <= 15; count++) begin
      for (int closing = 0; closing < 2; closing++) begin
        send(plain(builder.memory_request(1, 0, count + 12)));
        spec = three_dw();
        if (closing == 0) begin
          send_nops(1);
          send(spec);
        end else begin
          builder.stream.push_back(builder.prefix_word());
          builder.append(spec);
          builder.intents[builder.intents.size() - 1].spec.prefixes = 1;
        end
        plan.push_back(16);
        plan.push_back(count);
        plan.push_back(3);
        for (int k = 0; k < 16; k++)
          plan.push_back(0);
      end
    end
    wait_link_idle();

    // every OHC code on 3-DW and 4-DW bases
    source_mode = SOURCE_FULL;
    for (int code = 0; code < 32; code++) begin
      for (int four = 0; four < 2; four++) begin
        spec = plain(four ? builder.memory_request(1, 1, 2) : builder.memory_request(0, 0, 1));
        spec.ohc = 5'(code);
        if (code[0])
          spec.ohc_a = builder.request_ohc_a(four ? 2 : 1);
        if (code[2]) begin
          spec.ohc_c = builder.stream_word(builder.enabled_stream());
          spec.ts    = 3'(content_rng.below(4));
        end else begin
          spec.ts = 3'(content_rng.below(2));
        end
        spec = expecting(spec, STATUS_GOOD, 0);
        send(spec);
      end
    end
    wait_link_idle();
    wait_cycles(20);

    // reserved Type and TS codes, each followed by a good TLP
    for (int code = 0; code < 256; code++) begin
      if (type_class(8'(code)) != CLASS_RESERVED)
        continue;
      spec = builder.blank(8'(code));
      spec.length_field = 10'(content_rng.range(1, 8));
      spec.ohc          = 5'(content_rng.below(32));
      spec.ts           = 3'(content_rng.below(8));
      if (content_rng.chance(20))
        spec.prefixes = content_rng.range(1, 3);
      send(spec);
      send(three_dw());
    end
    for (int code = 4; code < 8; code++) begin
      spec = builder.completion(1, content_rng.range(1, 8));
      spec = with_ohc_c(spec, builder.enabled_stream());
      spec.ts = 3'(code);
      send(expecting(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE));
      send(expecting(plain(builder.memory_request(1, 1, 4)), STATUS_GOOD, 0));
    end
    wait_link_idle();
    wait_cycles(30);

    // a split MWr and 4-DW read before a beat of four 3-DW TLPs, at full rate
    for (int repeat_count = 0; repeat_count < 12; repeat_count++) begin
      send(plain(builder.memory_request(1, 1, 9)));
      send(plain(builder.memory_request(0, 1, 4)));
      for (int k = 0; k < 4; k++)
        send(three_dw());
      send_nops(3);
      send(plain(builder.memory_request(1, 0, 13)));
    end
    drain();
    check_counters("framing");
  endtask

  // ---------------------------------------------------------------------------
  // rules
  // ---------------------------------------------------------------------------
  task automatic rule_case(tlp_spec_t spec, int status, int reason);
    send(expecting(spec, status, reason));
  endtask

  task automatic run_rules();
    tlp_spec_t   spec;
    logic [19:0] base;
    int          limit;

    base = 20'h12340;
    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    source_mode = SOURCE_FULL;

    // length
    rule_case(at_offset(plain(builder.memory_request(1, 0, 65)), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(at_offset(plain(builder.memory_request(1, 1, 64)), 0), STATUS_GOOD, 0);
    rule_case(plain(builder.completion(1, 65)), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(plain(builder.completion(1, 64)), STATUS_GOOD, 0);
    rule_case(plain(builder.message(1, 65)), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(sized(with_ohc_a(plain(builder.io_request(0)), request_word(0, 0, 4'hF, 4'hF)), 2), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(with_ohc_a(plain(builder.io_request(1)), request_word(0, 0, 4'h0, 4'h3)), STATUS_GOOD, 0);
    rule_case(sized(with_ohc_a(plain(builder.config_request(1, 0)), request_word(0, 0, 4'hF, 4'hF)), 2), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(with_ohc_a(plain(builder.config_request(0, 1)), request_word(0, 0, 4'h0, 4'hF)), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(0, 0), 3), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(sized(builder.atomic(0, 1), 2), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(0, 0), 1), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(1, 1), 4), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(sized(builder.atomic(1, 0), 1), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(2, 0), 1), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(sized(builder.atomic(2, 1), 2), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(2, 0), 4), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(2, 1), 8), STATUS_GOOD, 0);
    rule_case(sized(builder.atomic(2, 0), 6), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(sized(builder.atomic(2, 1), 16), STATUS_MALFORMED, MALFORMED_LENGTH);

    // byte enables
    rule_case(with_ohc_a(plain(builder.memory_request(0, 0, 1)), request_word(0, 0, 4'h1, 4'hF)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    rule_case(with_ohc_a(plain(builder.memory_request(0, 0, 1)), request_word(0, 0, 4'h0, 4'h0)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(at_offset(plain(builder.memory_request(0, 1, 4)), 0), request_word(0, 0, 4'hF, 4'h0)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    rule_case(with_ohc_a(at_offset(plain(builder.memory_request(1, 1, 4)), 0), request_word(0, 0, 4'h0, 4'hF)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    rule_case(with_ohc_a(at_offset(plain(builder.memory_request(1, 0, 2)), 0), request_word(0, 0, 4'h1, 4'h8)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(plain(builder.io_request(0)), request_word(0, 0, 4'h3, 4'hF)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    rule_case(with_ohc_a(plain(builder.config_request(0, 0)), request_word(0, 0, 4'h2, 4'h1)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    rule_case(with_ohc_a(plain(builder.config_request(0, 0)), request_word(0, 0, 4'h0, 4'h0)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(sized(builder.atomic(0, 0), 2), request_word(0, 0, 4'h0, 4'h0)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(plain(builder.message(0, 1)), request_word(0, 0, 4'h0, 4'h0)), STATUS_GOOD, 0);

    // 4 KB crossing
    rule_case(at_offset(plain(builder.memory_request(0, 0, 4)), 1020), STATUS_GOOD, 0);
    rule_case(at_offset(plain(builder.memory_request(0, 0, 5)), 1020), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    rule_case(at_offset(plain(builder.memory_request(0, 1, 2)), 1023), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    spec = at_offset(plain(builder.memory_request(0, 1, 2)), 0);
    spec.dw2[11:2] = 10'h3FF;
    rule_case(spec, STATUS_GOOD, 0);
    rule_case(at_offset(plain(builder.memory_request(0, 0, 1024)), 0), STATUS_GOOD, 0);
    rule_case(at_offset(plain(builder.memory_request(0, 0, 1024)), 1), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    rule_case(at_offset(plain(builder.memory_request(1, 0, 30)), 1000), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);

    // prefixes
    spec = plain(builder.memory_request(0, 0, 1));
    spec.prefixes = 4;
    rule_case(spec, STATUS_GOOD, 0);
    spec.prefixes = 5;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
    spec.prefixes = 8;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);

    // trailer against OHC-C
    spec = plain(builder.memory_request(0, 0, 1));
    spec.ts = 3'd2;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
    spec.ts = 3'd3;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
    spec.ts = 3'd1;
    rule_case(spec, STATUS_GOOD, 0);
    spec = with_ohc_c(plain(builder.completion(0, 1)), 8'hB2);
    spec.ts = 3'd3;
    rule_case(spec, STATUS_GOOD, 0);

    // OHC-A missing
    rule_case(plain(builder.config_request(0, 0)), STATUS_MALFORMED, MALFORMED_NO_OHC_A);
    rule_case(plain(builder.io_request(1)), STATUS_MALFORMED, MALFORMED_NO_OHC_A);

    // reserved types
    for (int i = 0; i < 10; i++) begin
      case (i)
        0:       spec = builder.blank(8'h01);
        1:       spec = builder.blank(8'h21);
        2:       spec = builder.blank(8'h38);
        3:       spec = builder.blank(8'h41);
        4:       spec = builder.blank(8'h7F);
        5:       spec = builder.blank(8'hA0);
        6:       spec = builder.blank(8'hFF);
        7:       spec = builder.blank(8'h6F);
        8:       spec = builder.blank(8'h4F);
        default: spec = builder.blank(8'h2F);
      endcase
      spec.length_field = 10'(content_rng.range(1, 8));
      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
    end

    // TS codes 4 to 7
    spec = plain(builder.memory_request(0, 0, 1));
    spec.ts = 3'd4;
    rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);
    spec = plain(builder.completion(1, 2));
    spec.ts = 3'd5;
    rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);
    spec = with_ohc_c(plain(builder.completion(0, 1)), 8'hA0);
    spec.ts = 3'd7;
    rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);

    // PASID
    spec = plain(builder.memory_request(0, 1, 1));
    rule_case(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'h0, 4'hF)), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    rule_case(with_ohc_a(spec, request_word({base[19:6], 6'd4}, 1, 4'h0, 4'hF)), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    rule_case(with_ohc_a(spec, request_word({base[19:6], 6'd3}, 1, 4'h0, 4'hF)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(spec, request_word({base[19:6], 6'd63}, 1, 4'h0, 4'hF)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(spec, request_word({base[19:6], 6'd32}, 1, 4'h0, 4'hF)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(spec, request_word({base[19:6], 6'd62}, 1, 4'h0, 4'hF)), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    rule_case(with_ohc_a(spec, request_word({14'h0123, 6'd4}, 0, 4'h0, 4'hF)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(plain(builder.completion(0, 1)), request_word({14'h0123, 6'd4}, 1, 4'h0, 4'hF)), STATUS_GOOD, 0);
    rule_case(with_ohc_a(plain(builder.message(1, 2)), request_word({base[19:6], 6'd5}, 1, 4'h0, 4'hF)), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    rule_case(with_ohc_a(sized(builder.atomic(2, 0), 4), request_word({base[19:6], 6'd40}, 1, 4'h0, 4'h0)), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    rule_case(with_ohc_a(plain(builder.io_request(0)), request_word({base[19:6], 6'd8}, 1, 4'h0, 4'hF)), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);

    // stream IDs
    spec = plain(builder.completion(0, 1));
    rule_case(with_ohc_c(spec, 8'h1F), STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    rule_case(with_ohc_c(spec, 8'hA1), STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    rule_case(with_ohc_c(spec, 8'hA0), STATUS_GOOD, 0);
    rule_case(with_ohc_c(spec, 8'hA8), STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    rule_case(with_ohc_c(spec, 8'hB2), STATUS_GOOD, 0);
    rule_case(with_ohc_c(spec, 8'hBB), STATUS_GOOD, 0);
    rule_case(with_ohc_c(spec, 8'hBF), STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    rule_case(with_ohc_c(plain(builder.memory_request(1, 1, 2)), 8'h60), STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);

    // precedence
    spec = with_ohc_a(at_offset(plain(builder.memory_request(0, 0, 5)), 1020), request_word(0, 0, 4'hF, 4'h0));
    rule_case(spec, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    rule_case(sized(plain(builder.io_request(0)), 2), STATUS_MALFORMED, MALFORMED_LENGTH);
    spec = builder.blank(8'h01);
    spec.prefixes = 5;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
    spec = plain(builder.memory_request(0, 0, 1));
    spec.ts = 3'd6;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
    spec = builder.blank(8'hA4);
    spec.ts = 3'd4;
    rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
    spec = with_ohc_a(plain(builder.memory_request(0, 1, 1)), request_word({14'h0123, 6'd1}, 1, 4'h0, 4'hF));
    rule_case(with_ohc_c(spec, 8'h1F), STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    rule_case(at_offset(plain(builder.memory_request(1, 0, 65)), 1000), STATUS_MALFORMED, MALFORMED_LENGTH);
    spec = plain(builder.completion(1, 70));
    spec.ts = 3'd5;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_LENGTH);
    spec = with_ohc_c(at_offset(plain(builder.memory_request(0, 0, 8)), 1020), 8'h1F);
    rule_case(spec, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    drain();
    check_counters("rules");

    // every MAX_PAYLOAD code at its limit
    for (int code = 0; code < 8; code++) begin
      program_rules(3'(code), base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
      limit = (code > 5) ? 1024 : (32 << code);
      rule_case(plain(builder.completion(1, limit)), STATUS_GOOD, 0);
      if (limit < 1024) begin
        rule_case(plain(builder.completion(1, limit + 1)), STATUS_MALFORMED, MALFORMED_LENGTH);
        rule_case(at_offset(plain(builder.memory_request(1, 1, limit + 1)), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
      end
      drain();
    end

    // discarded beats between good ones
    source_mode = SOURCE_PLAN;
    for (int k = 0; k < 40; k++)
      send(three_dw());
    plan = '{16, -1, 16, 0, -1, -1, 16, 16, -1, 16, 16, 0, -1, 16, 16};
    wait_link_idle();

    // returns larger than the occupancy
    drain();
    inject_free_amount = 1;
    inject_free        = 1;
    wait_cycles(4);
    inject_free_amount = 4095;
    inject_free        = 1;
    wait_cycles(4);
    check_counters("rules, counters");
    clear_counters();
    check_counters("rules, counters cleared");

    // every RC counter driven past 0xFFFF, several tagged TLPs a cycle
    cycle_limit = 300000;
    source_mode = SOURCE_FULL;
    free_flood  = COUNTER_LIMIT + 40;
    for (int k = 0; k < 2 * (COUNTER_LIMIT + 40); k++) begin
      if (k % 2 == 0)
        send(expecting(plain(builder.config_request(0, 0)), STATUS_MALFORMED, MALFORMED_NO_OHC_A));
      else
        send(expecting(builder.blank(8'h01), STATUS_UNSUPPORTED, UNSUPPORTED_TYPE));
      while (builder.stream.size() > 256)
        @(negedge clk);
    end
    drain(80000);
    source_mode = SOURCE_PLAN;
    for (int k = 0; k < COUNTER_LIMIT + 40; k++)
      plan.push_back(-1);
    wait_link_idle(80000);
    while (free_flood > 0)
      @(negedge clk);
    wait_cycles(4);
    if (model.malformed_count - malformed_cleared <= COUNTER_LIMIT ||
        model.unsupported_count - unsupported_cleared <= COUNTER_LIMIT ||
        link_errors - link_errors_cleared <= COUNTER_LIMIT || host_errors - host_errors_cleared <= COUNTER_LIMIT)
      fail("bench error: counters not driven past 0xFFFF");
    check_counters("rules, counters saturated");

    // counting again after a clear
    clear_counters();
    check_counters("rules, saturated counters cleared");
    source_mode = SOURCE_FULL;
    send(expecting(plain(builder.config_request(1, 1)), STATUS_MALFORMED, MALFORMED_NO_OHC_A));
    send(expecting(builder.blank(8'h21), STATUS_UNSUPPORTED, UNSUPPORTED_TYPE));
    drain();
    source_mode = SOURCE_PLAN;
    plan = '{-1, 0, -1};
    inject_free_amount = 4095;
    inject_free        = 1;
    wait_link_idle();
    wait_cycles(4);
    check_counters("rules, counters after saturation");
  endtask

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    logic [31:0] value;
    config_packet replies[$];

    program_rules(3'd3, 20'h00000, 64'h0, 8'h00, 32'h0);
    source_mode    = SOURCE_FULL;
    no_stall_check = 1;

    // random host
    set_host(HOST_RANDOM, HOST_RANDOM, HOST_RANDOM);
    header_percent = 50;
    read_percent   = 60;
    free_percent   = 40;
    random_rows    = 1;
    feed_kind      = FEED_MIXED;
    wait_cycles(600);

    // ready toggling every cycle, reply ready toggling
    set_host(HOST_TOGGLE, HOST_ALWAYS, HOST_ALWAYS);
    random_rows = 0;
    feed_kind   = FEED_SMALL;
    reply_mode  = HOST_TOGGLE;
    for (int k = 0; k < 12; k++)
      replies.push_back(post(OPCODE_READ, 15, ADDR_ID, none));
    wait_cycles(600);
    foreach (replies[k])
      await(replies[k]);
    reply_mode = HOST_ALWAYS;
    drain();

    // header store filled by a host that takes nothing
    set_host(HOST_NEVER, HOST_ALWAYS, HOST_ALWAYS);
    for (int k = 0; k < 420; k++)
      send(three_dw());
    wait_stall(40, "header store full");
    read_register(ADDR_HEADER_OCCUPANCY, value);
    if (value !== 32'(model.headers.size()) || model.headers.size() > HEADER_ENTRIES)
      fail($sformatf("HEADER_OCCUPANCY %0d with %0d headers waiting", value, model.headers.size()));
    if (dl_ready !== 1'b0)
      fail("dl_ready high with the header store full");
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    drain();

    // data buffer filled by a host that frees nothing
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_NEVER);
    for (int k = 0; k < 3; k++)
      send(at_offset(plain(builder.memory_request(1, 1, 1024)), 0));
    wait_stall(40, "data buffer full");
    wait_cycles(10);
    read_register(ADDR_DATA_OCCUPANCY, value);
    if (value !== 32'(pointer_abs - freed) || pointer_abs - freed > DATA_DWS)
      fail($sformatf("DATA_OCCUPANCY %0d with pointer %0d and %0d freed", value, pointer_abs, freed));

    // oversize returns are ignored and counted
    inject_free_amount = int'(pointer_abs - freed) + 1;
    inject_free        = 1;
    wait_cycles(4);
    inject_free_amount = 4095;
    inject_free        = 1;
    wait_cycles(4);
    free_mode = HOST_ALWAYS;

    // returns that meet payload writes in the same cycle
    for (int k = 0; k < 3; k++)
      send(at_offset(plain(builder.memory_request(1, 1, 1024)), 0));
    for (int k = 0; k < 12; k++) begin
      wait_cycles(9);
      inject_free_amount = int'(pointer_abs - freed) + ((k % 4 == 0) ? 0 : (k % 4 == 1) ? 5 : (k % 4 == 2) ? 17 : 40);
      inject_free        = 1;
    end

    // everything random
    set_host(HOST_RANDOM, HOST_RANDOM, HOST_RANDOM);
    header_percent = 30;
    random_rows    = 1;
    feed_kind      = FEED_ANY;
    wait_cycles(800);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    random_rows = 0;
    drain();
    wait_cycles(10);
    check_counters("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // config
  // ---------------------------------------------------------------------------
  task automatic run_config();
    logic [31:0]  data[$];
    logic [31:0]  result[$];
    logic [31:0]  value;
    logic [31:0]  first;
    config_packet packet;
    config_packet batch[$];
    int           lower;
    int           upper;
    int           count;
    int           address;
    logic [7:0]   trim;
    logic [31:0]  previous;
    bit           have_previous;
    bit           seen_new;

    // reset values
    access(OPCODE_READ, 15, ADDR_ID, none, result);
    for (int i = 8; i <= 13; i++)
      if (result[i] !== 32'h0)
        fail($sformatf("register %02h reads %08h after reset", i, result[i]));
    if (result[15][31] !== 1'b0)
      fail($sformatf("MONITOR_CODE %08h valid with the monitor never enabled", result[15]));
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[2] !== 1'b1 || value[15:8] !== 8'h00 || value[31:16] !== 16'h0 || value[7:3] !== 5'h0)
      fail($sformatf("MONITOR_STATUS %08h after reset", value));

    // every opcode
    for (int opcode = 0; opcode < 16; opcode++) begin
      data.delete();
      count   = content_rng.below(6);
      address = (opcode == int'(OPCODE_WRITE)) ? 2 : content_rng.below(17 - count);
      for (int i = 0; i <= count; i++)
        data.push_back(content_rng.word());
      void'(post(4'(opcode), count, 8'(address), data));
      void'(post(OPCODE_READ, 0, ADDR_ID, none));
    end
    wait_cycles(200);

    // bursts of 1 to 16 words
    for (int words = 1; words <= 16; words++) begin
      access(OPCODE_READ, words - 1, 8'h00, none, result);
      access(OPCODE_READ, words - 1, 8'(18 - words), none, result);
    end
    access(OPCODE_READ, 15, 8'h20, none, result);
    access(OPCODE_READ, 15, 8'hF0, none, result);
    access(OPCODE_READ, 0, 8'h11, none, result);
    for (int words = 1; words <= 6; words++) begin
      data.delete();
      for (int i = 0; i < words; i++)
        data.push_back(content_rng.word());
      access(OPCODE_WRITE, words - 1, 8'h02, data, result);
      access(OPCODE_READ, 15, 8'h00, none, result);
    end

    // read-only words and address errors in write bursts
    data.delete();
    for (int i = 0; i < 16; i++)
      data.push_back(content_rng.word());
    data[0]  = 32'hFFFF_FFFF;
    data[13] = 32'h0000_0000;
    access(OPCODE_WRITE, 15, 8'h01, data, result);
    access(OPCODE_READ, 15, 8'h00, none, result);
    data.delete();
    for (int i = 0; i < 6; i++)
      data.push_back(content_rng.word());
    data[0] = 32'h0000_0011;
    access(OPCODE_WRITE, 5, 8'h0E, data, result);
    access(OPCODE_WRITE, 3, 8'h40, data, result);
    access(OPCODE_WRITE, 2, 8'h05, data, result);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_HEADER_OCCUPANCY, 32'hFF);
    write_register(ADDR_DATA_OCCUPANCY, 32'hFF);
    write_register(ADDR_MONITOR_CODE, 32'hFFFF_FFFF);
    write_register(ADDR_MONITOR_STATUS, 32'hFFFF_FFFF);
    access(OPCODE_READ, 15, 8'h00, none, result);
    if (result[12] !== 32'h0 || result[13] !== 32'h0)
      fail("occupancy registers changed by a write");

    // reply ready toggling, random, and gaps between command words
    reply_mode = HOST_TOGGLE;
    for (int k = 0; k < 8; k++)
      batch.push_back(post(OPCODE_READ, 15, 8'h00, none));
    foreach (batch[k])
      await(batch[k]);
    batch.delete();
    reply_mode          = HOST_RANDOM;
    command_gap_percent = 40;
    for (int k = 0; k < 8; k++) begin
      data.delete();
      data.push_back(content_rng.word());
      data.push_back(content_rng.word());
      batch.push_back(post(OPCODE_WRITE, 1, 8'h04, data));
      batch.push_back(post(OPCODE_READ, 15, 8'h00, none));
      batch.push_back(post(4'hC, 0, 8'h00, none));
    end
    foreach (batch[k])
      await(batch[k]);
    batch.delete();
    reply_mode          = HOST_ALWAYS;
    command_gap_percent = 0;

    // receive enable
    program_rules(3'd5, 20'h0, 64'h0, 8'h0, 32'h0);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    source_mode = SOURCE_FULL;
    feed_kind   = FEED_SSD;
    wait_cycles(60);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    wait_cycles(5);
    lower = int'(accepted_beats);
    wait_cycles(80);
    if (int'(accepted_beats) != lower)
      fail("beats accepted while CONTROL bit 0 is 0");
    write_register(ADDR_CONTROL, 32'h1);
    wait_cycles(100);
    drain();

    // counter cleared while it counts
    program_rules(3'd0, 20'h0, 64'h0, 8'h0, 32'h0);
    log_malformed = 1;
    malformed_accept.delete();
    malformed_seen.delete();
    for (int k = 0; k < 600; k++)
      send(with_ohc_a(at_offset(plain(builder.memory_request(0, 0, 4)), 0), request_word(0, 0, 4'hF, 4'h0)));
    wait_cycles(60);
    data.delete();
    data.push_back(32'h0);
    packet = post(OPCODE_WRITE, 0, ADDR_MALFORMED_COUNT, data);
    await(packet);
    drain();
    log_malformed = 0;
    read_register(ADDR_MALFORMED_COUNT, value);
    lower = 0;
    upper = 0;
    foreach (malformed_accept[k]) begin
      if (malformed_accept[k] >= packet.reply_cycle)
        lower++;
      if (malformed_seen[k] >= packet.taken_cycle)
        upper++;
    end
    if (int'(value) < lower || int'(value) > upper)
      fail($sformatf("MALFORMED_COUNT %0d after a clear while counting, expected %0d to %0d", value, lower, upper));
    malformed_cleared = model.malformed_count - int'(value);
    check_counters("config, counter cleared while counting");

    // monitor trim and enable
    set_monitor(8'h5A, 1);
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[1] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("MONITOR_STATUS %08h right after a MONITOR_CONTROL write, expected pending", value));
    wait_monitor_applied("config");
    wait_codes(2, "config");
    check_code(8'h5A, "config");
    read_register(ADDR_MONITOR_CODE, first);
    wait_cycles(60);
    read_register(ADDR_MONITOR_CODE, value);
    if (value[11:8] === first[11:8])
      fail($sformatf("monitor sample count did not advance (%08h, %08h)", first, value));

    // a write while a transfer is under way
    data.delete();
    data.push_back(32'h0000_0111);
    batch.push_back(post(OPCODE_WRITE, 0, ADDR_MONITOR_CONTROL, data));
    data.delete();
    data.push_back(32'h0000_01C3);
    batch.push_back(post(OPCODE_WRITE, 0, ADDR_MONITOR_CONTROL, data));
    foreach (batch[k])
      await(batch[k]);
    batch.delete();
    wait_monitor_applied("config, write during a transfer");
    wait_codes(2, "config, write during a transfer");
    check_code(8'hC3, "config, write during a transfer");

    // disabled monitor sends no codes
    set_monitor(8'hC3, 0);
    wait_monitor_applied("config, disable");
    wait_cycles(60);
    read_register(ADDR_MONITOR_STATUS, first);
    wait_cycles(200);
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[15:8] !== first[15:8])
      fail($sformatf("codes still arrive with the monitor disabled (%08h, %08h)", first, value));

    // disable with a new trim, swept against the code cadence
    // Trim and enable are applied as one pair, so the last code before the
    // disable must still carry the old trim.
    for (int k = 0; k < 12; k++) begin
      trim = 8'h40 + 8'(k);
      set_monitor(trim, 1);
      wait_monitor_applied("config, enable before a disable");
      wait_codes(1, "config, enable before a disable");
      wait_cycles(3 * k);
      set_monitor(~trim, 0);
      wait_monitor_applied("config, disable with a new trim");
      wait_cycles(40);
      read_register(ADDR_MONITOR_CODE, value);
      if (!value[31] || value[7:0] !== trim || value[30:12] !== '0)
        fail($sformatf("MONITOR_CODE %08h after a disable that wrote trim %02h, expected the last code at trim %02h",
                       value, ~trim, trim));
    end

    // code reads racing code arrivals and a trim change
    set_monitor(8'h5A, 1);
    wait_monitor_applied("config, trim 5A");
    wait_codes(2, "config, trim 5A");
    for (int k = 0; k < 16; k++)
      batch.push_back(post(OPCODE_READ, 0, ADDR_MONITOR_CODE, none));
    data.delete();
    data.push_back(32'h0000_01A5);
    batch.push_back(post(OPCODE_WRITE, 0, ADDR_MONITOR_CONTROL, data));
    for (int k = 0; k < 64; k++)
      batch.push_back(post(OPCODE_READ, 0, ADDR_MONITOR_CODE, none));

    // every read is one whole code, old or new
    have_previous = 0;
    seen_new      = 0;
    foreach (batch[k]) begin
      await(batch[k]);
      if (batch[k].opcode != OPCODE_READ)
        continue;
      value = batch[k].read_data[0];
      if (!value[31] || value[30:12] !== '0 || (value[7:0] !== 8'h5A && value[7:0] !== 8'hA5))
        fail($sformatf("MONITOR_CODE %08h read while codes arrive, not a whole code at trim 5A or A5", value));
      if (seen_new && value[7:0] === 8'h5A)
        fail($sformatf("MONITOR_CODE %08h at trim 5A after a code at trim A5", value));
      if (have_previous && value[11:8] === previous[11:8] && value !== previous)
        fail($sformatf("MONITOR_CODE %08h follows %08h with the same sample count", value, previous));
      seen_new      = seen_new || value[7:0] === 8'hA5;
      previous      = value;
      have_previous = 1;
    end
    batch.delete();
    wait_monitor_applied("config, trim A5");
    wait_codes(2, "config, trim A5");
    check_code(8'hA5, "config, trim A5");
    check_counters("config");
  endtask

  // ---------------------------------------------------------------------------
  // core_reset
  // ---------------------------------------------------------------------------
  task automatic core_reset_at_monitor(real phase_ns, real width_ns);
    @(posedge mon_clk);
    #(phase_ns);
    rst_n = 1'b0;
    flush_core_state();
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic run_core_reset();
    config_packet burst;
    config_packet first;
    config_packet trim_write;
    logic [31:0]  data[$];
    logic [31:0]  result[$];
    logic [31:0]  value;
    logic [31:0]  earlier;
    int           waited;
    real          offsets[3];
    real          widths[3];
    logic [7:0]   trim;

    offsets = '{0.13, 0.37, 0.81};
    widths  = '{2.3, 4.6, 7.9};

    for (int round = 0; round < 3; round++) begin
      ssd_settings();
      set_monitor(8'h77, 1);
      set_host(HOST_RANDOM, HOST_ALWAYS, HOST_RANDOM);
      header_percent = 70;
      free_percent   = 50;
      source_mode    = SOURCE_FULL;
      feed_kind      = FEED_MIXED;
      wait_cycles(150);

      // mid-TLP on the link, mid-reply on cfg, rows being read and freed
      feed_kind = FEED_NONE;
      send(at_offset(plain(builder.memory_request(1, 1, 1024)), 0));
      waited = 0;
      while (!(model.in_tlp && model.payload_left > 200)) begin
        @(negedge clk);
        waited++;
        if (waited > 2000)
          fail("core reset: long write never reached the link");
      end
      reply_mode = HOST_TOGGLE;
      burst      = post(OPCODE_READ, 15, ADDR_ID, none);
      waited     = 0;
      while (burst.words_seen < 3) begin
        @(negedge clk);
        waited++;
        if (waited > 200)
          fail("core reset: burst reply never started");
      end
      core_reset_when_busy(offsets[round], widths[round]);

      // new traffic and accesses waiting for the first cycle out of reset
      reply_mode         = HOST_ALWAYS;
      first              = post(OPCODE_READ, 0, ADDR_ID, none);
      inject_free_amount = 1;
      inject_free        = 1;
      inject_read_row    = 5;
      inject_read        = 1;
      for (int k = 0; k < 30; k++)
        send(builder.ssd_tlp());
      await_core_ready();
      wait_cycles(2);
      if (inject_free || inject_free_cycle != window_end_cycle)
        fail($sformatf("free offered in reset taken in cycle %0d, first cycle out of reset %0d", inject_free_cycle, window_end_cycle));
      await(first);
      if (!burst.aborted)
        fail("reply interrupted by reset was not dropped by the bench");
      set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
      drain();
      access(OPCODE_READ, 15, ADDR_ID, none, result);
      check_counters("after core reset");
      if (host_errors != 1)
        fail("the free offered in reset was not counted as larger than the occupancy");
    end

    // short core resets against mon_clk during a trim handshake
    for (int k = 0; k < 8; k++) begin
      set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
      set_monitor(8'h10 + 8'(k), 1);
      wait_monitor_applied("before short reset");
      data.delete();
      data.push_back({23'h0, 1'b1, 8'h20 + 8'(k)});
      trim_write = post(OPCODE_WRITE, 0, ADDR_MONITOR_CONTROL, data);
      await(trim_write);
      wait_cycles((k % 4) * 4);
      core_reset_at_monitor(0.7 + 1.13 * k, 1.3 + 1.1 * k);
      trim = 8'hE0 + 8'(k);
      if (k % 2 == 0) begin
        data.delete();
        data.push_back({23'h0, 1'b1, trim});
        trim_write = post(OPCODE_WRITE, 0, ADDR_MONITOR_CONTROL, data);
      end
      await_core_ready();
      if (k % 2 == 0) begin
        await(trim_write);
        wait_monitor_applied("after short reset");
        wait_codes(2, "after short reset");
        check_code(trim, "after short reset");
      end else begin
        wait_monitor_applied("after short reset, register at reset value");
        wait_cycles(80);
        read_register(ADDR_MONITOR_STATUS, earlier);
        wait_cycles(150);
        read_register(ADDR_MONITOR_STATUS, value);
        if (value[15:8] !== earlier[15:8])
          fail($sformatf("monitor still sends codes after a core reset cleared its enable (%08h, %08h)", earlier, value));
        read_register(ADDR_MONITOR_CODE, value);
        if (value[31] && value[7:0] !== 8'h10 + 8'(k) && value[7:0] !== 8'h20 + 8'(k))
          fail($sformatf("MONITOR_CODE %08h after a core reset, trim never ran with the monitor enabled", value));
      end
    end

    // core reset while the monitor clock is held with the trim acknowledge high
    set_monitor(8'h4B, 1);
    wait_monitor_applied("before held monitor clock");
    monitor_clock_held = 1;
    wait_cycles(20);
    set_monitor(8'hB4, 1);
    waited = 0;
    forever begin
      monitor_clock_steps = 1;
      wait_cycles(30);
      read_register(ADDR_MONITOR_STATUS, value);
      if (value[0])
        break;
      waited++;
      if (waited > 12)
        fail($sformatf("trim never acknowledged with the monitor clock stepped (MONITOR_STATUS %08h)", value));
    end

    // The acknowledge stays high until the monitor clock runs again, so the
    // reset values must wait for it, long after the 64-cycle hold-off.
    core_reset(0.41, 2.7);
    await_core_ready();
    wait_cycles(200);
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("MONITOR_STATUS %08h with the monitor clock held since before the core reset, expected pending and not applied", value));
    monitor_clock_held = 0;
    wait_monitor_applied("after held monitor clock");
    wait_cycles(80);
    read_register(ADDR_MONITOR_STATUS, earlier);
    wait_cycles(150);
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[15:8] !== earlier[15:8])
      fail($sformatf("monitor still sends codes after a core reset under a held monitor clock (%08h, %08h)", earlier, value));
    set_monitor(8'h6D, 1);
    wait_monitor_applied("after held monitor clock, new trim");
    wait_codes(2, "after held monitor clock, new trim");
    check_code(8'h6D, "after held monitor clock, new trim");
    check_counters("core reset");
  endtask

  // ---------------------------------------------------------------------------
  // monitor_reset
  // ---------------------------------------------------------------------------
  task automatic monitor_pulse(real phase_ns, real width_ns);
    @(posedge mon_clk);
    #(phase_ns);
    mon_rst_n = 1'b0;
    #(width_ns);
    mon_rst_n = 1'b1;
  endtask

  task automatic run_monitor_reset();
    logic [31:0]  value;
    logic [31:0]  data[$];
    config_packet packet;

    ssd_settings();
    set_monitor(8'h9C, 1);
    wait_monitor_applied("monitor reset, start");
    wait_codes(2, "monitor reset, start");
    check_code(8'h9C, "monitor reset, start");

    set_host(HOST_RANDOM, HOST_RANDOM, HOST_RANDOM);
    header_percent = 60;
    read_percent   = 70;
    free_percent   = 50;
    source_mode    = SOURCE_RANDOM;
    gap_percent    = 10;
    short_percent  = 10;
    bad_percent    = 2;
    feed_kind      = FEED_MIXED;
    wait_cycles(100);

    // long monitor reset with reads while it is held
    @(posedge mon_clk);
    #3.1;
    mon_rst_n = 1'b0;
    wait_cycles(15);
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("MONITOR_STATUS %08h shows the monitor domain out of reset while it is held", value));
    read_register(ADDR_MONITOR_CODE, value);
    if (value[31] !== 1'b0)
      fail($sformatf("MONITOR_CODE %08h still valid during a monitor reset", value));
    wait_cycles(20);
    @(negedge clk);
    #0.2;
    mon_rst_n = 1'b1;
    packet = post(OPCODE_READ, 0, ADDR_MONITOR_CODE, none);
    await(packet);
    if (packet.read_data[0][31] !== 1'b0)
      fail($sformatf("MONITOR_CODE %08h valid in the first cycle after a monitor reset", packet.read_data[0]));
    wait_monitor_applied("after monitor reset");
    wait_codes(2, "after monitor reset");
    check_code(8'h9C, "after monitor reset");
    read_register(ADDR_MONITOR_STATUS, value);
    if (value[2] !== 1'b1)
      fail($sformatf("MONITOR_STATUS %08h after the monitor domain left reset", value));

    // a trim write while the monitor domain is in reset
    @(posedge mon_clk);
    #6.4;
    mon_rst_n = 1'b0;
    data.push_back(32'h0000_013E);
    packet = post(OPCODE_WRITE, 0, ADDR_MONITOR_CONTROL, data);
    await(packet);
    wait_cycles(25);
    mon_rst_n = 1'b1;
    wait_monitor_applied("trim written in monitor reset");
    wait_codes(2, "trim written in monitor reset");
    check_code(8'h3E, "trim written in monitor reset");

    // short pulses at swept phases
    for (int k = 0; k < 4; k++) begin
      monitor_pulse(1.1 + 2.9 * k, 2.3 + 1.7 * k);
      wait_cycles(4);
      wait_monitor_applied("after short monitor reset");
      wait_codes(2, "after short monitor reset");
      check_code(8'h3E, "after short monitor reset");
    end

    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    drain();
    wait_cycles(10);
    check_counters("monitor reset");
  endtask

  // ---------------------------------------------------------------------------
  // random
  // ---------------------------------------------------------------------------
  task automatic random_settings();
    logic [2:0]  size;
    logic [19:0] base;
    logic [63:0] pasids;
    logic [7:0]  stream_base;
    logic [31:0] streams;
    size          = 3'(content_rng.below(6));
    base          = 20'(content_rng.word());
    pasids[63:32] = content_rng.word();
    pasids[31:0]  = content_rng.word();
    if (content_rng.chance(20))
      pasids = 64'h0;
    stream_base = 8'(content_rng.word());
    streams     = content_rng.word();
    if (content_rng.chance(20))
      streams = 32'h0;
    program_rules(size, base, pasids, stream_base, streams);
    write_register(ADDR_CONTROL, random_control());
  endtask

  function automatic logic [31:0] random_control();
    bit dmwr;
    bit be_order;
    dmwr     = content_rng.chance(50);
    be_order = content_rng.chance(50);
    return {29'h0, be_order, dmwr, 1'b1};
  endfunction

  task automatic run_random();
    int          pick;
    logic [7:0]  trim;
    int          headers;
    int          rows;
    int          frees;
    logic [3:0]  opcode;
    int          count;
    logic [7:0]  address;
    real         offset;
    real         width;
    logic [31:0] control_data[$];

    random_settings();
    trim = 8'(content_rng.word());
    set_monitor(trim, 1);

    for (int segment = 0; segment < 10; segment++) begin
      pick = content_rng.below(10);
      source_mode   = (pick < 3) ? SOURCE_FULL : (pick < 8) ? SOURCE_RANDOM : SOURCE_LINK;
      gap_percent   = content_rng.below(30);
      short_percent = content_rng.below(40);
      bad_percent   = content_rng.below(4);
      headers = content_rng.below(3);
      rows    = content_rng.chance(50) ? HOST_ALWAYS : HOST_RANDOM;
      frees   = content_rng.chance(50) ? HOST_ALWAYS : HOST_RANDOM;
      set_host(headers, rows, frees);
      header_percent      = content_rng.range(20, 95);
      read_percent        = content_rng.range(30, 95);
      free_percent        = content_rng.range(20, 95);
      random_rows         = content_rng.chance(50);
      reply_mode          = content_rng.below(3);
      command_gap_percent = content_rng.below(30);
      pick      = content_rng.below(10);
      feed_kind = (pick < 5) ? FEED_ANY : (pick < 8) ? FEED_MIXED : FEED_SMALL;

      for (int k = 0; k < 8; k++) begin
        opcode  = content_rng.chance(90) ? OPCODE_READ : 4'(content_rng.below(16) | 4);
        count   = content_rng.below(16);
        address = 8'(content_rng.below(20));
        void'(post(opcode, count, address, none));
      end
      wait_cycles(200);

      // CONTROL bits 1 and 2 written under traffic
      if (control_writes.size() == 0 && !model.any_either()) begin
        control_data.delete();
        control_data.push_back(random_control());
        void'(post(OPCODE_WRITE, 0, ADDR_CONTROL, control_data));
      end
      wait_cycles(200);

      if (content_rng.chance(15)) begin
        feed_kind = FEED_NONE;
        offset = 0.1 + 0.8 * real'(content_rng.below(100)) / 100.0;
        width  = 0.5 + real'(content_rng.below(60)) / 10.0;
        core_reset(offset, width);
        await_core_ready();
        random_settings();
        set_monitor(trim, 1);
      end else if (content_rng.chance(15)) begin
        offset = real'(content_rng.below(100)) / 10.0;
        width  = 0.5 + real'(content_rng.below(300)) / 10.0;
        monitor_pulse(offset, width);
      end

      if (segment % 3 == 2) begin
        set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
        reply_mode  = HOST_ALWAYS;
        random_rows = 0;
        drain();
        wait_cycles(10);
        check_counters("random");
        random_settings();
      end
    end

    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    reply_mode  = HOST_ALWAYS;
    random_rows = 0;
    drain();
    wait_cycles(10);
    check_counters("random");
    wait_monitor_applied("random");
    wait_codes(1, "random");
    check_code(trim, "random");
  endtask

  // ---------------------------------------------------------------------------
  // dmwr
  // ---------------------------------------------------------------------------
  task automatic set_dmwr(bit enable);
    logic [31:0] value;
    write_register(ADDR_CONTROL, {30'h0, enable, 1'b1});
    read_register(ADDR_CONTROL, value);
    if (value !== {30'h0, enable, 1'b1})
      fail($sformatf("CONTROL reads %08h after a write with bit 1 at %0d", value, enable));
  endtask

  // A reserved type while the bit is 0
  task automatic deferred_rule(tlp_spec_t spec, bit enable, int status, int reason);
    if (enable)
      rule_case(spec, status, reason);
    else
      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
  endtask

  function automatic tlp_spec_t deferred_variant(int variant, bit four, bit enable, logic [19:0] base);
    tlp_spec_t spec;
    int        length;
    int        status;
    int        reason;
    length = content_rng.range(1, 2);
    if (variant inside {1, 2, 3, 5})
      length = 2;
    spec   = plain(builder.deferred_write(four, length));
    status = STATUS_GOOD;
    reason = 0;
    case (variant)
      1: begin
        spec   = with_ohc_a(spec, request_word(0, 0, 4'h0, 4'hF));
        status = STATUS_MALFORMED;
        reason = MALFORMED_BYTE_ENABLES;
      end
      2: begin
        spec   = at_offset(spec, 1023);
        status = STATUS_MALFORMED;
        reason = MALFORMED_4KB_CROSSING;
      end
      3: begin
        spec   = with_ohc_a(spec, request_word({14'h0123, 6'd9}, 1, 4'hF, 4'hF));
        status = STATUS_UNSUPPORTED;
        reason = UNSUPPORTED_PASID;
      end
      4: begin
        spec   = with_ohc_c(spec, 8'h1F);
        status = STATUS_UNSUPPORTED;
        reason = UNSUPPORTED_STREAM;
      end
      5: begin
        spec = with_ohc_a(spec, request_word({base[19:6], 6'd0}, 1, 4'h3, 4'hC));
        spec = with_ohc_c(spec, 8'hA0);
      end
      default: ;
    endcase
    if (!enable) begin
      status = STATUS_UNSUPPORTED;
      reason = UNSUPPORTED_TYPE;
    end
    return expecting(spec, status, reason);
  endfunction

  task automatic deferred_rules(bit enable, bit four, logic [19:0] base);
    tlp_spec_t spec;

    // length against MAX_PAYLOAD of 64 DWs
    deferred_rule(at_offset(plain(builder.deferred_write(four, 1)), 0), enable, STATUS_GOOD, 0);
    deferred_rule(at_offset(plain(builder.deferred_write(four, 64)), 0), enable, STATUS_GOOD, 0);
    rule_case(at_offset(plain(builder.deferred_write(four, 65)), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(at_offset(plain(builder.deferred_write(four, 65)), 1000), STATUS_MALFORMED, MALFORMED_LENGTH);

    // byte enables
    spec = plain(builder.deferred_write(four, 1));
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h1, 4'hF)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h8, 4'h0)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h0, 4'h0)), enable, STATUS_GOOD, 0);
    spec = at_offset(plain(builder.deferred_write(four, 4)), 0);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'hF, 4'h0)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h0, 4'hF)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h8, 4'h1)), enable, STATUS_GOOD, 0);
    spec = at_offset(plain(builder.deferred_write(four, 2)), 0);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'h1, 4'h8)), enable, STATUS_GOOD, 0);

    // 4 KB crossing
    deferred_rule(at_offset(plain(builder.deferred_write(four, 4)), 1020), enable, STATUS_GOOD, 0);
    deferred_rule(at_offset(plain(builder.deferred_write(four, 5)), 1020), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    deferred_rule(at_offset(plain(builder.deferred_write(four, 2)), 1023), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    deferred_rule(at_offset(plain(builder.deferred_write(four, 64)), 960), enable, STATUS_GOOD, 0);
    deferred_rule(at_offset(plain(builder.deferred_write(four, 64)), 961), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    if (four) begin
      spec = at_offset(plain(builder.deferred_write(four, 2)), 0);
      spec.dw2[11:2] = 10'h3FF;
      deferred_rule(spec, enable, STATUS_GOOD, 0);
    end
    spec = at_offset(plain(builder.deferred_write(four, 5)), 1020);
    deferred_rule(with_ohc_a(spec, request_word(0, 0, 4'hF, 4'h0)), enable, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);

    // prefixes
    spec = plain(builder.deferred_write(four, 1));
    spec.prefixes = 4;
    deferred_rule(spec, enable, STATUS_GOOD, 0);
    spec.prefixes = 5;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
    spec.prefixes = 7;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
    spec = at_offset(plain(builder.deferred_write(four, 65)), 0);
    spec.prefixes = 5;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_LENGTH);

    // trailer against OHC-C and TS codes
    spec = plain(builder.deferred_write(four, 2));
    spec.ts = 3'd1;
    deferred_rule(spec, enable, STATUS_GOOD, 0);
    spec.ts = 3'd2;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
    spec.ts = 3'd3;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
    spec.ts = 3'd4;
    deferred_rule(spec, enable, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);
    spec.ts = 3'd6;
    rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
    spec = with_ohc_c(plain(builder.deferred_write(four, 2)), 8'hA0);
    spec.ts = 3'd2;
    deferred_rule(spec, enable, STATUS_GOOD, 0);
    spec.ts = 3'd3;
    deferred_rule(spec, enable, STATUS_GOOD, 0);
    spec.ts = 3'd7;
    deferred_rule(spec, enable, STATUS_UNSUPPORTED, UNSUPPORTED_TS_CODE);

    // PASID
    spec = plain(builder.deferred_write(four, 1));
    deferred_rule(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'h0, 4'hF)), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd4}, 1, 4'h0, 4'hF)), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd62}, 1, 4'h0, 4'hF)), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd3}, 1, 4'h0, 4'hF)), enable, STATUS_GOOD, 0);
    deferred_rule(with_ohc_a(spec, request_word({base[19:6], 6'd63}, 1, 4'h0, 4'hF)), enable, STATUS_GOOD, 0);
    deferred_rule(with_ohc_a(spec, request_word({14'h0123, 6'd4}, 0, 4'h0, 4'hF)), enable, STATUS_GOOD, 0);

    // stream IDs
    spec = plain(builder.deferred_write(four, 2));
    deferred_rule(with_ohc_c(spec, 8'h1F), enable, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    deferred_rule(with_ohc_c(spec, 8'hA1), enable, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    deferred_rule(with_ohc_c(spec, 8'hA8), enable, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
    deferred_rule(with_ohc_c(spec, 8'hA0), enable, STATUS_GOOD, 0);
    deferred_rule(with_ohc_c(spec, 8'hB2), enable, STATUS_GOOD, 0);

    // precedence
    spec = with_ohc_a(plain(builder.deferred_write(four, 1)), request_word({14'h0123, 6'd1}, 1, 4'h0, 4'hF));
    deferred_rule(with_ohc_c(spec, 8'h1F), enable, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
    spec = with_ohc_c(at_offset(plain(builder.deferred_write(four, 8)), 1020), 8'h1F);
    deferred_rule(spec, enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    spec.ts = 3'd4;
    deferred_rule(spec, enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
    spec = with_ohc_a(at_offset(plain(builder.deferred_write(four, 2)), 0), request_word(0, 0, 4'h0, 4'hF));
    spec.ts = 3'd2;
    if (enable)
      rule_case(spec, STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
    else
      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);

    // every extra at once
    spec = at_offset(plain(builder.deferred_write(four, 3)), 0);
    spec = with_ohc_a(spec, request_word({base[19:6], 6'd32}, 1, 4'hF, 4'h1));
    spec = with_ohc_c(spec, 8'hA0);
    spec.ohc[1]   = 1'b1;
    spec.ohc[4:3] = 2'd3;
    spec.ts       = 3'd2;
    spec.prefixes = 3;
    deferred_rule(spec, enable, STATUS_GOOD, 0);
  endtask

  // Each DMWr shares its beat with an MWr and an MRd, and lands in every lane
  // and every place of the three.
  task automatic deferred_lanes(bit enable, logic [19:0] base);
    tlp_spec_t group[3];
    longint    next;
    int        fill;
    int        place;

    wait_link_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < 6; step++) begin
        place = step % 3;
        next  = model.header_serial + longint'(builder.intents.size());
        fill  = int'((longint'(lane - place) - next % LANES + 2 * LANES) % LANES);
        for (int k = 0; k < fill; k++)
          send(expecting(plain(builder.memory_request(0, 0, content_rng.range(1, 16))), STATUS_GOOD, 0));
        pad_to_beat(builder.stream.size());

        group[place]           = deferred_variant((lane + step) % 6, step >= 3, enable, base);
        group[(place + 1) % 3] = expecting(plain(builder.memory_request(1, 0, 1)), STATUS_GOOD, 0);
        group[(place + 2) % 3] = expecting(plain(builder.memory_request(0, 0, content_rng.range(1, 16))), STATUS_GOOD, 0);
        for (int k = 0; k < 3; k++)
          send(group[k]);
        pad_to_beat(builder.stream.size());
      end
    end

    // dense beats of up to five starts
    for (int k = 0; k < 150; k++) begin
      case (content_rng.below(4))
        0:       send(expecting(plain(builder.memory_request(0, 0, content_rng.range(1, 16))), STATUS_GOOD, 0));
        1:       send(expecting(plain(builder.memory_request(1, 0, 1)), STATUS_GOOD, 0));
        default: send(deferred_variant(content_rng.chance(50) ? 0 : 2, 0, enable, base));
      endcase
    end
    wait_link_idle();
  endtask

  // Extras on 3-DW and 4-DW bases, and headers split at every position
  task automatic deferred_framing(bit enable);
    tlp_spec_t spec;
    int        used;

    for (int code = 0; code < 32; code++) begin
      for (int four = 0; four < 2; four++) begin
        spec = plain(builder.deferred_write(four, 2));
        spec.ohc = 5'(code);
        if (code[0])
          spec.ohc_a = builder.request_ohc_a(2);
        if (code[2]) begin
          spec.ohc_c = builder.stream_word(builder.enabled_stream());
          spec.ts    = 3'(content_rng.below(4));
        end else begin
          spec.ts = 3'(content_rng.below(2));
        end
        spec.prefixes = (code + four) % 5;
        deferred_rule(spec, enable, STATUS_GOOD, 0);
      end
    end
    wait_link_idle();

    for (int offset = 0; offset < 16; offset++) begin
      send_nops(offset);
      spec = builder.deferred_write(1, 3);
      spec = with_ohc_a(spec, builder.request_ohc_a(3));
      spec = with_ohc_c(spec, builder.enabled_stream());
      spec.ohc[1]   = 1'b1;
      spec.ohc[4:3] = 2'd3;
      spec.ts       = 3'd2;
      spec.prefixes = offset % 3;
      deferred_rule(spec, enable, STATUS_GOOD, 0);
      used = offset + builder.spec_dws(spec);
      for (int k = 0; k < 3; k++) begin
        send(three_dw());
        used += 3;
      end
      pad_to_beat(used);
    end
    wait_link_idle();
  endtask

  // A stream of DMWrs, MWrs and MRds while CONTROL bit 1 is written: one
  // flip, a flip and back, a flip written twice, or the value it holds
  task automatic deferred_race(int round, int writes, logic [19:0] base);
    tlp_spec_t    spec;
    config_packet batch[$];
    logic [31:0]  data[$];
    int           pick;
    bit           four;
    int           length;
    bit           value;
    bit           values[$];

    for (int k = 0; k < 160; k++) begin
      pick   = content_rng.below(10);
      four   = content_rng.chance(50);
      length = content_rng.range(1, 16);
      if (pick < 2)
        spec = plain(builder.memory_request(0, four, length));
      else if (pick < 4)
        spec = plain(builder.memory_request(1, four, length % 4 + 1));
      else
        spec = deferred_variant(pick % 6, four, 0, base);
      spec.expect_status = -1;
      send(spec);
    end
    wait_cycles(4 + 2 * round);

    value = model.dmwr_enable;
    values.push_back((writes == 3) ? value : !value);
    if (writes == 1)
      values.push_back(value);
    if (writes == 2)
      values.push_back(!value);
    foreach (values[k]) begin
      data.delete();
      data.push_back({30'h0, values[k], 1'b1});
      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
    end
    foreach (batch[k])
      await(batch[k]);
    drain();
  endtask

  task automatic run_dmwr();
    logic [31:0]  value;
    logic [31:0]  data[$];
    logic [31:0]  result[$];
    config_packet batch[$];
    logic [19:0]  base;
    int           limit;
    int           in_flight;

    // identifier and the reset value of the enable
    read_register(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("CONTROL reads %08h after reset, expected 00000001", value));

    // bit 1 apart from bit 0
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0007)
      fail($sformatf("CONTROL reads %08h after a write of all ones", value));
    write_register(ADDR_CONTROL, 32'h0000_0002);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0002)
      fail($sformatf("CONTROL reads %08h after a write of 00000002", value));

    // writes in a row, the last one holds
    for (int k = 0; k < 5; k++) begin
      data.delete();
      data.push_back({30'h0, k % 2 == 0, 1'b1});
      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
      if (k == 2 || k == 4)
        batch.push_back(post(OPCODE_READ, 0, ADDR_CONTROL, none));
    end
    foreach (batch[k])
      await(batch[k]);
    if (batch[3].read_data[0] !== 32'h0000_0003 || batch[6].read_data[0] !== 32'h0000_0003)
      fail($sformatf("CONTROL reads %08h and %08h after writes in a row ending with bit 1 at 1",
                     batch[3].read_data[0], batch[6].read_data[0]));
    batch.delete();

    // a burst with a read-only word still writes the bit
    data.delete();
    data.push_back(32'hFFFF_FFFF);
    data.push_back(32'h0000_0001);
    access(OPCODE_WRITE, 1, ADDR_ID, data, result);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("CONTROL reads %08h after a burst from ID that wrote 00000001", value));

    base = 20'h12340;
    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    source_mode = SOURCE_FULL;

    // every rule with the bit at 0 and at 1
    for (int enable = 0; enable < 2; enable++) begin
      set_dmwr(enable);
      deferred_rules(enable, 0, base);
      deferred_rules(enable, 1, base);
      deferred_lanes(enable, base);
      deferred_framing(enable);
      drain();
      check_counters($sformatf("dmwr, bit 1 at %0d", enable));
    end
    clear_counters();

    // every MAX_PAYLOAD code at its limit
    for (int code = 0; code < 8; code++) begin
      program_rules(3'(code), base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
      limit = (code > 5) ? 1024 : (32 << code);
      for (int enable = 0; enable < 2; enable++) begin
        set_dmwr(enable);
        deferred_rule(at_offset(plain(builder.deferred_write(code % 2, limit)), 0), enable, STATUS_GOOD, 0);
        if (limit < 1024)
          rule_case(at_offset(plain(builder.deferred_write(code % 2 == 0, limit + 1)), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
        else
          deferred_rule(at_offset(plain(builder.deferred_write(1, limit)), 1), enable, STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
        drain();
      end
    end
    check_counters("dmwr, MAX_PAYLOAD");
    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);

    // writes of the bit that meet DMWrs in flight
    control_old_in_flight = 0;
    control_new_in_flight = 0;
    control_after_reply   = 0;
    for (int round = 0; round < 16; round++) begin
      reply_mode          = round % 3;
      command_gap_percent = (round % 5 == 4) ? 40 : 0;
      header_percent      = 60;
      set_host((round == 13) ? HOST_RANDOM : HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
      deferred_race(round, round % 4, base);
    end
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    reply_mode          = HOST_ALWAYS;
    command_gap_percent = 0;
    in_flight = control_old_in_flight + control_new_in_flight;
    $display("dmwr: %0d DMWrs met a CONTROL bit 1 write in flight (%0d old, %0d new), %0d accepted from the reply on",
             in_flight, control_old_in_flight, control_new_in_flight, control_after_reply);
    if (in_flight == 0 || control_after_reply == 0)
      fail("bench error: no DMWr met the CONTROL writes");
    check_counters("dmwr, writes in flight");

    // a core reset clears the bit
    set_dmwr(1);
    core_reset(0.31, 2.7);
    await_core_ready();
    wait_cycles(4);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("CONTROL reads %08h after a core reset, expected 00000001", value));
    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
    for (int k = 0; k < 24; k++)
      send(deferred_variant(k % 6, k % 2, 0, base));
    drain();
    check_counters("dmwr, after core reset");
  endtask

  // ---------------------------------------------------------------------------
  // be_order
  // ---------------------------------------------------------------------------
  localparam int REQUEST_KINDS = 6;

  task automatic set_control(logic [2:0] value);
    logic [31:0] readback;
    write_register(ADDR_CONTROL, {29'h0, value});
    read_register(ADDR_CONTROL, readback);
    if (readback !== {29'h0, value})
      fail($sformatf("CONTROL reads %08h after a write of %08h", readback, {29'h0, value}));
  endtask

  task automatic throttle();
    while (builder.stream.size() > 2048)
      @(negedge clk);
  endtask

  function automatic bit ordered_first(logic [3:0] enables);
    for (int n = 0; n < 4; n++)
      if (enables == 4'(4'hF << n))
        return 1;
    return 0;
  endfunction

  function automatic bit ordered_last(logic [3:0] enables);
    for (int n = 0; n < 4; n++)
      if (enables == 4'hF >> n)
        return 1;
    return 0;
  endfunction

  // MRd, MWr and DMWr on 3-DW and 4-DW bases, in that order. On a 4-DW base
  // DW2 bit 2 is the opposite of DW3 bit 2, so only the right word decides.
  function automatic tlp_spec_t order_request(int kind, int length, bit unaligned);
    tlp_spec_t spec;
    int        offset;
    case (kind)
      0:       spec = builder.memory_request(0, 0, length);
      1:       spec = builder.memory_request(0, 1, length);
      2:       spec = builder.memory_request(1, 0, length);
      3:       spec = builder.memory_request(1, 1, length);
      4:       spec = builder.deferred_write(0, length);
      default: spec = builder.deferred_write(1, length);
    endcase
    offset = (length > 3) ? 0 : 2 * content_rng.below(510) + int'(unaligned);
    spec   = at_offset(plain(spec), offset);
    if (spec.kind[5])
      spec.dw2[2] = !unaligned;
    return spec;
  endfunction

  // Tag of a request that breaks no rule but those of its byte enables
  function automatic void order_expect(int kind, int length, bit unaligned, bit has_ohc_a, logic [7:0] enables,
                                       bit dmwr, bit be_order, output int status, output int reason);
    status = STATUS_GOOD;
    reason = 0;
    if (kind >= 4 && !dmwr) begin
      status = STATUS_UNSUPPORTED;
      reason = UNSUPPORTED_TYPE;
    end else if (!has_ohc_a) begin
      return;
    end else if (length == 1) begin
      if (enables[7:4] != 4'h0) begin
        status = STATUS_MALFORMED;
        reason = MALFORMED_BYTE_ENABLES;
      end
    end else if (enables[3:0] == 4'h0 || enables[7:4] == 4'h0) begin
      status = STATUS_MALFORMED;
      reason = MALFORMED_BYTE_ENABLES;
    end else if (be_order && (length > 2 || unaligned) && !(ordered_first(enables[3:0]) && ordered_last(enables[7:4]))) begin
      status = STATUS_MALFORMED;
      reason = MALFORMED_BE_ORDER;
    end
  endfunction

  // Patterns sent with 1024 DWs of payload where the whole table is not
  function automatic bit order_sample(logic [7:0] enables, bit be_order);
    if (!be_order)
      return enables inside {8'hFF, 8'hA5, 8'h0F, 8'h81};
    return enables[3:0] == 4'hF || enables[7:4] == 4'hF;
  endfunction

  // Every pair of byte enables on every memory request at Length 1, 2 (QW
  // aligned and not), 3 and 1024, and each request once without OHC-A
  task automatic order_sweep(bit dmwr, bit be_order);
    tlp_spec_t  spec;
    logic [7:0] enables;
    int         length;
    bit         unaligned;
    bit         whole;
    int         status;
    int         reason;

    // short beats and gaps at one setting, so that OHC-A also waits in the carry-over register
    set_control({be_order, dmwr, 1'b1});
    source_mode   = (be_order && !dmwr) ? SOURCE_RANDOM : SOURCE_FULL;
    gap_percent   = 10;
    short_percent = 40;
    for (int kind = 0; kind < REQUEST_KINDS; kind++) begin
      for (int shape = 0; shape < 5; shape++) begin
        length = (shape == 0) ? 1 : (shape < 3) ? 2 : (shape == 3) ? 3 : 1024;
        whole  = shape < 4 || kind < 2 || (be_order && dmwr && (kind == 3 || kind == 4));
        for (int pattern = 0; pattern < 256; pattern++) begin
          enables = 8'(pattern);
          if (!whole && !order_sample(enables, be_order))
            continue;
          unaligned = (shape == 2) || (shape != 1 && length < 1024 && enables[0] ^ enables[5]);
          spec = order_request(kind, length, unaligned);
          spec = with_ohc_a(spec, request_word(20'(content_rng.word()), 0, enables[7:4], enables[3:0]));
          order_expect(kind, length, unaligned, 1, enables, dmwr, be_order, status, reason);
          rule_case(spec, status, reason);
          throttle();
        end
        unaligned = shape == 2;
        order_expect(kind, length, unaligned, 0, 8'h00, dmwr, be_order, status, reason);
        rule_case(order_request(kind, length, unaligned), status, reason);
      end
    end
    drain();
    source_mode = SOURCE_FULL;
    check_counters($sformatf("be_order, sweep with CONTROL bits 2:1 at %0b%0b", be_order, dmwr));
  endtask

  // Each malformed and unsupported rule against an order violation, and the
  // requests that the check leaves alone
  task automatic order_precedence(logic [19:0] base);
    tlp_spec_t   spec;
    logic [31:0] scattered;
    logic [31:0] ordered;

    scattered = request_word(20'h0, 0, 4'hA, 4'h5);
    ordered   = request_word({base[19:6], 6'd32}, 1, 4'h7, 4'hE);

    set_control(3'b111);
    for (int kind = 0; kind < REQUEST_KINDS; kind++) begin
      spec = with_ohc_a(order_request(kind, 4, 0), scattered);
      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);

      // malformed 1 to 5
      if (kind >= 2)
        rule_case(sized(spec, 65), STATUS_MALFORMED, MALFORMED_LENGTH);
      rule_case(with_ohc_a(spec, request_word(20'h0, 0, 4'hA, 4'h0)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
      rule_case(with_ohc_a(spec, request_word(20'h0, 0, 4'h0, 4'h5)), STATUS_MALFORMED, MALFORMED_BYTE_ENABLES);
      rule_case(at_offset(sized(spec, 8), 1020), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
      spec.prefixes = 5;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_PREFIXES);
      spec.prefixes = 0;
      spec.ts = 3'd2;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
      spec.ts = 3'd3;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);

      // unsupported 2 to 4
      spec.ts = 3'd4;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
      spec.ts = 3'd5;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);
      spec.ts = 3'd0;
      rule_case(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'hA, 4'h5)), STATUS_MALFORMED, MALFORMED_BE_ORDER);
      rule_case(with_ohc_c(spec, 8'h1F), STATUS_MALFORMED, MALFORMED_BE_ORDER);
      spec = with_ohc_c(with_ohc_a(spec, request_word({14'h0123, 6'd3}, 1, 4'h2, 4'h4)), 8'h1F);
      spec.ts = 3'd6;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);

      // exempt lengths keep the unsupported reasons
      spec = with_ohc_a(order_request(kind, 1, 1), request_word({14'h0123, 6'd3}, 1, 4'h0, 4'h5));
      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_PASID);
      spec = with_ohc_c(with_ohc_a(order_request(kind, 2, 0), scattered), 8'h1F);
      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_STREAM);
      spec = with_ohc_c(with_ohc_a(order_request(kind, 2, 1), scattered), 8'h1F);
      rule_case(spec, STATUS_MALFORMED, MALFORMED_BE_ORDER);

      // ordered enables with every extra
      spec = with_ohc_c(with_ohc_a(order_request(kind, 16, 1), ordered), 8'hA0);
      spec.ohc[1]   = 1'b1;
      spec.ohc[4:3] = 2'd3;
      spec.ts       = 3'd3;
      spec.prefixes = 4;
      rule_case(spec, STATUS_GOOD, 0);
    end

    // requests that are not memory requests
    rule_case(with_ohc_a(plain(builder.io_request(1)), request_word(20'h0, 0, 4'h0, 4'h5)), STATUS_GOOD, 0);
    rule_case(sized(with_ohc_a(plain(builder.io_request(0)), scattered), 3), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(plain(builder.io_request(0)), STATUS_MALFORMED, MALFORMED_NO_OHC_A);
    rule_case(with_ohc_a(plain(builder.config_request(0, 1)), request_word(20'h0, 0, 4'h0, 4'h9)), STATUS_GOOD, 0);
    rule_case(sized(with_ohc_a(plain(builder.config_request(1, 0)), scattered), 4), STATUS_MALFORMED, MALFORMED_LENGTH);
    rule_case(plain(builder.config_request(1, 1)), STATUS_MALFORMED, MALFORMED_NO_OHC_A);
    rule_case(with_ohc_a(plain(builder.message(1, 4)), scattered), STATUS_GOOD, 0);
    rule_case(with_ohc_a(plain(builder.message(0, 1)), scattered), STATUS_GOOD, 0);
    rule_case(with_ohc_a(sized(builder.atomic(0, 1), 2), scattered), STATUS_GOOD, 0);
    rule_case(with_ohc_a(sized(builder.atomic(2, 0), 8), scattered), STATUS_GOOD, 0);
    rule_case(with_ohc_a(plain(builder.completion(1, 4)), scattered), STATUS_GOOD, 0);
    spec = builder.blank(8'h01);
    spec.length_field = 10'd4;
    rule_case(with_ohc_a(spec, scattered), STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);

    // DMWr while it is a reserved type
    set_control(3'b101);
    for (int kind = 4; kind < REQUEST_KINDS; kind++) begin
      spec = with_ohc_a(order_request(kind, 4, 0), scattered);
      rule_case(spec, STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
      spec.ts = 3'd2;
      rule_case(spec, STATUS_MALFORMED, MALFORMED_TRAILER);
      spec.ts = 3'd0;
      rule_case(at_offset(sized(spec, 65), 0), STATUS_MALFORMED, MALFORMED_LENGTH);
      rule_case(with_ohc_a(spec, request_word(20'h0, 0, 4'h0, 4'h5)), STATUS_UNSUPPORTED, UNSUPPORTED_TYPE);
    end
    rule_case(with_ohc_a(order_request(2, 4, 0), scattered), STATUS_MALFORMED, MALFORMED_BE_ORDER);

    // address bit 2 of the right word, and Length fields around the limit
    for (int kind = 0; kind < 2; kind++) begin
      spec = with_ohc_a(at_offset(order_request(kind, 2, 0), 2), scattered);
      rule_case(spec, STATUS_GOOD, 0);
      rule_case(at_offset(spec, 3), STATUS_MALFORMED, MALFORMED_BE_ORDER);
      rule_case(at_offset(spec, 1021), STATUS_MALFORMED, MALFORMED_BE_ORDER);
      rule_case(at_offset(spec, 1022), STATUS_GOOD, 0);
      rule_case(at_offset(spec, 1023), STATUS_MALFORMED, MALFORMED_4KB_CROSSING);
      spec = at_offset(spec, 0);
      spec.dw1[2] = 1'b1;
      if (spec.kind[5])
        spec.dw2[2] = 1'b1;
      rule_case(spec, STATUS_GOOD, 0);
      for (int length = 1021; length <= 1024; length++)
        rule_case(at_offset(sized(spec, length), 0), STATUS_MALFORMED, MALFORMED_BE_ORDER);
      rule_case(at_offset(sized(with_ohc_a(spec, request_word(20'h0, 0, 4'h1, 4'h8)), 1024), 0), STATUS_GOOD, 0);
    end
    drain();
    check_counters("be_order, precedence");
  endtask

  // Memory requests that the check tags differently, and others, while
  // CONTROL is written: bit 2 flipped, flipped and back, bits 1 and 2 flipped
  // together, bit 2 flipped twice, or rewritten unchanged
  task automatic order_race(int round);
    tlp_spec_t    spec;
    config_packet batch[$];
    logic [31:0]  data[$];
    logic [7:0]   enables;
    int           pick;
    int           length;
    int           value;
    int           values[$];

    for (int k = 0; k < 160; k++) begin
      pick   = content_rng.below(20);
      length = (pick % 4 == 0) ? 2 : content_rng.range(1, 12);
      if (pick < 2) begin
        spec = plain(builder.completion(1, length));
      end else begin
        spec = order_request(pick % REQUEST_KINDS, length, content_rng.chance(50));
        enables = content_rng.chance(60) ? builder.scattered_byte_enables() : 8'h7E;
        if (length == 1)
          enables[7:4] = 4'h0;
        if (pick >= 4)
          spec = with_ohc_a(spec, request_word(20'h0, 0, enables[7:4], enables[3:0]));
      end
      spec.expect_status = -1;
      send(spec);
    end
    wait_cycles(4 + 2 * round);

    value = model.setting();
    case (round % 5)
      0: values.push_back(value ^ 2);
      1: begin
        values.push_back(value ^ 2);
        values.push_back(value);
      end
      2: values.push_back(value ^ 3);
      3: begin
        values.push_back(value ^ 2);
        values.push_back(value ^ 2);
      end
      default: values.push_back(value);
    endcase
    foreach (values[k]) begin
      data.delete();
      data.push_back({29'h0, 2'(values[k]), 1'b1});
      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
    end
    foreach (batch[k])
      await(batch[k]);
    drain();
  endtask

  // A CONTROL write offered while a reset is asserted, so that it is taken
  // as soon as the reset ends, with TLPs waiting on the link
  task automatic order_reset_write(bit core, bit monitor, string when);
    tlp_spec_t    spec;
    config_packet write;
    config_packet readback;
    logic [31:0]  data[$];
    longint       released;

    set_control(3'b001);
    @(posedge clk);
    #(0.43);
    if (core) begin
      rst_n = 1'b0;
      flush_core_state();
    end
    if (monitor)
      mon_rst_n = 1'b0;
    #(monitor ? 23.1 : 3.3);

    if (core) begin
      data.push_back(32'h0000_0005);
      write    = post(OPCODE_WRITE, 0, ADDR_CONTROL, data);
      readback = post(OPCODE_READ, 0, ADDR_CONTROL, none);
      for (int k = 0; k < 40; k++) begin
        spec = with_ohc_a(order_request(k % REQUEST_KINDS, 4, 0), request_word(20'h0, 0, 4'h3, 4'h6));
        spec.expect_status = -1;
        send(spec);
      end
    end
    rst_n     = 1'b1;
    mon_rst_n = 1'b1;
    await_core_ready();
    released = window_end_cycle;

    if (!core) begin
      @(posedge clk);
      released = cycle;
      data.push_back(32'h0000_0005);
      write    = post(OPCODE_WRITE, 0, ADDR_CONTROL, data);
      readback = post(OPCODE_READ, 0, ADDR_CONTROL, none);
    end
    await(write);
    await(readback);
    if (readback.read_data[0] !== 32'h0000_0005)
      fail($sformatf("%s: CONTROL reads %08h after a write of 00000005 in the first cycle", when, readback.read_data[0]));
    $display("%s: CONTROL write taken in cycle %0d, %0d after the reset ended", when, write.taken_cycle,
             write.taken_cycle - released);
    if (write.taken_cycle > released + 2)
      fail($sformatf("bench error: %s: CONTROL write taken in cycle %0d, reset ended in cycle %0d", when,
                     write.taken_cycle, released));

    for (int k = 0; k < 12; k++)
      rule_case(with_ohc_a(order_request(k % REQUEST_KINDS, 3, 0), request_word(20'h0, 0, 4'h3, 4'h6)),
                (k % REQUEST_KINDS < 4) ? STATUS_MALFORMED : STATUS_UNSUPPORTED,
                (k % REQUEST_KINDS < 4) ? MALFORMED_BE_ORDER : UNSUPPORTED_TYPE);
    drain();
    check_counters(when);
  endtask

  task automatic run_be_order();
    logic [31:0]  value;
    logic [31:0]  data[$];
    logic [31:0]  result[$];
    config_packet batch[$];
    logic [19:0]  base;
    int           in_flight;

    // identifier and CONTROL bit 2
    read_register(ADDR_ID, value);
    if (value !== 32'h4143_0103)
      fail($sformatf("ID reads %08h, expected 41430103", value));
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("CONTROL reads %08h after reset, expected 00000001", value));
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0007)
      fail($sformatf("CONTROL reads %08h after a write of all ones", value));
    write_register(ADDR_CONTROL, 32'hFFFF_FFFB);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0003)
      fail($sformatf("CONTROL reads %08h after a write of fffffffb", value));
    set_control(3'b100);
    set_control(3'b101);
    set_control(3'b001);

    // writes in a row, each read returns the value of the write before it
    for (int k = 0; k < 4; k++) begin
      data.delete();
      data.push_back({29'h0, k % 2 == 0, k == 2, 1'b1});
      batch.push_back(post(OPCODE_WRITE, 0, ADDR_CONTROL, data));
      batch.push_back(post(OPCODE_READ, 0, ADDR_CONTROL, none));
    end
    foreach (batch[k])
      await(batch[k]);
    for (int k = 0; k < 4; k++)
      if (batch[2 * k + 1].read_data[0] !== batch[2 * k].write_data[0])
        fail($sformatf("CONTROL reads %08h after a write of %08h in a row of writes",
                       batch[2 * k + 1].read_data[0], batch[2 * k].write_data[0]));
    batch.delete();

    // a burst with a read-only word still writes the bit
    data.delete();
    data.push_back(32'hFFFF_FFFF);
    data.push_back(32'h0000_0005);
    access(OPCODE_WRITE, 1, ADDR_ID, data, result);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0005)
      fail($sformatf("CONTROL reads %08h after a burst from ID that wrote 00000005", value));

    base        = 20'h12340;
    cycle_limit = 150000;
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    source_mode = SOURCE_FULL;

    // every pattern at every value of CONTROL bits 2:1
    program_rules(3'd5, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
    for (int setting = 0; setting < SETTINGS; setting++)
      order_sweep(setting[0], setting[1]);

    // MALFORMED_COUNT counts reason 7
    clear_counters();
    set_control(3'b101);
    for (int k = 0; k < 37; k++)
      rule_case(with_ohc_a(order_request(k % 4, 3 + k, 0), request_word(20'h0, 0, 4'hE, 4'h7)),
                STATUS_MALFORMED, MALFORMED_BE_ORDER);
    drain();
    read_register(ADDR_MALFORMED_COUNT, value);
    if (value !== 32'd37)
      fail($sformatf("MALFORMED_COUNT reads %0d after 37 requests tagged with reason 7", value));
    check_counters("be_order, count");

    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
    order_precedence(base);

    // writes of the bits that meet TLPs in flight
    control_old_in_flight = 0;
    control_new_in_flight = 0;
    control_after_reply   = 0;
    for (int round = 0; round < 15; round++) begin
      reply_mode          = round % 3;
      command_gap_percent = (round % 4 == 3) ? 40 : 0;
      header_percent      = 60;
      set_host((round % 7 == 6) ? HOST_RANDOM : HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
      order_race(round);
    end
    set_host(HOST_ALWAYS, HOST_ALWAYS, HOST_ALWAYS);
    reply_mode          = HOST_ALWAYS;
    command_gap_percent = 0;
    in_flight = control_old_in_flight + control_new_in_flight;
    $display("be_order: %0d TLPs met a CONTROL write in flight (%0d old, %0d new), %0d accepted from the reply on",
             in_flight, control_old_in_flight, control_new_in_flight, control_after_reply);
    if (control_old_in_flight == 0 || control_new_in_flight == 0 || control_after_reply == 0)
      fail("bench error: too few TLPs met the CONTROL writes");
    check_counters("be_order, writes in flight");

    // a core reset clears the bit
    set_control(3'b101);
    core_reset(0.29, 3.1);
    await_core_ready();
    wait_cycles(4);
    read_register(ADDR_CONTROL, value);
    if (value !== 32'h0000_0001)
      fail($sformatf("CONTROL reads %08h after a core reset, expected 00000001", value));
    program_rules(3'd1, base, {32'h8000_0001, 32'h0000_F00F}, 8'hA0, 32'h0F0F_0001);
    for (int k = 0; k < 12; k++)
      rule_case(with_ohc_a(order_request(k % 4, 3, 0), request_word(20'h0, 0, 4'h3, 4'h6)), STATUS_GOOD, 0);
    drain();

    // the bit written in the first cycle after each reset
    order_reset_write(1, 0, "be_order, write as a core reset ends");
    order_reset_write(1, 1, "be_order, write as both resets end");
    order_reset_write(0, 1, "be_order, write as a monitor reset ends");
    check_counters("be_order");
  endtask


  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace   = $test$plusargs("trace");
    rng         = new(seed);
    content_rng = new(seed + 7919);
    builder     = new(content_rng);
    model   = new(LANES);
    fork
      feeder();
    join_none
    power_on();
    case (test_name)
      "workload":      run_workload();
      "link_pattern":  run_link_pattern();
      "latency":       run_latency();
      "framing":       run_framing();
      "rules":         run_rules();
      "backpressure":  run_backpressure();
      "config":        run_config();
      "core_reset":    run_core_reset();
      "monitor_reset": run_monitor_reset();
      "random":        run_random();
      "dmwr":          run_dmwr();
      "be_order":      run_be_order();
      "control_bits": begin
        run_dmwr();
        power_on();
        run_be_order();
      end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
