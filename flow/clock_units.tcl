# ============================================================================
# clock_units.tcl : unit gates and sink clusters of the clock tree
# ============================================================================

# A gate is named by its enable net, which a clone of the gate shares and
# another unit's gate never does. The root is "-". Setup repair can buffer
# an enable net, so the name is taken from the net ahead of any buffers.
proc gate_enable {inst} {
    set net [[$inst findITerm ENA] getNet]
    set steps 0
    while {$net ne "NULL" && [incr steps] < 50} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$net eq "NULL" ? "?" : [$net getName]}]
}

# The clock input of a cell in the tree walk upwards
proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# {instance {own_gate unit_gate}} for every gate and register: the nearest
# gate above it and the highest one, through buffers and inverters. A
# parked clock pin (no driver) counts as the root.
proc clock_units {block} {
    set units {}
    foreach inst [$block getInsts] {
        if {![regexp {^(ICG|SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set own "-"
        set unit "-"
        set net [[$inst findITerm CLK] getNet]
        set steps 0
        while {$net ne "NULL" && [incr steps] < 200} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                if {$own eq "-"} {
                    set own [gate_enable $driver]
                }
                set unit [gate_enable $driver]
            }
            set input [clock_input $driver]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
        dict set units [$inst getName] [list $own $unit]
    }
    return $units
}

# Differences between two records, one line each. A cell that the tree
# added or cloned has no entry before and is not compared.
proc compare_clock_units {before after} {
    set problems {}
    dict for {name pair} $before {
        if {![dict exists $after $name]} {
            lappend problems "$name is gone"
            continue
        }
        lassign $pair own unit
        lassign [dict get $after $name] new_own new_unit
        if {$new_unit ne $unit} {
            lappend problems "$name is clocked below the unit gate enabled by $new_unit, not $unit"
        } elseif {$new_own ne $own} {
            lappend problems "$name is clocked below the gate enabled by $new_own, not $own"
        }
    }
    return $problems
}

# ----------------------------------------------------------------------------
# Sink clusters
# ----------------------------------------------------------------------------

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Halves {iterm x y} entries at the median of their longer side until each
# part spans at most diameter um (half perimeter) and holds at most most
# entries
proc register_clusters {entries diameter {most 1000000}} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] < 2 || ($width + $height <= $diameter && [llength $entries] <= $most)} {
        return [list $entries]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [register_clusters [lrange $sorted 0 $half-1] $diameter $most] \
        [register_clusters [lrange $sorted $half end] $diameter $most]]
}

proc place_at_centre {inst entries} {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * 1000 - [$master getWidth] / 2)}] [expr {round($y * 1000 - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
