// -----------------------------------------------------------------------------
// header_store.sv  Header banks and age-ordered output
// -----------------------------------------------------------------------------

module header_store
  import acanthus_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] hdr_valid,
  input  logic [8:0]       hdr_index [LANES],
  input  logic [191:0]     hdr_data  [LANES],

  input  logic             host_hdr_ready,
  output logic [3:0]       host_hdr_valid,
  output logic [767:0]     host_hdr_data,

  output logic [2:0]       hdr_taken,
  output logic [8:0]       header_occupancy
);

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic [3:0]   bank_write;
  logic [5:0]   bank_write_entry [4];
  logic [191:0] bank_write_data  [4];
  logic [2:0]   write_count;

  if (LANES == 4) begin : g_direct

    always_comb begin
      write_count = '0;
      for (int b = 0; b < 4; b++) begin
        bank_write[b]       = hdr_valid[b];
        bank_write_entry[b] = hdr_index[b][7:2];
        bank_write_data[b]  = hdr_data[b];
        write_count         = write_count + 3'(hdr_valid[b]);
      end
    end

  end else if (LANES < 4) begin : g_rotate

    // Headers of one cycle are consecutive, so each bank matches at most one lane
    always_comb begin
      write_count = '0;
      for (int b = 0; b < 4; b++) begin
        bank_write[b]       = 1'b0;
        bank_write_entry[b] = '0;
        bank_write_data[b]  = '0;
        for (int l = 0; l < LANES; l++) begin
          if (hdr_valid[l] && (hdr_index[l][1:0] == 2'(b))) begin
            bank_write[b]       = 1'b1;
            bank_write_entry[b] = bank_write_entry[b] | hdr_index[l][7:2];
            bank_write_data[b]  = bank_write_data[b] | hdr_data[l];
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        write_count = write_count + 3'(hdr_valid[l]);
      end
    end

  end else begin : g_queue

    localparam int DEPTH      = 3;
    localparam int CANDIDATES = DEPTH + LANES;

    logic [DEPTH-1:0] queue_valid;
    logic [8:0]       queue_index [DEPTH];
    logic [191:0]     queue_data  [DEPTH];
    logic [2:0]       written_low;

    logic [CANDIDATES-1:0] candidate_valid;
    logic [8:0]            candidate_index    [CANDIDATES];
    logic [191:0]          candidate_data     [CANDIDATES];
    logic [2:0]            candidate_distance [CANDIDATES];

    logic [DEPTH-1:0] spill_valid;
    logic [8:0]       spill_index [DEPTH];
    logic [191:0]     spill_data  [DEPTH];

    // Queue ahead of the lanes
    always_comb begin
      for (int c = 0; c < DEPTH; c++) begin
        candidate_valid[c] = queue_valid[c];
        candidate_index[c] = queue_index[c];
        candidate_data[c]  = queue_data[c];
      end
      for (int l = 0; l < LANES; l++) begin
        candidate_valid[DEPTH+l] = hdr_valid[l];
        candidate_index[DEPTH+l] = hdr_index[l];
        candidate_data[DEPTH+l]  = hdr_data[l];
      end
      for (int c = 0; c < CANDIDATES; c++) begin
        candidate_distance[c] = candidate_index[c][2:0] - written_low;
      end
    end

    // The four oldest go to their banks
    always_comb begin
      write_count = '0;
      for (int b = 0; b < 4; b++) begin
        bank_write[b]       = 1'b0;
        bank_write_entry[b] = '0;
        bank_write_data[b]  = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          if (candidate_valid[c] && !candidate_distance[c][2] && (candidate_index[c][1:0] == 2'(b))) begin
            bank_write[b]       = 1'b1;
            bank_write_entry[b] = bank_write_entry[b] | candidate_index[c][7:2];
            bank_write_data[b]  = bank_write_data[b] | candidate_data[c];
          end
        end
        write_count = write_count + 3'(bank_write[b]);
      end
    end

    // Newer ones wait, ordered by distance
    // The queue drains completely every cycle because it is shorter than the
    // four banks, so only lanes can spill into it.
    always_comb begin
      for (int s = 0; s < DEPTH; s++) begin
        spill_valid[s] = 1'b0;
        spill_index[s] = '0;
        spill_data[s]  = '0;
        for (int l = 0; l < LANES; l++) begin
          if (hdr_valid[l] && (candidate_distance[DEPTH+l] == 3'(4 + s))) begin
            spill_valid[s] = 1'b1;
            spill_index[s] = spill_index[s] | hdr_index[l];
            spill_data[s]  = spill_data[s] | hdr_data[l];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid <= '0;
        written_low <= '0;
      end else begin
        queue_valid <= spill_valid;
        written_low <= written_low + write_count;
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (spill_valid[s]) begin
          queue_index[s] <= spill_index[s];
          queue_data[s]  <= spill_data[s];
        end
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [3:0]   read_enable;
  logic [5:0]   read_address [4];
  logic [191:0] read_data    [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < 3; s++) begin : g_slice
      regfile_64x64 u_ram (
        .clk           (clk),
        .write_enable  (bank_write[b]),
        .write_address (bank_write_entry[b]),
        .write_data    (bank_write_data[b][64*s+63:64*s]),
        .write_mask    ({64{1'b1}}),
        .read_enable   (read_enable[b]),
        .read_address  (read_address[b]),
        .read_data     (read_data[b][64*s+63:64*s])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read-side state
  // ---------------------------------------------------------------------------
  // The output lanes hold headers head..tail-1. Each bank holds in its read
  // register, when read_ready is set, its own header among tail..tail+3.
  logic [1:0] head_low;
  logic [1:0] tail_low;
  logic [2:0] out_count;
  logic [8:0] written_ahead;
  logic [5:0] read_entry [4];
  logic [3:0] read_ready;
  logic [8:0] occupancy;

  // Banks in age order from the tail
  logic [3:0] ready_in_order;
  logic [3:0] ready_prefix;
  logic       ready_run;
  logic [2:0] take_count;
  logic [2:0] hold_count;
  logic [1:0] bank_offset [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ready_in_order[i] = read_ready[2'(tail_low + 2'(i))];
    end
    ready_run = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ready_run       = ready_run & ready_in_order[i];
      ready_prefix[i] = ready_run;
    end
    take_count = 3'(ready_prefix[0]) + 3'(ready_prefix[1]) + 3'(ready_prefix[2]) + 3'(ready_prefix[3]);
    hold_count = (4'(take_count) + 4'(out_count) > 4'd4) ? 3'd4 - out_count : take_count;
    for (int b = 0; b < 4; b++) begin
      bank_offset[b] = 2'(b) - tail_low;
    end
  end

  // Both outcomes of the host ready
  logic [3:0] consumed_take;
  logic [3:0] consumed_hold;
  logic [3:0] ready_if_kept;
  logic [3:0] ready_if_advanced;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      consumed_take[b]     = 3'(bank_offset[b]) < take_count;
      consumed_hold[b]     = 3'(bank_offset[b]) < hold_count;
      ready_if_kept[b]     = 9'(bank_offset[b]) < written_ahead;
      ready_if_advanced[b] = 9'(bank_offset[b]) + 9'd4 < written_ahead;
    end
  end

  logic [3:0] hold_new;
  logic [3:0] take_load;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      take_load[j] = ready_prefix[j];
      hold_new[j]  = 1'b0;
      for (int i = 0; i <= j; i++) begin
        if (3'(j - i) == out_count) begin
          hold_new[j] = ready_prefix[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host ready selection
  // ---------------------------------------------------------------------------
  // host_hdr_ready comes straight from the pin and only selects between
  // outcomes prepared from registers, to keep its path short.
  logic [3:0] consumed;
  logic [3:0] read_ready_next;
  logic [2:0] advance;
  logic [3:0] out_load;
  logic [3:0] out_valid_next;
  logic [1:0] rotation;

  always_comb begin
    consumed = host_hdr_ready ? consumed_take : consumed_hold;
    advance  = host_hdr_ready ? take_count : hold_count;
    rotation = host_hdr_ready ? tail_low : head_low;
    out_load = host_hdr_ready ? take_load : hold_new;
    for (int b = 0; b < 4; b++) begin
      read_ready_next[b] = consumed[b] ? ready_if_advanced[b] : ready_if_kept[b];
      read_address[b]    = consumed[b] ? read_entry[b] + 6'd1 : read_entry[b];
      read_enable[b]     = read_ready_next[b] & (consumed[b] | ~read_ready[b]);
    end
    for (int j = 0; j < 4; j++) begin
      out_valid_next[j] = out_load[j] | (~host_hdr_ready & host_hdr_valid[j]);
    end
  end

  assign hdr_taken = host_hdr_ready ? out_count : 3'd0;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [2:0] accept_count;

  always_comb begin
    accept_count = '0;
    for (int l = 0; l < LANES; l++) begin
      accept_count = accept_count + 3'(hdr_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_low       <= '0;
      tail_low       <= '0;
      out_count      <= '0;
      written_ahead  <= '0;
      read_ready     <= '0;
      occupancy      <= '0;
      host_hdr_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        read_entry[b] <= '0;
      end
    end else begin
      head_low       <= host_hdr_ready ? tail_low : head_low;
      tail_low       <= tail_low + advance[1:0];
      out_count      <= host_hdr_ready ? take_count : out_count + hold_count;
      written_ahead  <= written_ahead + 9'(write_count) - 9'(advance);
      read_ready     <= read_ready_next;
      occupancy      <= occupancy + 9'(accept_count) - 9'(hdr_taken);
      host_hdr_valid <= out_valid_next;
      for (int b = 0; b < 4; b++) begin
        read_entry[b] <= read_address[b];
      end
    end
  end

  assign header_occupancy = occupancy;

  // ---------------------------------------------------------------------------
  // Output lanes
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [191:0] lane_next;
    logic [191:0] lane_data;

    assign lane_next = read_data[2'(rotation + 2'(j))];

    // A gate for every 48 bits. With one gate for the whole lane, the tree
    // put it about 140 ps ahead of its registers, and the enable from
    // host_hdr_ready missed that early edge.
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic quarter_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (out_load[j]),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        lane_data[48*q+47:48*q] <= lane_next[48*q+47:48*q];
      end
    end

    assign host_hdr_data[192*j+191:192*j] = lane_data;
  end

endmodule
