// -----------------------------------------------------------------------------
// beat_input.sv  West input register, pattern check and beat queue
// -----------------------------------------------------------------------------

module beat_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [511:0] dl_data,
  input  logic [15:0]  dl_dw_valid,
  output logic         link_error,

  input  logic         rx_enable,
  input  logic [2:0]   hdr_taken,
  input  logic [11:0]  data_freed,

  output logic         raw_valid,
  output logic [511:0] raw_data,
  output logic [15:0]  raw_dw_valid,
  input  logic         raw_take,
  input  logic         head_valid,
  input  logic         head_next_valid,
  input  logic [2:0]   issued_headers,
  input  logic [4:0]   issued_dws
);

  localparam int HEADER_ENTRIES   = 256;
  localparam int DATA_DWS         = 2048;
  localparam int HEADERS_PER_BEAT = 8;
  localparam int DWS_PER_BEAT     = 16;

  // ===========================================================================
  // Input register at the pins
  // ===========================================================================
  logic         input_valid;
  logic         input_ready;
  logic [511:0] input_data;
  logic [15:0]  input_dw_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= dl_valid;
      input_ready <= dl_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data     <= dl_data;
    input_dw_valid <= dl_dw_valid;
  end

  // ---------------------------------------------------------------------------
  // Valid pattern check
  // ---------------------------------------------------------------------------
  logic input_accepted;
  logic pattern_good;
  logic input_good;

  assign input_accepted = input_valid && input_ready;
  assign pattern_good   = input_dw_valid[0] && (&(input_dw_valid[14:0] | ~input_dw_valid[15:1]));
  assign input_good     = input_accepted && pattern_good;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_error <= 1'b0;
    else
      link_error <= input_accepted && !pattern_good;
  end

  // ===========================================================================
  // Skid entry
  // ===========================================================================
  // Together with the decoded head in the boundary search this entry forms a
  // two-beat queue. The input register drains into it at every edge.
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_load;
  logic         skid_clk;
  logic [511:0] skid_data;
  logic [15:0]  skid_dw_valid;
  logic [15:0]  skid_select;

  always_comb begin
    if (skid_valid)
      skid_valid_next = !raw_take || input_good;
    else
      skid_valid_next = input_good && !raw_take;
  end

  assign skid_load = input_good && (skid_valid ? raw_take : !raw_take);

  // One select per DW keeps the fan-out of the data selects small. The data of
  // an invalid DW is never used, so a select may stay low for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      skid_select <= 16'd0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_load)
        skid_select <= input_dw_valid;
      else if (!skid_valid_next)
        skid_select <= 16'd0;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data     <= input_data;
    skid_dw_valid <= input_dw_valid;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      raw_data[32*i +: 32] = skid_select[i] ? skid_data[32*i +: 32] : input_data[32*i +: 32];
    end
  end

  assign raw_valid    = skid_valid || input_good;
  assign raw_dw_valid = skid_valid ? skid_dw_valid : input_dw_valid;

  // ===========================================================================
  // Header and payload space
  // ===========================================================================
  // Returns are registered on arrival because they come from the east side of
  // the die. The lag keeps the counts one cycle high, which is safe.
  logic [2:0]  taken_q;
  logic [11:0] freed_q;
  logic [8:0]  headers_allocated;
  logic [11:0] dws_allocated;
  logic [8:0]  headers_allocated_next;
  logic [11:0] dws_allocated_next;

  assign headers_allocated_next = headers_allocated + 9'(issued_headers) - 9'(taken_q);
  assign dws_allocated_next     = dws_allocated + 12'(issued_dws) - freed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q           <= 3'd0;
      freed_q           <= 12'd0;
      headers_allocated <= 9'd0;
      dws_allocated     <= 12'd0;
    end else begin
      taken_q           <= hdr_taken;
      freed_q           <= data_freed;
      headers_allocated <= headers_allocated_next;
      dws_allocated     <= dws_allocated_next;
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================
  // Beats not yet counted: the one between stage 2 and the counters, head,
  // skid, input register, the beat that may be taken now and the one a new
  // ready would admit. The payload count of a beat arrives a cycle after its
  // slots, so one more beat is reserved.
  logic [2:0]  beats_in_flight;
  logic [1:0]  queue_next;
  logic        queue_room;
  logic        header_room;
  logic        payload_room;

  assign beats_in_flight = 3'(head_valid) + 3'(skid_valid) + 3'(input_accepted) + 3'(dl_ready) + 3'd3;
  assign queue_next      = 2'(head_next_valid) + 2'(skid_valid_next);

  // A full queue with a beat still possible on the pins must not admit
  // another, because the head may hold for a second cycle.
  assign queue_room   = (queue_next != 2'd2) || !dl_ready;
  assign header_room  = 12'(headers_allocated_next) + 12'(beats_in_flight) * 12'(HEADERS_PER_BEAT)
                        <= 12'(HEADER_ENTRIES);
  assign payload_room = 13'(dws_allocated_next) + 13'(beats_in_flight) * 13'(DWS_PER_BEAT)
                        <= 13'(DATA_DWS);

  always_ff @(posedge clk) begin
    if (!rst_n)
      dl_ready <= 1'b0;
    else
      dl_ready <= rx_enable && queue_room && header_room && payload_room;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                   !(skid_valid && input_good && !raw_take));

endmodule
