// -----------------------------------------------------------------------------
// header_decode.sv  Field expansion and type class of one lane
// -----------------------------------------------------------------------------

module header_decode
  import acanthus_pkg::*;
(
  input  logic                         dmwr_enable,
  input  logic                         ext_valid,
  input  logic [8:0]                   ext_index,
  input  logic [31:0]                  ext_dw0,
  input  logic [31:0]                  ext_dw1,
  input  logic [31:0]                  ext_dw2,
  input  logic [31:0]                  ext_dw3,
  input  logic [31:0]                  ext_ohc_a,
  input  logic [31:0]                  ext_ohc_c,
  input  logic [2:0]                   ext_prefix_count,
  input  logic [10:0]                  ext_data_address,
  output logic                         decode_valid,
  output logic [8:0]                   decode_index,
  output logic [HDR_STATUS_LSB-1:0]    decode_header,
  output logic                         decode_memory,
  output logic                         decode_io_config,
  output logic                         decode_fetch_swap,
  output logic                         decode_cas,
  output logic                         decode_request,
  output logic                         decode_reserved,
  output logic [3:0]                   decode_first_be,
  output logic [3:0]                   decode_last_be
);

  // ---------------------------------------------------------------------------
  // DW0 fields
  // ---------------------------------------------------------------------------
  logic [7:0]  tlp_type;
  logic [4:0]  ohc;
  logic [9:0]  length_field;
  logic [10:0] length;
  logic        four_dw_base;
  logic        ohc_a_present;

  assign tlp_type      = ext_dw0[31:24];
  assign ohc           = ext_dw0[20:16];
  assign length_field  = ext_dw0[9:0];
  assign four_dw_base  = tlp_type[5];
  assign ohc_a_present = ohc[0];

  // A Length field of 0 stands for 1024 DWs
  assign length = {length_field == 10'd0, length_field};

  // ---------------------------------------------------------------------------
  // Type classes
  // ---------------------------------------------------------------------------
  // The internal header keeps the received Type, and only the class decode
  // reads a DMWr as the memory write of its base.
  logic [7:0] class_type;

  dmwr_class_type u_class_type (
    .tlp_type    (tlp_type),
    .dmwr_enable (dmwr_enable),
    .class_type  (class_type)
  );

  logic is_nop;
  logic is_prefix;
  logic is_completion;
  logic is_message;

  always_comb begin
    is_nop            = 1'b0;
    is_prefix         = 1'b0;
    is_completion     = 1'b0;
    is_message        = 1'b0;
    decode_memory     = 1'b0;
    decode_io_config  = 1'b0;
    decode_fetch_swap = 1'b0;
    decode_cas        = 1'b0;
    casez (class_type)
      8'h00:                         is_nop            = 1'b1;
      8'h03, 8'h20, 8'h40, 8'h60:    decode_memory     = 1'b1;
      8'h02, 8'h42:                  decode_io_config  = 1'b1;
      8'b0?00_010?:                  decode_io_config  = 1'b1;
      8'b0?00_101?:                  is_completion     = 1'b1;
      8'b0?11_0???:                  is_message        = 1'b1;
      8'b01?0_110?:                  decode_fetch_swap = 1'b1;
      8'h4E, 8'h6E:                  decode_cas        = 1'b1;
      8'b100?_????:                  is_prefix         = 1'b1;
      default:                       ;
    endcase
  end

  assign decode_request  = decode_memory | decode_io_config | decode_fetch_swap | decode_cas | is_message;
  assign decode_reserved = ~(decode_request | is_completion | is_nop | is_prefix);

  // ---------------------------------------------------------------------------
  // Byte enables
  // ---------------------------------------------------------------------------
  // Without OHC-A the enables are implied and always legal
  always_comb begin
    if (ohc_a_present) begin
      decode_first_be = ext_ohc_a[3:0];
      decode_last_be  = ext_ohc_a[7:4];
    end else begin
      decode_first_be = 4'b1111;
      decode_last_be  = (length == 11'd1) ? 4'b0000 : 4'b1111;
    end
  end

  // ---------------------------------------------------------------------------
  // Internal header
  // ---------------------------------------------------------------------------
  logic [63:0] address;

  assign address = four_dw_base ? {ext_dw2, ext_dw3} : {32'h0, ext_dw2};

  always_comb begin
    decode_header                                              = '0;
    decode_header[HDR_TYPE_MSB:HDR_TYPE_LSB]                   = tlp_type;
    decode_header[HDR_TC_MSB:HDR_TC_LSB]                       = ext_dw0[23:21];
    decode_header[HDR_OHC_MSB:HDR_OHC_LSB]                     = ohc;
    decode_header[HDR_TS_MSB:HDR_TS_LSB]                       = ext_dw0[15:13];
    decode_header[HDR_ATTR_MSB:HDR_ATTR_LSB]                   = ext_dw0[12:10];
    decode_header[HDR_LENGTH_MSB:HDR_LENGTH_LSB]               = length;
    decode_header[HDR_DW1_MSB:HDR_DW1_LSB]                     = ext_dw1;
    decode_header[HDR_ADDRESS_MSB:HDR_ADDRESS_LSB]             = address;
    decode_header[HDR_OHC_A_MSB:HDR_OHC_A_LSB]                 = ext_ohc_a;
    decode_header[HDR_STREAM_ID_MSB:HDR_STREAM_ID_LSB]         = ext_ohc_c[7:0];
    decode_header[HDR_STREAM_FLAGS_MSB:HDR_STREAM_FLAGS_LSB]   = ext_ohc_c[11:8];
    decode_header[HDR_DATA_ADDRESS_MSB:HDR_DATA_ADDRESS_LSB]   = ext_data_address;
    decode_header[HDR_PREFIX_COUNT_MSB:HDR_PREFIX_COUNT_LSB]   = ext_prefix_count;
  end

  assign decode_valid = ext_valid;
  assign decode_index = ext_index;

endmodule
