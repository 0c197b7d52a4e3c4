// -----------------------------------------------------------------------------
// acanthus_pkg.sv  Shared constants of the header processor
// -----------------------------------------------------------------------------

`ifndef ACANTHUS_LANES
`define ACANTHUS_LANES 5
`endif

package acanthus_pkg;

  localparam int LANES_DEFAULT = `ACANTHUS_LANES;

  localparam int HEADER_WIDTH = 192;

  // ---------------------------------------------------------------------------
  // Internal header fields
  // ---------------------------------------------------------------------------
  localparam int HDR_TYPE_LSB         = 0;
  localparam int HDR_TYPE_MSB         = 7;
  localparam int HDR_TC_LSB           = 8;
  localparam int HDR_TC_MSB           = 10;
  localparam int HDR_OHC_LSB          = 11;
  localparam int HDR_OHC_MSB          = 15;
  localparam int HDR_TS_LSB           = 16;
  localparam int HDR_TS_MSB           = 18;
  localparam int HDR_ATTR_LSB         = 19;
  localparam int HDR_ATTR_MSB         = 21;
  localparam int HDR_LENGTH_LSB       = 22;
  localparam int HDR_LENGTH_MSB       = 32;
  localparam int HDR_DW1_LSB          = 33;
  localparam int HDR_DW1_MSB          = 64;
  localparam int HDR_ADDRESS_LSB      = 65;
  localparam int HDR_ADDRESS_MSB      = 128;
  localparam int HDR_OHC_A_LSB        = 129;
  localparam int HDR_OHC_A_MSB        = 160;
  localparam int HDR_STREAM_ID_LSB    = 161;
  localparam int HDR_STREAM_ID_MSB    = 168;
  localparam int HDR_STREAM_FLAGS_LSB = 169;
  localparam int HDR_STREAM_FLAGS_MSB = 172;
  localparam int HDR_DATA_ADDRESS_LSB = 173;
  localparam int HDR_DATA_ADDRESS_MSB = 183;
  localparam int HDR_PREFIX_COUNT_LSB = 184;
  localparam int HDR_PREFIX_COUNT_MSB = 186;
  localparam int HDR_STATUS_LSB       = 187;
  localparam int HDR_STATUS_MSB       = 188;
  localparam int HDR_REASON_LSB       = 189;
  localparam int HDR_REASON_MSB       = 191;

  // ---------------------------------------------------------------------------
  // Header status and reasons
  // ---------------------------------------------------------------------------
  localparam logic [1:0] STATUS_GOOD        = 2'd0;
  localparam logic [1:0] STATUS_MALFORMED   = 2'd1;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd2;

  localparam logic [2:0] REASON_NONE               = 3'd0;
  localparam logic [2:0] MALFORMED_LENGTH          = 3'd1;
  localparam logic [2:0] MALFORMED_BYTE_ENABLES    = 3'd2;
  localparam logic [2:0] MALFORMED_4KB_CROSSING    = 3'd3;
  localparam logic [2:0] MALFORMED_PREFIX_COUNT    = 3'd4;
  localparam logic [2:0] MALFORMED_TRAILER         = 3'd5;
  localparam logic [2:0] MALFORMED_MISSING_OHC_A   = 3'd6;
  localparam logic [2:0] MALFORMED_BYTE_ENABLE_ORDER = 3'd7;
  localparam logic [2:0] UNSUPPORTED_TYPE          = 3'd1;
  localparam logic [2:0] UNSUPPORTED_TRAILER_CODE  = 3'd2;
  localparam logic [2:0] UNSUPPORTED_PASID         = 3'd3;
  localparam logic [2:0] UNSUPPORTED_STREAM        = 3'd4;

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OPCODE_READ  = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;

  localparam logic [3:0] REPLY_DONE           = 4'h0;
  localparam logic [3:0] REPLY_INVALID_OPCODE = 4'h1;
  localparam logic [3:0] REPLY_ADDRESS_ERROR  = 4'h2;
  localparam logic [3:0] REPLY_READ_ONLY      = 4'h3;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_CONTROL           = 8'h01;
  localparam logic [7:0] REG_MAX_PAYLOAD       = 8'h02;
  localparam logic [7:0] REG_PASID_BASE        = 8'h03;
  localparam logic [7:0] REG_PASID_ENABLE_LOW  = 8'h04;
  localparam logic [7:0] REG_PASID_ENABLE_HIGH = 8'h05;
  localparam logic [7:0] REG_STREAM_BASE       = 8'h06;
  localparam logic [7:0] REG_STREAM_ENABLE     = 8'h07;
  localparam logic [7:0] REG_MALFORMED_COUNT   = 8'h08;
  localparam logic [7:0] REG_UNSUPPORTED_COUNT = 8'h09;
  localparam logic [7:0] REG_LINK_ERROR_COUNT  = 8'h0A;
  localparam logic [7:0] REG_HOST_ERROR_COUNT  = 8'h0B;
  localparam logic [7:0] REG_HEADER_OCCUPANCY  = 8'h0C;
  localparam logic [7:0] REG_DATA_OCCUPANCY    = 8'h0D;
  localparam logic [7:0] REG_MONITOR_CONTROL   = 8'h0E;
  localparam logic [7:0] REG_MONITOR_CODE      = 8'h0F;
  localparam logic [7:0] REG_MONITOR_STATUS    = 8'h10;
  localparam logic [7:0] REG_LAST              = 8'h10;

  localparam logic [31:0] ID_VALUE      = 32'h4143_0103;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;

  localparam logic [15:0] COUNTER_MAX = 16'hFFFF;

endpackage
