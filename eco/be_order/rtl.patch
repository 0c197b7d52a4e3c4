--- a/rtl/acanthus_pkg.sv
+++ b/rtl/acanthus_pkg.sv
@@ -60,6 +60,7 @@
   localparam logic [2:0] MALFORMED_PREFIX_COUNT    = 3'd4;
   localparam logic [2:0] MALFORMED_TRAILER         = 3'd5;
   localparam logic [2:0] MALFORMED_MISSING_OHC_A   = 3'd6;
+  localparam logic [2:0] MALFORMED_BYTE_ENABLE_ORDER = 3'd7;
   localparam logic [2:0] UNSUPPORTED_TYPE          = 3'd1;
   localparam logic [2:0] UNSUPPORTED_TRAILER_CODE  = 3'd2;
   localparam logic [2:0] UNSUPPORTED_PASID         = 3'd3;
@@ -98,7 +99,7 @@
   localparam logic [7:0] REG_MONITOR_STATUS    = 8'h10;
   localparam logic [7:0] REG_LAST              = 8'h10;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4143_0101;
+  localparam logic [31:0] ID_VALUE      = 32'h4143_0103;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
 
   localparam logic [15:0] COUNTER_MAX = 16'hFFFF;
--- a/rtl/acanthus_tlp.sv
+++ b/rtl/acanthus_tlp.sv
@@ -67,6 +67,7 @@
   // ---------------------------------------------------------------------------
   logic        rx_enable;
   logic        dmwr_enable;
+  logic        be_check_enable;
   logic [2:0]  max_payload;
   logic [19:0] pasid_base;
   logic [63:0] pasid_enable;
@@ -105,6 +106,7 @@
     .cfg_rsp_data         (cfg_rsp_data),
     .rx_enable            (rx_enable),
     .dmwr_enable          (dmwr_enable),
+    .be_check_enable      (be_check_enable),
     .max_payload          (max_payload),
     .pasid_base           (pasid_base),
     .pasid_enable         (pasid_enable),
@@ -329,6 +331,7 @@
       .clk                 (clk),
       .rst_n               (core_reset_n),
       .scan_en             (scan_en),
+      .be_check_enable   (be_check_enable),
       .decode_valid      (decode_valid),
       .decode_index      (decode_index),
       .decode_header     (decode_header),
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -19,6 +19,7 @@
 
   output logic             rx_enable,
   output logic             dmwr_enable,
+  output logic             be_check_enable,
   output logic [2:0]       max_payload,
   output logic [19:0]      pasid_base,
   output logic [63:0]      pasid_enable,
@@ -138,6 +139,8 @@
   logic [31:0]   reply_word;
   logic          register_write;
   logic [31:0]   read_value;
+  logic [31:0]   read_base;
+  logic [1:0]    read_extra;
 
   logic [3:0]    head_opcode;
   logic [3:0]    head_count;
@@ -283,7 +286,7 @@
 
   always_ff @(posedge clk) begin
     if (reply_load) begin
-      cfg_rsp_data <= reply_word;
+      cfg_rsp_data <= reply_word | {29'h0, read_extra, 1'b0};
     end
   end
 
@@ -300,6 +303,7 @@
     if (!rst_n) begin
       rx_enable         <= CONTROL_RESET[0];
       dmwr_enable       <= CONTROL_RESET[1];
+      be_check_enable   <= CONTROL_RESET[2];
       max_payload       <= '0;
       pasid_base_field  <= '0;
       pasid_enable      <= '0;
@@ -315,6 +319,7 @@
           REG_CONTROL: begin
             rx_enable   <= write_value[0];
             dmwr_enable <= write_value[1];
+            be_check_enable <= write_value[2];
           end
           REG_MAX_PAYLOAD:       max_payload        <= write_value[2:0];
           REG_PASID_BASE:        pasid_base_field   <= write_value[19:6];
@@ -400,30 +405,62 @@
   // Read selection
   // ---------------------------------------------------------------------------
   always_comb begin
-    read_value = '0;
+    read_base = '0;
     if (!pointer[8]) begin
       case (pointer[7:0])
