// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA_BITS = 256;
  localparam int CYCLES     = CHAIN_MAX_FLOPS + EXTRA_BITS;

  // Tester clock for both domains
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  acanthus_tlp dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .dl_valid         (1'b0),
    .dl_ready         (),
    .dl_data          ('0),
    .dl_dw_valid      ('0),
    .host_hdr_valid   (),
    .host_hdr_ready   (1'b0),
    .host_hdr_data    (),
    .host_rd_req      (1'b0),
    .host_rd_ready    (),
    .host_rd_row      ('0),
    .host_rd_valid    (),
    .host_rd_data     (),
    .host_free_valid  (1'b0),
    .host_free_ready  (),
    .host_free_dw     ('0),
    .host_data_wr_ptr (),
    .cfg_cmd_valid    (1'b0),
    .cfg_cmd_ready    (),
    .cfg_cmd_data     ('0),
    .cfg_rsp_valid    (),
    .cfg_rsp_ready    (1'b0),
    .cfg_rsp_data     (),
    .mon_clk          (clk),
    .mon_rst_n        (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  bit stream [CHAIN_COUNT][CYCLES];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  initial begin
    bit [31:0] state;
    int failed;
    logic expected;

    // Stream of every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
      end
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end

    // Shift and compare. By the sample of a cycle the chain has shifted as
    // many times, so a chain of n flops shows the bit given n cycles before.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_FLOPS[chain] && cycle - CHAIN_FLOPS[chain] < EXTRA_BITS) begin
          expected = stream[chain][cycle - CHAIN_FLOPS[chain]] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits out as expected", chain, CHAIN_FLOPS[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", EXTRA_BITS);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, the first at cycle %0d", chain,
                 CHAIN_FLOPS[chain], mismatches[chain], EXTRA_BITS, first_mismatch[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("scan-sim: %0d of %0d chains pass", CHAIN_COUNT, CHAIN_COUNT);
    end else begin
      $error("scan-sim: %0d of %0d chains fail", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
