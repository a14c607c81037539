# ============================================================================
# round_place.tcl : legalize a round's edits and mark their nets
# ============================================================================

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked around the legalizer, so that only resized and
# new cells move, and get their own status back after it
set edited [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set edited $name 1
    }
}
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $edited [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
    }
}
log_cmd detailed_placement -max_displacement $::env(ROUND_MAX_MOVE)
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set changes [open $::env(ROUND_CHANGES) w]
puts $changes [format "# %-58s %-16s %-28s %-28s %s" instance kind old new moved_um]
set kinds [dict create resized 0 vt_swapped 0 buffer_inserted 0 moved 0 clock_trimmed 0 removed 0]
set touched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[fill_cell $master]} {
        continue
    }
    set name [$inst getName]
    set new  [$master getName]
    lassign [$inst getLocation] x y
    if {![dict exists $before $name]} {
        set kind buffer_inserted
        set old  -
        set moved 0.0
    } else {
        lassign [dict get $before $name] old old_x old_y old_orient
        set moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
        if {$old eq $new && $moved == 0 && $old_orient eq [$inst getOrient]} {
            continue
        }
        if {$old eq $new} {
            set kind moved
        } elseif {[regsub {_ASAP7_75t_(R|L|SL)$} $old {} ] eq [regsub {_ASAP7_75t_(R|L|SL)$} $new {}]} {
            set kind vt_swapped
        } else {
            set kind resized
        }
    }
    dict incr kinds $kind
    lappend touched $inst
    puts $changes [format "%-60s %-16s %-28s %-28s %.3f" $name $kind $old $new $moved]
}
# Instances that the round removed (clock_trimmed: delay buffers of a
# clock chain, round_tree.tcl)
dict for {name cells} $before {
    if {[$block findInst $name] eq "NULL"} {
        set kind [expr {[string match clock_delay_* $name] ? "clock_trimmed" : "removed"}]
        dict incr kinds $kind
        puts $changes [format "%-60s %-16s %-28s %-28s %.3f" $name $kind [lindex $cells 0] - 0.0]
    }
}
close $changes
puts "Round $round: [llength $touched] instances touched, [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

# ----------------------------------------------------------------------------
# Rerouting of the touched nets
# ----------------------------------------------------------------------------

# The wires of every net on a touched cell are destroyed, so that the
# global router gives them new guides and the detailed router routes them
# again. Swapped cells keep their pins, but the end of the incremental route
# drops those nets' wires all the same.
set rerouted [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
# Nets whose loads a step moved without touching a cell on them
if {[info exists ::round_rerouted]} {
    foreach name $::round_rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "Round $round: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_round_${round}_congestion.rpt

# The router's session reads the nets from this list
set file [open $::env(ROUND_NETS) w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
write_db $::env(ROUND_PLACED)
puts [format "Round %d: edits and legalization %.1f min" $round [expr {([clock seconds] - $round_start) / 60.0}]]
