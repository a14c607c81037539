# ============================================================================
# outline.tcl : core and die size from the synthesized area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area, less ABC's buffers when the floorplan removes them,
# and what scan.tcl will add: a scan twin for every plain flop and a tie
# cell on its SI
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_area   [master_area $tie_master $dbu]
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$::env(REMOVE_ABC_BUFFERS) && [string match BUF* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_(\S+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area + $tie_area}]
        incr flops
    }
}

# Placement adds a BUFx2 of the primary flavour on each port
set flavour [lindex [split $::env(TAP_CELL_NAME) _] end]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set port_area [expr {[llength [$block getBTerms]] * [master_area $buffer_master $dbu]}]
set netlist_area [expr {$cell_area + $scan_area + $port_area}]

# Near-square core on a 1.08 um grid (four rows, twenty sites), with about
# six taps and endcaps a row
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set target [expr {$::env(ROUTED_UTILIZATION) / 100.0}]
set growth [expr {(1.0 + $::env(PLACE_GROWTH)) * (1.0 + $::env(ROUTED_GROWTH))}]
set routed_area [expr {$netlist_area * $growth + $macro_area}]
set side [expr {sqrt($routed_area / $target)}]
set side [expr {sqrt(($routed_area + 6 * $side / 0.27 * [master_area $tap_master $dbu]) / $target)}]
set side [expr {max($side, $::env(CORE_MIN_SIDE))}]
set side [expr {ceil($side / 1.08 - 1e-6) * 1.08}]

set margin $::env(DIE_MARGIN)
set core_top [expr {$margin + $side}]
set die_top  [expr {2.0 * $margin + $side}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_top $core_top]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_top $die_top]

puts [format "Outline: cells %.0f um2, scan %+.0f um2 (%d flops), ports %+.0f um2, macros %.0f um2" \
    $cell_area $scan_area $flops $port_area $macro_area]
puts [format "Outline: %s%% of a core of %.2f um square once routed" $::env(ROUTED_UTILIZATION) $side]
