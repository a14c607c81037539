# ============================================================================
# round_buffer.tcl : ECO round of buffers on failing paths
# ============================================================================

# A combined round (round_tree.tcl) has opened the database already and
# legalizes once after all of its steps
if {![info exists ::round_combined]} {
    source [file join [file dirname [info script]] round_open.tcl]
}

# ----------------------------------------------------------------------------
# Buffers on the failing paths
# ----------------------------------------------------------------------------

# Each pass walks the worst path to each of up to ROUND_ENDPOINTS failing
# endpoints. A net on it with at least ROUND_FANOUT loads keeps only its
# critical loads on the driver, and the loads with ROUND_SLACK_GAP more
# slack than the path move behind a new buffer at their centre. A net of
# up to two loads whose wire takes at least ROUND_WIRE_DELAY gets a buffer
# halfway along it. Nets on a protected cell, which includes every clock
# net, are left alone. A pass that takes hold at the fast corner below its
# value before the round (or below 0, if that is lower), or the worst setup
# slack down by more than 1 ps, is undone by removing its own buffers, and
# the passes stop there, at the time box, or when a pass gains less than
# 0.5 ps of worst slack and 2% of the total negative slack. The new nets
# have no parasitics until the round's own extraction, so a pass reads its
# gain optimistically.
set buffer_cell [lindex [get_lib_cells */$::env(ROUND_BUFFER_CELL)] 0]
set dbu [$block getDbUnitsPerMicron]
set inserted {}
set last_wns [sta::worst_slack -max -corner slow]
set last_tns [sta::total_negative_slack -max -corner slow]

proc pin_centre {block pin} {
    set iterm [$block findITerm [get_full_name $pin]]
    set box   [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set pass 1} {$pass <= $::env(ROUND_PASSES)} {incr pass} {
    if {[clock seconds] - $round_start > 60 * $::env(ROUND_MINUTES)} {
        puts "Round $round: time box of $::env(ROUND_MINUTES) minutes reached before pass $pass"
        break
    }
    set ends [failing_paths $::env(ROUND_ENDPOINTS) $margin]
    if {$ends eq {}} {
        break
    }

    # Candidate nets, each with the loads that go behind its buffer
    set chosen [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        set points [get_property $end points]
        for {set index 1} {$index + 1 < [llength $points]} {incr index} {
            set driver [get_property [lindex $points $index] pin]
            set load   [get_property [lindex $points [expr {$index + 1}]] pin]
            if {[$driver is_top_level_port] || [$load is_top_level_port] || [sta::pin_direction $driver] ne "output"
                || [dict exists $protected [get_full_name [$driver instance]]]} {
                continue
            }
            set net [get_nets -of_objects $driver]
            set net_name [get_full_name $net]
            if {[dict exists $chosen $net_name]} {
                continue
            }
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {[lsearch -exact [lmap pin $loads {dict exists $protected [get_full_name [$pin instance]]}] 1] >= 0} {
                continue
            }
            set wire [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] \
                - [get_property [lindex $points $index] arrival]}]
            if {[llength $loads] >= $::env(ROUND_FANOUT)} {
                set moved {}
                foreach pin $loads {
                    if {$pin ne $load && [get_property $pin slack_max] > $slack + $::env(ROUND_SLACK_GAP)} {
                        lappend moved $pin
                    }
                }
                if {[llength $moved] >= 2} {
                    dict set chosen $net_name $moved
                }
            } elseif {[llength $loads] <= 2 && $wire >= $::env(ROUND_WIRE_DELAY)} {
                dict set chosen $net_name [list $load]
            }
        }
    }

    set room [expr {$budget - [llength $inserted]}]
    set added {}
    dict for {net_name pins} $chosen {
        if {[llength $added] >= $room} {
            break
        }
        # Loads' centre for a split; halfway from driver to load for a repeater
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [pin_centre $block $pin] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $pins] == 1} {
            set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
            lassign [pin_centre $block $driver] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set number [expr {[llength $inserted] + [llength $added]}]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
            -buffer_name eco_r${round}_buffer_$number -net_name eco_r${round}_net_$number
        lappend added [get_full_name [lindex [get_cells eco_r${round}_buffer_${number}*] 0]]
    }
    round_report [format "%d pass %d, %d endpoints, %d buffers" $round $pass [llength $ends] [llength $added]]
    if {$added eq {}} {
        break
    }

    # remove_buffers with no names strips every buffer, the clock trees too
    if {[sta::worst_slack -min -corner fast] < $hold_floor || [sta::worst_slack -max -corner slow] < $last_wns - 1.0} {
        remove_buffers {*}$added
        round_report "$round pass $pass undone"
        break
    }
    lappend inserted {*}$added

    set wns [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    if {$wns - $last_wns < 0.5 && $tns - $last_tns < 0.02 * abs($last_tns)} {
        puts [format "Round %d: pass %d gained %.2f ps and %.1f ns, the passes stop" \
            $round $pass [expr {$wns - $last_wns}] [expr {($tns - $last_tns) / 1000.0}]]
        break
    }
    set last_wns $wns
    set last_tns $tns
    if {[llength $inserted] >= $budget} {
        puts "Round $round: the budget of $budget instances is spent"
        break
    }
}

if {![info exists ::round_combined]} {
    source [file join [file dirname [info script]] round_place.tcl]
}
