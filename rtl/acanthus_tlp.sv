// -----------------------------------------------------------------------------
// acanthus_tlp.sv  Receive TLP header processor top
// -----------------------------------------------------------------------------

module acanthus_tlp
  import acanthus_pkg::*;
#(
  parameter int LANES = acanthus_pkg::LANES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [511:0] dl_data,
  input  logic [15:0]  dl_dw_valid,

  output logic [3:0]   host_hdr_valid,
  input  logic         host_hdr_ready,
  output logic [767:0] host_hdr_data,
  input  logic         host_rd_req,
  output logic         host_rd_ready,
  input  logic [6:0]   host_rd_row,
  output logic         host_rd_valid,
  output logic [511:0] host_rd_data,
  input  logic         host_free_valid,
  output logic         host_free_ready,
  input  logic [11:0]  host_free_dw,
  output logic [11:0]  host_data_wr_ptr,

  input  logic         cfg_cmd_valid,
  output logic         cfg_cmd_ready,
  input  logic [31:0]  cfg_cmd_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [31:0]  cfg_rsp_data,

  input  logic         mon_clk,
  input  logic         mon_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic monitor_reset_n;

  reset_sync u_core_reset_sync (
    .clk                 (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_n)
  );

  reset_sync u_mon_reset_sync (
    .clk                 (mon_clk),
    .async_rst_n (mon_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (monitor_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic        rx_enable;
  logic        dmwr_enable;
  logic        be_check_enable;
  logic [2:0]  max_payload;
  logic [19:0] pasid_base;
  logic [63:0] pasid_enable;
  logic [7:0]  stream_base;
  logic [31:0] stream_enable;
  logic [7:0]  monitor_trim;
  logic        monitor_enable;
  logic        monitor_update;
  logic [11:0] monitor_code;
  logic        monitor_code_valid;
  logic        monitor_applied;
  logic        monitor_pending;
  logic        monitor_domain_ready;
  logic [7:0]  monitor_code_count;

  logic [LANES-1:0] tag_malformed;
  logic [LANES-1:0] tag_unsupported;
  logic             link_error;
  logic             host_error;
  logic [8:0]       header_occupancy;
  logic [11:0]      data_occupancy;

  logic        cmd_ready;
  logic        rsp_valid;

  control_registers #(
    .LANES (LANES)
  ) u_control_registers (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .cfg_cmd_valid        (cfg_cmd_valid),
    .cfg_cmd_ready        (cmd_ready),
    .cfg_cmd_data         (cfg_cmd_data),
    .cfg_rsp_valid        (rsp_valid),
    .cfg_rsp_ready        (cfg_rsp_ready),
    .cfg_rsp_data         (cfg_rsp_data),
    .rx_enable            (rx_enable),
    .dmwr_enable          (dmwr_enable),
    .be_check_enable      (be_check_enable),
    .max_payload          (max_payload),
    .pasid_base           (pasid_base),
    .pasid_enable         (pasid_enable),
    .stream_base          (stream_base),
    .stream_enable        (stream_enable),
    .monitor_trim         (monitor_trim),
    .monitor_enable       (monitor_enable),
    .monitor_update       (monitor_update),
    .tag_malformed        (tag_malformed),
    .tag_unsupported      (tag_unsupported),
    .link_error           (link_error),
    .host_error           (host_error),
    .header_occupancy     (header_occupancy),
    .data_occupancy       (data_occupancy),
    .monitor_code         (monitor_code),
    .monitor_code_valid   (monitor_code_valid),
    .monitor_applied      (monitor_applied),
    .monitor_pending      (monitor_pending),
    .monitor_domain_ready (monitor_domain_ready),
    .monitor_code_count   (monitor_code_count)
  );

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  logic        cell_enable;
  logic [7:0]  cell_trim;
  logic [11:0] cell_code;
  logic        cell_code_valid;

  monitor_interface u_monitor_interface (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .mon_clk              (mon_clk),
    .mon_rst_n            (monitor_reset_n),
    .monitor_trim         (monitor_trim),
    .monitor_enable       (monitor_enable),
    .monitor_update       (monitor_update),
    .monitor_code         (monitor_code),
    .monitor_code_valid   (monitor_code_valid),
    .monitor_applied      (monitor_applied),
    .monitor_pending      (monitor_pending),
    .monitor_domain_ready (monitor_domain_ready),
    .monitor_code_count   (monitor_code_count),
    .mon_enable           (cell_enable),
    .mon_trim             (cell_trim),
    .mon_code             (cell_code),
    .mon_code_valid       (cell_code_valid)
  );

  thermal_process_monitor u_monitor (
    .clk                 (mon_clk),
    .enable     (cell_enable),
    .trim       (cell_trim),
    .code       (cell_code),
    .code_valid (cell_code_valid)
  );

  // ---------------------------------------------------------------------------
  // Beat input and boundary search
  // ---------------------------------------------------------------------------
  logic [2:0]   hdr_taken;
  logic [11:0]  data_freed;
  logic         beat_ready;

  logic         raw_valid;
  logic [511:0] raw_data;
  logic [15:0]  raw_dw_valid;
  logic         raw_take;
  logic         head_valid;
  logic         head_next_valid;
  logic [2:0]   issued_headers;
  logic [4:0]   issued_dws;

  logic         pay_valid;
  logic [511:0] pay_data;
  logic [15:0]  pay_mask;
  logic [191:0] window_before;
  logic [191:0] window_after;
  logic [10:0]  payload_base;
  logic         lane_valid        [LANES];
  logic [4:0]   lane_offset       [LANES];
  logic [2:0]   lane_prefix_count [LANES];
  logic [8:0]   lane_index        [LANES];
  logic [15:0]  lane_payload_before [LANES];
  logic [3:0]   lane_shape        [LANES];

  beat_input u_beat_input (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .dl_valid        (dl_valid),
    .dl_ready        (beat_ready),
    .dl_data         (dl_data),
    .dl_dw_valid     (dl_dw_valid),
    .link_error      (link_error),
    .rx_enable       (rx_enable),
    .hdr_taken       (hdr_taken),
    .data_freed      (data_freed),
    .raw_valid           (raw_valid),
    .raw_data            (raw_data),
    .raw_dw_valid        (raw_dw_valid),
    .raw_take            (raw_take),
    .head_valid          (head_valid),
    .head_next_valid     (head_next_valid),
    .issued_headers      (issued_headers),
    .issued_dws          (issued_dws)
  );

  boundary_search #(
    .LANES (LANES)
  ) u_boundary_search (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .raw_valid           (raw_valid),
    .raw_data            (raw_data),
    .raw_dw_valid        (raw_dw_valid),
    .raw_take            (raw_take),
    .head_valid          (head_valid),
    .head_next_valid     (head_next_valid),
    .issued_headers      (issued_headers),
    .issued_dws          (issued_dws),
    .pay_valid           (pay_valid),
    .pay_data            (pay_data),
    .pay_mask            (pay_mask),
    .window_before       (window_before),
    .window_after        (window_after),
    .payload_base        (payload_base),
    .lane_valid          (lane_valid),
    .lane_offset         (lane_offset),
    .lane_prefix_count   (lane_prefix_count),
    .lane_index          (lane_index),
    .lane_payload_before (lane_payload_before),
    .lane_shape          (lane_shape)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] hdr_valid;
  logic [8:0]       hdr_index [LANES];
  logic [191:0]     hdr_data  [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic         ext_valid;
    logic [8:0]   ext_index;
    logic [31:0]  ext_dw0;
    logic [31:0]  ext_dw1;
    logic [31:0]  ext_dw2;
    logic [31:0]  ext_dw3;
    logic [31:0]  ext_ohc_a;
    logic [31:0]  ext_ohc_c;
    logic [2:0]   ext_prefix_count;
    logic [10:0]  ext_data_address;

    logic                      decode_valid;
    logic [8:0]                decode_index;
    logic [HDR_STATUS_LSB-1:0] decode_header;
    logic                      decode_memory;
    logic                      decode_io_config;
    logic                      decode_fetch_swap;
    logic                      decode_cas;
    logic                      decode_request;
    logic                      decode_reserved;
    logic [3:0]                decode_first_be;
    logic [3:0]                decode_last_be;

    header_extract u_extract (
      .clk                 (clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .lane_valid          (lane_valid[l]),
      .lane_offset         (lane_offset[l]),
      .lane_prefix_count   (lane_prefix_count[l]),
      .lane_index          (lane_index[l]),
      .lane_payload_before (lane_payload_before[l]),
      .lane_shape          (lane_shape[l]),
      .payload_base        (payload_base),
      .window_before       (window_before),
      .window_beat         (pay_data),
      .window_after        (window_after),
      .ext_valid           (ext_valid),
      .ext_index           (ext_index),
      .ext_dw0             (ext_dw0),
      .ext_dw1             (ext_dw1),
      .ext_dw2             (ext_dw2),
      .ext_dw3             (ext_dw3),
      .ext_ohc_a           (ext_ohc_a),
      .ext_ohc_c           (ext_ohc_c),
      .ext_prefix_count    (ext_prefix_count),
      .ext_data_address    (ext_data_address)
    );

    header_decode u_decode (
      .dmwr_enable         (dmwr_enable),
      .ext_valid           (ext_valid),
      .ext_index           (ext_index),
      .ext_dw0             (ext_dw0),
      .ext_dw1             (ext_dw1),
      .ext_dw2             (ext_dw2),
      .ext_dw3             (ext_dw3),
      .ext_ohc_a           (ext_ohc_a),
      .ext_ohc_c           (ext_ohc_c),
      .ext_prefix_count    (ext_prefix_count),
      .ext_data_address    (ext_data_address),
      .decode_valid      (decode_valid),
      .decode_index      (decode_index),
      .decode_header     (decode_header),
      .decode_memory     (decode_memory),
      .decode_io_config  (decode_io_config),
      .decode_fetch_swap (decode_fetch_swap),
      .decode_cas        (decode_cas),
      .decode_request    (decode_request),
      .decode_reserved   (decode_reserved),
      .decode_first_be   (decode_first_be),
      .decode_last_be    (decode_last_be)
    );

    rule_check u_rule (
      .clk                 (clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .be_check_enable   (be_check_enable),
      .decode_valid      (decode_valid),
      .decode_index      (decode_index),
      .decode_header     (decode_header),
      .decode_memory     (decode_memory),
      .decode_io_config  (decode_io_config),
      .decode_fetch_swap (decode_fetch_swap),
      .decode_cas        (decode_cas),
      .decode_request    (decode_request),
      .decode_reserved   (decode_reserved),
      .decode_first_be   (decode_first_be),
      .decode_last_be    (decode_last_be),
      .max_payload       (max_payload),
      .pasid_base        (pasid_base),
      .pasid_enable      (pasid_enable),
      .stream_base       (stream_base),
      .stream_enable     (stream_enable),
      .hdr_valid         (hdr_valid[l]),
      .hdr_index         (hdr_index[l]),
      .hdr_data          (hdr_data[l]),
      .tag_malformed     (tag_malformed[l]),
      .tag_unsupported   (tag_unsupported[l])
    );

  end

  // ---------------------------------------------------------------------------
  // Header store
  // ---------------------------------------------------------------------------
  logic [3:0] header_valid;

  header_store #(
    .LANES (LANES)
  ) u_header_store (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_index        (hdr_index),
    .hdr_data         (hdr_data),
    .host_hdr_ready   (host_hdr_ready),
    .host_hdr_valid   (header_valid),
    .host_hdr_data    (host_hdr_data),
    .hdr_taken        (hdr_taken),
    .header_occupancy (header_occupancy)
  );

  // ---------------------------------------------------------------------------
  // Payload packer and data store
  // ---------------------------------------------------------------------------
  logic         row_write_enable;
  logic [6:0]   row_write_address;
  logic [511:0] row_write_data;
  logic [511:0] row_write_mask;
  logic [11:0]  committed_pointer;
  logic         read_ready;
  logic         read_valid;
  logic         free_ready;

  payload_packer u_payload_packer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .pay_valid           (pay_valid),
    .pay_data            (pay_data),
    .pay_mask            (pay_mask),
    .row_write_enable  (row_write_enable),
    .row_write_address (row_write_address),
    .row_write_data    (row_write_data),
    .row_write_mask    (row_write_mask),
    .committed_pointer (committed_pointer)
  );

  data_store u_data_store (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .host_rd_req       (host_rd_req),
    .host_rd_row       (host_rd_row),
    .host_free_valid   (host_free_valid),
    .host_free_dw      (host_free_dw),
    .row_write_enable  (row_write_enable),
    .row_write_address (row_write_address),
    .row_write_data    (row_write_data),
    .row_write_mask    (row_write_mask),
    .committed_pointer (committed_pointer),
    .host_rd_ready     (read_ready),
    .host_rd_valid     (read_valid),
    .host_rd_data      (host_rd_data),
    .host_free_ready   (free_ready),
    .host_data_wr_ptr  (host_data_wr_ptr),
    .data_freed        (data_freed),
    .host_error        (host_error),
    .data_occupancy    (data_occupancy)
  );

  // ---------------------------------------------------------------------------
  // Outputs forced low in reset
  // ---------------------------------------------------------------------------
  // The synchronizer output gates these at once, so no port takes a transfer
  // in the cycles before the registers behind it have been reset.
  assign dl_ready        = beat_ready & core_reset_n;
  assign cfg_cmd_ready   = cmd_ready & core_reset_n;
  assign cfg_rsp_valid   = rsp_valid & core_reset_n;
  assign host_hdr_valid  = header_valid & {4{core_reset_n}};
  assign host_rd_ready   = read_ready & core_reset_n;
  assign host_rd_valid   = read_valid & core_reset_n;
  assign host_free_ready = free_ready & core_reset_n;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
