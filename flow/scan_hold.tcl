# ============================================================================
# scan_hold.tcl : batch delay cells for scan and port hold
# ============================================================================

# Two classes of hold endpoint are delayed in one batch each, because
# repair_timing updates timing after every buffer and takes about 2 s a
# buffer on the tree database with pessimism removal on:
#   scan inputs, whose shift paths run between neighbouring flops of
#   different leaf clusters (8,421 of the 9,368 endpoints under the margin
#   on the tree database of R10's flow), and
#   register inputs fed straight from an input port, whose minimum input
#   delay is 0 ps against the mean clock arrival while their own clock
#   arrives up to 45 ps later (the rx flit registers and the AXI request
#   registers, 943 endpoints there).
# The cells are added through odb, because insert_buffer on the global-route
# database stopped with a floating point exception in the legalizer. The
# caller legalizes them and routes their nets.

# HB1 to HB4 (RVT) give about 12, 18, 26 and 34 ps at the fast corner. A
# shortfall above 34 ps takes a chain of cells.
proc hold_delay_cells {shortfall} {
    set cells {}
    while {$shortfall > 34.0} {
        lappend cells HB4xp67_ASAP7_75t_R
        set shortfall [expr {$shortfall - 34.0}]
    }
    if {$shortfall <= 10.0} {
        lappend cells HB1xp67_ASAP7_75t_R
    } elseif {$shortfall <= 17.0} {
        lappend cells HB2xp67_ASAP7_75t_R
    } elseif {$shortfall <= 24.0} {
        lappend cells HB3xp67_ASAP7_75t_R
    } else {
        lappend cells HB4xp67_ASAP7_75t_R
    }
    return $cells
}

# Each pin gets its chain between its net and the pin, placed at its cell
proc delay_hold_pins {shortfalls} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set index 0
    foreach {pin shortfall} $shortfalls {
        set input [sta::sta_to_db_pin $pin]
        set net   [$input getNet]
        $input disconnect
        foreach cell [hold_delay_cells $shortfall] {
            while {[$block findInst scan_hold_$index] ne "NULL"} {
                incr index
            }
            set delay [odb::dbInst_create $block [$db findMaster $cell] scan_hold_$index]
            set delayed_net [odb::dbNet_create $block scan_hold_net_$index]
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delayed_net
            $delay setLocation {*}[[$input getInst] getLocation]
            $delay setPlacementStatus PLACED
            set net $delayed_net
        }
        $input connect $net
    }
    return [expr {[llength $shortfalls] / 2}]
}

# Shortfall against the margin of every hold endpoint that a path query
# returns, instance pins only
proc hold_shortfalls {ends margin} {
    set shortfalls {}
    foreach end $ends {
        set pin [$end pin]
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        lappend shortfalls $pin [expr {$margin - [sta::time_sta_ui [$end slack]]}]
    }
    return $shortfalls
}

proc delay_scan_inputs {margin} {
    set ends [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    return [delay_hold_pins [hold_shortfalls $ends $margin]]
}

# The chain of a port-fed register input goes on the latest pin of its path
# whose fan-in holds only ports, ahead of the gate where the core reset, a
# unit enable or register state joins. Chains on the D pins behind the reset
# gates failed setup on the reset by 191.5 ps (run R13), and chains on the
# first gate after the port buffer lay on the ejection credit count's long
# path (-147.5 ps after the tree in run R14, -117.6 ps with this rule on the
# same database). Endpoints that share that pin get the largest shortfall.
proc port_only {pin} {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[string first / [get_full_name $start]] >= 0} {
            return 0
        }
    }
    return 1
}

proc port_side_pin {end} {
    foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "input"} {
            continue
        }
        if {[port_only $pin]} {
            return $pin
        }
    }
    return [$end pin]
}

# Macro pins are left to repair_timing
proc delay_port_inputs {margin} {
    set targets [dict create]
    foreach end [find_timing_paths -path_delay min -from [all_inputs] \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        if {[string first / [get_full_name [$end pin]]] < 0} {
            continue
        }
        set inst [[sta::sta_to_db_pin [$end pin]] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set pin [port_side_pin $end]
        set shortfall [expr {$margin - [sta::time_sta_ui [$end slack]]}]
        set name [get_full_name $pin]
        if {![dict exists $targets $name] || [lindex [dict get $targets $name] 1] < $shortfall} {
            dict set targets $name [list $pin $shortfall]
        }
    }
    set shortfalls {}
    dict for {name target} $targets {
        lappend shortfalls {*}$target
    }
    return [delay_hold_pins $shortfalls]
}
