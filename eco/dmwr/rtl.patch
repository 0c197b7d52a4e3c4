diff -ru a/rtl/acanthus_pkg.sv b/rtl/acanthus_pkg.sv
--- a/rtl/acanthus_pkg.sv
+++ b/rtl/acanthus_pkg.sv
@@ -98,7 +98,7 @@
   localparam logic [7:0] REG_MONITOR_STATUS    = 8'h10;
   localparam logic [7:0] REG_LAST              = 8'h10;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4143_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h4143_0101;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
 
   localparam logic [15:0] COUNTER_MAX = 16'hFFFF;
diff -ru a/rtl/acanthus_tlp.sv b/rtl/acanthus_tlp.sv
--- a/rtl/acanthus_tlp.sv
+++ b/rtl/acanthus_tlp.sv
@@ -66,6 +66,7 @@
   // Configuration
   // ---------------------------------------------------------------------------
   logic        rx_enable;
+  logic        dmwr_enable;
   logic [2:0]  max_payload;
   logic [19:0] pasid_base;
   logic [63:0] pasid_enable;
@@ -103,6 +104,7 @@
     .cfg_rsp_ready        (cfg_rsp_ready),
     .cfg_rsp_data         (cfg_rsp_data),
     .rx_enable            (rx_enable),
+    .dmwr_enable          (dmwr_enable),
     .max_payload          (max_payload),
     .pasid_base           (pasid_base),
     .pasid_enable         (pasid_enable),
@@ -299,6 +301,7 @@
     );
 
     header_decode u_decode (
+      .dmwr_enable         (dmwr_enable),
       .ext_valid           (ext_valid),
       .ext_index           (ext_index),
       .ext_dw0             (ext_dw0),
diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -18,6 +18,7 @@
   output logic [31:0]      cfg_rsp_data,
 
   output logic             rx_enable,
+  output logic             dmwr_enable,
   output logic [2:0]       max_payload,
   output logic [19:0]      pasid_base,
   output logic [63:0]      pasid_enable,
@@ -298,6 +299,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rx_enable         <= CONTROL_RESET[0];
+      dmwr_enable       <= CONTROL_RESET[1];
       max_payload       <= '0;
       pasid_base_field  <= '0;
       pasid_enable      <= '0;
@@ -310,7 +312,10 @@
       monitor_update <= register_write && (pointer[7:0] == REG_MONITOR_CONTROL);
       if (register_write) begin
         case (pointer[7:0])
-          REG_CONTROL:           rx_enable          <= write_value[0];
+          REG_CONTROL: begin
+            rx_enable   <= write_value[0];
+            dmwr_enable <= write_value[1];
+          end
           REG_MAX_PAYLOAD:       max_payload        <= write_value[2:0];
           REG_PASID_BASE:        pasid_base_field   <= write_value[19:6];
           REG_PASID_ENABLE_LOW:  pasid_enable[31:0]  <= write_value;
@@ -399,7 +404,7 @@
     if (!pointer[8]) begin
       case (pointer[7:0])
         REG_ID:                read_value = ID_VALUE;
-        REG_CONTROL:           read_value = {31'h0, rx_enable};
+        REG_CONTROL:           read_value = {30'h0, dmwr_enable, rx_enable};
         REG_MAX_PAYLOAD:       read_value = {29'h0, max_payload};
         REG_PASID_BASE:        read_value = {12'h000, pasid_base_field, 6'h00};
         REG_PASID_ENABLE_LOW:  read_value = pasid_enable[31:0];
diff -ru a/rtl/header_decode.sv b/rtl/header_decode.sv
--- a/rtl/header_decode.sv
+++ b/rtl/header_decode.sv
@@ -5,6 +5,7 @@
 module header_decode
   import acanthus_pkg::*;
 (
+  input  logic                         dmwr_enable,
   input  logic                         ext_valid,
   input  logic [8:0]                   ext_index,
   input  logic [31:0]                  ext_dw0,
@@ -50,6 +51,16 @@
   // ---------------------------------------------------------------------------
   // Type classes
   // ---------------------------------------------------------------------------
+  // The internal header keeps the received Type, and only the class decode
+  // reads a DMWr as the memory write of its base.
+  logic [7:0] class_type;
+
+  dmwr_class_type u_class_type (
+    .tlp_type    (tlp_type),
+    .dmwr_enable (dmwr_enable),
+    .class_type  (class_type)
+  );
+
   logic is_nop;
   logic is_prefix;
   logic is_completion;
@@ -64,7 +75,7 @@
     decode_io_config  = 1'b0;
     decode_fetch_swap = 1'b0;
     decode_cas        = 1'b0;
-    casez (tlp_type)
+    casez (class_type)
       8'h00:                         is_nop            = 1'b1;
       8'h03, 8'h20, 8'h40, 8'h60:    decode_memory     = 1'b1;
       8'h02, 8'h42:                  decode_io_config  = 1'b1;
@@ -123,3 +134,19 @@
   assign decode_index = ext_index;
 
 endmodule
+
+// -----------------------------------------------------------------------------
+// Type that the class decode reads
+// -----------------------------------------------------------------------------
+
+module dmwr_class_type (
+  input  logic [7:0] tlp_type,
+  input  logic       dmwr_enable,
+  output logic [7:0] class_type
+);
+
+  // DMWr (0x5B, 0x7B) reads as MWr32 (0x40) or MWr64 (0x60) while enabled
+  assign class_type = (dmwr_enable && (tlp_type == 8'h5B || tlp_type == 8'h7B))
+                    ? {tlp_type[7:5], 5'b0_0000} : tlp_type;
+
+endmodule
