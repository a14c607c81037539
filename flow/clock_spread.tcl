# ============================================================================
# clock_spread.tcl : earliest and latest core_clk registers, slow corner
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(SPREAD_DB)
set ::env(FLOW_ROLE) slow
read_sdc constraints/func.sdc
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_propagated_clock [all_clocks]
read_spef $::env(SPREAD_SPEF)

# Arrival at each core_clk register, with its leaf net
set flops [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set rows {}
foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "core_clk"} {
        continue
    }
    lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
set rows [lsort -real -index 0 $rows]

# Leaf nets by their mean arrival
foreach row $rows {
    lassign $row arrival pin net
    dict lappend leaves $net $arrival
}
set means {}
dict for {net values} $leaves {
    lappend means [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] $net]
}
set means [lsort -real -index 0 $means]

puts [format "Spread: %d registers, %.1f to %.1f ps, %d leaf nets" [llength $rows] \
    [lindex $rows 0 0] [lindex $rows end 0] [llength $means]]
foreach {label range} {earliest {0 9} latest {end-9 end}} {
    foreach row [lrange $rows {*}$range] {
        puts [format "Spread: %-8s %7.1f ps  %s  (%s)" $label {*}$row]
    }
}
foreach {label range} {"early leaf" {0 9} "late leaf" {end-9 end}} {
    foreach row [lrange $means {*}$range] {
        puts [format "Spread: %-10s %7.1f ps  %4d registers  %s" $label {*}$row]
    }
}