-        REG_ID:                read_value = ID_VALUE;
-        REG_CONTROL:           read_value = {30'h0, dmwr_enable, rx_enable};
-        REG_MAX_PAYLOAD:       read_value = {29'h0, max_payload};
-        REG_PASID_BASE:        read_value = {12'h000, pasid_base_field, 6'h00};
-        REG_PASID_ENABLE_LOW:  read_value = pasid_enable[31:0];
-        REG_PASID_ENABLE_HIGH: read_value = pasid_enable[63:32];
-        REG_STREAM_BASE:       read_value = {24'h0, stream_base_field, 5'h00};
-        REG_STREAM_ENABLE:     read_value = stream_enable;
-        REG_MALFORMED_COUNT:   read_value = {16'h0, malformed_count};
-        REG_UNSUPPORTED_COUNT: read_value = {16'h0, unsupported_count};
-        REG_LINK_ERROR_COUNT:  read_value = {16'h0, link_error_count};
-        REG_HOST_ERROR_COUNT:  read_value = {16'h0, host_error_count};
-        REG_HEADER_OCCUPANCY:  read_value = {23'h0, header_occupancy};
-        REG_DATA_OCCUPANCY:    read_value = {20'h0, data_occupancy};
-        REG_MONITOR_CONTROL:   read_value = {23'h0, monitor_enable, monitor_trim};
-        REG_MONITOR_CODE:      read_value = {monitor_code_valid, 19'h0, monitor_code};
-        REG_MONITOR_STATUS:    read_value = {16'h0, monitor_code_count, 5'h00,
+        REG_ID:                read_base = {ID_VALUE[31:2], 1'b0, ID_VALUE[0]};
+        REG_CONTROL:           read_base = {30'h0, dmwr_enable, rx_enable};
+        REG_MAX_PAYLOAD:       read_base = {29'h0, max_payload};
+        REG_PASID_BASE:        read_base = {12'h000, pasid_base_field, 6'h00};
+        REG_PASID_ENABLE_LOW:  read_base = pasid_enable[31:0];
+        REG_PASID_ENABLE_HIGH: read_base = pasid_enable[63:32];
+        REG_STREAM_BASE:       read_base = {24'h0, stream_base_field, 5'h00};
+        REG_STREAM_ENABLE:     read_base = stream_enable;
+        REG_MALFORMED_COUNT:   read_base = {16'h0, malformed_count};
+        REG_UNSUPPORTED_COUNT: read_base = {16'h0, unsupported_count};
+        REG_LINK_ERROR_COUNT:  read_base = {16'h0, link_error_count};
+        REG_HOST_ERROR_COUNT:  read_base = {16'h0, host_error_count};
+        REG_HEADER_OCCUPANCY:  read_base = {23'h0, header_occupancy};
+        REG_DATA_OCCUPANCY:    read_base = {20'h0, data_occupancy};
+        REG_MONITOR_CONTROL:   read_base = {23'h0, monitor_enable, monitor_trim};
+        REG_MONITOR_CODE:      read_base = {monitor_code_valid, 19'h0, monitor_code};
+        REG_MONITOR_STATUS:    read_base = {16'h0, monitor_code_count, 5'h00,
                                              monitor_domain_ready, monitor_pending, monitor_applied};
-        default:               read_value = '0;
+        default:               read_base = '0;
       endcase
     end
   end
 
+  assign read_value = read_base;
+
+  // CONTROL bit 2 and ID bit 1 join a read reply's word as it is loaded
+  register_read_extension u_read_extension (
+    .read_reply       (engine_state != ENGINE_STATUS),
+    .id_selected      (!pointer[8] && (pointer[7:0] == REG_ID)),
+    .control_selected (!pointer[8] && (pointer[7:0] == REG_CONTROL)),
+    .id_bit           (ID_VALUE[1]),
+    .be_check_enable  (be_check_enable),
+    .extra            (read_extra)
+  );
+
+endmodule
+
+// -----------------------------------------------------------------------------
+// Read data fields of release 1.3
+// -----------------------------------------------------------------------------
+
+// Kept whole by synthesis, so that the change can be found and mapped on its own
+(* keep_hierarchy *)
+module register_read_extension (
+  input  logic       read_reply,
+  input  logic       id_selected,
+  input  logic       control_selected,
+  input  logic       id_bit,
+  input  logic       be_check_enable,
+  output logic [1:0] extra
+);
+
+  assign extra[0] = read_reply && id_selected && id_bit;
+  assign extra[1] = read_reply && control_selected && be_check_enable;
+
 endmodule
--- a/rtl/rule_check.sv
+++ b/rtl/rule_check.sv
@@ -8,6 +8,7 @@
   input  logic                         clk,
   input  logic                         rst_n,
   input  logic                         scan_en,
+  input  logic                         be_check_enable,
   input  logic                         decode_valid,
   input  logic [8:0]                   decode_index,
   input  logic [HDR_STATUS_LSB-1:0]    decode_header,
@@ -174,6 +175,43 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Byte-enable order rule
+  // ---------------------------------------------------------------------------
+  logic       order_fault;
+  logic [1:0] checked_status;
+  logic [2:0] checked_reason;
+  logic       live;
+  logic       tag_malformed_next;
+  logic       tag_unsupported_next;
+
+  assign live = rst_n && decode_valid;
+
+  byte_enable_order u_order (
+    .enable         (be_check_enable),
+    .memory         (decode_memory),
+    .ohc_a_present  (ohc_a_present),
+    .length_one     (length_one),
+    .length_two     (length_two),
+    .address_qw_odd (decode_header[HDR_ADDRESS_LSB+2]),
+    .first_be       (decode_header[HDR_OHC_A_LSB+3:HDR_OHC_A_LSB]),
+    .last_be        (decode_header[HDR_OHC_A_LSB+7:HDR_OHC_A_LSB+4]),
+    .fault          (order_fault)
+  );
+
+  byte_enable_merge u_merge (
+    .fault          (order_fault),
+    .live           (live),
+    .status_in      (status),
+    .reason_in      (reason),
+    .malformed_in   (live && malformed),
+    .unsupported_in (live && !malformed && unsupported),
+    .status         (checked_status),
+    .reason         (checked_reason),
+    .malformed      (tag_malformed_next),
+    .unsupported    (tag_unsupported_next)
+  );
+
+  // ---------------------------------------------------------------------------
   // Header register
   // ---------------------------------------------------------------------------
   logic header_clk;
@@ -187,19 +225,85 @@
 
   always_ff @(posedge header_clk) begin
     hdr_index <= decode_index;
-    hdr_data  <= {reason, status, decode_header};
+    hdr_data  <= {checked_reason, checked_status, decode_header};
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      hdr_valid       <= 1'b0;
-      tag_malformed   <= 1'b0;
-      tag_unsupported <= 1'b0;
-    end else begin
-      hdr_valid       <= decode_valid;
-      tag_malformed   <= decode_valid && malformed;
-      tag_unsupported <= decode_valid && !malformed && unsupported;
+    hdr_valid       <= live;
+    tag_malformed   <= tag_malformed_next;
+    tag_unsupported <= tag_unsupported_next;
+  end
+
+endmodule
+
+// -----------------------------------------------------------------------------
+// Byte-enable order rule of memory requests
+// -----------------------------------------------------------------------------
+
+// Kept whole by synthesis, so that the change can be found and mapped on its own
+(* keep_hierarchy *)
+module byte_enable_order (
+  input  logic       enable,
+  input  logic       memory,
+  input  logic       ohc_a_present,
+  input  logic       length_one,
+  input  logic       length_two,
+  input  logic       address_qw_odd,
+  input  logic [3:0] first_be,
+  input  logic [3:0] last_be,
+  output logic       fault
+);
+
+  logic first_legal;
+  logic last_legal;
+  logic checked;
+
+  // From 3 DWs on, or at 2 DWs across a QW boundary, the enables must run
+  // without a gap from the first DW's last byte to the last DW's first byte.
+  // The enables implied without OHC-A always pass.
+  assign first_legal = (first_be == 4'b1111) || (first_be == 4'b1110)
+                    || (first_be == 4'b1100) || (first_be == 4'b1000);
+  assign last_legal  = (last_be == 4'b1111) || (last_be == 4'b0111)
+                    || (last_be == 4'b0011) || (last_be == 4'b0001);
+  assign checked     = !length_one && !(length_two && !address_qw_odd);
+  assign fault       = enable && memory && ohc_a_present && checked && !(first_legal && last_legal);
+
+endmodule
+
+// -----------------------------------------------------------------------------
+// Status, reason and tags with the byte-enable order rule
+// -----------------------------------------------------------------------------
+
+// Kept whole by synthesis, so that the change can be found on its own
+(* keep_hierarchy *)
+module byte_enable_merge
+  import acanthus_pkg::*;
+(
+  input  logic       fault,
+  input  logic       live,
+  input  logic [1:0] status_in,
+  input  logic [2:0] reason_in,
+  input  logic       malformed_in,
+  input  logic       unsupported_in,
+  output logic [1:0] status,
+  output logic [2:0] reason,
+  output logic       malformed,
+  output logic       unsupported
+);
+
+  // Reason 7 is the last malformed reason, so it replaces only a good or an
+  // unsupported status
+  always_comb begin
+    status = status_in;
+    reason = reason_in;
+    if (fault && status_in != STATUS_MALFORMED) begin
+      status = STATUS_MALFORMED;
+      reason = MALFORMED_BYTE_ENABLE_ORDER;
     end
   end
 
+  // Tags of a TLP in a live cycle (out of reset, header valid)
+  assign malformed   = malformed_in || (live && fault);
+  assign unsupported = unsupported_in && !fault;
+
 endmodule
