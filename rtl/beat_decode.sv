// -----------------------------------------------------------------------------
// beat_decode.sv  Element sizes and next-start table of a beat
// -----------------------------------------------------------------------------

module beat_decode (
  input  logic [511:0]       data,
  input  logic [15:0]        dw_valid,
  output logic [4:0]         count,
  output logic [15:0]        header_mask,
  output logic [15:0]        next_start [16],
  output logic [15:0]        end_at [16],
  output logic [2:0]         prefix_run [16],
  output logic [10:0]        payload_dws [16],
  output logic [3:0]         extension_dws [16],
  output logic signed [5:0]  tail_offset [16],
  output logic [1:0]         trailer_dws [16],
  output logic [15:0]        split,
  output logic [2:0]         split_remaining [16]
);

  // Prefix counts saturate at five. They are kept as thermometers here,
  // because merging two of them needs no carry.
  function automatic logic [5:1] thermometer_add(input logic [5:1] a, input logic [5:1] b);
    logic [5:0] x;
    logic [5:0] y;
    logic [5:1] sum;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int k = 1; k <= 5; k++) begin
      sum[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k] = sum[k] || (x[i] && y[k-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [2:0] thermometer_value(input logic [5:1] t);
    return {t[4], t[2] && !t[4], (t[1] && !t[2]) || (t[3] && !t[4]) || t[5]};
  endfunction

  // ===========================================================================
  // Element class of every DW
  // ===========================================================================
  logic [15:0] prefix_mask;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [7:0] dw_type;
      dw_type        = data[32*p+24 +: 8];
      prefix_mask[p] = dw_valid[p] && (dw_type[7:5] == 3'b100);
      header_mask[p] = dw_valid[p] && (dw_type != 8'h00) && (dw_type[7:5] != 3'b100);
    end
  end

  // dw_valid is a thermometer here, so the first invalid DW gives the length
  always_comb begin
    logic [15:0] first_invalid;
    first_invalid = ~dw_valid & {dw_valid[14:0], 1'b1};
    count         = {dw_valid[15], 4'd0};
    for (int p = 0; p < 16; p++) begin
      if (first_invalid[p])
        count = count | 5'(p);
    end
  end

  // ===========================================================================
  // First header at or after each position
  // ===========================================================================
  logic [15:0] first_header [16];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic seen;
      seen = 1'b0;
      for (int j = 0; j < 16; j++) begin
        first_header[q][j] = 1'b0;
        if (j >= q) begin
          first_header[q][j] = header_mask[j] && !seen;
          seen               = seen || header_mask[j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefixes in the run from each position
  // ---------------------------------------------------------------------------
  // Suffix scan in four levels. A header closes the run. Invalid DWs hold no
  // prefix, so the scan may run on past the beat end.
  logic [5:1] run_count [5][16];
  logic       run_closed [5][16];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      run_count[0][q]  = {4'd0, prefix_mask[q]};
      run_closed[0][q] = header_mask[q];
    end
    for (int level = 0; level < 4; level++) begin
      for (int q = 0; q < 16; q++) begin
        run_count[level+1][q]  = run_count[level][q];
        run_closed[level+1][q] = run_closed[level][q];
        if (q + (1 << level) < 16) begin
          logic [5:1] next_count;
          next_count             = run_count[level][q + (1 << level)] & {5{!run_closed[level][q]}};
          run_count[level+1][q]  = thermometer_add(run_count[level][q], next_count);
          run_closed[level+1][q] = run_closed[level][q] || run_closed[level][q + (1 << level)];
        end
      end
    end
    for (int q = 0; q < 16; q++) begin
      prefix_run[q] = thermometer_value(run_count[4][q]);
    end
  end

  // ===========================================================================
  // TLP size at every position
  // ===========================================================================
  // Sizes are added as one-hot vectors: each sum bit is an AND-OR of the
  // operand bits, which is faster than an adder chain for these short ranges.
  // extension: DWs of the header beyond three, 0 to 8
  logic [8:0]  extension_onehot [16];
  logic [15:0] payload_onehot [16];
  logic        payload_large [16];
  logic [2:0]  needed_dws [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [1:0] type_bits;
      logic [4:0] ohc;
      logic [1:0] trailer;
      logic [9:0] length;
      logic [2:0] pair_low;
      logic [2:0] pair_high;
      logic [4:0] words_onehot;
      logic [4:0] e_onehot;
      type_bits = data[32*p+29 +: 2];
      ohc       = data[32*p+16 +: 5];
      trailer   = data[32*p+13 +: 2];
      length    = data[32*p +: 10];

      // Fourth base DW, OHC-A, OHC-B and OHC-C count one each
      pair_low  = {type_bits[0] && ohc[0], type_bits[0] ^ ohc[0], !type_bits[0] && !ohc[0]};
      pair_high = {ohc[1] && ohc[2], ohc[1] ^ ohc[2], !ohc[1] && !ohc[2]};
      words_onehot = 5'd0;
      for (int i = 0; i <= 2; i++) begin
        for (int j = 0; j <= 2; j++) begin
          words_onehot[i+j] = words_onehot[i+j] || (pair_low[i] && pair_high[j]);
        end
      end
      e_onehot = 5'd0;
      case (ohc[4:3])
        2'd0:    e_onehot[0] = 1'b1;
        2'd1:    e_onehot[1] = 1'b1;
        2'd2:    e_onehot[2] = 1'b1;
        default: e_onehot[4] = 1'b1;
      endcase
      extension_onehot[p] = 9'd0;
      for (int i = 0; i <= 4; i++) begin
        for (int j = 0; j <= 4; j++) begin
          extension_onehot[p][i+j] = extension_onehot[p][i+j] || (words_onehot[i] && e_onehot[j]);
        end
      end

      extension_dws[p] = 4'd0;
      for (int i = 0; i <= 8; i++) begin
        if (extension_onehot[p][i])
          extension_dws[p] = extension_dws[p] | 4'(i);
      end
      // End of the TLP without payload, counted from the end of the beat
      tail_offset[p] = 6'(p + 3) + 6'(extension_dws[p]) + 6'(trailer) - 6'(count);
      trailer_dws[p] = trailer;

      // Extraction reads up to OHC-C, never OHC-E
      if (ohc[2])
        needed_dws[p] = 3'd3 + 3'(type_bits[0]) + 3'(ohc[0]) + 3'(ohc[1]) + 3'd1;
      else
        needed_dws[p] = 3'd3 + 3'(type_bits[0]) + 3'(ohc[0]);

      payload_large[p]  = type_bits[1] && (length[9:4] != 6'd0 || length[3:0] == 4'd0);
      payload_onehot[p] = 16'd0;
      payload_onehot[p][type_bits[1] ? length[3:0] : 4'd0] = 1'b1;
      if (!type_bits[1])
        payload_dws[p] = 11'd0;
      else if (length == 10'd0)
        payload_dws[p] = 11'd1024;
      else
        payload_dws[p] = {1'b0, length};
    end
  end

  // ===========================================================================
  // Next start inside the beat
  // ===========================================================================
  // A TLP is at least three DWs long, so only targets from p + 3 upwards are
  // generated and the tables stay triangular.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [18:0] rest_onehot;
      logic [15:0] end_onehot;
      logic [3:0]  trailer_onehot;
      trailer_onehot = 4'd0;
      trailer_onehot[trailer_dws[p]] = 1'b1;

      // Trailer and payload first, in parallel with the OHC count
      rest_onehot = 19'd0;
      for (int i = 0; i <= 3; i++) begin
        for (int j = 0; j <= 15; j++) begin
          rest_onehot[i+j] = rest_onehot[i+j] || (trailer_onehot[i] && payload_onehot[p][j]);
        end
      end

      end_onehot = 16'd0;
      for (int q = p + 3; q < 16; q++) begin
        for (int h = 0; h <= 8 && h <= q - p - 3; h++) begin
          end_onehot[q] = end_onehot[q] || (extension_onehot[p][h] && rest_onehot[q-p-3-h]);
        end
      end
      end_at[p]     = end_onehot & dw_valid & {16{!payload_large[p]}};
      next_start[p] = 16'd0;
      for (int q = p + 3; q < 16; q++) begin
        if (end_at[p][q])
          next_start[p] = next_start[p] | first_header[q];
      end
    end
  end

  // ===========================================================================
  // Split headers
  // ===========================================================================
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [4:0] split_end;
      split_end          = 5'(p) + 5'(needed_dws[p]);
      split[p]           = header_mask[p] && (split_end > count);
      split_remaining[p] = 3'(split_end - count);
    end
  end

endmodule
