// -----------------------------------------------------------------------------
// dmwr_class_type.sv  Type that the class decode reads
// -----------------------------------------------------------------------------

module dmwr_class_type (
  input  logic [7:0] tlp_type,
  input  logic       dmwr_enable,
  output logic [7:0] class_type
);

  // DMWr (0x5B, 0x7B) reads as MWr32 (0x40) or MWr64 (0x60) while enabled
  assign class_type = (dmwr_enable && (tlp_type == 8'h5B || tlp_type == 8'h7B))
                    ? {tlp_type[7:5], 5'b0_0000} : tlp_type;

endmodule
