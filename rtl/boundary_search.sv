// -----------------------------------------------------------------------------
// boundary_search.sv  Start chain, beat-to-beat carry and lane assignment
// -----------------------------------------------------------------------------

module boundary_search #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         raw_valid,
  input  logic [511:0] raw_data,
  input  logic [15:0]  raw_dw_valid,
  output logic         raw_take,
  output logic         head_valid,
  output logic         head_next_valid,
  output logic [2:0]   issued_headers,
  output logic [4:0]   issued_dws,

  output logic         pay_valid,
  output logic [511:0] pay_data,
  output logic [15:0]  pay_mask,

  output logic [191:0] window_before,
  output logic [191:0] window_after,
  output logic [10:0]  payload_base,
  output logic         lane_valid [LANES],
  output logic [4:0]   lane_offset [LANES],
  output logic [2:0]   lane_prefix_count [LANES],
  output logic [8:0]   lane_index [LANES],
  output logic [15:0]  lane_payload_before [LANES],
  output logic [3:0]   lane_shape [LANES]
);

  // Starts reached from the entry in one cycle, one more than a cycle issues
  localparam int         CHAIN        = LANES + 1;
  localparam logic [2:0] PREFIX_LIMIT = 3'd5;

  function automatic logic [2:0] prefix_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum > 4'(PREFIX_LIMIT)) ? PREFIX_LIMIT : sum[2:0];
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i])
        position = position | 4'(i);
    end
    return position;
  endfunction

  function automatic logic [15:0] hop(input logic [15:0] from, input logic [15:0] rows [16]);
    logic [15:0] to;
    to = 16'd0;
    for (int p = 0; p < 16; p++) begin
      if (from[p])
        to = to | rows[p];
    end
    return to;
  endfunction

  // ===========================================================================
  // Stage 1: decode of the oldest waiting beat
  // ===========================================================================
  logic [4:0]  decode_count;
  logic [15:0] decode_header_mask;
  logic [15:0] decode_next_start [16];
  logic [15:0] decode_end_at [16];
  logic [2:0]  decode_prefix_run [16];
  logic [10:0] decode_payload_dws [16];
  logic [3:0]  decode_extension_dws [16];
  logic signed [5:0] decode_tail_offset [16];
  logic [1:0]  decode_trailer_dws [16];
  logic [15:0] decode_split;
  logic [2:0]  decode_split_remaining [16];

  beat_decode u_decode (
    .data            (raw_data),
    .dw_valid        (raw_dw_valid),
    .count           (decode_count),
    .header_mask     (decode_header_mask),
    .next_start      (decode_next_start),
    .end_at          (decode_end_at),
    .prefix_run      (decode_prefix_run),
    .payload_dws     (decode_payload_dws),
    .extension_dws   (decode_extension_dws),
    .tail_offset     (decode_tail_offset),
    .trailer_dws     (decode_trailer_dws),
    .split           (decode_split),
    .split_remaining (decode_split_remaining)
  );

  // ===========================================================================
  // Head register
  // ===========================================================================
  logic         head_clk;
  logic         hold;
  logic [511:0] head_data;
  logic [15:0]  head_dw_valid;
  logic [4:0]   head_count;
  logic [15:0]  head_header_mask;
  logic [15:0]  head_next_start [16];
  logic [15:0]  head_end_at [16];
  logic [2:0]   head_prefix_run [16];
  logic [10:0]  head_payload_dws [16];
  logic [3:0]   head_extension_dws [16];
  logic signed [5:0] head_tail_offset [16];
  logic [1:0]   head_trailer_dws [16];
  logic [15:0]  head_split;
  logic [2:0]   head_split_remaining [16];

  assign raw_take        = raw_valid && !hold;
  assign head_next_valid = hold || raw_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= head_next_valid;
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (raw_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data        <= raw_data;
    head_dw_valid    <= raw_dw_valid;
    head_count       <= decode_count;
    head_header_mask <= decode_header_mask;
    head_split       <= decode_split;
    for (int p = 0; p < 16; p++) begin
      head_prefix_run[p]      <= decode_prefix_run[p];
      head_payload_dws[p]     <= decode_payload_dws[p];
      head_extension_dws[p]   <= decode_extension_dws[p];
      head_tail_offset[p]     <= decode_tail_offset[p];
      head_trailer_dws[p]     <= decode_trailer_dws[p];
      head_split_remaining[p] <= decode_split_remaining[p];
    end
  end

  // A TLP is at least three DWs long, so a start at p reaches only p + 3 and
  // above. Only those table entries are stored.
  for (genvar p = 0; p < 16; p++) begin : g_table
    if (p <= 12) begin : g_stored
      logic [15:p+3] next_start_q;
      logic [15:p+3] end_at_q;

      always_ff @(posedge head_clk) begin
        next_start_q <= decode_next_start[p][15:p+3];
        end_at_q     <= decode_end_at[p][15:p+3];
      end

      assign head_next_start[p] = {next_start_q, {(p+3){1'b0}}};
      assign head_end_at[p]     = {end_at_q, {(p+3){1'b0}}};
    end else begin : g_none
      assign head_next_start[p] = 16'd0;
      assign head_end_at[p]     = 16'd0;
    end
  end

  // ===========================================================================
  // Stage 2 state
  // ===========================================================================
  logic [10:0] carry_exit;
  logic [4:0]  carry_payload_begin;
  logic [1:0]  carry_trailer;
  logic [2:0]  carry_prefixes;
  logic [15:0] carry_at_or_after;
  logic        second_cycle;
  logic [15:0] resume_start;
  logic [2:0]  resume_prefixes;
  logic        pend_valid;
  logic [2:0]  pend_received;
  logic [2:0]  pend_remaining;
  logic [2:0]  pend_prefixes;
  logic [2:0]  slot_count;
  logic [2:0]  cap;

  // ===========================================================================
  // Stage 2: tables of the head beat
  // ===========================================================================
  // These depend on the head register alone and settle while the entry is
  // still being found from the carry.
  logic [15:0] reach [1:5][16];
  logic [6:2]  at_least [16];
  logic [15:0] has_next;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      reach[1][p] = head_next_start[p];
      has_next[p] = |head_next_start[p];
    end
    for (int p = 0; p < 16; p++) begin
      reach[2][p] = hop(reach[1][p], reach[1]);
    end
    for (int p = 0; p < 16; p++) begin
      reach[3][p] = hop(reach[2][p], reach[1]);
      reach[4][p] = hop(reach[2][p], reach[2]);
    end
    for (int p = 0; p < 16; p++) begin
      reach[5][p] = hop(reach[4][p], reach[1]);
    end

    for (int p = 0; p < 16; p++) begin
      at_least[p][2] = has_next[p];
      at_least[p][3] = |(reach[1][p] & has_next);
      at_least[p][4] = |(reach[2][p] & has_next);
    end
    for (int p = 0; p < 16; p++) begin
      logic [15:0] three;
      logic [15:0] four;
      for (int r = 0; r < 16; r++) begin
        three[r] = at_least[r][3];
        four[r]  = at_least[r][4];
      end
      at_least[p][5] = |(reach[2][p] & three);
      at_least[p][6] = |(reach[2][p] & four);
    end
  end

  // ---------------------------------------------------------------------------
  // Payload DWs of a TLP at each position
  // ---------------------------------------------------------------------------
  logic [15:0] head_payload_mask [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [15:0] payload_therm;
      for (int i = 0; i < 16; i++) begin
        payload_therm[i] = head_payload_dws[p] > 11'(i);
      end
      head_payload_mask[p] = 16'd0;
      for (int j = p + 3; j < 16; j++) begin
        for (int h = 0; h <= 8 && h <= j - p - 3; h++) begin
          if (head_extension_dws[p] == 4'(h))
            head_payload_mask[p][j] = head_dw_valid[j] && payload_therm[j-p-3-h];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefix counts ahead of the next starts
  // ---------------------------------------------------------------------------
  logic [2:0] prefix_after [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      prefix_after[p] = 3'd0;
      for (int q = 0; q < 16; q++) begin
        if (head_end_at[p][q])
          prefix_after[p] = prefix_after[p] | head_prefix_run[q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Split headers
  // ---------------------------------------------------------------------------
  // A header cut by the beat end is taken with the next beat as look-ahead
  // only if this beat is full and the next one already holds its rest.
  logic [15:0] deferred_position;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic lookahead_ok;
      lookahead_ok         = (head_count == 5'd16) && raw_valid
                             && raw_dw_valid[4'(head_split_remaining[p]) - 4'd1];
      deferred_position[p] = head_split[p] && !lookahead_ok;
    end
  end

  // ---------------------------------------------------------------------------
  // Values at the end of the chain
  // ---------------------------------------------------------------------------
  // For every position, what the beat leaves behind if the chain ends there:
  // carry, payload start and split header state.
  typedef struct packed {
    logic [10:0] exit;
    logic [15:0] next_at_or_after;
    logic [4:0]  payload_begin;
    logic [1:0]  trailer;
    logic [2:0]  prefixes;
    logic        deferred;
    logic [2:0]  received;
    logic [2:0]  remaining;
  } chain_end_t;

  chain_end_t  end_value [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic signed [11:0] exit_signed;
      logic signed [5:0]  begin_offset;
      exit_signed  = 12'(head_payload_dws[p]) + 12'(head_tail_offset[p]);
      begin_offset = head_tail_offset[p] - 6'(head_trailer_dws[p]);
      end_value[p] = '0;
      if (!has_next[p]) begin
        end_value[p].exit          = (exit_signed > 12'sd0) ? exit_signed[10:0] : 11'd0;
        for (int i = 0; i < 16; i++) begin
          end_value[p].next_at_or_after[i] = exit_signed <= $signed(12'(i));
        end
        end_value[p].payload_begin = (begin_offset > 6'sd0) ? 5'(begin_offset) : 5'd0;
        end_value[p].trailer       = head_trailer_dws[p];
        end_value[p].prefixes      = prefix_after[p];
        end_value[p].deferred      = deferred_position[p];
        end_value[p].received      = 3'(head_count - 5'(p));
        end_value[p].remaining     = head_split_remaining[p];
      end
    end
  end

  // ===========================================================================
  // Stage 2: entry from the carry
  // ===========================================================================
  // carry_at_or_after marks the positions of this beat at or after the end
  // of the open TLP. It is decoded when the carry is written, so the search
  // for the entry starts from registers.
  logic [15:0] carry_onehot;
  logic [15:0] entry_candidates;
  logic [15:0] carry_entry;
  logic [2:0]  carry_run_prefixes;
  logic [15:0] entry;
  logic [2:0]  entry_prefixes;

  always_comb begin
    logic below;
    carry_onehot     = carry_at_or_after & ~{carry_at_or_after[14:0], 1'b0};
    entry_candidates = head_header_mask & carry_at_or_after;

    below = 1'b0;
    for (int i = 0; i < 16; i++) begin
      carry_entry[i] = entry_candidates[i] && !below;
      below          = below || entry_candidates[i];
    end

    carry_run_prefixes = 3'd0;
    for (int i = 0; i < 16; i++) begin
      if (carry_onehot[i])
        carry_run_prefixes = carry_run_prefixes | head_prefix_run[i];
    end
  end

  assign entry          = second_cycle ? resume_start : carry_entry;
  assign entry_prefixes = second_cycle ? resume_prefixes : prefix_add(carry_prefixes, carry_run_prefixes);

  // ===========================================================================
  // Stage 2: starts
  // ===========================================================================
  logic [15:0] start [1:CHAIN];
  logic [2:0]  start_prefixes [1:CHAIN];
  logic [7:1]  exists;

  always_comb begin
    start[1] = entry;
    for (int k = 2; k <= CHAIN; k++) begin
      start[k] = hop(entry, reach[k-1]);
    end

    exists = '0;
    exists[1] = |entry;
    for (int k = 2; k <= 6; k++) begin
      for (int p = 0; p < 16; p++) begin
        exists[k] = exists[k] || (entry[p] && at_least[p][k]);
      end
    end

    start_prefixes[1] = entry_prefixes;
    for (int k = 2; k <= CHAIN; k++) begin
      start_prefixes[k] = 3'd0;
      for (int p = 0; p < 16; p++) begin
        if (start[k-1][p])
          start_prefixes[k] = start_prefixes[k] | prefix_after[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold decision
  // ---------------------------------------------------------------------------
  logic pend_done;

  assign pend_done = !second_cycle && pend_valid && head_dw_valid[4'(pend_remaining) - 4'd1];
  // The start index is matched against constants, so that no read of exists
  // can leave its range [7:1] (cap + 1 would reach 0 in three bits).
  logic       exists_at_hold;

  always_comb begin
    logic [2:0] hold_at;
    hold_at        = pend_done ? cap : cap + 3'd1;
    exists_at_hold = 1'b0;
    for (int k = 1; k <= 7; k++) begin
      if (hold_at == 3'(k))
        exists_at_hold = exists[k];
    end
  end

  assign hold      = head_valid && !second_cycle && exists_at_hold;

  // ---------------------------------------------------------------------------
  // End of the chain
  // ---------------------------------------------------------------------------
  // Without a hold the chain ends within the first LANES starts. Only its
  // last start has a non-zero end value.
  chain_end_t  chain_end;
  logic [15:0] start_mask;
  logic [2:0]  last_prefixes;

  always_comb begin
    logic [15:0] started;
    started = 16'd0;
    for (int k = 1; k <= LANES; k++) begin
      started = started | start[k];
    end
    chain_end  = '0;
    start_mask = 16'd0;
    for (int p = 0; p < 16; p++) begin
      if (started[p]) begin
        chain_end  = chain_end | end_value[p];
        start_mask = start_mask | head_payload_mask[p];
      end
    end

    last_prefixes = 3'd0;
    for (int k = 1; k <= LANES; k++) begin
      if (exists[k] && !exists[k+1])
        last_prefixes = last_prefixes | start_prefixes[k];
    end
  end

  // ===========================================================================
  // Stage 2: slots
  // ===========================================================================
  logic        slot_valid_next [LANES];
  logic [15:0] slot_start_next [LANES];
  logic [2:0]  slot_prefixes_next [LANES];

  // Slot j takes start j (pend_done) or j + 1. The start is selected by
  // matching its index against constants 1 to CHAIN, so that no read of
  // start, start_prefixes or exists can leave its range.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [2:0]  element;
      logic        exists_here;
      logic        exists_after;
      logic [15:0] start_here;
      logic [2:0]  prefixes_here;
      element       = pend_done ? 3'(j) : 3'(j + 1);
      exists_here   = 1'b0;
      exists_after  = 1'b0;
      start_here    = 16'd0;
      prefixes_here = 3'd0;
      for (int k = 1; k <= CHAIN; k++) begin
        if (element == 3'(k)) begin
          exists_here   = exists[k];
          exists_after  = exists[k+1];
          start_here    = start[k];
          prefixes_here = start_prefixes[k];
        end
      end
      if (element == 3'd0) begin
        slot_valid_next[j]    = head_valid;
        slot_start_next[j]    = 16'd0;
        slot_prefixes_next[j] = pend_prefixes;
      end else begin
        slot_valid_next[j]    = head_valid && exists_here && (3'(j) < cap)
                                && !(chain_end.deferred && !exists_after);
        slot_start_next[j]    = start_here;
        slot_prefixes_next[j] = prefixes_here;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Second cycle of a held beat
  // ---------------------------------------------------------------------------
  logic [15:0] resume_next;
  logic [2:0]  resume_prefixes_next;

  always_comb begin
    logic [2:0] resume_at;
    resume_at            = pend_done ? cap : cap + 3'd1;
    resume_next          = 16'd0;
    resume_prefixes_next = 3'd0;
    for (int k = 2; k <= CHAIN; k++) begin
      if (resume_at == 3'(k)) begin
        resume_next          = start[k];
        resume_prefixes_next = start_prefixes[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_cycle    <= 1'b0;
      resume_start    <= 16'd0;
      resume_prefixes <= 3'd0;
    end else begin
      second_cycle <= hold;
      if (hold) begin
        resume_start    <= resume_next;
        resume_prefixes <= resume_prefixes_next;
      end
    end
  end

  // ===========================================================================
  // Stage 2: carry
  // ===========================================================================
  // The carry counts the DWs of the open TLP still to come at the start of
  // the next beat.
  logic        carry_run_to_end;
  logic [10:0] skip_exit;
  logic [15:0] skip_at_or_after;

  assign carry_run_to_end = |(carry_at_or_after & head_dw_valid);
  assign skip_exit        = carry_exit - 11'(head_count);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      skip_at_or_after[i] = skip_exit <= 11'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_exit          <= 11'd0;
      carry_at_or_after   <= 16'hFFFF;
      carry_payload_begin <= 5'd0;
      carry_trailer       <= 2'd0;
      carry_prefixes      <= 3'd0;
    end else if (head_valid && !hold) begin
      if (exists[1]) begin
        carry_exit          <= chain_end.exit;
        carry_at_or_after   <= chain_end.next_at_or_after;
        carry_payload_begin <= chain_end.payload_begin;
        carry_trailer       <= chain_end.trailer;
        carry_prefixes      <= chain_end.prefixes;
      end else if (carry_run_to_end) begin
        carry_exit          <= 11'd0;
        carry_at_or_after   <= 16'hFFFF;
        carry_payload_begin <= 5'd0;
        carry_trailer       <= 2'd0;
        carry_prefixes      <= entry_prefixes;
      end else begin
        carry_exit          <= skip_exit;
        carry_at_or_after   <= skip_at_or_after;
        carry_payload_begin <= (carry_payload_begin > head_count) ? carry_payload_begin - head_count : 5'd0;
      end
    end
  end

  // ===========================================================================
  // Stage 2: split header waiting for its rest
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid     <= 1'b0;
      pend_received  <= 3'd0;
      pend_remaining <= 3'd0;
      pend_prefixes  <= 3'd0;
    end else if (head_valid) begin
      if (!hold && exists[1] && chain_end.deferred) begin
        pend_valid     <= 1'b1;
        pend_received  <= chain_end.received;
        pend_remaining <= chain_end.remaining;
        pend_prefixes  <= last_prefixes;
      end else if (pend_done) begin
        pend_valid <= 1'b0;
      end else if (pend_valid && !second_cycle) begin
        pend_received  <= pend_received + 3'(head_count);
        pend_remaining <= pend_remaining - 3'(head_count);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store queue excess
  // ---------------------------------------------------------------------------
  // Five lanes feed four single-write banks through a three-header queue, so
  // a cycle may start only four headers while that queue is full. The excess
  // is brought up to date from the slots issued in the previous cycle.
  if (LANES == 5) begin : g_excess
    logic [1:0] store_excess;
    logic [3:0] excess_sum;
    logic [1:0] excess_now;

    assign excess_sum = 4'(store_excess) + 4'(slot_count);
    assign excess_now = (excess_sum > 4'd4) ? 2'(excess_sum - 4'd4) : 2'd0;
    assign cap        = (excess_now == 2'd3) ? 3'd4 : 3'd5;

    always_ff @(posedge clk) begin
      if (!rst_n)
        store_excess <= 2'd0;
      else
        store_excess <= excess_now;
    end
  end else begin : g_no_excess
    assign cap = 3'(LANES);
  end

  // ===========================================================================
  // Stage 2: payload mask
  // ===========================================================================
  logic [15:0] carry_mask;
  logic [15:0] mask_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      carry_mask[i] = head_dw_valid[i] && (5'(i) >= carry_payload_begin)
                      && (11'(i) + 11'(carry_trailer) < carry_exit);
    end
  end

  assign mask_next = (second_cycle ? pay_mask : carry_mask) | start_mask;

  // ===========================================================================
  // Stage 2 output register
  // ===========================================================================
  logic        slot_valid [LANES];
  logic [15:0] slot_start [LANES];
  logic [2:0]  slot_prefixes [LANES];
  logic [2:0]  slot_pend_received;
  logic        beat_start;
  logic        beat_clk;
  logic        after_clk;
  logic [4:0]  window_count;

  assign beat_start = head_valid && !second_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      for (int j = 0; j < LANES; j++) begin
        slot_valid[j] <= 1'b0;
      end
    end else begin
      pay_valid <= head_valid && !hold;
      for (int j = 0; j < LANES; j++) begin
        slot_valid[j] <= slot_valid_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      slot_start[j]    <= slot_start_next[j];
      slot_prefixes[j] <= slot_prefixes_next[j];
    end
    slot_pend_received <= pend_received;
    if (head_valid)
      pay_mask <= mask_next;
  end

  // ---------------------------------------------------------------------------
  // Extraction window
  // ---------------------------------------------------------------------------
  // window_before keeps the last six DWs of the stream ahead of pay_data. It
  // moves on by the length of the beat in pay_data through a log shifter.
  logic [31:0] history [6][22];
  logic [31:0] before_next [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      history[0][j] = window_before[32*j +: 32];
    end
    for (int j = 0; j < 16; j++) begin
      history[0][j+6] = pay_data[32*j +: 32];
    end
    for (int level = 0; level < 5; level++) begin
      int step;
      step = 16 >> level;
      for (int j = 0; j < 22; j++) begin
        if (window_count[4-level] && j + step < 22)
          history[level+1][j] = history[level][j+step];
        else
          history[level+1][j] = history[level][j];
      end
    end
    for (int i = 0; i < 6; i++) begin
      before_next[i] = history[5][i];
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_start),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    pay_data <= head_data;
    for (int i = 0; i < 6; i++) begin
      window_before[32*i +: 32] <= before_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_count <= 5'd0;
    else if (beat_start)
      window_count <= head_count;
  end

  clock_gate u_after_gate (
    .clk         (clk),
    .enable      (head_valid && raw_valid),
    .test_enable (scan_en),
    .gated_clk   (after_clk)
  );

  always_ff @(posedge after_clk) begin
    window_after <= raw_data[191:0];
  end

  // ===========================================================================
  // Stage 3: numbering, payload addresses and lane rotation
  // ===========================================================================
  logic [2:0]  lane_pointer;
  logic [8:0]  lane_number [LANES];
  logic [10:0] payload_total;
  logic [4:0]  payload_last;
  logic [4:0]  slot_offset [LANES];
  logic [15:0] slot_payload_before [LANES];
  logic [3:0]  slot_shape [LANES];
  logic [3:0]  beat_shape [16];
  logic [3:0]  before_shape [6];

  // Shape of a header: Type bit 5 and OHC bits 2:0 of its DW0
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      beat_shape[p] = {pay_data[32*p+29], pay_data[32*p+16 +: 3]};
    end
    for (int i = 0; i < 6; i++) begin
      before_shape[i] = {window_before[32*i+29], window_before[32*i+16 +: 3]};
    end
  end

  always_comb begin
    slot_count = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      slot_count = slot_count + 3'(slot_valid[j]);
    end

    for (int j = 0; j < LANES; j++) begin
      logic higher;
      higher = 1'b0;
      for (int i = 15; i >= 0; i--) begin
        slot_payload_before[j][i] = higher && pay_mask[i];
        higher                    = higher || slot_start[j][i];
      end
      slot_shape[j] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (slot_start[j][i])
          slot_shape[j] = slot_shape[j] | beat_shape[i];
      end
      if (j == 0 && slot_start[j] == 16'd0) begin
        slot_offset[j] = 5'd6 - 5'(slot_pend_received);
        for (int i = 0; i < 6; i++) begin
          if (3'(6 - i) == slot_pend_received)
            slot_shape[j] = before_shape[i];
        end
      end else begin
        slot_offset[j] = 5'd6 + 5'(encode(slot_start[j]));
      end
    end
  end

  // The payload count of the beat that just left stage 3 is added a cycle
  // later, so the count that feeds the lanes is one add deep.
  logic [4:0]  beat_payload;

  always_comb begin
    beat_payload = 5'd0;
    for (int i = 0; i < 16; i++) begin
      beat_payload = beat_payload + 5'(pay_mask[i]);
    end
    issued_dws   = payload_last;
    payload_base = payload_total + 11'(payload_last);
  end

  assign issued_headers = slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_total <= 11'd0;
      payload_last  <= 5'd0;
    end else begin
      payload_total <= payload_base;
      payload_last  <= pay_valid ? beat_payload : 5'd0;
    end
  end

  // Each lane keeps the number of the next header it will carry, so a lane
  // index needs no add in stage 3.
  logic [3:0] pointer_sum;

  assign pointer_sum = 4'(lane_pointer) + 4'(slot_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= 3'd0;
      for (int l = 0; l < LANES; l++) begin
        lane_number[l] <= 9'(l);
      end
    end else begin
      lane_pointer <= (pointer_sum >= 4'(LANES)) ? 3'(pointer_sum - 4'(LANES)) : 3'(pointer_sum);
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l])
          lane_number[l] <= lane_number[l] + 9'(LANES);
      end
    end
  end

  // Slot s goes to lane (lane_pointer + s) mod LANES
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_index[l]          = lane_number[l];
      lane_valid[l]          = 1'b0;
      lane_offset[l]         = 5'd0;
      lane_prefix_count[l]   = 3'd0;
      lane_payload_before[l] = 16'd0;
      lane_shape[l]          = 4'd0;
      for (int s = 0; s < LANES; s++) begin
        if ((4'(lane_pointer) + 4'(s) == 4'(l)) || (4'(lane_pointer) + 4'(s) == 4'(l + LANES))) begin
          lane_valid[l]          = slot_valid[s];
          lane_offset[l]         = slot_offset[s];
          lane_prefix_count[l]   = slot_prefixes[s];
          lane_payload_before[l] = slot_payload_before[s];
          lane_shape[l]          = slot_shape[s];
        end
      end
    end
  end

endmodule
