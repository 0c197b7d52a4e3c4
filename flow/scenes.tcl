# -----------------------------------------------------------------------------
# scenes.tcl  Modes and corners for clock tree, routing and ECO
# -----------------------------------------------------------------------------

# Sourced after load.tcl, which links the slow views alone. The register
# files have a typical view only, which serves every corner under the SDC's
# 10% derate.

set read_libraries [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS_SLOW)]
foreach library [concat $::env(CELL_LIBS_TYPICAL) $::env(MACRO_LIBS_TYPICAL) \
                        $::env(CELL_LIBS_FAST) $::env(MACRO_LIBS_FAST)] {
    if {$library ni $read_libraries} {
        read_liberty $library
        lappend read_libraries $library
    }
}

# The first named mode replaces the one that load.tcl read
read_sdc -mode func  $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

set slow_libraries    [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS_SLOW)]
set typical_libraries [concat $::env(CELL_LIBS_TYPICAL) $::env(MACRO_LIBS_TYPICAL)]
set fast_libraries    [concat $::env(CELL_LIBS_FAST) $::env(MACRO_LIBS_FAST)]

define_scene func_slow    -mode func  -liberty $slow_libraries
define_scene func_typical -mode func  -liberty $typical_libraries
define_scene func_fast    -mode func  -liberty $fast_libraries
define_scene shift_slow   -mode shift -liberty $slow_libraries
define_scene shift_fast   -mode shift -liberty $fast_libraries

source $::env(PLATFORM_DIR)/setRC.tcl
