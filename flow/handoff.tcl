# -----------------------------------------------------------------------------
# handoff.tcl  Views of the finished block for the chip
# -----------------------------------------------------------------------------

# One session for each corner and step. With several corners loaded, a timing
# model takes the slow corner's clock-to-output at every corner and hides hold
# misses at the chip. The parasitics step of the slow corner also writes the
# netlists and the geometry of the abstract.

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner      $::env(HANDOFF_CORNER)
set step        $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)
set suffix      [dict get {SLOW ss TYPICAL tt FAST ff} $corner]
set spef        $handoff_dir/acanthus_tlp_$suffix.spef

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

if {$step eq "parasitics"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

# =============================================================================
# Netlists and abstract geometry
# =============================================================================

if {$step eq "parasitics" && $corner eq "SLOW"} {
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/acanthus_tlp.v
    write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $handoff_dir/acanthus_tlp.pg.v

    # Die, pin shapes, the supply straps and each layer's spacing in database
    # units, from which scripts/handoff_abstract.py writes the LEF
    set stream [open $work_dir/abstract_shapes.tsv w]
    set die [$block getDieArea]
    puts $stream [join [list die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        puts $stream [join [list layer [$layer getName] [$layer getSpacing] [$layer getWidth]] \t]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $stream [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
                puts $stream [join [list supply $net_name [$net getSigType] M7 \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] \t]
            }
        }
    }
    close $stream
}

# =============================================================================
# Timing model
# =============================================================================

# The model's SDC is the stand-alone functional SDC of this corner without
# the input drivers, because write_timing_model counts the clock port's
# driving cell into every arc
if {$step eq "model"} {
    read_spef $spef
    read_sdc $work_dir/acanthus_tlp_func_${suffix}_model.sdc
    write_timing_model -library_name acanthus_tlp_$suffix -cell_name $top_module \
        $handoff_dir/acanthus_tlp_$suffix.lib
}
