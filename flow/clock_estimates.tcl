# ============================================================================
# clock_estimates.tcl : clock nets timed on both parasitic estimates
# ============================================================================

# Times the clock network of a tree or global-route database
# (ESTIMATES_STAGE) on the placement estimate, as the tree stage saw it,
# and on the global route's. ESTIMATES_OUT lists the nets and cells whose
# delay differs most between the two, with each net's guide length and
# layers, the register pins' change by unit, and the unit gates' arrivals.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ESTIMATES_STAGE).odb $::env(ESTIMATES_STAGE).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A tree database is routed here as the global-route stage would, before
# its repair
if {$::env(ESTIMATES_STAGE) eq "4_cts"} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Nets from each clock port down to the register and macro pins, through
# buffers, inverters and clock gates
set clock_nets {}
set queue {}
foreach port {core_clk axi_clk} {
    lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend clock_nets $net
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} continue
        if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "Estimates: [llength $clock_nets] clock nets"

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

# Driver pin and sink pins of each net
set net_pins [dict create]
foreach net $clock_nets {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [pin_name $term]
        } elseif {[$term isInputSignal]} {
            lappend sinks [pin_name $term]
        }
    }
    dict set net_pins [$net getName] [list $driver $sinks]
}

# Clock inputs of the tree's own cells, whose sinks are not registers
set net_pins_by_input [dict create]
dict for {name pins} $net_pins {
    set driver [lindex $pins 0]
    if {$driver eq ""} continue
    set prefix [string range $driver 0 [string last / $driver]]
    foreach candidate {A CLK} {
        dict set net_pins_by_input $prefix$candidate 1
    }
}

proc record_arrivals {net_pins} {
    set arrivals [dict create]
    dict for {name pins} $net_pins {
        lassign $pins driver sinks
        foreach pin [concat [list $driver] $sinks] {
            if {$pin eq "" || [dict exists $arrivals $pin]} continue
            dict set arrivals $pin [arrival $pin]
        }
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Both estimates
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set placement [record_arrivals $net_pins]
estimate_parasitics -global_routing
set routed [record_arrivals $net_pins]

proc delta {table_a table_b pin} {
    set a [dict get $table_a $pin]
    set b [dict get $table_b $pin]
    if {$a eq "" || $b eq ""} {
        return ""
    }
    return [expr {$b - $a}]
}

# Guide length of a net (the sum of each guide's longer side) and its layers
proc guide_summary {net} {
    set layers [dict create]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set span [expr {max([$box dx], [$box dy]) / 1000.0}]
        set length [expr {$length + $span}]
        dict incr layers [[$guide getLayer] getName]
    }
    return [list [format %.1f $length] [join [lsort [dict keys $layers]] ,]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A net's wire change is its latest sink's change less its driver's; a
# cell's change is its output's change less its clock input's
set net_rows {}
set cell_rows {}
dict for {name pins} $net_pins {
    lassign $pins driver sinks
    if {$driver eq ""} continue
    set driver_change [delta $placement $routed $driver]
    if {$driver_change eq ""} continue
    set worst ""
    set worst_pin ""
    foreach sink $sinks {
        set change [delta $placement $routed $sink]
        if {$change eq ""} continue
        set wire [expr {$change - $driver_change}]
        if {$worst eq "" || $wire > $worst} {
            set worst $wire
            set worst_pin $sink
        }
    }
    if {$worst eq ""} continue
    set net [$block findNet $name]
    lappend net_rows [list $worst $name [llength $sinks] $worst_pin \
        [dict get $placement $worst_pin] [dict get $routed $worst_pin] {*}[guide_summary $net]]

    set inst [lindex [split $driver /] 0]
    set input ""
    foreach candidate {A CLK} {
        set pin "[string range $driver 0 [string last / $driver]]$candidate"
        if {[dict exists $placement $pin]} {
            set input $pin
        }
    }
    if {$input ne ""} {
        set input_change [delta $placement $routed $input]
        if {$input_change ne ""} {
            lappend cell_rows [list [expr {$driver_change - $input_change}] $driver]
        }
    }
}

# Register and macro clock pins by top-level unit
set units [dict create]
dict for {name pins} $net_pins {
    foreach sink [lindex $pins 1] {
        if {[dict exists $net_pins_by_input $sink]} continue
        set change [delta $placement $routed $sink]
        if {$change eq ""} continue
        set unit [lindex [split [string map {\\ {}} $sink] /] 0]
        regsub {_u_.*|[.\[$].*} $unit {} unit
        regsub {^clkload[0-9]+$} $unit clkload unit
        dict lappend units $unit [list [dict get $placement $sink] [dict get $routed $sink] $change]
    }
}

set out [open $::env(ESTIMATES_OUT) w]
puts $out "# clock_estimates.tcl on $::env(ESTIMATES_STAGE).odb: latest arrivals at the slow corner in ps, placement estimate against global route"
puts $out [format "%-9s %-60s %5s %9s %9s %8s  %-60s %s" wire_change net sinks placement routed guide_um worst_sink layers]
foreach row [lsort -real -decreasing -index 0 $net_rows] {
    lassign $row worst name count pin before after length layers
    puts $out [format "%9.1f %-60s %5d %9.1f %9.1f %8s  %-60s %s" $worst $name $count $before $after $length $pin $layers]
}
puts $out ""
puts $out [format "%-24s %6s %9s %9s %9s %9s %9s" unit pins placement routed change least most]
foreach unit [lsort [dict keys $units]] {
    set rows [dict get $units $unit]
    set count [llength $rows]
    set before 0.0
    set after 0.0
    set changes {}
    foreach row $rows {
        lassign $row a b c
        set before [expr {$before + $a}]
        set after [expr {$after + $b}]
        lappend changes $c
    }
    set changes [lsort -real $changes]
    puts $out [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $unit $count \
        [expr {$before / $count}] [expr {$after / $count}] [expr {($after - $before) / $count}] \
        [lindex $changes 0] [lindex $changes end]]
}
puts $out ""
puts $out [format "%-60s %9s %9s %9s" unit_gate_pin placement routed change]
foreach pin [lsort [dict keys $placement]] {
    if {![string match *unit_gate*/CLK $pin] && ![string match *unit_gate*/GCLK $pin]} continue
    set change [delta $placement $routed $pin]
    if {$change eq ""} continue
    puts $out [format "%-60s %9.1f %9.1f %9.1f" $pin [dict get $placement $pin] [dict get $routed $pin] $change]
}
puts $out ""
puts $out [format "%-9s %s" cell_change driver]
foreach row [lsort -real -decreasing -index 0 $cell_rows] {
    puts $out [format "%9.1f %s" {*}$row]
}
close $out
puts "Estimates: [llength $net_rows] nets and [llength $cell_rows] cells written to $::env(ESTIMATES_OUT)"
