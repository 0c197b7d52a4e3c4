# -----------------------------------------------------------------------------
# handoff_abstract_place.tcl  Abstract placed as a macro in an empty floorplan
# -----------------------------------------------------------------------------

set top      $::env(TOP)
set abstract $::env(HANDOFF_ABSTRACT)
set margin   20.0

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
read_lef -library $abstract

set db     [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} { error "no macro $top in $abstract" }
if {[$master getType] ne "BLOCK"} { error "$top is of class [$master getType], not BLOCK" }

# =============================================================================
# Floorplan
# =============================================================================

set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ${top}_floorplan]
set dbu   [$block getDbUnitsPerMicron]
set x     [expr {round($margin * $dbu)}]
set y     [expr {round($margin * $dbu)}]
$block setDieArea [odb::Rect [list 0 0 [expr {[$master getWidth] + 2 * $x}] [expr {[$master getHeight] + 2 * $y}]]]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# =============================================================================
# Shapes as placed
# =============================================================================

# The placed outline less its offset, and the pin and obstruction shapes in
# the macro's own coordinates, to compare with the block's die
set stream [open $::env(HANDOFF_PLACED) w]
set box [$inst getBBox]
puts $stream [join [list macro $dbu [$master getWidth] [$master getHeight] \
    [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] \t]
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            puts $stream [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
        }
    }
}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    puts $stream [join [list obstruction [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
}
close $stream
puts "handoff_abstract_place: $top placed at $margin um, [llength [$inst getITerms]] pins"
