// -----------------------------------------------------------------------------
// payload_packer.sv  Payload compaction and row writes
// -----------------------------------------------------------------------------

module payload_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pay_valid,
  input  logic [511:0] pay_data,
  input  logic [15:0]  pay_mask,
  output logic         row_write_enable,
  output logic [6:0]   row_write_address,
  output logic [511:0] row_write_data,
  output logic [511:0] row_write_mask,
  output logic [11:0]  committed_pointer
);

  // ===========================================================================
  // Compaction
  // ===========================================================================
  logic [15:0] beat_mask;

  assign beat_mask = pay_mask & {16{pay_valid}};

  // ---------------------------------------------------------------------------
  // Gaps below each DW
  // ---------------------------------------------------------------------------
  // Prefix sum of the non-payload DWs in four adder levels
  logic [4:0] gap_sum [5][16];
  logic [3:0] gap_below [16];
  logic [4:0] beat_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      gap_sum[0][i] = {4'd0, ~beat_mask[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << level))
          gap_sum[level+1][i] = gap_sum[level][i] + gap_sum[level][i-(1<<level)];
        else
          gap_sum[level+1][i] = gap_sum[level][i];
      end
    end
    gap_below[0] = 4'd0;
    for (int i = 1; i < 16; i++) begin
      gap_below[i] = gap_sum[4][i-1][3:0];
    end
  end

  assign beat_count = 5'd16 - gap_sum[4][15];

  // ---------------------------------------------------------------------------
  // Compress network
  // ---------------------------------------------------------------------------
  // Each payload DW moves down by its gap count, one binary step per level,
  // lowest step first. In that order no two DWs ever claim one position.
  logic [31:0] move_data  [5][16];
  logic        move_valid [5][16];
  logic [3:0]  move_shift [5][16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      move_data[0][i]  = pay_data[32*i +: 32];
      move_valid[0][i] = beat_mask[i];
      move_shift[0][i] = gap_below[i];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if ((i + (1 << level) < 16)
            && move_valid[level][i+(1<<level)]
            && move_shift[level][i+(1<<level)][level]) begin
          move_data[level+1][i]  = move_data[level][i+(1<<level)];
          move_valid[level+1][i] = 1'b1;
          move_shift[level+1][i] = move_shift[level][i+(1<<level)];
        end else begin
          move_data[level+1][i]  = move_data[level][i];
          move_valid[level+1][i] = move_valid[level][i] && !move_shift[level][i][level];
          move_shift[level+1][i] = move_shift[level][i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compacted beat register
  // ---------------------------------------------------------------------------
  logic         compact_clk;
  logic [511:0] compact_data;
  logic [4:0]   compact_count;

  clock_gate u_compact_gate (
    .clk         (clk),
    .enable      (pay_valid),
    .test_enable (scan_en),
    .gated_clk   (compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    for (int i = 0; i < 16; i++) begin
      compact_data[32*i +: 32] <= move_data[4][i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      compact_count <= 5'd0;
    else
      compact_count <= beat_count;
  end

  // ===========================================================================
  // Staging
  // ===========================================================================
  // Two rows of sixteen DWs, addressed by bits 4:0 of the DW address. The fill
  // pointer counts DWs appended and the commit pointer DWs written to the macros.
  // A beat adds at most sixteen DWs and a row is written in every cycle, so an
  // append never reaches a slot that still holds an unwritten DW.
  logic [11:0] fill_pointer;
  logic [11:0] commit_pointer;
  logic [3:0]  fill_offset;

  assign fill_offset = fill_pointer[3:0];

  // ---------------------------------------------------------------------------
  // Rotate to the fill offset
  // ---------------------------------------------------------------------------
  logic [31:0] rotate_data [5][16];
  logic [15:0] slot_load   [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotate_data[0][i] = compact_data[32*i +: 32];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (fill_offset[level])
          rotate_data[level+1][i] = rotate_data[level][(i - (1 << level)) & 15];
        else
          rotate_data[level+1][i] = rotate_data[level][i];
      end
    end
  end

  // Slots below the offset wrap into the other staging row
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] rank;
      logic       used;
      logic       wrapped;
      rank    = 4'(i) - fill_offset;
      used    = ({1'b0, rank} < compact_count);
      wrapped = (4'(i) < fill_offset);
      slot_load[0][i] = used && ((fill_pointer[4] ^ wrapped) == 1'b0);
      slot_load[1][i] = used && ((fill_pointer[4] ^ wrapped) == 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Staging rows
  // ---------------------------------------------------------------------------
  logic [511:0] staging_row [2];

  for (genvar row = 0; row < 2; row++) begin : g_staging_row
    for (genvar word = 0; word < 16; word++) begin : g_word
      logic        word_clk;
      logic [31:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[row][word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= rotate_data[4][word];
      end

      assign staging_row[row][32*word +: 32] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic        same_row;
  logic [11:0] commit_next;

  assign same_row    = (commit_pointer[11:4] == fill_pointer[11:4]);
  assign commit_next = same_row ? fill_pointer : {commit_pointer[11:4] + 8'd1, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer   <= 12'd0;
      commit_pointer <= 12'd0;
    end else begin
      fill_pointer   <= fill_pointer + {7'd0, compact_count};
      commit_pointer <= commit_next;
    end
  end

  // ===========================================================================
  // Row write
  // ===========================================================================
  // The lowest row with unwritten DWs is written in every cycle, from the
  // commit pointer up to the fill pointer or the end of the row.
  logic [15:0] word_mask;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_mask[i] = (4'(i) >= commit_pointer[3:0]) && (!same_row || (4'(i) < fill_pointer[3:0]));
    end
  end

  assign row_write_enable  = (commit_pointer != fill_pointer);
  assign row_write_address = commit_pointer[10:4];
  assign row_write_data    = staging_row[commit_pointer[4]];
  assign committed_pointer = commit_pointer;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_write_mask[32*i +: 32] = {32{word_mask[i]}};
    end
  end

endmodule
