// -----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after reset from an unknown start
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module reset_x_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_CYCLES = 400;

  // Clocks
  logic clk     = 1'b0;
  logic mon_clk = 1'b0;
  always #0.5 clk = ~clk;
  always #5   mon_clk = ~mon_clk;

  logic rst_n     = 1'b0;
  logic mon_rst_n = 1'b0;

  wire         dl_ready;
  wire [3:0]   host_hdr_valid;
  wire         host_rd_ready;
  wire         host_rd_valid;
  wire         host_free_ready;
  wire [11:0]  host_data_wr_ptr;
  wire         cfg_cmd_ready;
  wire         cfg_rsp_valid;
  wire [15:0]  scan_out;

  // Idle inputs, functional mode
  acanthus_tlp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dl_valid         (1'b0),
    .dl_ready         (dl_ready),
    .dl_data          ('0),
    .dl_dw_valid      ('0),
    .host_hdr_valid   (host_hdr_valid),
    .host_hdr_ready   (1'b1),
    .host_hdr_data    (),
    .host_rd_req      (1'b0),
    .host_rd_ready    (host_rd_ready),
    .host_rd_row      ('0),
    .host_rd_valid    (host_rd_valid),
    .host_rd_data     (),
    .host_free_valid  (1'b0),
    .host_free_ready  (host_free_ready),
    .host_free_dw     ('0),
    .host_data_wr_ptr (host_data_wr_ptr),
    .cfg_cmd_valid    (1'b0),
    .cfg_cmd_ready    (cfg_cmd_ready),
    .cfg_cmd_data     ('0),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_ready    (1'b1),
    .cfg_rsp_data     (),
    .mon_clk          (mon_clk),
    .mon_rst_n        (mon_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  localparam int OUTPUT_COUNT = 9;
  localparam string OUTPUT_NAMES [OUTPUT_COUNT] = '{
    "dl_ready", "host_hdr_valid", "host_rd_ready", "host_rd_valid", "host_free_ready",
    "host_data_wr_ptr", "cfg_cmd_ready", "cfg_rsp_valid", "scan_out"
  };

  function automatic logic [OUTPUT_COUNT-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(cfg_rsp_valid), $isunknown(cfg_cmd_ready),
            $isunknown(host_data_wr_ptr), $isunknown(host_free_ready), $isunknown(host_rd_valid),
            $isunknown(host_rd_ready), $isunknown(host_hdr_valid), $isunknown(dl_ready)};
  endfunction

  int unknown_cycles [OUTPUT_COUNT];
  int first_unknown [OUTPUT_COUNT];

  initial begin
    logic [OUTPUT_COUNT-1:0] unknown;
    int failed;

    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index]  = -1;
    end

    // Both resets from time 0, the monitor's released first
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 mon_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #0.25 rst_n = 1'b1;

    // Every cycle after the core reset has risen
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      unknown = unknown_outputs();
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%0s: unknown in %0d of %0d cycles, the first %0d cycles after release",
                 OUTPUT_NAMES[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("xcheck: %0d control outputs known for %0d cycles after reset", OUTPUT_COUNT, CHECK_CYCLES);
    end else begin
      $error("xcheck: %0d of %0d control outputs unknown after reset", failed, OUTPUT_COUNT);
    end
    $finish;
  end

endmodule
