# -----------------------------------------------------------------------------
# handoff.tcl  Views of the finished block for the chip
# -----------------------------------------------------------------------------

# One session for each corner: with several corners loaded, a timing model
# takes the slow corner's clock-to-output at every corner and hides hold
# misses at the chip. The session of the slow corner also writes the abstract
# and the netlist.

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner      $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set suffix      [dict get {SLOW ss TYPICAL tt FAST ff} $corner]

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }
read_db $::env(STAGE_INPUT)

# The driving cell of the clock port would count into every arc of the
# model, so the model's SDC leaves set_driving_cell out
set ::clock_tree_built 1
read_sdc $handoff_dir/acanthus_tlp_func_model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# =============================================================================
# Parasitics and timing model
# =============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff_dir/acanthus_tlp_$suffix.spef
read_spef  $handoff_dir/acanthus_tlp_$suffix.spef

write_timing_model -library_name acanthus_tlp_$suffix -cell_name $top_module \
    $handoff_dir/acanthus_tlp_$suffix.lib

# =============================================================================
# Abstract and netlist
# =============================================================================

if {$corner eq "SLOW"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/acanthus_tlp.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/acanthus_tlp.v
    write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $handoff_dir/acanthus_tlp.pg.v
}
