// -----------------------------------------------------------------------------
// rule_check.sv  Type rules, status tag and header register
// -----------------------------------------------------------------------------

module rule_check
  import acanthus_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         be_check_enable,
  input  logic                         decode_valid,
  input  logic [8:0]                   decode_index,
  input  logic [HDR_STATUS_LSB-1:0]    decode_header,
  input  logic                         decode_memory,
  input  logic                         decode_io_config,
  input  logic                         decode_fetch_swap,
  input  logic                         decode_cas,
  input  logic                         decode_request,
  input  logic                         decode_reserved,
  input  logic [3:0]                   decode_first_be,
  input  logic [3:0]                   decode_last_be,
  input  logic [2:0]                   max_payload,
  input  logic [19:0]                  pasid_base,
  input  logic [63:0]                  pasid_enable,
  input  logic [7:0]                   stream_base,
  input  logic [31:0]                  stream_enable,
  output logic                         hdr_valid,
  output logic [8:0]                   hdr_index,
  output logic [HEADER_WIDTH-1:0]      hdr_data,
  output logic                         tag_malformed,
  output logic                         tag_unsupported
);

  // ---------------------------------------------------------------------------
  // Decoded fields
  // ---------------------------------------------------------------------------
  logic        has_data;
  logic        ohc_a_present;
  logic        ohc_c_present;
  logic        mac_trailer;
  logic        reserved_trailer;
  logic [10:0] length;
  logic [9:0]  address_offset;
  logic        pasid_valid;
  logic [19:0] pasid;
  logic [7:0]  stream_id;
  logic [2:0]  prefix_count;

  assign has_data         = decode_header[HDR_TYPE_LSB+6];
  assign ohc_a_present    = decode_header[HDR_OHC_LSB];
  assign ohc_c_present    = decode_header[HDR_OHC_LSB+2];
  assign mac_trailer      = decode_header[HDR_TS_LSB+1];
  assign reserved_trailer = decode_header[HDR_TS_LSB+2];
  assign length           = decode_header[HDR_LENGTH_MSB:HDR_LENGTH_LSB];
  assign pasid_valid      = decode_header[HDR_OHC_A_LSB+8];
  assign pasid            = decode_header[HDR_OHC_A_MSB:HDR_OHC_A_LSB+12];
  assign stream_id        = decode_header[HDR_STREAM_ID_MSB:HDR_STREAM_ID_LSB];
  assign prefix_count     = decode_header[HDR_PREFIX_COUNT_MSB:HDR_PREFIX_COUNT_LSB];

  // Both base sizes leave the address DW in the low half of the address field
  assign address_offset = decode_header[HDR_ADDRESS_LSB+11:HDR_ADDRESS_LSB+2];

  // ---------------------------------------------------------------------------
  // Malformed rules
  // ---------------------------------------------------------------------------
  logic [10:0] payload_limit;
  logic        length_one;
  logic        length_two;
  logic        length_four;
  logic        length_eight;
  logic        length_fault;
  logic        enable_fault;
  logic [11:0] crossing_end;
  logic        crossing_fault;
  logic        prefix_fault;
  logic        trailer_fault;
  logic        ohc_a_fault;
  logic        first_be_contiguous;
  logic        last_be_contiguous;
  logic        order_checked;
  logic        order_fault;

  always_comb begin
    case (max_payload)
      3'd0:    payload_limit = 11'd32;
      3'd1:    payload_limit = 11'd64;
      3'd2:    payload_limit = 11'd128;
      3'd3:    payload_limit = 11'd256;
      3'd4:    payload_limit = 11'd512;
      default: payload_limit = 11'd1024;
    endcase
  end

  assign length_one   = (length == 11'd1);
  assign length_two   = (length == 11'd2);
  assign length_four  = (length == 11'd4);
  assign length_eight = (length == 11'd8);

  assign length_fault = (has_data && (length > payload_limit))
                      || (decode_io_config && !length_one)
                      || (decode_fetch_swap && !(length_one || length_two))
                      || (decode_cas && !(length_two || length_four || length_eight));

  assign enable_fault = (decode_memory || decode_io_config)
                      && (length_one ? (decode_last_be != 4'b0000)
                                     : ((decode_first_be == 4'b0000) || (decode_last_be == 4'b0000)));

  assign crossing_end   = {2'b00, address_offset} + {1'b0, length};
  assign crossing_fault = decode_memory && (crossing_end > 12'd1024);

  assign prefix_fault  = (prefix_count > 3'd4);
  assign trailer_fault = mac_trailer && !ohc_c_present;
  assign ohc_a_fault   = decode_io_config && !ohc_a_present;

  // Byte-enable order, from 3 DWs on or at 2 DWs across a QW boundary. The
  // enables implied without OHC-A always pass, so only OHC-A's are checked.
  assign first_be_contiguous = (decode_header[HDR_OHC_A_LSB+3:HDR_OHC_A_LSB] == 4'b1111)
                            || (decode_header[HDR_OHC_A_LSB+3:HDR_OHC_A_LSB] == 4'b1110)
                            || (decode_header[HDR_OHC_A_LSB+3:HDR_OHC_A_LSB] == 4'b1100)
                            || (decode_header[HDR_OHC_A_LSB+3:HDR_OHC_A_LSB] == 4'b1000);
  assign last_be_contiguous  = (decode_header[HDR_OHC_A_LSB+7:HDR_OHC_A_LSB+4] == 4'b1111)
                            || (decode_header[HDR_OHC_A_LSB+7:HDR_OHC_A_LSB+4] == 4'b0111)
                            || (decode_header[HDR_OHC_A_LSB+7:HDR_OHC_A_LSB+4] == 4'b0011)
                            || (decode_header[HDR_OHC_A_LSB+7:HDR_OHC_A_LSB+4] == 4'b0001);
  assign order_checked       = !length_one && !(length_two && !decode_header[HDR_ADDRESS_LSB+2]);
  assign order_fault         = be_check_enable && decode_memory && ohc_a_present && order_checked
                            && !(first_be_contiguous && last_be_contiguous);

  // ---------------------------------------------------------------------------
  // Unsupported rules
  // ---------------------------------------------------------------------------
  logic        pasid_enabled;
  logic        pasid_fault;
  logic        stream_enabled;
  logic        stream_fault;

  assign pasid_enabled  = (pasid[19:6] == pasid_base[19:6]) && pasid_enable[pasid[5:0]];
  assign pasid_fault    = decode_request && ohc_a_present && pasid_valid && !pasid_enabled;
  assign stream_enabled = (stream_id[7:5] == stream_base[7:5]) && stream_enable[stream_id[4:0]];
  assign stream_fault   = ohc_c_present && !stream_enabled;

  // ---------------------------------------------------------------------------
  // Status and reason
  // ---------------------------------------------------------------------------
  logic       malformed;
  logic       unsupported;
  logic [2:0] malformed_reason;
  logic [2:0] unsupported_reason;
  logic [1:0] status;
  logic [2:0] reason;

  always_comb begin
    if (length_fault)
      malformed_reason = MALFORMED_LENGTH;
    else if (enable_fault)
      malformed_reason = MALFORMED_BYTE_ENABLES;
    else if (crossing_fault)
      malformed_reason = MALFORMED_4KB_CROSSING;
    else if (prefix_fault)
      malformed_reason = MALFORMED_PREFIX_COUNT;
    else if (trailer_fault)
      malformed_reason = MALFORMED_TRAILER;
    else if (ohc_a_fault)
      malformed_reason = MALFORMED_MISSING_OHC_A;
    else
      malformed_reason = MALFORMED_BYTE_ENABLE_ORDER;
  end

  always_comb begin
    if (decode_reserved)
      unsupported_reason = UNSUPPORTED_TYPE;
    else if (reserved_trailer)
      unsupported_reason = UNSUPPORTED_TRAILER_CODE;
    else if (pasid_fault)
      unsupported_reason = UNSUPPORTED_PASID;
    else
      unsupported_reason = UNSUPPORTED_STREAM;
  end

  assign malformed   = length_fault | enable_fault | crossing_fault | prefix_fault | trailer_fault | ohc_a_fault
                     | order_fault;
  assign unsupported = decode_reserved | reserved_trailer | pasid_fault | stream_fault;

  always_comb begin
    if (malformed) begin
      status = STATUS_MALFORMED;
      reason = malformed_reason;
    end else if (unsupported) begin
      status = STATUS_UNSUPPORTED;
      reason = unsupported_reason;
    end else begin
      status = STATUS_GOOD;
      reason = REASON_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Header register
  // ---------------------------------------------------------------------------
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_index <= decode_index;
    hdr_data  <= {reason, status, decode_header};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid       <= 1'b0;
      tag_malformed   <= 1'b0;
      tag_unsupported <= 1'b0;
    end else begin
      hdr_valid       <= decode_valid;
      tag_malformed   <= decode_valid && malformed;
      tag_unsupported <= decode_valid && !malformed && unsupported;
    end
  end

endmodule
