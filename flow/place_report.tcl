# ============================================================================
# place_report.tcl : slow-corner timing and cell mix after placement
# ============================================================================

# Only the slow corner is loaded, so every figure below is that corner's
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

puts "\nSlow corner, core_clk at $::env(CORE_PERIOD) ps"
report_wns -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 25 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

# ----------------------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cell_area  0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
        dict incr counts $flavour
        set cell_area [expr {$cell_area + $area}]
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Cells: %d (%.0f um2) and %d macros (%.0f um2), taps aside" $cells $cell_area $macros $macro_area]
dict for {flavour count} $counts {
    puts [format "  %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
