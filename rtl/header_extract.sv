// -----------------------------------------------------------------------------
// header_extract.sv  Two-stage header rotator of one lane
// -----------------------------------------------------------------------------

module header_extract (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lane_valid,
  input  logic [4:0]   lane_offset,
  input  logic [2:0]   lane_prefix_count,
  input  logic [8:0]   lane_index,
  input  logic [15:0]  lane_payload_before,
  input  logic [3:0]   lane_shape,
  input  logic [10:0]  payload_base,
  input  logic [191:0] window_before,
  input  logic [511:0] window_beat,
  input  logic [191:0] window_after,

  output logic         ext_valid,
  output logic [8:0]   ext_index,
  output logic [31:0]  ext_dw0,
  output logic [31:0]  ext_dw1,
  output logic [31:0]  ext_dw2,
  output logic [31:0]  ext_dw3,
  output logic [31:0]  ext_ohc_a,
  output logic [31:0]  ext_ohc_c,
  output logic [2:0]   ext_prefix_count,
  output logic [10:0]  ext_data_address
);

  // ===========================================================================
  // Stage 3: coarse rotation by groups of four DWs
  // ===========================================================================
  // Window DWs: 0-5 ahead of the beat, 6-21 the beat, 22-27 look-ahead.
  logic [31:0] window [30];
  logic [31:0] coarse [10];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      window[i]    = window_before[32*i +: 32];
      window[i+22] = window_after[32*i +: 32];
    end
    for (int i = 0; i < 16; i++) begin
      window[i+6] = window_beat[32*i +: 32];
    end
    window[28] = 32'd0;
    window[29] = 32'd0;

    for (int i = 0; i < 10; i++) begin
      coarse[i] = 32'd0;
      for (int group = 0; group < 6; group++) begin
        if (lane_offset[4:2] == 3'(group))
          coarse[i] = window[4*group+i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3 register
  // ---------------------------------------------------------------------------
  logic        middle_valid;
  logic        middle_clk;
  logic [31:0] middle [10];
  logic [1:0]  middle_fine;
  logic [8:0]  middle_index;
  logic [2:0]  middle_prefix_count;
  logic [10:0] middle_payload_base;
  logic [15:0] middle_payload_before;
  logic [3:0]  middle_shape;

  always_ff @(posedge clk) begin
    if (!rst_n)
      middle_valid <= 1'b0;
    else
      middle_valid <= lane_valid;
  end

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    for (int i = 0; i < 10; i++) begin
      middle[i] <= coarse[i];
    end
    middle_fine           <= lane_offset[1:0];
    middle_index          <= lane_index;
    middle_prefix_count   <= lane_prefix_count;
    middle_payload_base   <= payload_base;
    middle_payload_before <= lane_payload_before;
    middle_shape          <= lane_shape;
  end

  // ===========================================================================
  // Stage 4: fine rotation and OHC selection
  // ===========================================================================
  logic [31:0] header [7];
  logic [31:0] ohc_a;
  logic [31:0] ohc_c;
  logic [4:0]  payload_ahead;

  always_comb begin
    logic [3:0] ohc_a_at;
    logic [3:0] ohc_c_at;

    for (int i = 0; i < 7; i++) begin
      header[i] = 32'd0;
      for (int fine = 0; fine < 4; fine++) begin
        if (middle_fine == 2'(fine))
          header[i] = middle[fine+i];
      end
    end

    // OHC-A follows the base, OHC-C follows OHC-A and OHC-B. Positions count
    // from the start of the coarse group.
    ohc_a_at = 4'(middle_fine) + 4'd3 + 4'(middle_shape[3]);
    ohc_c_at = ohc_a_at + 4'(middle_shape[0]) + 4'(middle_shape[1]);
    ohc_a    = 32'd0;
    ohc_c    = 32'd0;
    for (int i = 3; i < 10; i++) begin
      if (middle_shape[0] && ohc_a_at == 4'(i))
        ohc_a = middle[i];
      if (middle_shape[2] && ohc_c_at == 4'(i))
        ohc_c = middle[i];
    end

    payload_ahead = 5'd0;
    for (int i = 0; i < 16; i++) begin
      payload_ahead = payload_ahead + 5'(middle_payload_before[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ext_valid <= 1'b0;
    else
      ext_valid <= middle_valid;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ext_index        <= middle_index;
    ext_dw0          <= header[0];
    ext_dw1          <= header[1];
    ext_dw2          <= header[2];
    ext_dw3          <= header[3];
    ext_ohc_a        <= ohc_a;
    ext_ohc_c        <= ohc_c;
    ext_prefix_count <= middle_prefix_count;
    ext_data_address <= middle_payload_base + 11'(payload_ahead);
  end

endmodule
